// One compressor slice: the write path codes 4x4 blocks from the north into
// 64-bit segments for the south channel, and the read path puts returned
// segments back in request order and decodes them. Every port is registered
// at the slice edge, by a skid buffer on each valid/ready channel and by a
// plain flop elsewhere.
module rfc_slice #(
  parameter int TRIAL_COUNT = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hold,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         north_wr_valid,
  output logic         north_wr_ready,
  input  logic [63:0]  north_wr_data,
  input  logic [31:0]  north_wr_addr,
  input  logic         north_wr_first,
  input  logic         north_wr_last,

  input  logic         north_rd_valid,
  output logic         north_rd_ready,
  input  logic [31:0]  north_rd_addr,
  input  logic [7:0]   north_rd_tag,

  output logic         north_rsp_valid,
  output logic [127:0] north_rsp_data,
  output logic [7:0]   north_rsp_tag,

  output logic         south_wr_valid,
  input  logic         south_wr_ready,
  output logic [63:0]  south_wr_data,
  output logic [31:0]  south_wr_addr,

  output logic         south_rd_valid,
  input  logic         south_rd_ready,
  output logic [31:0]  south_rd_addr,
  output logic [6:0]   south_rd_tag,

  input  logic         south_ret_valid,
  input  logic [63:0]  south_ret_data,
  input  logic [6:0]   south_ret_tag,

  output logic         event_block,
  output logic         event_fallback,
  output logic         event_address_error,
  output logic         event_dropped_return,
  output logic         event_dropped_beat
);

  // Write path
  logic                          hold_q;

  logic                          beat_valid;
  logic                          beat_ready;
  logic [63:0]                   beat_data;
  logic [31:0]                   beat_address;
  logic                          beat_first;
  logic                          beat_last;
  logic                          address_error;
  logic                          dropped_beat;

  logic                          pair_allowed;
  logic                          pair_start;
  logic [31:0]                   left_address;
  logic [31:0]                   right_address;
  logic [63:0]                   word;
  logic                          word_last;

  logic                          block_valid;
  logic [127:0]                  block;
  logic                          coefficient_valid;
  logic [15:0][12:0]             coefficient;

  logic [TRIAL_COUNT-1:0]        trial_fits;
  logic [TRIAL_COUNT-1:0][rfc_pkg::ERROR_BITS-1:0] trial_error;
  logic [TRIAL_COUNT-1:0][rfc_pkg::PAYLOAD_BITS-1:0] trial_payload;
  logic                          bitplane_valid;
  logic [59:0]                   bitplane_payload;

  logic                          select_valid;
  logic [TRIAL_COUNT-1:0]        select;
  logic                          fallback;
  logic                          segment_valid;
  logic [63:0]                   segment;
  logic                          fallback_valid;

  logic                          queue_valid;
  logic                          queue_ready;
  logic [95:0]                   queue_data;

  // Read path
  logic                          tracker_rd_valid;
  logic                          tracker_rd_ready;
  logic [39:0]                   tracker_rd_data;
  logic                          tracker_south_valid;
  logic                          tracker_south_ready;
  logic [31:0]                   tracker_south_addr;
  logic [6:0]                    tracker_south_tag;
  logic                          read_open;

  logic                          south_ret_valid_q;
  logic [63:0]                   south_ret_data_q;
  logic [6:0]                    south_ret_tag_q;
  logic                          return_write;
  logic                          return_dropped;

  logic [6:0]                    head_slot;
  logic                          head_valid;
  logic [7:0]                    head_tag;
  logic                          head_release;
  logic                          head_return;
  logic                          reorder_valid;
  logic [63:0]                   reorder_segment;
  logic [7:0]                    reorder_tag;
  logic                          decoded_valid;
  logic [127:0]                  decoded_data;
  logic [7:0]                    decoded_tag;

  logic                          unused_inputs;

  // Scan chains are stitched by the flow
  assign scan_out = '0;
  assign unused_inputs = ^{test_mode, scan_in};

  // Edge flops for hold and the return channel
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_q <= 1'b0;
      south_ret_valid_q <= 1'b0;
    end else begin
      hold_q <= hold;
      south_ret_valid_q <= south_ret_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    south_ret_data_q <= south_ret_data;
    south_ret_tag_q <= south_ret_tag;
  end

  // North write channel
  skid_buffer #(
    .WIDTH (98)
  ) u_north_wr_skid (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .in_valid  (north_wr_valid),
    .in_ready  (north_wr_ready),
    .in_data   ({north_wr_first, north_wr_last, north_wr_addr, north_wr_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_first, beat_last, beat_address, beat_data})
  );

  line_buffer u_line_buffer (
    .clock         (core_clk),
    .reset_n       (core_rst_n),
    .hold          (hold_q),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_address  (beat_address),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .address_error (address_error),
    .dropped_beat  (dropped_beat),
    .pair_allowed  (pair_allowed),
    .pair_start    (pair_start),
    .left_address  (left_address),
    .right_address (right_address),
    .word          (word),
    .word_last     (word_last)
  );

  // Transform, trials and fallback
  forward_transform u_forward_transform (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .test_enable       (scan_en),
    .word              (word),
    .word_last         (word_last),
    .block_valid       (block_valid),
    .block             (block),
    .coefficient_valid (coefficient_valid),
    .coefficient       (coefficient)
  );

  for (genvar candidate = 0; candidate < TRIAL_COUNT; candidate++) begin : g_trial
    trial_encoder #(
      .CANDIDATE (candidate)
    ) u_trial_encoder (
      .clock             (core_clk),
      .reset_n           (core_rst_n),
      .test_enable       (scan_en),
      .coefficient_valid (coefficient_valid),
      .coefficient       (coefficient),
      .fits              (trial_fits[candidate]),
      .error             (trial_error[candidate]),
      .payload           (trial_payload[candidate])
    );
  end

  bitplane_encoder u_bitplane_encoder (
    .clock         (core_clk),
    .reset_n       (core_rst_n),
    .test_enable   (scan_en),
    .block_valid   (block_valid),
    .block         (block),
    .payload_valid (bitplane_valid),
    .payload       (bitplane_payload)
  );

  // Choice and layout, timed by the fallback result, which arrives with the trial results
  selector #(
    .TRIAL_COUNT (TRIAL_COUNT)
  ) u_selector (
    .clock        (core_clk),
    .reset_n      (core_rst_n),
    .result_valid (bitplane_valid),
    .fits         (trial_fits),
    .error        (trial_error),
    .select_valid (select_valid),
    .select       (select),
    .fallback     (fallback)
  );

  packer #(
    .TRIAL_COUNT (TRIAL_COUNT)
  ) u_packer (
    .select_valid     (select_valid),
    .select           (select),
    .fallback         (fallback),
    .trial_payload    (trial_payload),
    .bitplane_payload (bitplane_payload),
    .segment_valid    (segment_valid),
    .segment          (segment),
    .fallback_valid   (fallback_valid)
  );

  // South write channel
  write_queue u_write_queue (
    .clock         (core_clk),
    .reset_n       (core_rst_n),
    .test_enable   (scan_en),
    .pair_start    (pair_start),
    .left_address  (left_address),
    .right_address (right_address),
    .pair_allowed  (pair_allowed),
    .segment_valid (segment_valid),
    .segment       (segment),
    .out_valid     (queue_valid),
    .out_ready     (queue_ready),
    .out_data      (queue_data)
  );

  skid_buffer #(
    .WIDTH (96)
  ) u_south_wr_skid (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .in_valid  (queue_valid),
    .in_ready  (queue_ready),
    .in_data   (queue_data),
    .out_valid (south_wr_valid),
    .out_ready (south_wr_ready),
    .out_data  ({south_wr_addr, south_wr_data})
  );

  // North read channel, closed through reset and the drain window
  skid_buffer #(
    .WIDTH (40)
  ) u_north_rd_skid (
    .clock     (core_clk),
    .reset_n   (core_rst_n & read_open),
    .in_valid  (north_rd_valid),
    .in_ready  (north_rd_ready),
    .in_data   ({north_rd_tag, north_rd_addr}),
    .out_valid (tracker_rd_valid),
    .out_ready (tracker_rd_ready),
    .out_data  (tracker_rd_data)
  );

  read_tracker u_read_tracker (
    .clock           (core_clk),
    .reset_n         (core_rst_n),
    .north_rd_valid  (tracker_rd_valid),
    .north_rd_ready  (tracker_rd_ready),
    .north_rd_addr   (tracker_rd_data[31:0]),
    .north_rd_tag    (tracker_rd_data[39:32]),
    .south_rd_valid  (tracker_south_valid),
    .south_rd_ready  (tracker_south_ready),
    .south_rd_addr   (tracker_south_addr),
    .south_rd_tag    (tracker_south_tag),
    .south_ret_valid (south_ret_valid_q),
    .south_ret_tag   (south_ret_tag_q),
    .return_write    (return_write),
    .return_dropped  (return_dropped),
    .head_slot       (head_slot),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_release    (head_release),
    .head_return     (head_return),
    .read_open       (read_open)
  );

  skid_buffer #(
    .WIDTH (39)
  ) u_south_rd_skid (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .in_valid  (tracker_south_valid),
    .in_ready  (tracker_south_ready),
    .in_data   ({tracker_south_tag, tracker_south_addr}),
    .out_valid (south_rd_valid),
    .out_ready (south_rd_ready),
    .out_data  ({south_rd_tag, south_rd_addr})
  );

  reorder_buffer u_reorder_buffer (
    .clock         (core_clk),
    .reset_n       (core_rst_n),
    .hold          (hold_q),
    .return_write  (return_write),
    .return_slot   (south_ret_tag_q),
    .return_data   (south_ret_data_q),
    .head_slot     (head_slot),
    .head_valid    (head_valid),
    .head_tag      (head_tag),
    .head_release  (head_release),
    .head_return   (head_return),
    .segment_valid (reorder_valid),
    .segment       (reorder_segment),
    .segment_tag   (reorder_tag)
  );

  segment_decoder u_segment_decoder (
    .clock         (core_clk),
    .reset_n       (core_rst_n),
    .segment_valid (reorder_valid),
    .segment       (reorder_segment),
    .segment_tag   (reorder_tag),
    .block_valid   (decoded_valid),
    .block_data    (decoded_data),
    .block_tag     (decoded_tag)
  );

  // Response and event flops
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      north_rsp_valid <= 1'b0;
      event_block <= 1'b0;
      event_fallback <= 1'b0;
      event_address_error <= 1'b0;
      event_dropped_return <= 1'b0;
      event_dropped_beat <= 1'b0;
    end else begin
      north_rsp_valid <= decoded_valid;
      event_block <= segment_valid;
      event_fallback <= fallback_valid;
      event_address_error <= address_error;
      event_dropped_return <= return_dropped;
      event_dropped_beat <= dropped_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    north_rsp_data <= decoded_data;
    north_rsp_tag <= decoded_tag;
  end

endmodule
