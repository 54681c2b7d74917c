// Two-flop synchronizer
module sync_cell (
  input  logic clock,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clock) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
