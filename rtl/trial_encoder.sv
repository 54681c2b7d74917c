// Trial of one candidate of the segment table in rfc_pkg. Every coefficient is
// rounded with the candidate's shift, the AC levels are checked against their
// field widths and the rounding errors are summed over two stages. The payload
// is packed one cycle after the fit and error, from the same coefficients
// (the transform holds them for two cycles), so fits, error and payload are
// all valid two cycles after the coefficients and the payload stays one more.
module trial_encoder #(
  parameter int CANDIDATE = 0
) (
  input  logic                             clock,
  input  logic                             reset_n,
  input  logic                             test_enable,

  input  logic                             coefficient_valid,
  input  logic [15:0][12:0]                coefficient,

  output logic                             fits,
  output logic [rfc_pkg::ERROR_BITS-1:0]   error,
  output logic [rfc_pkg::PAYLOAD_BITS-1:0] payload
);

  localparam int PAYLOAD_BITS = rfc_pkg::PAYLOAD_BITS;
  localparam int USED_BITS = rfc_pkg::field_offset(CANDIDATE, rfc_pkg::COEFFICIENT_COUNT);

  logic [15:0]             level_fits;
  logic [15:0][5:0]        level_error;
  logic [PAYLOAD_BITS-1:0] packed_levels;

  logic                    partial_valid;
  logic                    partial_fits;
  logic [7:0]              partial_error [4];
  logic                    payload_clock;

  // Rounding, fit and error of each coefficient
  for (genvar index = 0; index < 16; index++) begin : g_coefficient
    localparam int SHIFT = rfc_pkg::field_shift(CANDIDATE, index);
    localparam int WIDTH = rfc_pkg::field_width(CANDIDATE, index);
    localparam int OFFSET = rfc_pkg::field_offset(CANDIDATE, index);

    logic signed [13:0] rounded;
    logic [SHIFT-1:0]   remainder;

    assign rounded = 14'(signed'(coefficient[index])) + (14'sd1 <<< (SHIFT - 1));

    // The DC level always fits its unsigned field
    if (index == 0) begin : g_dc
      assign level_fits[index] = 1'b1;
      assign packed_levels[OFFSET +: WIDTH] = WIDTH'(rounded >>> SHIFT);
    end else begin : g_ac
      logic signed [13:0] level;

      assign level = rounded >>> SHIFT;

      if (WIDTH == 0) begin : g_empty
        assign level_fits[index] = level == 14'sd0;
      end else begin : g_field
        assign level_fits[index] = (level >= -(14'sd1 <<< (WIDTH - 1))) && (level < (14'sd1 <<< (WIDTH - 1)));
        assign packed_levels[OFFSET +: WIDTH] = level[WIDTH-1:0];
      end
    end

    // Rounding half up leaves at most half a step, taken from the low bits
    assign remainder = coefficient[index][SHIFT-1:0];
    assign level_error[index] = remainder[SHIFT-1] ? 6'((1 << SHIFT) - remainder) : 6'(remainder);
  end

  if (USED_BITS < PAYLOAD_BITS) begin : g_unused_bits
    assign packed_levels[PAYLOAD_BITS-1:USED_BITS] = '0;
  end

  // First error stage
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= coefficient_valid;
    end
  end

  always_ff @(posedge clock) begin
    partial_fits <= &level_fits;
  end

  for (genvar group = 0; group < 4; group++) begin : g_group
    always_ff @(posedge clock) begin
      partial_error[group] <= 8'(level_error[4 * group]) + 8'(level_error[4 * group + 1])
                            + 8'(level_error[4 * group + 2]) + 8'(level_error[4 * group + 3]);
    end
  end

  // Second error stage
  always_ff @(posedge clock) begin
    fits <= partial_fits;
    error <= rfc_pkg::ERROR_BITS'(partial_error[0]) + rfc_pkg::ERROR_BITS'(partial_error[1])
           + rfc_pkg::ERROR_BITS'(partial_error[2]) + rfc_pkg::ERROR_BITS'(partial_error[3]);
  end

  // Payload, packed from the held coefficients
  clock_gate u_payload_gate (
    .clock       (clock),
    .enable      (partial_valid | !reset_n),
    .test_enable (test_enable),
    .gated_clock (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    payload <= packed_levels;
  end

endmodule
