// Two-entry register stage for a valid/ready channel. Both in_ready and
// out_valid come straight from flops, so the stage breaks the ready path
// and still passes one beat a cycle.
module skid_buffer #(
  parameter int WIDTH = 8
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

  logic             ready_q;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_take;
  logic             out_take;

  assign in_ready = ready_q & reset_n;
  assign in_take = in_valid & in_ready;
  assign out_take = out_valid & out_ready;

  // Output register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_take) begin
      out_valid <= spare_valid | in_take;
    end
  end

  always_ff @(posedge clock) begin
    if (!out_valid || out_take) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // Spare entry catches the beat taken while the output stalls
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      spare_valid <= 1'b0;
    end else if (!out_valid || out_take) begin
      spare_valid <= 1'b0;
    end else if (in_take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (in_take && out_valid && !out_take) begin
      spare_data <= in_data;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !(out_valid && !out_take && (spare_valid || in_take));
    end
  end

endmodule
