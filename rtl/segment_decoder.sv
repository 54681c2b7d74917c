// Segment to 4x4 block, five register stages. Candidate segments are unpacked
// with the field layout of rfc_pkg, dequantized and put through the inverse
// Hadamard transform as two butterfly levels on the rows and two on the
// columns. The bit-plane payload rides beside the transform and is expanded in
// the last step, where the output select picks it for format 7.
module segment_decoder (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         segment_valid,
  input  logic [63:0]  segment,
  input  logic [7:0]   segment_tag,

  output logic         block_valid,
  output logic [127:0] block_data,
  output logic [7:0]   block_tag
);

  localparam int STAGES = 5;

  logic [2:0]         format;
  logic signed [13:0] candidate_coefficient [rfc_pkg::CANDIDATE_MAX][16];
  logic signed [13:0] coefficient_next [16];

  logic signed [13:0] coefficient [16];
  logic signed [14:0] row_partial [16];
  logic signed [15:0] row_sum [16];
  logic signed [16:0] column_partial [16];
  logic signed [17:0] column_sum [16];
  logic signed [13:0] sample_sum [16];

  logic [STAGES-1:0]  stage_valid;
  logic [7:0]         stage_tag [STAGES];
  logic [59:0]        stage_payload [STAGES];
  logic [STAGES-1:0]  stage_bitplane;

  logic [7:0]         transform_sample [16];
  logic [59:0]        bitplane_payload;
  logic [1:0]         start_plane;
  logic [2:0]         constant_bits;
  logic [7:0]         constant_prefix;
  logic [7:0]         bitplane_sample [16];

  // Field unpack and dequantization
  assign format = segment[63:61];

  for (genvar k = 0; k < rfc_pkg::CANDIDATE_MAX; k++) begin : g_candidate
    for (genvar n = 0; n < rfc_pkg::COEFFICIENT_COUNT; n++) begin : g_field
      localparam int WIDTH = rfc_pkg::field_width(k, n);
      localparam int OFFSET = rfc_pkg::field_offset(k, n);
      localparam int SHIFT = rfc_pkg::field_shift(k, n);

      if (WIDTH == 0) begin : g_empty
        assign candidate_coefficient[k][n] = '0;
      end else if (n == 0) begin : g_dc
        assign candidate_coefficient[k][n] = 14'($unsigned(segment[OFFSET +: WIDTH])) <<< SHIFT;
      end else begin : g_ac
        assign candidate_coefficient[k][n] = 14'($signed(segment[OFFSET +: WIDTH])) <<< SHIFT;
      end
    end
  end

  // Format 6 leaves every coefficient at zero, and the rounding bias alone
  // then decodes to an all-zero block. The +8 of the final rounding is added
  // to the DC term because it reaches every sample with weight one.
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      coefficient_next[n] = '0;
      for (int k = 0; k < rfc_pkg::CANDIDATE_MAX; k++) begin
        if (format == 3'(k)) begin
          coefficient_next[n] = candidate_coefficient[k][n];
        end
      end
    end
    coefficient_next[0] = coefficient_next[0] + 14'sd8;
  end

  // Stage 1, dequantized coefficients
  always_ff @(posedge clock) begin
    for (int n = 0; n < 16; n++) begin
      coefficient[n] <= coefficient_next[n];
    end
    stage_tag[0] <= segment_tag;
    stage_payload[0] <= segment[59:0];
    stage_bitplane[0] <= (format == rfc_pkg::FORMAT_BITPLANE);
  end

  // Stage 2, rows first level
  always_ff @(posedge clock) begin
    for (int u = 0; u < 4; u++) begin
      row_partial[4*u + 0] <= 15'(coefficient[4*u + 0]) + 15'(coefficient[4*u + 1]);
      row_partial[4*u + 1] <= 15'(coefficient[4*u + 2]) + 15'(coefficient[4*u + 3]);
      row_partial[4*u + 2] <= 15'(coefficient[4*u + 0]) - 15'(coefficient[4*u + 1]);
      row_partial[4*u + 3] <= 15'(coefficient[4*u + 2]) - 15'(coefficient[4*u + 3]);
    end
  end

  // Stage 3, rows second level
  always_ff @(posedge clock) begin
    for (int u = 0; u < 4; u++) begin
      row_sum[4*u + 0] <= 16'(row_partial[4*u + 0]) + 16'(row_partial[4*u + 1]);
      row_sum[4*u + 1] <= 16'(row_partial[4*u + 0]) - 16'(row_partial[4*u + 1]);
      row_sum[4*u + 2] <= 16'(row_partial[4*u + 2]) - 16'(row_partial[4*u + 3]);
      row_sum[4*u + 3] <= 16'(row_partial[4*u + 2]) + 16'(row_partial[4*u + 3]);
    end
  end

  // Stage 4, columns first level
  always_ff @(posedge clock) begin
    for (int j = 0; j < 4; j++) begin
      column_partial[j + 0] <= 17'(row_sum[j + 0]) + 17'(row_sum[j + 4]);
      column_partial[j + 4] <= 17'(row_sum[j + 8]) + 17'(row_sum[j + 12]);
      column_partial[j + 8] <= 17'(row_sum[j + 0]) - 17'(row_sum[j + 4]);
      column_partial[j + 12] <= 17'(row_sum[j + 8]) - 17'(row_sum[j + 12]);
    end
  end

  // Stage 5, columns second level, keeping the bits above the shift
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      column_sum[j + 0] = 18'(column_partial[j + 0]) + 18'(column_partial[j + 4]);
      column_sum[j + 4] = 18'(column_partial[j + 0]) - 18'(column_partial[j + 4]);
      column_sum[j + 8] = 18'(column_partial[j + 8]) - 18'(column_partial[j + 12]);
      column_sum[j + 12] = 18'(column_partial[j + 8]) + 18'(column_partial[j + 12]);
    end
  end

  always_ff @(posedge clock) begin
    for (int index = 0; index < 16; index++) begin
      sample_sum[index] <= column_sum[index][17:4];
    end
  end

  // Side pipeline
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], segment_valid};
    end
  end

  always_ff @(posedge clock) begin
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_tag[stage] <= stage_tag[stage - 1];
      stage_payload[stage] <= stage_payload[stage - 1];
      stage_bitplane[stage] <= stage_bitplane[stage - 1];
    end
  end

  // Clamp to 0..255
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      if (sample_sum[index] < 0) begin
        transform_sample[index] = 8'd0;
      end else if (sample_sum[index] > 14'sd255) begin
        transform_sample[index] = 8'd255;
      end else begin
        transform_sample[index] = sample_sum[index][7:0];
      end
    end
  end

  // Bit-plane expansion
  assign bitplane_payload = stage_payload[STAGES-1];
  assign start_plane = bitplane_payload[57:56];

  always_comb begin
    for (int plane = 0; plane < 3; plane++) begin
      constant_bits[plane] = rfc_pkg::mode_plane(int'(bitplane_payload[59:58]), plane + 5);
    end
  end

  // Top SP bits from the mode, kept planes below them
  assign constant_prefix = {constant_bits, 5'b00000} & ~(8'hFF >> start_plane);

  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_column
      localparam int BASE = (i < 2) ? 28 : 0;
      localparam int GROUP_BIT = (j < 2) ? BASE + 26 : BASE + 24;
      localparam int DATA_BIT = (j < 2) ? BASE + 12 : BASE;
      localparam int PIXEL = 2 * (i % 2) + (j % 2);

      logic [1:0]  group;
      logic [11:0] data;
      logic [3:0]  pattern_planes;
      logic [3:0]  planes;
      logic [3:0]  fill;

      assign group = bitplane_payload[GROUP_BIT +: 2];
      assign data = bitplane_payload[DATA_BIT +: 12];

      for (genvar plane = 0; plane < 4; plane++) begin : g_plane
        logic [3:0] symbol;

        assign symbol = rfc_pkg::pattern(int'(group), int'(data[3*plane +: 3]));
        assign pattern_planes[3 - plane] = symbol[PIXEL];
      end

      // Pattern cases keep four planes and fill below with the midpoint,
      // the no-comparison case keeps three rounded planes and fills zeros
      assign planes = (group == 2'd3) ? {data[PIXEL], data[4 + PIXEL], data[8 + PIXEL], 1'b0} : pattern_planes;
      assign fill = (group == 2'd3) ? 4'b0000 : 4'b1000;
      assign bitplane_sample[4*i + j] = constant_prefix | ({planes, fill} >> start_plane);
    end
  end

  // Output select
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      block_data[8*index +: 8] = stage_bitplane[STAGES-1] ? bitplane_sample[index] : transform_sample[index];
    end
  end

  assign block_valid = stage_valid[STAGES-1];
  assign block_tag = stage_tag[STAGES-1];

endmodule
