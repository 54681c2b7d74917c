`timescale 1ns/1ps

// Self-checking testbench of rfc_top, one run per +test= entry
//
// Design review findings and the runs that catch them:
//   R1  fallback payload         workload, decode
//   R2  line-buffer memory       workload
//   R3  write queue credits      workload, stall
//   R4  ready loop               backpressure, stall
//   R5  reorder bypass           backpressure, decode
//   R6  stale returns            reset_core
//   R7  framing after reset      reset_core, framing
//   R8  ready during reset       reset_core, reset_reg
//   R9  sensor clock gate        scan
//   R10 alarm stop               alarm
//   R16 read latency             latency

`define EACH_AGENT(call) \
  begin \
    lane[0].u_agent.call; \
    lane[1].u_agent.call; \
    lane[2].u_agent.call; \
    lane[3].u_agent.call; \
  end

module rfc_top_tb;

  // Core cycles from a block entering a transform to its launch at the pins: a pair's row-0 read to
  // the left block's southK_wr_valid, and a slot read to northK_rsp_valid
  localparam int WRITE_LATENCY = 14;
  localparam int READ_ENTRY_LATENCY = 8;

  // Alarm edge to the last pair or slot read it lets through
  localparam int ALARM_STOP = 2;

  // Core reset pin to the stations and slices: two synchronizer flops and the per-slice flop
  localparam int RESET_PIPELINE = 3;
  localparam int DRAIN_CYCLES = 256;
  localparam int READ_LATENCY_LIMIT = 15;
  localparam int ALARM_STOP_LIMIT = 4;
  localparam int ERROR_LIMIT = 40;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] HOLDOFF_ADDRESS = 16'h0004;
  localparam logic [15:0] ALARM_COUNT_ADDRESS = 16'h0008;
  localparam logic [15:0] TEMPERATURE_ADDRESS = 16'h000C;
  localparam logic [31:0] ID_VALUE = 32'h5246_4301;

  // Clocks, resets and test pins
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic sensor_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic sensor_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  real core_period_ns = 0.9375;
  real reg_period_ns = 5.0;
  real sensor_period_ns = 20.0;
  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Register port
  logic csr_req;
  logic csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;
  int register_errors;

  register_master u_register_master (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .error_count (register_errors)
  );

  // Slice buses
  logic north_wr_valid [4];
  logic north_wr_ready [4];
  logic [63:0] north_wr_data [4];
  logic [31:0] north_wr_addr [4];
  logic north_wr_first [4];
  logic north_wr_last [4];
  logic north_rd_valid [4];
  logic north_rd_ready [4];
  logic [31:0] north_rd_addr [4];
  logic [7:0] north_rd_tag [4];
  logic north_rsp_valid [4];
  logic [127:0] north_rsp_data [4];
  logic [7:0] north_rsp_tag [4];
  logic south_wr_valid [4];
  logic south_wr_ready [4];
  logic [63:0] south_wr_data [4];
  logic [31:0] south_wr_addr [4];
  logic south_rd_valid [4];
  logic south_rd_ready [4];
  logic [31:0] south_rd_addr [4];
  logic [6:0] south_rd_tag [4];
  logic south_ret_valid [4];
  logic [63:0] south_ret_data [4];
  logic [6:0] south_ret_tag [4];

  logic idle [4];
  int agent_errors [4];
  logic [4:0][31:0] counter_total [4];
  int beats_in_group [4];
  longint first_south_read [4];
  real write_rate [4];
  real write_stream_rate [4];
  real read_rate [4];
  int read_latency [4];
  int alarm_stop [4];
  int alarm_write_stop [4];
  int alarm_read_stop [4];
  int alarm_write_resume [4];
  int alarm_read_resume [4];

  for (genvar k = 0; k < 4; k++) begin : lane
    slice_agent #(
      .SLICE          (k),
      .RESET_PIPELINE (RESET_PIPELINE),
      .DRAIN_CYCLES   (DRAIN_CYCLES)
    ) u_agent (
      .core_clk                 (core_clk),
      .core_rst_n               (core_rst_n),
      .cycle                    (core_cycle),
      .north_wr_valid           (north_wr_valid[k]),
      .north_wr_ready           (north_wr_ready[k]),
      .north_wr_data            (north_wr_data[k]),
      .north_wr_addr            (north_wr_addr[k]),
      .north_wr_first           (north_wr_first[k]),
      .north_wr_last            (north_wr_last[k]),
      .north_rd_valid           (north_rd_valid[k]),
      .north_rd_ready           (north_rd_ready[k]),
      .north_rd_addr            (north_rd_addr[k]),
      .north_rd_tag             (north_rd_tag[k]),
      .north_rsp_valid          (north_rsp_valid[k]),
      .north_rsp_data           (north_rsp_data[k]),
      .north_rsp_tag            (north_rsp_tag[k]),
      .south_wr_valid           (south_wr_valid[k]),
      .south_wr_ready           (south_wr_ready[k]),
      .south_wr_data            (south_wr_data[k]),
      .south_wr_addr            (south_wr_addr[k]),
      .south_rd_valid           (south_rd_valid[k]),
      .south_rd_ready           (south_rd_ready[k]),
      .south_rd_addr            (south_rd_addr[k]),
      .south_rd_tag             (south_rd_tag[k]),
      .south_ret_valid          (south_ret_valid[k]),
      .south_ret_data           (south_ret_data[k]),
      .south_ret_tag            (south_ret_tag[k]),
      .idle                     (idle[k]),
      .error_count              (agent_errors[k]),
      .counter_total            (counter_total[k]),
      .beats_in_group           (beats_in_group[k]),
      .first_south_read         (first_south_read[k]),
      .write_rate               (write_rate[k]),
      .write_stream_rate        (write_stream_rate[k]),
      .read_rate                (read_rate[k]),
      .read_latency             (read_latency[k]),
      .alarm_stop               (alarm_stop[k]),
      .alarm_write_stop         (alarm_write_stop[k]),
      .alarm_read_stop          (alarm_read_stop[k]),
      .alarm_write_resume       (alarm_write_resume[k]),
      .alarm_read_resume        (alarm_read_resume[k])
    );
  end

  rfc_top dut (
    .core_clk          (core_clk),
    .reg_clk           (reg_clk),
    .sensor_clk        (sensor_clk),
    .core_rst_n        (core_rst_n),
    .reg_rst_n         (reg_rst_n),
    .sensor_rst_n      (sensor_rst_n),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .north0_wr_valid   (north_wr_valid[0]),
    .north0_wr_ready   (north_wr_ready[0]),
    .north0_wr_data    (north_wr_data[0]),
    .north0_wr_addr    (north_wr_addr[0]),
    .north0_wr_first   (north_wr_first[0]),
    .north0_wr_last    (north_wr_last[0]),
    .north0_rd_valid   (north_rd_valid[0]),
    .north0_rd_ready   (north_rd_ready[0]),
    .north0_rd_addr    (north_rd_addr[0]),
    .north0_rd_tag     (north_rd_tag[0]),
    .north0_rsp_valid  (north_rsp_valid[0]),
    .north0_rsp_data   (north_rsp_data[0]),
    .north0_rsp_tag    (north_rsp_tag[0]),
    .south0_wr_valid   (south_wr_valid[0]),
    .south0_wr_ready   (south_wr_ready[0]),
    .south0_wr_data    (south_wr_data[0]),
    .south0_wr_addr    (south_wr_addr[0]),
    .south0_rd_valid   (south_rd_valid[0]),
    .south0_rd_ready   (south_rd_ready[0]),
    .south0_rd_addr    (south_rd_addr[0]),
    .south0_rd_tag     (south_rd_tag[0]),
    .south0_ret_valid  (south_ret_valid[0]),
    .south0_ret_data   (south_ret_data[0]),
    .south0_ret_tag    (south_ret_tag[0]),
    .north1_wr_valid   (north_wr_valid[1]),
    .north1_wr_ready   (north_wr_ready[1]),
    .north1_wr_data    (north_wr_data[1]),
    .north1_wr_addr    (north_wr_addr[1]),
    .north1_wr_first   (north_wr_first[1]),
    .north1_wr_last    (north_wr_last[1]),
    .north1_rd_valid   (north_rd_valid[1]),
    .north1_rd_ready   (north_rd_ready[1]),
    .north1_rd_addr    (north_rd_addr[1]),
    .north1_rd_tag     (north_rd_tag[1]),
    .north1_rsp_valid  (north_rsp_valid[1]),
    .north1_rsp_data   (north_rsp_data[1]),
    .north1_rsp_tag    (north_rsp_tag[1]),
    .south1_wr_valid   (south_wr_valid[1]),
    .south1_wr_ready   (south_wr_ready[1]),
    .south1_wr_data    (south_wr_data[1]),
    .south1_wr_addr    (south_wr_addr[1]),
    .south1_rd_valid   (south_rd_valid[1]),
    .south1_rd_ready   (south_rd_ready[1]),
    .south1_rd_addr    (south_rd_addr[1]),
    .south1_rd_tag     (south_rd_tag[1]),
    .south1_ret_valid  (south_ret_valid[1]),
    .south1_ret_data   (south_ret_data[1]),
    .south1_ret_tag    (south_ret_tag[1]),
    .north2_wr_valid   (north_wr_valid[2]),
    .north2_wr_ready   (north_wr_ready[2]),
    .north2_wr_data    (north_wr_data[2]),
    .north2_wr_addr    (north_wr_addr[2]),
    .north2_wr_first   (north_wr_first[2]),
    .north2_wr_last    (north_wr_last[2]),
    .north2_rd_valid   (north_rd_valid[2]),
    .north2_rd_ready   (north_rd_ready[2]),
    .north2_rd_addr    (north_rd_addr[2]),
    .north2_rd_tag     (north_rd_tag[2]),
    .north2_rsp_valid  (north_rsp_valid[2]),
    .north2_rsp_data   (north_rsp_data[2]),
    .north2_rsp_tag    (north_rsp_tag[2]),
    .south2_wr_valid   (south_wr_valid[2]),
    .south2_wr_ready   (south_wr_ready[2]),
    .south2_wr_data    (south_wr_data[2]),
    .south2_wr_addr    (south_wr_addr[2]),
    .south2_rd_valid   (south_rd_valid[2]),
    .south2_rd_ready   (south_rd_ready[2]),
    .south2_rd_addr    (south_rd_addr[2]),
    .south2_rd_tag     (south_rd_tag[2]),
    .south2_ret_valid  (south_ret_valid[2]),
    .south2_ret_data   (south_ret_data[2]),
    .south2_ret_tag    (south_ret_tag[2]),
    .north3_wr_valid   (north_wr_valid[3]),
    .north3_wr_ready   (north_wr_ready[3]),
    .north3_wr_data    (north_wr_data[3]),
    .north3_wr_addr    (north_wr_addr[3]),
    .north3_wr_first   (north_wr_first[3]),
    .north3_wr_last    (north_wr_last[3]),
    .north3_rd_valid   (north_rd_valid[3]),
    .north3_rd_ready   (north_rd_ready[3]),
    .north3_rd_addr    (north_rd_addr[3]),
    .north3_rd_tag     (north_rd_tag[3]),
    .north3_rsp_valid  (north_rsp_valid[3]),
    .north3_rsp_data   (north_rsp_data[3]),
    .north3_rsp_tag    (north_rsp_tag[3]),
    .south3_wr_valid   (south_wr_valid[3]),
    .south3_wr_ready   (south_wr_ready[3]),
    .south3_wr_data    (south_wr_data[3]),
    .south3_wr_addr    (south_wr_addr[3]),
    .south3_rd_valid   (south_rd_valid[3]),
    .south3_rd_ready   (south_rd_ready[3]),
    .south3_rd_addr    (south_rd_addr[3]),
    .south3_rd_tag     (south_rd_tag[3]),
    .south3_ret_valid  (south_ret_valid[3]),
    .south3_ret_data   (south_ret_data[3]),
    .south3_ret_tag    (south_ret_tag[3])
  );

  // Error accounting
  int top_errors = 0;

  function automatic int total_errors();
    int total;
    total = top_errors + register_errors;
    for (int k = 0; k < 4; k++) total += agent_errors[k];
    return total;
  endfunction

  function automatic void report(input string message);
    top_errors++;
    $display("ERROR cycle %0d (%0.3f ns): %s", core_cycle, $realtime, message);
  endfunction

  function automatic void finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", total_errors());
    end
    $finish;
  endfunction

  always @(posedge core_clk) begin
    if (total_errors() > ERROR_LIMIT) finish_run();
  end

  // Waiting
  longint core_release_cycle = 0;
  real core_release_time = 0.0;
  logic [31:0] counter_baseline [4][5];

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit all_idle();
    return idle[0] && idle[1] && idle[2] && idle[3];
  endfunction

  task automatic wait_idle(input int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 48) begin
      @(posedge core_clk);
      waited++;
      quiet = all_idle() ? quiet + 1 : 0;
      if (waited > limit) begin
        report("traffic did not complete");
        `EACH_AGENT(describe())
        finish_run();
      end
    end
  endtask

  task automatic wait_pair_streams();
    int waited;
    waited = 0;
    while (!(lane[0].u_agent.pair_stream_running() && lane[1].u_agent.pair_stream_running()
             && lane[2].u_agent.pair_stream_running() && lane[3].u_agent.pair_stream_running())) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        report("no steady pair stream on every slice");
        finish_run();
      end
    end
  endtask

  task automatic wait_drain();
    while (core_cycle < core_release_cycle + DRAIN_CYCLES + 16) @(posedge core_clk);
  endtask

  // Resets
  task automatic assert_core_reset();
    @(posedge core_clk);
    core_rst_n <= 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_release_cycle = core_cycle;
    core_release_time = $realtime;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 5; i++) counter_baseline[k][i] = '0;
    end
  endtask

  task automatic bring_up();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 5; i++) counter_baseline[k][i] = '0;
    end
    fork
      begin
        repeat (6) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
      end
      begin
        repeat (6) @(posedge sensor_clk);
        sensor_rst_n <= 1'b1;
      end
      begin
        wait_core(32);
        $asserton;
        release_core_reset();
      end
    join
  endtask

  // Registers
  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    u_register_master.read(address, data);
    if (data !== expected) report($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
  endtask

  function automatic logic [15:0] counter_address(input int slice, input int counter);
    return 16'h0100 + 16'(32 * slice + 4 * counter);
  endfunction

  function automatic string counter_name(input int slice, input int counter);
    string names [5];
    names = '{"BLOCKS", "FALLBACKS", "ADDRESS_ERRORS", "DROPPED_RETURNS", "DROPPED_BEATS"};
    return $sformatf("%s_%0d", names[counter], slice);
  endfunction

  task automatic check_slice_counters(input int slice);
    for (int i = 0; i < 5; i++) begin
      expect_register(counter_address(slice, i), counter_total[slice][i] - counter_baseline[slice][i],
                      counter_name(slice, i));
    end
  endtask

  task automatic check_counters();
    for (int k = 0; k < 4; k++) check_slice_counters(k);
  endtask

  task automatic clear_counter(input int slice, input int counter);
    u_register_master.write(counter_address(slice, counter), 32'hFFFF_FFFF);
    counter_baseline[slice][counter] = counter_total[slice][counter];
  endtask

  task automatic read_temperature(output logic [31:0] data);
    u_register_master.read(TEMPERATURE_ADDRESS, data);
  endtask

  task automatic wait_temperature(input logic [9:0] code);
    logic [31:0] data;
    for (int i = 0; i < 100; i++) begin
      read_temperature(data);
      if (data == {1'b1, 21'd0, code}) return;
    end
    report($sformatf("TEMPERATURE reads %h, never %h", data, {1'b1, 21'd0, code}));
  endtask

  // Droop alarm; the sensor model launches it at the next core edge
  task automatic raise_alarm(output longint edge_index);
    @(negedge core_clk);
    sensor_stimulus_pkg::alarm_request = 1'b1;
    @(posedge core_clk);
    edge_index = core_cycle;
  endtask

  task automatic drop_alarm(output longint edge_index);
    @(negedge core_clk);
    sensor_stimulus_pkg::alarm_request = 1'b0;
    @(posedge core_clk);
    edge_index = core_cycle;
  endtask

  task automatic analyse_alarm(input longint alarm_edge, input longint fall_edge, input int holdoff, input bit busy);
    int write_stop;
    int read_stop;
    `EACH_AGENT(analyse_alarm(alarm_edge, fall_edge, holdoff, WRITE_LATENCY, READ_ENTRY_LATENCY, ALARM_STOP, busy))
    wait_core(1);
    write_stop = 0;
    read_stop = 0;
    for (int k = 0; k < 4; k++) begin
      if (alarm_write_stop[k] > write_stop) write_stop = alarm_write_stop[k];
      if (alarm_read_stop[k] > read_stop) read_stop = alarm_read_stop[k];
    end
    $display("alarm at edge %0d, falling at %0d, holdoff %0d: last write entry +%0d, last read entry +%0d", alarm_edge,
             fall_edge, holdoff, write_stop, read_stop);
    $display("  first launches after the hold, slices 0 to 3: write +%0d +%0d +%0d +%0d, read +%0d +%0d +%0d +%0d",
             alarm_write_resume[0], alarm_write_resume[1], alarm_write_resume[2], alarm_write_resume[3],
             alarm_read_resume[0], alarm_read_resume[1], alarm_read_resume[2], alarm_read_resume[3]);
  endtask

  // Workload: full-rate writes against both south patterns, then sustained reads
  task automatic run_workload();
    real worst_write;
    real worst_read;
    worst_write = 0.0;
    worst_read = 0.0;
    `EACH_AGENT(set_mode("south_write", "always", 100))
    `EACH_AGENT(set_logging(1'b1))
    `EACH_AGENT(start_recording())
    `EACH_AGENT(queue_vector_beats())
    wait_idle(20000);
    `EACH_AGENT(check_segment_file_order())

    `EACH_AGENT(clear_logs())
    `EACH_AGENT(set_mode("south_write", "alternate", 0))
    `EACH_AGENT(start_recording())
    `EACH_AGENT(queue_vector_beats())
    wait_idle(20000);
    `EACH_AGENT(check_segment_file_order())

    // Full-width groups back to back
    for (int pattern = 0; pattern < 2; pattern++) begin
      `EACH_AGENT(clear_logs())
      `EACH_AGENT(set_mode("south_write", (pattern == 0) ? "always" : "alternate", 100))
      for (int copy = 0; copy < 3; copy++) `EACH_AGENT(queue_full_width_group())
      wait_idle(20000);
      `EACH_AGENT(measure_write_stream())
      wait_core(1);
      for (int k = 0; k < 4; k++) begin
        $display("slice %0d: %0.3f cycles per block over three full-width groups, south ready %s", k,
                 write_stream_rate[k], (pattern == 0) ? "every cycle" : "every other cycle");
        if (write_stream_rate[k] > worst_write) worst_write = write_stream_rate[k];
      end
    end

    `EACH_AGENT(clear_logs())
    `EACH_AGENT(set_mode("south_write", "always", 100))
    `EACH_AGENT(set_mode("return", "window", 100))
    `EACH_AGENT(set_return_delay(8))
    `EACH_AGENT(queue_vector_reads())
    `EACH_AGENT(queue_vector_reads())
    `EACH_AGENT(shuffle_reads())
    wait_drain();
    wait_idle(20000);
    `EACH_AGENT(measure_read_rate())
    wait_core(1);
    check_counters();

    for (int k = 0; k < 4; k++) begin
      if (write_rate[k] > worst_write) worst_write = write_rate[k];
      if (read_rate[k] > worst_read) worst_read = read_rate[k];
    end
    if (worst_write > 2.0) begin
      report($sformatf("write rate %0.3f cycles per block is below one block every 2 cycles", worst_write));
    end
    $display("FIGURE write_cycles_per_block %0.3f", worst_write);
    $display("FIGURE read_cycles_per_block %0.3f", worst_read);
  endtask

  // Uncontended reads, one at a time
  task automatic run_latency();
    int worst;
    `EACH_AGENT(preload_vectors())
    `EACH_AGENT(set_mode("return", "order", 0))
    `EACH_AGENT(set_latency_logging(1'b1))
    wait_drain();
    for (int i = 0; i < 8; i++) begin
      `EACH_AGENT(set_return_delay(1 + 3 * i))
      `EACH_AGENT(queue_vector_read(7 * i))
      wait_idle(2000);
    end
    worst = 0;
    for (int k = 0; k < 4; k++) begin
      if (read_latency[k] > worst) worst = read_latency[k];
    end
    if (worst > READ_LATENCY_LIMIT) report($sformatf("read latency %0d cycles is over %0d", worst, READ_LATENCY_LIMIT));
    if (worst == 0) report("no read latency measured");
    $display("FIGURE read_latency_cycles %0d", worst);
  endtask

  // Alarm mid-block, as a pulse, held long and during a core reset
  task automatic run_alarm();
    longint alarm_edge;
    longint fall_edge;
    int worst;
    `EACH_AGENT(preload_vectors())
    `EACH_AGENT(set_return_delay(6))
    `EACH_AGENT(set_logging(1'b1))
    `EACH_AGENT(set_streams(1'b1, 1'b1))
    wait_drain();
    wait_core(400);

    // Alarm edges 185 cycles apart, so they fall on every phase of the four-cycle pair reads
    for (int phase = 0; phase < 4; phase++) begin
      raise_alarm(alarm_edge);
      wait_core(40);
      drop_alarm(fall_edge);
      wait_core(80);
      analyse_alarm(alarm_edge, fall_edge, 0, 1'b1);
      wait_core(62);
    end

    u_register_master.write(HOLDOFF_ADDRESS, 32'd40);
    wait_core(100);
    raise_alarm(alarm_edge);
    drop_alarm(fall_edge);
    wait_core(120);
    analyse_alarm(alarm_edge, fall_edge, 40, 1'b1);

    u_register_master.write(HOLDOFF_ADDRESS, 32'd100);
    wait_core(100);
    raise_alarm(alarm_edge);
    wait_core(300);
    `EACH_AGENT(inject_duplicate_return())
    wait_core(200);
    drop_alarm(fall_edge);
    wait_core(200);
    analyse_alarm(alarm_edge, fall_edge, 100, 1'b1);

    `EACH_AGENT(set_streams(1'b0, 1'b0))
    wait_idle(20000);
    check_counters();
    expect_register(ALARM_COUNT_ADDRESS, 32'd6, "ALARM_COUNT");

    // Alarm raised inside a core reset and held past the drain window
    `EACH_AGENT(set_streams(1'b1, 1'b1))
    wait_core(300);
    assert_core_reset();
    wait_core(5);
    raise_alarm(alarm_edge);
    wait_core(40);
    release_core_reset();
    wait_core(DRAIN_CYCLES + 150);
    drop_alarm(fall_edge);
    wait_core(200);
    analyse_alarm(alarm_edge, fall_edge, 0, 1'b0);
    `EACH_AGENT(set_streams(1'b0, 1'b0))
    wait_idle(20000);
    check_counters();

    worst = 0;
    for (int k = 0; k < 4; k++) begin
      if (alarm_stop[k] > worst) worst = alarm_stop[k];
    end
    if (worst > ALARM_STOP_LIMIT) report($sformatf("alarm stop %0d cycles is over %0d", worst, ALARM_STOP_LIMIT));
    $display("FIGURE alarm_stop_cycles %0d", worst);
  endtask

  // Random back-pressure and gaps on every channel
  task automatic run_backpressure();
    `EACH_AGENT(preload_vectors())
    `EACH_AGENT(preload_decode_cases())
    `EACH_AGENT(set_mode("north_write", "gaps", 30))
    `EACH_AGENT(set_mode("north_read", "gaps", 30))
    `EACH_AGENT(set_mode("south_write", "random", 50))
    `EACH_AGENT(set_mode("south_read", "random", 40))
    `EACH_AGENT(set_mode("return", "window", 60))
    `EACH_AGENT(set_return_delay(3))
    `EACH_AGENT(queue_vector_beats())
    `EACH_AGENT(queue_vector_reads())
    `EACH_AGENT(queue_decode_reads())
    `EACH_AGENT(shuffle_reads())
    wait_idle(40000);
    check_counters();

    `EACH_AGENT(set_mode("north_write", "gaps", 10))
    `EACH_AGENT(set_mode("north_read", "gaps", 0))
    `EACH_AGENT(set_mode("south_write", "random", 70))
    `EACH_AGENT(set_mode("south_read", "random", 80))
    `EACH_AGENT(set_mode("return", "pairs", 0))
    `EACH_AGENT(set_return_delay(1))
    `EACH_AGENT(queue_vector_beats())
    `EACH_AGENT(queue_vector_reads())
    `EACH_AGENT(queue_decode_reads())
    wait_idle(40000);
    check_counters();
  endtask

  // South channels stalled longer than the queues can absorb
  task automatic run_stall();
    `EACH_AGENT(preload_vectors())
    `EACH_AGENT(queue_vector_beats())
    wait_core(400);
    `EACH_AGENT(set_mode("south_write", "stall", 0))
    `EACH_AGENT(queue_vector_reads())
    wait_core(100);
    `EACH_AGENT(set_mode("south_read", "stall", 0))
    wait_core(300);
    `EACH_AGENT(set_mode("south_read", "always", 100))
    wait_core(200);
    `EACH_AGENT(set_mode("south_write", "always", 100))
    wait_idle(20000);
    check_counters();

    // Short stalls of up to 40 cycles between bursts of up to 8 beats
    `EACH_AGENT(set_mode("south_write", "bursts", 40))
    `EACH_AGENT(queue_vector_beats())
    wait_idle(20000);
    check_counters();
  endtask

  // Core reset alone in mid-traffic
  task automatic run_reset_core();
    bit register_done;
    int waited;
    longint release_edge;
    longint launch;
    longint target;
    logic [31:0] data;
    `EACH_AGENT(preload_vectors())
    `EACH_AGENT(set_return_delay(60))
    `EACH_AGENT(set_streams(1'b1, 1'b1))
    wait_drain();
    wait_core(150);
    waited = 0;
    while (!(beats_in_group[0] >= 100 && beats_in_group[0] < 110) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end

    // Long reset with a register write waiting inside it
    `EACH_AGENT(set_return_pause(1'b1))
    wait_core(2);
    assert_core_reset();
    wait_core(10);
    register_done = 1'b0;
    fork
      begin
        u_register_master.write(HOLDOFF_ADDRESS, 32'h0123);
        register_done = 1'b1;
      end
    join_none
    wait_core(50);
    if (register_done) report("register write completed inside the core reset");
    release_core_reset();
    release_edge = core_release_cycle + 1;
    `EACH_AGENT(set_return_pause(1'b0))
    waited = 0;
    while (!register_done && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!register_done || u_register_master.ack_time < core_release_time) begin
      report("register write during the core reset did not complete after it");
    end

    // First south read after the drain window
    waited = 0;
    while (!(first_south_read[0] >= 0 && first_south_read[1] >= 0 && first_south_read[2] >= 0
             && first_south_read[3] >= 0) && waited < DRAIN_CYCLES + 200) begin
      @(posedge core_clk);
      waited++;
    end
    for (int k = 0; k < 4; k++) begin
      if (first_south_read[k] < release_edge + DRAIN_CYCLES
          || first_south_read[k] > release_edge + DRAIN_CYCLES + 32) begin
        report($sformatf("slice %0d issued its first south read %0d cycles after the core reset", k,
                         first_south_read[k] - release_edge));
      end
    end
    wait_core(600);
    `EACH_AGENT(set_streams(1'b0, 1'b0))
    wait_idle(20000);
    for (int k = 0; k < 4; k++) begin
      if (counter_total[k][3] == 0 || counter_total[k][4] == 0) begin
        report($sformatf("slice %0d saw no stale return or loose beat after the reset", k));
      end
    end
    check_counters();
    expect_register(HOLDOFF_ADDRESS, 32'h0123, "HOLDOFF");

    // One-cycle reset pulses at the pin with pairs streaming, shorter than the 4 cycles a
    // system must give, so that a valid flop that misses its reset passes a block on. The
    // pulse steps one cycle further into the pair each time, so every transform stage holds
    // a block at one of them. Those blocks are lost, and a segment of theirs shows as an
    // unexpected write.
    `EACH_AGENT(set_return_delay(20))
    `EACH_AGENT(set_logging(1'b1))
    `EACH_AGENT(set_streams(1'b1, 1'b1))
    for (int offset = 0; offset < 4; offset++) begin
      `EACH_AGENT(clear_logs())
      wait_pair_streams();
      launch = lane[0].u_agent.last_left_launch();
      target = launch + 4 * ((core_cycle - launch) / 4 + 2) + offset;
      while (core_cycle < target) @(posedge core_clk);
      assert_core_reset();
      release_core_reset();
      wait_core(RESET_PIPELINE + 4);
      `EACH_AGENT(note_reset_pulse())
    end
    wait_drain();
    wait_core(400);
    `EACH_AGENT(set_streams(1'b0, 1'b0))
    `EACH_AGENT(set_logging(1'b0))
    wait_idle(20000);
    `EACH_AGENT(check_reset_pulses())
    check_counters();
    expect_register(HOLDOFF_ADDRESS, 32'h0, "HOLDOFF");
  endtask

  // Register-port reset at several points of an access, then during a core reset
  task automatic run_reset_reg();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    `EACH_AGENT(preload_vectors())
    `EACH_AGENT(set_streams(1'b1, 1'b1))
    u_register_master.write(HOLDOFF_ADDRESS, 32'h0055);
    expect_register(HOLDOFF_ADDRESS, 32'h0055, "HOLDOFF");
    previous = 32'h0055;
    for (int delay = 0; delay < 9; delay++) begin
      value = 32'h0100 + 32'(delay);
      @(posedge reg_clk);
      u_register_master.start(1'b1, HOLDOFF_ADDRESS, value);
      repeat (delay + 1) @(posedge reg_clk);
      reg_rst_n <= 1'b0;
      u_register_master.abandon();
      repeat (6) @(posedge reg_clk);
      reg_rst_n <= 1'b1;
      u_register_master.start(1'b0, HOLDOFF_ADDRESS, '0);
      u_register_master.finish(data);
      if (data != previous && data != value) begin
        report($sformatf("HOLDOFF reads %h after an abandoned write of %h over %h", data, value, previous));
      end
      expect_register(HOLDOFF_ADDRESS, data, "HOLDOFF");
      expect_register(ID_ADDRESS, ID_VALUE, "ID");
      previous = data;
      wait_core(40);
    end
    u_register_master.write(HOLDOFF_ADDRESS, 32'h0);
    expect_register(HOLDOFF_ADDRESS, 32'h0, "HOLDOFF");
    `EACH_AGENT(set_streams(1'b0, 1'b0))
    wait_idle(20000);
    check_counters();

    // Accesses abandoned while they wait for a core reset, with other lines on the pins
    abandon_waiting_access(1'b1, HOLDOFF_ADDRESS, 32'h0000_0A5A, 32'h0000_1234);
    abandon_waiting_access(1'b1, ALARM_COUNT_ADDRESS, 32'h0000_0077, 32'h0000_2345);
    abandon_waiting_access(1'b0, HOLDOFF_ADDRESS, 32'h0000_0000, 32'h0000_3456);
    check_counters();
  endtask

  // The core side carries out a waiting access only once the core reset ends. We time the
  // register reset so that this falls after the pins have moved on to a write of HOLDOFF.
  // The abandoned access may take effect, but only as it was requested.
  task automatic abandon_waiting_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                        input logic [31:0] other_data);
    logic [31:0] holdoff;
    assert_core_reset();
    wait_core(8);
    @(posedge reg_clk);
    u_register_master.start(write, address, data);
    repeat (2) @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    u_register_master.abandon_for(1'b1, HOLDOFF_ADDRESS, other_data);
    @(posedge reg_clk);
    release_core_reset();
    repeat (6) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    u_register_master.read(HOLDOFF_ADDRESS, holdoff);
    if (holdoff != 32'h0 && !(write && address == HOLDOFF_ADDRESS && holdoff == data)) begin
      report($sformatf("HOLDOFF reads %h after an abandoned %s of %h at %h", holdoff, write ? "write" : "read",
                       data, address));
    end
    expect_register(ALARM_COUNT_ADDRESS, 32'h0, "ALARM_COUNT");
    expect_register(ID_ADDRESS, ID_VALUE, "ID");
  endtask

  // Sensor-domain reset alone after odd and even numbers of new codes
  task automatic run_reset_sensor();
    logic [31:0] data;
    logic [9:0] code;
    `EACH_AGENT(preload_vectors())
    `EACH_AGENT(set_streams(1'b1, 1'b1))
    code = 10'h000;
    for (int round = 1; round <= 4; round++) begin
      for (int i = 0; i < round; i++) begin
        code = code + 10'h0A7;
        sensor_stimulus_pkg::temperature_request = code;
        wait_temperature(code);
      end
      repeat (round) @(posedge sensor_clk);
      sensor_rst_n <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        read_temperature(data);
        if (data != {1'b1, 21'd0, code}) begin
          report($sformatf("TEMPERATURE reads %h during a sensor reset, last code %h", data, code));
        end
      end
      @(posedge sensor_clk);
      sensor_rst_n <= 1'b1;
      for (int i = 0; i < 10; i++) begin
        read_temperature(data);
        if (data != {1'b1, 21'd0, code}) begin
          report($sformatf("TEMPERATURE reads %h after a sensor reset, last code %h", data, code));
        end
      end
    end

    // A new code presented inside the reset lands only after it. The reset acts
    // two sensor edges after the pin, so the code changes once it has.
    @(posedge sensor_clk);
    sensor_rst_n <= 1'b0;
    repeat (3) @(posedge sensor_clk);
    sensor_stimulus_pkg::temperature_request = 10'h3C5;
    for (int i = 0; i < 8; i++) begin
      read_temperature(data);
      if (data != {1'b1, 21'd0, code}) begin
        report($sformatf("TEMPERATURE reads %h during a sensor reset, last code %h", data, code));
      end
    end
    @(posedge sensor_clk);
    sensor_rst_n <= 1'b1;
    wait_temperature(10'h3C5);
    sensor_stimulus_pkg::temperature_request = 10'h01E;
    wait_temperature(10'h01E);

    `EACH_AGENT(set_streams(1'b0, 1'b0))
    wait_idle(20000);
    check_counters();
  endtask

  // Every register, against the bench's own counts
  task automatic run_csr();
    longint alarm_edge;
    longint fall_edge;
    logic [31:0] data;
    logic [15:0] unmapped [12];
    unmapped = '{16'h0010, 16'h0014, 16'h0040, 16'h00FC, 16'h0114, 16'h0118, 16'h011C, 16'h0180,
                 16'h01FC, 16'h0200, 16'h1000, 16'hFFFC};

    expect_register(ID_ADDRESS, ID_VALUE, "ID");
    expect_register(HOLDOFF_ADDRESS, 32'h0, "HOLDOFF");
    expect_register(ALARM_COUNT_ADDRESS, 32'h0, "ALARM_COUNT");
    u_register_master.write(HOLDOFF_ADDRESS, 32'hFFFF_FFFF);
    expect_register(HOLDOFF_ADDRESS, 32'h0000_FFFF, "HOLDOFF");
    u_register_master.write(HOLDOFF_ADDRESS, 32'h0000_1234);
    expect_register(HOLDOFF_ADDRESS, 32'h0000_1234, "HOLDOFF");
    u_register_master.write(HOLDOFF_ADDRESS, 32'h0);
    expect_register(HOLDOFF_ADDRESS, 32'h0, "HOLDOFF");
    u_register_master.write(ID_ADDRESS, 32'h0);
    expect_register(ID_ADDRESS, ID_VALUE, "ID");

    sensor_stimulus_pkg::temperature_request = 10'h1C3;
    wait_temperature(10'h1C3);

    // Alarm count, write clears
    for (int i = 0; i < 3; i++) begin
      raise_alarm(alarm_edge);
      drop_alarm(fall_edge);
      wait_core(20);
    end
    expect_register(ALARM_COUNT_ADDRESS, 32'd3, "ALARM_COUNT");
    u_register_master.write(ALARM_COUNT_ADDRESS, 32'h1);
    expect_register(ALARM_COUNT_ADDRESS, 32'd0, "ALARM_COUNT");
    raise_alarm(alarm_edge);
    wait_core(50);
    drop_alarm(fall_edge);
    wait_core(20);
    raise_alarm(alarm_edge);
    drop_alarm(fall_edge);
    wait_core(20);
    expect_register(ALARM_COUNT_ADDRESS, 32'd2, "ALARM_COUNT");

    // Slice counters with a different count in every slice
    `EACH_AGENT(preload_vectors())
    lane[0].u_agent.queue_loose_beats(2);
    lane[1].u_agent.queue_loose_beats(3);
    lane[2].u_agent.queue_loose_beats(4);
    lane[3].u_agent.queue_loose_beats(5);
    `EACH_AGENT(queue_vector_beats())
    wait_drain();
    wait_idle(20000);
    lane[0].u_agent.queue_shaped_group(7, 32'h0700_0000, 3, "address");
    lane[1].u_agent.queue_shaped_group(7, 32'h0700_0000, 3, "last");
    lane[2].u_agent.queue_shaped_group(9, 32'h0700_0000, 3, "address");
    lane[2].u_agent.queue_shaped_group(9, 32'h0700_0000, 3, "last");
    lane[3].u_agent.queue_shaped_group(5, 32'h0700_0000, 3, "last");
    lane[0].u_agent.inject_stray_returns(1);
    lane[1].u_agent.inject_stray_returns(2);
    lane[2].u_agent.inject_stray_returns(3);
    lane[3].u_agent.inject_stray_returns(4);
    lane[3].u_agent.queue_loose_beats(5);
    wait_idle(20000);
    check_counters();

    // Clears act on one register each
    for (int i = 0; i < 5; i++) begin
      clear_counter(0, i);
      check_slice_counters(0);
    end
    check_counters();
    for (int k = 1; k < 4; k++) begin
      for (int i = 0; i < 5; i++) clear_counter(k, i);
    end
    check_counters();
    `EACH_AGENT(queue_vector_beats())
    `EACH_AGENT(queue_vector_reads())
    wait_idle(20000);
    check_counters();

    // Unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) u_register_master.write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped address");
    expect_register(ID_ADDRESS, ID_VALUE, "ID");
    expect_register(HOLDOFF_ADDRESS, 32'h0, "HOLDOFF");
    expect_register(ALARM_COUNT_ADDRESS, 32'd2, "ALARM_COUNT");
    expect_register(TEMPERATURE_ADDRESS, {1'b1, 21'd0, 10'h1C3}, "TEMPERATURE");
    check_counters();

    // TEMPERATURE is valid only once a code arrives after a core reset
    @(posedge sensor_clk);
    sensor_rst_n <= 1'b0;
    repeat (4) @(posedge sensor_clk);
    assert_core_reset();
    wait_core(20);
    release_core_reset();
    wait_core(20);
    for (int i = 0; i < 4; i++) begin
      u_register_master.read(TEMPERATURE_ADDRESS, data);
      if (data[31:10] != '0) report($sformatf("TEMPERATURE reads %h with no code since the core reset", data));
    end
    @(posedge sensor_clk);
    sensor_rst_n <= 1'b1;
    wait_temperature(10'h1C3);
    check_counters();
  endtask

  // Framing from the first and last flags
  task automatic run_framing();
    bit register_done;
    logic [31:0] data;
    `EACH_AGENT(queue_loose_beats(3))
    `EACH_AGENT(queue_shaped_group(1, 32'h0800_0001, 0, "plain"))
    `EACH_AGENT(queue_loose_beats(2))
    `EACH_AGENT(queue_shaped_group(7, 32'h0800_0100, 1, "address"))
    `EACH_AGENT(queue_shaped_group(7, 32'h0800_0200, 8, "last"))
    `EACH_AGENT(queue_shaped_group(7, 32'h0800_0300, 15, "partial"))
    `EACH_AGENT(queue_shaped_group(1, 32'h0800_0381, 5, "plain"))
    `EACH_AGENT(queue_shaped_group(7, 32'h0800_0300, 15, "partial"))
    `EACH_AGENT(queue_shaped_group(7, 32'h0800_0400, 22, "plain"))
    `EACH_AGENT(queue_shaped_group(64, 32'h0800_1000, 0, "open_row"))
    `EACH_AGENT(queue_shaped_group(16, 32'h0800_2001, 40, "plain"))
    wait_idle(20000);
    check_counters();

    // Beats without a first flag after a reset are dropped, and a register read waits for the reset
    assert_core_reset();
    wait_core(4);
    register_done = 1'b0;
    fork
      begin
        u_register_master.read(ID_ADDRESS, data);
        register_done = 1'b1;
      end
    join_none
    wait_core(36);
    if (register_done) report("register read completed inside the core reset");
    release_core_reset();
    `EACH_AGENT(queue_loose_beats(5))
    `EACH_AGENT(queue_shaped_group(7, 32'h0800_3000, 30, "plain"))
    wait_idle(20000);
    if (!register_done || data != ID_VALUE) report($sformatf("ID read across the core reset gave %h", data));
    check_counters();
  endtask

  // Decoder over every format, with the pair return sweep for the bypass
  task automatic run_decode();
    `EACH_AGENT(preload_vectors())
    `EACH_AGENT(preload_decode_cases())
    `EACH_AGENT(set_mode("return", "window", 100))
    `EACH_AGENT(set_return_delay(2))
    `EACH_AGENT(queue_decode_reads())
    `EACH_AGENT(queue_vector_reads())
    wait_drain();
    wait_idle(20000);
    `EACH_AGENT(set_mode("return", "pairs", 0))
    `EACH_AGENT(set_return_delay(0))
    `EACH_AGENT(queue_decode_reads())
    wait_idle(20000);
    check_counters();
  endtask

  // Scan mode closes the sensor clock gate
  task automatic run_scan();
    logic [31:0] data;
    logic [31:0] first_data;
    sensor_stimulus_pkg::temperature_request = 10'h155;
    wait_temperature(10'h155);

    // Shift with the functional resets held, then leave test_mode set
    `EACH_AGENT(suspend_checks(1'b1))
    u_register_master.suspend_checks(1'b1);
    @(posedge core_clk);
    test_mode <= 1'b1;
    core_rst_n <= 1'b0;
    reg_rst_n <= 1'b0;
    wait_core(2);
    scan_en <= 1'b1;
    sensor_stimulus_pkg::temperature_request = 10'h2AA;
    repeat (40) begin
      @(posedge core_clk);
      scan_in <= {8'($urandom), $urandom};
    end
    scan_en <= 1'b0;
    scan_in <= '0;
    wait_core(10);
    `EACH_AGENT(suspend_checks(1'b0))
    u_register_master.suspend_checks(1'b0);
    wait_core(2);
    reg_rst_n <= 1'b1;
    release_core_reset();
    wait_core(20);

    read_temperature(first_data);
    if (first_data[9:0] == 10'h2AA) report("TEMPERATURE took a code while test_mode was set");
    for (int i = 0; i < 12; i++) begin
      read_temperature(data);
      if (data != first_data) begin
        report($sformatf("TEMPERATURE moved from %h to %h while test_mode was set", first_data, data));
      end
    end

    @(posedge core_clk);
    test_mode <= 1'b0;
    wait_temperature(10'h2AA);
  endtask

  // Run selection
  initial begin
    string test;
    real period;
    real watchdog_ns;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    if (test == "scan") begin
      core_period_ns = 10.0;
      reg_period_ns = 10.0;
      sensor_period_ns = 10.0;
    end

    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #1.3;
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #3.7;
        forever #(sensor_period_ns / 2.0) sensor_clk = ~sensor_clk;
      end
    join_none

    watchdog_ns = 50000.0;
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog after %0.1f ns in run %s", watchdog_ns, test);
        $finish;
      end
    join_none

    $display("run %s, core_clk %0.4f ns", test, core_period_ns);
    // The RTL's assertions hold from the first reset on. Until then a run may start from
    // any state (a gate-level run starts from random values or from ones), and the
    // slices' reset comes through the spine's synchronizer flops, which hold no reset
    // value until core_clk has run. The assertions are off until the core reset has been
    // low for 32 cycles (bring_up).
    $assertoff;
    bring_up();
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "alarm": run_alarm();
      "backpressure": run_backpressure();
      "stall": run_stall();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_sensor": run_reset_sensor();
      "csr": run_csr();
      "framing": run_framing();
      "decode": run_decode();
      "scan": run_scan();
      default: report($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
