// Simulation model of the thermal and droop sensor, driven by the testbench
module thermal_droop_sensor (
  input  logic       core_clk,
  input  logic       ref_clk,
  output logic       alarm,
  output logic [9:0] temp_code
);

  always_ff @(posedge core_clk) begin
    alarm <= sensor_stimulus_pkg::alarm_request;
  end

  always_ff @(posedge ref_clk) begin
    temp_code <= sensor_stimulus_pkg::temperature_request;
  end

endmodule
