// Control and status registers on core_clk. Counters wrap at 2^32, and a
// write of any value to a counter clears it. An event in the same cycle as
// the clearing write is still counted, so the counter then reads 1.
module csr_file (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            access,
  input  logic            access_write,
  input  logic [15:0]     access_address,
  input  logic [31:0]     access_wdata,
  output logic [31:0]     read_data,
  input  logic            alarm_q,
  input  logic [9:0]      temperature,
  input  logic            temperature_valid,
  input  logic [3:0][4:0] slice_events,
  output logic [15:0]     holdoff_cycles
);

  localparam logic [31:0] IDENTITY = 32'h5246_4301;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_HOLDOFF = 16'h0004;
  localparam logic [15:0] ADDRESS_ALARM_COUNT = 16'h0008;
  localparam logic [15:0] ADDRESS_TEMPERATURE = 16'h000C;
  localparam logic [15:0] ADDRESS_SLICE_BASE = 16'h0100;
  localparam int SLICE_STRIDE = 32;

  // Event order within a slice's group: block, fallback, address error,
  // dropped return, dropped beat, at offsets 0x00 to 0x10
  localparam int EVENT_COUNT = 5;

  function automatic logic [15:0] counter_address(input int slice, input int event_index);
    return ADDRESS_SLICE_BASE + 16'(SLICE_STRIDE * slice) + 16'(4 * event_index);
  endfunction

  logic write_strobe;

  assign write_strobe = access && access_write;

  // Event pulses, one register stage from the slices
  logic [3:0][4:0] event_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      event_q <= '0;
    end else begin
      event_q <= slice_events;
    end
  end

  // Slice event counters
  logic [31:0] counter_read [4 * EVENT_COUNT];

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    for (genvar event_index = 0; event_index < EVENT_COUNT; event_index++) begin : g_event

      localparam logic [15:0] ADDRESS = counter_address(slice, event_index);

      logic [31:0] count;

      always_ff @(posedge clock) begin
        if (!reset_n) begin
          count <= '0;
        end else if (write_strobe && access_address == ADDRESS) begin
          count <= {31'b0, event_q[slice][event_index]};
        end else if (event_q[slice][event_index]) begin
          count <= count + 32'd1;
        end
      end

      assign counter_read[EVENT_COUNT * slice + event_index] = {32{access_address == ADDRESS}} & count;

    end
  end

  // Alarm count, on rising edges of alarm_q
  logic        alarm_previous;
  logic        alarm_rise;
  logic [31:0] alarm_count;

  assign alarm_rise = alarm_q && !alarm_previous;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      alarm_previous <= 1'b0;
    end else begin
      alarm_previous <= alarm_q;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      alarm_count <= '0;
    end else if (write_strobe && access_address == ADDRESS_ALARM_COUNT) begin
      alarm_count <= {31'b0, alarm_rise};
    end else if (alarm_rise) begin
      alarm_count <= alarm_count + 32'd1;
    end
  end

  // Hold-off
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      holdoff_cycles <= '0;
    end else if (write_strobe && access_address == ADDRESS_HOLDOFF) begin
      holdoff_cycles <= access_wdata[15:0];
    end
  end

  // Read mux, AND-OR over the mapped addresses
  always_comb begin
    read_data = '0;
    read_data |= {32{access_address == ADDRESS_ID}} & IDENTITY;
    read_data |= {32{access_address == ADDRESS_HOLDOFF}} & {16'b0, holdoff_cycles};
    read_data |= {32{access_address == ADDRESS_ALARM_COUNT}} & alarm_count;
    read_data |= {32{access_address == ADDRESS_TEMPERATURE}} & {temperature_valid, 21'b0, temperature};
    for (int index = 0; index < 4 * EVENT_COUNT; index++) begin
      read_data |= counter_read[index];
    end
  end

endmodule
