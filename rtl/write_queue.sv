// Queue of segments and their addresses to the south write channel. A block
// pair takes its two entries when its first line-buffer read starts, and the
// pair's addresses are written then, so the entries between the allocation and
// fill pointers are the blocks in flight. The line buffer may start a pair only
// while at least two entries are unallocated, so the pipeline never stalls and
// no segment is lost, however long the channel holds ready low.
module write_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        pair_start,
  input  logic [31:0] left_address,
  input  logic [31:0] right_address,
  output logic        pair_allowed,

  input  logic        segment_valid,
  input  logic [63:0] segment,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [95:0] out_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [INDEX_BITS:0]   allocate_pointer;
  logic [INDEX_BITS:0]   fill_pointer;
  logic [INDEX_BITS:0]   head_pointer;
  logic [INDEX_BITS:0]   allocated;
  logic                  pop;

  logic [31:0]           entry_address [DEPTH];
  logic [63:0]           entry_segment [DEPTH];

  // Pointers
  assign pop = out_valid & out_ready;
  assign allocated = allocate_pointer - head_pointer;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      allocate_pointer <= '0;
      fill_pointer <= '0;
      head_pointer <= '0;
      pair_allowed <= 1'b0;
    end else begin
      if (pair_start) begin
        allocate_pointer <= allocate_pointer + (INDEX_BITS + 1)'(2);
      end
      if (segment_valid) begin
        fill_pointer <= fill_pointer + (INDEX_BITS + 1)'(1);
      end
      if (pop) begin
        head_pointer <= head_pointer + (INDEX_BITS + 1)'(1);
      end
      // Cleared for the cycle after a start, until the pointer shows it
      pair_allowed <= !pair_start && (allocated <= (INDEX_BITS + 1)'(DEPTH - 2));
    end
  end

  // Entry storage, addresses at allocation and segments in pipeline order
  for (genvar pair = 0; pair < DEPTH / 2; pair++) begin : g_pair
    logic        address_clock;
    logic [31:0] left_q;
    logic [31:0] right_q;

    clock_gate u_address_gate (
      .clock       (clock),
      .enable      ((pair_start && allocate_pointer[INDEX_BITS-1:0] == INDEX_BITS'(2 * pair)) || !reset_n),
      .test_enable (test_enable),
      .gated_clock (address_clock)
    );

    always_ff @(posedge address_clock) begin
      left_q <= left_address;
      right_q <= right_address;
    end

    assign entry_address[2 * pair] = left_q;
    assign entry_address[2 * pair + 1] = right_q;
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        segment_clock;
    logic [63:0] segment_q;

    clock_gate u_segment_gate (
      .clock       (clock),
      .enable      ((segment_valid && fill_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry)) || !reset_n),
      .test_enable (test_enable),
      .gated_clock (segment_clock)
    );

    always_ff @(posedge segment_clock) begin
      segment_q <= segment;
    end

    assign entry_segment[entry] = segment_q;
  end

  // Head
  assign out_valid = fill_pointer != head_pointer;
  assign out_data = {entry_address[head_pointer[INDEX_BITS-1:0]], entry_segment[head_pointer[INDEX_BITS-1:0]]};

endmodule
