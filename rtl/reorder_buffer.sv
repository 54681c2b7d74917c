// Reorder memory for read returns. Returns are written at their slot, and the
// head slot is read once it is valid, so segments leave in request order, one
// a cycle. A return for the head slot skips the memory by taking that cycle's
// read turn instead, and lands in the read-data stage exactly where the memory
// read would have, so at most one segment enters the decoder per cycle.
module reorder_buffer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        hold,

  input  logic        return_write,
  input  logic [6:0]  return_slot,
  input  logic [63:0] return_data,

  input  logic [6:0]  head_slot,
  input  logic        head_valid,
  input  logic        head_return,
  input  logic [7:0]  head_tag,
  output logic        head_release,

  output logic        segment_valid,
  output logic [63:0] segment,
  output logic [7:0]  segment_tag
);

  logic        read_turn;
  logic        bypass_turn;
  logic [63:0] memory_data;
  logic [63:0] bypass_data;
  logic        entry_valid;
  logic        entry_bypass;
  logic [7:0]  entry_tag;

  // Read turn
  assign read_turn = head_valid & !hold;
  assign bypass_turn = head_return & !hold;
  assign head_release = read_turn | bypass_turn;

  sram_128x64_2p u_memory (
    .clock         (clock),
    .write_enable  (return_write & !bypass_turn),
    .write_address (return_slot),
    .write_data    (return_data),
    .read_enable   (read_turn),
    .read_address  (head_slot),
    .read_data     (memory_data)
  );

  // Bypass register stands in for the memory's read register
  always_ff @(posedge clock) begin
    bypass_data <= return_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
      entry_bypass <= 1'b0;
    end else begin
      entry_valid <= head_release;
      entry_bypass <= bypass_turn;
    end
  end

  always_ff @(posedge clock) begin
    entry_tag <= head_tag;
  end

  // Read-data stage
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      segment_valid <= 1'b0;
    end else begin
      segment_valid <= entry_valid;
    end
  end

  always_ff @(posedge clock) begin
    segment <= entry_bypass ? bypass_data : memory_data;
    segment_tag <= entry_tag;
  end

  // Entry checks
  always_ff @(posedge clock) begin
    if (reset_n) begin
      one_entry_per_cycle: assert (!(read_turn && bypass_turn));
      bypass_of_head_only: assert (!bypass_turn || (return_write && return_slot == head_slot));
    end
  end

endmodule
