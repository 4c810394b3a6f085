// =============================================================================
// order_point.sv
// Posted queue ordering, AW and W issue, fences
// =============================================================================

module order_point
  import pcie_rp_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // posted header queue
  input  logic                   phdr_read_valid,
  input  logic [HEADER_BITS-1:0] phdr_read_data,
  input  logic [HEADER_WORDS-1:0] phdr_read_uncorrectable,
  output logic                   phdr_read_ready,

  // posted data queue
  input  logic                   pdata_read_valid,
  input  logic [DATA_BITS-1:0]   pdata_read_data,
  input  logic [DATA_WORDS-1:0]  pdata_read_uncorrectable,
  output logic                   pdata_read_ready,

  // write address
  output logic                   aw_valid,
  input  logic                   aw_ready,
  output logic [63:0]            aw_address,
  output logic [7:0]             aw_length,

  // write data
  output logic                   w_valid,
  input  logic                   w_ready,
  output logic [255:0]           w_data,
  output logic [31:0]            w_strobe,
  output logic                   w_last,

  // write response
  input  logic                   b_valid,
  input  logic [5:0]             b_id,
  input  logic [1:0]             b_response,

  // mailbox messages gone from the port
  input  logic                   mailbox_departed,

  // releases
  output logic                   read_release,
  output logic                   completion_release,
  output logic                   mailbox_release,

  // credit, counters and status
  output logic                   credit_posted_return,
  output logic                   count_axi_error,
  output logic                   status_header_drop,
  output logic                   status_data_uncorrectable,
  output logic                   status_fatal
);

  localparam int SEQUENCE_BITS = $clog2(TRACKER_ENTRIES) + 1;
  localparam int COUNT_BITS    = 7;

  // Each fence FIFO holds every marker that the receive credits of its
  // class allow (32 non-posted, 16 completion, 14 posted), so in normal
  // operation a full FIFO never stalls the posted queue.
  localparam int READ_FENCES       = 32;
  localparam int COMPLETION_FENCES = 16;
  localparam int MAILBOX_FENCES    = 16;

  // ===========================================================================
  // Header input stage
  // ===========================================================================

  // kinds decoded on the way in, so the take decision starts from flops
  typedef struct packed {
    logic        issue_write;
    logic        has_data;
    logic        is_write;
    logic        is_read;
    logic        is_completion;
    logic        is_mailbox;
    logic        is_table;
    logic [3:0]  beats;
    logic [3:0]  stream;
    logic        damaged;   // some word uncorrectable, body not trusted
    logic        fatal;     // both control copies uncorrectable
    logic [58:0] address;
  } header_entry_t;

  header_control_t header_control_copy;
  posted_body_t    header_body_in;
  header_entry_t   header_in;
  header_entry_t   header_slot [2];
  logic [1:0]      header_used;
  logic            header_write_index;
  logic            header_read_index;
  logic            header_push;
  logic            header_pop;
  logic            header_valid;
  header_entry_t   header;

  // copy of word 1 when word 0 is bad
  assign header_control_copy = header_control(phdr_read_data, phdr_read_uncorrectable[0]);
  assign header_body_in      = posted_body_t'(header_body(phdr_read_data));

  // a damaged write only drains its beats
  assign header_in.issue_write   = (header_control_copy.kind == PH_WRITE)
                                && !(|phdr_read_uncorrectable)
                                && (header_control_copy.beats != 4'd0);
  assign header_in.has_data      = (header_control_copy.kind == PH_WRITE) || (header_control_copy.kind == PH_DRAIN);
  assign header_in.is_write      = header_control_copy.kind == PH_WRITE;
  assign header_in.is_read       = header_control_copy.kind == PH_READ;
  assign header_in.is_completion = header_control_copy.kind == PH_CPL;
  assign header_in.is_mailbox    = header_control_copy.kind == PH_MBX;
  assign header_in.is_table      = header_control_copy.kind == PH_TABLE;
  assign header_in.beats         = header_control_copy.beats;
  assign header_in.stream        = header_control_copy.stream;
  assign header_in.damaged       = |phdr_read_uncorrectable;
  assign header_in.fatal         = phdr_read_uncorrectable[0] && phdr_read_uncorrectable[1];
  assign header_in.address       = header_body_in.address;

  assign header_push  = phdr_read_valid && phdr_read_ready;
  assign header_valid = header_used != 2'd0;
  assign header       = header_slot[header_read_index];

  // one clock gate per slot
  for (genvar slot = 0; slot < 2; slot++) begin : g_header
    logic          slot_write;
    logic          slot_clock;
    header_entry_t slot_entry;

    assign slot_write = header_push && header_write_index == 1'(slot);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_entry <= header_in;
    end

    assign header_slot[slot] = slot_entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_used        <= 2'd0;
      header_write_index <= 1'b0;
      header_read_index  <= 1'b0;
      phdr_read_ready    <= 1'b0;
    end else begin
      header_used        <= header_used + 2'(header_push) - 2'(header_pop);
      header_write_index <= header_write_index ^ header_push;
      header_read_index  <= header_read_index ^ header_pop;
      phdr_read_ready    <= (header_used + 2'(header_push) - 2'(header_pop)) != 2'd2;
    end
  end

  // ===========================================================================
  // Tracker and progress counters
  // ===========================================================================

  logic                                tracker_full;
  logic [SEQUENCE_BITS-1:0]            allocate_sequence;
  logic [SEQUENCE_BITS-1:0]            tail_sequence;
  logic [SEQUENCE_BITS-1:0]            tail_sequence_next;
  logic [COUNT_BITS-1:0]               mailbox_gone_next;
  logic                                write_done;
  logic                                mailbox_done;
  logic                                stream_done;
  logic [15:0]                         stream_done_all;
  logic [15:0][SEQUENCE_BITS-1:0]      stream_wait;
  logic                                allocate;
  logic                                table_mark;
  logic [COUNT_BITS-1:0]               mailbox_taken;
  logic [COUNT_BITS-1:0]               mailbox_gone;

  write_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                (clk),
    .reset_n            (reset_n),
    .allocate           (allocate),
    .allocate_stream    (header.stream),
    .table_mark         (table_mark),
    .full               (tracker_full),
    .allocate_sequence  (allocate_sequence),
    .tail_sequence      (tail_sequence),
    .tail_sequence_next (tail_sequence_next),
    .response_valid     (b_valid),
    .response_id        (b_id),
    .response_status    (b_response),
    .axi_error          (count_axi_error),
    .stream_done        (stream_done_all),
    .stream_wait        (stream_wait)
  );

  // ===========================================================================
  // Take the head entry
  // ===========================================================================

  logic is_write;
  logic is_read;
  logic is_completion;
  logic is_mailbox;
  logic is_table;
  logic issue_write;
  logic has_data;
  logic stopped;
  logic can_take;
  logic take;

  logic descriptor_full;
  logic read_fence_full;
  logic completion_fence_full;
  logic mailbox_fence_full;
  logic mailbox_fence_retire;
  logic read_fence_retire;
  logic completion_fence_retire;

  assign is_write      = header.is_write;
  assign is_read       = header.is_read;
  assign is_completion = header.is_completion;
  assign is_mailbox    = header.is_mailbox;
  assign is_table      = header.is_table;
  assign issue_write   = header.issue_write;
  assign has_data      = header.has_data;

  always_comb begin
    can_take = 1'b1;
    if (stopped || header.fatal) begin
      can_take = 1'b0;
    end else if (issue_write) begin
      can_take = !tracker_full && !descriptor_full;
    end else if (has_data) begin
      can_take = !descriptor_full;
    end else if (is_read) begin
      can_take = !read_fence_full;
    end else if (is_completion) begin
      can_take = !completion_fence_full;
    end else if (is_mailbox) begin
      can_take = !mailbox_fence_full;
    end
  end

  // AW valid never waits on AW ready
  assign aw_valid   = header_valid && issue_write && can_take;
  assign aw_address = {header.address, 5'b0};
  assign aw_length  = {4'd0, header.beats - 4'd1};

  assign take       = header_valid && can_take && (!issue_write || aw_ready);
  assign header_pop = take;
  assign allocate   = take && issue_write;
  assign table_mark = take && is_table;

  // both control copies lost: stop for good
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stopped <= 1'b0;
    end else if (header_valid && header.fatal) begin
      stopped <= 1'b1;
    end
  end

  assign status_fatal = stopped;

  // ===========================================================================
  // Fences
  // ===========================================================================

  assign mailbox_gone_next = mailbox_gone + COUNT_BITS'(mailbox_departed);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mailbox_taken <= '0;
      mailbox_gone  <= '0;
    end else begin
      if (take && is_mailbox) begin
        mailbox_taken <= mailbox_taken + 1'b1;
      end
      mailbox_gone <= mailbox_gone_next;
    end
  end

  // fence conditions that already hold, now or after this edge
  assign write_done   = (allocate_sequence == tail_sequence) || (allocate_sequence == tail_sequence_next);
  assign mailbox_done = (mailbox_taken == mailbox_gone) || (mailbox_taken == mailbox_gone_next);
  assign stream_done  = stream_done_all[header.stream];

  fence_fifo #(
    .DEPTH         (READ_FENCES),
    .SEQUENCE_BITS (SEQUENCE_BITS),
    .COUNT_BITS    (COUNT_BITS),
    .USE_COUNT     (1'b1)
  ) u_read_fences (
    .clk                 (clk),
    .reset_n             (reset_n),
    .push                (take && is_read),
    .push_pointer        (allocate_sequence),
    .push_pointer_done   (write_done),
    .push_count          (mailbox_taken),
    .push_count_done     (mailbox_done),
    .full                (read_fence_full),
    .tail_sequence_next  (tail_sequence_next),
    .departed_count_next (mailbox_gone_next),
    .retire              (read_fence_retire)
  );

  fence_fifo #(
    .DEPTH         (COMPLETION_FENCES),
    .SEQUENCE_BITS (SEQUENCE_BITS),
    .COUNT_BITS    (COUNT_BITS),
    .USE_COUNT     (1'b1)
  ) u_completion_fences (
    .clk                 (clk),
    .reset_n             (reset_n),
    .push                (take && is_completion),
    .push_pointer        (allocate_sequence),
    .push_pointer_done   (write_done),
    .push_count          (mailbox_taken),
    .push_count_done     (mailbox_done),
    .full                (completion_fence_full),
    .tail_sequence_next  (tail_sequence_next),
    .departed_count_next (mailbox_gone_next),
    .retire              (completion_fence_retire)
  );

  // A mailbox fence waits for the youngest older write of its stream, or
  // for the allocation pointer of the last table marker, whichever is
  // later. The tracker keeps that pointer per stream. The marker is
  // compared in the cycle it is taken, so a message with no such write
  // is released at once.
  fence_fifo #(
    .DEPTH         (MAILBOX_FENCES),
    .SEQUENCE_BITS (SEQUENCE_BITS),
    .COUNT_BITS    (1),
    .USE_COUNT     (1'b0)
  ) u_mailbox_fences (
    .clk                 (clk),
    .reset_n             (reset_n),
    .push                (take && is_mailbox),
    .push_pointer        (stream_wait[header.stream]),
    .push_pointer_done   (stream_done),
    .push_count          (1'b0),
    .push_count_done     (1'b1),
    .full                (mailbox_fence_full),
    .tail_sequence_next  (tail_sequence_next),
    .departed_count_next (1'b0),
    .retire              (mailbox_fence_retire)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_release       <= 1'b0;
      completion_release <= 1'b0;
      status_header_drop <= 1'b0;
    end else begin
      read_release       <= read_fence_retire;
      completion_release <= completion_fence_retire;
      status_header_drop <= take && is_write && header.damaged;
    end
  end

  // The mailbox release leaves unregistered, because mbx_port's output
  // register takes it directly. A register here would only delay a decision
  // already made from flops by one cycle.
  assign mailbox_release = mailbox_fence_retire;

  // ===========================================================================
  // Data prefetch
  // ===========================================================================

  typedef struct packed {
    logic         damaged;
    logic [31:0]  strobe;
    logic [255:0] data;
  } prefetch_beat_t;

  posted_beat_t   beat_in;
  prefetch_beat_t prefetch_in;
  prefetch_beat_t prefetch_slot [2];
  prefetch_beat_t prefetch_head;
  logic [1:0]     prefetch_used;
  logic           prefetch_write_index;
  logic           prefetch_read_index;
  logic           prefetch_push;
  logic           prefetch_pop;
  logic [2:0]     lowest_dword;
  logic [2:0]     highest_dword;
  logic [7:0]     dword_valid;
  logic [31:0]    strobe;

  assign beat_in     = posted_beat_t'(pdata_read_data);
  assign dword_valid = beat_in.dword_valid;

  always_comb begin
    lowest_dword  = 3'd0;
    highest_dword = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (dword_valid[i]) begin
        lowest_dword = 3'(i);
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (dword_valid[i]) begin
        highest_dword = 3'(i);
      end
    end
  end

  // strobes per dword
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (!dword_valid[i]) begin
        strobe[4*i +: 4] = 4'h0;
      end else if (beat_in.first && lowest_dword == 3'(i)) begin
        strobe[4*i +: 4] = beat_in.first_be;
      end else if (beat_in.last && highest_dword == 3'(i)) begin
        strobe[4*i +: 4] = beat_in.last_be;
      end else begin
        strobe[4*i +: 4] = 4'hF;
      end
    end
  end

  assign prefetch_in.strobe  = strobe;
  assign prefetch_in.damaged = |pdata_read_uncorrectable;
  assign prefetch_in.data    = beat_in.data;

  assign prefetch_push = pdata_read_valid && pdata_read_ready;
  assign prefetch_head = prefetch_slot[prefetch_read_index];

  // one clock gate per slot
  for (genvar slot = 0; slot < 2; slot++) begin : g_prefetch
    logic           slot_write;
    logic           slot_clock;
    prefetch_beat_t slot_beat;

    assign slot_write = prefetch_push && prefetch_write_index == 1'(slot);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_beat <= prefetch_in;
    end

    assign prefetch_slot[slot] = slot_beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefetch_used        <= 2'd0;
      prefetch_write_index <= 1'b0;
      prefetch_read_index  <= 1'b0;
      pdata_read_ready     <= 1'b0;
    end else begin
      prefetch_used        <= prefetch_used + 2'(prefetch_push) - 2'(prefetch_pop);
      prefetch_write_index <= prefetch_write_index ^ prefetch_push;
      prefetch_read_index  <= prefetch_read_index ^ prefetch_pop;
      pdata_read_ready     <= (prefetch_used + 2'(prefetch_push) - 2'(prefetch_pop)) != 2'd2;
    end
  end

  // ===========================================================================
  // Burst descriptors
  // ===========================================================================

  typedef struct packed {
    logic       drain;
    logic       no_data;
    logic [3:0] last_beat;
  } descriptor_t;

  localparam int DESCRIPTORS = 4;

  descriptor_t descriptor_in;
  descriptor_t descriptor_slot [DESCRIPTORS];
  descriptor_t descriptor;
  logic [2:0]  descriptor_used;
  logic [1:0]  descriptor_write_index;
  logic [1:0]  descriptor_read_index;
  logic        descriptor_push;
  logic        descriptor_pop;
  logic        descriptor_valid;

  assign descriptor_in.drain     = !issue_write;
  assign descriptor_in.no_data   = header.beats == 4'd0;
  assign descriptor_in.last_beat = header.beats - 4'd1;

  assign descriptor_push  = take && has_data;
  assign descriptor_valid = descriptor_used != 3'd0;
  assign descriptor_full  = descriptor_used == 3'(DESCRIPTORS);
  assign descriptor       = descriptor_slot[descriptor_read_index];

  always_ff @(posedge clk) begin
    if (descriptor_push) begin
      descriptor_slot[descriptor_write_index] <= descriptor_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      descriptor_used        <= 3'd0;
      descriptor_write_index <= 2'd0;
      descriptor_read_index  <= 2'd0;
    end else begin
      descriptor_used        <= descriptor_used + 3'(descriptor_push) - 3'(descriptor_pop);
      descriptor_write_index <= descriptor_write_index + 2'(descriptor_push);
      descriptor_read_index  <= descriptor_read_index + 2'(descriptor_pop);
    end
  end

  // ===========================================================================
  // W issue
  // ===========================================================================

  logic       beat_ready;
  logic       beat_move;
  logic       beat_last;
  logic [3:0] beat_count;
  logic       burst_damaged;

  assign beat_ready = prefetch_used != 2'd0;
  assign beat_last  = beat_count == descriptor.last_beat;

  assign w_valid  = descriptor_valid && !descriptor.no_data && !descriptor.drain && beat_ready;
  assign w_data   = prefetch_head.data;
  assign w_last   = beat_last;

  // From a damaged beat to the end of the burst, strobes are withheld,
  // because WLAST still has to come from the header count.
  assign w_strobe = (prefetch_head.damaged || burst_damaged) ? 32'd0 : prefetch_head.strobe;

  assign beat_move      = descriptor_valid && !descriptor.no_data && beat_ready
                       && (descriptor.drain || w_ready);
  assign prefetch_pop   = beat_move;
  assign descriptor_pop = descriptor_valid && (descriptor.no_data || (beat_move && beat_last));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count                <= 4'd0;
      burst_damaged             <= 1'b0;
      credit_posted_return      <= 1'b0;
      status_data_uncorrectable <= 1'b0;
    end else begin
      if (descriptor_pop) begin
        beat_count    <= 4'd0;
        burst_damaged <= 1'b0;
      end else if (beat_move) begin
        beat_count    <= beat_count + 4'd1;
        burst_damaged <= burst_damaged || prefetch_head.damaged;
      end
      credit_posted_return      <= descriptor_pop;
      status_data_uncorrectable <= beat_move && prefetch_head.damaged;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) !reset_n || !(take && has_data) || (header.beats != 4'd0));
  assert property (@(posedge clk) !reset_n || !(take && issue_write) || (header.beats <= 4'd9));

endmodule
