// =============================================================================
// cpl_build.sv
// Completions from AXI read data, outbound header merge
// =============================================================================

module cpl_build
  import pcie_rp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // completion context from read_issue
  input  logic                   context_valid,
  input  logic                   context_unsupported,
  input  logic [15:0]            context_requester_id,
  input  logic [7:0]             context_tag,
  input  logic [2:0]             context_tc,
  input  logic [2:0]             context_attr,
  input  logic [11:0]            context_byte_count,
  input  logic [6:0]             context_lower_address,
  input  logic [6:0]             context_length,
  input  logic [3:0]             context_beats,
  input  logic [2:0]             context_last_dword,

  // read data from the port
  input  logic                   r_valid,
  output logic                   r_ready,
  input  logic [255:0]           r_data,
  input  logic [1:0]             r_response,
  input  logic                   r_last,
  input  logic [5:0]             r_id,

  // completion data queue
  output logic                   cdata_write_valid,
  output logic [DATA_BITS-1:0]   cdata_write_data,

  // MMIO requests
  input  logic                   mmio_ohdr_valid,
  output logic                   mmio_ohdr_ready,
  input  logic [HEADER_BITS-1:0] mmio_ohdr_data,

  // outbound header queue
  output logic                   ohdr_write_valid,
  output logic [HEADER_BITS-1:0] ohdr_write_data,

  output logic                   count_axi_error
);

  // One context for each outbound header entry that read_issue may hold
  // reserved, so the FIFO never overflows and takes no ready.
  localparam int CONTEXTS = 48;

  typedef struct packed {
    logic        unsupported;
    logic [15:0] requester_id;
    logic [7:0]  tag;
    logic [2:0]  tc;
    logic [2:0]  attr;
    logic [11:0] byte_count;
    logic [6:0]  lower_address;
    logic [6:0]  length;
    logic [3:0]  last_beat;
    logic [2:0]  last_dword;
  } context_t;

  // ===========================================================================
  // Context FIFO
  // ===========================================================================

  context_t   context_in;
  context_t   context_slot [CONTEXTS];
  context_t   head;
  logic       head_valid;
  logic       head_done;
  logic       head_load;
  logic [5:0] context_write_index;
  logic [5:0] context_read_index;
  logic [6:0] context_stored;
  logic       context_bypass;
  logic       context_store;
  logic       context_fetch;
  logic [6:0] context_stored_up;
  logic [6:0] context_stored_down;

  assign context_in.unsupported   = context_unsupported;
  assign context_in.requester_id  = context_requester_id;
  assign context_in.tag           = context_tag;
  assign context_in.tc            = context_tc;
  assign context_in.attr          = context_attr;
  assign context_in.byte_count    = context_byte_count;
  assign context_in.lower_address = context_lower_address;
  assign context_in.length        = context_length;
  assign context_in.last_beat     = context_beats - 4'd1;
  assign context_in.last_dword    = context_last_dword;

  function automatic logic [5:0] next_index(logic [5:0] index);
    logic [5:0] result;
    if (index == 6'(CONTEXTS - 1)) begin
      result = 6'd0;
    end else begin
      result = index + 6'd1;
    end
    return result;
  endfunction

  assign context_stored_up   = context_stored + 7'd1;
  assign context_stored_down = context_stored - 7'd1;

  assign head_load      = !head_valid || head_done;
  assign context_fetch  = head_load && (context_stored != 7'd0);
  assign context_bypass = head_load && (context_stored == 7'd0) && context_valid;
  assign context_store  = context_valid && !context_bypass;

  // one clock gate per entry
  for (genvar slot = 0; slot < CONTEXTS; slot++) begin : g_context
    logic     slot_write;
    logic     slot_clock;
    context_t slot_entry;

    assign slot_write = context_store && context_write_index == 6'(slot);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_entry <= context_in;
    end

    assign context_slot[slot] = slot_entry;
  end

  always_ff @(posedge clk) begin
    if (context_fetch) begin
      head <= context_slot[context_read_index];
    end else if (context_bypass) begin
      head <= context_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid          <= 1'b0;
      context_write_index <= 6'd0;
      context_read_index  <= 6'd0;
      context_stored      <= 7'd0;
    end else begin
      if (head_load) begin
        head_valid <= context_fetch || context_bypass;
      end
      if (context_store) begin
        context_write_index <= next_index(context_write_index);
      end
      if (context_fetch) begin
        context_read_index <= next_index(context_read_index);
      end
      if (context_store && !context_fetch) begin
        context_stored <= context_stored_up;
      end else if (context_fetch && !context_store) begin
        context_stored <= context_stored_down;
      end
    end
  end

  // ===========================================================================
  // Read beats into the completion data queue
  // ===========================================================================

  completion_beat_t beat_out;
  logic             header_space;
  logic             beat_take;
  logic             beat_first;
  logic             beat_last;
  logic [3:0]       beat_count;
  logic [2:0]       first_dword;
  logic [7:0]       first_mask;
  logic [7:0]       last_mask;

  assign first_dword = head.lower_address[4:2];
  assign beat_first  = beat_count == 4'd0;
  assign beat_last   = beat_count == head.last_beat;
  assign first_mask  = beat_first ? (8'hFF << first_dword) : 8'hFF;
  assign last_mask   = beat_last ? (8'hFF >> (3'd7 - head.last_dword)) : 8'hFF;

  assign r_ready   = head_valid && !head.unsupported && header_space;
  assign beat_take = r_valid && r_ready;
  assign head_done = (beat_take && beat_last) || (head_valid && head.unsupported && header_space);

  assign beat_out.unused      = '0;
  assign beat_out.poisoned    = r_response != 2'b00;
  assign beat_out.last        = beat_last;
  assign beat_out.dword_valid = first_mask & last_mask;
  assign beat_out.data        = r_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count        <= 4'd0;
      cdata_write_valid <= 1'b0;
      count_axi_error   <= 1'b0;
    end else begin
      if (head_done) begin
        beat_count <= 4'd0;
      end else if (beat_take) begin
        beat_count <= beat_count + 4'd1;
      end
      cdata_write_valid <= beat_take;
      count_axi_error   <= beat_take && (r_response != 2'b00);
    end
  end

  logic beat_clock;

  clock_gate u_beat_clock_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    cdata_write_data <= DATA_BITS'(beat_out);
  end

  // ===========================================================================
  // Completion headers
  // ===========================================================================

  context_t   header_slot [2];
  context_t   header_head;
  logic [1:0] header_used;
  logic       header_write_index;
  logic       header_read_index;
  logic       header_pop;

  assign header_head = header_slot[header_read_index];

  always_ff @(posedge clk) begin
    if (head_done) begin
      header_slot[header_write_index] <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_used        <= 2'd0;
      header_write_index <= 1'b0;
      header_read_index  <= 1'b0;
      header_space       <= 1'b0;
    end else begin
      header_used        <= header_used + 2'(head_done) - 2'(header_pop);
      header_write_index <= header_write_index ^ head_done;
      header_read_index  <= header_read_index ^ header_pop;
      header_space       <= (header_used + 2'(head_done) - 2'(header_pop)) != 2'd2;
    end
  end

  header_control_t    completion_control;
  outbound_cpl_body_t completion_body;

  always_comb begin
    completion_control.kind   = header_head.unsupported ? OH_CPL : OH_CPLD;
    completion_control.beats  = header_head.unsupported ? 4'd0 : header_head.last_beat + 4'd1;
    completion_control.stream = 4'd0;

    completion_body.unused        = '0;
    completion_body.requester_id  = header_head.requester_id;
    completion_body.tag           = header_head.tag;
    completion_body.tc            = header_head.tc;
    completion_body.attr          = header_head.attr;
    completion_body.status        = header_head.unsupported ? 3'b001 : 3'b000;
    completion_body.poisoned      = 1'b0;
    completion_body.byte_count    = header_head.byte_count;
    completion_body.lower_address = header_head.lower_address;
    completion_body.length        = 10'(header_head.length);
    completion_body.first_dword   = header_head.lower_address[4:2];
  end

  // ===========================================================================
  // MMIO request skid
  // ===========================================================================

  logic [HEADER_BITS-1:0] mmio_slot [2];
  logic [HEADER_BITS-1:0] mmio_head;
  logic [1:0]             mmio_used;
  logic                   mmio_write_index;
  logic                   mmio_read_index;
  logic                   mmio_push;
  logic                   mmio_pop;

  assign mmio_push = mmio_ohdr_valid && mmio_ohdr_ready;
  assign mmio_head = mmio_slot[mmio_read_index];

  always_ff @(posedge clk) begin
    if (mmio_push) begin
      mmio_slot[mmio_write_index] <= mmio_ohdr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mmio_used        <= 2'd0;
      mmio_write_index <= 1'b0;
      mmio_read_index  <= 1'b0;
      mmio_ohdr_ready  <= 1'b0;
    end else begin
      mmio_used        <= mmio_used + 2'(mmio_push) - 2'(mmio_pop);
      mmio_write_index <= mmio_write_index ^ mmio_push;
      mmio_read_index  <= mmio_read_index ^ mmio_pop;
      mmio_ohdr_ready  <= (mmio_used + 2'(mmio_push) - 2'(mmio_pop)) != 2'd2;
    end
  end

  // ===========================================================================
  // Outbound header write port
  // ===========================================================================

  // Completions win, except that a waiting MMIO request takes every other
  // slot while completions keep coming.
  logic completion_pending;
  logic mmio_pending;
  logic mmio_turn;
  logic grant_mmio;

  assign completion_pending = header_used != 2'd0;
  assign mmio_pending       = mmio_used != 2'd0;
  assign grant_mmio         = mmio_pending && (!completion_pending || mmio_turn);
  assign header_pop         = completion_pending && !grant_mmio;
  assign mmio_pop           = grant_mmio;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mmio_turn        <= 1'b0;
      ohdr_write_valid <= 1'b0;
    end else begin
      if (grant_mmio) begin
        mmio_turn <= 1'b0;
      end else if (header_pop && mmio_pending) begin
        mmio_turn <= 1'b1;
      end
      ohdr_write_valid <= header_pop || grant_mmio;
    end
  end

  // Only one control copy and the used part of the body are registered. The
  // second copy, the stream (always 0 in this queue) and the unused top of
  // the body are packed after the register, so that no register holds a
  // constant or a duplicate that synthesis would remove.
  localparam int OHDR_BODY_BITS = 140;

  header_control_t           mmio_control;
  header_control_t           ohdr_control;
  logic [1:0]                ohdr_kind;
  logic [3:0]                ohdr_beats;
  logic [OHDR_BODY_BITS-1:0] ohdr_body;

  assign mmio_control = header_control(mmio_head, 1'b0);

  always_ff @(posedge clk) begin
    if (grant_mmio) begin
      ohdr_kind  <= mmio_control.kind[1:0];
      ohdr_beats <= mmio_control.beats;
      ohdr_body  <= OHDR_BODY_BITS'(header_body(mmio_head));
    end else if (header_pop) begin
      ohdr_kind  <= completion_control.kind[1:0];
      ohdr_beats <= completion_control.beats;
      ohdr_body  <= OHDR_BODY_BITS'(completion_body);
    end
  end

  always_comb begin
    ohdr_control       = '0;
    ohdr_control.kind  = {1'b0, ohdr_kind};
    ohdr_control.beats = ohdr_beats;
  end

  assign ohdr_write_data = pack_header(ohdr_control, BODY_BITS'(ohdr_body));

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) !reset_n || !context_valid || (context_stored < 7'(CONTEXTS)));
  assert property (@(posedge clk) !reset_n || !r_valid || (r_id == 6'd0));
  assert property (@(posedge clk) !reset_n || !beat_take || (r_last == beat_last));

endmodule
