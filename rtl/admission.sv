// Hold to every slice while the alarm is up and for HOLDOFF cycles after it falls
module admission (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        alarm_q,
  input  logic [15:0] holdoff_cycles,
  output logic        hold
);

  logic [15:0] holdoff_count;
  logic        holdoff_active;

  // Hold-off counter, active flag kept equal to count != 0
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      holdoff_count <= '0;
      holdoff_active <= 1'b0;
    end else if (alarm_q) begin
      holdoff_count <= holdoff_cycles;
      holdoff_active <= (holdoff_cycles != '0);
    end else if (holdoff_active) begin
      holdoff_count <= holdoff_count - 16'd1;
      holdoff_active <= (holdoff_count != 16'd1);
    end
  end

  // The alarm capture flop reaches each slice's hold flop through this gate
  // alone, because a register here would break the four-cycle stop bound.
  assign hold = alarm_q | holdoff_active;

endmodule
