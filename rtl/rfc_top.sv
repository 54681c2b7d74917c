// Spine of the reference-frame compressor: four slices, their pin stations,
// the register port, the sensor and the admission control. Every slice bus
// passes one station at the pins. The droop alarm holds every slice through
// the admission gate, and registers and the sensor's temperature code cross
// into core_clk by four-phase handshakes.
module rfc_top (
  input  logic          core_clk,
  input  logic          reg_clk,
  input  logic          sensor_clk,
  input  logic          core_rst_n,
  input  logic          reg_rst_n,
  input  logic          sensor_rst_n,
  input  logic          csr_req,
  input  logic          csr_write,
  input  logic [15:0]   csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic          csr_ack,
  output logic [31:0]   csr_rdata,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out,

  input  logic          north0_wr_valid,
  output logic          north0_wr_ready,
  input  logic [63:0]   north0_wr_data,
  input  logic [31:0]   north0_wr_addr,
  input  logic          north0_wr_first,
  input  logic          north0_wr_last,
  input  logic          north0_rd_valid,
  output logic          north0_rd_ready,
  input  logic [31:0]   north0_rd_addr,
  input  logic [7:0]    north0_rd_tag,
  output logic          north0_rsp_valid,
  output logic [127:0]  north0_rsp_data,
  output logic [7:0]    north0_rsp_tag,
  output logic          south0_wr_valid,
  input  logic          south0_wr_ready,
  output logic [63:0]   south0_wr_data,
  output logic [31:0]   south0_wr_addr,
  output logic          south0_rd_valid,
  input  logic          south0_rd_ready,
  output logic [31:0]   south0_rd_addr,
  output logic [6:0]    south0_rd_tag,
  input  logic          south0_ret_valid,
  input  logic [63:0]   south0_ret_data,
  input  logic [6:0]    south0_ret_tag,

  input  logic          north1_wr_valid,
  output logic          north1_wr_ready,
  input  logic [63:0]   north1_wr_data,
  input  logic [31:0]   north1_wr_addr,
  input  logic          north1_wr_first,
  input  logic          north1_wr_last,
  input  logic          north1_rd_valid,
  output logic          north1_rd_ready,
  input  logic [31:0]   north1_rd_addr,
  input  logic [7:0]    north1_rd_tag,
  output logic          north1_rsp_valid,
  output logic [127:0]  north1_rsp_data,
  output logic [7:0]    north1_rsp_tag,
  output logic          south1_wr_valid,
  input  logic          south1_wr_ready,
  output logic [63:0]   south1_wr_data,
  output logic [31:0]   south1_wr_addr,
  output logic          south1_rd_valid,
  input  logic          south1_rd_ready,
  output logic [31:0]   south1_rd_addr,
  output logic [6:0]    south1_rd_tag,
  input  logic          south1_ret_valid,
  input  logic [63:0]   south1_ret_data,
  input  logic [6:0]    south1_ret_tag,

  input  logic          north2_wr_valid,
  output logic          north2_wr_ready,
  input  logic [63:0]   north2_wr_data,
  input  logic [31:0]   north2_wr_addr,
  input  logic          north2_wr_first,
  input  logic          north2_wr_last,
  input  logic          north2_rd_valid,
  output logic          north2_rd_ready,
  input  logic [31:0]   north2_rd_addr,
  input  logic [7:0]    north2_rd_tag,
  output logic          north2_rsp_valid,
  output logic [127:0]  north2_rsp_data,
  output logic [7:0]    north2_rsp_tag,
  output logic          south2_wr_valid,
  input  logic          south2_wr_ready,
  output logic [63:0]   south2_wr_data,
  output logic [31:0]   south2_wr_addr,
  output logic          south2_rd_valid,
  input  logic          south2_rd_ready,
  output logic [31:0]   south2_rd_addr,
  output logic [6:0]    south2_rd_tag,
  input  logic          south2_ret_valid,
  input  logic [63:0]   south2_ret_data,
  input  logic [6:0]    south2_ret_tag,

  input  logic          north3_wr_valid,
  output logic          north3_wr_ready,
  input  logic [63:0]   north3_wr_data,
  input  logic [31:0]   north3_wr_addr,
  input  logic          north3_wr_first,
  input  logic          north3_wr_last,
  input  logic          north3_rd_valid,
  output logic          north3_rd_ready,
  input  logic [31:0]   north3_rd_addr,
  input  logic [7:0]    north3_rd_tag,
  output logic          north3_rsp_valid,
  output logic [127:0]  north3_rsp_data,
  output logic [7:0]    north3_rsp_tag,
  output logic          south3_wr_valid,
  input  logic          south3_wr_ready,
  output logic [63:0]   south3_wr_data,
  output logic [31:0]   south3_wr_addr,
  output logic          south3_rd_valid,
  input  logic          south3_rd_ready,
  output logic [31:0]   south3_rd_addr,
  output logic [6:0]    south3_rd_tag,
  input  logic          south3_ret_valid,
  input  logic [63:0]   south3_ret_data,
  input  logic [6:0]    south3_ret_tag
);

  // Reset synchronizers
  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic sensor_rst_sync_n;
  logic sensor_reference_clock;

  reset_sync u_core_reset_sync (
    .clock      (core_clk),
    .reset_in_n (core_rst_n),
    .reset_n    (core_rst_sync_n)
  );

  reset_sync u_reg_reset_sync (
    .clock      (reg_clk),
    .reset_in_n (reg_rst_n),
    .reset_n    (reg_rst_sync_n)
  );

  reset_sync u_sensor_reset_sync (
    .clock      (sensor_clk),
    .reset_in_n (sensor_rst_n),
    .reset_n    (sensor_rst_sync_n)
  );

  // One core reset flop per slice feeds the slice and its stations, so both
  // leave reset at the same edge. The spine's own core logic has its own.
  // The flops are kept apart on purpose, since synthesis would otherwise
  // merge them into one flop with a fanout across the whole block.
  logic [3:0] core_rst_slice_q;
  logic       core_rst_spine_q;

  for (genvar slice = 0; slice < 4; slice++) begin : g_core_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      core_rst_slice_q[slice] <= core_rst_sync_n;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    core_rst_spine_q <= core_rst_sync_n;
  end

  // Sensor reference clock
  // The gate stays closed in test mode and ignores scan_en and reset, so the
  // sensor never sees the 100 MHz shift clock. Only the sensor's pin is
  // gated: the spine's sensor-domain flops keep sensor_clk and stay on scan.
  clock_gate u_sensor_clock_gate (
    .clock       (sensor_clk),
    .enable      (~test_mode),
    .test_enable (1'b0),
    .gated_clock (sensor_reference_clock)
  );

  // Sensor
  logic       sensor_alarm;
  logic [9:0] sensor_temp_code;
  logic       alarm_q;
  logic [9:0] temperature;
  logic       temperature_valid;

  thermal_droop_sensor u_sensor (
    .core_clk  (core_clk),
    .ref_clk   (sensor_reference_clock),
    .alarm     (sensor_alarm),
    .temp_code (sensor_temp_code)
  );

  sensor_interface u_sensor_interface (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_spine_q),
    .sensor_clock      (sensor_clk),
    .sensor_rst_n      (sensor_rst_sync_n),
    .alarm             (sensor_alarm),
    .temp_code         (sensor_temp_code),
    .alarm_q           (alarm_q),
    .temperature       (temperature),
    .temperature_valid (temperature_valid)
  );

  // Admission
  logic [15:0] holdoff_cycles;
  logic        hold;

  admission u_admission (
    .clock          (core_clk),
    .reset_n        (core_rst_spine_q),
    .alarm_q        (alarm_q),
    .holdoff_cycles (holdoff_cycles),
    .hold           (hold)
  );

  // Register port
  logic            access;
  logic            access_write;
  logic [15:0]     access_address;
  logic [31:0]     access_wdata;
  logic [31:0]     access_rdata;
  logic [3:0][4:0] slice_events;

  csr_bridge u_csr_bridge (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_spine_q),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  csr_file u_csr_file (
    .clock             (core_clk),
    .reset_n           (core_rst_spine_q),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .read_data         (access_rdata),
    .alarm_q           (alarm_q),
    .temperature       (temperature),
    .temperature_valid (temperature_valid),
    .slice_events      (slice_events),
    .holdoff_cycles    (holdoff_cycles)
  );

  // Pin buses as arrays by slice
  logic [3:0]        pin_north_wr_valid;
  logic [3:0]        pin_north_wr_ready;
  logic [3:0][63:0]  pin_north_wr_data;
  logic [3:0][31:0]  pin_north_wr_addr;
  logic [3:0]        pin_north_wr_first;
  logic [3:0]        pin_north_wr_last;
  logic [3:0]        pin_north_rd_valid;
  logic [3:0]        pin_north_rd_ready;
  logic [3:0][31:0]  pin_north_rd_addr;
  logic [3:0][7:0]   pin_north_rd_tag;
  logic [3:0]        pin_north_rsp_valid;
  logic [3:0][127:0] pin_north_rsp_data;
  logic [3:0][7:0]   pin_north_rsp_tag;
  logic [3:0]        pin_south_wr_valid;
  logic [3:0]        pin_south_wr_ready;
  logic [3:0][63:0]  pin_south_wr_data;
  logic [3:0][31:0]  pin_south_wr_addr;
  logic [3:0]        pin_south_rd_valid;
  logic [3:0]        pin_south_rd_ready;
  logic [3:0][31:0]  pin_south_rd_addr;
  logic [3:0][6:0]   pin_south_rd_tag;
  logic [3:0]        pin_south_ret_valid;
  logic [3:0][63:0]  pin_south_ret_data;
  logic [3:0][6:0]   pin_south_ret_tag;

  assign pin_north_wr_valid = {north3_wr_valid, north2_wr_valid, north1_wr_valid, north0_wr_valid};
  assign {north3_wr_ready, north2_wr_ready, north1_wr_ready, north0_wr_ready} = pin_north_wr_ready;
  assign pin_north_wr_data = {north3_wr_data, north2_wr_data, north1_wr_data, north0_wr_data};
  assign pin_north_wr_addr = {north3_wr_addr, north2_wr_addr, north1_wr_addr, north0_wr_addr};
  assign pin_north_wr_first = {north3_wr_first, north2_wr_first, north1_wr_first, north0_wr_first};
  assign pin_north_wr_last = {north3_wr_last, north2_wr_last, north1_wr_last, north0_wr_last};
  assign pin_north_rd_valid = {north3_rd_valid, north2_rd_valid, north1_rd_valid, north0_rd_valid};
  assign {north3_rd_ready, north2_rd_ready, north1_rd_ready, north0_rd_ready} = pin_north_rd_ready;
  assign pin_north_rd_addr = {north3_rd_addr, north2_rd_addr, north1_rd_addr, north0_rd_addr};
  assign pin_north_rd_tag = {north3_rd_tag, north2_rd_tag, north1_rd_tag, north0_rd_tag};
  assign {north3_rsp_valid, north2_rsp_valid, north1_rsp_valid, north0_rsp_valid} = pin_north_rsp_valid;
  assign {north3_rsp_data, north2_rsp_data, north1_rsp_data, north0_rsp_data} = pin_north_rsp_data;
  assign {north3_rsp_tag, north2_rsp_tag, north1_rsp_tag, north0_rsp_tag} = pin_north_rsp_tag;
  assign {south3_wr_valid, south2_wr_valid, south1_wr_valid, south0_wr_valid} = pin_south_wr_valid;
  assign pin_south_wr_ready = {south3_wr_ready, south2_wr_ready, south1_wr_ready, south0_wr_ready};
  assign {south3_wr_data, south2_wr_data, south1_wr_data, south0_wr_data} = pin_south_wr_data;
  assign {south3_wr_addr, south2_wr_addr, south1_wr_addr, south0_wr_addr} = pin_south_wr_addr;
  assign {south3_rd_valid, south2_rd_valid, south1_rd_valid, south0_rd_valid} = pin_south_rd_valid;
  assign pin_south_rd_ready = {south3_rd_ready, south2_rd_ready, south1_rd_ready, south0_rd_ready};
  assign {south3_rd_addr, south2_rd_addr, south1_rd_addr, south0_rd_addr} = pin_south_rd_addr;
  assign {south3_rd_tag, south2_rd_tag, south1_rd_tag, south0_rd_tag} = pin_south_rd_tag;
  assign pin_south_ret_valid = {south3_ret_valid, south2_ret_valid, south1_ret_valid, south0_ret_valid};
  assign pin_south_ret_data = {south3_ret_data, south2_ret_data, south1_ret_data, south0_ret_data};
  assign pin_south_ret_tag = {south3_ret_tag, south2_ret_tag, south1_ret_tag, south0_ret_tag};

  // Pin stations
  logic [3:0]        slice_north_wr_valid;
  logic [3:0]        slice_north_wr_ready;
  logic [3:0][63:0]  slice_north_wr_data;
  logic [3:0][31:0]  slice_north_wr_addr;
  logic [3:0]        slice_north_wr_first;
  logic [3:0]        slice_north_wr_last;
  logic [3:0]        slice_north_rd_valid;
  logic [3:0]        slice_north_rd_ready;
  logic [3:0][31:0]  slice_north_rd_addr;
  logic [3:0][7:0]   slice_north_rd_tag;
  logic [3:0]        slice_north_rsp_valid;
  logic [3:0][127:0] slice_north_rsp_data;
  logic [3:0][7:0]   slice_north_rsp_tag;
  logic [3:0]        slice_south_wr_valid;
  logic [3:0]        slice_south_wr_ready;
  logic [3:0][63:0]  slice_south_wr_data;
  logic [3:0][31:0]  slice_south_wr_addr;
  logic [3:0]        slice_south_rd_valid;
  logic [3:0]        slice_south_rd_ready;
  logic [3:0][31:0]  slice_south_rd_addr;
  logic [3:0][6:0]   slice_south_rd_tag;
  logic [3:0]        slice_south_ret_valid;
  logic [3:0][63:0]  slice_south_ret_data;
  logic [3:0][6:0]   slice_south_ret_tag;

  for (genvar slice = 0; slice < 4; slice++) begin : g_station

    pin_station #(
      .WIDTH     (98),
      .HANDSHAKE (1'b1)
    ) u_north_wr (
      .clock     (core_clk),
      .reset_n   (core_rst_slice_q[slice]),
      .in_valid  (pin_north_wr_valid[slice]),
      .in_ready  (pin_north_wr_ready[slice]),
      .in_data   ({pin_north_wr_first[slice], pin_north_wr_last[slice], pin_north_wr_addr[slice], pin_north_wr_data[slice]}),
      .out_valid (slice_north_wr_valid[slice]),
      .out_ready (slice_north_wr_ready[slice]),
      .out_data  ({slice_north_wr_first[slice], slice_north_wr_last[slice], slice_north_wr_addr[slice], slice_north_wr_data[slice]})
    );

    pin_station #(
      .WIDTH     (40),
      .HANDSHAKE (1'b1)
    ) u_north_rd (
      .clock     (core_clk),
      .reset_n   (core_rst_slice_q[slice]),
      .in_valid  (pin_north_rd_valid[slice]),
      .in_ready  (pin_north_rd_ready[slice]),
      .in_data   ({pin_north_rd_tag[slice], pin_north_rd_addr[slice]}),
      .out_valid (slice_north_rd_valid[slice]),
      .out_ready (slice_north_rd_ready[slice]),
      .out_data  ({slice_north_rd_tag[slice], slice_north_rd_addr[slice]})
    );

    pin_station #(
      .WIDTH     (136),
      .HANDSHAKE (1'b0)
    ) u_north_rsp (
      .clock     (core_clk),
      .reset_n   (core_rst_slice_q[slice]),
      .in_valid  (slice_north_rsp_valid[slice]),
      .in_ready  (),
      .in_data   ({slice_north_rsp_tag[slice], slice_north_rsp_data[slice]}),
      .out_valid (pin_north_rsp_valid[slice]),
      .out_ready (1'b1),
      .out_data  ({pin_north_rsp_tag[slice], pin_north_rsp_data[slice]})
    );

    pin_station #(
      .WIDTH     (96),
      .HANDSHAKE (1'b1)
    ) u_south_wr (
      .clock     (core_clk),
      .reset_n   (core_rst_slice_q[slice]),
      .in_valid  (slice_south_wr_valid[slice]),
      .in_ready  (slice_south_wr_ready[slice]),
      .in_data   ({slice_south_wr_addr[slice], slice_south_wr_data[slice]}),
      .out_valid (pin_south_wr_valid[slice]),
      .out_ready (pin_south_wr_ready[slice]),
      .out_data  ({pin_south_wr_addr[slice], pin_south_wr_data[slice]})
    );

    pin_station #(
      .WIDTH     (39),
      .HANDSHAKE (1'b1)
    ) u_south_rd (
      .clock     (core_clk),
      .reset_n   (core_rst_slice_q[slice]),
      .in_valid  (slice_south_rd_valid[slice]),
      .in_ready  (slice_south_rd_ready[slice]),
      .in_data   ({slice_south_rd_tag[slice], slice_south_rd_addr[slice]}),
      .out_valid (pin_south_rd_valid[slice]),
      .out_ready (pin_south_rd_ready[slice]),
      .out_data  ({pin_south_rd_tag[slice], pin_south_rd_addr[slice]})
    );

    pin_station #(
      .WIDTH     (71),
      .HANDSHAKE (1'b0)
    ) u_south_ret (
      .clock     (core_clk),
      .reset_n   (core_rst_slice_q[slice]),
      .in_valid  (pin_south_ret_valid[slice]),
      .in_ready  (),
      .in_data   ({pin_south_ret_tag[slice], pin_south_ret_data[slice]}),
      .out_valid (slice_south_ret_valid[slice]),
      .out_ready (1'b1),
      .out_data  ({slice_south_ret_tag[slice], slice_south_ret_data[slice]})
    );

  end

  // Slices
  rfc_slice u_slice0 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_slice_q[0]),
    .hold                 (hold),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:0]),
    .scan_out             (scan_out[7:0]),
    .north_wr_valid       (slice_north_wr_valid[0]),
    .north_wr_ready       (slice_north_wr_ready[0]),
    .north_wr_data        (slice_north_wr_data[0]),
    .north_wr_addr        (slice_north_wr_addr[0]),
    .north_wr_first       (slice_north_wr_first[0]),
    .north_wr_last        (slice_north_wr_last[0]),
    .north_rd_valid       (slice_north_rd_valid[0]),
    .north_rd_ready       (slice_north_rd_ready[0]),
    .north_rd_addr        (slice_north_rd_addr[0]),
    .north_rd_tag         (slice_north_rd_tag[0]),
    .north_rsp_valid      (slice_north_rsp_valid[0]),
    .north_rsp_data       (slice_north_rsp_data[0]),
    .north_rsp_tag        (slice_north_rsp_tag[0]),
    .south_wr_valid       (slice_south_wr_valid[0]),
    .south_wr_ready       (slice_south_wr_ready[0]),
    .south_wr_data        (slice_south_wr_data[0]),
    .south_wr_addr        (slice_south_wr_addr[0]),
    .south_rd_valid       (slice_south_rd_valid[0]),
    .south_rd_ready       (slice_south_rd_ready[0]),
    .south_rd_addr        (slice_south_rd_addr[0]),
    .south_rd_tag         (slice_south_rd_tag[0]),
    .south_ret_valid      (slice_south_ret_valid[0]),
    .south_ret_data       (slice_south_ret_data[0]),
    .south_ret_tag        (slice_south_ret_tag[0]),
    .event_block          (slice_events[0][0]),
    .event_fallback       (slice_events[0][1]),
    .event_address_error  (slice_events[0][2]),
    .event_dropped_return (slice_events[0][3]),
    .event_dropped_beat   (slice_events[0][4])
  );

  rfc_slice u_slice1 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_slice_q[1]),
    .hold                 (hold),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:8]),
    .scan_out             (scan_out[15:8]),
    .north_wr_valid       (slice_north_wr_valid[1]),
    .north_wr_ready       (slice_north_wr_ready[1]),
    .north_wr_data        (slice_north_wr_data[1]),
    .north_wr_addr        (slice_north_wr_addr[1]),
    .north_wr_first       (slice_north_wr_first[1]),
    .north_wr_last        (slice_north_wr_last[1]),
    .north_rd_valid       (slice_north_rd_valid[1]),
    .north_rd_ready       (slice_north_rd_ready[1]),
    .north_rd_addr        (slice_north_rd_addr[1]),
    .north_rd_tag         (slice_north_rd_tag[1]),
    .north_rsp_valid      (slice_north_rsp_valid[1]),
    .north_rsp_data       (slice_north_rsp_data[1]),
    .north_rsp_tag        (slice_north_rsp_tag[1]),
    .south_wr_valid       (slice_south_wr_valid[1]),
    .south_wr_ready       (slice_south_wr_ready[1]),
    .south_wr_data        (slice_south_wr_data[1]),
    .south_wr_addr        (slice_south_wr_addr[1]),
    .south_rd_valid       (slice_south_rd_valid[1]),
    .south_rd_ready       (slice_south_rd_ready[1]),
    .south_rd_addr        (slice_south_rd_addr[1]),
    .south_rd_tag         (slice_south_rd_tag[1]),
    .south_ret_valid      (slice_south_ret_valid[1]),
    .south_ret_data       (slice_south_ret_data[1]),
    .south_ret_tag        (slice_south_ret_tag[1]),
    .event_block          (slice_events[1][0]),
    .event_fallback       (slice_events[1][1]),
    .event_address_error  (slice_events[1][2]),
    .event_dropped_return (slice_events[1][3]),
    .event_dropped_beat   (slice_events[1][4])
  );

  rfc_slice u_slice2 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_slice_q[2]),
    .hold                 (hold),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[23:16]),
    .scan_out             (scan_out[23:16]),
    .north_wr_valid       (slice_north_wr_valid[2]),
    .north_wr_ready       (slice_north_wr_ready[2]),
    .north_wr_data        (slice_north_wr_data[2]),
    .north_wr_addr        (slice_north_wr_addr[2]),
    .north_wr_first       (slice_north_wr_first[2]),
    .north_wr_last        (slice_north_wr_last[2]),
    .north_rd_valid       (slice_north_rd_valid[2]),
    .north_rd_ready       (slice_north_rd_ready[2]),
    .north_rd_addr        (slice_north_rd_addr[2]),
    .north_rd_tag         (slice_north_rd_tag[2]),
    .north_rsp_valid      (slice_north_rsp_valid[2]),
    .north_rsp_data       (slice_north_rsp_data[2]),
    .north_rsp_tag        (slice_north_rsp_tag[2]),
    .south_wr_valid       (slice_south_wr_valid[2]),
    .south_wr_ready       (slice_south_wr_ready[2]),
    .south_wr_data        (slice_south_wr_data[2]),
    .south_wr_addr        (slice_south_wr_addr[2]),
    .south_rd_valid       (slice_south_rd_valid[2]),
    .south_rd_ready       (slice_south_rd_ready[2]),
    .south_rd_addr        (slice_south_rd_addr[2]),
    .south_rd_tag         (slice_south_rd_tag[2]),
    .south_ret_valid      (slice_south_ret_valid[2]),
    .south_ret_data       (slice_south_ret_data[2]),
    .south_ret_tag        (slice_south_ret_tag[2]),
    .event_block          (slice_events[2][0]),
    .event_fallback       (slice_events[2][1]),
    .event_address_error  (slice_events[2][2]),
    .event_dropped_return (slice_events[2][3]),
    .event_dropped_beat   (slice_events[2][4])
  );

  rfc_slice u_slice3 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_slice_q[3]),
    .hold                 (hold),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[31:24]),
    .scan_out             (scan_out[31:24]),
    .north_wr_valid       (slice_north_wr_valid[3]),
    .north_wr_ready       (slice_north_wr_ready[3]),
    .north_wr_data        (slice_north_wr_data[3]),
    .north_wr_addr        (slice_north_wr_addr[3]),
    .north_wr_first       (slice_north_wr_first[3]),
    .north_wr_last        (slice_north_wr_last[3]),
    .north_rd_valid       (slice_north_rd_valid[3]),
    .north_rd_ready       (slice_north_rd_ready[3]),
    .north_rd_addr        (slice_north_rd_addr[3]),
    .north_rd_tag         (slice_north_rd_tag[3]),
    .north_rsp_valid      (slice_north_rsp_valid[3]),
    .north_rsp_data       (slice_north_rsp_data[3]),
    .north_rsp_tag        (slice_north_rsp_tag[3]),
    .south_wr_valid       (slice_south_wr_valid[3]),
    .south_wr_ready       (slice_south_wr_ready[3]),
    .south_wr_data        (slice_south_wr_data[3]),
    .south_wr_addr        (slice_south_wr_addr[3]),
    .south_rd_valid       (slice_south_rd_valid[3]),
    .south_rd_ready       (slice_south_rd_ready[3]),
    .south_rd_addr        (slice_south_rd_addr[3]),
    .south_rd_tag         (slice_south_rd_tag[3]),
    .south_ret_valid      (slice_south_ret_valid[3]),
    .south_ret_data       (slice_south_ret_data[3]),
    .south_ret_tag        (slice_south_ret_tag[3]),
    .event_block          (slice_events[3][0]),
    .event_fallback       (slice_events[3][1]),
    .event_address_error  (slice_events[3][2]),
    .event_dropped_return (slice_events[3][3]),
    .event_dropped_beat   (slice_events[3][4])
  );

  // The top's own chains are stitched by the scan script
  assign scan_out[39:32] = '0;

endmodule
