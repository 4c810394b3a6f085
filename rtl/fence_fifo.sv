// =============================================================================
// fence_fifo.sv
// Ordering fence FIFO with sticky retire compares
// =============================================================================

module fence_fifo #(
  parameter int DEPTH         = 16,
  parameter int SEQUENCE_BITS = 6,
  parameter int COUNT_BITS    = 7,
  parameter bit USE_COUNT     = 1'b1
) (
  input  logic                     clk,
  input  logic                     reset_n,

  // new fence
  input  logic                     push,
  input  logic [SEQUENCE_BITS-1:0] push_pointer,
  input  logic                     push_pointer_done,
  input  logic [COUNT_BITS-1:0]    push_count,
  input  logic                     push_count_done,
  output logic                     full,

  // progress as it will stand after this edge
  input  logic [SEQUENCE_BITS-1:0] tail_sequence_next,
  input  logic [COUNT_BITS-1:0]    departed_count_next,

  // oldest fence retires this cycle
  output logic                     retire
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][SEQUENCE_BITS-1:0] pointer;
  logic [DEPTH-1:0][COUNT_BITS-1:0]    count;
  logic [DEPTH-1:0]                    pointer_done;
  logic [DEPTH-1:0]                    count_done;
  logic [INDEX_BITS:0]                 write_pointer;
  logic [INDEX_BITS:0]                 read_pointer;
  logic [INDEX_BITS:0]                 write_pointer_next;
  logic [INDEX_BITS:0]                 read_pointer_next;
  logic [INDEX_BITS-1:0]               write_index;
  logic [INDEX_BITS-1:0]               read_index;
  logic                                empty;
  logic                                store;
  logic                                retire_now;
  logic                                retire_head;

  // ---------------------------------------------------------------------------
  // Sticky compares
  // ---------------------------------------------------------------------------

  // The tail and the departed count each step by at most one a cycle, so an
  // equality seen once and held is the same as "at or past", and a pointer
  // that the tail has lapped since cannot alias. Each entry compares the
  // values of the next cycle, so a done bit is current when it is read and
  // the retire path holds no comparator. The caller's done flags at push
  // must cover the current and the next value.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (store && write_index == INDEX_BITS'(i)) begin
        pointer[i]      <= push_pointer;
        pointer_done[i] <= push_pointer_done;
        count[i]        <= push_count;
        count_done[i]   <= push_count_done || !USE_COUNT;
      end else begin
        pointer_done[i] <= pointer_done[i] || (tail_sequence_next == pointer[i]);
        count_done[i]   <= count_done[i] || (departed_count_next == count[i]) || !USE_COUNT;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Order
  // ---------------------------------------------------------------------------

  // A fence that already holds when it arrives at an empty FIFO retires in
  // the cycle it is pushed and is never stored.
  // DEPTH is a power of two, so the pointers wrap on their own
  assign write_index = write_pointer[INDEX_BITS-1:0];
  assign read_index  = read_pointer[INDEX_BITS-1:0];
  assign empty       = write_pointer == read_pointer;
  assign retire_now  = push && empty && push_pointer_done && (!USE_COUNT || push_count_done);
  assign store       = push && !retire_now;
  assign retire_head = !empty && pointer_done[read_index] && count_done[read_index];
  assign retire      = retire_head || retire_now;

  assign write_pointer_next = store ? write_pointer + 1'b1 : write_pointer;
  assign read_pointer_next  = retire_head ? read_pointer + 1'b1 : read_pointer;

  // full from a flop, because it gates the take decision upstream
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      full          <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      full          <= (write_pointer_next[INDEX_BITS-1:0] == read_pointer_next[INDEX_BITS-1:0])
                    && (write_pointer_next[INDEX_BITS] != read_pointer_next[INDEX_BITS]);
    end
  end

  assert property (@(posedge clk) !reset_n || !push || !full);
  assert property (@(posedge clk) (DEPTH & (DEPTH - 1)) == 0);

endmodule
