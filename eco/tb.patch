ECO 1, over-temperature hold: the bench change against tb/ (the over_temperature run, run lists such as +test=reset_reg,reset_sensor, and run_csr without 0x0010 among its unmapped addresses, where ECO 1 puts TEMP_LIMIT)
--- a/rfc_top_tb.sv
+++ b/rfc_top_tb.sv
@@ -14,6 +14,10 @@
 //   R9  sensor clock gate        scan
 //   R10 alarm stop               alarm
 //   R16 read latency             latency
+//   E1  TEMP_LIMIT enable bit    over_temperature
+//   E2  over-temperature hold    over_temperature
+//   E3  over-temperature stop    over_temperature
+//   E4  TEMPERATURE at a store   over_temperature
 
 `define EACH_AGENT(call) \
   begin \
@@ -33,17 +37,29 @@
   // Alarm edge to the last pair or slot read it lets through
   localparam int ALARM_STOP = 2;
 
+  // A TEMP_LIMIT write or a temperature code is stored at the third core edge after the reg_clk
+  // edge that samples csr_req, or the sensor_clk edge that samples the code. After a sensor reset
+  // the sensor side samples two sensor edges after the first edge that sees the pin high, then
+  // every six.
+  localparam int REGISTER_STORE_EDGES = 3;
+  localparam int CODE_STORE_EDGES = 3;
+  localparam int SENSOR_FIRST_SAMPLE = 2;
+  localparam int SENSOR_SAMPLE_PERIOD = 6;
+
   // Core reset pin to the stations and slices: two synchronizer flops and the per-slice flop
   localparam int RESET_PIPELINE = 3;
   localparam int DRAIN_CYCLES = 256;
   localparam int READ_LATENCY_LIMIT = 15;
   localparam int ALARM_STOP_LIMIT = 4;
+  localparam int OVER_TEMPERATURE_STOP_LIMIT = 4;
   localparam int ERROR_LIMIT = 40;
 
   localparam logic [15:0] ID_ADDRESS = 16'h0000;
   localparam logic [15:0] HOLDOFF_ADDRESS = 16'h0004;
   localparam logic [15:0] ALARM_COUNT_ADDRESS = 16'h0008;
   localparam logic [15:0] TEMPERATURE_ADDRESS = 16'h000C;
+  localparam logic [15:0] TEMP_LIMIT_ADDRESS = 16'h0010;
+  localparam logic [31:0] TEMP_LIMIT_ENABLE = 32'h0000_8000;
   localparam logic [31:0] ID_VALUE = 32'h5246_4301;
 
   // Clocks, resets and test pins
@@ -61,10 +77,34 @@
   real core_period_ns = 0.9375;
   real reg_period_ns = 5.0;
   real sensor_period_ns = 20.0;
+  real reg_phase_ns = 1.3;
   longint core_cycle = 0;
+  longint sensor_cycle = 0;
+  real sensor_edge_time = 0.0;
 
   always @(posedge core_clk) core_cycle <= core_cycle + 1;
 
+  // Sensor edges that sample the temperature code, known from the last sensor reset of at
+  // least 4 cycles. A core reset stalls the crossing for a while, so it makes them unknown.
+  int sensor_reset_edges = 0;
+  longint first_sample_edge = -1;
+
+  always @(posedge sensor_clk) begin
+    sensor_cycle <= sensor_cycle + 1;
+    sensor_edge_time = $realtime;
+    if (!sensor_rst_n) begin
+      sensor_reset_edges++;
+      first_sample_edge = -1;
+    end else begin
+      if (sensor_reset_edges >= 4 && core_rst_n) first_sample_edge = sensor_cycle + SENSOR_FIRST_SAMPLE;
+      sensor_reset_edges = 0;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n) first_sample_edge = -1;
+  end
+
   // Register port
   logic csr_req;
   logic csr_write;
@@ -484,6 +524,105 @@
              alarm_read_resume[0], alarm_read_resume[1], alarm_read_resume[2], alarm_read_resume[3]);
   endtask
 
+  // Over-temperature: edges of the stores that raise and lower it, from the pins
+  int over_temperature_stop = 0;
+  int over_temperature_holds = 0;
+  int store_reads_between = 0;
+
+  function automatic longint sample_edge_after(input longint sensor_edge);
+    if (first_sample_edge < 0) return -1;
+    if (sensor_edge < first_sample_edge) return first_sample_edge;
+    return first_sample_edge + SENSOR_SAMPLE_PERIOD * ((sensor_edge - first_sample_edge) / SENSOR_SAMPLE_PERIOD + 1);
+  endfunction
+
+  // The model presents a code 2 ns after a sensor edge, so an edge that samples then takes the old one
+  task automatic request_code(input logic [9:0] code, output longint sample_edge);
+    @(negedge sensor_clk);
+    sensor_stimulus_pkg::temperature_request = code;
+    sample_edge = sample_edge_after(sensor_cycle);
+    if (sample_edge < 0) report("temperature code requested while the sensor's sample edges are unknown");
+  endtask
+
+  task automatic wait_store(input longint sample_edge, output longint store_edge);
+    do @(posedge sensor_clk); while (sensor_cycle < sample_edge);
+    repeat (CODE_STORE_EDGES) @(posedge core_clk);
+    store_edge = core_cycle;
+  endtask
+
+  task automatic present_code(input logic [9:0] code, output longint store_edge);
+    longint sample_edge;
+    request_code(code, sample_edge);
+    wait_store(sample_edge, store_edge);
+  endtask
+
+  // TEMP_LIMIT write from an idle bridge
+  task automatic write_limit(input logic [31:0] data, output longint store_edge);
+    logic [31:0] ignored;
+    u_register_master.align();
+    u_register_master.start(1'b1, TEMP_LIMIT_ADDRESS, data);
+    @(posedge reg_clk);
+    repeat (REGISTER_STORE_EDGES) @(posedge core_clk);
+    store_edge = core_cycle;
+    u_register_master.finish(ignored);
+  endtask
+
+  task automatic expect_temperature(input logic [9:0] code, input bit over);
+    expect_register(TEMPERATURE_ADDRESS, {1'b1, over, 20'd0, code}, "TEMPERATURE");
+  endtask
+
+  // TEMPERATURE read sampled at the first reg_clk edge after the sensor edge that samples a code.
+  // A read takes its data at the third core edge after its sampling edge, so it lands one edge
+  // after the store only if that reg_clk edge falls between the first and second core edges after
+  // the sensor edge. sensor_clk is exactly four reg_clk periods, so with the usual clock start
+  // this never happens, and the over_temperature run starts reg_clk 1.0 ns after a sensor edge.
+  task automatic read_at_store(input logic [9:0] code, input logic [9:0] old_code, input bit old_over,
+                               input bit new_over, output longint store_edge);
+    longint sample_edge;
+    longint data_edge;
+    logic [31:0] data;
+    logic [31:0] expected;
+    request_code(code, sample_edge);
+    fork
+      wait_store(sample_edge, store_edge);
+      begin
+        do @(posedge reg_clk);
+        while (!(sensor_cycle == sample_edge && $realtime + reg_period_ns > sensor_edge_time + sensor_period_ns));
+        u_register_master.start(1'b0, TEMPERATURE_ADDRESS, '0);
+        @(posedge reg_clk);
+        repeat (REGISTER_STORE_EDGES) @(posedge core_clk);
+        data_edge = core_cycle;
+        u_register_master.finish(data);
+      end
+    join
+    if (data_edge <= store_edge) expected = {1'b1, old_over, 20'd0, old_code};
+    else if (data_edge == store_edge + 1) expected = {1'b1, old_over, 20'd0, code};
+    else expected = {1'b1, new_over, 20'd0, code};
+    if (data_edge == store_edge + 1) store_reads_between++;
+    $display("TEMPERATURE read with its data at edge %0d, code %h stored at edge %0d: %h", data_edge, code,
+             store_edge, data);
+    if (data !== expected) begin
+      report($sformatf("TEMPERATURE reads %h with its data at edge %0d and code %h stored at %0d, expected %h", data,
+                       data_edge, code, store_edge, expected));
+    end
+  endtask
+
+  task automatic analyse_over_temperature(input longint rise_edge, input longint fall_edge, input int holdoff,
+                                          input bit busy, input string cause);
+    $display("over-temperature from edge %0d (%s) to edge %0d", rise_edge, cause, fall_edge);
+    analyse_alarm(rise_edge, fall_edge, holdoff, busy);
+    for (int k = 0; k < 4; k++) begin
+      if (alarm_write_stop[k] > over_temperature_stop) over_temperature_stop = alarm_write_stop[k];
+      if (alarm_read_stop[k] > over_temperature_stop) over_temperature_stop = alarm_read_stop[k];
+    end
+    over_temperature_holds++;
+  endtask
+
+  // Blocks keep entering both transforms while hold stays low
+  task automatic expect_flow(input longint from, input longint to);
+    while (core_cycle < to + WRITE_LATENCY + 2) @(posedge core_clk);
+    `EACH_AGENT(check_flow(from, to, WRITE_LATENCY, READ_ENTRY_LATENCY))
+  endtask
+
   // Workload: full-rate writes against both south patterns, then sustained reads
   task automatic run_workload();
     real worst_write;
