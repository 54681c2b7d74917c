// Lays out the segment from the chosen trial's payload or the bit-plane payload
module packer #(
  parameter int TRIAL_COUNT = 4
) (
  input  logic                                            select_valid,
  input  logic [TRIAL_COUNT-1:0]                          select,
  input  logic                                            fallback,
  input  logic [TRIAL_COUNT-1:0][rfc_pkg::PAYLOAD_BITS-1:0] trial_payload,
  input  logic [59:0]                                     bitplane_payload,

  output logic                                            segment_valid,
  output logic [63:0]                                     segment,
  output logic                                            fallback_valid
);

  logic [TRIAL_COUNT:0][63:0] choice;

  assign choice[TRIAL_COUNT] = fallback ? {rfc_pkg::FORMAT_BITPLANE, 1'b0, bitplane_payload} : '0;

  for (genvar candidate = 0; candidate < TRIAL_COUNT; candidate++) begin : g_candidate
    assign choice[candidate] = choice[candidate + 1]
                             | (select[candidate] ? {3'(candidate), trial_payload[candidate]} : '0);
  end

  assign segment = choice[0];
  assign segment_valid = select_valid;
  assign fallback_valid = select_valid & fallback;

endmodule
