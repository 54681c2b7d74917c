// Ping-pong line buffer for the write path. One half fills with the four rows
// of a stripe group while the other is read out column by column, rows 0 to 3
// of a column on four consecutive cycles, which gives two adjacent blocks.
// Framing comes only from the first and last flags of the beats. A pair starts
// only while hold is low and the write queue allows it, and its four reads
// then always complete.
module line_buffer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        hold,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic [31:0] beat_address,
  input  logic        beat_first,
  input  logic        beat_last,

  output logic        address_error,
  output logic        dropped_beat,

  input  logic        pair_allowed,
  output logic        pair_start,
  output logic [31:0] left_address,
  output logic [31:0] right_address,

  output logic [63:0] word,
  output logic        word_last
);

  logic        ready_q;
  logic        fill_half;
  logic        group_open;
  logic [1:0]  fill_row;
  logic [5:0]  fill_column;
  logic [8:0]  expected_low;
  logic [31:0] base_address [2];
  logic [23:0] base_high_next [2];
  logic [5:0]  last_column [2];
  logic [1:0]  full;

  logic        take;
  logic        keep;
  logic        at_last_column;
  logic        row_end;
  logic        group_complete;
  logic        fill_half_next;
  logic        releasing;

  logic        check_valid_q;
  logic [31:0] check_address_q;
  logic [8:0]  check_low_q;
  logic        check_half_q;
  logic        check_flag_q;
  logic [31:0] expected_address;

  logic        write_valid_q;
  logic        write_complete_q;
  logic        write_half_q;
  logic [7:0]  write_word_q;
  logic [63:0] write_data_q;

  logic        read_half;
  logic [1:0]  read_row;
  logic [5:0]  read_column;
  logic [8:0]  left_low;
  logic [8:0]  right_low;
  logic        read_issue;
  logic        half_done;
  logic        read_source_q;
  logic        read_last_q;

  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [7:0]  sram_address [2];
  logic [63:0] sram_read_data [2];

  // Beat classification
  assign beat_ready = ready_q & reset_n;
  assign take = beat_valid & beat_ready;
  assign keep = take & (beat_first | group_open);
  assign at_last_column = fill_column == last_column[fill_half];

  always_comb begin
    if (beat_first) begin
      row_end = beat_last;
    end else if (fill_row == 2'd0) begin
      row_end = beat_last | (fill_column == 6'd63);
    end else begin
      row_end = at_last_column;
    end
  end

  assign group_complete = take & !beat_first & group_open & (fill_row == 2'd3) & at_last_column;
  assign fill_half_next = fill_half ^ group_complete;
  assign dropped_beat = take & !beat_first & !group_open;

  // Address and last-flag check, one cycle after the beat
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= take & !beat_first & group_open;
    end
  end

  always_ff @(posedge clock) begin
    check_address_q <= beat_address;
    check_low_q <= expected_low;
    check_half_q <= fill_half;
    check_flag_q <= (fill_row != 2'd0) & (beat_last != at_last_column);
  end

  // The offset 2c is at most 126, so the upper 24 bits are the base's or one more
  assign expected_address = {check_low_q[8] ? base_high_next[check_half_q] : base_address[check_half_q][31:8],
                             check_low_q[7:0]};
  assign address_error = check_valid_q & ((check_address_q != expected_address) | check_flag_q);

  // The fill may resume one edge before the half's last read, because its
  // write is registered and lands one edge after that read
  assign releasing = full[read_half] & read_row[1] & (read_column == last_column[read_half]);

  // Fill state
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      fill_half <= 1'b0;
      group_open <= 1'b0;
      fill_row <= 2'd0;
      fill_column <= 6'd0;
    end else begin
      ready_q <= !full[fill_half_next] | (releasing & (read_half == fill_half_next));
      fill_half <= fill_half_next;
      if (take && beat_first) begin
        group_open <= 1'b1;
        fill_row <= beat_last ? 2'd1 : 2'd0;
        fill_column <= beat_last ? 6'd0 : 6'd1;
      end else if (take && group_open) begin
        if (row_end) begin
          group_open <= fill_row != 2'd3;
          fill_row <= fill_row + 2'd1;
          fill_column <= 6'd0;
        end else begin
          fill_column <= fill_column + 6'd1;
        end
      end
    end
  end

  // Group base, width and next beat address
  always_ff @(posedge clock) begin
    if (take && beat_first) begin
      base_address[fill_half] <= beat_address;
      expected_low <= {1'b0, beat_address[7:0]} + (beat_last ? 9'd0 : 9'd2);
      if (beat_last) begin
        last_column[fill_half] <= 6'd0;
      end
    end else if (take && group_open) begin
      if (row_end) begin
        expected_low <= {1'b0, base_address[fill_half][7:0]};
        if (fill_row == 2'd0) begin
          last_column[fill_half] <= fill_column;
        end
      end else begin
        expected_low <= expected_low + 9'd2;
      end
    end
  end

  // Upper base bits plus one, a cycle after the base
  always_ff @(posedge clock) begin
    for (int half = 0; half < 2; half++) begin
      base_high_next[half] <= base_address[half][31:8] + 24'd1;
    end
  end

  // Registered SRAM write
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_valid_q <= 1'b0;
      write_complete_q <= 1'b0;
    end else begin
      write_valid_q <= keep;
      write_complete_q <= group_complete;
    end
  end

  always_ff @(posedge clock) begin
    write_half_q <= fill_half;
    write_word_q <= beat_first ? 8'd0 : {fill_row, fill_column};
    write_data_q <= beat_data;
  end

  // A half is full from its last write until its last pair's row 3 read
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      full <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (write_valid_q && write_complete_q && write_half_q == 1'(half)) begin
          full[half] <= 1'b1;
        end else if (half_done && read_half == 1'(half)) begin
          full[half] <= 1'b0;
        end
      end
    end
  end

  // Reader
  assign pair_start = (read_row == 2'd0) & full[read_half] & !hold & pair_allowed;
  assign read_issue = pair_start | (read_row != 2'd0);
  assign half_done = read_issue & (read_row == 2'd3) & (read_column == last_column[read_half]);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_half <= 1'b0;
      read_row <= 2'd0;
      read_column <= 6'd0;
    end else if (read_issue) begin
      read_row <= read_row + 2'd1;
      if (half_done) begin
        read_half <= !read_half;
        read_column <= 6'd0;
      end else if (read_row == 2'd3) begin
        read_column <= read_column + 6'd1;
      end
    end
  end

  // Pair addresses, base + 2c and base + 2c + 1
  assign left_low = {1'b0, base_address[read_half][7:0]} + {2'b00, read_column, 1'b0};
  assign right_low = {1'b0, base_address[read_half][7:0]} + {2'b00, read_column, 1'b1};
  assign left_address = {left_low[8] ? base_high_next[read_half] : base_address[read_half][31:8],
                         left_low[7:0]};
  assign right_address = {right_low[8] ? base_high_next[read_half] : base_address[read_half][31:8],
                          right_low[7:0]};

  // Memories
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic write_here;
    logic read_here;

    assign write_here = write_valid_q & (write_half_q == half);
    assign read_here = read_issue & (read_half == half);
    assign sram_enable[half] = write_here | read_here;
    assign sram_write[half] = write_here;
    assign sram_address[half] = write_here ? write_word_q : {read_row, read_column};

    sram_256x64 u_sram (
      .clock      (clock),
      .enable     (sram_enable[half]),
      .write      (sram_write[half]),
      .address    (sram_address[half]),
      .write_data (write_data_q),
      .read_data  (sram_read_data[half])
    );

    always_ff @(posedge clock) begin
      if (reset_n) begin
        one_access_per_half: assert (!(write_here && read_here));
      end
    end
  end

  // Read data stage
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_last_q <= 1'b0;
      word_last <= 1'b0;
    end else begin
      read_last_q <= read_issue & (read_row == 2'd3);
      word_last <= read_last_q;
    end
  end

  always_ff @(posedge clock) begin
    read_source_q <= read_half;
    word <= sram_read_data[read_source_q];
  end

endmodule
