// Block assembly and 4x4 Hadamard transform. Delay lines on the line-buffer
// words give the left block in the cycle its row 3 arrives and the right block
// two cycles later, so one block enters every other cycle. Row butterflies,
// row sums, column butterflies and column sums take one stage each, and the
// coefficients stay in their register for two cycles.
module forward_transform (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              test_enable,

  input  logic [63:0]       word,
  input  logic              word_last,

  output logic              block_valid,
  output logic [127:0]      block,

  output logic              coefficient_valid,
  output logic [15:0][12:0] coefficient
);

  logic [31:0] left_delay [3];
  logic [31:0] right_delay [5];
  logic        last_delay;
  logic        right_turn;

  logic        butterfly_valid;
  logic [8:0]  row_sum [4][2];
  logic [8:0]  row_difference [4][2];
  logic        row_valid;
  logic [10:0] row_coefficient [4][4];
  logic        column_valid;
  logic [11:0] column_sum [4][2];
  logic [11:0] column_difference [4][2];
  logic [15:0][12:0] coefficient_next;
  logic        coefficient_clock;

  // Word delay lines
  always_ff @(posedge clock) begin
    left_delay[0] <= word[31:0];
    right_delay[0] <= word[63:32];
    for (int index = 1; index < 3; index++) begin
      left_delay[index] <= left_delay[index - 1];
    end
    for (int index = 1; index < 5; index++) begin
      right_delay[index] <= right_delay[index - 1];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last_delay <= 1'b0;
      right_turn <= 1'b0;
    end else begin
      last_delay <= word_last;
      right_turn <= last_delay;
    end
  end

  // Block assembly, row 0 from the oldest word
  assign block_valid = word_last | right_turn;
  assign block = right_turn ? {right_delay[1], right_delay[2], right_delay[3], right_delay[4]}
                            : {word[31:0], left_delay[0], left_delay[1], left_delay[2]};

  // Row butterflies, then R[i][v] = sum over j of H[v][j] X[i][j]
  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      logic [8:0] first;
      logic [8:0] second;

      assign first = {1'b0, block[32 * row + 16 * pair +: 8]};
      assign second = {1'b0, block[32 * row + 16 * pair + 8 +: 8]};

      always_ff @(posedge clock) begin
        row_sum[row][pair] <= first + second;
        row_difference[row][pair] <= first - second;
      end
    end

    always_ff @(posedge clock) begin
      row_coefficient[row][0] <= {2'b00, row_sum[row][0]} + {2'b00, row_sum[row][1]};
      row_coefficient[row][1] <= {2'b00, row_sum[row][0]} - {2'b00, row_sum[row][1]};
      row_coefficient[row][2] <= 11'(signed'(row_difference[row][0])) - 11'(signed'(row_difference[row][1]));
      row_coefficient[row][3] <= 11'(signed'(row_difference[row][0])) + 11'(signed'(row_difference[row][1]));
    end
  end

  // Column butterflies, then C[u][v] at index 4u + v
  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      logic [11:0] first;
      logic [11:0] second;

      assign first = 12'(signed'(row_coefficient[2 * pair][column]));
      assign second = 12'(signed'(row_coefficient[2 * pair + 1][column]));

      always_ff @(posedge clock) begin
        column_sum[column][pair] <= first + second;
        column_difference[column][pair] <= first - second;
      end
    end

    assign coefficient_next[column] = 13'(signed'(column_sum[column][0])) + 13'(signed'(column_sum[column][1]));
    assign coefficient_next[4 + column] = 13'(signed'(column_sum[column][0])) - 13'(signed'(column_sum[column][1]));
    assign coefficient_next[8 + column] = 13'(signed'(column_difference[column][0]))
                                        - 13'(signed'(column_difference[column][1]));
    assign coefficient_next[12 + column] = 13'(signed'(column_difference[column][0]))
                                         + 13'(signed'(column_difference[column][1]));
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      butterfly_valid <= 1'b0;
      row_valid <= 1'b0;
      column_valid <= 1'b0;
      coefficient_valid <= 1'b0;
    end else begin
      butterfly_valid <= block_valid;
      row_valid <= butterfly_valid;
      column_valid <= row_valid;
      coefficient_valid <= column_valid;
    end
  end

  // Coefficients held until the next block
  clock_gate u_coefficient_gate (
    .clock       (clock),
    .enable      (column_valid | !reset_n),
    .test_enable (test_enable),
    .gated_clock (coefficient_clock)
  );

  always_ff @(posedge coefficient_clock) begin
    coefficient <= coefficient_next;
  end

endmodule
