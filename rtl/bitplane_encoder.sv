// Bit-plane fallback coder, after "A Predefined Bit-Plane Comparison Coding
// for Mobile Video Applications", Section II, with one mode and start plane
// shared by both 4x2 halves. The block is held for two cycles while the row
// sums and extremes, then each half's average quadrant and spread, are found
// from it. The next stage truncates the samples and picks the mode and start
// plane, and the last codes every 2x2 block by pattern comparison or by three
// rounded planes. The payload is valid six cycles after the block and stays
// one more.
module bitplane_encoder (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         block_valid,
  input  logic [127:0] block,

  output logic         payload_valid,
  output logic [59:0]  payload
);

  logic [6:1]   stage_valid;

  logic         sample_clock;
  logic [127:0] sample_q;
  logic [9:0]   row_sum_q [4];
  logic [7:0]   row_max_q [4];
  logic [7:0]   row_min_q [4];

  logic [127:0] range_sample_q;
  logic [1:0]   quadrant_q [2];
  logic         clamp_q [2];

  logic [127:0] truncated;
  logic [2:0]   plane_ones;
  logic [2:0]   plane_zeros;
  logic [1:0]   mode_count [4];
  logic [1:0]   mode;
  logic [1:0]   start_plane;

  logic         plane_clock;
  logic [127:0] truncated_q;
  logic [1:0]   mode_q;
  logic [1:0]   start_plane_q;

  logic [3:0]   kept [16];
  logic         payload_clock;

  // Membership flag and index of a 4-bit pattern in one pattern group
  function automatic logic [3:0] group_index(input int group, input logic [3:0] pattern_bits);
    logic [3:0] result;
    result = 4'b0000;
    for (int index = 7; index >= 0; index--) begin
      if (rfc_pkg::pattern(group, index) == pattern_bits) begin
        result = {1'b1, 3'(index)};
      end
    end
    return result;
  endfunction

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], block_valid};
    end
  end

  // Block, held until the next one
  clock_gate u_sample_gate (
    .clock       (clock),
    .enable      (block_valid | !reset_n),
    .test_enable (test_enable),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_q <= block;
  end

  // Row sums and extremes, with all six comparisons of a row made at once
  for (genvar row = 0; row < 4; row++) begin : g_row
    logic [7:0] value [4];
    logic [3:0] is_max;
    logic [3:0] is_min;
    logic [7:0] row_max;
    logic [7:0] row_min;

    for (genvar column = 0; column < 4; column++) begin : g_column
      logic [3:0] below;
      logic [3:0] above;

      assign value[column] = sample_q[32 * row + 8 * column +: 8];

      // The lowest column holding the extreme is picked, so exactly one flag is set
      for (genvar other = 0; other < 4; other++) begin : g_other
        if (other < column) begin : g_lower
          assign below[other] = value[other] < value[column];
          assign above[other] = value[other] > value[column];
        end else if (other > column) begin : g_higher
          assign below[other] = value[other] <= value[column];
          assign above[other] = value[other] >= value[column];
        end else begin : g_self
          assign below[other] = 1'b1;
          assign above[other] = 1'b1;
        end
      end

      assign is_max[column] = &below;
      assign is_min[column] = &above;
    end

    assign row_max = ({8{is_max[0]}} & value[0]) | ({8{is_max[1]}} & value[1])
                   | ({8{is_max[2]}} & value[2]) | ({8{is_max[3]}} & value[3]);
    assign row_min = ({8{is_min[0]}} & value[0]) | ({8{is_min[1]}} & value[1])
                   | ({8{is_min[2]}} & value[2]) | ({8{is_min[3]}} & value[3]);

    always_ff @(posedge clock) begin
      row_sum_q[row] <= (10'(value[0]) + 10'(value[1])) + (10'(value[2]) + 10'(value[3]));
      row_max_q[row] <= row_max;
      row_min_q[row] <= row_min;
    end
  end

  // Average quadrant and spread of each half, beside a copy of the block
  always_ff @(posedge clock) begin
    range_sample_q <= sample_q;
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [1:0]        quadrant;
    logic signed [8:0] spread [4];
    logic              below_32;
    logic              below_64;

    assign quadrant = 2'((11'(row_sum_q[2 * half]) + 11'(row_sum_q[2 * half + 1])) >> 9);

    // The largest row maximum against the smallest row minimum, in four pairs
    for (genvar high = 0; high < 2; high++) begin : g_high
      for (genvar low = 0; low < 2; low++) begin : g_low
        assign spread[2 * high + low] = signed'({1'b0, row_max_q[2 * half + high]})
                                      - signed'({1'b0, row_min_q[2 * half + low]});
      end
    end

    assign below_32 = (spread[0] < 9'sd32) && (spread[1] < 9'sd32)
                   && (spread[2] < 9'sd32) && (spread[3] < 9'sd32);
    assign below_64 = (spread[0] < 9'sd64) && (spread[1] < 9'sd64)
                   && (spread[2] < 9'sd64) && (spread[3] < 9'sd64);

    always_ff @(posedge clock) begin
      quadrant_q[half] <= quadrant;
      clamp_q[half] <= (quadrant == 2'd0 || quadrant == 2'd3) ? below_32 : below_64;
    end
  end

  // Truncation into the average's quadrant
  for (genvar index = 0; index < 16; index++) begin : g_truncate
    logic [7:0] value;
    logic [1:0] quadrant;

    assign value = range_sample_q[8 * index +: 8];
    assign quadrant = quadrant_q[index / 8];

    assign truncated[8 * index +: 8] = !clamp_q[index / 8] ? value
                                     : (value[7:6] < quadrant) ? {quadrant, 6'h00}
                                     : (value[7:6] > quadrant) ? {quadrant, 6'h3F}
                                     : value;
  end

  // Constant planes 7, 6 and 5, then the mode with the most leading constant planes
  always_comb begin
    plane_ones = 3'b111;
    plane_zeros = 3'b111;
    for (int index = 0; index < 16; index++) begin
      plane_ones = plane_ones & truncated[8 * index + 5 +: 3];
      plane_zeros = plane_zeros & ~truncated[8 * index + 5 +: 3];
    end
  end

  for (genvar candidate = 0; candidate < 4; candidate++) begin : g_mode
    logic [2:0] constant;

    for (genvar plane = 5; plane < 8; plane++) begin : g_plane
      assign constant[plane - 5] = rfc_pkg::mode_plane(candidate, plane) ? plane_ones[plane - 5]
                                                                         : plane_zeros[plane - 5];
    end

    assign mode_count[candidate] = !constant[2] ? 2'd0
                                 : !constant[1] ? 2'd1
                                 : !constant[0] ? 2'd2
                                 : 2'd3;
  end

  always_comb begin
    mode = 2'd0;
    start_plane = mode_count[0];
    for (int candidate = 1; candidate < 4; candidate++) begin
      if (mode_count[candidate] > start_plane) begin
        mode = 2'(candidate);
        start_plane = mode_count[candidate];
      end
    end
  end

  clock_gate u_plane_gate (
    .clock       (clock),
    .enable      (stage_valid[3] | !reset_n),
    .test_enable (test_enable),
    .gated_clock (plane_clock)
  );

  always_ff @(posedge plane_clock) begin
    truncated_q <= truncated;
    mode_q <= mode;
    start_plane_q <= start_plane;
  end

  // Planes T down to T-3 of every sample, T = 7 - start plane
  for (genvar index = 0; index < 16; index++) begin : g_kept
    assign kept[index] = 4'(truncated_q[8 * index +: 8] >> (3'd4 - 3'(start_plane_q)));
  end

  // Pattern comparison or three rounded planes for each 2x2 block
  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    logic [3:0]  pixel [4];
    logic [2:0]  rounded [4];
    logic [3:0]  lookup [3][4];
    logic [2:0]  member;
    logic [11:0] index_data [3];
    logic [11:0] plane_data;
    logic [1:0]  code_case;
    logic [11:0] code_data;

    for (genvar position = 0; position < 4; position++) begin : g_position
      assign pixel[position] = kept[4 * (2 * (quad / 2) + position / 2) + 2 * (quad % 2) + position % 2];
      assign rounded[position] = (pixel[position][0] && pixel[position][3:1] != 3'd7)
                               ? pixel[position][3:1] + 3'd1
                               : pixel[position][3:1];
    end

    for (genvar group = 0; group < 3; group++) begin : g_group
      for (genvar depth = 0; depth < 4; depth++) begin : g_depth
        assign lookup[group][depth] = group_index(group, {pixel[3][3 - depth], pixel[2][3 - depth],
                                                          pixel[1][3 - depth], pixel[0][3 - depth]});
      end

      assign member[group] = lookup[group][0][3] & lookup[group][1][3] & lookup[group][2][3] & lookup[group][3][3];
      assign index_data[group] = {lookup[group][3][2:0], lookup[group][2][2:0],
                                  lookup[group][1][2:0], lookup[group][0][2:0]};
    end

    assign plane_data = {rounded[3][0], rounded[2][0], rounded[1][0], rounded[0][0],
                         rounded[3][1], rounded[2][1], rounded[1][1], rounded[0][1],
                         rounded[3][2], rounded[2][2], rounded[1][2], rounded[0][2]};

    assign code_case = member[0] ? 2'd0
                     : member[1] ? 2'd1
                     : member[2] ? 2'd2
                     : 2'd3;
    assign code_data = member[0] ? index_data[0]
                     : member[1] ? index_data[1]
                     : member[2] ? index_data[2]
                     : plane_data;
  end

  clock_gate u_payload_gate (
    .clock       (clock),
    .enable      (stage_valid[5] | !reset_n),
    .test_enable (test_enable),
    .gated_clock (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    payload <= {mode_q, start_plane_q,
                g_quad[0].code_case, g_quad[1].code_case, g_quad[0].code_data, g_quad[1].code_data,
                g_quad[2].code_case, g_quad[3].code_case, g_quad[2].code_data, g_quad[3].code_data};
  end

  assign payload_valid = stage_valid[6];

endmodule
