`timescale 1ns/1ps

// Unit bench of forward_transform, on its own ports. Blocks enter as groups of four
// contiguous words, the last with word_last, with random gaps between groups, and the
// core reset is pulsed at random times, mid-group and mid-pipeline, for one to three
// cycles. Every cycle the bench checks:
//   - block_valid and block against the words it drove: the left block with the group's
//     last word, the right block two cycles later, row 0 from the oldest word;
//   - coefficient_valid exactly four cycles after block_valid, and low in every cycle
//     after an edge at which the reset was low;
//   - coefficient equal to the Hadamard transform of that block (specification, "Forward
//     transform"), computed here from the samples;
//   - that coefficient changes only after an edge at which a block was one cycle from
//     its coefficients, or the reset was low: the coefficient clock gate is closed
//     otherwise, right after a reset too.
// The last line is TRANSFORM UNIT PASS or TRANSFORM UNIT FAIL.
module transform_unit_tb;

  localparam int CYCLES = 6000;
  localparam int PRINT_LIMIT = 10;
  localparam int LATENCY = 4;

  logic              clock = 1'b0;
  logic              reset_n = 1'b0;
  logic [63:0]       word = '0;
  logic              word_last = 1'b0;
  logic              block_valid;
  logic [127:0]      block;
  logic              coefficient_valid;
  logic [15:0][12:0] coefficient;

  always #0.5 clock = !clock;

  forward_transform dut (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_enable       (1'b0),
    .word              (word),
    .word_last         (word_last),
    .block_valid       (block_valid),
    .block             (block),
    .coefficient_valid (coefficient_valid),
    .coefficient       (coefficient)
  );

  int cycle = 0;
  int errors = 0;
  int blocks_checked = 0;
  int coefficients_checked = 0;
  int resets = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Sign of H[u][i] for the rows of the specification: H0 = + + + +, H1 = + + - -,
  // H2 = + - - +, H3 = + - + -
  function automatic int sign(input int u, input int i);
    case (u)
      1: return i >= 2 ? -1 : 1;
      2: return (i == 1 || i == 2) ? -1 : 1;
      3: return i[0] ? -1 : 1;
      default: return 1;
    endcase
  endfunction

  function automatic logic [15:0][12:0] transform(input logic [127:0] samples);
    logic [15:0][12:0] result;
    for (int u = 0; u < 4; u++) begin
      for (int v = 0; v < 4; v++) begin
        int sum = 0;
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            sum += sign(u, i) * sign(v, j) * int'(samples[32 * i + 8 * j +: 8]);
          end
        end
        result[4 * u + v] = 13'(sum);
      end
    end
    return result;
  endfunction

  // Bench state: the words of the current group, the right block awaited (right_due
  // counts the edges to it, 0 in its cycle), and the expected pipeline from block_valid
  // (stage 0) to coefficient_valid (stage LATENCY)
  logic [63:0]       group [4];
  int                group_position = 0;
  int                gap = 0;
  int                right_due = -1;
  logic [127:0]      right_block;
  logic              expected_valid [LATENCY + 1];
  logic [127:0]      expected_block [LATENCY + 1];
  logic [15:0][12:0] previous_coefficient;
  logic              reset_at_edge = 1'b1;
  logic              load_at_edge = 1'b0;
  int                reset_left = 4;
  int                resets_column_valid = 0;

  initial begin
    for (int stage = 0; stage <= LATENCY; stage++) begin
      expected_valid[stage] = 1'b0;
      expected_block[stage] = '0;
    end
  end

  // Outputs are checked at the falling edge, after the rising edge and the inputs that
  // follow it have settled
  always @(negedge clock) begin : check
    logic expected_block_valid;
    logic [127:0] expected;

    expected_block_valid = word_last || right_due == 0;
    expected = word_last ? {word[31:0], group[2][31:0], group[1][31:0], group[0][31:0]} : right_block;
    if (block_valid !== expected_block_valid) begin
      error($sformatf("block_valid %b, expected %b", block_valid, expected_block_valid));
    end else if (expected_block_valid) begin
      blocks_checked++;
      if (block !== expected) begin
        error($sformatf("block %h, expected %h", block, expected));
      end
    end

    if (coefficient_valid !== expected_valid[LATENCY]) begin
      error($sformatf("coefficient_valid %b, expected %b%s", coefficient_valid,
                      expected_valid[LATENCY], reset_at_edge ? ", after an edge in reset" : ""));
    end else if (coefficient_valid) begin
      coefficients_checked++;
      if (coefficient !== transform(expected_block[LATENCY])) begin
        error($sformatf("coefficient %h, expected %h", coefficient, transform(expected_block[LATENCY])));
      end
    end
    if (!reset_at_edge && !load_at_edge && coefficient !== previous_coefficient) begin
      error("coefficient changed with its clock gate closed");
    end
    previous_coefficient = coefficient;
  end

  always @(posedge clock) begin : drive
    // What the design sampled at this edge
    cycle++;
    reset_at_edge = !reset_n;
    load_at_edge = expected_valid[LATENCY - 1];
    for (int stage = LATENCY; stage > 0; stage--) begin
      expected_valid[stage] = reset_n ? expected_valid[stage - 1] : 1'b0;
      expected_block[stage] = expected_block[stage - 1];
    end
    if (right_due >= 0) begin
      right_due--;
    end
    if (!reset_n) begin
      right_due = -1;
    end else if (word_last) begin
      right_due = 1;
      right_block = {word[63:32], group[2][63:32], group[1][63:32], group[0][63:32]};
    end

    #0.1;
    // Reset held for reset_left more cycles; a new pulse of one to three cycles one
    // time in 150
    if (reset_left > 0) begin
      reset_left--;
      reset_n = 1'b0;
    end else begin
      reset_n = 1'b1;
      if (cycle > 20 && cycle < CYCLES - 20 && $urandom_range(149) == 0) begin
        reset_left = $urandom_range(2);
        reset_n = 1'b0;
        resets++;
        if (expected_valid[LATENCY - 1]) begin
          resets_column_valid++;
        end
      end
    end

    // Words: a group of four contiguous words, the last with word_last, then a gap of
    // zero to three cycles. A reset ends the group, and no word_last is driven in reset.
    word = {$urandom, $urandom};
    word_last = 1'b0;
    if (!reset_n) begin
      group_position = 0;
      gap = 0;
    end else if (group_position == 0 && gap > 0) begin
      gap--;
    end else begin
      group[group_position] = word;
      group_position++;
      if (group_position == 4) begin
        word_last = 1'b1;
        group_position = 0;
        gap = $urandom_range(3);
      end
    end

    // What enters the pipeline at the next edge
    expected_valid[0] = word_last || right_due == 0;
    expected_block[0] = word_last ? {word[31:0], group[2][31:0], group[1][31:0], group[0][31:0]}
                                  : right_block;
  end

  initial begin
    repeat (CYCLES) @(posedge clock);
    @(negedge clock);
    $display("TRANSFORM UNIT blocks %0d, coefficient sets %0d, resets %0d (%0d with a column valid), errors %0d",
             blocks_checked, coefficients_checked, resets, resets_column_valid, errors);
    // A run without enough blocks, or without resets that meet a block in the
    // pipeline, tests nothing of the reset
    if (errors == 0 && blocks_checked > 1000 && resets_column_valid >= 5) begin
      $display("TRANSFORM UNIT PASS");
    end else begin
      $display("TRANSFORM UNIT FAIL");
    end
    $finish;
  end

endmodule
