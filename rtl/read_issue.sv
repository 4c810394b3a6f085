// =============================================================================
// read_issue.sv
// Released read requests split into AXI reads
// =============================================================================

module read_issue
  import pcie_rp_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // release from order_point, one per NP entry
  input  logic                    read_release,

  // non-posted header queue
  input  logic                    nphdr_read_valid,
  input  logic [HEADER_BITS-1:0]  nphdr_read_data,
  input  logic [HEADER_WORDS-1:0] nphdr_read_uncorrectable,
  output logic                    nphdr_read_ready,

  // space given back by tx_build
  input  logic                    cdata_beat_freed,
  input  logic                    ohdr_completion_freed,

  // read address
  output logic                    ar_valid,
  input  logic                    ar_ready,
  output logic [63:0]             ar_address,
  output logic [7:0]              ar_length,

  // completion context to cpl_build, one per AR or UR
  output logic                    context_valid,
  output logic                    context_unsupported,
  output logic [15:0]             context_requester_id,
  output logic [7:0]              context_tag,
  output logic [2:0]              context_tc,
  output logic [2:0]              context_attr,
  output logic [11:0]             context_byte_count,
  output logic [6:0]              context_lower_address,
  output logic [6:0]              context_length,
  output logic [3:0]              context_beats,
  output logic [2:0]              context_last_dword,

  // credit and status
  output logic                    credit_nonposted_return,
  output logic                    status_header_drop
);

  localparam int CDATA_BEATS  = 128;
  localparam int OHDR_ENTRIES = 48;

  // ===========================================================================
  // Request stage
  // ===========================================================================

  typedef struct packed {
    logic        unsupported;
    logic [61:0] address;
    logic [9:0]  length_less_one;   // 1024 dwords wraps to 1023
    logic [1:0]  first_offset;      // leading bytes not returned
    logic [1:0]  last_offset;       // trailing bytes not returned
    logic        zero_length;
    logic [15:0] requester_id;
    logic [7:0]  tag;
    logic [2:0]  tc;
    logic [2:0]  attr;
  } request_t;

  header_control_t np_control;
  nonposted_body_t np_body;
  request_t        request_in;
  request_t        request_slot [2];
  request_t        request;
  logic [1:0]      request_used;
  logic            request_write_index;
  logic            request_read_index;
  logic            np_pop;
  logic            np_damaged;
  logic            request_push;
  logic            request_pop;
  logic            request_space;
  logic [6:0]      release_count;
  logic [3:0]      first_be;
  logic [3:0]      last_be;
  logic [1:0]      first_offset;
  logic [1:0]      first_high;
  logic [1:0]      last_high;
  logic [1:0]      last_offset;
  logic            single_dword;

  assign np_control = header_control(nphdr_read_data, nphdr_read_uncorrectable[0]);
  assign np_body    = nonposted_body_t'(header_body(nphdr_read_data));
  assign np_damaged = |nphdr_read_uncorrectable;
  assign first_be   = np_body.first_be;
  assign last_be    = np_body.last_be;

  // byte enables to byte offsets
  always_comb begin
    first_offset = 2'd0;
    first_high   = 2'd0;
    last_high    = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (first_be[i]) begin
        first_offset = 2'(i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (first_be[i]) begin
        first_high = 2'(i);
      end
      if (last_be[i]) begin
        last_high = 2'(i);
      end
    end
  end

  // trailing bytes from the enables of the last dword
  assign single_dword = np_body.length == 10'd1;
  assign last_offset  = single_dword ? 2'd3 - first_high : 2'd3 - last_high;

  assign request_in.unsupported     = np_control.kind != NP_MRD;
  assign request_in.address         = np_body.address;
  assign request_in.length_less_one = np_body.length - 10'd1;
  assign request_in.first_offset    = first_offset;
  assign request_in.last_offset     = last_offset;
  assign request_in.zero_length     = single_dword && (np_body.first_be == 4'd0);
  assign request_in.requester_id    = np_body.requester_id;
  assign request_in.tag             = np_body.tag;
  assign request_in.tc              = np_body.tc;
  assign request_in.attr            = np_body.attr;

  // one NP entry for each counted release
  assign nphdr_read_ready = (release_count != 7'd0) && request_space;
  assign np_pop           = nphdr_read_valid && nphdr_read_ready;
  assign request_push     = np_pop && !np_damaged;

  // one clock gate per slot
  for (genvar slot = 0; slot < 2; slot++) begin : g_request
    logic     slot_write;
    logic     slot_clock;
    request_t slot_request;

    assign slot_write = request_push && request_write_index == 1'(slot);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_request <= request_in;
    end

    assign request_slot[slot] = slot_request;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_count           <= 7'd0;
      request_used            <= 2'd0;
      request_write_index     <= 1'b0;
      request_read_index      <= 1'b0;
      request_space           <= 1'b0;
      credit_nonposted_return <= 1'b0;
      status_header_drop      <= 1'b0;
    end else begin
      release_count           <= release_count + 7'(read_release) - 7'(np_pop);
      request_used            <= request_used + 2'(request_push) - 2'(request_pop);
      request_write_index     <= request_write_index ^ request_push;
      request_read_index      <= request_read_index ^ request_pop;
      request_space           <= (request_used + 2'(request_push) - 2'(request_pop)) != 2'd2;
      credit_nonposted_return <= np_pop;
      status_header_drop      <= np_pop && np_damaged;
    end
  end

  assign request = request_slot[request_read_index];

  // ===========================================================================
  // Plan stage
  // ===========================================================================

  // end_dword counts dwords from the start of the first 256-byte block to
  // the last dword of the request. Its bits above 5 give the number of
  // further pieces.
  typedef struct packed {
    logic        unsupported;
    logic [61:0] address;
    logic [1:0]  first_offset;
    logic [1:0]  last_offset;
    logic [10:0] end_dword;
    logic [12:0] total_bytes;
    logic [15:0] requester_id;
    logic [7:0]  tag;
    logic [2:0]  tc;
    logic [2:0]  attr;
  } plan_t;

  plan_t      plan_in;
  plan_t      plan;
  logic       plan_valid;
  logic       plan_take;
  logic       piece_free;
  logic       plan_clock;
  assign plan_in.unsupported  = request.unsupported;
  assign plan_in.address      = request.address;
  assign plan_in.first_offset = request.first_offset;
  assign plan_in.last_offset  = request.last_offset;
  assign plan_in.end_dword    = {5'd0, request.address[5:0]} + {1'b0, request.length_less_one};
  assign plan_in.total_bytes  = request.zero_length ? 13'd1
                              : {1'b0, request.length_less_one, 2'b00} + 13'd4
                                - 13'(request.first_offset) - 13'(request.last_offset);
  assign plan_in.requester_id = request.requester_id;
  assign plan_in.tag          = request.tag;
  assign plan_in.tc           = request.tc;
  assign plan_in.attr         = request.attr;

  assign plan_take   = plan_valid && piece_free;
  assign request_pop = (request_used != 2'd0) && (!plan_valid || plan_take);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plan_valid <= 1'b0;
    end else if (request_pop) begin
      plan_valid <= 1'b1;
    end else if (plan_take) begin
      plan_valid <= 1'b0;
    end
  end

  clock_gate u_plan_clock_gate (
    .clk         (clk),
    .enable      (request_pop),
    .test_enable (scan_en),
    .gated_clock (plan_clock)
  );

  always_ff @(posedge plan_clock) begin
    plan <= plan_in;
  end

  // ===========================================================================
  // Piece stage
  // ===========================================================================

  typedef struct packed {
    logic        unsupported;
    logic [63:0] address;
    logic [3:0]  beats;
    logic [6:0]  length;
    logic [11:0] byte_count;
    logic [6:0]  lower_address;
    logic [2:0]  last_dword;
  } piece_t;

  piece_t      piece_in;
  piece_t      first_piece;
  piece_t      next_piece;
  piece_t      piece;
  logic        piece_valid;
  logic        piece_issue;
  logic        piece_final;
  logic        piece_load;
  logic        piece_clock;

  // rest of the request after the current piece
  logic [4:0]  blocks_left;
  logic [55:0] block_address;
  logic [5:0]  tail_end;
  logic [8:0]  tail_bytes;
  logic [15:0] requester_id;
  logic [7:0]  tag;
  logic [2:0]  tc;
  logic [2:0]  attr;

  logic [5:0]  first_start;
  logic [5:0]  first_end;
  logic [5:0]  next_end;
  logic [4:0]  next_blocks;

  // first piece, from the plan
  assign first_start = plan.address[5:0];
  assign first_end   = (plan.end_dword[10:6] != 5'd0) ? 6'd63 : plan.end_dword[5:0];

  always_comb begin
    first_piece.unsupported   = plan.unsupported;
    first_piece.address       = {plan.address[61:3], 5'b0};
    first_piece.beats         = 4'(first_end[5:3]) - 4'(first_start[5:3]) + 4'd1;
    first_piece.length        = 7'(first_end) - 7'(first_start) + 7'd1;
    first_piece.byte_count    = plan.total_bytes[11:0];
    first_piece.lower_address = {plan.address[4:0], plan.first_offset};
    first_piece.last_dword    = first_end[2:0];
    if (plan.unsupported) begin
      first_piece.beats         = 4'd0;
      first_piece.length        = 7'd0;
      first_piece.byte_count    = 12'd4;
      first_piece.lower_address = 7'd0;
    end
  end

  // Later pieces start on a 256-byte boundary. A request never crosses
  // 4 KB, so only address bits 11:8 step and no long carry is built.
  assign next_blocks = blocks_left - 5'd1;
  assign next_end    = (next_blocks == 5'd0) ? tail_end : 6'd63;

  always_comb begin
    next_piece.unsupported   = 1'b0;
    next_piece.address       = {block_address[55:4], block_address[3:0] + 4'd1, 8'b0};
    next_piece.beats         = 4'(next_end[5:3]) + 4'd1;
    next_piece.length        = 7'(next_end) + 7'd1;
    next_piece.byte_count    = {4'(next_blocks) + 4'(tail_bytes[8]), tail_bytes[7:0]};
    next_piece.lower_address = 7'd0;
    next_piece.last_dword    = next_end[2:0];
  end

  assign piece_final = blocks_left == 5'd0;
  assign piece_free  = !piece_valid || (piece_issue && piece_final);
  assign piece_in    = plan_take ? first_piece : next_piece;
  assign piece_load  = plan_take || (piece_issue && !piece_final);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      piece_valid <= 1'b0;
    end else if (piece_free) begin
      piece_valid <= plan_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_take) begin
      blocks_left   <= plan.unsupported ? 5'd0 : plan.end_dword[10:6];
      tail_end      <= plan.end_dword[5:0];
      tail_bytes    <= {1'b0, plan.end_dword[5:0], 2'b00} + 9'd4 - 9'(plan.last_offset);
      requester_id  <= plan.requester_id;
      tag           <= plan.tag;
      tc            <= plan.tc;
      attr          <= plan.attr;
    end else if (piece_issue && !piece_final) begin
      blocks_left <= next_blocks;
    end
  end

  // the piece and its block address load together
  clock_gate u_piece_clock_gate (
    .clk         (clk),
    .enable      (piece_load),
    .test_enable (scan_en),
    .gated_clock (piece_clock)
  );

  always_ff @(posedge piece_clock) begin
    piece         <= piece_in;
    block_address <= plan_take ? plan.address[61:6] : {block_address[55:4], block_address[3:0] + 4'd1};
  end

  // ===========================================================================
  // Reservation and issue
  // ===========================================================================

  logic [7:0] cdata_free;
  logic [5:0] ohdr_free;
  logic [7:0] cdata_kept;
  logic [7:0] cdata_taken;
  logic [5:0] ohdr_kept;
  logic [5:0] ohdr_taken;
  logic       space_ok;

  assign space_ok    = (cdata_free >= 8'(piece.beats)) && (ohdr_free != 6'd0);
  assign ar_valid    = piece_valid && !piece.unsupported && space_ok;
  assign piece_issue = piece_valid && space_ok && (piece.unsupported || ar_ready);

  assign ar_address = piece.address;
  assign ar_length  = 8'(piece.beats) - 8'd1;

  // both outcomes ready before the issue decision
  assign cdata_kept  = cdata_free + 8'(cdata_beat_freed);
  assign cdata_taken = cdata_free - 8'(piece.beats) + 8'(cdata_beat_freed);
  assign ohdr_kept   = ohdr_free + 6'(ohdr_completion_freed);
  assign ohdr_taken  = ohdr_free - 6'd1 + 6'(ohdr_completion_freed);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cdata_free <= 8'(CDATA_BEATS);
      ohdr_free  <= 6'(OHDR_ENTRIES);
    end else begin
      cdata_free <= piece_issue ? cdata_taken : cdata_kept;
      ohdr_free  <= piece_issue ? ohdr_taken : ohdr_kept;
    end
  end

  assign context_valid         = piece_issue;
  assign context_unsupported   = piece.unsupported;
  assign context_requester_id  = requester_id;
  assign context_tag           = tag;
  assign context_tc            = tc;
  assign context_attr          = attr;
  assign context_byte_count    = piece.byte_count;
  assign context_lower_address = piece.lower_address;
  assign context_length        = piece.length;
  assign context_beats         = piece.beats;
  assign context_last_dword    = piece.last_dword;

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) !reset_n || (cdata_free <= 8'(CDATA_BEATS)));
  assert property (@(posedge clk) !reset_n || (ohdr_free <= 6'(OHDR_ENTRIES)));

endmodule
