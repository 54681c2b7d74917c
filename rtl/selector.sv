// Picks the fitting trial with the least error, ties to the lower candidate,
// or the bit-plane fallback when no trial fits. Every pair of errors is
// compared at once, so the choice takes one stage for any trial count.
module selector #(
  parameter int TRIAL_COUNT = 4
) (
  input  logic                                          clock,
  input  logic                                          reset_n,

  input  logic                                          result_valid,
  input  logic [TRIAL_COUNT-1:0]                        fits,
  input  logic [TRIAL_COUNT-1:0][rfc_pkg::ERROR_BITS-1:0] error,

  output logic                                          select_valid,
  output logic [TRIAL_COUNT-1:0]                        select,
  output logic                                          fallback
);

  logic [TRIAL_COUNT-1:0] wins;

  // A candidate loses to any fitting one with less error, or equal error and a lower number
  for (genvar candidate = 0; candidate < TRIAL_COUNT; candidate++) begin : g_candidate
    logic [TRIAL_COUNT-1:0] beaten;

    for (genvar other = 0; other < TRIAL_COUNT; other++) begin : g_other
      if (other < candidate) begin : g_lower
        assign beaten[other] = fits[other] && error[other] <= error[candidate];
      end else if (other > candidate) begin : g_higher
        assign beaten[other] = fits[other] && error[other] < error[candidate];
      end else begin : g_self
        assign beaten[other] = 1'b0;
      end
    end

    assign wins[candidate] = fits[candidate] && !(|beaten);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= result_valid;
    end
  end

  always_ff @(posedge clock) begin
    select <= wins;
    fallback <= !(|fits);
  end

endmodule
