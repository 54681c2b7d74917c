// Register stage between a slice port and its pins
module pin_station #(
  parameter int WIDTH = 8,
  parameter bit HANDSHAKE = 1'b1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  if (HANDSHAKE) begin : g_skid

    skid_buffer #(
      .WIDTH (WIDTH)
    ) u_skid (
      .clock     (clock),
      .reset_n   (reset_n),
      .in_valid  (in_valid),
      .in_ready  (in_ready),
      .in_data   (in_data),
      .out_valid (out_valid),
      .out_ready (out_ready),
      .out_data  (out_data)
    );

  end else begin : g_register

    // Channel without ready: every beat is taken, out_ready is ignored
    assign in_ready = reset_n;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= in_valid;
      end
    end

    always_ff @(posedge clock) begin
      out_data <= in_data;
    end

  end

endmodule
