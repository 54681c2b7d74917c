`timescale 1ns/1ps

// Transcoder and memory-controller model with scoreboards for one slice
module slice_agent #(
  parameter int SLICE = 0,
  parameter int RESET_PIPELINE = 3,
  parameter int DRAIN_CYCLES = 256
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  longint           cycle,

  output logic             north_wr_valid,
  input  logic             north_wr_ready,
  output logic [63:0]      north_wr_data,
  output logic [31:0]      north_wr_addr,
  output logic             north_wr_first,
  output logic             north_wr_last,
  output logic             north_rd_valid,
  input  logic             north_rd_ready,
  output logic [31:0]      north_rd_addr,
  output logic [7:0]       north_rd_tag,
  input  logic             north_rsp_valid,
  input  logic [127:0]     north_rsp_data,
  input  logic [7:0]       north_rsp_tag,

  input  logic             south_wr_valid,
  output logic             south_wr_ready,
  input  logic [63:0]      south_wr_data,
  input  logic [31:0]      south_wr_addr,
  input  logic             south_rd_valid,
  output logic             south_rd_ready,
  input  logic [31:0]      south_rd_addr,
  input  logic [6:0]       south_rd_tag,
  output logic             south_ret_valid,
  output logic [63:0]      south_ret_data,
  output logic [6:0]       south_ret_tag,

  output logic             idle,
  output int               error_count,
  output logic [4:0][31:0] counter_total,
  output int               beats_in_group,
  output longint           first_south_read,
  output real              write_rate,
  output real              write_stream_rate,
  output real              read_rate,
  output int               read_latency,
  output int               alarm_stop,
  output int               alarm_write_stop,
  output int               alarm_read_stop,
  output int               alarm_write_resume,
  output int               alarm_read_resume
);

  localparam int MAX_BEATS = 8192;
  localparam int MAX_SEGMENTS = 4096;
  localparam int MAX_DECODE = 2048;
  localparam int RING = 1024;

  localparam int BLOCKS = 0;
  localparam int FALLBACKS = 1;
  localparam int ADDRESS_ERRORS = 2;
  localparam int DROPPED_RETURNS = 3;
  localparam int DROPPED_BEATS = 4;

  typedef struct packed {
    logic [31:0] address;
    logic [63:0] segment;
    logic        left;
    logic [7:0]  index;
    logic [7:0]  width;
  } write_entry_t;

  typedef struct packed {
    logic [6:0]  slot;
    logic [31:0] address;
    logic [63:0] data;
  } return_entry_t;

  // Error reporting
  int printed_errors = 0;

  function automatic void report(input string message);
    error_count++;
    if (printed_errors < 20) begin
      $display("ERROR cycle %0d (%0.3f ns) slice %0d: %s", cycle, $realtime, SLICE, message);
      printed_errors++;
    end
  endfunction

  // Vectors
  logic [127:0] beat_words [MAX_BEATS];
  logic [127:0] segment_words [MAX_SEGMENTS];
  logic [255:0] block_words [MAX_SEGMENTS];
  logic [255:0] decode_words [MAX_DECODE];
  int beat_count = 0;
  int segment_count = 0;
  int decode_count = 0;
  int group_start [$];
  int group_width [$];
  logic [31:0] group_base [$];
  int full_group = -1;
  logic [31:0] vector_addresses [$];
  logic [31:0] decode_addresses [$];

  logic [63:0] segment_of_block [logic [127:0]];
  logic [127:0] block_of_segment [logic [63:0]];

  // Memory behind the south channels
  logic [63:0] memory [logic [31:0]];

  // Traffic sources
  logic [127:0] beat_queue [$];
  logic [31:0] read_queue [$];
  int write_gap_percent = 0;
  int read_gap_percent = 0;
  bit write_stream = 1'b0;
  bit read_stream = 1'b0;
  int read_stream_position = 0;
  logic [7:0] next_tag = 8'h00;
  bit write_offered = 1'b0;
  bit read_offered = 1'b0;

  // South behaviour
  string south_write_mode = "always";
  int south_write_percent = 100;
  string south_read_mode = "always";
  int south_read_percent = 100;
  bit burst_open = 1'b0;
  int burst_left = 0;
  string return_mode = "window";
  int return_percent = 100;
  int return_delay = 4;
  bit return_pause = 1'b0;

  // Scoreboards
  write_entry_t expected_writes [$];
  logic [31:0] read_address [RING];
  logic [7:0] read_tag [RING];
  logic [6:0] read_slot [RING];
  logic read_returned [RING];
  logic [63:0] read_segment [RING];
  longint read_issue_cycle [RING];
  longint read_capture_cycle [RING];
  int accept_count = 0;
  int south_count = 0;
  int response_count = 0;
  return_entry_t old_returns [$];
  return_entry_t injected_returns [$];
  int next_slot = -1;

  // Framing model of the line buffer
  logic frame_open = 1'b0;
  logic [31:0] frame_base = '0;
  int frame_width = 0;
  int frame_row = 0;
  int frame_column = 0;
  logic [63:0] frame_rows [4][64];

  // Reset tracking
  logic [15:0] reset_history = '1;
  bit checking = 1'b0;
  bit suspended = 1'b0;
  bit in_reset = 1'b0;
  longint release_edge = -100000;
  longint reset_edge = -100000;

  // Handshake holding checks
  bit write_held = 1'b0;
  logic [95:0] write_held_beat = '0;
  bit read_held = 1'b0;
  logic [38:0] read_held_request = '0;

  // Logs and figures
  bit logging = 1'b0;
  bit latency_logging = 1'b0;
  bit recording = 1'b0;
  longint write_log [$];
  longint response_log [$];
  longint left_launch_log [$];
  longint response_launch_log [$];
  logic [95:0] write_record [$];
  longint group_rate_start = 0;

  // Pair phases at which one-cycle core resets met the write stream
  bit pulse_parity_seen [2] = '{1'b0, 1'b0};

  // Pair return sweep
  int pair_second = -1;
  int pair_countdown = 0;
  bit pair_swap = 1'b0;
  int pair_gap = 0;

  initial begin
    north_wr_valid = 1'b0;
    north_wr_data = '0;
    north_wr_addr = '0;
    north_wr_first = 1'b0;
    north_wr_last = 1'b0;
    north_rd_valid = 1'b0;
    north_rd_addr = '0;
    north_rd_tag = '0;
    south_wr_ready = 1'b0;
    south_rd_ready = 1'b0;
    south_ret_valid = 1'b0;
    south_ret_data = '0;
    south_ret_tag = '0;
    idle = 1'b0;
    error_count = 0;
    counter_total = '0;
    beats_in_group = 0;
    first_south_read = -1;
    write_rate = 0.0;
    write_stream_rate = 0.0;
    read_rate = 0.0;
    read_latency = 0;
    alarm_stop = 0;
    alarm_write_stop = 0;
    alarm_read_stop = 0;
    alarm_write_resume = 0;
    alarm_read_resume = 0;
    load_vectors();
  end

  // Vector loading and cross-checks
  function automatic logic [127:0] vector_block(input int group, input int column, input bit right);
    logic [127:0] block;
    logic [63:0] data;
    for (int row = 0; row < 4; row++) begin
      data = beat_words[group_start[group] + row * group_width[group] + column][63:0];
      block[32 * row +: 32] = right ? data[63:32] : data[31:0];
    end
    return block;
  endfunction

  function automatic void learn_block(input logic [63:0] segment, input logic [127:0] block);
    // Reading a missing entry can create it in Verilator, so exists() and the read stay apart
    if (block_of_segment.exists(segment)) begin
      if (block_of_segment[segment] != block) report($sformatf("vectors decode segment %h two ways", segment));
    end
    block_of_segment[segment] = block;
  endfunction

  function automatic void load_vectors();
    int index;
    int column;
    logic [31:0] base;
    logic [127:0] block;
    logic [63:0] segment;
    for (int i = 0; i < MAX_BEATS; i++) beat_words[i] = '0;
    for (int i = 0; i < MAX_SEGMENTS; i++) segment_words[i] = '0;
    for (int i = 0; i < MAX_SEGMENTS; i++) block_words[i] = '0;
    for (int i = 0; i < MAX_DECODE; i++) decode_words[i] = '0;
    $readmemh($sformatf("tests/cases/slice%0d_beats.hex", SLICE), beat_words);
    $readmemh($sformatf("tests/cases/slice%0d_segments.hex", SLICE), segment_words);
    $readmemh($sformatf("tests/cases/slice%0d_blocks.hex", SLICE), block_words);
    $readmemh("tests/cases/decode_cases.hex", decode_words);

    beat_count = MAX_BEATS;
    for (int i = 0; i < MAX_BEATS; i++) begin
      if (&beat_words[i]) begin
        beat_count = i;
        break;
      end
    end
    segment_count = MAX_SEGMENTS;
    for (int i = 0; i < MAX_SEGMENTS; i++) begin
      if (&segment_words[i]) begin
        segment_count = i;
        break;
      end
    end
    decode_count = MAX_DECODE;
    for (int i = 0; i < MAX_DECODE; i++) begin
      if (&decode_words[i]) begin
        decode_count = i;
        break;
      end
    end
    if (beat_count == 0 || beat_count == MAX_BEATS || segment_count == 0 || segment_count == MAX_SEGMENTS
        || decode_count == 0 || decode_count == MAX_DECODE || !(&block_words[segment_count])) begin
      report("vector files missing, empty or without their end word");
      return;
    end

    // Stripe groups of the beat file
    index = 0;
    while (index < beat_count) begin
      if (!beat_words[index][97]) begin
        report($sformatf("vector beat %0d opens no group", index));
        return;
      end
      group_start.push_back(index);
      group_base.push_back(beat_words[index][95:64]);
      column = 0;
      while (column < 63 && !beat_words[index + column][96]) column++;
      group_width.push_back(column + 1);
      if (column == 63) full_group = group_start.size() - 1;
      index += 4 * (column + 1);
    end
    if (index != beat_count || full_group < 0) begin
      report("vector beats do not form whole groups with one of full width");
      return;
    end

    // Segments and decoded blocks in emission order
    index = 0;
    for (int group = 0; group < group_start.size(); group++) begin
      for (int pair = 0; pair < group_width[group]; pair++) begin
        for (int side = 0; side < 2; side++) begin
          base = group_base[group] + 32'(2 * pair + side);
          block = vector_block(group, pair, side == 1);
          segment = segment_words[index][63:0];
          if (segment_words[index][95:64] != base || block_words[index][223:192] != base
              || block_words[index][191:128] != segment) begin
            report($sformatf("vector segment %0d does not match its beats", index));
          end
          if (segment_of_block.exists(block)) begin
            if (segment_of_block[block] != segment) report($sformatf("vectors code block %h two ways", block));
          end
          segment_of_block[block] = segment;
          learn_block(segment, block_words[index][127:0]);
          vector_addresses.push_back(base);
          index++;
        end
      end
    end
    if (index != segment_count) begin
      report($sformatf("vectors hold %0d segments for %0d blocks", segment_count, index));
    end

    for (int i = 0; i < decode_count; i++) begin
      learn_block(decode_words[i][191:128], decode_words[i][127:0]);
      decode_addresses.push_back(decode_words[i][223:192]);
    end
  endfunction

  // Memory preload
  function automatic void preload_vectors();
    for (int i = 0; i < segment_count; i++) memory[segment_words[i][95:64]] = segment_words[i][63:0];
  endfunction

  function automatic void preload_decode_cases();
    for (int i = 0; i < decode_count; i++) memory[decode_words[i][223:192]] = decode_words[i][191:128];
  endfunction

  // Traffic requests from the test sequence
  function automatic void set_mode(input string channel, input string mode, input int percent);
    case (channel)
      "north_write": write_gap_percent = (mode == "gaps") ? percent : 0;
      "north_read": read_gap_percent = (mode == "gaps") ? percent : 0;
      "south_write": begin
        south_write_mode = mode;
        south_write_percent = percent;
      end
      "south_read": begin
        south_read_mode = mode;
        south_read_percent = percent;
      end
      "return": begin
        return_mode = mode;
        return_percent = percent;
      end
      default: report($sformatf("unknown channel %s", channel));
    endcase
  endfunction

  function automatic void set_return_delay(input int cycles);
    return_delay = cycles;
  endfunction

  function automatic void set_return_pause(input bit pause);
    return_pause = pause;
  endfunction

  function automatic void set_streams(input bit writes, input bit reads);
    write_stream = writes;
    read_stream = reads;
  endfunction

  function automatic void queue_beat(input logic first, input logic last, input logic [31:0] address,
                                     input logic [63:0] data);
    beat_queue.push_back({30'd0, first, last, address, data});
  endfunction

  function automatic void queue_vector_beats();
    for (int i = 0; i < beat_count; i++) beat_queue.push_back(beat_words[i]);
  endfunction

  function automatic void queue_vector_group(input int group);
    for (int i = 0; i < 4 * group_width[group]; i++) beat_queue.push_back(beat_words[group_start[group] + i]);
  endfunction

  function automatic void queue_full_width_group();
    queue_vector_group(full_group);
  endfunction

  function automatic logic [63:0] vector_data(input int group, input int row, input int column);
    return beat_words[group_start[group] + row * group_width[group] + column][63:0];
  endfunction

  // Group built from columns of the full-width vector group, with optional framing faults
  function automatic void queue_shaped_group(input int width, input logic [31:0] base, input int skip,
                                             input string shape);
    logic first;
    logic last;
    logic [31:0] address;
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < width; column++) begin
        if (shape == "partial" && (row > 1 || (row == 1 && column >= 3))) return;
        first = row == 0 && column == 0;
        last = column == width - 1;
        address = base + 32'(2 * column);
        case (shape)
          "address": begin
            if (row == 1 && column == 2) address = address + 32'h40;
            if (row == 3 && column == width - 1) address = address ^ 32'h1;
          end
          "last": begin
            if (row == 1 && column == 3) last = 1'b1;
            if (row == 2 && column == width - 1) last = 1'b0;
            if (row == 3 && column == 0) last = 1'b1;
          end
          "open_row": begin
            if (row == 0) last = 1'b0;
          end
          default: ;
        endcase
        queue_beat(first, last, address, vector_data(full_group, row, column + skip));
      end
    end
  endfunction

  // Beats that open no group
  function automatic void queue_loose_beats(input int count);
    for (int i = 0; i < count; i++) begin
      queue_beat(1'b0, i == count - 1, 32'h0F00_0000 + 32'(2 * i), vector_data(full_group, 2, i));
    end
  endfunction

  function automatic void queue_read(input logic [31:0] address);
    read_queue.push_back(address);
  endfunction

  function automatic void queue_vector_read(input int index);
    read_queue.push_back(vector_addresses[index % vector_addresses.size()]);
  endfunction

  function automatic void queue_vector_reads();
    foreach (vector_addresses[i]) read_queue.push_back(vector_addresses[i]);
  endfunction

  function automatic void queue_decode_reads();
    foreach (decode_addresses[i]) read_queue.push_back(decode_addresses[i]);
  endfunction

  function automatic void shuffle_reads();
    read_queue.shuffle();
  endfunction

  // Returns to slots with no read in flight, so call it only while idle
  function automatic void inject_stray_returns(input int count);
    for (int i = 0; i < count; i++) begin
      injected_returns.push_back({7'((SLICE * 37 + i * 11) % 128), 32'd0, 64'h5A5A_0000_0000_0000 | 64'(i)});
    end
  endfunction

  // Second return to a slot already returned and still held in the reorder buffer
  function automatic void inject_duplicate_return();
    for (int serial = south_count - 1; serial >= response_count + 16; serial--) begin
      if (read_returned[serial % RING]) begin
        injected_returns.push_back({read_slot[serial % RING], read_address[serial % RING],
                                    ~read_segment[serial % RING]});
        return;
      end
    end
    report("no returned read far enough from the head for a duplicate return");
  endfunction

  function automatic void describe();
    $display("slice %0d: %0d beats queued, %0d segments expected, %0d reads queued", SLICE,
             beat_queue.size() + int'(write_offered), expected_writes.size(), read_queue.size() + int'(read_offered));
    $display("slice %0d: %0d reads accepted, %0d issued south, %0d answered", SLICE, accept_count, south_count,
             response_count);
  endfunction

  // Checks stop during scan shift and start again at the next reset
  function automatic void suspend_checks(input bit suspend);
    suspended = suspend;
  endfunction

  function automatic void set_logging(input bit enable);
    logging = enable;
  endfunction

  function automatic void set_latency_logging(input bit enable);
    latency_logging = enable;
  endfunction

  function automatic void clear_logs();
    write_log.delete();
    response_log.delete();
    left_launch_log.delete();
    response_launch_log.delete();
  endfunction

  function automatic void start_recording();
    write_record.delete();
    recording = 1'b1;
  endfunction

  // South writes of the last recording against the segment file
  function automatic void check_segment_file_order();
    recording = 1'b0;
    if (write_record.size() != segment_count) begin
      report($sformatf("%0d south writes recorded, segment file holds %0d", write_record.size(), segment_count));
      return;
    end
    foreach (write_record[i]) begin
      if (write_record[i] != segment_words[i][95:0]) begin
        report($sformatf("south write %0d is %h, segment file gives %h", i, write_record[i], segment_words[i][95:0]));
        return;
      end
    end
  endfunction

  // Figures
  function automatic void measure_write_stream();
    int count;
    count = write_log.size();
    if (count < 64) begin
      report("too few south writes for a rate");
      return;
    end
    write_stream_rate = real'(write_log[count - 1] - write_log[16]) / real'(count - 17);
  endfunction

  function automatic void measure_read_rate();
    int count;
    count = response_log.size();
    if (count < 128) begin
      report("too few responses for a rate");
      return;
    end
    read_rate = real'(response_log[count - 33] - response_log[32]) / real'(count - 65);
  endfunction

  // Blocks entering a transform around one alarm, seen from the pins
  function automatic void analyse_alarm(input longint alarm_edge, input longint fall_edge, input int holdoff,
                                        input int write_latency, input int read_latency, input int stop_latency,
                                        input bit busy);
    longint entry;
    int stop [2];
    bit active [2];
    longint hold_end;
    hold_end = fall_edge + holdoff;
    stop = '{0, 0};
    active = '{1'b0, 1'b0};
    for (int path = 0; path < 2; path++) begin
      int count;
      count = (path == 0) ? left_launch_log.size() : response_launch_log.size();
      for (int i = 0; i < count; i++) begin
        entry = (path == 0) ? left_launch_log[i] - write_latency : response_launch_log[i] - read_latency;
        if (entry >= alarm_edge - 12 && entry < alarm_edge) active[path] = 1'b1;
        if (entry >= alarm_edge && entry < hold_end) begin
          if (entry - alarm_edge > stop[path]) stop[path] = int'(entry - alarm_edge);
          if (entry > alarm_edge + 4) begin
            report($sformatf("%s block entered at edge %0d, alarm edge %0d, hold to %0d",
                             (path == 0) ? "write" : "read", entry, alarm_edge, hold_end));
          end
        end
      end
      if (busy && !active[path]) begin
        report($sformatf("no %s traffic just before the alarm at edge %0d", (path == 0) ? "write" : "read",
                         alarm_edge));
      end
      if (stop[path] > alarm_stop) alarm_stop = stop[path];
    end
    alarm_write_stop = stop[0];
    alarm_read_stop = stop[1];

    // First launches after the hold, without latencies, for cross-checking them
    alarm_write_resume = -1;
    foreach (left_launch_log[i]) begin
      if (left_launch_log[i] >= hold_end) begin
        alarm_write_resume = int'(left_launch_log[i] - hold_end);
        break;
      end
    end
    alarm_read_resume = -1;
    foreach (response_launch_log[i]) begin
      if (response_launch_log[i] >= hold_end) begin
        alarm_read_resume = int'(response_launch_log[i] - hold_end);
        break;
      end
    end

    // Held reads wait in the reorder buffer, so the first slot read follows the end of the
    // hold by exactly the stop delay and one cycle, whatever HOLDOFF is
    if (busy && alarm_read_resume != read_latency + stop_latency + 1) begin
      report($sformatf("reads restarted %0d cycles after the hold should end at edge %0d, expected %0d",
                       alarm_read_resume - read_latency, hold_end, stop_latency + 1));
    end
  endfunction

  // Pairs leaving back to back, one left block every 4 cycles
  function automatic bit pair_stream_running();
    int count;
    count = left_launch_log.size();
    if (count < 4 || left_launch_log[count - 1] < cycle - 6) return 1'b0;
    for (int i = count - 3; i < count; i++) begin
      if (left_launch_log[i] - left_launch_log[i - 1] != 4) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic longint last_left_launch();
    return (left_launch_log.size() > 0) ? left_launch_log[left_launch_log.size() - 1] : -1;
  endfunction

  // A one-cycle core reset must meet pairs in flight. Blocks enter every other cycle, so the
  // parity of the reset edge against the last left launch tells which transform stages held one.
  function automatic void note_reset_pulse();
    longint launch;
    launch = -1;
    foreach (left_launch_log[i]) begin
      if (left_launch_log[i] <= reset_edge) launch = left_launch_log[i];
    end
    if (launch < reset_edge - 8) begin
      report($sformatf("no pair stream at the pins before the core reset at edge %0d", reset_edge));
      return;
    end
    pulse_parity_seen[(reset_edge - launch) % 2] = 1'b1;
  endfunction

  function automatic void check_reset_pulses();
    if (!pulse_parity_seen[0] || !pulse_parity_seen[1]) begin
      report("one-cycle core resets did not meet the pair stream on both block phases");
    end
  endfunction

  // Framing model: expected segments when a group completes
  function automatic void complete_group();
    logic [127:0] block;
    for (int column = 0; column < frame_width; column++) begin
      for (int side = 0; side < 2; side++) begin
        for (int row = 0; row < 4; row++) begin
          block[32 * row +: 32] = (side == 1) ? frame_rows[row][column][63:32] : frame_rows[row][column][31:0];
        end
        if (!segment_of_block.exists(block)) begin
          report($sformatf("bench sent a block with no known segment %h", block));
          continue;
        end
        expected_writes.push_back({frame_base + 32'(2 * column + side), segment_of_block[block], side == 0,
                                   8'(2 * column + side), 8'(frame_width)});
      end
    end
  endfunction

  function automatic void frame_beat(input logic first, input logic last, input logic [31:0] address,
                                     input logic [63:0] data);
    bit mismatch;
    if (first) begin
      frame_open = 1'b1;
      frame_base = address;
      frame_width = 0;
      frame_row = 0;
      frame_column = 0;
      beats_in_group = 0;
    end else if (!frame_open) begin
      counter_total[DROPPED_BEATS]++;
      return;
    end
    beats_in_group++;
    mismatch = address != frame_base + 32'(2 * frame_column);
    frame_rows[frame_row][frame_column] = data;
    if (frame_row == 0) begin
      if (last || frame_column == 63) begin
        frame_width = frame_column + 1;
        frame_row = 1;
        frame_column = 0;
      end else begin
        frame_column++;
      end
    end else begin
      if (last != (frame_column == frame_width - 1)) mismatch = 1'b1;
      if (frame_column == frame_width - 1) begin
        frame_row++;
        frame_column = 0;
      end else begin
        frame_column++;
      end
      if (frame_row == 4) begin
        complete_group();
        frame_open = 1'b0;
      end
    end
    if (mismatch) counter_total[ADDRESS_ERRORS]++;
  endfunction

  // Core reset: forget what the slice loses
  function automatic void flush_for_reset();
    for (int serial = response_count; serial < south_count; serial++) begin
      if (!read_returned[serial % RING]) begin
        old_returns.push_back({read_slot[serial % RING], read_address[serial % RING], 64'd0});
      end
    end
    response_count = accept_count;
    south_count = accept_count;
    expected_writes.delete();
    injected_returns.delete();
    frame_open = 1'b0;
    beats_in_group = 0;
    counter_total = '0;
    next_slot = -1;
    pair_second = -1;
    write_held = 1'b0;
    read_held = 1'b0;
  endfunction

  function automatic logic [63:0] memory_word(input logic [31:0] address);
    if (!memory.exists(address)) begin
      report($sformatf("south read of address %h that holds nothing", address));
      return 64'd0;
    end
    return memory[address];
  endfunction

  // Return selection; -1 when nothing is returned this cycle
  function automatic int pick_return();
    int eligible [$];
    int oldest;
    int picked;
    oldest = -1;
    for (int serial = response_count; serial < south_count; serial++) begin
      if (!read_returned[serial % RING]) begin
        if (oldest < 0) oldest = serial;
        if (cycle - read_issue_cycle[serial % RING] >= return_delay && eligible.size() < 8) eligible.push_back(serial);
      end
    end
    if (oldest < 0) return -1;
    case (return_mode)
      "order": begin
        return (eligible.size() > 0 && eligible[0] == oldest) ? oldest : -1;
      end
      "pairs": begin
        if (pair_second >= 0) begin
          if (pair_countdown > 0) begin
            pair_countdown--;
            return -1;
          end
          picked = pair_second;
          pair_second = -1;
          return picked;
        end
        if (eligible.size() >= 2) begin
          pair_swap = !pair_swap;
          if (!pair_swap) pair_gap = (pair_gap + 1) % 6;
          pair_second = pair_swap ? eligible[0] : eligible[1];
          pair_countdown = pair_gap;
          return pair_swap ? eligible[1] : eligible[0];
        end
        if (eligible.size() == 1 && cycle - read_issue_cycle[oldest % RING] >= return_delay + 24) return oldest;
        return -1;
      end
      "window": begin
        if (eligible.size() == 0 || $urandom_range(99) >= return_percent) return -1;
        if (cycle - read_issue_cycle[oldest % RING] >= return_delay + 40) return oldest;
        return eligible[$urandom_range(eligible.size() - 1)];
      end
      default: return -1;
    endcase
  endfunction

  // Per-edge model
  always @(posedge core_clk) begin
    bit reset_acting;
    bit outputs_quiet;
    bit write_take;
    bit read_take;
    int serial;
    write_entry_t entry;
    logic [127:0] beat;
    logic [127:0] expected_block;
    return_entry_t reply;

    reset_history = {reset_history[14:0], core_rst_n};
    reset_acting = !reset_history[RESET_PIPELINE];
    outputs_quiet = !reset_history[RESET_PIPELINE + 1];
    if (suspended) checking = 1'b0;
    else if (outputs_quiet) checking = 1'b1;
    if (!reset_history[0] && reset_history[1]) reset_edge = cycle;
    if (reset_history[0] && !reset_history[1]) begin
      release_edge = cycle;
      first_south_read = -1;
    end

    if (checking) begin
      // Reset seen at the pins
      if (reset_acting && (north_wr_ready || north_rd_ready)) report("north ready high while the core reset acts");
      if (outputs_quiet) begin
        if (south_wr_valid || south_rd_valid || north_rsp_valid) report("valid output high while the core reset acts");
        if (!in_reset) flush_for_reset();
        in_reset = 1'b1;
      end else begin
        in_reset = 1'b0;
      end

      // South write channel
      if (write_held && reset_history[5:0] == '1) begin
        if (!south_wr_valid || {south_wr_addr, south_wr_data} != write_held_beat) begin
          report("south write beat changed before its transfer");
        end
      end
      write_held = south_wr_valid && !south_wr_ready;
      write_held_beat = {south_wr_addr, south_wr_data};
      if (south_wr_valid && south_wr_ready && !outputs_quiet) begin
        memory[south_wr_addr] = south_wr_data;
        counter_total[BLOCKS]++;
        if (south_wr_data[63:61] == 3'd7) counter_total[FALLBACKS]++;
        if (recording) write_record.push_back({south_wr_addr, south_wr_data});
        if (expected_writes.size() == 0) begin
          report($sformatf("unexpected south write %h at %h", south_wr_data, south_wr_addr));
        end else begin
          entry = expected_writes.pop_front();
          if (entry.address != south_wr_addr || entry.segment != south_wr_data) begin
            report($sformatf("south write %h at %h, expected %h at %h", south_wr_data, south_wr_addr,
                             entry.segment, entry.address));
          end
          if (logging) begin
            write_log.push_back(cycle);
            if (entry.left) left_launch_log.push_back(cycle - 1);
            if (entry.index == 8) group_rate_start = cycle;
            if (entry.width == 64 && entry.index == 127) begin
              if (real'(cycle - group_rate_start) / 119.0 > write_rate) begin
                write_rate = real'(cycle - group_rate_start) / 119.0;
              end
            end
          end
        end
      end

      // South read channel
      if (read_held && reset_history[5:0] == '1) begin
        if (!south_rd_valid || {south_rd_addr, south_rd_tag} != read_held_request) begin
          report("south read request changed before its transfer");
        end
      end
      read_held = south_rd_valid && !south_rd_ready;
      read_held_request = {south_rd_addr, south_rd_tag};
      if (south_rd_valid && south_rd_ready && !outputs_quiet) begin
        if (cycle > reset_edge + RESET_PIPELINE && cycle < release_edge + DRAIN_CYCLES) begin
          report($sformatf("south read issued %0d cycles after the core reset ended, inside the drain window",
                           cycle - release_edge));
        end
        if (cycle > reset_edge + RESET_PIPELINE && first_south_read < 0) first_south_read = cycle;
        if (south_count == accept_count) begin
          report($sformatf("south read of %h with no north read", south_rd_addr));
        end else begin
          serial = south_count % RING;
          if (south_rd_addr != read_address[serial]) begin
            report($sformatf("south read of %h, north read was of %h", south_rd_addr, read_address[serial]));
          end
          if (next_slot >= 0 && south_rd_tag != 7'(next_slot)) begin
            report($sformatf("south read took slot %0d, next in order is %0d", south_rd_tag, next_slot));
          end
          for (int other = response_count; other < south_count; other++) begin
            if (!read_returned[other % RING] && read_slot[other % RING] == south_rd_tag) begin
              report($sformatf("slot %0d reused while its read is outstanding", south_rd_tag));
            end
          end
          next_slot = (int'(south_rd_tag) + 1) % 128;
          read_slot[serial] = south_rd_tag;
          read_issue_cycle[serial] = cycle;
          read_returned[serial] = 1'b0;
          south_count++;
        end
      end

      // North responses
      if (north_rsp_valid && !outputs_quiet) begin
        if (response_count == accept_count) begin
          report($sformatf("response with tag %0d and no read outstanding", north_rsp_tag));
        end else begin
          serial = response_count % RING;
          if (response_count >= south_count || !read_returned[serial]) begin
            report($sformatf("response for tag %0d before its segment returned", read_tag[serial]));
          end else begin
            expected_block = '0;
            if (block_of_segment.exists(read_segment[serial])) expected_block = block_of_segment[read_segment[serial]];
            if (!block_of_segment.exists(read_segment[serial])) begin
              report($sformatf("no decoded block known for segment %h", read_segment[serial]));
            end else if (north_rsp_tag != read_tag[serial] || north_rsp_data != expected_block) begin
              report($sformatf("response tag %0d data %h, expected tag %0d data %h (address %h segment %h)",
                               north_rsp_tag, north_rsp_data, read_tag[serial], expected_block,
                               read_address[serial], read_segment[serial]));
            end
            if (latency_logging && int'(cycle - 1 - read_capture_cycle[serial]) > read_latency) begin
              read_latency = int'(cycle - 1 - read_capture_cycle[serial]);
            end
          end
          if (logging) begin
            response_log.push_back(cycle);
            response_launch_log.push_back(cycle - 1);
          end
          response_count++;
        end
      end
    end

    // North write requester
    write_take = write_offered && north_wr_ready;
    if (write_take) begin
      frame_beat(north_wr_first, north_wr_last, north_wr_addr, north_wr_data);
      write_offered = 1'b0;
    end
    if (write_stream && beat_queue.size() == 0) queue_vector_group(full_group);
    if (!write_offered && beat_queue.size() > 0 && $urandom_range(99) >= write_gap_percent) begin
      beat = beat_queue.pop_front();
      write_offered = 1'b1;
      north_wr_first <= beat[97];
      north_wr_last <= beat[96];
      north_wr_addr <= beat[95:64];
      north_wr_data <= beat[63:0];
    end
    north_wr_valid <= write_offered;

    // North read requester
    read_take = read_offered && north_rd_ready;
    if (read_take) begin
      serial = accept_count % RING;
      read_address[serial] = north_rd_addr;
      read_tag[serial] = north_rd_tag;
      read_returned[serial] = 1'b0;
      accept_count++;
      read_offered = 1'b0;
    end
    if (read_stream && read_queue.size() == 0) begin
      for (int i = 0; i < 16; i++) begin
        read_queue.push_back(vector_addresses[read_stream_position]);
        read_stream_position = (read_stream_position + 1) % vector_addresses.size();
      end
    end
    if (!read_offered && read_queue.size() > 0 && $urandom_range(99) >= read_gap_percent) begin
      read_offered = 1'b1;
      north_rd_addr <= read_queue.pop_front();
      north_rd_tag <= next_tag;
      next_tag = next_tag + 8'd1;
    end
    north_rd_valid <= read_offered;

    // South ready for the next edge
    if (burst_left <= 0) begin
      burst_open = !burst_open;
      burst_left = burst_open ? $urandom_range(8, 1) : $urandom_range(south_write_percent, 1);
    end
    burst_left--;
    case (south_write_mode)
      "always": south_wr_ready <= 1'b1;
      "alternate": south_wr_ready <= !(south_wr_valid && south_wr_ready);
      "random": south_wr_ready <= $urandom_range(99) < south_write_percent;
      "bursts": south_wr_ready <= burst_open;
      default: south_wr_ready <= 1'b0;
    endcase
    case (south_read_mode)
      "always": south_rd_ready <= 1'b1;
      "random": south_rd_ready <= $urandom_range(99) < south_read_percent;
      default: south_rd_ready <= 1'b0;
    endcase

    // Returns, kept clear of the edges of a core reset so that drop counts are exact
    south_ret_valid <= 1'b0;
    if (checking && !return_pause && reset_history == '1) begin
      if (injected_returns.size() > 0) begin
        reply = injected_returns.pop_front();
        south_ret_valid <= 1'b1;
        south_ret_tag <= reply.slot;
        south_ret_data <= reply.data;
        counter_total[DROPPED_RETURNS]++;
      end else if (old_returns.size() > 0) begin
        reply = old_returns.pop_front();
        south_ret_valid <= 1'b1;
        south_ret_tag <= reply.slot;
        south_ret_data <= ~memory_word(reply.address);
        counter_total[DROPPED_RETURNS]++;
      end else begin
        serial = pick_return();
        if (serial >= 0) begin
          read_returned[serial % RING] = 1'b1;
          read_segment[serial % RING] = memory_word(read_address[serial % RING]);
          read_capture_cycle[serial % RING] = cycle + 1;
          south_ret_valid <= 1'b1;
          south_ret_tag <= read_slot[serial % RING];
          south_ret_data <= read_segment[serial % RING];
        end
      end
    end

    idle = beat_queue.size() == 0 && !write_offered && read_queue.size() == 0 && !read_offered
           && !write_stream && !read_stream && expected_writes.size() == 0 && response_count == accept_count
           && old_returns.size() == 0 && injected_returns.size() == 0;
  end

endmodule
