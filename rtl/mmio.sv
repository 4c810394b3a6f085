// =============================================================================
// mmio.sv
// Host MMIO subordinate, tags and completion matching
// =============================================================================

module mmio
  import pcie_rp_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,

  // AXI4 subordinate, write address
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [3:0]   s_axi_awid,
  input  logic [63:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,

  // AXI4 subordinate, write data
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [63:0]  s_axi_wdata,
  input  logic [7:0]   s_axi_wstrb,
  input  logic         s_axi_wlast,

  // AXI4 subordinate, write response
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,

  // AXI4 subordinate, read address
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [3:0]   s_axi_arid,
  input  logic [63:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,

  // AXI4 subordinate, read data
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [3:0]   s_axi_rid,
  output logic [63:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,

  // outbound header entries
  output logic         mmio_ohdr_valid,
  input  logic         mmio_ohdr_ready,
  output logic [170:0] mmio_ohdr_data,
  input  logic         ohdr_request_freed,

  // transmit credits
  input  logic         tx_credit_posted,
  input  logic         tx_credit_nonposted,

  // inbound completions
  input  logic         completion_release,
  input  logic         cplhdr_read_valid,
  input  logic [170:0] cplhdr_read_data,
  input  logic [2:0]   cplhdr_read_uncorrectable,
  output logic         cplhdr_read_ready,
  output logic         credit_completion_return,

  // registers
  input  logic [15:0]  own_id,
  input  logic [23:0]  cpl_timeout,

  // events
  output logic         count_cpl_timeout,
  output logic         count_cpl_unexpected,
  output logic         status_header_drop
);

  localparam int TAGS           = 16;
  localparam int RESPONSE_DEPTH = 16;
  localparam int B_DEPTH        = 4;
  localparam int REQUEST_SLOTS  = 16;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] BURST_INCR  = 2'b01;

  // The header's control copies hold only the kind, which follows from read,
  // so the queue carries the body and the header is packed as it leaves.
  typedef struct packed {
    logic               respond;    // last TLP of a write burst, B follows its handshake
    logic [3:0]         id;
    logic               read;
    logic [3:0]         tag;
    outbound_req_body_t body;
  } request_entry_t;

  typedef struct packed {
    logic       immediate;    // SLVERR without a TLP
    logic [3:0] tag;
    logic [3:0] id;
    logic       last;
    logic [7:0] lanes;        // byte lanes of the beat, the others read 0
  } response_entry_t;

  typedef struct packed {
    logic [3:0] id;
    logic [1:0] response;
  } write_response_t;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] lane_mask(logic [7:0] lanes);
    logic [63:0] mask;
    for (int lane = 0; lane < 8; lane++) begin
      mask[8*lane +: 8] = {8{lanes[lane]}};
    end
    return mask;
  endfunction

  // low address bits cleared by the beat size
  function automatic logic [2:0] size_mask(logic [2:0] size);
    case (size)
      3'd0:    return 3'b000;
      3'd1:    return 3'b001;
      3'd2:    return 3'b011;
      default: return 3'b111;
    endcase
  endfunction

  function automatic logic [3:0] size_bytes(logic [2:0] size);
    case (size)
      3'd0:    return 4'd1;
      3'd1:    return 4'd2;
      3'd2:    return 4'd4;
      default: return 4'd8;
    endcase
  endfunction

  function automatic logic [3:0] lowest_of_four(logic [3:0] bits);
    return {bits[3] & ~bits[2] & ~bits[1] & ~bits[0],
            bits[2] & ~bits[1] & ~bits[0],
            bits[1] & ~bits[0],
            bits[0]};
  endfunction

  // lowest set bit as one-hot, two-level to keep the path short
  function automatic logic [15:0] lowest_of_sixteen(logic [15:0] bits);
    logic [3:0]  group_any;
    logic [3:0]  group_pick;
    logic [15:0] pick;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |bits[4*g +: 4];
    end
    group_pick = lowest_of_four(group_any);
    for (int g = 0; g < 4; g++) begin
      pick[4*g +: 4] = lowest_of_four(bits[4*g +: 4]) & {4{group_pick[g]}};
    end
    return pick;
  endfunction

  function automatic logic [3:0] encode_sixteen(logic [15:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      index = index | (onehot[i] ? 4'(i) : 4'd0);
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic        aw_valid;
  logic        aw_ready;
  logic [3:0]  aw_id;
  logic [63:0] aw_address;
  logic [7:0]  aw_length;
  logic [2:0]  aw_size;
  logic [1:0]  aw_burst;

  logic        w_valid;
  logic        w_ready;
  logic [63:0] w_data;
  logic [7:0]  w_strobe;
  logic        w_last;

  logic        b_valid;
  logic        b_ready;
  logic [3:0]  b_id;
  logic [1:0]  b_response;

  logic        ar_valid;
  logic        ar_ready;
  logic [3:0]  ar_id;
  logic [63:0] ar_address;
  logic [7:0]  ar_length;
  logic [2:0]  ar_size;
  logic [1:0]  ar_burst;

  logic        r_valid;
  logic        r_ready;
  logic [3:0]  r_id;
  logic [63:0] r_data;
  logic [1:0]  r_response;
  logic        r_last;

  axi_sub_port u_port (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_reset_n  (port_reset_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bid     (s_axi_bid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rid     (s_axi_rid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rlast   (s_axi_rlast),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_id         (aw_id),
    .aw_address    (aw_address),
    .aw_length     (aw_length),
    .aw_size       (aw_size),
    .aw_burst      (aw_burst),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .w_strobe      (w_strobe),
    .w_last        (w_last),
    .b_valid       (b_valid),
    .b_ready       (b_ready),
    .b_id          (b_id),
    .b_response    (b_response),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_id         (ar_id),
    .ar_address    (ar_address),
    .ar_length     (ar_length),
    .ar_size       (ar_size),
    .ar_burst      (ar_burst),
    .r_valid       (r_valid),
    .r_ready       (r_ready),
    .r_id          (r_id),
    .r_data        (r_data),
    .r_response    (r_response),
    .r_last        (r_last)
  );

  // ---------------------------------------------------------------------------
  // Declarations shared by the sections below
  // ---------------------------------------------------------------------------

  logic [7:0]      posted_credits;
  logic [7:0]      nonposted_credits;
  logic [4:0]      slots_used;
  logic            slot_free;

  logic            request_space;
  logic            request_load;
  request_entry_t  request_load_entry;
  request_entry_t  request_head;
  header_control_t request_control;
  logic            request_fire;
  logic [1:0]      writes_queued;

  logic [TAGS-1:0] tag_busy;       // allocated until its R beat leaves
  logic [TAGS-1:0] tag_waiting;    // no completion and no timeout yet
  logic [TAGS-1:0] tag_timing;     // MRd has entered the outbound queue
  logic [TAGS-1:0] tag_due;        // deadline reached, timeout pending
  logic [TAGS-1:0] tag_done;       // result held for the R beat
  logic [TAGS-1:0] tag_error;      // result is SLVERR
  logic [TAGS-1:0] tag_held;       // timed out, kept out of use
  logic [TAGS-1:0] tag_two;        // request length 2
  logic [TAGS-1:0] tag_upper;      // request length 1 at the upper dword
  logic [TAGS-1:0][63:0] tag_data;
  logic [TAGS-1:0][23:0] tag_deadline;

  logic [TAGS-1:0] tag_free;
  logic            tag_available;
  logic            tags_all_held;
  logic [TAGS-1:0] tag_pick;
  logic [3:0]      tag_pick_index;

  logic [4:0]      response_count;
  logic            response_space;
  logic            response_push;
  response_entry_t response_push_entry;

  logic [2:0]      b_reserved;
  logic            b_space;
  logic            b_push;
  write_response_t b_push_entry;

  // ---------------------------------------------------------------------------
  // Write beats
  // ---------------------------------------------------------------------------

  logic               write_started;
  logic [7:0]         write_beat;
  logic [63:0]        write_next_address;

  logic               write_present;
  logic               write_error;
  logic               write_last;
  logic [63:0]        write_address;
  logic [63:0]        write_aligned;
  logic               write_low;
  logic               write_high;
  logic               write_tlp;
  logic               write_request;
  logic               write_grant;
  logic               write_skip_ok;
  logic               write_take;
  outbound_req_body_t write_body;

  assign write_present = aw_valid & w_valid;
  assign write_error   = (aw_burst != BURST_INCR) | (aw_size > 3'd3);
  assign write_last    = write_beat == aw_length;
  assign write_address = write_started ? write_next_address : aw_address;
  assign write_aligned = {write_address[63:3], write_address[2:0] & ~size_mask(aw_size)};
  assign write_low     = |w_strobe[3:0];
  assign write_high    = |w_strobe[7:4];
  assign write_tlp     = !write_error & (write_low | write_high);

  // a beat without a TLP pushes its B directly, so it waits until no write
  // entry of an earlier beat is still ahead of it
  assign write_skip_ok = !write_last | (b_space & (writes_queued == 2'd0));

  assign write_request = write_present & write_tlp & (posted_credits != 8'd0) & slot_free
                       & request_space & (!write_last | b_space);
  assign write_take    = write_grant | (write_present & !write_tlp & write_skip_ok);
  assign w_ready       = write_take;
  assign aw_ready      = write_take & write_last;

  always_comb begin
    write_body          = '0;
    write_body.address  = {write_address[63:3], write_high & !write_low};
    write_body.length   = (write_low & write_high) ? 2'd2 : 2'd1;
    write_body.first_be = write_low ? w_strobe[3:0] : w_strobe[7:4];
    write_body.last_be  = (write_low & write_high) ? w_strobe[7:4] : 4'd0;
    write_body.tag      = 4'd0;
    write_body.data     = write_low ? w_data : {32'd0, w_data[63:32]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_started <= 1'b0;
      write_beat    <= 8'd0;
    end else if (write_take) begin
      write_started <= !write_last;
      write_beat    <= write_last ? 8'd0 : write_beat + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      write_next_address <= write_aligned + {60'd0, size_bytes(aw_size)};
    end
  end

  // ---------------------------------------------------------------------------
  // Read beats
  // ---------------------------------------------------------------------------

  logic               read_started;
  logic [7:0]         read_beat;
  logic [63:0]        read_next_address;

  logic               read_error;
  logic               read_immediate;
  logic               read_last;
  logic [63:0]        read_address;
  logic [63:0]        read_aligned;
  logic [2:0]         read_top_lane;
  logic [7:0]         read_lanes;
  logic               read_low;
  logic               read_high;
  logic               read_request;
  logic               read_grant;
  logic               read_take;
  outbound_req_body_t read_body;

  assign read_error     = (ar_burst != BURST_INCR) | (ar_size > 3'd3);
  assign read_immediate = read_error | tags_all_held;
  assign read_last      = read_beat == ar_length;
  assign read_address   = read_started ? read_next_address : ar_address;
  assign read_aligned   = {read_address[63:3], read_address[2:0] & ~size_mask(ar_size)};
  assign read_top_lane  = read_address[2:0] | size_mask(ar_size);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      read_lanes[lane] = (3'(lane) >= read_address[2:0]) & (3'(lane) <= read_top_lane);
    end
  end

  assign read_low  = |read_lanes[3:0];
  assign read_high = |read_lanes[7:4];

  assign read_request = ar_valid & !read_immediate & (nonposted_credits != 8'd0) & slot_free
                      & request_space & tag_available & response_space;
  assign read_take    = read_grant | (ar_valid & read_immediate & response_space);
  assign ar_ready     = read_take & read_last;

  always_comb begin
    read_body          = '0;
    read_body.address  = {read_address[63:3], !read_low};
    read_body.length   = (read_low & read_high) ? 2'd2 : 2'd1;
    read_body.first_be = read_low ? read_lanes[3:0] : read_lanes[7:4];
    read_body.last_be  = (read_low & read_high) ? read_lanes[7:4] : 4'd0;
    read_body.tag      = tag_pick_index;
    read_body.data     = 64'd0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_started <= 1'b0;
      read_beat    <= 8'd0;
    end else if (read_take) begin
      read_started <= !read_last;
      read_beat    <= read_last ? 8'd0 : read_beat + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_next_address <= read_aligned + {60'd0, size_bytes(ar_size)};
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration into the request queue
  // ---------------------------------------------------------------------------

  logic read_first;

  assign read_grant  = read_request & (read_first | !write_request);
  assign write_grant = write_request & (!read_first | !read_request);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_first <= 1'b0;
    end else if (read_request & write_request) begin
      read_first <= !read_first;
    end
  end

  assign request_load = write_grant | read_grant;

  always_comb begin
    request_load_entry = '0;
    if (read_grant) begin
      request_load_entry.read   = 1'b1;
      request_load_entry.tag    = tag_pick_index;
      request_load_entry.body   = read_body;
    end else begin
      request_load_entry.respond = write_last;
      request_load_entry.id      = aw_id;
      request_load_entry.body    = write_body;
    end
  end

  // ---------------------------------------------------------------------------
  // Request queue toward the outbound header queue
  // ---------------------------------------------------------------------------

  mmio_skid #(
    .WIDTH ($bits(request_entry_t))
  ) u_request_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (request_load),
    .in_ready  (request_space),
    .in_data   (request_load_entry),
    .out_valid (mmio_ohdr_valid),
    .out_ready (mmio_ohdr_ready),
    .out_data  (request_head)
  );

  always_comb begin
    request_control      = '0;
    request_control.kind = request_head.read ? OH_MRD : OH_MWR;
  end

  assign mmio_ohdr_data = mmio_ohdr_valid ? pack_header(request_control, request_head.body) : '0;
  assign request_fire   = mmio_ohdr_valid & mmio_ohdr_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writes_queued <= 2'd0;
    end else begin
      writes_queued <= writes_queued + {1'b0, write_grant} - {1'b0, request_fire & !request_head.read};
    end
  end

  // ---------------------------------------------------------------------------
  // Credits and outbound queue slots
  // ---------------------------------------------------------------------------

  // a credit is spent when its entry is loaded, so every queued entry holds one
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      posted_credits    <= 8'd0;
      nonposted_credits <= 8'd0;
      slots_used        <= 5'd0;
    end else begin
      if (tx_credit_posted & !write_grant & (posted_credits != 8'hFF)) begin
        posted_credits <= posted_credits + 8'd1;
      end else if (!tx_credit_posted & write_grant) begin
        posted_credits <= posted_credits - 8'd1;
      end
      if (tx_credit_nonposted & !read_grant & (nonposted_credits != 8'hFF)) begin
        nonposted_credits <= nonposted_credits + 8'd1;
      end else if (!tx_credit_nonposted & read_grant) begin
        nonposted_credits <= nonposted_credits - 8'd1;
      end
      slots_used <= slots_used + {4'd0, request_load} - {4'd0, ohdr_request_freed};
    end
  end

  assign slot_free = slots_used != 5'(REQUEST_SLOTS);

  // ---------------------------------------------------------------------------
  // Write responses
  // ---------------------------------------------------------------------------

  write_response_t [B_DEPTH-1:0] b_entries;
  logic [1:0]                    b_write_pointer;
  logic [1:0]                    b_read_pointer;
  logic [2:0]                    b_count;
  logic                          b_pop;
  logic                          b_reserve;

  // a B is reserved with the last beat of its burst, so the push at the
  // request handshake always finds room
  assign b_space   = b_reserved != 3'(B_DEPTH);
  assign b_reserve = write_take & write_last;

  always_comb begin
    b_push       = 1'b0;
    b_push_entry = '0;
    if (request_fire & request_head.respond) begin
      b_push                = 1'b1;
      b_push_entry.id       = request_head.id;
      b_push_entry.response = RESP_OKAY;
    end else if (write_present & !write_tlp & write_last & write_skip_ok) begin
      b_push                = 1'b1;
      b_push_entry.id       = aw_id;
      b_push_entry.response = write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  assign b_valid    = b_count != 3'd0;
  assign b_id       = b_entries[b_read_pointer].id;
  assign b_response = b_entries[b_read_pointer].response;
  assign b_pop      = b_valid & b_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_write_pointer <= 2'd0;
      b_read_pointer  <= 2'd0;
      b_count         <= 3'd0;
      b_reserved      <= 3'd0;
    end else begin
      if (b_push) begin
        b_write_pointer <= b_write_pointer + 2'd1;
      end
      if (b_pop) begin
        b_read_pointer <= b_read_pointer + 2'd1;
      end
      b_count    <= b_count + {2'd0, b_push} - {2'd0, b_pop};
      b_reserved <= b_reserved + {2'd0, b_reserve} - {2'd0, b_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (b_push) begin
      b_entries[b_write_pointer] <= b_push_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag allocation
  // ---------------------------------------------------------------------------

  assign tag_free       = ~tag_busy & ~tag_held;
  assign tag_available  = |tag_free;
  assign tags_all_held  = &tag_held;
  assign tag_pick       = lowest_of_sixteen(tag_free);
  assign tag_pick_index = encode_sixteen(tag_pick);

  // ---------------------------------------------------------------------------
  // Completion timer
  // ---------------------------------------------------------------------------

  logic [23:0]     time_now;
  logic [23:0]     timeout_cycles;
  logic [23:0]     deadline_base;
  logic [TAGS-1:0] deadline_reached;
  logic [TAGS-1:0] expire_pick;

  // deadline_base is one cycle old, so a tag expires CPL_TIMEOUT cycles
  // after the handshake edge of its MRd
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      time_now <= 24'd0;
    end else begin
      time_now <= time_now + 24'd1;
    end
  end

  // Values below 16 are used as 16. The floor is registered so the deadline
  // adder still starts from a flop, and a new value takes one cycle longer.
  always_ff @(posedge clk) begin
    timeout_cycles <= (cpl_timeout[23:4] == 20'd0) ? 24'd16 : cpl_timeout;
  end

  always_ff @(posedge clk) begin
    deadline_base <= time_now + timeout_cycles;
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      deadline_reached[t] = tag_waiting[t] & tag_timing[t] & (tag_deadline[t] == time_now);
    end
  end

  assign expire_pick = lowest_of_sixteen(tag_due);

  // ---------------------------------------------------------------------------
  // Inbound completions
  // ---------------------------------------------------------------------------

  logic [5:0]           release_count;
  logic                 cpl_pop;

  logic                 cpl1_valid;
  logic                 cpl1_bad;
  logic [170:0]         cpl1_data;
  // completer ID, byte count, lower address and TC are not checked
  // verilator lint_off UNUSEDSIGNAL
  completion_body_t     cpl1_body;
  // verilator lint_on UNUSEDSIGNAL

  logic                 cpl2_valid;
  logic                 cpl2_bad;
  logic                 cpl2_id_match;
  logic [TAGS-1:0]      cpl2_tag;
  logic                 cpl2_length_one;
  logic                 cpl2_length_two;
  logic                 cpl2_failed;
  logic [63:0]          cpl2_data;

  logic                 cpl2_usable;
  logic [TAGS-1:0]      capture_hit;
  logic [TAGS-1:0]      discard_hit;
  logic                 cpl2_expected;
  logic [TAGS-1:0]      expire_hit;

  // one entry may be popped for each release counted from order_point
  assign cpl_pop = cplhdr_read_valid & cplhdr_read_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_count     <= 6'd0;
      cplhdr_read_ready <= 1'b0;
    end else begin
      release_count     <= release_count + {5'd0, completion_release} - {5'd0, cpl_pop};
      cplhdr_read_ready <= (release_count + {5'd0, completion_release} - {5'd0, cpl_pop}) != 6'd0;
    end
  end

  // registered with no logic in front, the queue head is far away
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl1_valid <= 1'b0;
    end else begin
      cpl1_valid <= cpl_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_pop) begin
      cpl1_bad  <= |cplhdr_read_uncorrectable;
      cpl1_data <= cplhdr_read_data;
    end
  end

  assign cpl1_body = completion_body_t'(header_body(cpl1_data));

  // decode
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl2_valid <= 1'b0;
    end else begin
      cpl2_valid <= cpl1_valid;
    end
  end

  always_ff @(posedge clk) begin
    cpl2_bad        <= cpl1_bad;
    cpl2_id_match   <= cpl1_body.requester_id == own_id;
    cpl2_tag        <= (cpl1_body.tag[7:4] == 4'd0) ? (16'd1 << cpl1_body.tag[3:0]) : 16'd0;
    cpl2_length_one <= cpl1_body.length == 10'd1;
    cpl2_length_two <= cpl1_body.length == 10'd2;
    cpl2_failed     <= (cpl1_body.status != 3'd0) | cpl1_body.poisoned | !cpl1_body.has_data;
    cpl2_data       <= cpl1_body.data;
  end

  // match against the tags
  assign cpl2_usable   = cpl2_valid & !cpl2_bad & cpl2_id_match;
  assign capture_hit   = {TAGS{cpl2_usable}} & cpl2_tag & tag_waiting;
  assign discard_hit   = {TAGS{cpl2_usable}} & cpl2_tag & tag_held;
  assign cpl2_expected = |(cpl2_tag & (tag_waiting | tag_held));
  assign expire_hit    = expire_pick & ~capture_hit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_completion_return <= 1'b0;
      status_header_drop       <= 1'b0;
      count_cpl_unexpected     <= 1'b0;
      count_cpl_timeout        <= 1'b0;
    end else begin
      credit_completion_return <= cpl_pop;
      status_header_drop       <= cpl2_valid & cpl2_bad;
      count_cpl_unexpected     <= cpl2_valid & !cpl2_bad & !(cpl2_id_match & cpl2_expected);
      count_cpl_timeout        <= |expire_hit;
    end
  end

  // ---------------------------------------------------------------------------
  // Response order
  // ---------------------------------------------------------------------------

  response_entry_t [RESPONSE_DEPTH-1:0] response_entries;
  logic [3:0]                           response_write_pointer;
  logic [3:0]                           response_read_pointer;
  response_entry_t                      response_head;
  logic                                 response_head_ready;
  logic                                 response_pop;
  logic [TAGS-1:0]                      deliver_hit;

  logic                                 r_stage_valid;
  logic [3:0]                           r_stage_id;
  logic                                 r_stage_last;
  logic [1:0]                           r_stage_response;
  logic [63:0]                          r_stage_data;
  logic                                 r_stage_failed;

  assign response_space = response_count != 5'(RESPONSE_DEPTH);
  assign response_push  = read_take;

  always_comb begin
    response_push_entry           = '0;
    response_push_entry.immediate = read_immediate;
    response_push_entry.tag       = tag_pick_index;
    response_push_entry.id        = ar_id;
    response_push_entry.last      = read_last;
    response_push_entry.lanes     = read_lanes;
  end

  assign response_head       = response_entries[response_read_pointer];
  assign response_head_ready = (response_count != 5'd0)
                             & (response_head.immediate | tag_done[response_head.tag]);
  assign response_pop        = response_head_ready & (!r_stage_valid | r_ready);
  assign deliver_hit         = (response_pop & !response_head.immediate)
                             ? (16'd1 << response_head.tag) : 16'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_write_pointer <= 4'd0;
      response_read_pointer  <= 4'd0;
      response_count         <= 5'd0;
    end else begin
      if (response_push) begin
        response_write_pointer <= response_write_pointer + 4'd1;
      end
      if (response_pop) begin
        response_read_pointer <= response_read_pointer + 4'd1;
      end
      response_count <= response_count + {4'd0, response_push} - {4'd0, response_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (response_push) begin
      response_entries[response_write_pointer] <= response_push_entry;
    end
  end

  // R stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_stage_valid <= 1'b0;
    end else if (response_pop) begin
      r_stage_valid <= 1'b1;
    end else if (r_ready) begin
      r_stage_valid <= 1'b0;
    end
  end

  assign r_stage_failed = response_head.immediate | tag_error[response_head.tag];

  always_ff @(posedge clk) begin
    if (response_pop) begin
      r_stage_id       <= response_head.id;
      r_stage_last     <= response_head.last;
      r_stage_response <= r_stage_failed ? RESP_SLVERR : RESP_OKAY;
      r_stage_data     <= r_stage_failed ? 64'd0 : tag_data[response_head.tag] & lane_mask(response_head.lanes);
    end
  end

  assign r_valid    = r_stage_valid;
  assign r_id       = r_stage_id;
  assign r_last     = r_stage_last;
  assign r_response = r_stage_response;
  assign r_data     = r_stage_data;

  // ---------------------------------------------------------------------------
  // Tag state
  // ---------------------------------------------------------------------------

  logic [TAGS-1:0] allocate_hit;
  logic [TAGS-1:0] start_hit;

  assign allocate_hit = read_grant ? tag_pick : 16'd0;
  assign start_hit    = (request_fire & request_head.read) ? (16'd1 << request_head.tag) : 16'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_busy    <= '0;
      tag_waiting <= '0;
      tag_timing  <= '0;
      tag_due     <= '0;
      tag_done    <= '0;
      tag_held    <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (allocate_hit[t]) begin
          tag_busy[t]    <= 1'b1;
          tag_waiting[t] <= 1'b1;
          tag_timing[t]  <= 1'b0;
          tag_done[t]    <= 1'b0;
        end
        if (start_hit[t]) begin
          tag_timing[t] <= 1'b1;
        end
        if (deadline_reached[t]) begin
          tag_due[t] <= 1'b1;
        end
        // a completion in the same cycle as the timeout wins
        if (capture_hit[t]) begin
          tag_waiting[t] <= 1'b0;
          tag_timing[t]  <= 1'b0;
          tag_due[t]     <= 1'b0;
          tag_done[t]    <= 1'b1;
        end else if (expire_hit[t]) begin
          tag_waiting[t] <= 1'b0;
          tag_timing[t]  <= 1'b0;
          tag_due[t]     <= 1'b0;
          tag_done[t]    <= 1'b1;
          tag_held[t]    <= 1'b1;
        end
        if (discard_hit[t]) begin
          tag_held[t] <= 1'b0;
        end
        if (deliver_hit[t]) begin
          tag_busy[t] <= 1'b0;
          tag_done[t] <= 1'b0;
        end
      end
    end
  end

  // results and request shape
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (allocate_hit[t]) begin
        tag_two[t]   <= read_low & read_high;
        tag_upper[t] <= !read_low;
      end
      if (start_hit[t]) begin
        tag_deadline[t] <= deadline_base;
      end
      if (capture_hit[t]) begin
        tag_error[t] <= cpl2_failed | (tag_two[t] ? !cpl2_length_two : !cpl2_length_one);
      end else if (expire_hit[t]) begin
        tag_error[t] <= 1'b1;
      end
    end
  end

  // Read data sits behind one clock gate per tag. The error flag is also
  // set by a timeout, so it stays on the free-running clock.
  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic        tag_clock;
    logic [63:0] tag_result;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (capture_hit[t]),
      .test_enable (scan_en),
      .gated_clock (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      if (tag_upper[t]) begin
        tag_result <= {cpl2_data[31:0], 32'd0};
      end else if (tag_two[t]) begin
        tag_result <= cpl2_data;
      end else begin
        tag_result <= {32'd0, cpl2_data[31:0]};
      end
    end

    assign tag_data[t] = tag_result;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) !reset_n || !write_take || (w_last == write_last));
  assert property (@(posedge clk) !reset_n || !b_push || (b_count != 3'(B_DEPTH)));
  assert property (@(posedge clk) !reset_n || !request_load || request_space);
  assert property (@(posedge clk) !reset_n || !ohdr_request_freed || (slots_used != 5'd0));

endmodule
