// =============================================================================
// pcie_tb_pkg.sv
// Testbench TLP helpers, reference models and scoreboard
// =============================================================================

package pcie_tb_pkg;

  typedef bit [31:0] dword_t;
  typedef dword_t    dword_q_t[$];
  typedef bit [7:0]  byte_q_t[$];

  typedef class Impl;
  typedef class Drain;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  longint cycle;
  int     tracker_entries = 32;
  bit     in_reset        = 1;

  bit failed;

  // Only the first mismatch is reported, so the run ends on one BENCH FAIL.
  function automatic void fail(string message);
    if (failed) return;
    failed = 1;
    $display("[%0d] ERROR %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam bit [15:0] REG_BLOCK_ID     = 16'h0000;
  localparam bit [15:0] REG_OWN_ID       = 16'h0004;
  localparam bit [15:0] REG_STATUS       = 16'h0008;
  localparam bit [15:0] REG_WIN_BASE_LO  = 16'h0010;
  localparam bit [15:0] REG_WIN_BASE_HI  = 16'h0014;
  localparam bit [15:0] REG_WIN_MASK_LO  = 16'h0018;
  localparam bit [15:0] REG_WIN_MASK_HI  = 16'h001C;
  localparam bit [15:0] REG_WIN_CTRL     = 16'h0020;
  localparam bit [15:0] REG_CPL_TIMEOUT  = 16'h0024;
  localparam bit [15:0] REG_STREAM       = 16'h0040;
  localparam bit [15:0] REG_ECRC_ERR     = 16'h0080;
  localparam bit [15:0] REG_ECC_CORR     = 16'h00C0;
  localparam bit [15:0] REG_ECC_UNCORR   = 16'h00C4;
  localparam bit [15:0] REG_WIN_DROP     = 16'h00C8;
  localparam bit [15:0] REG_UNSUPPORTED  = 16'h00CC;
  localparam bit [15:0] REG_CPL_TIMEOUTS = 16'h00D0;
  localparam bit [15:0] REG_CPL_UNEXPECT = 16'h00D4;
  localparam bit [15:0] REG_AXI_ERR      = 16'h00D8;
  localparam bit [15:0] REG_POISONED     = 16'h00DC;

  localparam bit [31:0] BLOCK_ID_VALUE   = 32'h5250_0101;

  // model of the programmed registers
  bit [15:0] own_id;
  bit [63:0] win_base;
  bit [63:0] win_mask;
  bit        win_enable;
  bit        win_lock;
  bit [31:0] stream_table [16];

  // rx sequence number at the last stream-table write
  int table_fence_seq;

  // expected counter increments since the last check
  int exp_ecrc_err [16];
  int exp_win_drop;
  int exp_unsupported;
  int exp_cpl_timeouts;
  int exp_cpl_unexpect;
  int exp_axi_err;
  int exp_poisoned;
  int exp_ecc_corr_min;
  int exp_ecc_uncorr_min;

  function automatic void clear_register_model();
    Impl::clear_register_model();
  endfunction

  function automatic void clear_expected_counters();
    Impl::clear_expected_counters();
  endfunction

  function automatic int stream_of(bit [15:0] id, bit [2:0] tc);
    return Impl::stream_of(id, tc);
  endfunction

  function automatic bit in_window(bit [63:0] address);
    return Impl::in_window(address);
  endfunction

  // window and stream-table registers, which LOCK holds until rst_n
  function automatic bit lock_holds(bit [15:0] address);
    return Impl::lock_holds(address);
  endfunction

  function automatic string register_name(bit [15:0] address);
    return Impl::register_name(address);
  endfunction

  // value that a read of a programmed register returns
  function automatic bit [31:0] register_value(bit [15:0] address);
    return Impl::register_value(address);
  endfunction

  // ---------------------------------------------------------------------------
  // Memory contents
  // ---------------------------------------------------------------------------

  // Unwritten bytes of the NoC memory and of the endpoint read a fixed
  // pattern, so read data can be predicted without preloading.
  function automatic bit [7:0] memory_pattern(bit [63:0] address);
    return Impl::memory_pattern(address);
  endfunction

  function automatic bit [7:0] endpoint_pattern(bit [63:0] address);
    return Impl::endpoint_pattern(address);
  endfunction

  // reference memory, updated in receive order by every posted write that
  // must reach the NoC
  bit [7:0] reference [bit [63:0]];

  function automatic bit [7:0] reference_byte(bit [63:0] address);
    return Impl::reference_byte(address);
  endfunction

  // error region: the NoC memory answers SLVERR for addresses with bit 44 set
  function automatic bit error_region(bit [63:0] address);
    return Impl::error_region(address);
  endfunction

  // ---------------------------------------------------------------------------
  // CRC-32 and wire bytes
  // ---------------------------------------------------------------------------

  bit [31:0] crc_table [256];
  bit        crc_ready;

  function automatic void crc_init();
    Impl::crc_init();
  endfunction

  function automatic bit [31:0] crc32(byte_q_t bytes);
    return Impl::crc32(bytes);
  endfunction

  // ECRC over the wire bytes with Type[0] and EP taken as 1
  function automatic bit [31:0] ecrc_of(byte_q_t bytes);
    return Impl::ecrc_of(bytes);
  endfunction

  function automatic dword_q_t bytes_to_dwords(byte_q_t bytes);
    return Impl::bytes_to_dwords(bytes);
  endfunction

  function automatic byte_q_t dwords_to_bytes(dword_q_t dwords);
    return Impl::dwords_to_bytes(dwords);
  endfunction

  // append the ECRC dword; a bad ECRC has one bit inverted
  function automatic dword_q_t seal(byte_q_t bytes, bit good = 1);
    return Impl::seal(bytes, good);
  endfunction

  // ---------------------------------------------------------------------------
  // TLP headers
  // ---------------------------------------------------------------------------

  localparam bit [4:0] TYPE_MEM  = 5'b0_0000;
  localparam bit [4:0] TYPE_LOCK = 5'b0_0001;
  localparam bit [4:0] TYPE_IO   = 5'b0_0010;
  localparam bit [4:0] TYPE_CFG0 = 5'b0_0100;
  localparam bit [4:0] TYPE_CPL  = 5'b0_1010;
  localparam bit [4:0] TYPE_MSG  = 5'b1_0000;
  localparam bit [4:0] TYPE_ATOM = 5'b0_1100;

  function automatic byte_q_t request_header(bit [2:0] fmt, bit [4:0] kind, bit [2:0] tc, bit [2:0] attr,
                                             bit ep, bit [9:0] length, bit [15:0] requester, bit [7:0] tag,
                                             bit [3:0] last_be, bit [3:0] first_be, bit [63:0] address);
    return Impl::request_header(fmt, kind, tc, attr, ep, length, requester, tag, last_be, first_be, address);
  endfunction

  function automatic byte_q_t completion_header(bit with_data, bit [2:0] tc, bit [2:0] attr, bit ep,
                                                bit [9:0] length, bit [15:0] completer, bit [2:0] status,
                                                bit [11:0] byte_count, bit [15:0] requester, bit [7:0] tag,
                                                bit [6:0] lower_address);
    return Impl::completion_header(with_data, tc, attr, ep, length, completer, status, byte_count, requester, tag, lower_address);
  endfunction

  // parsed fields of a TLP seen on the transmit stream
  class Tlp;
    bit [2:0]  fmt;
    bit [4:0]  kind;
    bit [2:0]  tc;
    bit [2:0]  attr;
    bit        td;
    bit        ep;
    bit [9:0]  length;
    bit [15:0] requester;
    bit [7:0]  tag;
    bit [3:0]  first_be;
    bit [3:0]  last_be;
    bit [63:0] address;
    bit [15:0] completer;
    bit [2:0]  status;
    bit        bcm;
    bit [11:0] byte_count;
    bit [6:0]  lower_address;
    int        header_dwords;
    dword_t    payload[$];
    longint    first_cycle;
  endclass

  function automatic Tlp parse_tlp(dword_q_t dwords);
    return Impl::parse_tlp(dwords);
  endfunction

  // ---------------------------------------------------------------------------
  // Byte-enable arithmetic
  // ---------------------------------------------------------------------------

  function automatic int lowest_set(bit [3:0] be);
    return Impl::lowest_set(be);
  endfunction

  function automatic int highest_set(bit [3:0] be);
    return Impl::highest_set(be);
  endfunction

  // bytes that a read request asks for
  function automatic int read_byte_count(int length, bit [3:0] first_be, bit [3:0] last_be);
    return Impl::read_byte_count(length, first_be, last_be);
  endfunction

  // ---------------------------------------------------------------------------
  // Receive items and expectations
  // ---------------------------------------------------------------------------

  localparam int CREDIT_P    = 0;
  localparam int CREDIT_NP   = 1;
  localparam int CREDIT_CPL  = 2;
  localparam int CREDIT_NONE = 3;

  class RxItem;
    dword_q_t dwords;
    int       credit;
    int       seq;
    int       gap;
    bit       hold;
    string    name;
    longint   first_cycle;
    longint   last_cycle;
    bit       sent;
    bit       no_sop;
    longint   release_cycle = -1;
  endclass

  class ExpWrite;
    int        seq;
    int        stream;
    bit [63:0] address;
    int        beats;
    bit [255:0] data[$];
    bit [31:0] strb[$];
    bit        may_drop;
    int        zero_from = -1;
    bit        response_error;
    bit        issued;
    longint    first_w_cycle = -1;
    RxItem     item;
  endclass

  class ExpRead;
    int        seq;
    bit [63:0] address;
    int        beats;
    bit        response_error;
    bit        may_drop;
  endclass

  class ExpCpl;
    int        seq;
    bit        with_data;
    bit [15:0] requester;
    bit [7:0]  tag;
    bit [2:0]  tc;
    bit [2:0]  attr;
    bit [2:0]  status;
    bit [11:0] byte_count;
    bit [6:0]  lower_address;
    bit        check_lower_address = 1;
    int        length;
    bit [7:0]  data[$];
    bit        data_valid[$];
    int        ep = 0;              // 0, 1, or -1 for either
    bit        may_drop;
    string     name;
  endclass

  class ExpMsg;
    int        seq;
    int        stream;
    int        global_fence;
    bit [63:0] data;
    bit        may_discard;
    bit        offered;
    longint    offer_cycle;
    longint    accept_cycle = -1;
  endclass

  // MMIO read beat, from the subordinate through the endpoint and back
  localparam int EP_NORMAL   = 0;
  localparam int EP_DROP     = 1;   // no completion until released late
  localparam int EP_UR       = 2;
  localparam int EP_POISON   = 3;
  localparam int EP_BADLEN   = 4;
  localparam int EP_BADREQ   = 5;   // a completion to another requester first
  localparam int EP_BADECRC  = 6;   // the only completion fails its ECRC
  localparam int EP_NOTLP    = 7;   // answered at once, no TLP expected
  localparam int EP_MANUAL   = 8;   // the test sends the completions
  localparam int EP_LOST     = 9;   // sent, then lost inside the block

  class MmioRead;
    bit [3:0]  id;
    bit [63:0] address;
    int        length;
    bit [3:0]  first_be;
    bit [3:0]  last_be;
    bit [7:0]  lanes;
    bit        last;
    int        policy;
    int        delay = 20;
    bit        slverr;
    bit        either;
    bit        zero_outside;
    bit [63:0] data;
    int        cpl_seq = -1;
    int        tag = -1;
    longint    tlp_cycle;
    longint    address_cycle;
    bit        answered;
    bit        may_drop;
  endclass

  class MmioWrite;
    bit [63:0] address;
    int        length;
    bit [3:0]  first_be;
    bit [3:0]  last_be;
    bit [63:0] data;
    bit        may_drop;
  endclass

  class HostWrite;
    bit [3:0]  id;
    bit [63:0] address;
    bit [7:0]  len;
    bit [2:0]  size;
    bit [1:0]  burst;
    bit [63:0] data[$];
    bit [7:0]  strb[$];
    bit [1:0]  resp;
    int        p_needed;
  endclass

  class HostRead;
    MmioRead   beats[$];
    bit [3:0]  id;
    bit [63:0] address;
    bit [7:0]  len;
    bit [2:0]  size;
    bit [1:0]  burst;
  endclass

  // stimulus queues
  RxItem    rx_queue[$];
  HostWrite host_aw_queue[$];
  HostWrite host_w_queue[$];
  HostRead  host_ar_queue[$];

  // expectations
  ExpWrite  exp_writes[$];          // not yet issued, receive order
  ExpWrite  issued_writes[$];       // AW issued, no B yet
  ExpRead   exp_reads[$];
  ExpCpl    exp_cpls[$];
  ExpMsg    exp_msgs[$];
  MmioWrite exp_mmio_writes[$];
  MmioRead  exp_mmio_reads[$];      // TLP not yet seen
  MmioRead  host_r_expect[16][$];   // per RID, in order
  HostWrite host_b_expect[16][$];
  MmioRead  tag_owner[16];          // outstanding or timed out

  int       next_seq;
  int       p_tlps_needed;
  int       tx_p_granted;
  int       tx_np_granted;
  int       tx_p_used;
  int       tx_np_used;
  int       writes_done;
  int       cpls_done;
  int       msgs_done;
  int       mmio_tlps_done;
  int       mmio_writes_in_row;     // MWr since the last MRd on tx
  int       mmio_writes_passing;    // most MWr in a row before an MRd
  int       poisoned_cpls;
  int       reads_issued;

  function automatic void clear_expectations();
    Impl::clear_expectations();
  endfunction


  // ---------------------------------------------------------------------------
  // Partner behaviour
  // ---------------------------------------------------------------------------

  int  rx_gap_percent;
  int  tx_ready_percent  = 100;
  bit  auto_credit_p     = 1;
  bit  auto_credit_np    = 1;
  int  grant_p_pending;
  int  grant_np_pending;
  int  mbx_ready_percent = 100;
  bit  mbx_hold;
  int  aw_ready_percent  = 100;
  int  w_ready_percent   = 100;
  int  ar_ready_percent  = 100;
  int  b_latency_min     = 20;
  int  b_latency_max     = 20;
  int  r_latency_min     = 20;
  int  r_latency_max     = 20;
  int  r_gap_percent;
  bit  b_hold;
  int  w_stall_after     = -1;
  bit  no_writes_allowed;
  int  host_gap_percent;
  int  host_ready_percent = 100;
  int  cpl_timeout       = 32'h4000;
  int  cpl_unexpect_extra;

  // CPL_TIMEOUT as the block applies it, at least 16 cycles
  function automatic int timeout_cycles();
    return (cpl_timeout < 16) ? 16 : cpl_timeout;
  endfunction

  // same-edge release of a held receive TLP and a held write response
  longint rx_release_cycle = -1;
  longint b_release_cycle  = -1;

  // NoC memory, shared with the checks at the end of a test
  bit [7:0] noc_memory [bit [63:0]];
  longint   last_b_cycle;
  longint   last_w_first_cycle;
  longint   last_r_cycle;
  longint   last_cpl_cycle;
  int       last_cpl_beats;
  int       endpoint_pending;

  // throughput windows
  bit     measure_rx;
  longint rx_valid_cycles;
  longint rx_beats;
  longint rx_window_cycles;
  bit     measure_tx;
  longint tx_pending_cycles;
  longint tx_beats;

  // ---------------------------------------------------------------------------
  // Ordering checks
  // ---------------------------------------------------------------------------

  // every posted write and mailbox message received before seq is complete
  function automatic void check_fence(int seq, string what);
    Impl::check_fence(seq, what);
  endfunction

  // a message waits for the writes of its stream, or of every stream
  // received before the last table write
  function automatic void check_release(ExpMsg m);
    Impl::check_release(m);
  endfunction

  // ---------------------------------------------------------------------------
  // Manager side events
  // ---------------------------------------------------------------------------

  function automatic ExpWrite on_write_address(bit [63:0] address, bit [7:0] len);
    return Impl::on_write_address(address, len);
  endfunction

  function automatic void on_write_beat(ExpWrite w, int beat, bit [255:0] data, bit [31:0] strb);
    Impl::on_write_beat(w, beat, data, strb);
  endfunction

  function automatic void on_write_response(bit [1:0] resp);
    Impl::on_write_response(resp);
  endfunction

  function automatic void on_read_address(bit [63:0] address, bit [7:0] len);
    Impl::on_read_address(address, len);
  endfunction

  // ---------------------------------------------------------------------------
  // Mailbox events
  // ---------------------------------------------------------------------------

  function automatic void on_message_offer(bit [63:0] data);
    Impl::on_message_offer(data);
  endfunction

  function automatic void on_message_accept(bit [63:0] data);
    Impl::on_message_accept(data);
  endfunction

  // ---------------------------------------------------------------------------
  // Transmit stream events
  // ---------------------------------------------------------------------------

  function automatic void on_completion(Tlp t);
    Impl::on_completion(t);
  endfunction

  function automatic void on_mmio_write_tlp(Tlp t);
    Impl::on_mmio_write_tlp(t);
  endfunction

  function automatic MmioRead on_mmio_read_tlp(Tlp t);
    return Impl::on_mmio_read_tlp(t);
  endfunction

  // ---------------------------------------------------------------------------
  // Expectations from the receive stimulus
  // ---------------------------------------------------------------------------

  function automatic RxItem new_item(dword_q_t dwords, int credit, string name);
    return Impl::new_item(dwords, credit, name);
  endfunction

  // posted write: AXI burst, mailbox message or drop
  function automatic RxItem expect_write(bit [63:0] address, bit [15:0] requester, bit [2:0] tc,
                                         dword_t payload[$], bit [3:0] first_be, bit [3:0] last_be,
                                         bit ecrc_good = 1, bit ep = 0, bit [2:0] attr = 0,
                                         bit may_drop = 0, bit [7:0] tag = 0);
    return Impl::expect_write(address, requester, tc, payload, first_be, last_be, ecrc_good, ep, attr, may_drop, tag);
  endfunction

  // memory read: AXI reads per 256-byte piece and one completion each
  function automatic RxItem expect_read(bit [63:0] address, int length, bit [15:0] requester, bit [7:0] tag,
                                        bit [3:0] first_be, bit [3:0] last_be, bit [2:0] tc = 0,
                                        bit [2:0] attr = 0, bit ecrc_good = 1, bit may_drop = 0,
                                        int poison_piece = -1, bit ep = 0);
    return Impl::expect_read(address, length, requester, tag, first_be, last_be, tc, attr, ecrc_good, may_drop, poison_piece, ep);
  endfunction

  // non-posted request answered with UR
  function automatic RxItem expect_unsupported(bit [2:0] fmt, bit [4:0] kind, bit [15:0] requester,
                                               bit [7:0] tag, bit [2:0] tc = 0, bit [2:0] attr = 0,
                                               bit ecrc_good = 1, int payload_dwords = 0);
    return Impl::expect_unsupported(fmt, kind, requester, tag, tc, attr, ecrc_good, payload_dwords);
  endfunction

  // posted message, dropped and counted
  function automatic RxItem expect_message_tlp(bit [15:0] requester, bit with_data, bit ecrc_good = 1);
    return Impl::expect_message_tlp(requester, with_data, ecrc_good);
  endfunction

  // ---------------------------------------------------------------------------
  // Endpoint completions for MMIO reads
  // ---------------------------------------------------------------------------

  function automatic bit [63:0] endpoint_word(bit [63:0] address);
    return Impl::endpoint_word(address);
  endfunction

  // completion for MMIO read m; variants build the faulty ones
  function automatic RxItem endpoint_completion(MmioRead m, bit [15:0] completer, bit [2:0] status = 0,
                                                bit ep = 0, int length = -1, bit [15:0] requester = 16'hFFFF,
                                                bit ecrc_good = 1, int tag = -1);
    return Impl::endpoint_completion(m, completer, status, ep, length, requester, ecrc_good, tag);
  endfunction

  // ---------------------------------------------------------------------------
  // MMIO accesses on the subordinate
  // ---------------------------------------------------------------------------

  function automatic bit [63:0] beat_address(bit [63:0] start, bit [2:0] size, int beat);
    return Impl::beat_address(start, size, beat);
  endfunction

  function automatic bit [7:0] beat_lanes(bit [63:0] address, bit [2:0] size);
    return Impl::beat_lanes(address, size);
  endfunction

  function automatic HostWrite host_write(bit [3:0] id, bit [63:0] address, bit [7:0] len, bit [2:0] size,
                                          bit [1:0] burst, bit [63:0] data[$], bit [7:0] strb[$]);
    return Impl::host_write(id, address, len, size, burst, data, strb);
  endfunction

  function automatic void host_read(bit [3:0] id, bit [63:0] address, bit [7:0] len, bit [2:0] size,
                                    bit [1:0] burst, int policies[$], output MmioRead reads[$]);
    Impl::host_read(id, address, len, size, burst, policies, reads);
  endfunction

  localparam bit [15:0] ENDPOINT_ID = 16'h0100;

  MmioRead late_reads[$];

  function automatic void free_tag(MmioRead m);
    Impl::free_tag(m);
  endfunction

  // endpoint answer to an MMIO read, by the policy of the read
  function automatic void answer_read(MmioRead m);
    Impl::answer_read(m);
  endfunction

  // late completions for timed-out reads, which the block must discard
  function automatic void send_late_completions();
    Impl::send_late_completions();
  endfunction

  // ---------------------------------------------------------------------------
  // Drain state
  // ---------------------------------------------------------------------------

  bit link_busy;
  bit host_busy;

  class RegAccess;
    bit        write;
    bit [15:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        err;
    bit        acked;
    bit        done;
  endclass

  RegAccess reg_requests[$];

  function automatic RegAccess reg_request(bit write, bit [15:0] address, bit [31:0] wdata);
    RegAccess request;
    request = new();
    request.write   = write;
    request.address = address;
    request.wdata   = wdata;
    return request;
  endfunction

  function automatic void finish_access(RegAccess request);
    Drain::finish_access(request);
  endfunction

  class CounterCheck;
    bit [15:0] address;
    string     name;
    int        expected;
    int        extra;
    bit        at_least;
  endclass

  function automatic CounterCheck counter(bit [15:0] address, string name, int expected, int extra = 0, bit at_least = 0);
    CounterCheck check;
    check = new();
    check.address  = address;
    check.name     = name;
    check.expected = expected;
    check.extra    = extra;
    check.at_least = at_least;
    return check;
  endfunction

  function automatic void compare_counter(CounterCheck check, bit [31:0] value);
    Drain::compare_counter(check, value);
  endfunction

  typedef CounterCheck counter_q_t[$];

  function automatic counter_q_t counter_plan();
    counter_q_t plan;
    for (int s = 0; s < 16; s++) plan.push_back(counter(REG_ECRC_ERR + 16'(4 * s), $sformatf("ECRC_ERR[%0d]", s), exp_ecrc_err[s]));
    plan.push_back(counter(REG_WIN_DROP, "WIN_DROP", exp_win_drop));
    plan.push_back(counter(REG_UNSUPPORTED, "UNSUPPORTED", exp_unsupported));
    plan.push_back(counter(REG_CPL_TIMEOUTS, "CPL_TIMEOUTS", exp_cpl_timeouts));
    plan.push_back(counter(REG_CPL_UNEXPECT, "CPL_UNEXPECT", exp_cpl_unexpect, cpl_unexpect_extra));
    plan.push_back(counter(REG_AXI_ERR, "AXI_ERR", exp_axi_err));
    plan.push_back(counter(REG_POISONED, "POISONED", exp_poisoned));
    plan.push_back(counter(REG_ECC_CORR, "ECC_CORR", exp_ecc_corr_min, 0, 1));
    plan.push_back(counter(REG_ECC_UNCORR, "ECC_UNCORR", exp_ecc_uncorr_min, 0, 1));
    return plan;
  endfunction

  function automatic bit link_idle();
    return !link_busy && rx_queue.size() == 0;
  endfunction

  function automatic int live_completions();
    return Drain::live_completions();
  endfunction

  function automatic int live_reads();
    return Drain::live_reads();
  endfunction

  function automatic string pending_text();
    return Drain::pending_text();
  endfunction

  function automatic bit drained();
    return Drain::drained();
  endfunction

  class Drain;

    static function void finish_access(RegAccess request);
      if (!request.acked) fail($sformatf("register %s at 0x%04h cut off", request.write ? "write" : "read", request.address));
      if (request.write && request.rdata != 0) begin
        fail($sformatf("write of 0x%08h to %s returned read data 0x%08h, expected 0", request.wdata,
                       register_name(request.address), request.rdata));
      end
      if (request.write && win_lock && lock_holds(request.address)) begin
        if (!request.err) fail($sformatf("write to %s with LOCK set returned reg_err 0", register_name(request.address)));
        return;
      end
      if (request.err) fail($sformatf("reg_err on the access to 0x%04h", request.address));
      if (!request.write) return;
      case (request.address)
        REG_OWN_ID:      own_id          = request.wdata[15:0];
        REG_WIN_BASE_LO: win_base[31:12] = request.wdata[31:12];
        REG_WIN_BASE_HI: win_base[63:32] = request.wdata;
        REG_WIN_MASK_LO: win_mask[31:12] = request.wdata[31:12];
        REG_WIN_MASK_HI: win_mask[63:32] = request.wdata;
        REG_WIN_CTRL: begin
          win_enable = request.wdata[0];
          win_lock   = request.wdata[1];
        end
        REG_CPL_TIMEOUT: cpl_timeout     = request.wdata[23:0];
        default: begin
          if (request.address >= REG_STREAM && request.address < REG_STREAM + 64) begin
            stream_table[(request.address - REG_STREAM) / 4] = request.wdata;
            table_fence_seq = next_seq;
          end
        end
      endcase
    endfunction

    // ECC counters are only bounded below, because a word may be read more
    // than once
    static function void compare_counter(CounterCheck check, bit [31:0] value);
      int expected;
      expected = (check.expected > 16'hFFFF) ? 16'hFFFF : check.expected;
      if (check.at_least) begin
        if (expected == 0 && value != 0) fail($sformatf("%s counter is %0d, expected 0", check.name, value));
        if (expected > 0 && int'(value) < expected) fail($sformatf("%s counter is %0d, expected at least %0d", check.name, value, expected));
      end else if (int'(value) < expected || int'(value) > expected + check.extra) begin
        fail($sformatf("%s counter is %0d, expected %0d%s", check.name, value, expected,
                       check.extra > 0 ? $sformatf(" to %0d", expected + check.extra) : ""));
      end
    endfunction

    static function int live_writes();
      int count;
      count = issued_writes.size();
      foreach (exp_writes[i]) if (!exp_writes[i].may_drop) count++;
      return count;
    endfunction

    static function int live_completions();
      int count;
      count = 0;
      foreach (exp_cpls[i]) if (!exp_cpls[i].may_drop) count++;
      return count;
    endfunction

    static function int live_messages();
      int count;
      count = 0;
      foreach (exp_msgs[i]) if (!exp_msgs[i].may_discard) count++;
      return count;
    endfunction

    static function int live_mmio_writes();
      int count;
      count = 0;
      foreach (exp_mmio_writes[i]) if (!exp_mmio_writes[i].may_drop) count++;
      return count;
    endfunction

    static function int live_mmio_reads();
      int count;
      count = 0;
      foreach (exp_mmio_reads[i]) if (!exp_mmio_reads[i].may_drop) count++;
      return count;
    endfunction

    static function int host_open();
      int count;
      count = host_aw_queue.size() + host_w_queue.size() + host_ar_queue.size() + host_busy;
      for (int i = 0; i < 16; i++) count += host_b_expect[i].size() + host_r_expect[i].size();
      return count;
    endfunction

    static function string pending_text();
      return $sformatf("rx queue %0d, writes %0d, reads %0d, completions %0d, messages %0d, MMIO writes %0d, MMIO reads %0d, host %0d",
                       rx_queue.size() + link_busy, live_writes(), live_reads(), live_completions(),
                       live_messages(), live_mmio_writes(), live_mmio_reads(), host_open());
    endfunction

    static function int live_reads();
      int count;
      count = 0;
      foreach (exp_reads[i]) if (!exp_reads[i].may_drop) count++;
      return count;
    endfunction

    static function bit drained();
      return link_idle() && live_writes() == 0 && live_reads() == 0 && live_completions() == 0 &&
             live_messages() == 0 && live_mmio_writes() == 0 && live_mmio_reads() == 0 && host_open() == 0;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Bodies
  // ---------------------------------------------------------------------------

  // The simulator inlines package functions at every call site, which made the
  // testbench take most of an hour to compile. Class methods are not
  // inlined, so the bodies live here and the package functions call them.
  class Impl;

    static function void clear_register_model();
      own_id          = '0;
      win_base        = '0;
      win_mask        = '0;
      win_enable      = 0;
      win_lock        = 0;
      table_fence_seq = 0;
      cpl_timeout     = 32'h4000;
      foreach (stream_table[s]) stream_table[s] = '0;
      clear_expected_counters();
    endfunction

    static function void clear_expected_counters();
      foreach (exp_ecrc_err[s]) exp_ecrc_err[s] = 0;
      exp_win_drop       = 0;
      exp_unsupported    = 0;
      exp_cpl_timeouts   = 0;
      exp_cpl_unexpect   = 0;
      exp_axi_err        = 0;
      exp_poisoned       = 0;
      exp_ecc_corr_min   = 0;
      exp_ecc_uncorr_min = 0;
    endfunction

    static function int stream_of(bit [15:0] id, bit [2:0] tc);
      for (int s = 0; s < 16; s++) begin
        if (stream_table[s][31] && stream_table[s][18:16] == tc && stream_table[s][15:0] == id) begin
          return s;
        end
      end
      return 0;
    endfunction

    static function bit in_window(bit [63:0] address);
      return win_enable && ((address[63:12] & win_mask[63:12]) == (win_base[63:12] & win_mask[63:12]));
    endfunction

    static function bit lock_holds(bit [15:0] address);
      if (address >= REG_STREAM && address < REG_STREAM + 64) return 1;
      return address inside {REG_WIN_BASE_LO, REG_WIN_BASE_HI, REG_WIN_MASK_LO, REG_WIN_MASK_HI, REG_WIN_CTRL};
    endfunction

    static function string register_name(bit [15:0] address);
      if (address >= REG_STREAM && address < REG_STREAM + 64) return $sformatf("STREAM[%0d]", (address - REG_STREAM) / 4);
      case (address)
        REG_BLOCK_ID:    return "BLOCK_ID";
        REG_OWN_ID:      return "OWN_ID";
        REG_STATUS:      return "STATUS";
        REG_WIN_BASE_LO: return "WIN_BASE_LO";
        REG_WIN_BASE_HI: return "WIN_BASE_HI";
        REG_WIN_MASK_LO: return "WIN_MASK_LO";
        REG_WIN_MASK_HI: return "WIN_MASK_HI";
        REG_WIN_CTRL:    return "WIN_CTRL";
        REG_CPL_TIMEOUT: return "CPL_TIMEOUT";
        default:         return $sformatf("register 0x%04h", address);
      endcase
    endfunction

    static function bit [31:0] register_value(bit [15:0] address);
      if (address >= REG_STREAM && address < REG_STREAM + 64) return stream_table[(address - REG_STREAM) / 4] & 32'h8007_FFFF;
      case (address)
        REG_BLOCK_ID:    return BLOCK_ID_VALUE;
        REG_OWN_ID:      return {16'h0, own_id};
        REG_WIN_BASE_LO: return {win_base[31:12], 12'h0};
        REG_WIN_BASE_HI: return win_base[63:32];
        REG_WIN_MASK_LO: return {win_mask[31:12], 12'h0};
        REG_WIN_MASK_HI: return win_mask[63:32];
        REG_WIN_CTRL:    return {30'h0, win_lock, win_enable};
        REG_CPL_TIMEOUT: return cpl_timeout;
        default:         return 0;
      endcase
    endfunction

    static function bit [7:0] memory_pattern(bit [63:0] address);
      bit [31:0] mix;
      mix = address[31:0] ^ address[63:32] ^ 32'h9E37_79B9;
      mix = mix * 32'h85EB_CA6B;
      mix = mix ^ (mix >> 13);
      return mix[7:0] ^ mix[23:16];
    endfunction

    static function bit [7:0] endpoint_pattern(bit [63:0] address);
      return memory_pattern(address ^ 64'h5A5A_0000_0000_0000) ^ 8'hC3;
    endfunction

    static function bit [7:0] reference_byte(bit [63:0] address);
      if (reference.exists(address)) return reference[address];
      return memory_pattern(address);
    endfunction

    static function bit error_region(bit [63:0] address);
      return address[44];
    endfunction

    static function void crc_init();
      for (int n = 0; n < 256; n++) begin
        bit [31:0] value;
        value = n;
        for (int k = 0; k < 8; k++) value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
        crc_table[n] = value;
      end
      crc_ready = 1;
    endfunction

    static function bit [31:0] crc32(byte_q_t bytes);
      bit [31:0] crc;
      if (!crc_ready) crc_init();
      crc = 32'hFFFF_FFFF;
      foreach (bytes[i]) crc = crc_table[(crc ^ bytes[i]) & 8'hFF] ^ (crc >> 8);
      return ~crc;
    endfunction

    static function bit [31:0] ecrc_of(byte_q_t bytes);
      byte_q_t masked;
      masked = bytes;
      masked[0] = masked[0] | 8'h01;
      masked[2] = masked[2] | 8'h40;
      return crc32(masked);
    endfunction

    static function dword_q_t bytes_to_dwords(byte_q_t bytes);
      dword_q_t dwords;
      for (int i = 0; i < bytes.size(); i += 4) begin
        dwords.push_back({bytes[i+3], bytes[i+2], bytes[i+1], bytes[i]});
      end
      return dwords;
    endfunction

    static function byte_q_t dwords_to_bytes(dword_q_t dwords);
      byte_q_t bytes;
      foreach (dwords[i]) begin
        for (int b = 0; b < 4; b++) bytes.push_back(dwords[i][8*b +: 8]);
      end
      return bytes;
    endfunction

    static function dword_q_t seal(byte_q_t bytes, bit good = 1);
      dword_q_t dwords;
      bit [31:0] ecrc;
      ecrc = ecrc_of(bytes);
      if (!good) ecrc = ecrc ^ 32'h0000_0100;
      dwords = bytes_to_dwords(bytes);
      dwords.push_back(ecrc);
      return dwords;
    endfunction

    static function byte_q_t request_header(bit [2:0] fmt, bit [4:0] kind, bit [2:0] tc, bit [2:0] attr,
                                               bit ep, bit [9:0] length, bit [15:0] requester, bit [7:0] tag,
                                               bit [3:0] last_be, bit [3:0] first_be, bit [63:0] address);
      byte_q_t h;
      h.push_back({fmt, kind});
      h.push_back({1'b0, tc, 1'b0, attr[2], 2'b00});
      h.push_back({1'b1, ep, attr[1:0], 2'b00, length[9:8]});
      h.push_back(length[7:0]);
      h.push_back(requester[15:8]);
      h.push_back(requester[7:0]);
      h.push_back(tag);
      h.push_back({last_be, first_be});
      if (fmt[0]) begin
        h.push_back(address[63:56]);
        h.push_back(address[55:48]);
        h.push_back(address[47:40]);
        h.push_back(address[39:32]);
      end
      h.push_back(address[31:24]);
      h.push_back(address[23:16]);
      h.push_back(address[15:8]);
      h.push_back({address[7:2], 2'b00});
      return h;
    endfunction

    static function byte_q_t completion_header(bit with_data, bit [2:0] tc, bit [2:0] attr, bit ep,
                                                  bit [9:0] length, bit [15:0] completer, bit [2:0] status,
                                                  bit [11:0] byte_count, bit [15:0] requester, bit [7:0] tag,
                                                  bit [6:0] lower_address);
      byte_q_t h;
      h.push_back({with_data ? 3'b010 : 3'b000, TYPE_CPL});
      h.push_back({1'b0, tc, 1'b0, attr[2], 2'b00});
      h.push_back({1'b1, ep, attr[1:0], 2'b00, length[9:8]});
      h.push_back(length[7:0]);
      h.push_back(completer[15:8]);
      h.push_back(completer[7:0]);
      h.push_back({status, 1'b0, byte_count[11:8]});
      h.push_back(byte_count[7:0]);
      h.push_back(requester[15:8]);
      h.push_back(requester[7:0]);
      h.push_back(tag);
      h.push_back({1'b0, lower_address});
      return h;
    endfunction

    static function Tlp parse_tlp(dword_q_t dwords);
      Tlp t;
      byte_q_t b;
      t = new();
      b = dwords_to_bytes(dwords);
      t.fmt    = b[0][7:5];
      t.kind   = b[0][4:0];
      t.tc     = b[1][6:4];
      t.attr   = {b[1][2], b[2][5:4]};
      t.td     = b[2][7];
      t.ep     = b[2][6];
      t.length = {b[2][1:0], b[3]};
      t.header_dwords = t.fmt[0] ? 4 : 3;
      if (t.kind == TYPE_CPL) begin
        t.completer     = {b[4], b[5]};
        t.status        = b[6][7:5];
        t.bcm           = b[6][4];
        t.byte_count    = {b[6][3:0], b[7]};
        t.requester     = {b[8], b[9]};
        t.tag           = b[10];
        t.lower_address = b[11][6:0];
      end else begin
        t.requester = {b[4], b[5]};
        t.tag       = b[6];
        t.last_be   = b[7][7:4];
        t.first_be  = b[7][3:0];
        if (t.fmt[0]) t.address = {b[8], b[9], b[10], b[11], b[12], b[13], b[14], b[15][7:2], 2'b00};
        else          t.address = {32'h0, b[8], b[9], b[10], b[11][7:2], 2'b00};
      end
      if (t.fmt[1]) begin
        int count;
        count = (t.length == 0) ? 1024 : int'(t.length);
        for (int i = 0; i < count && t.header_dwords + i < dwords.size(); i++) begin
          t.payload.push_back(dwords[t.header_dwords + i]);
        end
      end
      return t;
    endfunction

    static function int lowest_set(bit [3:0] be);
      for (int i = 0; i < 4; i++) if (be[i]) return i;
      return 0;
    endfunction

    static function int highest_set(bit [3:0] be);
      for (int i = 3; i >= 0; i--) if (be[i]) return i;
      return 3;
    endfunction

    static function int read_byte_count(int length, bit [3:0] first_be, bit [3:0] last_be);
      if (length == 1) begin
        if (first_be == 0) return 1;
        return highest_set(first_be) - lowest_set(first_be) + 1;
      end
      return 4 * length - lowest_set(first_be) - (3 - highest_set(last_be));
    endfunction

    static function void clear_expectations();
      rx_queue.delete();
      host_aw_queue.delete();
      host_w_queue.delete();
      host_ar_queue.delete();
      exp_writes.delete();
      issued_writes.delete();
      exp_reads.delete();
      exp_cpls.delete();
      exp_msgs.delete();
      exp_mmio_writes.delete();
      exp_mmio_reads.delete();
      for (int i = 0; i < 16; i++) begin
        host_r_expect[i].delete();
        host_b_expect[i].delete();
        tag_owner[i] = null;
      end
      p_tlps_needed = 0;
      tx_p_granted  = 0;
      tx_np_granted = 0;
      tx_p_used     = 0;
      tx_np_used    = 0;
    endfunction

    static function void check_fence(int seq, string what);
      foreach (exp_writes[i]) begin
        if (!exp_writes[i].may_drop && exp_writes[i].seq < seq) begin
          fail($sformatf("%s (rx #%0d) passed posted write rx #%0d at 0x%0h, not yet issued",
                         what, seq, exp_writes[i].seq, exp_writes[i].address));
        end
      end
      foreach (issued_writes[i]) begin
        if (issued_writes[i].seq < seq) begin
          fail($sformatf("%s (rx #%0d) passed posted write rx #%0d at 0x%0h, no write response yet",
                         what, seq, issued_writes[i].seq, issued_writes[i].address));
        end
      end
      foreach (exp_msgs[i]) begin
        if (!exp_msgs[i].may_discard && exp_msgs[i].seq < seq) begin
          fail($sformatf("%s (rx #%0d) passed mailbox message rx #%0d still at the port",
                         what, seq, exp_msgs[i].seq));
        end
      end
    endfunction

    static function void check_release(ExpMsg m);
      ExpWrite pending[$];
      pending = {exp_writes, issued_writes};
      foreach (pending[i]) begin
        ExpWrite w;
        w = pending[i];
        if (!w.may_drop && w.seq < m.seq && (w.stream == m.stream || w.seq < m.global_fence)) begin
          fail($sformatf("mailbox message rx #%0d (stream %0d, data 0x%016h) released before posted write rx #%0d (stream %0d, 0x%0h) had its response",
                         m.seq, m.stream, m.data, w.seq, w.stream, w.address));
        end
      end
    endfunction

    static function ExpWrite on_write_address(bit [63:0] address, bit [7:0] len);
      ExpWrite w;
      while (exp_writes.size() > 0 && exp_writes[0].may_drop &&
             (exp_writes[0].address != address || exp_writes[0].beats != int'(len) + 1)) begin
        void'(exp_writes.pop_front());
      end
      if (exp_writes.size() == 0) begin
        fail($sformatf("unexpected AW at 0x%0h, AWLEN %0d", address, len));
        return null;
      end
      w = exp_writes.pop_front();
      w.issued = 1;
      if (w.address != address || w.beats != int'(len) + 1) begin
        fail($sformatf("AW of rx #%0d: address 0x%0h AWLEN %0d, expected 0x%0h AWLEN %0d",
                       w.seq, address, len, w.address, w.beats - 1));
      end
      issued_writes.push_back(w);
      if (issued_writes.size() > tracker_entries) begin
        fail($sformatf("%0d writes outstanding, more than the %0d tracker entries",
                       issued_writes.size(), tracker_entries));
      end
      return w;
    endfunction

    static function void on_write_beat(ExpWrite w, int beat, bit [255:0] data, bit [31:0] strb);
      if (w == null) return;
      if (beat == 0) begin
        w.first_w_cycle    = cycle;
        last_w_first_cycle = cycle;
      end
      if (w.zero_from >= 0 && beat >= w.zero_from) begin
        if (strb != 0) begin
          fail($sformatf("write rx #%0d beat %0d after the uncorrectable beat has WSTRB 0x%08h, expected 0",
                         w.seq, beat, strb));
        end
        return;
      end
      if (strb != w.strb[beat]) begin
        fail($sformatf("write rx #%0d at 0x%0h beat %0d: WSTRB 0x%08h, expected 0x%08h",
                       w.seq, w.address, beat, strb, w.strb[beat]));
      end
      for (int k = 0; k < 32; k++) begin
        if (strb[k] && data[8*k +: 8] != w.data[beat][8*k +: 8]) begin
          fail($sformatf("write rx #%0d at 0x%0h beat %0d lane %0d: data 0x%02h, expected 0x%02h",
                         w.seq, w.address, beat, k, data[8*k +: 8], w.data[beat][8*k +: 8]));
        end
      end
    endfunction

    static function void on_write_response(bit [1:0] resp);
      ExpWrite w;
      if (issued_writes.size() == 0) begin
        fail("write response with no write outstanding");
        return;
      end
      w = issued_writes.pop_front();
      if (resp != 0) exp_axi_err++;
      writes_done++;
    endfunction

    static function void on_read_address(bit [63:0] address, bit [7:0] len);
      ExpRead r;
      while (exp_reads.size() > 0 && exp_reads[0].may_drop &&
             (exp_reads[0].address != address || exp_reads[0].beats != int'(len) + 1)) begin
        void'(exp_reads.pop_front());
      end
      if (exp_reads.size() == 0) begin
        fail($sformatf("unexpected AR at 0x%0h, ARLEN %0d", address, len));
        return;
      end
      r = exp_reads.pop_front();
      reads_issued++;
      if (r.address != address || r.beats != int'(len) + 1) begin
        fail($sformatf("AR of rx #%0d: address 0x%0h ARLEN %0d, expected 0x%0h ARLEN %0d",
                       r.seq, address, len, r.address, r.beats - 1));
      end
      check_fence(r.seq, $sformatf("AR at 0x%0h", address));
    endfunction

    static function void on_message_offer(bit [63:0] data);
      while (exp_msgs.size() > 0 && exp_msgs[0].may_discard && exp_msgs[0].data != data) begin
        void'(exp_msgs.pop_front());
      end
      if (exp_msgs.size() == 0) begin
        fail($sformatf("unexpected mailbox message 0x%016h", data));
        return;
      end
      if (exp_msgs[0].data != data) begin
        fail($sformatf("mailbox message 0x%016h, expected rx #%0d with 0x%016h",
                       data, exp_msgs[0].seq, exp_msgs[0].data));
      end
      if (!exp_msgs[0].offered) begin
        exp_msgs[0].offered     = 1;
        exp_msgs[0].offer_cycle = cycle;
        check_release(exp_msgs[0]);
      end
    endfunction

    static function void on_message_accept(bit [63:0] data);
      on_message_offer(data);
      if (exp_msgs.size() > 0) exp_msgs[0].accept_cycle = cycle;
      void'(exp_msgs.pop_front());
      msgs_done++;
    endfunction

    static function void on_completion(Tlp t);
      ExpCpl c;
      string tag;
      while (exp_cpls.size() > 0 && exp_cpls[0].may_drop &&
             (exp_cpls[0].tag != t.tag || exp_cpls[0].requester != t.requester)) begin
        void'(exp_cpls.pop_front());
      end
      if (exp_cpls.size() == 0) begin
        fail($sformatf("unexpected completion: requester 0x%04h tag %0d status %0d", t.requester, t.tag, t.status));
        return;
      end
      c = exp_cpls.pop_front();
      tag = $sformatf("completion of rx #%0d (%s, requester 0x%04h tag %0d)", c.seq, c.name, c.requester, c.tag);
      if (t.fmt != (c.with_data ? 3'b010 : 3'b000)) fail($sformatf("%s: Fmt %03b", tag, t.fmt));
      if (t.requester != c.requester) fail($sformatf("%s: requester ID 0x%04h", tag, t.requester));
      if (t.tag != c.tag) fail($sformatf("%s: tag %0d", tag, t.tag));
      if (t.completer != own_id) fail($sformatf("%s: completer ID 0x%04h, OWN_ID 0x%04h", tag, t.completer, own_id));
      if (t.status != c.status) fail($sformatf("%s: status %0d, expected %0d", tag, t.status, c.status));
      if (t.bcm) fail($sformatf("%s: BCM set", tag));
      if (t.tc != c.tc) fail($sformatf("%s: TC %0d, expected %0d", tag, t.tc, c.tc));
      if (t.attr != c.attr) fail($sformatf("%s: Attr %0d, expected %0d", tag, t.attr, c.attr));
      if (t.byte_count != c.byte_count) fail($sformatf("%s: Byte Count %0d, expected %0d", tag, t.byte_count, c.byte_count));
      if (c.check_lower_address && t.lower_address != c.lower_address) begin
        fail($sformatf("%s: Lower Address 0x%02h, expected 0x%02h", tag, t.lower_address, c.lower_address));
      end
      if (c.with_data && int'(t.length) != (c.length & 1023)) begin
        fail($sformatf("%s: Length %0d, expected %0d", tag, t.length, c.length));
      end
      if (c.ep >= 0 && t.ep != c.ep[0]) fail($sformatf("%s: EP %0d, expected %0d", tag, t.ep, c.ep));
      if (t.ep) poisoned_cpls++;
      last_cpl_cycle = t.first_cycle;
      last_cpl_beats = (t.header_dwords + t.payload.size() + 8) / 8;
      if (c.with_data && !t.ep) begin
        byte_q_t bytes;
        foreach (t.payload[i]) for (int b = 0; b < 4; b++) bytes.push_back(t.payload[i][8*b +: 8]);
        foreach (c.data[i]) begin
          if (c.data_valid[i] && bytes[i] != c.data[i]) begin
            fail($sformatf("%s: payload byte %0d is 0x%02h, expected 0x%02h", tag, i, bytes[i], c.data[i]));
          end
        end
      end
      cpls_done++;
    endfunction

    static function void on_mmio_write_tlp(Tlp t);
      MmioWrite m;
      string tag;
      tx_p_used++;
      if (tx_p_used > tx_p_granted) fail($sformatf("MMIO MWr sent with no posted transmit credit (%0d granted)", tx_p_granted));
      while (exp_mmio_writes.size() > 0 && exp_mmio_writes[0].may_drop && exp_mmio_writes[0].address != t.address) begin
        void'(exp_mmio_writes.pop_front());
      end
      if (exp_mmio_writes.size() == 0) begin
        fail($sformatf("unexpected MMIO MWr at 0x%0h", t.address));
        return;
      end
      m = exp_mmio_writes.pop_front();
      tag = $sformatf("MMIO MWr at 0x%0h", m.address);
      if (t.address != m.address) fail($sformatf("%s: address 0x%0h", tag, t.address));
      if (t.header_dwords != (m.address[63:32] != 0 ? 4 : 3)) fail($sformatf("%s: %0d-dword header", tag, t.header_dwords));
      if (int'(t.length) != m.length) fail($sformatf("%s: Length %0d, expected %0d", tag, t.length, m.length));
      if (t.first_be != m.first_be || t.last_be != m.last_be) begin
        fail($sformatf("%s: byte enables %04b %04b, expected %04b %04b", tag, t.first_be, t.last_be, m.first_be, m.last_be));
      end
      if (t.requester != own_id || t.tc != 0 || t.attr != 0 || t.tag != 0 || t.ep) begin
        fail($sformatf("%s: requester 0x%04h TC %0d Attr %0d tag %0d EP %0d", tag, t.requester, t.tc, t.attr, t.tag, t.ep));
      end
      for (int i = 0; i < m.length; i++) begin
        bit [3:0] be;
        be = (i == 0) ? m.first_be : m.last_be;
        for (int b = 0; b < 4; b++) begin
          if (be[b] && t.payload[i][8*b +: 8] != m.data[32*i + 8*b +: 8]) begin
            fail($sformatf("%s: payload dword %0d is 0x%08h, expected 0x%08h", tag, i, t.payload[i], m.data[32*i +: 32]));
          end
        end
      end
      mmio_writes_in_row++;
      mmio_tlps_done++;
    endfunction

    static function MmioRead on_mmio_read_tlp(Tlp t);
      MmioRead m;
      string tag;
      tx_np_used++;
      if (tx_np_used > tx_np_granted) fail($sformatf("MMIO MRd sent with no non-posted transmit credit (%0d granted)", tx_np_granted));
      while (exp_mmio_reads.size() > 0 && exp_mmio_reads[0].may_drop && exp_mmio_reads[0].address != t.address) begin
        void'(exp_mmio_reads.pop_front());
      end
      if (exp_mmio_reads.size() == 0) begin
        fail($sformatf("unexpected MMIO MRd at 0x%0h tag %0d", t.address, t.tag));
        return null;
      end
      m = exp_mmio_reads.pop_front();
      tag = $sformatf("MMIO MRd at 0x%0h", m.address);
      if (t.address != m.address) fail($sformatf("%s: address 0x%0h", tag, t.address));
      if (t.header_dwords != (m.address[63:32] != 0 ? 4 : 3)) fail($sformatf("%s: %0d-dword header", tag, t.header_dwords));
      if (int'(t.length) != m.length) fail($sformatf("%s: Length %0d, expected %0d", tag, t.length, m.length));
      if (t.first_be != m.first_be || t.last_be != m.last_be) begin
        fail($sformatf("%s: byte enables %04b %04b, expected %04b %04b", tag, t.first_be, t.last_be, m.first_be, m.last_be));
      end
      if (t.requester != own_id || t.ep) fail($sformatf("%s: requester 0x%04h EP %0d", tag, t.requester, t.ep));
      if (t.tag > 15) fail($sformatf("%s: tag %0d outside 0 to 15", tag, t.tag));
      if (tag_owner[t.tag[3:0]] != null) begin
        fail($sformatf("%s: tag %0d still in use by the read at 0x%0h", tag, t.tag, tag_owner[t.tag[3:0]].address));
      end
      if (mmio_writes_in_row > mmio_writes_passing) mmio_writes_passing = mmio_writes_in_row;
      mmio_writes_in_row = 0;
      m.tag       = t.tag;
      m.tlp_cycle = cycle;
      tag_owner[t.tag[3:0]] = m;
      mmio_tlps_done++;
      return m;
    endfunction

    static function RxItem new_item(dword_q_t dwords, int credit, string name);
      RxItem item;
      item = new();
      item.dwords = dwords;
      item.credit = credit;
      item.name   = name;
      item.seq    = next_seq++;
      return item;
    endfunction

    static function RxItem expect_write(bit [63:0] address, bit [15:0] requester, bit [2:0] tc,
                                           dword_t payload[$], bit [3:0] first_be, bit [3:0] last_be,
                                           bit ecrc_good = 1, bit ep = 0, bit [2:0] attr = 0,
                                           bit may_drop = 0, bit [7:0] tag = 0);
      byte_q_t bytes;
      RxItem item;
      int length;
      int stream;
      length = payload.size();
      bytes = request_header(address[63:32] != 0 ? 3'b011 : 3'b010, TYPE_MEM, tc, attr, ep,
                             length[9:0], requester, tag, length == 1 ? 4'h0 : last_be, first_be, address);
      foreach (payload[i]) for (int b = 0; b < 4; b++) bytes.push_back(payload[i][8*b +: 8]);
      item   = new_item(seal(bytes, ecrc_good), CREDIT_P, "MWr");
      stream = stream_of(requester, tc);

      if (!ecrc_good) begin
        exp_ecrc_err[stream]++;
        return item;
      end
      if (ep) begin
        exp_poisoned++;
        return item;
      end
      if (length > 64) begin
        exp_unsupported++;
        return item;
      end

      // mailbox window
      if (in_window(address)) begin
        ExpMsg m;
        if (length != 2 || first_be != 4'hF || last_be != 4'hF || address[2] != 0) begin
          exp_win_drop++;
          return item;
        end
        m = new();
        m.seq          = item.seq;
        m.stream       = stream;
        m.global_fence = table_fence_seq;
        m.data         = {payload[1], payload[0]};
        exp_msgs.push_back(m);
        item.name = "window MWr";
        return item;
      end

      // AXI burst
      begin
        ExpWrite w;
        int first_lane;
        w = new();
        w.seq      = item.seq;
        w.stream   = stream;
        w.address  = {address[63:5], 5'b0};
        first_lane = address[4:2];
        w.beats    = (first_lane * 4 + 4 * length + 31) / 32;
        w.may_drop = may_drop;
        w.item     = item;
        w.response_error = error_region(address);
        for (int beat = 0; beat < w.beats; beat++) begin
          w.data.push_back('0);
          w.strb.push_back('0);
        end
        for (int i = 0; i < length; i++) begin
          int beat;
          int lane;
          bit [3:0] be;
          beat = (first_lane + i) / 8;
          lane = (first_lane + i) % 8;
          be   = (i == 0) ? first_be : (i == length - 1) ? last_be : 4'hF;
          w.data[beat][32*lane +: 32] = payload[i];
          w.strb[beat][4*lane +: 4]   = be;
          if (!may_drop) begin
            for (int b = 0; b < 4; b++) begin
              if (be[b]) reference[{address[63:2], 2'b00} + 4 * i + b] = payload[i][8*b +: 8];
            end
          end
        end
        exp_writes.push_back(w);
      end
      return item;
    endfunction

    static function RxItem expect_read(bit [63:0] address, int length, bit [15:0] requester, bit [7:0] tag,
                                          bit [3:0] first_be, bit [3:0] last_be, bit [2:0] tc = 0,
                                          bit [2:0] attr = 0, bit ecrc_good = 1, bit may_drop = 0,
                                          int poison_piece = -1, bit ep = 0);
      byte_q_t bytes;
      RxItem item;
      bit [63:0] start;
      bit [63:0] stop;
      int total;
      int done_bytes;
      int stream;
      bytes = request_header(address[63:32] != 0 ? 3'b001 : 3'b000, TYPE_MEM, tc, attr, ep,
                             length[9:0], requester, tag, length == 1 ? 4'h0 : last_be, first_be, address);
      item   = new_item(seal(bytes, ecrc_good), CREDIT_NP, "MRd");
      stream = stream_of(requester, tc);
      if (!ecrc_good) begin
        exp_ecrc_err[stream]++;
        return item;
      end
      if (ep) exp_poisoned++;

      start = {address[63:2], 2'b00};
      stop  = start + 4 * length;
      total = read_byte_count(length, first_be, length == 1 ? 4'h0 : last_be);
      done_bytes = 0;
      while (start < stop) begin
        bit [63:0] piece_end;
        ExpRead r;
        ExpCpl  c;
        int piece_dwords;
        piece_end = {start[63:8], 8'h00} + 256;
        if (piece_end > stop) piece_end = stop;
        piece_dwords = int'(piece_end - start) / 4;

        r = new();
        r.seq     = item.seq;
        r.address = {start[63:5], 5'b0};
        r.beats   = int'(piece_end - r.address + 31) / 32;
        r.response_error = error_region(start);
        r.may_drop = may_drop;
        exp_reads.push_back(r);

        c = new();
        c.seq       = item.seq;
        c.name      = "MRd";
        c.with_data = 1;
        c.requester = requester;
        c.tag       = tag;
        c.tc        = tc;
        c.attr      = attr;
        c.length    = piece_dwords;
        c.may_drop  = may_drop;
        c.byte_count = 12'(total - done_bytes);
        if (done_bytes == 0) begin
          c.lower_address = (length == 1 && first_be == 0) ? start[6:0] : 7'(start[6:0] + lowest_set(first_be));
        end else begin
          c.lower_address = start[6:0];
        end
        c.ep = (r.response_error || poison_piece == int'((start - {address[63:2], 2'b00}) / 256)) ? 1 : 0;
        for (int i = 0; i < 4 * piece_dwords; i++) begin
          bit [63:0] byte_address;
          int dword_index;
          bit [3:0] be;
          byte_address = start + i;
          dword_index  = int'(byte_address - {address[63:2], 2'b00}) / 4;
          be = (dword_index == 0) ? first_be : (dword_index == length - 1) ? last_be : 4'hF;
          if (length == 1 && first_be == 0) be = 4'h0;
          c.data.push_back(reference_byte(byte_address));
          c.data_valid.push_back(be[byte_address[1:0]]);
        end
        if (done_bytes == 0) done_bytes = 4 * piece_dwords - lowest_set(first_be);
        else                 done_bytes += 4 * piece_dwords;
        exp_cpls.push_back(c);
        start = piece_end;
      end
      return item;
    endfunction

    static function RxItem expect_unsupported(bit [2:0] fmt, bit [4:0] kind, bit [15:0] requester,
                                                 bit [7:0] tag, bit [2:0] tc = 0, bit [2:0] attr = 0,
                                                 bit ecrc_good = 1, int payload_dwords = 0);
      byte_q_t bytes;
      RxItem item;
      ExpCpl c;
      int stream;
      bytes = request_header(fmt, kind, tc, attr, 0, payload_dwords == 0 ? 10'd1 : payload_dwords[9:0],
                             requester, tag, 4'h0, 4'hF, 64'h0000_0000_0100_0040);
      for (int i = 0; i < 4 * payload_dwords; i++) bytes.push_back(8'(i * 7 + 1));
      item   = new_item(seal(bytes, ecrc_good), CREDIT_NP, "UR request");
      stream = stream_of(requester, tc);
      if (!ecrc_good) begin
        exp_ecrc_err[stream]++;
        return item;
      end
      exp_unsupported++;
      c = new();
      c.seq        = item.seq;
      c.name       = "UR";
      c.with_data  = 0;
      c.requester  = requester;
      c.tag        = tag;
      c.tc         = tc;
      c.attr       = attr;
      c.status     = 3'b001;
      c.byte_count = 4;
      c.check_lower_address = 0;
      exp_cpls.push_back(c);
      return item;
    endfunction

    static function RxItem expect_message_tlp(bit [15:0] requester, bit with_data, bit ecrc_good = 1);
      byte_q_t bytes;
      RxItem item;
      bytes = request_header(with_data ? 3'b011 : 3'b001, TYPE_MSG, 0, 0, 0, with_data ? 10'd1 : 10'd0,
                             requester, 0, 4'h0, 4'h0, 64'h0);
      bytes[7] = 8'h7F;
      if (with_data) for (int b = 0; b < 4; b++) bytes.push_back(8'hA0 + 8'(b));
      item = new_item(seal(bytes, ecrc_good), CREDIT_P, "Msg");
      if (!ecrc_good) exp_ecrc_err[stream_of(requester, 0)]++;
      else            exp_unsupported++;
      return item;
    endfunction

    static function bit [63:0] endpoint_word(bit [63:0] address);
      bit [63:0] word;
      for (int b = 0; b < 8; b++) word[8*b +: 8] = endpoint_pattern({address[63:3], 3'b000} + b);
      return word;
    endfunction

    static function RxItem endpoint_completion(MmioRead m, bit [15:0] completer, bit [2:0] status = 0,
                                                  bit ep = 0, int length = -1, bit [15:0] requester = 16'hFFFF,
                                                  bit ecrc_good = 1, int tag = -1);
      byte_q_t bytes;
      RxItem item;
      bit [63:0] word;
      int count;
      int bytes_asked;
      bit [6:0] lower;
      count = (length < 0) ? m.length : length;
      if (requester == 16'hFFFF) requester = own_id;
      if (tag < 0) tag = m.tag;
      bytes_asked = read_byte_count(m.length, m.first_be, m.last_be);
      lower = 7'(m.address[6:0] + lowest_set(m.first_be));
      word = endpoint_word(m.address);
      if (status != 0) begin
        bytes = completion_header(0, 0, 0, ep, 0, completer, status, 12'(bytes_asked), requester, 8'(tag), lower);
      end else begin
        bytes = completion_header(1, 0, 0, ep, 10'(count), completer, status, 12'(bytes_asked), requester, 8'(tag), lower);
        for (int i = 0; i < count; i++) begin
          for (int b = 0; b < 4; b++) bytes.push_back(endpoint_pattern(m.address + 4 * i + b));
        end
      end
      item = new_item(seal(bytes, ecrc_good), CREDIT_CPL, "CplD");
      if (!ecrc_good) exp_ecrc_err[stream_of(completer, 0)]++;
      else if (ep) exp_poisoned++;
      return item;
    endfunction

    static function bit [63:0] beat_address(bit [63:0] start, bit [2:0] size, int beat);
      bit [63:0] aligned;
      aligned = start & ~((64'd1 << size) - 1);
      return (beat == 0) ? start : aligned + beat * (64'd1 << size);
    endfunction

    static function bit [7:0] beat_lanes(bit [63:0] address, bit [2:0] size);
      bit [7:0] lanes;
      int low;
      int high;
      low  = address[2:0];
      high = int'(address[2:0] & ~((3'd1 << size) - 1)) + (1 << size) - 1;
      lanes = '0;
      for (int k = low; k <= high; k++) lanes[k] = 1;
      return lanes;
    endfunction

    static function HostWrite host_write(bit [3:0] id, bit [63:0] address, bit [7:0] len, bit [2:0] size,
                                            bit [1:0] burst, bit [63:0] data[$], bit [7:0] strb[$]);
      HostWrite w;
      w = new();
      w.id      = id;
      w.address = address;
      w.len     = len;
      w.size    = size;
      w.burst   = burst;
      w.data    = data;
      w.strb    = strb;
      if (burst == 2'b01 && size <= 3) begin
        for (int n = 0; n <= int'(len); n++) begin
          MmioWrite m;
          bit [63:0] word;
          bit [7:0] s;
          word = beat_address(address, size, n) & ~64'd7;
          s = strb[n];
          if (s == 0) continue;
          m = new();
          if (s[7:4] == 0) begin
            m.address  = word;
            m.length   = 1;
            m.first_be = s[3:0];
            m.data     = {32'h0, data[n][31:0]};
          end else if (s[3:0] == 0) begin
            m.address  = word + 4;
            m.length   = 1;
            m.first_be = s[7:4];
            m.data     = {32'h0, data[n][63:32]};
          end else begin
            m.address  = word;
            m.length   = 2;
            m.first_be = s[3:0];
            m.last_be  = s[7:4];
            m.data     = data[n];
          end
          exp_mmio_writes.push_back(m);
          p_tlps_needed++;
        end
        w.resp = 2'b00;
      end else begin
        w.resp = 2'b10;
      end
      w.p_needed = p_tlps_needed;
      host_aw_queue.push_back(w);
      host_w_queue.push_back(w);
      return w;
    endfunction

    static function void host_read(bit [3:0] id, bit [63:0] address, bit [7:0] len, bit [2:0] size,
                                      bit [1:0] burst, int policies[$], output MmioRead reads[$]);
      HostRead r;
      bit valid;
      reads.delete();
      valid = (burst == 2'b01 && size <= 3);
      for (int n = 0; n <= int'(len); n++) begin
        MmioRead m;
        bit [63:0] at;
        bit [63:0] word;
        m = new();
        at   = beat_address(address, size, n);
        word = at & ~64'd7;
        m.id     = id;
        m.lanes  = beat_lanes(at, size);
        m.last   = (n == int'(len));
        m.policy = (n < policies.size()) ? policies[n] : EP_NORMAL;
        if (!valid) m.policy = EP_NOTLP;
        if (m.lanes[7:4] == 0) begin
          m.address  = word;
          m.length   = 1;
          m.first_be = m.lanes[3:0];
        end else if (m.lanes[3:0] == 0) begin
          m.address  = word + 4;
          m.length   = 1;
          m.first_be = m.lanes[7:4];
        end else begin
          m.address  = word;
          m.length   = 2;
          m.first_be = m.lanes[3:0];
          m.last_be  = m.lanes[7:4];
        end
        m.data   = endpoint_word(word);
        m.slverr = !(m.policy == EP_NORMAL || m.policy == EP_BADREQ || m.policy == EP_MANUAL);
        host_r_expect[id].push_back(m);
        if (m.policy != EP_NOTLP) exp_mmio_reads.push_back(m);
        reads.push_back(m);
      end
      r = new();
      r.beats   = reads;
      r.id      = id;
      r.address = address;
      r.len     = len;
      r.size    = size;
      r.burst   = burst;
      host_ar_queue.push_back(r);
    endfunction

    static function void free_tag(MmioRead m);
      if (m.tag >= 0 && tag_owner[m.tag[3:0]] == m) tag_owner[m.tag[3:0]] = null;
    endfunction

    static function void answer_read(MmioRead m);
      RxItem item;
      case (m.policy)
        EP_NORMAL, EP_UR, EP_POISON, EP_BADLEN: begin
          case (m.policy)
            EP_UR:     item = endpoint_completion(m, ENDPOINT_ID, 3'b001);
            EP_POISON: item = endpoint_completion(m, ENDPOINT_ID, 0, 1);
            EP_BADLEN: item = endpoint_completion(m, ENDPOINT_ID, 0, 0, m.length == 1 ? 2 : 1);
            default:   item = endpoint_completion(m, ENDPOINT_ID);
          endcase
          m.cpl_seq = item.seq;
          rx_queue.push_back(item);
          free_tag(m);
        end
        EP_BADREQ: begin
          rx_queue.push_back(endpoint_completion(m, ENDPOINT_ID, 0, 0, -1, own_id ^ 16'h0101));
          exp_cpl_unexpect++;
          item = endpoint_completion(m, ENDPOINT_ID);
          m.cpl_seq = item.seq;
          rx_queue.push_back(item);
          free_tag(m);
        end
        EP_BADECRC: begin
          rx_queue.push_back(endpoint_completion(m, ENDPOINT_ID, 0, 0, -1, 16'hFFFF, 0));
          exp_cpl_timeouts++;
          late_reads.push_back(m);
        end
        EP_LOST: begin
          rx_queue.push_back(endpoint_completion(m, ENDPOINT_ID));
          exp_cpl_timeouts++;
          late_reads.push_back(m);
        end
        EP_DROP: begin
          exp_cpl_timeouts++;
          late_reads.push_back(m);
        end
        default: ;
      endcase
    endfunction

    static function void send_late_completions();
      while (late_reads.size() > 0) begin
        MmioRead m;
        m = late_reads.pop_front();
        rx_queue.push_back(endpoint_completion(m, ENDPOINT_ID));
        cpl_unexpect_extra++;
        free_tag(m);
      end
    endfunction

  endclass

endpackage
