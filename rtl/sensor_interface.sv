// Sensor side of the spine. The droop alarm is captured on core_clk by a
// single flop placed next to the sensor. The temperature code is sampled on
// the sensor clock and held while a four-phase request/acknowledge
// moves it to core_clk, where it is stored only on the synchronized request.
module sensor_interface (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       sensor_clock,
  input  logic       sensor_rst_n,
  input  logic       alarm,
  input  logic [9:0] temp_code,
  output logic       alarm_q,
  output logic [9:0] temperature,
  output logic       temperature_valid
);

  // Alarm capture
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alarm_q <= 1'b0;
    end else begin
      alarm_q <= alarm;
    end
  end

  // Sensor side: sample, request, wait for the acknowledge to fall
  logic       request_q;
  logic [9:0] sample_q;
  logic       ack_sync;
  logic       sample_take;

  assign sample_take = sensor_rst_n && !request_q && !ack_sync;

  always_ff @(posedge sensor_clock) begin
    if (!sensor_rst_n) begin
      request_q <= 1'b0;
    end else if (sample_take) begin
      request_q <= 1'b1;
    end else if (ack_sync) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge sensor_clock) begin
    if (sample_take) begin
      sample_q <= temp_code;
    end
  end

  // Core side: store on the synchronized request, acknowledge it
  logic request_sync;
  logic ack_q;
  logic store;

  sync_cell u_request_sync (
    .clock (core_clk),
    .d     (request_q),
    .q     (request_sync)
  );

  assign store = core_rst_n && request_sync && !ack_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      temperature <= '0;
      temperature_valid <= 1'b0;
    end else if (store) begin
      temperature <= sample_q;
      temperature_valid <= 1'b1;
    end
  end

  sync_cell u_ack_sync (
    .clock (sensor_clock),
    .d     (ack_q),
    .q     (ack_sync)
  );

endmodule
