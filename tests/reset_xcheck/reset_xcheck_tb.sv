`timescale 1ns/1fs

// Four-state reset check of rfc_top: no control output is unknown once the resets have acted
module reset_xcheck_tb;

  import sensor_stimulus_pkg::*;

  localparam real CORE_HALF_NS = 0.46875;
  localparam real REG_HALF_NS = 2.5;
  localparam real SENSOR_HALF_NS = 10.0;
  localparam int SLICES = 4;
  localparam int PRINT_LIMIT = 20;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic sensor_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic sensor_rst_n = 1'b0;

  always #(CORE_HALF_NS) core_clk = !core_clk;
  always #(REG_HALF_NS) reg_clk = !reg_clk;
  always #(SENSOR_HALF_NS) sensor_clk = !sensor_clk;

  // Register port
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  // Scan held off
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  // Slice buses, with every south ready high
  logic [SLICES-1:0]        north_wr_valid = '0;
  logic [SLICES-1:0]        north_wr_ready;
  logic [SLICES-1:0][63:0]  north_wr_data = '0;
  logic [SLICES-1:0][31:0]  north_wr_addr = '0;
  logic [SLICES-1:0]        north_wr_first = '0;
  logic [SLICES-1:0]        north_wr_last = '0;
  logic [SLICES-1:0]        north_rd_valid = '0;
  logic [SLICES-1:0]        north_rd_ready;
  logic [SLICES-1:0][31:0]  north_rd_addr = '0;
  logic [SLICES-1:0][7:0]   north_rd_tag = '0;
  logic [SLICES-1:0]        north_rsp_valid;
  logic [SLICES-1:0][127:0] north_rsp_data;
  logic [SLICES-1:0][7:0]   north_rsp_tag;
  logic [SLICES-1:0]        south_wr_valid;
  logic [SLICES-1:0]        south_wr_ready = '1;
  logic [SLICES-1:0][63:0]  south_wr_data;
  logic [SLICES-1:0][31:0]  south_wr_addr;
  logic [SLICES-1:0]        south_rd_valid;
  logic [SLICES-1:0]        south_rd_ready = '1;
  logic [SLICES-1:0][31:0]  south_rd_addr;
  logic [SLICES-1:0][6:0]   south_rd_tag;
  logic [SLICES-1:0]        south_ret_valid = '0;
  logic [SLICES-1:0][63:0]  south_ret_data = '0;
  logic [SLICES-1:0][6:0]   south_ret_tag = '0;

  rfc_top dut (
    .core_clk         (core_clk),
    .reg_clk          (reg_clk),
    .sensor_clk       (sensor_clk),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .sensor_rst_n     (sensor_rst_n),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),

    .north0_wr_valid  (north_wr_valid[0]),
    .north0_wr_ready  (north_wr_ready[0]),
    .north0_wr_data   (north_wr_data[0]),
    .north0_wr_addr   (north_wr_addr[0]),
    .north0_wr_first  (north_wr_first[0]),
    .north0_wr_last   (north_wr_last[0]),
    .north0_rd_valid  (north_rd_valid[0]),
    .north0_rd_ready  (north_rd_ready[0]),
    .north0_rd_addr   (north_rd_addr[0]),
    .north0_rd_tag    (north_rd_tag[0]),
    .north0_rsp_valid (north_rsp_valid[0]),
    .north0_rsp_data  (north_rsp_data[0]),
    .north0_rsp_tag   (north_rsp_tag[0]),
    .south0_wr_valid  (south_wr_valid[0]),
    .south0_wr_ready  (south_wr_ready[0]),
    .south0_wr_data   (south_wr_data[0]),
    .south0_wr_addr   (south_wr_addr[0]),
    .south0_rd_valid  (south_rd_valid[0]),
    .south0_rd_ready  (south_rd_ready[0]),
    .south0_rd_addr   (south_rd_addr[0]),
    .south0_rd_tag    (south_rd_tag[0]),
    .south0_ret_valid (south_ret_valid[0]),
    .south0_ret_data  (south_ret_data[0]),
    .south0_ret_tag   (south_ret_tag[0]),

    .north1_wr_valid  (north_wr_valid[1]),
    .north1_wr_ready  (north_wr_ready[1]),
    .north1_wr_data   (north_wr_data[1]),
    .north1_wr_addr   (north_wr_addr[1]),
    .north1_wr_first  (north_wr_first[1]),
    .north1_wr_last   (north_wr_last[1]),
    .north1_rd_valid  (north_rd_valid[1]),
    .north1_rd_ready  (north_rd_ready[1]),
    .north1_rd_addr   (north_rd_addr[1]),
    .north1_rd_tag    (north_rd_tag[1]),
    .north1_rsp_valid (north_rsp_valid[1]),
    .north1_rsp_data  (north_rsp_data[1]),
    .north1_rsp_tag   (north_rsp_tag[1]),
    .south1_wr_valid  (south_wr_valid[1]),
    .south1_wr_ready  (south_wr_ready[1]),
    .south1_wr_data   (south_wr_data[1]),
    .south1_wr_addr   (south_wr_addr[1]),
    .south1_rd_valid  (south_rd_valid[1]),
    .south1_rd_ready  (south_rd_ready[1]),
    .south1_rd_addr   (south_rd_addr[1]),
    .south1_rd_tag    (south_rd_tag[1]),
    .south1_ret_valid (south_ret_valid[1]),
    .south1_ret_data  (south_ret_data[1]),
    .south1_ret_tag   (south_ret_tag[1]),

    .north2_wr_valid  (north_wr_valid[2]),
    .north2_wr_ready  (north_wr_ready[2]),
    .north2_wr_data   (north_wr_data[2]),
    .north2_wr_addr   (north_wr_addr[2]),
    .north2_wr_first  (north_wr_first[2]),
    .north2_wr_last   (north_wr_last[2]),
    .north2_rd_valid  (north_rd_valid[2]),
    .north2_rd_ready  (north_rd_ready[2]),
    .north2_rd_addr   (north_rd_addr[2]),
    .north2_rd_tag    (north_rd_tag[2]),
    .north2_rsp_valid (north_rsp_valid[2]),
    .north2_rsp_data  (north_rsp_data[2]),
    .north2_rsp_tag   (north_rsp_tag[2]),
    .south2_wr_valid  (south_wr_valid[2]),
    .south2_wr_ready  (south_wr_ready[2]),
    .south2_wr_data   (south_wr_data[2]),
    .south2_wr_addr   (south_wr_addr[2]),
    .south2_rd_valid  (south_rd_valid[2]),
    .south2_rd_ready  (south_rd_ready[2]),
    .south2_rd_addr   (south_rd_addr[2]),
    .south2_rd_tag    (south_rd_tag[2]),
    .south2_ret_valid (south_ret_valid[2]),
    .south2_ret_data  (south_ret_data[2]),
    .south2_ret_tag   (south_ret_tag[2]),

    .north3_wr_valid  (north_wr_valid[3]),
    .north3_wr_ready  (north_wr_ready[3]),
    .north3_wr_data   (north_wr_data[3]),
    .north3_wr_addr   (north_wr_addr[3]),
    .north3_wr_first  (north_wr_first[3]),
    .north3_wr_last   (north_wr_last[3]),
    .north3_rd_valid  (north_rd_valid[3]),
    .north3_rd_ready  (north_rd_ready[3]),
    .north3_rd_addr   (north_rd_addr[3]),
    .north3_rd_tag    (north_rd_tag[3]),
    .north3_rsp_valid (north_rsp_valid[3]),
    .north3_rsp_data  (north_rsp_data[3]),
    .north3_rsp_tag   (north_rsp_tag[3]),
    .south3_wr_valid  (south_wr_valid[3]),
    .south3_wr_ready  (south_wr_ready[3]),
    .south3_wr_data   (south_wr_data[3]),
    .south3_wr_addr   (south_wr_addr[3]),
    .south3_rd_valid  (south_rd_valid[3]),
    .south3_rd_ready  (south_rd_ready[3]),
    .south3_rd_addr   (south_rd_addr[3]),
    .south3_rd_tag    (south_rd_tag[3]),
    .south3_ret_valid (south_ret_valid[3]),
    .south3_ret_data  (south_ret_data[3]),
    .south3_ret_tag   (south_ret_tag[3])
  );

  // Checked signals: the pins' control outputs, then the slices' event pulses and
  // the hold that the spine sends them
  localparam int CHECKED = 5 * SLICES + 1 + 40 + 5 * SLICES + 1;

  logic [CHECKED-1:0] control;
  string              control_name [CHECKED];

  assign control = {dut.hold, dut.slice_events, scan_out, csr_ack,
                    south_rd_valid, south_wr_valid, north_rsp_valid, north_rd_ready, north_wr_ready};

  string events [5] = '{"block", "fallback", "address_error", "dropped_return", "dropped_beat"};
  int    bit_index = 0;

  initial begin
    for (int slice = 0; slice < SLICES; slice++) control_name[bit_index++] = $sformatf("north%0d_wr_ready", slice);
    for (int slice = 0; slice < SLICES; slice++) control_name[bit_index++] = $sformatf("north%0d_rd_ready", slice);
    for (int slice = 0; slice < SLICES; slice++) control_name[bit_index++] = $sformatf("north%0d_rsp_valid", slice);
    for (int slice = 0; slice < SLICES; slice++) control_name[bit_index++] = $sformatf("south%0d_wr_valid", slice);
    for (int slice = 0; slice < SLICES; slice++) control_name[bit_index++] = $sformatf("south%0d_rd_valid", slice);
    control_name[bit_index++] = "csr_ack";
    for (int scan = 0; scan < 40; scan++) control_name[bit_index++] = $sformatf("scan_out[%0d]", scan);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int event_index = 0; event_index < 5; event_index++) begin
        control_name[bit_index++] = $sformatf("u_slice%0d.event_%s", slice, events[event_index]);
      end
    end
    control_name[bit_index++] = "hold";
  end

  // Sampled at every falling core_clk edge once checking is on
  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int printed = 0;
  int register_faults = 0;
  logic [CHECKED-1:0] seen_high = '0;
  logic [CHECKED-1:0] seen_low = '0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < CHECKED; index++) begin
        if (control[index] === 1'b1) seen_high[index] = 1'b1;
        if (control[index] === 1'b0) seen_low[index] = 1'b1;
        if ($isunknown(control[index])) begin
          if (printed < PRINT_LIMIT) begin
            $display("UNKNOWN %0.3f ns %s = %b", $realtime, control_name[index], control[index]);
            printed++;
          end
        end
      end
      if ($isunknown(control)) unknown_samples++;
    end
  end

  // One register access on the pins, four-phase
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;

    @(posedge reg_clk);
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    csr_req <= 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < 100) begin
      @(posedge reg_clk);
      waited++;
    end
    if (csr_ack !== 1'b1) begin
      $display("REGISTER %0.3f ns no acknowledge for address 0x%04h", $realtime, address);
      register_faults++;
    end else if ($isunknown(csr_rdata)) begin
      $display("REGISTER %0.3f ns address 0x%04h reads %h", $realtime, address, csr_rdata);
      register_faults++;
    end else if (!write) begin
      $display("register 0x%04h = 0x%08h", address, csr_rdata);
    end
    csr_req <= 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < 100) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  // Every register, the event counters among them
  task automatic read_registers();
    for (int address = 'h0; address <= 'hC; address += 4) register_access(1'b0, 16'(address), '0);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int counter = 0; counter < 5; counter++) begin
        register_access(1'b0, 16'('h100 + 'h20 * slice + 4 * counter), '0);
      end
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait for a pin ready at the clock edges, giving up after a while
  int stalls = 0;

  task automatic wait_ready(input int slice, input bit read);
    int waited;

    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while ((read ? north_rd_ready[slice] : north_wr_ready[slice]) !== 1'b1 && waited < 1000);
    if (waited == 1000) stalls++;
  endtask

  // One stripe group one column wide (one pair of blocks), then a read of its left block
  task automatic slice_traffic(input int slice);
    logic [31:0] base;

    base = 32'h0010_0000 * (slice + 1);
    for (int row = 0; row < 4; row++) begin
      north_wr_valid[slice] <= 1'b1;
      north_wr_first[slice] <= row == 0;
      north_wr_last[slice] <= 1'b1;
      north_wr_addr[slice] <= base;
      north_wr_data[slice] <= {8{8'(16 * row + slice)}};
      wait_ready(slice, 1'b0);
    end
    north_wr_valid[slice] <= 1'b0;

    north_rd_valid[slice] <= 1'b1;
    north_rd_addr[slice] <= base;
    north_rd_tag[slice] <= 8'(slice);
    wait_ready(slice, 1'b1);
    north_rd_valid[slice] <= 1'b0;
  endtask

  task automatic all_traffic();
    fork
      slice_traffic(0);
      slice_traffic(1);
      slice_traffic(2);
      slice_traffic(3);
    join
  endtask

  // Memory side: every read returns on the next edge as a reserved segment
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_memory
    always @(posedge core_clk) begin
      south_ret_valid[slice] <= south_rd_valid[slice] & south_rd_ready[slice];
      south_ret_tag[slice] <= south_rd_tag[slice];
      south_ret_data[slice] <= {3'd6, 61'd0};
    end
  end

  // Sequence
  initial begin
    // All three resets from power-up, with every flop unknown. Checking starts after
    // four edges of reg_clk, the slower of the two clocks behind the checked signals,
    // and goes on through the release and everything after it.
    temperature_request = 10'd345;
    #20;
    checking = 1'b1;
    #180.3 core_rst_n = 1'b1;
    #31.7 reg_rst_n = 1'b1;
    #27.1 sensor_rst_n = 1'b1;
    core_cycles(50);
    fork
      all_traffic();
      begin
        core_cycles(2);
        alarm_request = 1'b1;
        core_cycles(10);
        alarm_request = 1'b0;
      end
    join
    core_cycles(100);
    read_registers();

    // Each domain's reset alone, released off the clock edges. The core reset
    // comes while the second round of traffic is in flight.
    fork
      all_traffic();
      begin
        core_cycles(3);
        #0.3 core_rst_n = 1'b0;
        core_cycles(20);
        #0.2 core_rst_n = 1'b1;
      end
    join
    all_traffic();
    core_cycles(100);
    register_access(1'b0, 16'h0100, '0);

    #1.1 reg_rst_n = 1'b0;
    #40.3 reg_rst_n = 1'b1;
    core_cycles(100);
    register_access(1'b1, 16'h0004, 32'd5);
    register_access(1'b0, 16'h0004, '0);

    #2.9 sensor_rst_n = 1'b0;
    #90.6 sensor_rst_n = 1'b1;
    core_cycles(300);
    register_access(1'b0, 16'h000C, '0);
    core_cycles(20);

    if (samples == 0) begin
      $display("RESET XCHECK FAIL: nothing sampled");
      $fatal(1);
    end else if (unknown_samples != 0 || register_faults != 0 || stalls != 0) begin
      $display("RESET XCHECK FAIL: %0d of %0d samples with an unknown control output, %0d register faults, %0d stalls",
               unknown_samples, samples, register_faults, stalls);
      $fatal(1);
    end
    $display("RESET XCHECK PASS: %0d control signals known in all %0d samples over %0.1f ns, %0d of them toggled",
             CHECKED, samples, $realtime - 20.0, $countones(seen_high & seen_low));
    $finish;
  end

  // Watchdog
  initial begin
    #50000;
    $display("RESET XCHECK FAIL: watchdog at %0.1f ns", $realtime);
    $fatal(1);
  end

endmodule
