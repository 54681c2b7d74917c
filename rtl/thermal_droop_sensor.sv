// Thermal and droop sensor, black box for synthesis. The attribute keeps the
// tie-offs, which only quiet lint, out of the netlist.
(* blackbox *)
module thermal_droop_sensor (
  input  logic       core_clk,
  input  logic       ref_clk,
  output logic       alarm,
  output logic [9:0] temp_code
);

  assign alarm = 1'b0;
  assign temp_code = '0;

endmodule
