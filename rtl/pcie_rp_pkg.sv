// =============================================================================
// pcie_rp_pkg.sv
// Queue entry formats and shared types
// =============================================================================

package pcie_rp_pkg;

  // ---------------------------------------------------------------------------
  // Code words
  // ---------------------------------------------------------------------------

  localparam int PAYLOAD_BITS = 57;
  localparam int CODE_BITS    = 64;

  localparam int HEADER_WORDS = 3;
  localparam int HEADER_BITS  = HEADER_WORDS * PAYLOAD_BITS;
  localparam int DATA_WORDS   = 5;
  localparam int DATA_BITS    = DATA_WORDS * PAYLOAD_BITS;

  localparam int STREAMS      = 16;

  // ---------------------------------------------------------------------------
  // Header control copy
  // ---------------------------------------------------------------------------

  // posted header queue kinds
  localparam logic [2:0] PH_WRITE = 3'd0;
  localparam logic [2:0] PH_DRAIN = 3'd1;
  localparam logic [2:0] PH_READ  = 3'd2;
  localparam logic [2:0] PH_CPL   = 3'd3;
  localparam logic [2:0] PH_MBX   = 3'd4;
  localparam logic [2:0] PH_TABLE = 3'd5;

  // non-posted header queue kinds
  localparam logic [2:0] NP_MRD   = 3'd0;
  localparam logic [2:0] NP_UR    = 3'd1;

  // outbound header queue kinds
  localparam logic [2:0] OH_CPLD  = 3'd0;
  localparam logic [2:0] OH_CPL   = 3'd1;
  localparam logic [2:0] OH_MWR   = 3'd2;
  localparam logic [2:0] OH_MRD   = 3'd3;

  // Kind, beat count and stream are kept twice, in words 0 and 1, which lie
  // in different macros. A reader takes the copy of a word with no
  // uncorrectable error.
  typedef struct packed {
    logic [2:0] kind;
    logic [3:0] beats;
    logic [3:0] stream;
  } header_control_t;

  localparam int CONTROL_BITS = $bits(header_control_t);
  localparam int BODY_BITS    = HEADER_BITS - 2 * CONTROL_BITS;

  // ---------------------------------------------------------------------------
  // Header bodies
  // ---------------------------------------------------------------------------

  // posted header queue, writes and drains; markers carry no body
  typedef struct packed {
    logic [BODY_BITS-60:0] unused;
    logic [58:0]           address;     // bits 63:5
  } posted_body_t;

  // non-posted header queue
  typedef struct packed {
    logic [BODY_BITS-111:0] unused;
    logic [61:0]            address;    // bits 63:2
    logic [9:0]             length;     // dwords, 0 means 1024
    logic [3:0]             first_be;
    logic [3:0]             last_be;
    logic [15:0]            requester_id;
    logic [7:0]             tag;
    logic [2:0]             tc;
    logic [2:0]             attr;
  } nonposted_body_t;

  // inbound completion header queue
  typedef struct packed {
    logic [BODY_BITS-142:0] unused;
    logic [15:0]            completer_id;
    logic [15:0]            requester_id;
    logic [7:0]             tag;
    logic [2:0]             status;
    logic                   poisoned;
    logic [11:0]            byte_count;
    logic [6:0]             lower_address;
    logic [9:0]             length;
    logic [2:0]             tc;
    logic                   has_data;
    logic [63:0]            data;       // payload dword 0 in bits 31:0
  } completion_body_t;

  // outbound header queue, completions
  typedef struct packed {
    logic [BODY_BITS-67:0]  unused;
    logic [15:0]            requester_id;
    logic [7:0]             tag;
    logic [2:0]             tc;
    logic [2:0]             attr;
    logic [2:0]             status;
    logic                   poisoned;
    logic [11:0]            byte_count;
    logic [6:0]             lower_address;
    logic [9:0]             length;
    logic [2:0]             first_dword; // position of payload dword 0 in the first data beat
  } outbound_cpl_body_t;

  // outbound header queue, MMIO requests
  typedef struct packed {
    logic [BODY_BITS-141:0] unused;
    logic [61:0]            address;    // bits 63:2
    logic [1:0]             length;     // 1 or 2 dwords
    logic [3:0]             first_be;
    logic [3:0]             last_be;
    logic [3:0]             tag;
    logic [63:0]            data;       // MWr payload dword 0 in bits 31:0
  } outbound_req_body_t;

  // ---------------------------------------------------------------------------
  // Data queue entries
  // ---------------------------------------------------------------------------

  // posted data queue, one AXI-aligned beat
  typedef struct packed {
    logic [DATA_BITS-275:0] unused;
    logic                   first;      // first beat of the write
    logic                   last;       // last beat of the write
    logic [3:0]             first_be;   // for the lowest valid dword of the first beat
    logic [3:0]             last_be;    // for the highest valid dword of the last beat
    logic [7:0]             dword_valid;
    logic [255:0]           data;
  } posted_beat_t;

  // completion data queue, one AXI read beat
  typedef struct packed {
    logic [DATA_BITS-267:0] unused;
    logic                   poisoned;   // response other than OKAY
    logic                   last;       // last beat of the completion
    logic [7:0]             dword_valid;
    logic [255:0]           data;
  } completion_beat_t;

  // ---------------------------------------------------------------------------
  // Header packing
  // ---------------------------------------------------------------------------

  // word 0: control and body[45:0], word 1: control and body[91:46],
  // word 2: body[148:92]
  function automatic logic [HEADER_BITS-1:0] pack_header(header_control_t control,
                                                         logic [BODY_BITS-1:0] body);
    logic [PAYLOAD_BITS-1:0] word0;
    logic [PAYLOAD_BITS-1:0] word1;
    logic [PAYLOAD_BITS-1:0] word2;
    word0 = {control, body[PAYLOAD_BITS-CONTROL_BITS-1:0]};
    word1 = {control, body[2*(PAYLOAD_BITS-CONTROL_BITS)-1:PAYLOAD_BITS-CONTROL_BITS]};
    word2 = body[BODY_BITS-1:2*(PAYLOAD_BITS-CONTROL_BITS)];
    return {word2, word1, word0};
  endfunction

  function automatic header_control_t header_control(logic [HEADER_BITS-1:0] entry,
                                                     logic use_copy1);
    return use_copy1 ? entry[2*PAYLOAD_BITS-1 -: CONTROL_BITS]
                     : entry[PAYLOAD_BITS-1 -: CONTROL_BITS];
  endfunction

  function automatic logic [BODY_BITS-1:0] header_body(logic [HEADER_BITS-1:0] entry);
    return {entry[HEADER_BITS-1:2*PAYLOAD_BITS],
            entry[2*PAYLOAD_BITS-CONTROL_BITS-1:PAYLOAD_BITS],
            entry[PAYLOAD_BITS-CONTROL_BITS-1:0]};
  endfunction

endpackage
