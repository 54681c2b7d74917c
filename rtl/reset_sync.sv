// Reset synchronizer: assertion and release both follow the destination clock
module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_n
);

  sync_cell u_sync (
    .clock (clock),
    .d     (reset_in_n),
    .q     (reset_n)
  );

endmodule
