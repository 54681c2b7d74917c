// Reorder slot bookkeeping for north reads. Every accepted north read takes
// the tail slot, keeps its north tag there and goes south with the slot as
// its tag. A return is written only to a slot that is outstanding and not yet
// valid, so a stray return can never overwrite live data, and the head slot is
// handed to the reorder buffer in allocation order. For 256 cycles after a
// core reset no read is accepted and every return is dropped, because the
// channel controller may still return reads issued before the reset.
module read_tracker (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        north_rd_valid,
  output logic        north_rd_ready,
  input  logic [31:0] north_rd_addr,
  input  logic [7:0]  north_rd_tag,

  output logic        south_rd_valid,
  input  logic        south_rd_ready,
  output logic [31:0] south_rd_addr,
  output logic [6:0]  south_rd_tag,

  input  logic        south_ret_valid,
  input  logic [6:0]  south_ret_tag,
  output logic        return_write,
  output logic        return_dropped,

  output logic [6:0]  head_slot,
  output logic        head_valid,
  output logic        head_return,
  output logic [7:0]  head_tag,
  input  logic        head_release,

  output logic        read_open
);

  localparam int SLOTS = 128;
  localparam int DRAIN_CYCLES = 256;

  logic [SLOTS-1:0] outstanding;
  logic [SLOTS-1:0] slot_valid;
  logic [7:0]       slot_tag [SLOTS];
  logic [6:0]       tail;
  logic             tail_free;
  logic [7:0]       drain_count;
  logic             allocate;
  logic [SLOTS-1:0] return_select;
  logic [SLOTS-1:0] release_select;
  logic [SLOTS-1:0] head_select;
  logic [SLOTS-1:0] next_select;
  logic             head_outstanding;

  // Drain window
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      drain_count <= '0;
      read_open <= 1'b0;
    end else if (!read_open) begin
      drain_count <= drain_count + 8'd1;
      read_open <= (drain_count == 8'(DRAIN_CYCLES - 1));
    end
  end

  // Allocation at the tail
  assign north_rd_ready = read_open & tail_free & south_rd_ready & reset_n;
  assign south_rd_valid = north_rd_valid & read_open & tail_free;
  assign south_rd_addr = north_rd_addr;
  assign south_rd_tag = tail;
  assign allocate = south_rd_valid & south_rd_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tail <= '0;
    end else if (allocate) begin
      tail <= tail + 7'd1;
    end
  end

  // A slot released in this cycle shows as free one cycle late, which only
  // matters when all 128 slots are in use. In exchange tail_free is a flop.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tail_free <= 1'b1;
    end else if (allocate) begin
      tail_free <= !outstanding[tail + 7'd1];
    end else begin
      tail_free <= !outstanding[tail];
    end
  end

  always_ff @(posedge clock) begin
    if (allocate) begin
      slot_tag[tail] <= north_rd_tag;
    end
  end

  // Return screening. The tag is decoded by comparison, not by a shift, so an
  // unknown tag beside a low valid stays harmless in a four-state simulation.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      return_select[slot] = south_ret_valid & read_open & (south_ret_tag == 7'(slot)) & outstanding[slot];
    end
  end

  assign return_write = |(return_select & ~slot_valid);
  assign return_dropped = south_ret_valid & !return_write;

  // Slot state, where a release wins over a bypassed return
  assign release_select = head_select & {SLOTS{head_release}};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      outstanding <= '0;
      slot_valid <= '0;
    end else begin
      outstanding <= (outstanding | (SLOTS'(allocate) << tail)) & ~release_select;
      slot_valid <= (slot_valid | return_select) & ~release_select;
    end
  end

  // Head pointer, binary for the memory address and one-hot for the lookups
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_slot <= '0;
      head_select <= SLOTS'(1);
    end else if (head_release) begin
      head_slot <= head_slot + 7'd1;
      head_select <= next_select;
    end
  end

  assign next_select = {head_select[SLOTS-2:0], head_select[SLOTS-1]};

  // The head's valid and outstanding bits are looked up one cycle ahead, so
  // the read turn and the bypass start from flops. A slot allocated in this
  // cycle shows as outstanding one cycle late, long before its return.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_outstanding <= 1'b0;
    end else if (head_release) begin
      head_valid <= |((slot_valid | return_select) & next_select);
      head_outstanding <= |(outstanding & next_select);
    end else begin
      head_valid <= |((slot_valid | return_select) & head_select);
      head_outstanding <= |(outstanding & head_select);
    end
  end

  always_comb begin
    head_tag = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_tag = head_tag | (slot_tag[slot] & {8{head_select[slot]}});
    end
  end

  // A return for the head, tested against flops to keep the bypass short
  assign head_return = south_ret_valid & read_open & (south_ret_tag == head_slot) & head_outstanding & !head_valid;

  // Head lookahead checks
  always_ff @(posedge clock) begin
    if (reset_n) begin
      head_valid_exact: assert (head_valid == slot_valid[head_slot]);
      head_outstanding_safe: assert (!head_outstanding || outstanding[head_slot]);
      head_select_matches: assert (head_select == (SLOTS'(1) << head_slot));
      release_in_order: assert (!head_release || outstanding[head_slot]);
    end
  end

endmodule
