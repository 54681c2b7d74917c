`timescale 1ns/1ps
// Simulation model of the thermal and droop sensor, driven by the testbench.
// The outputs change after the Liberty's SS delays, so a register that
// samples them on the same clock edge takes the old value, as in silicon.
module thermal_droop_sensor (
  input  logic       core_clk,
  input  logic       ref_clk,
  output logic       alarm,
  output logic [9:0] temp_code
);

  always @(posedge core_clk) begin
    alarm <= #0.15 sensor_stimulus_pkg::alarm_request;
  end

  always @(posedge ref_clk) begin
    temp_code <= #2.0 sensor_stimulus_pkg::temperature_request;
  end

endmodule
