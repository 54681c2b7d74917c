ECO 1, over-temperature hold: the RTL change against rtl/, applied by flow/eco.mk with patch -p1
--- a/admission.sv
+++ b/admission.sv
@@ -1,8 +1,10 @@
-// Hold to every slice while the alarm is up and for HOLDOFF cycles after it falls
+// Hold to every slice while the alarm or over-temperature is up, and for HOLDOFF
+// cycles after the later of them falls
 module admission (
   input  logic        clock,
   input  logic        reset_n,
   input  logic        alarm_q,
+  input  logic        over_temperature_q,
   input  logic [15:0] holdoff_cycles,
   output logic        hold
 );
@@ -15,7 +17,7 @@
     if (!reset_n) begin
       holdoff_count <= '0;
       holdoff_active <= 1'b0;
-    end else if (alarm_q) begin
+    end else if (alarm_q || over_temperature_q) begin
       holdoff_count <= holdoff_cycles;
       holdoff_active <= (holdoff_cycles != '0);
     end else if (holdoff_active) begin
@@ -24,8 +26,9 @@
     end
   end
 
-  // The alarm capture flop reaches each slice's hold flop through this gate
-  // alone, because a register here would break the four-cycle stop bound.
-  assign hold = alarm_q | holdoff_active;
+  // The alarm capture flop and the over-temperature flop reach each slice's
+  // hold flop through this gate alone, because a register here would break the
+  // four-cycle stop bound.
+  assign hold = alarm_q | over_temperature_q | holdoff_active;
 
 endmodule
--- a/csr_file.sv
+++ b/csr_file.sv
@@ -13,7 +13,8 @@
   input  logic [9:0]      temperature,
   input  logic            temperature_valid,
   input  logic [3:0][4:0] slice_events,
-  output logic [15:0]     holdoff_cycles
+  output logic [15:0]     holdoff_cycles,
+  output logic            over_temperature_q
 );
 
   localparam logic [31:0] IDENTITY = 32'h5246_4301;
@@ -22,6 +23,7 @@
   localparam logic [15:0] ADDRESS_HOLDOFF = 16'h0004;
   localparam logic [15:0] ADDRESS_ALARM_COUNT = 16'h0008;
   localparam logic [15:0] ADDRESS_TEMPERATURE = 16'h000C;
+  localparam logic [15:0] ADDRESS_TEMP_LIMIT = 16'h0010;
   localparam logic [15:0] ADDRESS_SLICE_BASE = 16'h0100;
   localparam int SLICE_STRIDE = 32;
 
@@ -107,13 +109,37 @@
     end
   end
 
+  // Temperature limit, threshold code and enable
+  logic [9:0] temperature_limit;
+  logic       temperature_limit_enable;
+
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      temperature_limit <= '0;
+      temperature_limit_enable <= 1'b0;
+    end else if (write_strobe && access_address == ADDRESS_TEMP_LIMIT) begin
+      temperature_limit <= access_wdata[9:0];
+      temperature_limit_enable <= access_wdata[15];
+    end
+  end
+
+  // Over-temperature, one register from the code and the limit to the slices' hold
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      over_temperature_q <= 1'b0;
+    end else begin
+      over_temperature_q <= temperature_limit_enable && temperature_valid && temperature >= temperature_limit;
+    end
+  end
+
   // Read mux, AND-OR over the mapped addresses
   always_comb begin
     read_data = '0;
     read_data |= {32{access_address == ADDRESS_ID}} & IDENTITY;
     read_data |= {32{access_address == ADDRESS_HOLDOFF}} & {16'b0, holdoff_cycles};
     read_data |= {32{access_address == ADDRESS_ALARM_COUNT}} & alarm_count;
-    read_data |= {32{access_address == ADDRESS_TEMPERATURE}} & {temperature_valid, 21'b0, temperature};
+    read_data |= {32{access_address == ADDRESS_TEMPERATURE}} & {temperature_valid, over_temperature_q, 20'b0, temperature};
+    read_data |= {32{access_address == ADDRESS_TEMP_LIMIT}} & {16'b0, temperature_limit_enable, 5'b0, temperature_limit};
     for (int index = 0; index < 4 * EVENT_COUNT; index++) begin
       read_data |= counter_read[index];
     end
--- a/rfc_top.sv
+++ b/rfc_top.sv
@@ -204,14 +204,16 @@
 
   // Admission
   logic [15:0] holdoff_cycles;
+  logic        over_temperature_q;
   logic        hold;
 
   admission u_admission (
-    .clock          (core_clk),
-    .reset_n        (core_rst_spine_q),
-    .alarm_q        (alarm_q),
-    .holdoff_cycles (holdoff_cycles),
-    .hold           (hold)
+    .clock              (core_clk),
+    .reset_n            (core_rst_spine_q),
+    .alarm_q            (alarm_q),
+    .over_temperature_q (over_temperature_q),
+    .holdoff_cycles     (holdoff_cycles),
+    .hold               (hold)
   );
 
   // Register port
@@ -241,18 +243,19 @@
   );
 
   csr_file u_csr_file (
-    .clock             (core_clk),
-    .reset_n           (core_rst_spine_q),
-    .access            (access),
-    .access_write      (access_write),
-    .access_address    (access_address),
-    .access_wdata      (access_wdata),
-    .read_data         (access_rdata),
-    .alarm_q           (alarm_q),
-    .temperature       (temperature),
-    .temperature_valid (temperature_valid),
-    .slice_events      (slice_events),
-    .holdoff_cycles    (holdoff_cycles)
+    .clock              (core_clk),
+    .reset_n            (core_rst_spine_q),
+    .access             (access),
+    .access_write       (access_write),
+    .access_address     (access_address),
+    .access_wdata       (access_wdata),
+    .read_data          (access_rdata),
+    .alarm_q            (alarm_q),
+    .temperature        (temperature),
+    .temperature_valid  (temperature_valid),
+    .slice_events       (slice_events),
+    .holdoff_cycles     (holdoff_cycles),
+    .over_temperature_q (over_temperature_q)
   );
 
   // Pin buses as arrays by slice