@@ -911,8 +1050,8 @@
     longint alarm_edge;
     longint fall_edge;
     logic [31:0] data;
-    logic [15:0] unmapped [12];
-    unmapped = '{16'h0010, 16'h0014, 16'h0040, 16'h00FC, 16'h0114, 16'h0118, 16'h011C, 16'h0180,
+    logic [15:0] unmapped [11];
+    unmapped = '{16'h0014, 16'h0040, 16'h00FC, 16'h0114, 16'h0118, 16'h011C, 16'h0180,
                  16'h01FC, 16'h0200, 16'h1000, 16'hFFFC};
 
     expect_register(ID_ADDRESS, ID_VALUE, "ID");
@@ -1112,9 +1251,242 @@
     wait_temperature(10'h2AA);
   endtask
 
+  // Over-temperature hold, raised and lowered by codes and by TEMP_LIMIT writes
+  task automatic run_over_temperature();
+    longint rise_edge;
+    longint fall_edge;
+    longint store_edge;
+    longint alarm_edge;
+    longint alarm_fall;
+    longint reset_edge;
+    longint mark;
+    bit register_done;
+    int waited;
+    logic [31:0] data;
+    `EACH_AGENT(preload_vectors())
+    `EACH_AGENT(set_return_delay(6))
+    `EACH_AGENT(set_logging(1'b1))
+    `EACH_AGENT(set_streams(1'b1, 1'b1))
+    wait_drain();
+    wait_core(400);
+
+    // Reset value and writable bits. The enable is bit 15, and bit 31 enables nothing.
+    mark = core_cycle;
+    expect_register(TEMP_LIMIT_ADDRESS, 32'h0, "TEMP_LIMIT");
+    wait_temperature(10'h000);
+    u_register_master.write(TEMP_LIMIT_ADDRESS, 32'hFFFF_FFFF);
+    expect_register(TEMP_LIMIT_ADDRESS, 32'h0000_83FF, "TEMP_LIMIT");
+    u_register_master.write(TEMP_LIMIT_ADDRESS, 32'hFFFF_7C00);
+    expect_register(TEMP_LIMIT_ADDRESS, 32'h0, "TEMP_LIMIT");
+    u_register_master.write(TEMP_LIMIT_ADDRESS, 32'h8000_0000);
+    expect_register(TEMP_LIMIT_ADDRESS, 32'h0, "TEMP_LIMIT");
+    expect_temperature(10'h000, 1'b0);
+    expect_flow(mark, core_cycle);
+
+    // Enable set and cleared while code 0 sits at threshold 0
+    write_limit(TEMP_LIMIT_ENABLE, rise_edge);
+    expect_temperature(10'h000, 1'b1);
+    expect_register(TEMP_LIMIT_ADDRESS, TEMP_LIMIT_ENABLE, "TEMP_LIMIT");
+    write_limit(32'h0, fall_edge);
+    expect_temperature(10'h000, 1'b0);
+    wait_core(80);
+    analyse_over_temperature(rise_edge, fall_edge, 0, 1'b1, "enable written");
+
+    // Codes up and down across threshold 200
+    present_code(10'h1FF, store_edge);
+    write_limit(TEMP_LIMIT_ENABLE | 32'h200, mark);
+    expect_temperature(10'h1FF, 1'b0);
+    read_at_store(10'h200, 10'h1FF, 1'b0, 1'b1, rise_edge);
+    expect_flow(mark, rise_edge);
+    expect_temperature(10'h200, 1'b1);
+    present_code(10'h1FF, fall_edge);
+    expect_temperature(10'h1FF, 1'b0);
+    wait_core(80);
+    analyse_over_temperature(rise_edge, fall_edge, 0, 1'b1, "code 200");
+
+    // Codes 3FE and 3FF against threshold 3FF, then code 0, with a hold-off
+    u_register_master.write(HOLDOFF_ADDRESS, 32'd40);
+    write_limit(TEMP_LIMIT_ENABLE | 32'h3FF, store_edge);
+    present_code(10'h3FE, mark);
+    expect_temperature(10'h3FE, 1'b0);
+    read_at_store(10'h3FF, 10'h3FE, 1'b0, 1'b1, rise_edge);
+    expect_flow(mark, rise_edge);
+    present_code(10'h000, fall_edge);
+    expect_temperature(10'h000, 1'b0);
+    wait_core(120);
+    analyse_over_temperature(rise_edge, fall_edge, 40, 1'b1, "code 3FF");
+
+    // Threshold lowered to code 0 and raised past it
+    write_limit(TEMP_LIMIT_ENABLE, rise_edge);
+    expect_temperature(10'h000, 1'b1);
+    write_limit(TEMP_LIMIT_ENABLE | 32'h001, fall_edge);
+    expect_temperature(10'h000, 1'b0);
+    wait_core(120);
+    analyse_over_temperature(rise_edge, fall_edge, 40, 1'b1, "threshold written");
+
+    // Alarm inside an over-temperature hold, then the reverse. Hold ends HOLDOFF cycles after
+    // the later of the two falls, and only the alarm is counted.
+    u_register_master.write(HOLDOFF_ADDRESS, 32'd30);
+    write_limit(TEMP_LIMIT_ENABLE | 32'h200, mark);
+    present_code(10'h280, rise_edge);
+    expect_flow(mark, rise_edge);
+    wait_core(20);
+    raise_alarm(alarm_edge);
+    wait_core(40);
+    drop_alarm(alarm_fall);
+    present_code(10'h100, fall_edge);
+    wait_core(100);
+    analyse_over_temperature(rise_edge, fall_edge, 30, 1'b1, "code 280, alarm inside");
+    raise_alarm(alarm_edge);
+    wait_core(20);
+    present_code(10'h280, rise_edge);
+    present_code(10'h100, fall_edge);
+    wait_core(30);
+    drop_alarm(alarm_fall);
+    wait_core(100);
+    analyse_alarm(alarm_edge, alarm_fall, 30, 1'b1);
+    expect_register(ALARM_COUNT_ADDRESS, 32'd2, "ALARM_COUNT");
+
+    // Register-port reset while hot: TEMP_LIMIT, TEMPERATURE and hold stay
+    u_register_master.write(HOLDOFF_ADDRESS, 32'd0);
+    present_code(10'h300, rise_edge);
+    wait_core(20);
+    @(posedge reg_clk);
+    u_register_master.start(1'b0, TEMPERATURE_ADDRESS, '0);
+    repeat (2) @(posedge reg_clk);
+    reg_rst_n <= 1'b0;
+    u_register_master.abandon();
+    repeat (6) @(posedge reg_clk);
+    reg_rst_n <= 1'b1;
+    u_register_master.start(1'b0, TEMP_LIMIT_ADDRESS, '0);
+    u_register_master.finish(data);
+    if (data != (TEMP_LIMIT_ENABLE | 32'h200)) report($sformatf("TEMP_LIMIT reads %h after a register-port reset", data));
+    expect_temperature(10'h300, 1'b1);
+    present_code(10'h100, fall_edge);
+    wait_core(80);
+    analyse_over_temperature(rise_edge, fall_edge, 0, 1'b1, "code 300, register-port reset inside");
+
+    // Sensor reset while hot: the last code and over-temperature stay until a new code. The cool
+    // code requested inside the reset is the first one sampled after it.
+    u_register_master.write(HOLDOFF_ADDRESS, 32'd40);
+    present_code(10'h300, rise_edge);
+    wait_core(20);
+    @(posedge sensor_clk);
+    sensor_rst_n <= 1'b0;
+    repeat (3) @(posedge sensor_clk);
+    @(negedge sensor_clk);
+    sensor_stimulus_pkg::temperature_request = 10'h100;
+    for (int i = 0; i < 4; i++) expect_temperature(10'h300, 1'b1);
+    @(posedge sensor_clk);
+    sensor_rst_n <= 1'b1;
+    fork
+      begin
+        u_register_master.start(1'b0, TEMPERATURE_ADDRESS, '0);
+        u_register_master.finish(data);
+        if (data != {1'b1, 1'b1, 20'd0, 10'h300}) report($sformatf("TEMPERATURE reads %h after a sensor reset", data));
+      end
+      begin
+        @(posedge sensor_clk);
+        @(negedge sensor_clk);
+        wait_store(first_sample_edge, fall_edge);
+      end
+    join
+    wait_core(120);
+    analyse_over_temperature(rise_edge, fall_edge, 40, 1'b1, "code 300, sensor reset inside");
+    expect_temperature(10'h100, 1'b0);
+
+    // Core reset while hot: TEMP_LIMIT, TEMPERATURE and hold return to reset. A read waiting
+    // inside the reset is carried out in the first cycle after it, on the reset state.
+    write_limit(TEMP_LIMIT_ENABLE | 32'h080, rise_edge);
+    expect_temperature(10'h100, 1'b1);
+    wait_core(20);
+    assert_core_reset();
+    reset_edge = core_cycle;
+    wait_core(10);
+    register_done = 1'b0;
+    fork
+      begin
+        read_temperature(data);
+        register_done = 1'b1;
+      end
+    join_none
+    wait_core(40);
+    if (register_done) report("register read completed inside the core reset");
+    release_core_reset();
+    waited = 0;
+    while (!register_done && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!register_done || data !== 32'h0) report($sformatf("TEMPERATURE read across the core reset gave %h", data));
+    analyse_over_temperature(rise_edge, reset_edge + RESET_PIPELINE, 0, 1'b0, "TEMP_LIMIT write, core reset inside");
+    expect_register(TEMP_LIMIT_ADDRESS, 32'h0, "TEMP_LIMIT");
+    expect_register(HOLDOFF_ADDRESS, 32'h0, "HOLDOFF");
+    wait_temperature(10'h100);
+    wait_drain();
+    wait_pair_streams();
+    mark = core_cycle;
+    wait_core(300);
+    expect_flow(mark, core_cycle);
+
+    // Enabled at threshold 0 with no code since the core reset, held off by a sensor reset. The
+    // first code after the sensor reset then raises over-temperature.
+    @(posedge sensor_clk);
+    sensor_rst_n <= 1'b0;
+    repeat (4) @(posedge sensor_clk);
+    assert_core_reset();
+    wait_core(20);
+    release_core_reset();
+    write_limit(TEMP_LIMIT_ENABLE, store_edge);
+    expect_register(TEMPERATURE_ADDRESS, 32'h0, "TEMPERATURE");
+    wait_drain();
+    wait_pair_streams();
+    mark = core_cycle;
+    wait_core(200);
+    expect_flow(mark, core_cycle);
+    @(posedge sensor_clk);
+    sensor_rst_n <= 1'b1;
+    @(posedge sensor_clk);
+    @(negedge sensor_clk);
+    wait_store(first_sample_edge, rise_edge);
+    expect_temperature(10'h100, 1'b1);
+    write_limit(32'h0, fall_edge);
+    wait_core(80);
+    analyse_over_temperature(rise_edge, fall_edge, 0, 1'b1, "first code after a sensor reset");
+
+    `EACH_AGENT(set_streams(1'b0, 1'b0))
+    wait_idle(20000);
+    check_counters();
+    if (store_reads_between == 0) report("no TEMPERATURE read took its data one edge after a code was stored");
+    if (over_temperature_holds == 0) begin
+      report("no over-temperature stop measured");
+    end else begin
+      if (over_temperature_stop > OVER_TEMPERATURE_STOP_LIMIT) begin
+        report($sformatf("over-temperature stop %0d cycles is over %0d", over_temperature_stop,
+                         OVER_TEMPERATURE_STOP_LIMIT));
+      end
+      $display("FIGURE over_temperature_stop_cycles %0d", over_temperature_stop);
+    end
+  endtask
+
+  // A run that follows another in the same simulation starts from every reset, as on its own
+  task automatic restart();
+    sensor_stimulus_pkg::alarm_request = 1'b0;
+    sensor_stimulus_pkg::temperature_request = 10'd0;
+    `EACH_AGENT(restore_defaults())
+    u_register_master.abandon();
+    @(posedge core_clk);
+    core_rst_n <= 1'b0;
+    reg_rst_n <= 1'b0;
+    sensor_rst_n <= 1'b0;
+    bring_up();
+  endtask
+
   // Run selection
   initial begin
     string test;
+    string tests [$];
+    int start;
     real period;
     real watchdog_ns;
     test = "workload";
@@ -1126,10 +1498,22 @@
       sensor_period_ns = 10.0;
     end
 
+    // reg_clk rises 1.0 ns after every sensor_clk edge, for read_at_store
+    if (test == "over_temperature") reg_phase_ns = 2.2;
+
+    // +test=reset_reg,reset_sensor runs the named tests one after another
+    start = 0;
+    for (int i = 0; i <= test.len(); i++) begin
+      if (i == test.len() || test[i] == ",") begin
+        tests.push_back(test.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+
     fork
       forever #(core_period_ns / 2.0) core_clk = ~core_clk;
       begin
-        #1.3;
+        #(reg_phase_ns);
         forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
       end
       begin
@@ -1138,7 +1522,7 @@
       end
     join_none
 
-    watchdog_ns = 50000.0;
+    watchdog_ns = 50000.0 * tests.size();
     fork
       begin
         #(watchdog_ns);
@@ -1155,21 +1539,25 @@
     // low for 32 cycles (bring_up).
     $assertoff;
     bring_up();
-    case (test)
-      "workload": run_workload();
-      "latency": run_latency();
-      "alarm": run_alarm();
-      "backpressure": run_backpressure();
-      "stall": run_stall();
-      "reset_core": run_reset_core();
-      "reset_reg": run_reset_reg();
-      "reset_sensor": run_reset_sensor();
-      "csr": run_csr();
-      "framing": run_framing();
-      "decode": run_decode();
-      "scan": run_scan();
-      default: report($sformatf("unknown run %s", test));
-    endcase
+    foreach (tests[i]) begin
+      if (i > 0) restart();
+      case (tests[i])
+        "workload": run_workload();
+        "latency": run_latency();
+        "alarm": run_alarm();
+        "backpressure": run_backpressure();
+        "stall": run_stall();
+        "reset_core": run_reset_core();
+        "reset_reg": run_reset_reg();
+        "reset_sensor": run_reset_sensor();
+        "csr": run_csr();
+        "framing": run_framing();
+        "decode": run_decode();
+        "scan": run_scan();
+        "over_temperature": run_over_temperature();
+        default: report($sformatf("unknown run %s", tests[i]));
+      endcase
+    end
     finish_run();
   end
 
--- a/slice_agent.sv
+++ b/slice_agent.sv
@@ -56,6 +56,8 @@
   localparam int MAX_SEGMENTS = 4096;
   localparam int MAX_DECODE = 2048;
   localparam int RING = 1024;
+  localparam int FLOW_WRITE_GAP = 8;
+  localparam int FLOW_READ_GAP = 16;
 
   localparam int BLOCKS = 0;
   localparam int FALLBACKS = 1;
@@ -603,6 +605,57 @@
     end
   endfunction
 
+  // Longest wait between blocks entering each transform in a window where hold stays low. Pairs
+  // start every 4 cycles in a stream, and slot reads follow returns that come a few cycles apart.
+  function automatic void check_flow(input longint from, input longint to, input int write_latency,
+                                     input int read_latency);
+    longint entry;
+    longint last;
+    int gap;
+    int limit;
+    for (int path = 0; path < 2; path++) begin
+      int count;
+      count = (path == 0) ? left_launch_log.size() : response_launch_log.size();
+      limit = (path == 0) ? FLOW_WRITE_GAP : FLOW_READ_GAP;
+      last = from;
+      gap = 0;
+      for (int i = 0; i < count; i++) begin
+        entry = (path == 0) ? left_launch_log[i] - write_latency : response_launch_log[i] - read_latency;
+        if (entry >= from && entry <= to) begin
+          if (entry - last > gap) gap = int'(entry - last);
+          last = entry;
+        end
+      end
+      if (to - last > gap) gap = int'(to - last);
+      if (gap > limit) begin
+        report($sformatf("no %s block entered for %0d cycles between edges %0d and %0d, with hold expected low",
+                         (path == 0) ? "write" : "read", gap, from, to));
+      end
+    end
+  endfunction
+
+  // Settings of a fresh run, for a run that follows another in the same simulation
+  function automatic void restore_defaults();
+    write_gap_percent = 0;
+    read_gap_percent = 0;
+    write_stream = 1'b0;
+    read_stream = 1'b0;
+    south_write_mode = "always";
+    south_write_percent = 100;
+    south_read_mode = "always";
+    south_read_percent = 100;
+    return_mode = "window";
+    return_percent = 100;
+    return_delay = 4;
+    return_pause = 1'b0;
+    logging = 1'b0;
+    latency_logging = 1'b0;
+    recording = 1'b0;
+    clear_logs();
+    alarm_stop = 0;
+    read_latency = 0;
+  endfunction
+
   // Pairs leaving back to back, one left block every 4 cycles
   function automatic bit pair_stream_running();
     int count;
