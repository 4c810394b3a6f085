// =============================================================================
// write_tracker.sv
// Posted write tracker, freed in order on B
// =============================================================================

module write_tracker #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                                   clk,
  input  logic                                   reset_n,

  // allocation
  input  logic                                   allocate,
  input  logic [3:0]                             allocate_stream,
  input  logic                                   table_mark,
  output logic                                   full,
  output logic [$clog2(TRACKER_ENTRIES):0]       allocate_sequence,
  output logic [$clog2(TRACKER_ENTRIES):0]       tail_sequence,
  output logic [$clog2(TRACKER_ENTRIES):0]       tail_sequence_next,

  // write response
  input  logic                                   response_valid,
  input  logic [5:0]                             response_id,
  input  logic [1:0]                             response_status,
  output logic                                   axi_error,

  // stream records, done as they will stand after this edge
  output logic [15:0]                            stream_done,
  output logic [15:0][$clog2(TRACKER_ENTRIES):0] stream_wait
);

  // ---------------------------------------------------------------------------
  // Sequence numbers
  // ---------------------------------------------------------------------------

  // A sequence is the entry index with one wrap bit above it. The index
  // wraps at TRACKER_ENTRIES, so sizes that are not a power of two keep
  // 2 x TRACKER_ENTRIES distinct values and equality stays exact.
  localparam int INDEX_BITS    = $clog2(TRACKER_ENTRIES);
  localparam int SEQUENCE_BITS = INDEX_BITS + 1;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(TRACKER_ENTRIES - 1);

  function automatic logic [SEQUENCE_BITS-1:0] next_sequence(logic [SEQUENCE_BITS-1:0] sequence_in);
    logic [SEQUENCE_BITS-1:0] result;
    if (sequence_in[INDEX_BITS-1:0] == LAST_INDEX) begin
      result = {~sequence_in[INDEX_BITS], {INDEX_BITS{1'b0}}};
    end else begin
      result = sequence_in + 1'b1;
    end
    return result;
  endfunction

  logic [SEQUENCE_BITS-1:0] alloc_pointer;
  logic [SEQUENCE_BITS-1:0] alloc_pointer_ahead;
  logic [SEQUENCE_BITS-1:0] tail_pointer;
  logic [SEQUENCE_BITS-1:0] tail_pointer_ahead;
  logic [SEQUENCE_BITS-1:0] alloc_pointer_next;
  logic [SEQUENCE_BITS-1:0] tail_pointer_next;
  logic                     empty;
  logic                     free;

  assign empty = alloc_pointer == tail_pointer;
  assign full  = (alloc_pointer[INDEX_BITS-1:0] == tail_pointer[INDEX_BITS-1:0])
               && (alloc_pointer[INDEX_BITS] != tail_pointer[INDEX_BITS]);
  assign free  = response_valid && !empty;

  // Both next pointers are one mux away, because the fence compares and
  // the stream records hang on them.
  assign alloc_pointer_next = allocate ? alloc_pointer_ahead : alloc_pointer;
  assign tail_pointer_next  = free ? tail_pointer_ahead : tail_pointer;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_pointer       <= '0;
      alloc_pointer_ahead <= SEQUENCE_BITS'(1);
      tail_pointer        <= '0;
      tail_pointer_ahead  <= SEQUENCE_BITS'(1);
      axi_error           <= 1'b0;
    end else begin
      alloc_pointer <= alloc_pointer_next;
      tail_pointer  <= tail_pointer_next;
      if (allocate) begin
        alloc_pointer_ahead <= next_sequence(alloc_pointer_ahead);
      end
      if (free) begin
        tail_pointer_ahead <= next_sequence(tail_pointer_ahead);
      end
      axi_error     <= response_valid && (response_status != 2'b00);
    end
  end

  assign allocate_sequence  = alloc_pointer;
  assign tail_sequence      = tail_pointer;
  assign tail_sequence_next = tail_pointer_next;

  // ---------------------------------------------------------------------------
  // Stream records
  // ---------------------------------------------------------------------------

  logic [15:0] stream_busy;
  logic [15:0] stream_reached;

  // Entries free in allocation order, so the writes of a stream that are
  // still busy are exactly those up to its youngest one. Each stream keeps
  // the sequence after that write, and is clear once the tail reaches it.
  // A table marker raises every stream to the allocation pointer.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_busy <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (allocate && allocate_stream == 4'(s)) begin
          stream_busy[s] <= 1'b1;
        end else if (table_mark) begin
          stream_busy[s] <= alloc_pointer != tail_pointer_next;
        end else if (stream_reached[s]) begin
          stream_busy[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (allocate && allocate_stream == 4'(s)) begin
        stream_wait[s] <= alloc_pointer_ahead;
      end else if (table_mark) begin
        stream_wait[s] <= alloc_pointer;
      end
    end
  end

  // Every stream is compared here, so the mailbox fence selects one done
  // bit by its stream rather than comparing after the select. That keeps
  // its release short enough to reach mbx_port's output register.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      stream_reached[s] = tail_pointer_next == stream_wait[s];
    end
  end

  assign stream_done = ~stream_busy | stream_reached;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) !reset_n || !allocate || !full);
  assert property (@(posedge clk) !reset_n || !response_valid || !empty);
  assert property (@(posedge clk) !reset_n || !response_valid || (response_id == 6'd0));
  assert property (@(posedge clk) !reset_n || !(allocate && table_mark));

endmodule
