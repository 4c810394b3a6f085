// =============================================================================
// pcie_rp_txn_tb.sv
// Self-checking top-level testbench of pcie_rp_txn
// =============================================================================

`timescale 1ns / 1ps

module pcie_rp_txn_tb;

  import pcie_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  real    period_ns     = 1.0;
  real    cfg_period_ns = 5.0;
  real    cfg_phase_ns  = 0.37;
  string  test          = "workload";
  int     seed          = 1;
  int     tracker       = 16;
  int     b_latency     = 125;
  int     b_spread      = 50;
  longint cycle_limit   = 70000;

  // ---------------------------------------------------------------------------
  // Design ports
  // ---------------------------------------------------------------------------

  logic         clk       = 0;
  logic         cfg_clk   = 0;
  logic         rst_n     = 0;
  logic         cfg_rst_n = 0;

  logic         rx_valid;
  logic         rx_ready;
  logic [255:0] rx_data;
  logic         rx_sop;
  logic         rx_eop;
  logic [7:0]   rx_dwen;
  logic         rx_credit_p;
  logic         rx_credit_np;
  logic         rx_credit_cpl;

  logic         tx_valid;
  logic         tx_ready;
  logic [255:0] tx_data;
  logic         tx_sop;
  logic         tx_eop;
  logic [7:0]   tx_dwen;
  logic         tx_credit_p;
  logic         tx_credit_np;

  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [5:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [5:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [5:0]   m_axi_arid;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [5:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [3:0]   s_axi_awid;
  logic [63:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [63:0]  s_axi_wdata;
  logic [7:0]   s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [3:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [3:0]   s_axi_arid;
  logic [63:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [3:0]   s_axi_rid;
  logic [63:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;

  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_err;

  logic         mbx_valid;
  logic         mbx_ready;
  logic [63:0]  mbx_data;

  logic         scan_en   = 0;
  logic         scan_mode = 0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  // ---------------------------------------------------------------------------
  // Design and partners
  // ---------------------------------------------------------------------------

  pcie_rp_txn dut (.*);

  tb_link u_link (
    .clk, .rst_n,
    .rx_valid, .rx_ready, .rx_data, .rx_sop, .rx_eop, .rx_dwen,
    .rx_credit_p, .rx_credit_np, .rx_credit_cpl,
    .tx_valid, .tx_ready, .tx_data, .tx_sop, .tx_eop, .tx_dwen,
    .tx_credit_p, .tx_credit_np
  );

  tb_axi_memory u_memory (
    .clk, .rst_n,
    .m_axi_awvalid, .m_axi_awready, .m_axi_awid, .m_axi_awaddr, .m_axi_awlen, .m_axi_awsize, .m_axi_awburst,
    .m_axi_wvalid, .m_axi_wready, .m_axi_wdata, .m_axi_wstrb, .m_axi_wlast,
    .m_axi_bvalid, .m_axi_bready, .m_axi_bid, .m_axi_bresp,
    .m_axi_arvalid, .m_axi_arready, .m_axi_arid, .m_axi_araddr, .m_axi_arlen, .m_axi_arsize, .m_axi_arburst,
    .m_axi_rvalid, .m_axi_rready, .m_axi_rid, .m_axi_rdata, .m_axi_rresp, .m_axi_rlast
  );

  tb_mmio_host u_host (
    .clk, .rst_n,
    .s_axi_awvalid, .s_axi_awready, .s_axi_awid, .s_axi_awaddr, .s_axi_awlen, .s_axi_awsize, .s_axi_awburst,
    .s_axi_wvalid, .s_axi_wready, .s_axi_wdata, .s_axi_wstrb, .s_axi_wlast,
    .s_axi_bvalid, .s_axi_bready, .s_axi_bid, .s_axi_bresp,
    .s_axi_arvalid, .s_axi_arready, .s_axi_arid, .s_axi_araddr, .s_axi_arlen, .s_axi_arsize, .s_axi_arburst,
    .s_axi_rvalid, .s_axi_rready, .s_axi_rid, .s_axi_rdata, .s_axi_rresp, .s_axi_rlast
  );

  tb_reg_master u_reg (
    .cfg_clk, .cfg_rst_n, .reg_req, .reg_ack, .reg_write, .reg_addr, .reg_wdata, .reg_rdata, .reg_err
  );

  tb_mailbox_sink u_mailbox (
    .clk, .rst_n, .mbx_valid, .mbx_ready, .mbx_data
  );

  // ---------------------------------------------------------------------------
  // Clocks and watchdog
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cfg_phase=%f", cfg_phase_ns));
    void'($value$plusargs("tracker=%d", tracker));
    void'($value$plusargs("b_latency=%d", b_latency));
    void'($value$plusargs("b_spread=%d", b_spread));
    void'($value$plusargs("period_ns=%f", period_ns));
    tracker_entries = tracker;
    void'($urandom(seed));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // cfg_clk is asynchronous to clk, with its own phase
  initial begin
    #(cfg_phase_ns);
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // The count moves on the falling edge, so every rising-edge process sees
  // the same value.
  always @(negedge clk) cycle++;

  initial begin
    #1;
    while (cycle <= cycle_limit) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle_limit));
  end

  // ---------------------------------------------------------------------------
  // Reset rules
  // ---------------------------------------------------------------------------

  int edges_since_release;

  function automatic void check_quiet(string when);
    string busy;
    busy = "";
    if (rx_ready)      busy = {busy, " rx_ready"};
    if (tx_valid)      busy = {busy, " tx_valid"};
    if (m_axi_awvalid) busy = {busy, " m_axi_awvalid"};
    if (m_axi_wvalid)  busy = {busy, " m_axi_wvalid"};
    if (m_axi_bready)  busy = {busy, " m_axi_bready"};
    if (m_axi_arvalid) busy = {busy, " m_axi_arvalid"};
    if (m_axi_rready)  busy = {busy, " m_axi_rready"};
    if (s_axi_awready) busy = {busy, " s_axi_awready"};
    if (s_axi_wready)  busy = {busy, " s_axi_wready"};
    if (s_axi_bvalid)  busy = {busy, " s_axi_bvalid"};
    if (s_axi_arready) busy = {busy, " s_axi_arready"};
    if (s_axi_rvalid)  busy = {busy, " s_axi_rvalid"};
    if (mbx_valid)     busy = {busy, " mbx_valid"};
    if (rx_credit_p)   busy = {busy, " rx_credit_p"};
    if (rx_credit_np)  busy = {busy, " rx_credit_np"};
    if (rx_credit_cpl) busy = {busy, " rx_credit_cpl"};
    if (busy != "") fail($sformatf("%s:%s high", when, busy));
  endfunction

  // DR-4: no handshake on or after the first reset edge, nor on the two
  // edges of the synchronous release
  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_release = 0;
      check_quiet("clk edge with rst_n asserted");
    end else begin
      if (edges_since_release < 1000) edges_since_release++;
      if (edges_since_release <= 2) check_quiet($sformatf("clk edge %0d after rst_n was released", edges_since_release));
    end
  end

  always @(negedge rst_n) begin
    #(period_ns * 0.05);
    check_quiet("rst_n just asserted");
  end

  always @(negedge cfg_rst_n) begin
    #(period_ns * 0.05);
    if (reg_ack) fail("reg_ack high just after cfg_rst_n was asserted");
  end

  // ---------------------------------------------------------------------------
  // Reset and register helpers
  // ---------------------------------------------------------------------------

  localparam bit [63:0] WINDOW    = 64'h0000_0000_FEE0_0000;
  localparam bit [15:0] OWN       = 16'h0008;
  localparam bit [15:0] REQ_A     = 16'h0100;
  localparam bit [15:0] REQ_B     = 16'h0200;
  localparam bit [15:0] REQ_C     = 16'h0300;

  int window_slot;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Reset falls a tenth of a period before a clk edge, so an interface
  // that is not forced low at once would take a beat on that edge.
  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.9);
    rst_n    = 0;
    in_reset = 1;
    @(posedge clk);
    clear_expectations();
    clear_register_model();
    late_reads.delete();
    cpl_unexpect_extra = 0;
    reference = noc_memory;
  endtask

  task automatic release_core_reset();
    #(period_ns * 0.3);
    rst_n    = 1;
    in_reset = 0;
  endtask

  task automatic core_reset(int hold = 6);
    assert_core_reset();
    wait_cycles(hold);
    release_core_reset();
    wait_cycles(4);
  endtask

  task automatic reg_run(RegAccess request);
    reg_requests.push_back(request);
    while (!request.done) @(posedge clk);
  endtask

  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                            output bit err, output bit acked);
    RegAccess request;
    request = reg_request(write, address, wdata);
    reg_run(request);
    rdata = request.rdata;
    err   = request.err;
    acked = request.acked;
  endtask

  task automatic register_write(bit [15:0] address, bit [31:0] data);
    RegAccess request;
    request = reg_request(1, address, data);
    reg_run(request);
    finish_access(request);
  endtask

  task automatic register_read(bit [15:0] address, output bit [31:0] data);
    RegAccess request;
    request = reg_request(0, address, 0);
    reg_run(request);
    finish_access(request);
    data = request.rdata;
  endtask

  task automatic register_expect(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    RegAccess request;
    request = reg_request(0, address, 0);
    reg_run(request);
    finish_access(request);
    if ((request.rdata & mask) != (expected & mask)) begin
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, request.rdata, expected, mask));
    end
  endtask

  task automatic program_block();
    register_write(REG_OWN_ID, {16'h0, OWN});
    register_write(REG_WIN_BASE_LO, WINDOW[31:0]);
    register_write(REG_WIN_BASE_HI, WINDOW[63:32]);
    register_write(REG_WIN_MASK_LO, 32'hFFFF_F000);
    register_write(REG_WIN_MASK_HI, 32'hFFFF_FFFF);
    register_write(REG_WIN_CTRL, 1);
  endtask

  // both resets from power-up, then the reset values
  task automatic bring_up();
    rst_n     = 0;
    cfg_rst_n = 0;
    in_reset  = 1;
    clear_expectations();
    clear_register_model();
    wait_cycles(8);
    // Each reset pin stays low across at least two rising edges of its clock
    // (interface specification, section 7): two more cfg_clk edges, whatever the
    // phase of cfg_clk, and the release away from an edge.
    repeat (2) @(posedge cfg_clk);
    #(cfg_period_ns * 0.4);
    cfg_rst_n = 1;
    #(period_ns * 0.3);
    rst_n    = 1;
    in_reset = 0;
    wait_cycles(6);
    register_expect(REG_BLOCK_ID, BLOCK_ID_VALUE);
    register_expect(REG_OWN_ID, 0);
    register_expect(REG_STATUS, 0);
    register_expect(REG_WIN_CTRL, 0);
    register_expect(REG_CPL_TIMEOUT, 32'h0000_4000);
    cpl_timeout = 32'h4000;
    program_block();
  endtask

  // ---------------------------------------------------------------------------
  // Counters, memory and drain
  // ---------------------------------------------------------------------------

  // read every counter against its expected count, then clear it
  task automatic check_counters();
    CounterCheck plan[$];
    plan = counter_plan();
    foreach (plan[i]) begin
      RegAccess request;
      request = reg_request(0, plan[i].address, 0);
      reg_run(request);
      finish_access(request);
      compare_counter(plan[i], request.rdata);
      request = reg_request(1, plan[i].address, 0);
      reg_run(request);
      finish_access(request);
    end
    clear_expected_counters();
    cpl_unexpect_extra = 0;
  endtask

  task automatic check_memory();
    foreach (reference[address]) begin
      bit [7:0] actual;
      actual = noc_memory.exists(address) ? noc_memory[address] : memory_pattern(address);
      if (actual != reference[address]) begin
        fail($sformatf("NoC memory at 0x%0h holds 0x%02h, expected 0x%02h from the last posted write", address, actual, reference[address]));
      end
    end
  endtask

  // wait for every expected transfer, then for every receive credit
  task automatic drain(string step, int limit = 20000, bit credits = 1);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(posedge clk);
      if (++waited > limit) fail($sformatf("%s: not drained after %0d cycles: %s", step, limit, pending_text()));
    end
    waited = 0;
    while (credits && !u_link.credits_home()) begin
      @(posedge clk);
      if (++waited > 200) fail($sformatf("%s: receive credits not all returned: %s", step, u_link.credit_text()));
    end
  endtask

  task automatic wait_until_sent(RxItem item, int limit = 5000);
    int waited;
    waited = 0;
    while (!item.sent) begin
      @(posedge clk);
      if (++waited > limit) fail($sformatf("%s rx #%0d not accepted in %0d cycles", item.name, item.seq, limit));
    end
  endtask

  task automatic wait_for(string what, int limit, ref bit flag);
    int waited;
    waited = 0;
    while (!flag) begin
      @(posedge clk);
      if (++waited > limit) fail($sformatf("%s not seen in %0d cycles", what, limit));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  function automatic dword_q_t random_payload(int count);
    dword_q_t payload;
    for (int i = 0; i < count; i++) payload.push_back($urandom());
    return payload;
  endfunction

  function automatic RxItem send(RxItem item);
    rx_queue.push_back(item);
    return item;
  endfunction

  function automatic RxItem send_write(bit [63:0] address, int dwords, bit [15:0] requester = REQ_A,
                                       bit [2:0] tc = 0, bit [3:0] first_be = 4'hF, bit [3:0] last_be = 4'hF,
                                       bit good = 1, bit ep = 0, bit may_drop = 0);
    return send(expect_write(address, requester, tc, random_payload(dwords), first_be, last_be, good, ep, 0, may_drop));
  endfunction

  function automatic RxItem send_message(bit [15:0] requester = REQ_A, bit [2:0] tc = 0, bit good = 1);
    dword_q_t payload;
    bit [63:0] address;
    payload = random_payload(2);
    address = WINDOW + 8 * (window_slot++ % 512);
    return send(expect_write(address, requester, tc, payload, 4'hF, 4'hF, good));
  endfunction

  function automatic RxItem send_read(bit [63:0] address, int dwords, bit [7:0] tag, bit [15:0] requester = REQ_A,
                                      bit [3:0] first_be = 4'hF, bit [3:0] last_be = 4'hF, bit [2:0] tc = 0,
                                      bit [2:0] attr = 0, bit good = 1, bit may_drop = 0, int poison_piece = -1);
    return send(expect_read(address, dwords, requester, tag, first_be, last_be, tc, attr, good, may_drop, poison_piece));
  endfunction

  function automatic void mmio_write(bit [3:0] id, bit [63:0] address, int beats, bit [2:0] size = 3,
                                     bit [1:0] burst = 1, bit random_strobes = 0);
    bit [63:0] data[$];
    bit [7:0] strb[$];
    for (int n = 0; n < beats; n++) begin
      bit [7:0] lanes;
      lanes = beat_lanes(beat_address(address, size, n), size);
      data.push_back({$urandom(), $urandom()});
      strb.push_back(random_strobes ? lanes & 8'($urandom()) : lanes);
    end
    void'(host_write(id, address, 8'(beats - 1), size, burst, data, strb));
  endfunction

  task automatic mmio_read(bit [3:0] id, bit [63:0] address, int beats, bit [2:0] size = 3,
                           bit [1:0] burst = 1, int policy = EP_NORMAL, output MmioRead reads[$]);
    int policies[$];
    for (int n = 0; n < beats; n++) policies.push_back(policy);
    host_read(id, address, 8'(beats - 1), size, burst, policies, reads);
  endtask

  task automatic mmio_read_simple(bit [3:0] id, bit [63:0] address, int beats, bit [2:0] size = 3, int policy = EP_NORMAL);
    MmioRead reads[$];
    mmio_read(id, address, beats, size, 1, policy, reads);
  endtask

  task automatic write_stream(int s, bit [15:0] id, bit [2:0] tc, bit valid = 1);
    int waited;
    waited = 0;
    while (!link_idle()) begin
      @(posedge clk);
      if (++waited > 20000) fail("receive stream never idle for the stream-table write");
    end
    register_write(REG_STREAM + 16'(4 * s), {valid, 12'h0, tc, id});
  endtask

  task automatic report_throughput(string rx_name, string tx_name);
    real rx_pct;
    real tx_pct;
    rx_pct = (rx_valid_cycles > 0) ? 100.0 * rx_beats / rx_valid_cycles : 0.0;
    tx_pct = (tx_pending_cycles > 0) ? 100.0 * tx_beats / tx_pending_cycles : 0.0;
    $display("rx: %0d beats accepted in %0d cycles with rx_valid high", rx_beats, rx_valid_cycles);
    $display("rx: %0d beats accepted in %0d cycles from the first beat to the last", rx_beats, rx_window_cycles);
    $display("tx: %0d beats sent in %0d cycles with tx_ready high and completions pending", tx_beats, tx_pending_cycles);
    if (rx_name != "") $display("FIGURE %s %0.1f", rx_name, rx_pct);
    if (tx_name != "") $display("FIGURE %s %0.1f", tx_name, tx_pct);
  endtask

  // ---------------------------------------------------------------------------
  // Workload
  // ---------------------------------------------------------------------------

  // Write i starts at dword i mod 8 of a 512-byte slot, with a 3-dword header
  // below 4 GB for the odd groups of eight and a 4-dword one above it for the
  // even groups, so every start dword meets both header sizes.
  function automatic bit [63:0] write_mix_address(int i);
    bit [63:0] base;
    base = ((i / 8) % 2) ? 64'h0000_0000_5000_0000 : 64'h0000_0001_1000_0000;
    return base + 512 * i + 4 * (i % 8);
  endfunction

  // 256-byte writes back to back, 4 KB reads, some MMIO and some window
  // writes, every transfer checked. DR-6 and DR-7: the 4 KB reads measure
  // the transmit rate at the stated read latency, and at 250 in read250.
  task automatic run_workload(int writes, int read_every, int read_latency, bit report_250);
    int reads;
    b_latency_min = b_latency - b_spread;
    b_latency_max = b_latency;
    r_latency_min = read_latency - 10;
    r_latency_max = read_latency;
    write_stream(2, REQ_B, 0);

    rx_valid_cycles = 0;
    rx_beats        = 0;
    rx_window_cycles = 0;
    tx_pending_cycles = 0;
    tx_beats        = 0;
    measure_rx      = 1;
    reads           = 0;
    for (int i = 0; i < writes; i++) begin
      void'(send_write(write_mix_address(i), 64, (i % 3 == 0) ? REQ_B : REQ_A));
      if (i % read_every == read_every - 1) begin
        void'(send_read(64'h0000_0002_4000_0000 + 4096 * reads, 1024, 8'(reads), REQ_C, 4'hF, 4'hF, 3'(reads % 2), 3'(reads % 4)));
        reads++;
      end
      if (i % 100 == 50) begin
        mmio_write(4'(i % 16), 64'h0000_0040_0000_1000 + 64 * i, 2);
        mmio_read_simple(4'(i % 16), 64'h0000_0000_8000_0000 + 64 * i, 1);
      end
      if (i % 150 == 75) void'(send_message(REQ_B));
    end

    fork
      begin
        while (!link_idle()) @(posedge clk);
        measure_rx = 0;
      end
      // The window opens once the completions of the first two 4 KB reads
      // (16 each) have left. Before that no read backlog exists, and the
      // second read waits for the responses of the writes before it.
      begin
        while (cpls_done < 32) @(posedge clk);
        measure_tx = 1;
        while (exp_cpls.size() > 0) @(posedge clk);
        measure_tx = 0;
      end
    join
    drain("workload", 40000);
    check_memory();
    check_counters();
    if (report_250) report_throughput("", "tx_throughput_250_pct");
    else            report_throughput("rx_throughput_pct", "tx_throughput_pct");
  endtask

  // ---------------------------------------------------------------------------
  // Latency
  // ---------------------------------------------------------------------------

  task automatic run_latency();
    int posted_worst;
    int mailbox_worst;
    b_latency_min = 5;
    b_latency_max = 5;
    r_latency_min = 5;
    r_latency_max = 5;
    posted_worst  = 0;
    mailbox_worst = 0;

    // posted: 1-beat and multi-beat writes with empty queues
    for (int shape = 0; shape < 5; shape++) begin
      RxItem item;
      int latency;
      bit [63:0] address;
      int dwords;
      case (shape)
        0: begin address = 64'h0000_0000_1000_0040; dwords = 1;  end
        1: begin address = 64'h0000_0000_1000_0104; dwords = 3;  end
        2: begin address = 64'h0000_0000_1000_0200; dwords = 8;  end
        3: begin address = 64'h0000_0003_1000_0400; dwords = 64; end
        default: begin address = 64'h0000_0000_1000_0a0c; dwords = 61; end
      endcase
      item = send_write(address, dwords);
      drain($sformatf("posted latency shape %0d", shape));
      wait_cycles(20);
      latency = int'(last_w_first_cycle - item.last_cycle);
      $display("posted latency, %0d dwords at 0x%0h: %0d cycles", dwords, address, latency);
      if (latency > posted_worst) posted_worst = latency;
    end

    // mailbox: to the handshake with mbx_ready high, from the last awaited
    // B, or from the window write's last beat when nothing is awaited
    for (int shape = 0; shape < 4; shape++) begin
      RxItem  write_item;
      RxItem  message;
      ExpMsg  expected;
      longint start;
      int     latency;
      string  name;
      if (shape < 3) begin
        b_hold = 1;
        write_item = send_write(64'h0000_0000_1000_1000 + 64 * shape, 16, REQ_A);
        if (shape == 2) void'(send_write(64'h0000_0000_1000_2000, 8, REQ_A));
        wait_until_sent(write_item);
        wait_cycles(40);
      end
      case (shape)
        1: begin
          // DR-10: window write's last beat and the last outstanding B on one edge
          dword_q_t payload;
          name    = "last B and the window write's last beat on one edge";
          payload = random_payload(2);
          message = expect_write(WINDOW + 8 * (window_slot++), REQ_A, 0, payload, 4'hF, 4'hF);
          message.release_cycle = cycle + 6;
          b_release_cycle       = cycle + 6;
          void'(send(message));
          expected = message_of(message);
          wait_until_sent(message);
          wait_cycles(2);
          if (last_b_cycle != message.last_cycle) begin
            fail($sformatf("DR-10 setup: message accepted at %0d, write response at %0d, not on one edge", message.last_cycle, last_b_cycle));
          end
          start = last_b_cycle;
        end
        3: begin
          name     = "window write with nothing to wait for";
          message  = send_message(REQ_A);
          expected = message_of(message);
          wait_until_sent(message);
          start = message.last_cycle;
        end
        default: begin
          name     = (shape == 0) ? "message waiting for one B" : "message waiting for two Bs";
          message  = send_message(REQ_A);
          expected = message_of(message);
          wait_until_sent(message);
          wait_cycles(40);
          if (expected.offered) fail("mailbox message released before its write response");
          b_release_cycle = cycle + 3;
          if (shape == 2) begin
            while (b_release_cycle >= 0) @(posedge clk);
            wait_cycles(3);
            b_release_cycle = cycle + 3;
          end
          while (issued_writes.size() > 0) @(posedge clk);
          start = last_b_cycle;
        end
      endcase
      while (expected.accept_cycle < 0) begin
        @(posedge clk);
        if (cycle > start + 200) fail($sformatf("mailbox latency, %s: message not taken 200 cycles after edge 0", name));
      end
      if (expected.offer_cycle != expected.accept_cycle) begin
        fail($sformatf("mailbox latency, %s: mbx_ready low when the message was offered", name));
      end
      latency = int'(expected.accept_cycle - start);
      $display("mailbox latency, %s: %0d cycles", name, latency);
      if (latency > mailbox_worst) mailbox_worst = latency;
      b_hold = 0;
      drain($sformatf("mailbox latency, %s", name));
    end

    // completions: last R beat to the first beat on tx
    for (int shape = 0; shape < 5; shape++) begin
      int latency;
      bit [63:0] address;
      int dwords;
      case (shape)
        0: begin address = 64'h0000_0000_2000_0040; dwords = 1;  end
        1: begin address = 64'h0000_0000_2000_0104; dwords = 3;  end
        2: begin address = 64'h0000_0000_2000_0200; dwords = 8;  end
        3: begin address = 64'h0000_0003_2000_0400; dwords = 64; end
        default: begin address = 64'h0000_0000_2000_0a20; dwords = 56; end
      endcase
      void'(send_read(address, dwords, 8'(shape)));
      drain($sformatf("completion latency shape %0d", shape));
      wait_cycles(20);
      latency = int'(last_cpl_cycle - last_r_cycle);
      $display("completion latency, %0d dwords at 0x%0h: %0d cycles for %0d beats", dwords, address, latency, last_cpl_beats);
      if (latency > 11 + last_cpl_beats) begin
        fail($sformatf("completion of %0d beats sent %0d cycles after its last R beat, bound %0d",
                       last_cpl_beats, latency, 11 + last_cpl_beats));
      end
    end

    // UR completions: last beat of the request to the first beat on tx
    for (int shape = 0; shape < 2; shape++) begin
      RxItem item;
      int latency;
      if (shape == 0) item = send(expect_unsupported(3'b000, TYPE_CFG0, REQ_C, 8'h40));
      else            item = send(expect_unsupported(3'b010, TYPE_IO, REQ_C, 8'h41, 0, 0, 1, 1));
      drain($sformatf("UR completion latency case %0d", shape));
      wait_cycles(20);
      latency = int'(last_cpl_cycle - item.last_cycle);
      $display("UR completion latency, case %0d: %0d cycles", shape, latency);
      if (latency > 23) fail($sformatf("UR completion sent %0d cycles after its request, bound 23", latency));
    end

    check_counters();
    $display("FIGURE posted_latency_cycles %0d", posted_worst);
    $display("FIGURE mailbox_latency_cycles %0d", mailbox_worst);
    if (posted_worst > 11) fail($sformatf("posted latency %0d cycles, bound 11", posted_worst));
    if (mailbox_worst > 7) fail($sformatf("mailbox latency %0d cycles, bound 7", mailbox_worst));
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone
  // ---------------------------------------------------------------------------

  function automatic RxItem orphan_beats();
    RxItem item;
    item = new_item(random_payload(14), CREDIT_NONE, "orphan beats");
    item.no_sop = 1;
    return send(item);
  endfunction

  task automatic background_traffic(int count, bit [63:0] base);
    for (int i = 0; i < count; i++) begin
      void'(send_write(base + 256 * i, 8 + 7 * (i % 9), (i % 2) ? REQ_A : REQ_B));
      if (i % 4 == 1) void'(send_read(base + 64'h0000_0001_0000_0000 + 1024 * i, 200, 8'(i)));
      if (i % 6 == 2) mmio_write(4'(i), 64'h0000_0000_9000_0000 + 64 * i, 2);
      if (i % 6 == 3) mmio_read_simple(4'(i), 64'h0000_0000_A000_0000 + 64 * i, 2);
      if (i % 7 == 4 && win_enable) void'(send_message(REQ_B));
    end
  endtask

  bit read_done;

  task automatic run_reset_core();
    bit [31:0] value;
    int waited;
    b_latency_min = 60;
    b_latency_max = 90;
    r_latency_min = 30;
    r_latency_max = 40;

    // DR-3: rst_n alone with a write burst split after three W beats
    background_traffic(30, 64'h0000_0001_2000_0000);
    w_stall_after = 3;
    waited = 0;
    while (!(u_memory.beats_in_burst == 3 && !m_axi_wready)) begin
      @(posedge clk);
      if (++waited > 5000) fail("DR-3 setup: no write burst stalled after three beats");
    end
    wait_cycles(3);
    $display("[%0d] DR-3: rst_n asserted with 3 W beats of a burst accepted, %s", cycle, pending_text());
    assert_core_reset();
    w_stall_after = -1;

    // a register read made while the core is in reset is held
    read_done = 0;
    fork
      begin
        register_read(REG_CPL_TIMEOUT, value);
        if (value != 32'h4000) fail($sformatf("CPL_TIMEOUT read across rst_n is 0x%0h, expected the reset value", value));
        read_done = 1;
      end
    join_none
    wait_cycles(8);

    // DR-3, DR-4: an access on every interface in the first cycle after release
    void'(orphan_beats());
    void'(send_write(64'h0000_0001_2100_0000, 16));
    void'(send_read(64'h0000_0001_2100_0000, 16, 8'h11));
    mmio_write(4'h3, 64'h0000_0000_9100_0000, 1);
    mmio_read_simple(4'h4, 64'h0000_0000_A100_0000, 1);
    release_core_reset();
    while (!read_done) @(posedge clk);
    drain("first accesses after rst_n");
    check_memory();
    check_counters();

    // rst_n in mid-TLP with read data outstanding
    program_block();
    background_traffic(20, 64'h0000_0001_2200_0000);
    waited = 0;
    while (!(u_link.current != null && u_link.beat > 0 && u_link.beats > 3 && u_memory.read_bursts.size() > 0)) begin
      @(posedge clk);
      if (++waited > 5000) fail("reset setup: no TLP in mid-stream with reads outstanding");
    end
    $display("[%0d] rst_n asserted in mid-TLP with %0d reads outstanding", cycle, u_memory.read_bursts.size());
    assert_core_reset();
    wait_cycles(3);
    release_core_reset();
    wait_cycles(3);
    program_block();
    for (int i = 0; i < 8; i++) void'(send_read(64'h0000_0002_2200_0000 + 1024 * i, 64, 8'(i)));
    background_traffic(10, 64'h0000_0001_2300_0000);
    drain("traffic after the second rst_n");
    check_memory();
    check_counters();

    // rst_n while completion beats leave, on four successive beats
    for (int lag = 0; lag < 4; lag++) begin
      for (int i = 0; i < 8; i++) void'(send_read(64'h0000_0002_2400_0000 + 256 * i, 64, 8'(i)));
      waited = 0;
      while (!(tx_valid && tx_ready && !tx_sop && cpls_done > 1)) begin
        @(posedge clk);
        if (++waited > 5000) fail("reset setup: no completion beat on the transmit stream");
      end
      wait_cycles(lag);
      $display("[%0d] rst_n asserted with completions leaving, %s", cycle, pending_text());
      assert_core_reset();
      wait_cycles(3);
      release_core_reset();
      wait_cycles(3);
      program_block();
    end
    full_read_load();
    run_lock_rst();
  endtask

  // Every non-posted credit as a read: sixteen of 256 bytes fill the
  // completion data space exactly, so one beat counted free in excess
  // overwrites data. Transmit is held until the space fills, then runs at
  // full rate.
  task automatic full_read_load();
    int waited;
    real rate;
    tx_ready_percent = 0;
    for (int i = 0; i < 32; i++) void'(send_read(64'h0000_0002_2500_0000 + 256 * i, (i < 16) ? 64 : 8, 8'(i), REQ_B));
    wait_cycles(400);
    tx_pending_cycles = 0;
    tx_beats          = 0;
    measure_tx        = 1;
    tx_ready_percent  = 100;
    waited = 0;
    while (exp_cpls.size() > 0) begin
      @(posedge clk);
      if (++waited > 3000) fail($sformatf("full read load: %0d completions left after %0d cycles", exp_cpls.size(), waited));
    end
    measure_tx = 0;
    rate = 100.0 * tx_beats / tx_pending_cycles;
    $display("full read load after rst_n: %0d beats in %0d cycles, %0.1f%%", tx_beats, tx_pending_cycles, rate);
    if (rate < 95.0) fail($sformatf("full read load after rst_n: transmit rate %0.1f%%, expected full rate", rate));
    drain("full read load after rst_n");
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Configuration reset alone
  // ---------------------------------------------------------------------------

  task automatic pulse_cfg_reset(int hold);
    @(posedge cfg_clk);
    #(cfg_period_ns * 0.6);
    cfg_rst_n = 0;
    repeat (hold) @(posedge cfg_clk);
    #(cfg_period_ns * 0.4);
    cfg_rst_n = 1;
  endtask

  task automatic run_reset_cfg();
    b_latency_min = 40;
    b_latency_max = 80;
    register_write(REG_CPL_TIMEOUT, 32'h0000_2000);
    background_traffic(60, 64'h0000_0001_3000_0000);
    wait_cycles(300);

    // idle port, then an access in the first cycle after release
    pulse_cfg_reset(3);
    register_expect(REG_BLOCK_ID, BLOCK_ID_VALUE);
    register_expect(REG_OWN_ID, {16'h0, OWN});
    register_expect(REG_WIN_BASE_LO, WINDOW[31:0]);
    register_expect(REG_CPL_TIMEOUT, 32'h0000_2000);

    // a write caught in the crossing takes effect entirely or not at all
    for (int delay = 0; delay < 4; delay++) begin
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] rdata;
      bit err;
      bit acked;
      register_read(REG_CPL_TIMEOUT, old_value);
      fork
        u_reg.access(1, REG_CPL_TIMEOUT, old_value ^ 32'h0000_1100, rdata, err, acked);
        begin
          repeat (delay + 1) @(posedge cfg_clk);
          #(cfg_period_ns * 0.3);
          cfg_rst_n = 0;
        end
      join
      if (acked && delay > 1) $display("register write acknowledged before cfg_rst_n, delay %0d", delay);
      repeat (3) @(posedge cfg_clk);
      #(cfg_period_ns * 0.4);
      cfg_rst_n = 1;
      register_read(REG_CPL_TIMEOUT, new_value);
      if (new_value != old_value && new_value != (old_value ^ 32'h0000_1100)) begin
        fail($sformatf("register write caught by cfg_rst_n left CPL_TIMEOUT 0x%08h, neither 0x%08h nor 0x%08h", new_value, old_value, old_value ^ 32'h1100));
      end
      cpl_timeout = new_value[23:0];
    end

    background_traffic(30, 64'h0000_0001_3100_0000);
    pulse_cfg_reset(2);
    register_expect(REG_WIN_CTRL, 1);
    drain("traffic across cfg_rst_n", 40000);
    check_memory();
    check_counters();
    run_lock_cfg();
  endtask

  // ---------------------------------------------------------------------------
  // ECRC and dropped TLPs
  // ---------------------------------------------------------------------------

  task automatic run_ecrc();
    RxItem item;
    MmioRead pair[$];
    MmioRead first_read[$];
    MmioRead second_read[$];
    dword_q_t dwords;
    byte_q_t bytes;
    bit [31:0] value;
    bit err;
    bit acked;

    b_latency_min = 20;
    b_latency_max = 60;
    register_write(REG_CPL_TIMEOUT, 400);
    write_stream(1, REQ_A, 0);
    write_stream(2, REQ_B, 1);
    write_stream(3, REQ_C, 0);
    write_stream(4, ENDPOINT_ID, 0);

    // every kind with a bad ECRC, between good ones
    void'(send_write(64'h0000_0001_4000_0000, 16));
    void'(send_write(64'h0000_0001_4000_0100, 2, REQ_A, 0, 4'hF, 4'hF, 0));
    void'(send_write(64'h0000_0001_4000_0200, 64, REQ_B, 1, 4'hF, 4'hF, 0));
    void'(send_write(64'h0000_0001_4000_0300, 61, REQ_B, 1, 4'h1, 4'h7, 0));
    void'(send_write(64'h0000_0001_4000_0400, 7, REQ_A));
    void'(send_read(64'h0000_0001_4000_0000, 32, 8'h20, REQ_C, 4'hF, 4'hF, 0, 0, 0));
    void'(send_read(64'h0000_0001_4000_0000, 32, 8'h21, REQ_C));
    void'(send_message(REQ_A, 0, 0));
    void'(send_message(REQ_A));
    void'(send(expect_unsupported(3'b000, TYPE_CFG0, REQ_C, 8'h30, 0, 0, 0)));
    void'(send(expect_unsupported(3'b000, TYPE_CFG0, REQ_C, 8'h31)));
    void'(send(expect_message_tlp(REQ_A, 1, 0)));
    void'(send(expect_message_tlp(REQ_A, 0)));
    void'(send(expect_message_tlp(REQ_A, 1)));

    // TD = 0 is an ECRC failure
    bytes = request_header(3'b010, TYPE_MEM, 0, 0, 0, 10'd1, REQ_B, 0, 4'h0, 4'hF, 64'h0000_0000_4000_0500);
    bytes[2][7] = 0;
    for (int b = 0; b < 4; b++) bytes.push_back(8'h5A);
    item = new_item(bytes_to_dwords(bytes), CREDIT_P, "MWr with TD 0");
    exp_ecrc_err[stream_of(REQ_B, 0)]++;
    void'(send(item));

    // header bit flip that turns tag 0x40 into 0x41: neither tag completes
    item = expect_read(64'h0000_0001_4000_0000, 4, REQ_C, 8'h40, 4'hF, 4'hF, 0, 0, 0);
    bytes = request_header(3'b001, TYPE_MEM, 0, 0, 0, 10'd4, REQ_C, 8'h40, 4'hF, 4'hF, 64'h0000_0001_4000_0000);
    dwords = seal(bytes);
    dwords[1][23:16] = 8'h41;
    item.dwords = dwords;
    void'(send(item));
    void'(send_read(64'h0000_0001_4000_0040, 4, 8'h41, REQ_C));

    // poisoned, oversized and malformed window writes
    void'(send_write(64'h0000_0001_4000_0600, 8, REQ_A, 0, 4'hF, 4'hF, 1, 1));
    void'(send_write(64'h0000_0001_4000_0800, 65, REQ_A));
    void'(send(expect_write(WINDOW + 64'h100, REQ_A, 0, random_payload(1), 4'hF, 4'h0)));
    void'(send(expect_write(WINDOW + 64'h104, REQ_A, 0, random_payload(2), 4'hF, 4'hF)));
    void'(send(expect_write(WINDOW + 64'h108, REQ_A, 0, random_payload(2), 4'hF, 4'h7)));
    drain("ECRC failures on the receive stream");

    // completion with a bad ECRC: the read times out
    mmio_read_simple(4'h1, 64'h0000_0000_B000_0000, 1, 3, EP_BADECRC);
    drain("completion with a bad ECRC", 4000);
    send_late_completions();

    // completion whose tag was flipped to that of another outstanding read
    mmio_read(4'h2, 64'h0000_0000_B000_0100, 1, 3, 1, EP_MANUAL, first_read);
    mmio_read(4'h3, 64'h0000_0000_B000_0200, 1, 3, 1, EP_MANUAL, second_read);
    while (first_read[0].tag < 0 || second_read[0].tag < 0) @(posedge clk);
    item = endpoint_completion(first_read[0], ENDPOINT_ID);
    item.dwords[2][23:16] = 8'(second_read[0].tag);
    exp_ecrc_err[stream_of(ENDPOINT_ID, 0)]++;
    void'(send(item));
    wait_cycles(100);
    if (host_r_expect[2].size() == 0 || host_r_expect[3].size() == 0) fail("a read completed from a completion that failed its ECRC");
    item = endpoint_completion(second_read[0], ENDPOINT_ID);
    second_read[0].cpl_seq = item.seq;
    void'(send(item));
    item = endpoint_completion(first_read[0], ENDPOINT_ID);
    first_read[0].cpl_seq = item.seq;
    void'(send(item));
    free_tag(first_read[0]);
    free_tag(second_read[0]);
    drain("completion with a flipped tag");
    check_memory();
    check_counters();

    // register map rules
    reg_access(0, 16'h0100, 0, value, err, acked);
    if (!err || value != 0) fail($sformatf("unmapped read: reg_err %0d data 0x%08h", err, value));
    reg_access(1, 16'h0104, 32'hFFFF_FFFF, value, err, acked);
    if (!err) fail("unmapped write without reg_err");
    reg_access(1, REG_BLOCK_ID, 32'h1234_5678, value, err, acked);
    if (err) fail("write to BLOCK_ID gave reg_err");
    register_expect(REG_BLOCK_ID, BLOCK_ID_VALUE);
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_expect(REG_STATUS, 0);
    register_write(REG_WIN_MASK_HI, 32'h1234_5678);
    register_expect(REG_WIN_MASK_HI, 32'h1234_5678);
    register_write(REG_WIN_MASK_HI, 32'hFFFF_FFFF);
    register_expect(REG_STREAM + 4, {1'b1, 12'h0, 3'd0, REQ_A});

    // ECRC failures on every stream, eight to twelve each
    for (int s = 5; s < 16; s++) write_stream(s, 16'h0400 + 16'(s), 0);
    for (int s = 0; s < 16; s++) begin
      bit [15:0] requester;
      bit [2:0] tc;
      int failures;
      tc        = (s == 2) ? 3'd1 : 3'd0;
      requester = (s == 0) ? 16'h0777 : (s == 1) ? REQ_A : (s == 2) ? REQ_B : (s == 3) ? REQ_C :
                  (s == 4) ? ENDPOINT_ID : 16'h0400 + 16'(s);
      failures  = 8 + (s * 3) % 5;
      for (int k = 0; k < failures; k++) begin
        case ((s + k) % 4)
          0: void'(send_write(64'h0000_0001_4100_0000 + 4096 * s + 64 * k, 1 + k % 5, requester, tc, 4'hF, 4'hF, 0));
          1: void'(send_read(64'h0000_0001_4100_0000 + 4096 * s, 4, 8'(k), requester, 4'hF, 4'hF, tc, 0, 0));
          2: void'(send(expect_unsupported(3'b000, TYPE_CFG0, requester, 8'(k), tc, 0, 0)));
          default: void'(send_message(requester, tc, 0));
        endcase
        if (k % 4 == 3) void'(send_write(64'h0000_0001_4200_0000 + 4096 * s + 64 * k, 4, requester, tc));
      end
    end
    drain("ECRC failures on every stream");
    check_memory();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // SRAM errors
  // ---------------------------------------------------------------------------

  task automatic fresh_start();
    sram_fault_pkg::disarm();
    core_reset();
    program_block();
  endtask

  int last_hits;

  task automatic expect_hits(string what);
    last_hits = sram_fault_pkg::hits;
    if (sram_fault_pkg::hits == 0) fail($sformatf("%s: the injection never reached its macro", what));
    $display("[%0d] %s: %0d reads flipped", cycle, what, sram_fault_pkg::hits);
    sram_fault_pkg::disarm();
  endtask

  // With exact set, every flipped read must be counted once
  task automatic check_ecc(int corrected, int uncorrectable, bit [31:0] status, bit [31:0] status_mask = 32'h7,
                           bit exact = 0);
    bit [31:0] value;
    register_expect(REG_STATUS, status, status_mask);
    register_read(REG_STATUS, value);
    if (value[2:1] != 0) begin
      register_write(REG_STATUS, {29'h0, value[2:1], 1'b0});
      register_expect(REG_STATUS, {31'h0, value[0]}, 32'h7);
    end
    register_read(REG_ECC_CORR, value);
    if (corrected == 0 && value != 0) fail($sformatf("ECC_CORR is %0d, expected 0", value));
    if (int'(value) < corrected) fail($sformatf("ECC_CORR is %0d, expected at least %0d", value, corrected));
    if (exact && int'(value) != corrected) fail($sformatf("ECC_CORR is %0d, expected exactly %0d", value, corrected));
    register_read(REG_ECC_UNCORR, value);
    if (uncorrectable == 0 && value != 0) fail($sformatf("ECC_UNCORR is %0d, expected 0", value));
    if (int'(value) < uncorrectable) fail($sformatf("ECC_UNCORR is %0d, expected at least %0d", value, uncorrectable));
    if (exact && int'(value) != uncorrectable) fail($sformatf("ECC_UNCORR is %0d, expected exactly %0d", value, uncorrectable));
    register_write(REG_ECC_CORR, 0);
    register_write(REG_ECC_UNCORR, 0);
  endtask

  // The queues keep their head entry in flops, so macro reads only happen
  // while a queue is held full. Mixed traffic is held back on every port,
  // and an error is aimed at the first macro read of a queue after arming.
  ExpWrite mixed_writes[$];
  MmioRead mixed_reads[$];

  task automatic mixed_traffic(bit writes_may_drop = 0, bit reads_may_drop = 0, int cpl_ep = 0,
                               bit messages_may_discard = 0, bit mmio_either = 0, bit let_go = 1);
    mixed_writes.delete();
    mixed_reads.delete();
    aw_ready_percent = 0;
    tx_ready_percent = 0;
    b_hold           = 1;
    mbx_hold         = 1;
    for (int k = 0; k < 8; k++) begin
      void'(send_write(64'h0000_0001_5000_0000 + 256 * k, 8 + 8 * (k % 2), REQ_A, 0, 4'hF, 4'hF, 1, 0, writes_may_drop));
      mixed_writes.push_back(exp_writes[exp_writes.size() - 1]);
    end
    for (int k = 0; k < 8; k++) begin
      void'(send_read(64'h0000_0001_6000_0000 + 256 * k, 8, 8'(k), REQ_A, 4'hF, 4'hF, 0, 0, 1, reads_may_drop));
      exp_cpls[exp_cpls.size() - 1].ep = cpl_ep;
    end
    for (int k = 0; k < 8; k++) mmio_write(4'(k), 64'h0000_0000_C000_0100 + 64 * k, 1);
    for (int k = 0; k < 12; k++) begin
      MmioRead reads[$];
      mmio_read(4'(k), 64'h0000_0000_C000_1000 + 64 * k, 1, 3, 1, EP_NORMAL, reads);
      reads[0].either = mmio_either;
      mixed_reads.push_back(reads[0]);
    end
    for (int k = 0; k < 4; k++) begin
      void'(send_message(REQ_A));
      exp_msgs[exp_msgs.size() - 1].may_discard = messages_may_discard;
    end
    wait_cycles(300);
    if (!let_go) return;
    aw_ready_percent = 100;
    tx_ready_percent = 100;
    wait_cycles(300);
    b_hold           = 0;
    mbx_hold         = 0;
  endtask

  function automatic int unissued_writes();
    int count;
    count = 0;
    foreach (mixed_writes[i]) if (!mixed_writes[i].issued) count++;
    return count;
  endfunction

  task automatic run_sram();
    localparam bit [63:0] SINGLE = 64'h0000_0000_0000_0200;
    localparam bit [63:0] DOUBLE = 64'h0000_0400_0000_0010;
    string queues[$];
    int start_count;
    int issued_count;
    b_latency_min = 20;
    b_latency_max = 30;
    r_latency_min = 20;
    r_latency_max = 30;

    // single-bit errors, corrected and counted in every queue
    fresh_start();
    aw_ready_percent = 0;
    for (int i = 0; i < 3; i++) void'(send_write(64'h0000_0001_5000_0000 + 256 * i, 64));
    sram_fault_pkg::arm("u_pdata_q.g_bank[2]", 19, SINGLE, 1000);
    wait_cycles(150);
    aw_ready_percent = 100;
    drain("single-bit error in posted data");
    expect_hits("posted data, single bit");
    check_memory();
    check_ecc(last_hits, 0, 0, 32'h7, 1);

    // one beat bad in all five words, counted in one cycle
    fresh_start();
    aw_ready_percent = 0;
    for (int i = 0; i < 3; i++) void'(send_write(64'h0000_0001_5000_0000 + 256 * i, 64));
    sram_fault_pkg::arm("u_pdata_q.g_bank[", 19, SINGLE, pcie_rp_pkg::DATA_WORDS);
    wait_cycles(150);
    aw_ready_percent = 100;
    drain("single-bit errors in every word of a posted data beat");
    expect_hits("posted data beat, every word single bit");
    if (last_hits != pcie_rp_pkg::DATA_WORDS) fail($sformatf("%0d of %0d words of the beat flipped", last_hits, pcie_rp_pkg::DATA_WORDS));
    check_memory();
    check_ecc(last_hits, 0, 0, 32'h7, 1);

    // one header word in each of several queues, released together
    fresh_start();
    sram_fault_pkg::arm("hdr_q.g_bank[1]", -1, SINGLE, 4);
    mixed_traffic();
    drain("single-bit errors in several header queues");
    expect_hits("header queues, single bit");
    check_memory();
    check_ecc(last_hits, 0, 0, 32'h7, 1);

    queues = '{"u_phdr_q.g_bank[0]", "u_nphdr_q.g_bank[2]", "u_cplhdr_q.g_bank[1]",
               "u_cdata_q.g_bank[4]", "u_mbx_q"};
    foreach (queues[i]) begin
      fresh_start();
      sram_fault_pkg::arm(queues[i], -1, SINGLE, 1);
      mixed_traffic();
      drain($sformatf("single-bit error in %s", queues[i]));
      expect_hits($sformatf("%s, single bit", queues[i]));
      check_memory();
      check_ecc(1, 0, 0, 32'h7, 1);
    end

    // outbound header, with transmit held so entries reach the macro
    foreach (queues[i]) begin
      if (i > 2) break;
      fresh_start();
      tx_ready_percent = 0;
      for (int k = 0; k < 8; k++) void'(send_read(64'h0000_0001_6000_0000 + 256 * k, 8, 8'(k), REQ_A));
      for (int k = 0; k < 8; k++) mmio_write(4'(k), 64'h0000_0000_C000_0100 + 64 * k, 2);
      for (int k = 0; k < 8; k++) mmio_read_simple(4'(k), 64'h0000_0000_C000_1000 + 64 * k, 1);
      wait_cycles(300);
      sram_fault_pkg::arm($sformatf("u_ohdr_q.g_bank[%0d]", i), -1, SINGLE, 1);
      tx_ready_percent = 100;
      drain($sformatf("single-bit error in outbound header word %0d", i));
      expect_hits($sformatf("outbound header word %0d, single bit", i));
      check_ecc(1, 0, 0, 32'h7, 1);
    end

    // DR-1: double-bit error in beat 5 of an 8-beat write after its AW
    fresh_start();
    w_ready_percent = 0;
    void'(send_write(64'h0000_0001_5100_0000, 64));
    void'(send_write(64'h0000_0001_5100_0100, 64));
    exp_writes[exp_writes.size() - 1].zero_from = 5;
    for (int k = 5 * 32; k < 256; k++) reference.delete(64'h0000_0001_5100_0100 + k);
    void'(send_write(64'h0000_0001_5100_0200, 40));
    sram_fault_pkg::arm("u_pdata_q.g_bank[1]", 13, DOUBLE, 1000);
    wait_cycles(150);
    if (issued_writes.size() < 2) fail("DR-1 setup: the AW of the second write has not left");
    w_ready_percent = 100;
    drain("DR-1 double-bit error in posted data");
    expect_hits("DR-1 posted data beat 5, double bit");
    check_memory();
    check_ecc(0, last_hits, 32'h4, 32'h7, 1);

    // double-bit errors in every word of one posted data beat
    fresh_start();
    w_ready_percent = 0;
    void'(send_write(64'h0000_0001_5600_0000, 64));
    void'(send_write(64'h0000_0001_5600_0100, 64));
    exp_writes[exp_writes.size() - 1].zero_from = 5;
    for (int k = 5 * 32; k < 256; k++) reference.delete(64'h0000_0001_5600_0100 + k);
    sram_fault_pkg::arm("u_pdata_q.g_bank[", 13, DOUBLE, pcie_rp_pkg::DATA_WORDS);
    wait_cycles(150);
    w_ready_percent = 100;
    drain("double-bit errors in every word of a posted data beat");
    expect_hits("posted data beat, every word double bit");
    check_memory();
    check_ecc(0, last_hits, 32'h4, 32'h7, 1);

    // DR-2: one control copy of a posted header bad, in either word
    for (int copy = 0; copy < 2; copy++) begin
      fresh_start();
      sram_fault_pkg::arm($sformatf("u_phdr_q.g_bank[%0d]", copy), -1, DOUBLE, 1);
      mixed_traffic(1);
      drain($sformatf("DR-2 control copy %0d bad", copy));
      wait_cycles(1500);
      expect_hits($sformatf("DR-2 posted header word %0d, double bit", copy));
      if (unissued_writes() > 1) fail($sformatf("DR-2: %0d posted writes lost for one bad header word", unissued_writes()));
      check_ecc(0, 1, unissued_writes() ? 32'h2 : 32'h0, unissued_writes() ? 32'h3 : 32'h1, 1);
    end

    // DR-2: both control copies bad, so the block stops posted writes
    fresh_start();
    sram_fault_pkg::arm("u_phdr_q.g_bank[", -1, DOUBLE, 3);
    fork
      mixed_traffic(1, 1, -1, 1, 1);
    join_none
    start_count = 0;
    while (sram_fault_pkg::hits == 0) begin
      @(posedge clk);
      if (++start_count > 3000) fail("DR-2 setup: the injection never reached the posted header queue");
    end
    wait_cycles(100);
    start_count = 8 - unissued_writes();
    for (int k = 0; k < 2; k++) begin
      void'(send_write(64'h0000_0001_5300_0000 + 256 * k, 16, REQ_A, 0, 4'hF, 4'hF, 1, 0, 1));
      mixed_writes.push_back(exp_writes[exp_writes.size() - 1]);
    end
    wait_cycles(800);
    $display("[%0d] DR-2 both control copies bad: %0d reads flipped, %0d of 8 writes issued before", cycle, sram_fault_pkg::hits, start_count);
    if (10 - unissued_writes() != start_count) fail($sformatf("DR-2: %0d posted writes issued after both control copies were bad", 10 - unissued_writes() - start_count));
    register_expect(REG_STATUS, 32'h1, 32'h1);
    register_write(REG_STATUS, 32'h7);
    register_expect(REG_STATUS, 32'h1, 32'h1);
    sram_fault_pkg::disarm();
    core_reset();
    register_expect(REG_STATUS, 0);
    mbx_hold         = 0;
    b_hold           = 0;
    tx_ready_percent = 100;

    // header words of a non-posted entry: the read is dropped, the rest go
    for (int word = 0; word < 3; word += 2) begin
      fresh_start();
      start_count  = cpls_done;
      issued_count = reads_issued;
      sram_fault_pkg::arm($sformatf("u_nphdr_q.g_bank[%0d]", word), -1, DOUBLE, 1);
      mixed_traffic(0, 1);
      drain($sformatf("non-posted header word %0d bad", word));
      wait_cycles(1500);
      expect_hits($sformatf("non-posted header word %0d, double bit", word));
      if (cpls_done - start_count < 7) begin
        fail($sformatf("%0d of 8 reads lost for one bad non-posted header word (%0d AR issued)",
                       8 - (cpls_done - start_count), reads_issued - issued_count));
      end
      check_ecc(0, 1, (cpls_done - start_count == 7) ? 32'h2 : 32'h0, (cpls_done - start_count == 7) ? 32'h3 : 32'h1, 1);
    end

    // completion data: the completion leaves poisoned
    fresh_start();
    poisoned_cpls = 0;
    sram_fault_pkg::arm("u_cdata_q.g_bank[0]", -1, DOUBLE, 1);
    mixed_traffic(0, 0, -1, 0, 0, 0);

    // Transmit stays held until the read data is queued, so the macro is
    // read whatever the response timing.
    aw_ready_percent = 100;
    b_hold           = 0;
    mbx_hold         = 0;
    wait_cycles(300);
    tx_ready_percent = 100;
    drain("completion data double-bit error");
    expect_hits("completion data, double bit");
    if (poisoned_cpls != 1) fail($sformatf("%0d completions poisoned for one bad completion data word", poisoned_cpls));
    check_ecc(0, 1, 32'h4, 32'h7, 1);

    // completion data: every word of one beat bad, counted in one cycle
    fresh_start();
    poisoned_cpls = 0;
    sram_fault_pkg::arm("u_cdata_q.g_bank[", -1, DOUBLE, pcie_rp_pkg::DATA_WORDS);
    mixed_traffic(0, 0, -1, 0, 0, 0);
    aw_ready_percent = 100;
    b_hold           = 0;
    mbx_hold         = 0;
    wait_cycles(300);
    tx_ready_percent = 100;
    drain("completion data beat with every word bad");
    expect_hits("completion data beat, every word double bit");
    if (poisoned_cpls != 1) fail($sformatf("%0d completions poisoned for one bad completion data beat", poisoned_cpls));
    check_ecc(0, last_hits, 32'h4, 32'h7, 1);

    // mailbox word: the message is discarded, the others leave in order
    fresh_start();
    start_count = msgs_done;
    sram_fault_pkg::arm("u_mbx_q", -1, DOUBLE, 1);
    mixed_traffic(0, 0, 0, 1);
    drain("mailbox word double-bit error");
    wait_cycles(1500);
    expect_hits("mailbox word, double bit");
    if (msgs_done - start_count != 3) fail($sformatf("%0d of 4 mailbox messages left for one bad mailbox word", msgs_done - start_count));
    check_ecc(0, 1, 32'h0, 32'h1, 1);

    // inbound completion header: the read may end by its timeout
    fresh_start();
    register_write(REG_CPL_TIMEOUT, 600);
    sram_fault_pkg::arm("u_cplhdr_q.g_bank[2]", -1, DOUBLE, 1);
    mixed_traffic(0, 0, 0, 0, 1);
    drain("inbound completion header double-bit error", 6000);
    expect_hits("inbound completion header, double bit");
    check_ecc(0, 1, 32'h0, 32'h1, 1);

    // DR-2: both control copies bad in the entry of a write still queued
    fresh_start();
    mixed_writes.delete();
    aw_ready_percent = 0;
    for (int k = 0; k < 12; k++) begin
      void'(send_write(64'h0000_0001_5400_0000 + 256 * k, 8, REQ_A, 0, 4'hF, 4'hF, 1, 0, 1));
      mixed_writes.push_back(last_write());
    end
    wait_cycles(200);
    sram_fault_pkg::arm("u_phdr_q.g_bank[", -1, DOUBLE, pcie_rp_pkg::HEADER_WORDS);
    aw_ready_percent = 100;
    wait_cycles(600);
    expect_hits("DR-2 queued write, both control copies");
    start_count = 12 - unissued_writes();
    $display("[%0d] DR-2 queued write: %0d of %0d writes issued", cycle, start_count, 12);
    if (start_count == 12) fail("DR-2: every write issued after both control copies of a queued entry were bad");
    foreach (mixed_writes[k]) begin
      if (k > 0 && mixed_writes[k].issued && !mixed_writes[k - 1].issued) begin
        fail($sformatf("DR-2: write %0d issued after write %0d was stopped", k, k - 1));
      end
    end
    void'(send_write(64'h0000_0001_5500_0000, 8, REQ_A, 0, 4'hF, 4'hF, 1, 0, 1));
    mixed_writes.push_back(last_write());
    wait_cycles(400);
    if (12 + 1 - unissued_writes() != start_count) fail("DR-2: posted write issued after the queue stopped");
    check_ecc(0, last_hits, 32'h1, 32'h1, 1);
    core_reset();
    register_expect(REG_STATUS, 0);

    // every word of one header entry bad, in the inbound completion and
    // non-posted header queues
    queues = '{"u_cplhdr_q.g_bank[", "u_nphdr_q.g_bank["};
    foreach (queues[i]) begin
      fresh_start();
      register_write(REG_CPL_TIMEOUT, 600);
      sram_fault_pkg::arm(queues[i], -1, DOUBLE, pcie_rp_pkg::HEADER_WORDS);
      // Writes are held back longer than the 600-cycle timeout, so an MMIO
      // read may end by its timeout in both cases.
      mixed_traffic(0, i == 1, 0, 0, 1);
      drain($sformatf("every word of one %s entry bad", queues[i]), 6000);
      wait_cycles(1500);
      expect_hits($sformatf("%s, every word double bit", queues[i]));
      check_ecc(0, last_hits, 32'h0, 32'h1, 1);
    end

    // DR-17: one outbound header word bad, the TLP is not sent
    for (int word = 0; word < 3; word++) outbound_completion_drop(word);
    outbound_write_drop(1);
    outbound_read_drop(2);
    outbound_fatal();
  endtask

  // ---------------------------------------------------------------------------
  // Outbound header errors
  // ---------------------------------------------------------------------------

  // Transmit is held so that the later entries pass through the macros. Entry
  // k since reset sits at address k, so the error is aimed at one entry.
  localparam bit [63:0] DOUBLE_FLIP = 64'h0000_0400_0000_0010;

  // Completion dropped: its data beats are drained, and the next completion
  // carries its own data.
  task automatic outbound_completion_drop(int word);
    localparam int READS = 12;
    localparam int BAD   = 9;
    int start_count;
    int issued_count;
    int waited;
    fresh_start();
    tx_ready_percent = 0;
    start_count = cpls_done;
    for (int k = 0; k < READS; k++) void'(send_read(64'h0000_0001_6100_0000 + 256 * k, 32, 8'(k)));
    exp_cpls[BAD].may_drop = 1;
    sram_fault_pkg::arm($sformatf("u_ohdr_q.g_bank[%0d]", word), BAD, DOUBLE_FLIP, 1);
    wait_cycles(400);
    tx_ready_percent = 100;
    drain($sformatf("outbound completion, header word %0d bad", word));
    wait_cycles(300);
    expect_hits($sformatf("outbound completion header word %0d, double bit", word));
    if (cpls_done - start_count != READS - 1) begin
      fail($sformatf("%0d of %0d completions sent with one outbound header uncorrectable", cpls_done - start_count, READS));
    end
    check_ecc(0, 1, 32'h2, 32'h7, 1);

    // sixteen 256-byte reads need the whole completion data queue
    tx_ready_percent = 0;
    issued_count = reads_issued;
    for (int k = 0; k < 16; k++) void'(send_read(64'h0000_0001_6200_0000 + 256 * k, 64, 8'(16 + k)));
    waited = 0;
    while (reads_issued - issued_count < 16) begin
      @(posedge clk);
      if (++waited > 1500) begin
        fail($sformatf("%0d of 16 reads issued after a completion was dropped: its data beats were not freed",
                       reads_issued - issued_count));
      end
    end
    tx_ready_percent = 100;
    drain($sformatf("reads after the outbound completion with header word %0d bad", word));
    check_ecc(0, 0, 32'h0, 32'h7, 1);
  endtask

  // MMIO write dropped: the burst is still answered OKAY
  task automatic outbound_write_drop(int word);
    localparam int WRITES = 32;
    localparam int BAD    = 28;
    int start_count;
    fresh_start();
    tx_ready_percent = 0;
    grant_p_pending  = WRITES;
    start_count = mmio_tlps_done;
    for (int k = 0; k < WRITES; k++) mmio_write(4'(k), 64'h0000_0000_C000_0200 + 64 * k, 1);
    exp_mmio_writes[BAD].may_drop = 1;
    sram_fault_pkg::arm($sformatf("u_ohdr_q.g_bank[%0d]", word), BAD, DOUBLE_FLIP, 1);
    wait_cycles(400);
    tx_ready_percent = 100;
    drain($sformatf("outbound MMIO write, header word %0d bad", word));
    wait_cycles(300);
    expect_hits($sformatf("outbound MMIO write header word %0d, double bit", word));
    if (mmio_tlps_done - start_count != WRITES - 1) begin
      fail($sformatf("%0d of %0d MMIO writes sent with one outbound header uncorrectable", mmio_tlps_done - start_count, WRITES));
    end
    check_ecc(0, 1, 32'h2, 32'h7, 1);
  endtask

  // MMIO read dropped: it ends by its timeout, and its tag stays out of use
  task automatic outbound_read_drop(int word);
    localparam int READS = 8;
    localparam int BAD   = 5;
    MmioRead reads[$];
    MmioRead lost;
    fresh_start();
    register_write(REG_CPL_TIMEOUT, 600);
    tx_ready_percent = 0;

    // completions first, so the reads queue behind them
    for (int k = 0; k < 8; k++) void'(send_read(64'h0000_0001_6300_0000 + 256 * k, 32, 8'(k)));
    wait_cycles(300);
    for (int k = 0; k < READS; k++) begin
      MmioRead beat[$];
      mmio_read(4'(k), 64'h0000_0000_C000_3000 + 64 * k, 1, 3, 1, EP_NORMAL, beat);
      reads.push_back(beat[0]);
    end
    lost = reads[BAD];
    lost.policy   = EP_DROP;
    lost.may_drop = 1;
    lost.slverr   = 1;
    sram_fault_pkg::arm($sformatf("u_ohdr_q.g_bank[%0d]", word), 8 + BAD, DOUBLE_FLIP, 1);
    wait_cycles(300);

    // The entry is queued by now, so its timeout is measured from here.
    lost.tlp_cycle   = cycle;
    tx_ready_percent = 100;
    drain($sformatf("outbound MMIO read, header word %0d bad", word), 3000);
    expect_hits($sformatf("outbound MMIO read header word %0d, double bit", word));
    if (lost.tag >= 0) fail($sformatf("MMIO read at 0x%0h sent as tag %0d with its outbound header uncorrectable", lost.address, lost.tag));
    register_expect(REG_CPL_TIMEOUTS, 1);
    register_write(REG_CPL_TIMEOUTS, 0);
    check_ecc(0, 1, 32'h2, 32'h7, 1);

    // timed-out tag held out of use
    lost.tag = BAD;
    tag_owner[BAD] = lost;
    for (int k = 0; k < READS; k++) mmio_read_simple(4'(k), 64'h0000_0000_C000_3800 + 64 * k, 1);
    drain($sformatf("MMIO reads after the dropped read, header word %0d bad", word));
  endtask

  // Both control copies bad: the outbound queue stops until rst_n
  task automatic outbound_fatal();
    localparam int READS = 12;
    localparam int BAD   = 9;
    int start_count;
    fresh_start();
    tx_ready_percent = 0;
    start_count = cpls_done;
    for (int k = 0; k < READS; k++) void'(send_read(64'h0000_0001_6400_0000 + 256 * k, 32, 8'(k)));
    for (int k = BAD; k < READS; k++) exp_cpls[k].may_drop = 1;
    sram_fault_pkg::arm("u_ohdr_q.g_bank[", BAD, DOUBLE_FLIP, pcie_rp_pkg::HEADER_WORDS);
    wait_cycles(400);
    tx_ready_percent = 100;
    drain("outbound header, every word bad");
    wait_cycles(600);
    expect_hits("outbound header, every word double bit");
    if (cpls_done - start_count != BAD) begin
      fail($sformatf("%0d of %0d completions sent, expected the %0d before the entry with both control copies bad",
                     cpls_done - start_count, READS, BAD));
    end
    check_ecc(0, last_hits, 32'h1, 32'h1, 1);
    core_reset();
    register_expect(REG_STATUS, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Ordering
  // ---------------------------------------------------------------------------

  task automatic run_ordering();
    int waited;
    int held;
    b_latency_min = 80;
    b_latency_max = 160;
    r_latency_min = 20;
    r_latency_max = 60;
    register_write(REG_CPL_TIMEOUT, 4000);

    // same-address posted writes, then a read of the same bytes
    for (int i = 0; i < 8; i++) begin
      void'(send_write(64'h0000_0001_6000_0000 + 4 * (i % 3), 16 - i, REQ_A, 0, 4'(4'hF >> (i % 2)), 4'hF));
    end
    void'(send_read(64'h0000_0001_6000_0000, 16, 8'h01));
    void'(send_write(64'h0000_0001_6000_0010, 1, REQ_A, 0, 4'h0, 4'h0));
    void'(send_read(64'h0000_0001_6000_0010, 1, 8'h02, REQ_A, 4'h0, 4'h0));

    // UR completions keep their place among MRd completions
    void'(send_read(64'h0000_0001_6000_0100, 300, 8'h03, REQ_B, 4'hE, 4'h3));
    void'(send(expect_unsupported(3'b000, TYPE_CFG0, REQ_B, 8'h04)));
    void'(send(expect_unsupported(3'b000, TYPE_IO, REQ_B, 8'h05, 2, 1)));
    void'(send_read(64'h0000_0001_6000_0300, 1, 8'h06, REQ_B, 4'h6, 4'h0));
    void'(send(expect_unsupported(3'b000, TYPE_LOCK, REQ_B, 8'h07)));
    void'(send(expect_unsupported(3'b010, TYPE_CFG0, REQ_B, 8'h08, 0, 0, 1, 1)));
    void'(send(expect_unsupported(3'b010, TYPE_ATOM, REQ_B, 8'h09, 0, 0, 1, 2)));
    void'(send_read(64'h0000_0001_6000_0400, 64, 8'h0A, REQ_B, 4'hF, 4'hF, 5, 6));
    drain("same-address writes and UR order");
    check_memory();

    // DR-9: a waiting message holds back a later completion and DMA read
    mbx_hold = 1;
    void'(send_write(64'h0000_0001_6100_0000, 16, REQ_A));
    void'(send_message(REQ_A));
    wait_cycles(300);
    mmio_read_simple(4'h5, 64'h0000_0000_D000_0000, 1);
    void'(send_read(64'h0000_0001_6100_0000, 16, 8'h10, REQ_C));
    wait_cycles(400);
    if (live_reads() == 0) fail("DR-9: DMA read issued while an earlier mailbox message waited at the port");
    if (host_r_expect[5].size() == 0) fail("DR-9: MMIO read data returned while an earlier mailbox message waited at the port");
    mbx_hold = 0;
    drain("DR-9 mailbox held");

    // DR-5: requester moved to another stream while its writes are busy
    write_stream(3, REQ_A, 0);
    b_hold = 1;
    for (int i = 0; i < 3; i++) void'(send_write(64'h0000_0001_6200_0000 + 256 * i, 64, REQ_A));
    wait_cycles(100);
    write_stream(3, REQ_A, 0, 0);
    write_stream(5, REQ_A, 0);
    void'(send_message(REQ_A));
    wait_cycles(300);
    if (exp_msgs.size() > 0 && exp_msgs[0].offered) fail("DR-5: message released before the writes of its old stream");
    b_hold = 0;
    drain("DR-5 stream-table rewrite");

    // DR-5: the writes still queued behind m_axi_awready low
    write_stream(6, REQ_B, 0);
    aw_ready_percent = 0;
    for (int i = 0; i < 3; i++) void'(send_write(64'h0000_0001_6300_0000 + 256 * i, 32, REQ_B));
    wait_cycles(100);
    write_stream(6, REQ_B, 0, 0);
    write_stream(7, REQ_B, 0);
    void'(send_message(REQ_B));
    wait_cycles(300);
    if (exp_msgs.size() > 0 && exp_msgs[0].offered) fail("DR-5: message released while the writes of its old stream waited for AWREADY");
    aw_ready_percent = 100;
    drain("DR-5 with AWREADY low");

    // credit deadlock: an MMIO read without a non-posted credit blocks no completion
    auto_credit_np = 0;
    wait_cycles(50);
    held = tx_np_granted - tx_np_used;
    for (int i = 0; i < held + 2; i++) mmio_read_simple(4'h6, 64'h0000_0000_D100_0000 + 8 * i, 1);
    waited = 0;
    while (tx_np_used < tx_np_granted || exp_mmio_reads.size() > 2) begin
      @(posedge clk);
      if (++waited > 3000) fail($sformatf("MMIO reads did not use the %0d non-posted credits held", held));
    end
    for (int i = 0; i < 6; i++) void'(send_read(64'h0000_0001_6400_0000 + 512 * i, 128, 8'(8'h20 + i), REQ_C));
    waited = 0;
    while (live_completions() > 0) begin
      @(posedge clk);
      if (++waited > 6000) fail("DMA read completions blocked while an MMIO read waited for a non-posted credit");
    end
    if (exp_mmio_reads.size() != 2) fail("MMIO read sent without a non-posted credit");
    auto_credit_np = 1;
    drain("credit deadlock");

    mailbox_stream_cases();
    stream_record_sweep();
    stream_record_each();
    fence_lap_cases();
    read_offset_cases();
    check_memory();
    check_counters();
    $display("mailbox latency in the ordering cases: worst %0d cycles", ordering_mailbox_worst);
    if (ordering_mailbox_worst > 7) fail($sformatf("mailbox latency %0d cycles in the ordering cases, bound 7", ordering_mailbox_worst));
  endtask

  // ---------------------------------------------------------------------------
  // Directed ordering cases
  // ---------------------------------------------------------------------------

  function automatic ExpMsg message_of(RxItem item);
    foreach (exp_msgs[i]) if (exp_msgs[i].seq == item.seq) return exp_msgs[i];
    fail($sformatf("no mailbox expectation for rx #%0d", item.seq));
    return null;
  endfunction

  function automatic ExpWrite last_write();
    return exp_writes[exp_writes.size() - 1];
  endfunction

  task automatic wait_until_issued(ExpWrite write, string what, int limit = 2000);
    int waited;
    waited = 0;
    while (!write.issued) begin
      @(posedge clk);
      if (++waited > limit) fail($sformatf("%s: AW of rx #%0d not issued in %0d cycles", what, write.seq, limit));
    end
  endtask

  task automatic wait_reads_issued(string what, int limit);
    int waited;
    waited = 0;
    while (live_reads() > 0) begin
      @(posedge clk);
      if (++waited > limit) fail($sformatf("%s: %0d reads not issued in %0d cycles", what, live_reads(), limit));
    end
  endtask

  task automatic wait_writes_done(int count, string what, int limit = 4000);
    int waited;
    waited = 0;
    while (writes_done < count) begin
      @(posedge clk);
      if (++waited > limit) fail($sformatf("%s: %0d of %0d write responses in %0d cycles", what, writes_done, count, limit));
    end
  endtask

  // The ordering cases hold the mailbox latency to its bound only at the end
  // of the run, so that a late message does not hide the ordering checks.
  int ordering_mailbox_worst;

  function automatic void note_mailbox_latency(string what, longint latency);
    $display("mailbox latency, %s: %0d cycles", what, latency);
    if (latency > ordering_mailbox_worst) ordering_mailbox_worst = int'(latency);
  endfunction

  // Requester A is on stream 5 and B on stream 7, with no table write pending.
  task automatic mailbox_stream_cases();
    ExpWrite write;
    ExpMsg   message;
    RxItem   item;
    int      waited;

    // message of stream B while only a stream A write waits for its B
    b_hold = 1;
    void'(send_write(64'h0000_0001_6500_0000, 16, REQ_A));
    write = last_write();
    wait_until_issued(write, "mailbox streams");
    mmio_write(4'h1, 64'h0000_0000_D200_0000, 2);
    mmio_read_simple(4'h2, 64'h0000_0000_D200_0100, 2);
    item    = send_message(REQ_B);
    message = message_of(item);
    wait_until_sent(item);
    waited = 0;
    while (message.accept_cycle < 0) begin
      @(posedge clk);
      if (++waited > 100) fail("stream B message held behind a stream A write");
    end
    note_mailbox_latency("stream B message after its last beat", message.accept_cycle - item.last_cycle);

    // window write of stream A waits for the B of the stream A write
    item    = send_message(REQ_A);
    message = message_of(item);
    void'(send_read(64'h0000_0001_6500_0100, 4, 8'h30, REQ_C));
    mmio_write(4'h3, 64'h0000_0000_D200_0200, 1);
    mmio_read_simple(4'h4, 64'h0000_0000_D200_0300, 1);
    wait_until_sent(item);
    wait_cycles(300);
    if (message.offered) fail("stream A message left before the B of the stream A write");
    b_release_cycle = cycle + 3;
    while (b_release_cycle >= 0) @(posedge clk);
    wait_cycles(20);
    b_hold = 0;
    if (message.accept_cycle < 0) fail("stream A message not released after the B of its stream");
    note_mailbox_latency("stream A message after the B of its stream", message.accept_cycle - last_b_cycle);
    drain("mailbox streams");
  endtask

  // The tail reaches the record of the first write's stream near the cycle
  // in which a second write of stream A is allocated, over a range of
  // relative timings. A message of the first write's stream then waits for
  // the second write only when both are of stream A.
  task automatic stream_record_sweep();
    b_latency_min = 5;
    b_latency_max = 5;
    for (int same = 0; same < 2; same++) begin
      for (int delta = -4; delta <= 12; delta++) begin
        bit [15:0] requester;
        RxItem     second;
        RxItem     item;
        ExpMsg     message;
        longint    start;
        longint    ready;
        requester = same ? REQ_A : REQ_B;
        b_hold = 1;
        void'(send_write(64'h0000_0001_6580_0000 + 64 * delta, 1, requester));
        wait_until_issued(last_write(), "stream record sweep");
        wait_cycles(10);
        start  = cycle + 10;
        second = expect_write(64'h0000_0001_6590_0000 + 64 * delta, REQ_A, 0, random_payload(1), 4'hF, 4'hF);
        second.release_cycle = start;
        void'(send(second));
        b_release_cycle = start + delta;
        item    = send_message(requester);
        message = message_of(item);
        wait_until_sent(item);
        while (b_release_cycle >= 0) @(posedge clk);
        wait_cycles(60);
        ready = (last_b_cycle > item.last_cycle) ? last_b_cycle : item.last_cycle;
        if (same && message.offered) begin
          fail($sformatf("stream A message left before the B of the second stream A write (B released at offset %0d)", delta));
        end
        if (!same && !message.offered) begin
          fail($sformatf("stream B message held by a stream A write (B released at offset %0d)", delta));
        end
        if (!same && message.accept_cycle >= 0) begin
          note_mailbox_latency($sformatf("stream B message after its last wait ended, offset %0d", delta),
                               message.accept_cycle - ready);
        end
        b_hold = 0;
        drain($sformatf("stream record sweep, offset %0d", delta));
      end
    end
    b_latency_min = 80;
    b_latency_max = 160;
  endtask

  // A write on each stream in turn, with nothing else outstanding since the
  // table write, must hold the message of its own stream.
  task automatic stream_record_each();
    localparam bit [15:0] REQ_D = 16'h0400;
    for (int s = 1; s < 16; s++) begin
      RxItem item;
      ExpMsg message;
      write_stream(s, REQ_D, 0);
      b_hold = 1;
      void'(send_write(64'h0000_0001_65A0_0000 + 64 * s, 1, REQ_D));
      wait_until_issued(last_write(), $sformatf("stream %0d record", s));
      item    = send_message(REQ_D);
      message = message_of(item);
      wait_until_sent(item);
      wait_cycles(60);
      if (message.offered) fail($sformatf("stream %0d message left before the B of its write", s));
      b_hold = 0;
      drain($sformatf("stream %0d record", s));
      write_stream(s, REQ_D, 0, 0);
    end
  endtask

  task automatic fence_lap_cases();
    int  start_count;

    // 8.4: a full lap of writes passes the read fence while it waits
    mbx_hold = 1;
    void'(send_message(REQ_A));
    void'(send_read(64'h0000_0001_6600_0000, 8, 8'h40, REQ_C));
    start_count = writes_done;
    for (int i = 0; i < tracker_entries + 2; i++) void'(send_write(64'h0000_0001_6600_1000 + 256 * i, 8, REQ_C));
    wait_writes_done(start_count + tracker_entries + 2, "8.4");
    wait_cycles(50);
    if (live_reads() == 0) fail("8.4: AR issued before the mailbox handshake");
    mbx_hold = 0;
    wait_reads_issued("8.4 read after the mailbox handshake", 100);
    drain("8.4");

    // 8.5: marker taken with the tracker full
    b_hold = 1;
    for (int i = 0; i < tracker_entries; i++) void'(send_write(64'h0000_0001_6700_0000 + 256 * i, 4, REQ_A));
    wait_until_issued(last_write(), "8.5 tracker fill");
    if (issued_writes.size() != tracker_entries) fail($sformatf("8.5 setup: %0d writes outstanding", issued_writes.size()));
    void'(send_read(64'h0000_0001_6700_0000, 16, 8'h41, REQ_C));
    wait_cycles(100);
    for (int i = 0; i < tracker_entries; i++) begin
      if (live_reads() == 0) fail($sformatf("8.5: AR issued with %0d writes still waiting for B", tracker_entries - i));
      b_release_cycle = cycle + 20;
      while (b_release_cycle >= 0) @(posedge clk);
    end
    b_hold = 0;
    wait_reads_issued("8.5 read after the last B", 100);
    drain("8.5");

    // 8.7: second read fence passed while the first waits
    b_hold = 1;
    void'(send_write(64'h0000_0001_6800_0000, 8, REQ_A));
    void'(send_write(64'h0000_0001_6800_0100, 8, REQ_A));
    void'(send_read(64'h0000_0001_6800_0000, 8, 8'h42, REQ_C));
    void'(send_read(64'h0000_0001_6800_0100, 8, 8'h43, REQ_C));
    void'(send_write(64'h0000_0001_6800_0200, 8, REQ_A));
    wait_until_issued(last_write(), "8.7");
    wait_cycles(200);
    if (live_reads() != 2) fail("8.7: AR issued while its writes wait for B");
    b_hold = 0;
    wait_reads_issued("8.7 reads after the second B", 100);
    drain("8.7");
  endtask

  // Every start dword in a beat, and every end dword, some across 256 bytes
  task automatic read_offset_cases();
    bit [3:0] first_enables[4] = '{4'hF, 4'hE, 4'hC, 4'h8};
    bit [3:0] last_enables[4]  = '{4'hF, 4'h1, 4'h3, 4'h7};
    int count;
    count = 0;
    for (int first = 0; first < 8; first++) begin
      for (int last = 0; last < 8; last++) begin
        int dwords;
        bit [63:0] address;
        bit [3:0] first_be;
        dwords  = ((last - first + 8) % 8) + 1 + 8 * ((first + last) % 3);
        address = 64'h0000_0001_6900_0000 + 512 * count + 4 * first + ((count % 4 == 3) ? 64'hE0 : 64'h0);
        first_be = (dwords == 1 && count % 8 == 5) ? 4'h0 : first_enables[count % 4];
        void'(send_read(address, dwords, 8'(count), REQ_C, first_be, last_enables[(count / 4) % 4]));
        count++;
      end
    end
    drain("read start and end offsets");
  endtask

  // ---------------------------------------------------------------------------
  // MMIO
  // ---------------------------------------------------------------------------

  task automatic run_mmio();
    int waited;
    int held;
    longint start;
    MmioRead reads[$];
    RxItem item;
    byte_q_t bytes;
    register_write(REG_CPL_TIMEOUT, 300);
    host_gap_percent   = 20;
    host_ready_percent = 70;
    tx_ready_percent   = 80;

    // DR-8: bursts of 1, 2 and 8 beats, reads and writes, several IDs
    for (int i = 0; i < 24; i++) begin
      int beats;
      bit [2:0] size;
      bit [63:0] address;
      beats   = (i % 3 == 0) ? 1 : (i % 3 == 1) ? 2 : 8;
      size    = 3'(3 - (i / 3) % 4);
      address = ((i % 2) ? 64'h0000_0000_E000_0000 : 64'h0000_0012_E000_0000) + 128 * i;
      if (i % 5 != 0) address += (3 * i) % 8;
      if (i % 4 != 3) address &= ~((64'd1 << size) - 1);
      mmio_write(4'(i), address, beats, size, 1, i % 4 == 2);
      mmio_read_simple(4'(15 - i % 16), address + 64'h1000, beats, size);
    end
    drain("DR-8 MMIO bursts");

    // read and write bursts offered together take turns
    host_gap_percent    = 0;
    tx_ready_percent    = 100;
    mmio_writes_in_row  = 0;
    mmio_writes_passing = 0;
    mmio_write(4'hC, 64'h0000_0000_E0C0_0000, 8);
    mmio_write(4'hC, 64'h0000_0000_E0C0_0040, 8);
    mmio_read_simple(4'hD, 64'h0000_0000_E0C0_1000, 8);
    drain("MMIO read and write bursts together");
    $display("MMIO turns: at most %0d MWr before an MRd", mmio_writes_passing);
    if (mmio_writes_passing > 1) begin
      fail($sformatf("MMIO read beat passed by %0d write beats, at most 1 allowed", mmio_writes_passing));
    end
    host_gap_percent = 20;
    tx_ready_percent = 80;

    // unaligned or narrow first beat, then full beats
    for (int i = 0; i < 16; i++) begin
      int beats;
      bit [2:0] size;
      bit [63:0] address;
      beats   = (i % 2) ? 8 : 2;
      size    = (i % 4 < 2) ? 3'd3 : 3'd2;
      address = ((i % 3) ? 64'h0000_0000_E080_0000 : 64'h0000_0034_E080_0000) + 256 * i + 1 + (i * 5) % 7;
      mmio_read_simple(4'(i), address, beats, size);
    end
    for (int offset = 1; offset < 8; offset++) begin
      mmio_read_simple(4'(offset), 64'h0000_0000_E090_0000 + 64 * offset + offset, 8, 3'(offset % 2));
    end
    drain("MMIO read bursts with an unaligned first beat");

    // burst types and sizes that are refused
    mmio_write(4'h1, 64'h0000_0000_E100_0000, 2, 3, 0);
    mmio_write(4'h2, 64'h0000_0000_E100_0040, 4, 3, 2);
    mmio_write(4'h3, 64'h0000_0000_E100_0080, 1, 4, 1);
    mmio_read_simple(4'h4, 64'h0000_0000_E100_0100, 2, 3, EP_NORMAL);
    mmio_read(4'h5, 64'h0000_0000_E100_0140, 4, 3, 2, EP_NORMAL, reads);
    mmio_read(4'h6, 64'h0000_0000_E100_0180, 1, 4, 1, EP_NORMAL, reads);
    mmio_read(4'h7, 64'h0000_0000_E100_01C0, 2, 3, 0, EP_NORMAL, reads);
    drain("refused bursts");

    // B only once the burst's TLPs hold posted credits
    auto_credit_p = 0;
    wait_cycles(40);
    held = tx_p_granted - tx_p_used;
    for (int i = 0; i < held; i++) mmio_write(4'h9, 64'h0000_0000_E200_1000 + 8 * i, 1);
    waited = 0;
    while (tx_p_used < tx_p_granted || exp_mmio_writes.size() > 0) begin
      @(posedge clk);
      if (++waited > 3000) fail($sformatf("MMIO writes did not use the %0d posted credits held", held));
    end
    mmio_write(4'h8, 64'h0000_0000_E200_0000, 2);
    wait_cycles(200);
    if (host_b_expect[8].size() == 0) fail("MMIO write burst answered before it held posted credits");
    grant_p_pending = 2;
    auto_credit_p = 1;
    drain("posted credit wait");

    // completions that end a read with SLVERR or are dropped
    mmio_read_simple(4'h1, 64'h0000_0000_E300_0000, 1, 3, EP_UR);
    mmio_read_simple(4'h2, 64'h0000_0000_E300_0040, 1, 3, EP_POISON);
    mmio_read_simple(4'h3, 64'h0000_0000_E300_0080, 1, 3, EP_BADLEN);
    mmio_read_simple(4'h4, 64'h0000_0000_E300_00C0, 2, 3, EP_BADREQ);
    drain("faulty completions");
    bytes = completion_header(1, 0, 0, 0, 1, ENDPOINT_ID, 0, 4, own_id, 8'h09, 0);
    for (int b = 0; b < 4; b++) bytes.push_back(8'h12 + 8'(b));
    item = new_item(seal(bytes), CREDIT_CPL, "stray CplD");
    exp_cpl_unexpect++;
    void'(send(item));
    drain("completion with a tag not in use");

    // timeout, tag held out of use, late completion discarded
    mmio_read_simple(4'h9, 64'h0000_0000_E400_0000, 1, 3, EP_DROP);
    wait_cycles(20);
    for (int i = 0; i < 20; i++) mmio_read_simple(4'(i), 64'h0000_0000_E400_0100 + 8 * i, 1, 3);
    drain("reads while a tag timed out", 4000);
    send_late_completions();
    wait_cycles(50);
    for (int i = 0; i < 20; i++) mmio_read_simple(4'(i), 64'h0000_0000_E400_0400 + 8 * i, 1, 2);
    drain("reads after the late completion");

    // every tag timed out: SLVERR at once, no TLP
    for (int i = 0; i < 16; i++) mmio_read_simple(4'(i), 64'h0000_0000_E500_0000 + 8 * i, 1, 3, EP_DROP);
    drain("sixteen timeouts", 4000);
    start = cycle;
    mmio_read_simple(4'hA, 64'h0000_0000_E500_0100, 2, 3, EP_NOTLP);
    drain("read with every tag out of use", 200);
    if (cycle - start > 100) fail($sformatf("read with every tag out of use answered after %0d cycles", cycle - start));
    send_late_completions();
    wait_cycles(100);
    mmio_read_simple(4'hB, 64'h0000_0000_E500_0200, 8, 3);
    drain("reads after every late completion");
    check_counters();
  endtask

  // Lanes outside each beat must read 0, also inside the dword that the
  // completion returns. Kept apart from the mmio run so that run still
  // checks everything else.
  task automatic run_mmio_lanes();
    register_write(REG_CPL_TIMEOUT, 300);
    for (int i = 0; i < 12; i++) begin
      MmioRead reads[$];
      bit [2:0] size;
      size = 3'(i % 3);
      mmio_read(4'(i), 64'h0000_0000_E0A0_0000 + 64 * i + 1 + i % 7, (i % 2) ? 8 : 2, size, 1, EP_NORMAL, reads);
      foreach (reads[n]) reads[n].zero_outside = 1;
    end
    drain("lanes outside narrow read beats");
  endtask

  // ---------------------------------------------------------------------------
  // Random stress
  // ---------------------------------------------------------------------------

  task automatic run_stress();
    rx_gap_percent     = 20;
    tx_ready_percent   = 70;
    mbx_ready_percent  = 50;
    aw_ready_percent   = 70;
    w_ready_percent    = 70;
    ar_ready_percent   = 70;
    r_gap_percent      = 20;
    host_gap_percent   = 30;
    host_ready_percent = 60;
    b_latency_min      = 10;
    b_latency_max      = 300;
    r_latency_min      = 10;
    r_latency_max      = 150;
    register_write(REG_CPL_TIMEOUT, 3000);
    write_stream(1, REQ_A, 0);
    write_stream(2, REQ_B, 1);

    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) b_hold = 1;
      for (int i = 0; i < 150; i++) begin
        int pick;
        int dwords;
        bit [63:0] address;
        bit [15:0] requester;
        bit [2:0] tc;
        pick      = $urandom_range(99);
        requester = (pick % 3 == 0) ? REQ_A : (pick % 3 == 1) ? REQ_B : REQ_C;
        tc        = (requester == REQ_B) ? 1 : 0;
        if (pick < 45) begin
          dwords  = 1 + $urandom_range(63);
          address = 64'h0000_0001_7000_0000 + 4 * $urandom_range(16383);
          if (address[11:0] + 4 * dwords > 4096) address = address - 4 * dwords;
          if ($urandom_range(9) == 0) address[44] = 1;
          void'(send_write(address, dwords, requester, tc, dwords == 1 ? 4'($urandom_range(15)) : 4'($urandom_range(1, 15)),
                           4'($urandom_range(1, 15))));
        end else if (pick < 60) begin
          dwords  = 1 + $urandom_range(299);
          address = 64'h0000_0002_7000_0000 + 4 * $urandom_range(65535);
          if (address[11:0] + 4 * dwords > 4096) address = address - 4 * dwords;
          if ($urandom_range(9) == 0) address[44] = 1;
          void'(send_read(address, dwords, 8'(i), requester, dwords == 1 ? 4'b0110 : 4'b1110, 4'b0011, tc, 3'($urandom_range(7))));
        end else if (pick < 70) begin
          void'(send_message(requester, tc));
        end else if (pick < 80) begin
          mmio_write(4'($urandom_range(15)), 64'h0000_0000_F000_0000 + 64 * $urandom_range(511), 1 + $urandom_range(7),
                     3'($urandom_range(3)), 1, $urandom_range(1));
        end else if (pick < 90) begin
          mmio_read_simple(4'($urandom_range(15)), 64'h0000_0000_F100_0000 + 64 * $urandom_range(511), 1 + $urandom_range(7),
                           3'($urandom_range(3)));
        end else if (pick < 94) begin
          void'(send(expect_unsupported(3'b000, TYPE_CFG0, requester, 8'(i), tc)));
        end else if (pick < 97) begin
          void'(send_write(64'h0000_0001_7100_0000 + 64 * i, 4, requester, tc, 4'hF, 4'hF, 1, 1));
        end else begin
          void'(send_write(64'h0000_0001_7200_0000 + 64 * i, 4, requester, tc, 4'hF, 4'hF, 0));
        end
      end

      // tracker full: write responses held back
      if (phase == 1) begin
        wait_cycles(1500);
        b_hold = 0;
      end
      drain($sformatf("stress phase %0d", phase), 60000);
    end
    check_memory();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Window lock
  // ---------------------------------------------------------------------------

  bit held_done;

  task automatic expect_named(bit [15:0] address, bit [31:0] expected, string when);
    bit [31:0] value;
    register_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s reads 0x%08h %s, expected 0x%08h", register_name(address), value, when, expected));
    end
  endtask

  // refused write: reg_err, value kept, read back without reg_err
  task automatic locked_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] kept;
    bit [31:0] value;
    bit err;
    bit acked;
    kept = register_value(address);
    reg_access(1, address, data, value, err, acked);
    if (!acked) fail($sformatf("write to %s with LOCK set cut off", register_name(address)));
    if (!err) fail($sformatf("write of 0x%08h to %s with LOCK set returned reg_err 0", data, register_name(address)));
    if (value != 0) begin
      fail($sformatf("refused write of 0x%08h to %s returned read data 0x%08h, expected 0", data, register_name(address), value));
    end
    reg_access(0, address, 0, value, err, acked);
    if (err) fail($sformatf("read of %s with LOCK set returned reg_err 1", register_name(address)));
    if (value != kept) begin
      fail($sformatf("%s reads 0x%08h after a write of 0x%08h with LOCK set, expected 0x%08h kept",
                     register_name(address), value, data, kept));
    end
  endtask

  task automatic accepted_write(bit [15:0] address, bit [31:0] data, bit [31:0] expected, string when);
    RegAccess request;
    request = reg_request(1, address, data);
    reg_run(request);
    if (request.acked && request.err) fail($sformatf("write to %s %s returned reg_err 1", register_name(address), when));
    finish_access(request);
    expect_named(address, expected, $sformatf("after a write of 0x%08h %s", data, when));
  endtask

  // The message must leave while older writes of other streams still
  // wait for their responses.
  task automatic expect_message_free(RxItem item, string what);
    ExpMsg message;
    int waited;
    message = message_of(item);
    wait_until_sent(item);
    waited = 0;
    while (!message.offered) begin
      @(posedge clk);
      if (++waited > 100) begin
        fail($sformatf("%s: message rx #%0d held behind the writes of other streams, as if the table had changed or taken a marker",
                       what, item.seq));
      end
    end
  endtask

  task automatic run_lock();
    localparam bit [63:0] BASE = 64'h0000_0001_8000_0000;
    bit [31:0] value;
    bit err;
    bit acked;
    RxItem item;
    ExpMsg message;
    int waited;
    b_latency_min = 20;
    b_latency_max = 60;

    // unused control bits read 0, and LOCK set with the enable clear
    register_write(REG_WIN_CTRL, 32'hFFFF_FFFD);
    expect_named(REG_WIN_CTRL, 32'h1, "after a write of 0xfffffffd");
    register_write(REG_WIN_CTRL, 32'h2);
    expect_named(REG_WIN_CTRL, 32'h2, "after a write of 0x2");
    void'(send(expect_write(WINDOW + 64'h40, REQ_A, 0, random_payload(2), 4'hF, 4'hF)));
    drain("window address with LOCK set and the window disabled");
    for (int data = 0; data < 4; data++) locked_write(REG_WIN_CTRL, data);
    void'(send(expect_write(WINDOW + 64'h48, REQ_A, 0, random_payload(2), 4'hF, 4'hF)));
    drain("window address after refused enables");
    core_reset();
    expect_named(REG_WIN_CTRL, 32'h0, "after rst_n");

    // DATA_UNCORR and ECC_UNCORR to clear under LOCK, from a double-bit
    // error in beat 5 of the second posted write since rst_n (as DR-1)
    program_block();
    w_ready_percent = 0;
    void'(send_write(BASE, 64));
    void'(send_write(BASE + 64'h100, 64));
    exp_writes[exp_writes.size() - 1].zero_from = 5;
    for (int k = 5 * 32; k < 256; k++) reference.delete(BASE + 64'h100 + k);
    sram_fault_pkg::arm("u_pdata_q.g_bank[1]", 13, DOUBLE_FLIP, 1000);
    wait_cycles(150);
    w_ready_percent = 100;
    drain("double-bit error in posted data with LOCK set");
    expect_hits("posted data beat 5 with LOCK set, double bit");
    check_memory();

    // lock the programmed window and table
    write_stream(3, REQ_A, 0);
    write_stream(5, REQ_B, 0);
    register_write(REG_WIN_CTRL, 32'h3);
    expect_named(REG_WIN_CTRL, 32'h3, "after a write of 0x3");
    expect_named(REG_STATUS, 32'h4, "after a double-bit error in posted data");
    accepted_write(REG_STATUS, 32'h4, 32'h0, "with LOCK set");
    register_read(REG_ECC_UNCORR, value);
    if (value == 0) fail("ECC_UNCORR reads 0 after a double-bit error in posted data");
    accepted_write(REG_ECC_UNCORR, 32'h0, 32'h0, "with LOCK set");

    // every held register refuses writes and keeps its value
    locked_write(REG_WIN_BASE_LO, 32'h0012_3000);
    locked_write(REG_WIN_BASE_HI, 32'h0000_0001);
    locked_write(REG_WIN_MASK_LO, 32'h0000_0000);
    locked_write(REG_WIN_MASK_HI, 32'h0000_0000);
    for (int data = 0; data < 4; data++) locked_write(REG_WIN_CTRL, data);
    for (int s = 0; s < 16; s++) begin
      locked_write(REG_STREAM + 16'(4 * s), (s == 3) ? 32'h0 : {1'b1, 12'h0, 3'(s % 8), 16'h0500 + 16'(s)});
    end

    // other registers as without the lock
    accepted_write(REG_OWN_ID, 32'h0000_0010, 32'h0000_0010, "with LOCK set");
    accepted_write(REG_CPL_TIMEOUT, 32'h0000_3000, 32'h0000_3000, "with LOCK set");
    reg_access(1, REG_BLOCK_ID, 32'h0, value, err, acked);
    if (err) fail("write to BLOCK_ID with LOCK set returned reg_err 1");
    if (value != 0) fail($sformatf("write to BLOCK_ID with LOCK set returned read data 0x%08h, expected 0", value));
    unmapped_writes("with LOCK set");
    void'(send(expect_write(WINDOW + 64'h104, REQ_A, 0, random_payload(2), 4'hF, 4'hF)));
    drain("misaligned window write with LOCK set");
    expect_named(REG_WIN_DROP, 32'h1, "after a misaligned window write");
    accepted_write(REG_WIN_DROP, 32'h0, 32'h0, "with LOCK set");
    exp_win_drop = 0;

    // refused window writes move no traffic
    void'(send_message(REQ_B));
    void'(send_write(64'h0000_0001_0012_3000, 2, REQ_B));
    void'(send_read(64'h0000_0001_0012_3000, 2, 8'h50, REQ_C));
    drain("traffic around the refused window writes");

    // a message in the locked window still waits for its stream
    b_hold = 1;
    void'(send_write(BASE + 64'h1000, 16, REQ_A));
    wait_until_issued(last_write(), "stream 3 write with LOCK set");
    item    = send_message(REQ_A);
    message = message_of(item);
    wait_until_sent(item);
    wait_cycles(300);
    if (message.offered) fail("stream 3 message in the locked window left before the response of the earlier stream 3 write");
    b_release_cycle = cycle + 3;
    while (b_release_cycle >= 0) @(posedge clk);
    wait_cycles(20);
    if (!message.offered) fail("stream 3 message in the locked window not released after the response of its stream's write");
    b_hold = 0;
    drain("message fence with LOCK set");

    // refused STREAM writes take no table marker and move no requester
    b_hold = 1;
    void'(send_write(BASE + 64'h2000, 16, REQ_B));
    wait_until_issued(last_write(), "stream 5 write with LOCK set");
    void'(send_write(BASE + 64'h2100, 16, REQ_C));
    wait_until_issued(last_write(), "stream 0 write with LOCK set");
    locked_write(REG_STREAM + 4 * 7, {1'b1, 15'h0, REQ_C});
    item = send_message(REQ_A);
    expect_message_free(item, "message after a refused STREAM[7] write");
    locked_write(REG_STREAM + 4 * 3, 32'h0);
    item = send_message(REQ_A);
    expect_message_free(item, "message after a refused STREAM[3] write");
    b_hold = 0;
    drain("refused stream-table writes");

    // cfg_rst_n alone in mid-traffic leaves LOCK set
    background_traffic(30, BASE + 64'h0010_0000);
    wait_cycles(200);
    $display("[%0d] cfg_rst_n asserted with LOCK set, %s", cycle, pending_text());
    pulse_cfg_reset(2);
    expect_named(REG_WIN_CTRL, 32'h3, "in the first access after cfg_rst_n");
    locked_write(REG_WIN_MASK_LO, 32'h0);
    locked_write(REG_STREAM + 4 * 5, 32'h0);
    for (int delay = 0; delay < 4; delay++) begin
      fork
        u_reg.access(1, REG_WIN_BASE_HI, 32'hFFFF_0000, value, err, acked);
        begin
          repeat (delay + 1) @(posedge cfg_clk);
          #(cfg_period_ns * 0.3);
          cfg_rst_n = 0;
        end
      join
      if (acked && !err) fail($sformatf("write to WIN_BASE_HI with LOCK set, caught by cfg_rst_n, returned reg_err 0 (delay %0d)", delay));
      repeat (3) @(posedge cfg_clk);
      #(cfg_period_ns * 0.4);
      cfg_rst_n = 1;
      expect_named(REG_WIN_BASE_HI, register_value(REG_WIN_BASE_HI), $sformatf("after a refused write caught by cfg_rst_n (delay %0d)", delay));
    end
    drain("traffic across cfg_rst_n with LOCK set", 40000);
    check_memory();
    check_counters();

    // rst_n alone in mid-traffic clears LOCK, the window and the table
    background_traffic(20, BASE + 64'h0020_0000);
    waited = 0;
    while (!(u_link.current != null && u_link.beat > 0 && u_link.beats > 3 && u_memory.read_bursts.size() > 0)) begin
      @(posedge clk);
      if (++waited > 5000) fail("rst_n setup with LOCK set: no TLP in mid-stream with reads outstanding");
    end
    $display("[%0d] rst_n asserted with LOCK set, %s", cycle, pending_text());
    assert_core_reset();

    // register requests made during the reset, then an access on every
    // interface in the first cycle after it
    held_done = 0;
    fork
      begin
        expect_named(REG_WIN_CTRL, 32'h0, "in a read made during rst_n");
        accepted_write(REG_WIN_MASK_HI, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "made during rst_n");
        held_done = 1;
      end
    join_none
    wait_cycles(8);
    void'(send(expect_write(WINDOW + 64'h200, REQ_A, 0, random_payload(2), 4'hF, 4'hF)));
    void'(send_write(BASE + 64'h0030_0000, 16));
    void'(send_read(BASE + 64'h0030_0000, 16, 8'h51));
    mmio_write(4'h3, 64'h0000_0000_9300_0000, 1);
    mmio_read_simple(4'h4, 64'h0000_0000_A300_0000, 1);
    release_core_reset();
    waited = 0;
    while (!held_done) begin
      @(posedge clk);
      if (++waited > 2000) fail("register accesses made during rst_n not finished");
    end
    drain("first accesses after rst_n with LOCK set before it");

    // every held register back at 0 and writable
    expect_named(REG_WIN_BASE_LO, 32'h0, "after rst_n");
    expect_named(REG_WIN_BASE_HI, 32'h0, "after rst_n");
    expect_named(REG_WIN_MASK_LO, 32'h0, "after rst_n");
    for (int s = 0; s < 16; s++) expect_named(REG_STREAM + 16'(4 * s), 32'h0, "after rst_n");
    accepted_write(REG_OWN_ID, {16'h0, OWN}, {16'h0, OWN}, "after rst_n");
    accepted_write(REG_WIN_BASE_LO, WINDOW[31:0], WINDOW[31:0], "after rst_n");
    accepted_write(REG_WIN_BASE_HI, WINDOW[63:32], WINDOW[63:32], "after rst_n");
    accepted_write(REG_WIN_MASK_LO, 32'hFFFF_F000, 32'hFFFF_F000, "after rst_n");
    accepted_write(REG_WIN_MASK_HI, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "after rst_n");
    for (int s = 0; s < 16; s++) begin
      bit [31:0] entry;
      entry = {1'b1, 12'h0, 3'd0, 16'h0600 + 16'(s)};
      if (s == 3) entry = {1'b1, 12'h0, 3'd0, REQ_A};
      accepted_write(REG_STREAM + 16'(4 * s), entry, entry, "after rst_n");
    end
    accepted_write(REG_WIN_CTRL, 32'h1, 32'h1, "after rst_n");
    void'(send_message(REQ_A));
    void'(send_message(REQ_B));
    drain("window messages after rst_n");

    // LOCK can be set again
    register_write(REG_WIN_CTRL, 32'h3);
    expect_named(REG_WIN_CTRL, 32'h3, "after a write of 0x3 following rst_n");
    locked_write(REG_WIN_BASE_LO, 32'h0);
    void'(send_message(REQ_A));
    drain("message with LOCK set again");
    check_memory();
    check_counters();

    run_lock_race();
    run_lock_marker();
  endtask

  // ---------------------------------------------------------------------------
  // Window lock around resets and in-flight traffic
  // ---------------------------------------------------------------------------

  localparam bit [31:0] STREAM_A = {1'b1, 12'h0, 3'd0, REQ_A};
  localparam bit [31:0] STREAM_B = {1'b1, 12'h0, 3'd0, REQ_B};
  localparam bit [31:0] STREAM_C = {1'b1, 12'h0, 3'd0, REQ_C};

  // register handshake edges as clk samples them
  longint req_rise_cycle;
  longint ack_last_cycle;
  bit     req_sampled;

  always @(posedge clk) begin
    if (reg_req && !req_sampled) req_rise_cycle = cycle;
    req_sampled = reg_req;
    if (reg_ack) ack_last_cycle = cycle;
  end

  // where each window write went, by AW address and by message data
  bit count_routes;
  int aw_routes  [bit [63:0]];
  int mbx_routes [bit [63:0]];

  always @(posedge clk) begin
    if (rst_n && count_routes) begin
      if (m_axi_awvalid && m_axi_awready) aw_routes[m_axi_awaddr] = aw_routes.exists(m_axi_awaddr) ? aw_routes[m_axi_awaddr] + 1 : 1;
      if (mbx_valid && mbx_ready) mbx_routes[mbx_data] = mbx_routes.exists(mbx_data) ? mbx_routes[mbx_data] + 1 : 1;
    end
  end

  task automatic unmapped_writes(string when);
    bit [15:0] addresses[$] = '{16'h000C, 16'h0028, 16'h003C, 16'h00E0, 16'h0104, 16'hFFFC};
    bit [31:0] value;
    bit err;
    bit acked;
    foreach (addresses[i]) begin
      reg_access(1, addresses[i], 32'hFFFF_FFFF, value, err, acked);
      if (!err) fail($sformatf("write to unmapped address 0x%04h %s returned reg_err 0", addresses[i], when));
      if (value != 0) fail($sformatf("write to unmapped address 0x%04h %s returned read data 0x%08h, expected 0", addresses[i], when, value));
    end
  endtask

  // window and table set as boot software leaves them before the lock
  task automatic program_boot_state();
    program_block();
    register_write(REG_STREAM + 4 * 3, STREAM_A);
    register_write(REG_STREAM + 4 * 5, STREAM_B);
  endtask

  // rst_n falls offset edges after clk first sees reg_req and stays low
  // across hold edges, while the access runs in the other branch
  task automatic reset_in_access(int offset, int hold);
    while (!reg_req) @(posedge clk);
    repeat (offset) @(posedge clk);
    #(period_ns * 0.9);
    rst_n    = 0;
    in_reset = 1;
    repeat (hold) @(posedge clk);
    clear_expectations();
    clear_register_model();
    late_reads.delete();
    cpl_unexpect_extra = 0;
    reference = noc_memory;
    #(period_ns * 0.3);
    rst_n    = 1;
    in_reset = 0;
  endtask

  // A stray second reg_ack would be taken as the acknowledge of the next
  // access, so the port is left idle long enough for tb_reg_master to
  // flag it.
  task automatic idle_register_port();
    repeat (10) @(posedge cfg_clk);
  endtask

  // clk edges from reg_req to the last edge of reg_ack, for one write
  task automatic measure_access(bit [15:0] address, bit [31:0] data, output int span);
    bit [31:0] value;
    bit err;
    bit acked;
    u_reg.access(1, address, data, value, err, acked);
    span = int'(ack_last_cycle - req_rise_cycle);
  endtask

  // DR-34: a lock write caught by rst_n never leaves LOCK set
  task automatic lock_write_in_reset(int offset, int hold, bit before_request);
    bit [31:0] value;
    bit err;
    bit acked;
    string when;
    program_boot_state();
    if (before_request) begin
      when = $sformatf("made %0d edges into a rst_n pulse", offset);
      fork
        begin
          assert_core_reset();
          wait_cycles(hold);
          release_core_reset();
        end
        begin
          wait_cycles(offset + 1);
          u_reg.access(1, REG_WIN_CTRL, 32'h3, value, err, acked);
        end
      join
    end else begin
      when = $sformatf("caught by rst_n falling %0d edges after reg_req and low for %0d edges", offset, hold);
      fork
        u_reg.access(1, REG_WIN_CTRL, 32'h3, value, err, acked);
        reset_in_access(offset, hold);
      join
    end
    if (!acked) fail($sformatf("DR-34: lock write %s not acknowledged", when));
    if (err) fail($sformatf("DR-34: lock write %s returned reg_err 1", when));
    if (value != 0) fail($sformatf("DR-34: lock write %s returned read data 0x%08h, expected 0", when, value));
    idle_register_port();

    reg_access(0, REG_WIN_CTRL, 0, value, err, acked);
    if (value[1]) fail($sformatf("DR-34: WIN_CTRL reads 0x%08h after a lock write %s, LOCK set", value, when));
    if (value & 32'hFFFF_FFFC) fail($sformatf("DR-34: WIN_CTRL reads 0x%08h after a lock write %s", value, when));
    $display("[%0d] DR-34: lock write %s, WIN_CTRL then 0x%0h", cycle, when, value);
    expect_named(REG_WIN_BASE_LO, 32'h0, $sformatf("after a lock write %s", when));
    expect_named(REG_STREAM + 4 * 5, 32'h0, $sformatf("after a lock write %s", when));

    reg_access(1, REG_WIN_BASE_LO, WINDOW[31:0], value, err, acked);
    if (err) fail($sformatf("DR-34: WIN_BASE_LO write after a lock write %s returned reg_err 1", when));
    reg_access(1, REG_STREAM + 4 * 5, STREAM_B, value, err, acked);
    if (err) fail($sformatf("DR-34: STREAM[5] write after a lock write %s returned reg_err 1", when));
    reg_access(1, REG_WIN_CTRL, 32'h0, value, err, acked);
    if (err) fail($sformatf("DR-34: WIN_CTRL write after a lock write %s returned reg_err 1", when));
    expect_named(REG_WIN_CTRL, 32'h0, $sformatf("after a lock write %s and a write of 0", when));
  endtask

  // DR-34 at the end of the quiet window: a lock write that reaches the
  // register file 16 clk edges or less after the core leaves reset is caught,
  // one at 17 edges or later sets LOCK. The core leaves reset three edges
  // after rst_n rises, through its two-stage synchronizer, and a request
  // reaches it five edges after clk first sees reg_req, through reg_port's
  // capture on cfg_clk and the two-stage synchronizer, in this run's clock
  // phase. So at the ports a write whose reg_req clk first sees 14 edges or
  // less after rst_n rises leaves LOCK clear, and one at 15 or more sets it.
  // A request starts on a cfg_clk edge, five clk edges apart, and each pass
  // starts on one, so the reset is moved by zero to four clk edges against
  // cfg_clk to reach every distance.
  localparam int QUIET_PORT_EDGES = 15;

  task automatic lock_write_after_release();
    int covered[int];
    for (int step = 0; step < 15; step++) begin
      bit [31:0] value;
      bit err;
      bit acked;
      int distance;
      longint release_cycle;
      int delay = 10 + step / 5;
      wait_cycles(step % 5);
      assert_core_reset();
      wait_cycles(4);
      release_core_reset();
      release_cycle = cycle;
      wait_cycles(delay);
      u_reg.access(1, REG_WIN_CTRL, 32'h3, value, err, acked);
      distance = int'(req_rise_cycle - release_cycle);
      if (!acked || err) fail($sformatf("DR-34: lock write %0d edges after rst_n acknowledged %0d with reg_err %0d", distance, acked, err));
      idle_register_port();
      reg_access(0, REG_WIN_CTRL, 0, value, err, acked);
      covered[distance] = 1;
      if (distance < QUIET_PORT_EDGES && value[1]) fail($sformatf("DR-34: lock write seen %0d edges after rst_n rose set LOCK", distance));
      if (distance >= QUIET_PORT_EDGES && !value[1]) fail($sformatf("DR-34: lock write seen %0d edges after rst_n rose left LOCK clear", distance));
      core_reset();
    end
    if (!covered.exists(QUIET_PORT_EDGES - 1) || !covered.exists(QUIET_PORT_EDGES))
      fail($sformatf("DR-34 setup: no lock write seen %0d and %0d edges after rst_n rose", QUIET_PORT_EDGES - 1, QUIET_PORT_EDGES));
    $display("[%0d] DR-34: lock writes at the end of the quiet window, LOCK set from %0d edges after rst_n on", cycle, QUIET_PORT_EDGES);
  endtask

  // DR-35: a refused write caught by rst_n is not performed after it
  task automatic refused_write_in_reset(bit [15:0] address, bit [31:0] data, int offset, int hold);
    bit [31:0] value;
    bit [31:0] expected;
    bit err;
    bit acked;
    string when;
    program_boot_state();
    register_write(REG_WIN_CTRL, 32'h3);
    expect_named(REG_WIN_CTRL, 32'h3, "after the lock write");
    when = $sformatf("to %s with LOCK set, caught by rst_n falling %0d edges after reg_req and low for %0d edges",
                     register_name(address), offset, hold);
    fork
      u_reg.access(1, address, data, value, err, acked);
      reset_in_access(offset, hold);
    join
    if (!acked) fail($sformatf("DR-35: write %s not acknowledged", when));
    if (value != 0) fail($sformatf("DR-35: write %s returned read data 0x%08h, expected 0", when, value));
    idle_register_port();

    // A write that ended with reg_err = 0 reached the core only after the
    // reset, when nothing was locked. It then holds, but never sets LOCK.
    for (int s = 0; s < 16; s++) begin
      bit [15:0] entry;
      entry = REG_STREAM + 16'(4 * s);
      if (address >= REG_STREAM || s == 3 || s == 5) begin
        expected = (!err && entry == address) ? data : 32'h0;
        expect_named(entry, expected, $sformatf("after a write %s (reg_err %0d)", when, err));
      end
    end
    for (int k = 0; k < 5; k++) begin
      bit [15:0] held;
      held = REG_WIN_BASE_LO + 16'(4 * k);
      expected = (!err && held == address) ? data : 32'h0;
      if (held == REG_WIN_CTRL) expected[1] = 0;
      expect_named(held, expected, $sformatf("after a write %s (reg_err %0d)", when, err));
    end
    expect_named(REG_OWN_ID, 32'h0, $sformatf("after a write %s", when));
    expect_named(REG_CPL_TIMEOUT, 32'h4000, $sformatf("after a write %s", when));
    $display("[%0d] DR-35: write %s, reg_err %0d", cycle, when, err);

    reg_access(1, REG_WIN_BASE_HI, 32'h0, value, err, acked);
    if (err) fail($sformatf("DR-35: WIN_BASE_HI write after a write %s returned reg_err 1", when));
    reg_access(1, REG_STREAM + 4 * 5, 32'h0, value, err, acked);
    if (err) fail($sformatf("DR-35: STREAM[5] write after a write %s returned reg_err 1", when));
    reg_access(1, REG_WIN_CTRL, 32'h0, value, err, acked);
    if (err) fail($sformatf("DR-35: WIN_CTRL write after a write %s returned reg_err 1", when));
  endtask

  task automatic run_lock_rst();
    int span;
    b_latency_min = 20;
    b_latency_max = 40;
    program_boot_state();
    measure_access(REG_WIN_CTRL, 32'h1, span);
    $display("[%0d] register write: reg_ack ends %0d clk edges after reg_req", cycle, span);

    // DR-34
    for (int offset = 0; offset <= span; offset++) lock_write_in_reset(offset, 2 + offset % 7, 0);
    lock_write_in_reset(1, 16, 1);
    lock_write_in_reset(3, 16, 1);
    lock_write_after_release();

    // DR-35
    for (int offset = 0; offset <= span; offset++) begin
      case (offset % 3)
        0: refused_write_in_reset(REG_WIN_CTRL, 32'h2, offset, 2 + offset % 7);
        1: refused_write_in_reset(REG_WIN_BASE_HI, 32'h0000_0001, offset, 2 + offset % 7);
        2: refused_write_in_reset(REG_STREAM + 4 * 5, STREAM_C, offset, 2 + offset % 7);
      endcase
    end

    // After rst_n the table is empty, so a marker from the caught write
    // could only show once the table is set again.
    program_boot_state();
    register_write(REG_WIN_CTRL, 32'h3);
    b_hold = 1;
    void'(send_write(64'h0000_0001_8800_0000, 16, REQ_A));
    wait_until_issued(last_write(), "stream 3 write after the caught refused writes");
    expect_message_free(send_message(REQ_B), "DR-35: stream 5 message after refused writes caught by rst_n");
    b_hold = 0;
    drain("refused writes caught by rst_n");
    check_memory();
    check_counters();
  endtask

  // DR-36: lock write caught by cfg_rst_n, then read and repeated. Phase
  // -1 raises the request while cfg_rst_n is already low, and the others
  // drop cfg_rst_n 0.5 ns after reg_req rises plus a multiple of 2.5 ns.
  task automatic run_lock_cfg();
    for (int phase = -1; phase < 12; phase++) begin
      bit [31:0] value;
      bit [31:0] control;
      bit err;
      bit acked;
      bit caught_acked;
      core_reset();
      program_boot_state();
      if (phase < 0) begin
        @(posedge cfg_clk);
        #(cfg_period_ns * 0.6);
        cfg_rst_n = 0;
        u_reg.access(1, REG_WIN_CTRL, 32'h3, value, err, acked);
      end else begin
        fork
          u_reg.access(1, REG_WIN_CTRL, 32'h3, value, err, acked);
          begin
            @(posedge reg_req);
            #(0.5 + 2.5 * phase);
            cfg_rst_n = 0;
          end
        join
      end
      if (acked && (err || value != 0)) begin
        fail($sformatf("DR-36: lock write acknowledged before cfg_rst_n (phase %0d) with reg_err %0d and read data 0x%08h", phase, err, value));
      end
      caught_acked = acked;
      repeat (3) @(posedge cfg_clk);
      #(cfg_period_ns * 0.4);
      cfg_rst_n = 1;
      idle_register_port();

      reg_access(0, REG_WIN_CTRL, 0, control, err, acked);
      if (control != 32'h1 && control != 32'h3) begin
        fail($sformatf("DR-36: WIN_CTRL reads 0x%08h after a lock write caught by cfg_rst_n (phase %0d), expected 0x1 or 0x3", control, phase));
      end
      if (caught_acked && control != 32'h3) fail($sformatf("DR-36: acknowledged lock write left WIN_CTRL 0x%08h (phase %0d)", control, phase));
      reg_access(1, REG_WIN_CTRL, 32'h3, value, err, acked);
      $display("[%0d] DR-36: phase %0d, lock write acknowledged %0d, WIN_CTRL 0x%0h, repeat reg_err %0d",
               cycle, phase, caught_acked, control, err);
      if (err != control[1]) begin
        fail($sformatf("DR-36: repeated lock write returned reg_err %0d while WIN_CTRL read 0x%08h before it (phase %0d)",
                       err, control, phase));
      end
      if (value != 0) fail($sformatf("DR-36: repeated lock write returned read data 0x%08h, expected 0", value));
      win_enable = 1;
      win_lock   = 1;
      expect_named(REG_WIN_CTRL, 32'h3, "after the repeated lock write");
      locked_write(REG_WIN_BASE_LO, 32'h0);
    end
    void'(send_message(REQ_B));
    void'(send_write(64'h0000_0001_8900_0000, 16, REQ_A));
    drain("lock writes caught by cfg_rst_n");
    check_counters();
  endtask

  // DR-40: window writes on every clk edge around the write that enables
  // and locks the window
  task automatic run_lock_race();
    int covered[int];
    int narrowest;
    narrowest = 1000;
    for (int round = 0; round < 10; round++) begin
      RxItem     train[$];
      bit [63:0] addresses[$];
      bit [63:0] payloads[$];
      bit [31:0] value;
      bit err;
      bit acked;
      core_reset();
      register_write(REG_OWN_ID, {16'h0, OWN});
      register_write(REG_WIN_BASE_LO, WINDOW[31:0]);
      register_write(REG_WIN_BASE_HI, WINDOW[63:32]);
      register_write(REG_WIN_MASK_LO, 32'hFFFF_F000);
      register_write(REG_WIN_MASK_HI, 32'hFFFF_FFFF);
      if (round == 0) unmapped_writes("without LOCK");
      b_latency_min = 4;
      b_latency_max = 8;
      aw_routes.delete();
      mbx_routes.delete();
      count_routes = 1;
      fork
        begin
          wait_cycles(4 * round + 1);
          for (int k = 0; k < 10; k++) begin
            dword_q_t payload;
            RxItem item;
            ExpMsg message;
            bit [63:0] address;
            bit enabled;
            payload = random_payload(2);
            address = WINDOW + 32 * (10 * round + k);
            enabled = win_enable;
            win_enable = 0;
            item = expect_write(address, REQ_A, 0, payload, 4'hF, 4'hF, 1, 0, 0, 1);
            win_enable = enabled;
            message = new();
            message.seq          = item.seq;
            message.stream       = stream_of(REQ_A, 0);
            message.global_fence = table_fence_seq;
            message.data         = {payload[1], payload[0]};
            message.may_discard  = 1;
            exp_msgs.push_back(message);
            train.push_back(send(item));
            addresses.push_back(address);
            payloads.push_back({payload[1], payload[0]});
          end
        end
        begin
          wait_cycles(12);
          u_reg.access(1, REG_WIN_CTRL, 32'h3, value, err, acked);
          if (err || value != 0) fail($sformatf("DR-40: lock write returned reg_err %0d and read data 0x%08h", err, value));
          win_enable = 1;
          win_lock   = 1;
        end
      join
      drain("window writes around the lock write");
      count_routes = 0;
      if (ack_last_cycle - req_rise_cycle < narrowest) narrowest = int'(ack_last_cycle - req_rise_cycle);

      foreach (train[k]) begin
        int to_axi;
        int to_mailbox;
        int offset;
        string what;
        to_axi     = aw_routes.exists(addresses[k]) ? aw_routes[addresses[k]] : 0;
        to_mailbox = mbx_routes.exists(payloads[k]) ? mbx_routes[payloads[k]] : 0;
        offset     = int'(train[k].first_cycle - req_rise_cycle);
        covered[offset] = 1;
        what = $sformatf("window write rx #%0d with its first beat %0d edges from reg_req (reg_ack ends at %0d)",
                         train[k].seq, offset, ack_last_cycle - req_rise_cycle);
        if (to_axi + to_mailbox != 1) begin
          fail($sformatf("DR-40: %s gave %0d AXI writes and %0d messages, expected exactly one of the two", what, to_axi, to_mailbox));
        end
        if (train[k].first_cycle < req_rise_cycle && to_mailbox > 0) begin
          fail($sformatf("DR-40: %s became a message, expected an AXI write with the window disabled", what));
        end
        if (train[k].first_cycle > ack_last_cycle && to_axi > 0) begin
          fail($sformatf("DR-40: %s became an AXI write, expected a message with the window enabled", what));
        end
      end
    end
    for (int offset = -3; offset <= narrowest + 3; offset++) begin
      if (!covered.exists(offset)) fail($sformatf("DR-40 setup: no window write had its first beat %0d edges from reg_req", offset));
    end
    $display("[%0d] DR-40: first beats on every edge from -3 to %0d around reg_req, reg_ack ends at %0d or later",
             cycle, narrowest + 3, narrowest);
    check_counters();
  endtask

  // DR-41: table write just before the lock with its marker pending, then
  // a refused table write
  task automatic run_lock_marker();
    ExpWrite first;
    ExpWrite second;
    RxItem   item;
    ExpMsg   held;
    ExpMsg   free;
    int      waited;
    core_reset();
    program_boot_state();
    b_latency_min = 20;
    b_latency_max = 40;
    b_hold = 1;
    void'(send_write(64'h0000_0001_8A00_0000, 16, REQ_A));
    first = last_write();
    wait_until_issued(first, "DR-41 first stream 3 write");
    write_stream(3, REQ_A, 0);
    register_write(REG_WIN_CTRL, 32'h3);
    expect_named(REG_WIN_CTRL, 32'h3, "after the lock write");

    item = send_message(REQ_B);
    held = message_of(item);
    wait_until_sent(item);
    wait_cycles(200);
    if (held.offered) fail("DR-41: stream 5 message left before the stream 3 write received ahead of the last accepted STREAM[3] write had its response");

    void'(send_write(64'h0000_0001_8A00_1000, 16, REQ_A));
    second = last_write();
    wait_until_issued(second, "DR-41 second stream 3 write");
    locked_write(REG_STREAM + 4 * 3, STREAM_C);
    item = send_message(REQ_B);
    free = message_of(item);
    wait_until_sent(item);
    wait_cycles(50);

    // one response, for the first write only
    b_release_cycle = cycle + 3;
    while (b_release_cycle >= 0) @(posedge clk);
    waited = 0;
    while (!free.offered) begin
      @(posedge clk);
      if (++waited > 100) begin
        fail("DR-41: stream 5 message after a refused STREAM[3] write held behind the second stream 3 write, as if the refused write had taken a table marker");
      end
    end
    if (!held.offered) fail("DR-41: stream 5 message received before the refused write not released after the first stream 3 write's response");
    if (issued_writes.size() == 0 || issued_writes[0] != second) fail("DR-41 setup: the second stream 3 write no longer waits for its response");
    b_hold = 0;
    drain("table write, lock and refused table write");
    check_memory();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Receive decode and counters
  // ---------------------------------------------------------------------------

  // +case picks one sub-case of a run, for a quick look at one rule
  function automatic bit selected(string name);
    string only;
    only = "";
    void'($value$plusargs("case=%s", only));
    return only == "" || only == name;
  endfunction

  function automatic byte_q_t append_payload(byte_q_t bytes, int dwords);
    for (int i = 0; i < dwords; i++) begin
      bit [31:0] word;
      word = $urandom();
      for (int b = 0; b < 4; b++) bytes.push_back(word[8*b +: 8]);
    end
    return bytes;
  endfunction

  // Any Fmt and Type, with the given payload dwords after the header and a
  // good ECRC over the bytes on the stream
  function automatic RxItem raw_request(bit [2:0] fmt, bit [4:0] kind, int length, int payload_dwords, int credit,
                                        string name, bit [63:0] address = 64'h0000_0000_0006_0000, bit ep = 0);
    byte_q_t bytes;
    bytes = request_header(fmt, kind, 0, 0, ep, 10'(length), REQ_A, 8'h00, (length > 1) ? 4'hF : 4'h0, 4'hF, address);
    return new_item(seal(append_payload(bytes, payload_dwords)), credit, name);
  endfunction

  // Completion to OWN_ID with a tag in no use, with the header size that Fmt
  // names
  function automatic RxItem raw_completion(bit [2:0] fmt, int length, int payload_dwords, string name);
    byte_q_t bytes;
    bytes = completion_header(fmt[1], 0, 0, 0, 10'(length), ENDPOINT_ID, 3'b000, 12'(4 * length), own_id, 8'h09, 7'h00);
    bytes[0][7:5] = fmt;
    if (fmt[0]) for (int b = 0; b < 4; b++) bytes.push_back(8'h00);
    return new_item(seal(append_payload(bytes, payload_dwords)), CREDIT_CPL, name);
  endfunction

  // Dropped and counted in one counter, with its credit returned. The bench
  // waits past the UR completion latency before more traffic, so anything
  // issued for the TLP meets no expectation.
  task automatic send_dropped(RxItem item);
    void'(send(item));
    wait_until_sent(item);
    wait_cycles(60);
    drain(item.name, 2000);
  endtask

  task automatic send_unsupported(RxItem item);
    exp_unsupported++;
    send_dropped(item);
  endtask

  task automatic send_poisoned(RxItem item);
    exp_poisoned++;
    send_dropped(item);
  endtask

  // Good traffic of every kind after the dropped TLPs, then the counters
  task automatic traffic_after_drops(string what);
    void'(send_write(64'h0000_0000_0006_0100, 7));
    void'(send_write(64'h0000_0001_0006_0204, 64, REQ_B));
    void'(send_read(64'h0000_0000_0006_0100, 7, 8'h61));
    void'(send_message(REQ_A));
    mmio_read_simple(4'h1, 64'h0000_0000_4000_0000, 1);
    void'(send(expect_unsupported(3'b000, TYPE_CFG0, REQ_C, 8'h62)));
    drain($sformatf("traffic after %s", what));
    check_memory();
    check_counters();
  endtask

  // A TLP whose size on the stream does not match its Length
  task automatic run_rx_size();
    if (selected("a")) begin
      for (int length = 2; length <= 20; length++) begin
        send_unsupported(raw_request(3'b010, TYPE_MEM, length, length + 1, CREDIT_P,
                                     $sformatf("MWr of Length %0d with %0d dwords", length, length + 1)));
      end
      traffic_after_drops("MWr with a dword too many");
    end
    if (selected("b")) begin
      for (int length = 2; length <= 20; length++) begin
        send_unsupported(raw_request(3'b010, TYPE_MEM, length + 1, length, CREDIT_P,
                                     $sformatf("MWr of Length %0d with %0d dwords", length + 1, length)));
      end
      traffic_after_drops("MWr with a dword too few");
    end
    if (selected("c")) begin
      for (int length = 2; length <= 20; length++) begin
        send_unsupported(raw_request(3'b000, TYPE_MEM, length, 1, CREDIT_NP,
                                     $sformatf("MRd of Length %0d with a payload dword", length)));
      end
      traffic_after_drops("MRd with a payload dword");
    end
    if (selected("d")) begin
      send_unsupported(raw_completion(3'b010, 2, 1, "CplD of Length 2 with one dword"));
      traffic_after_drops("CplD with a dword too few");
    end
    if (selected("e")) begin
      send_unsupported(raw_request(3'b010, TYPE_MEM, 2, 3, CREDIT_P, "window MWr of Length 2 with three dwords",
                                   WINDOW + 8 * (window_slot++)));
      traffic_after_drops("window MWr with a dword too many");
    end
    if (selected("f")) begin
      send_unsupported(raw_request(3'b010, TYPE_CFG0, 1, 2, CREDIT_NP, "CfgWr0 of Length 1 with two dwords"));
      traffic_after_drops("CfgWr0 with a dword too many");
    end
  endtask

  // A Fmt and Type outside the table. Each returns the credit of the class
  // that the block gives it today.
  task automatic run_rx_kind();
    if (selected("prefix")) begin
      bit [4:0] kinds[$] = '{5'h00, 5'h04, 5'h10, 5'h1F};
      foreach (kinds[i]) begin
        send_unsupported(raw_request(3'b100, kinds[i], 1, 0, CREDIT_NP, $sformatf("Fmt 100 Type 0x%02h", kinds[i])));
      end
      traffic_after_drops("TLP prefixes");
    end
    if (selected("reserved")) begin
      for (int kind = 0; kind < 32; kind++) begin
        if (kind inside {0, 1, 2, 4, 5, 10, 11}) continue;
        send_unsupported(raw_request(3'b000, 5'(kind), 1, 0, CREDIT_NP, $sformatf("Fmt 000 Type 0x%02h", kind)));
      end
      traffic_after_drops("reserved Types with Fmt 000");
    end
    if (selected("message")) begin
      for (int route = 0; route < 8; route++) begin
        send_unsupported(raw_request(3'b010, 5'(5'h10 + route), 1, 1, CREDIT_NP,
                                     $sformatf("Fmt 010 Type 0x%02h", 5'h10 + route)));
      end
      traffic_after_drops("message Types with Fmt 010");
    end
    if (selected("long")) begin
      bit [4:0] kinds[$] = '{TYPE_IO, TYPE_CFG0, 5'h05};
      foreach (kinds[i]) begin
        send_unsupported(raw_request(3'b001, kinds[i], 1, 0, CREDIT_NP, $sformatf("Fmt 001 Type 0x%02h", kinds[i]),
                                     64'h0000_0001_0000_0040));
      end
      traffic_after_drops("IO and Cfg Types with Fmt 001");
    end
    if (selected("completion")) begin
      send_unsupported(raw_completion(3'b001, 1, 0, "Fmt 001 Type 0x0A"));
      send_unsupported(raw_completion(3'b011, 1, 1, "Fmt 011 Type 0x0A"));
      traffic_after_drops("completion Type with Fmt 001 and 011");
    end
  endtask

  // One counter for each dropped TLP, and the 64-dword limit in the window
  task automatic run_rx_counters();
    if (selected("poisoned")) begin
      RxItem item;
      byte_q_t bytes;
      bytes = request_header(3'b001, TYPE_MSG, 0, 0, 1, 10'd0, REQ_A, 8'h00, 4'h0, 4'h0, 64'h0);
      bytes[7] = 8'h7F;
      send_poisoned(new_item(seal(bytes), CREDIT_P, "poisoned Msg"));
      send_poisoned(raw_request(3'b011, TYPE_MSG, 2, 2, CREDIT_P, "poisoned MsgD of Length 2", 64'h0, 1));
      check_counters();

      // poisoned TLPs of the size and kind rules
      send_poisoned(raw_request(3'b000, 5'h03, 1, 0, CREDIT_NP, "poisoned Fmt 000 Type 0x03", 64'h0000_0000_0006_0000, 1));
      send_poisoned(raw_request(3'b010, TYPE_MEM, 4, 5, CREDIT_P, "poisoned MWr of Length 4 with 5 dwords",
                                64'h0000_0000_0006_0000, 1));

      // a poisoned UR request is answered and counted in both
      item  = expect_unsupported(3'b000, TYPE_CFG0, REQ_C, 8'h63);
      bytes = dwords_to_bytes(item.dwords);
      repeat (4) void'(bytes.pop_back());
      bytes[2][6] = 1;
      item.dwords = seal(bytes);
      exp_poisoned++;
      void'(send(item));
      traffic_after_drops("poisoned TLPs");
    end
    if (selected("window")) begin
      int lengths[$] = '{65, 100, 256};
      foreach (lengths[i]) begin
        void'(send(expect_write(WINDOW + 64'h400 * i, REQ_A, 0, random_payload(lengths[i]), 4'hF, 4'hF)));
        drain($sformatf("window MWr of %0d dwords", lengths[i]), 2000);
      end
      traffic_after_drops("window MWr above 64 dwords");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Timeout floor, table markers and unaligned write rate
  // ---------------------------------------------------------------------------

  // One MMIO read of one beat with CPL_TIMEOUT below 16, which acts as 16.
  // With either set, the answer may beat the timeout.
  task automatic timeout_case(int value, int policy, int delay, bit either, string what);
    MmioRead reads[$];
    int waited;
    register_write(REG_CPL_TIMEOUT, value);
    mmio_read(4'h1, 64'h0000_0000_4000_0000, 1, 3, 1, policy, reads);
    reads[0].delay  = delay;
    reads[0].either = either;
    waited = 0;
    while (host_r_expect[1].size() > 0) begin
      @(posedge clk);
      if (++waited > 2000) fail($sformatf("CPL_TIMEOUT %0d, %s: no R beat 2000 cycles after the AR, timeout 16", value, what));
    end
    $display("[%0d] CPL_TIMEOUT %0d, %s: %s", cycle, value, what, reads[0].slverr ? "SLVERR" : "OKAY");
    if (either && reads[0].slverr) exp_cpl_timeouts++;
    late_reads.delete();
    drain($sformatf("CPL_TIMEOUT %0d, %s", value, what));
    free_tag(reads[0]);
    check_counters();
  endtask

  task automatic run_timeout_floor();
    if (selected("0")) timeout_case(0, EP_DROP, 20, 0, "read never answered");
    if (selected("1")) timeout_case(1, EP_NORMAL, 2, 1, "read answered 2 cycles after its MRd");
    if (selected("1late")) timeout_case(1, EP_LOST, 40, 0, "read answered 40 cycles after its MRd");
    if (selected("2")) timeout_case(2, EP_DROP, 20, 0, "read never answered");
    register_write(REG_CPL_TIMEOUT, 32'h4000);
  endtask

  // Every receive credit in use and the tracker full, then table writes
  task automatic run_table_markers();
    MmioRead held[$];
    RxItem   item;
    ExpMsg   message;
    int      waited;
    bit      writes_done_flag;
    bit [15:0] last_id[16];
    b_latency_min = 20;
    b_latency_max = 20;

    // sixteen MMIO reads, answered only in step 5
    for (int k = 0; k < 16; k++) begin
      MmioRead reads[$];
      mmio_read(4'(k), 64'h0000_0000_4000_0000 + 8 * k, 1, 3, 1, EP_MANUAL, reads);
      held.push_back(reads[0]);
    end
    waited = 0;
    while (exp_mmio_reads.size() > 0) begin
      @(posedge clk);
      if (++waited > 2000) fail("table markers: 16 MMIO reads not sent in 2000 cycles");
    end

    // one-beat writes fill the tracker, every B held
    b_hold = 1;
    for (int k = 0; k < tracker_entries; k++) void'(send_write(64'h0000_0001_7000_0000 + 64 * k, 1));
    waited = 0;
    while (issued_writes.size() < tracker_entries) begin
      @(posedge clk);
      if (++waited > 2000) fail($sformatf("table markers: %0d of %0d tracker entries taken", issued_writes.size(), tracker_entries));
    end

    // posted, non-posted and completion credits spent
    for (int k = 0; k < 14; k++) void'(send_write(64'h0000_0001_7100_0000 + 256 * k, 64));
    for (int k = 0; k < 32; k++) void'(send_read(64'h0000_0001_7200_0000 + 64 * k, 4, 8'(k), REQ_C));
    foreach (held[k]) begin
      item = endpoint_completion(held[k], ENDPOINT_ID);
      held[k].cpl_seq = item.seq;
      void'(send(item));
      free_tag(held[k]);
    end
    waited = 0;
    while (!link_idle()) begin
      @(posedge clk);
      if (++waited > 4000) fail("table markers: TLPs not all accepted within the credits");
    end
    wait_cycles(1500);

    // STREAM[10] to STREAM[13] five times in turn, each read back
    writes_done_flag = 0;
    fork
      begin
        for (int round = 0; round < 5; round++) begin
          for (int s = 10; s < 14; s++) begin
            bit [31:0] value;
            value = {1'b1, 12'h0, 3'd0, 16'h0A00 + 16'(16 * round + s)};
            register_write(REG_STREAM + 16'(4 * s), value);
            register_expect(REG_STREAM + 16'(4 * s), value);
            last_id[s] = value[15:0];
          end
        end
        writes_done_flag = 1;
      end
      begin
        // The write responses are let go once the table writes are done, or
        // after 4000 cycles in case the block holds a table write back until
        // the queue has room.
        waited = 0;
        while (!writes_done_flag && waited < 4000) begin
          @(posedge clk);
          waited++;
        end
        b_hold = 0;
      end
    join
    drain("table writes with every credit in use");
    check_memory();

    // the last table: a message of stream 13 waits for a write of stream 13,
    // and a message of stream 12 does not
    b_hold = 1;
    void'(send_write(64'h0000_0001_7300_0000, 8, last_id[13]));
    wait_until_issued(last_write(), "table markers");
    item    = send_message(last_id[12]);
    message = message_of(item);
    wait_until_sent(item);
    waited = 0;
    while (message.accept_cycle < 0) begin
      @(posedge clk);
      if (++waited > 200) fail("table markers: stream 12 message held behind a stream 13 write");
    end
    item    = send_message(last_id[13]);
    message = message_of(item);
    wait_until_sent(item);
    wait_cycles(200);
    if (message.offered) fail("table markers: stream 13 message left before the B of the stream 13 write");
    b_hold = 0;
    drain("messages after the table writes");
    check_counters();
  endtask

  // STREAM write held to the access bound of the register port, with the
  // clk edges at which reg_req is first seen and reg_ack last seen
  task automatic bounded_table_write(int s, bit [31:0] value, output longint request_edge, output longint ack_edge);
    RegAccess request;
    request = reg_request(1, REG_STREAM + 16'(4 * s), value);
    u_reg.access(1, request.address, value, request.rdata, request.err, request.acked, 8);
    finish_access(request);
    request_edge = req_rise_cycle;
    ack_edge     = ack_last_cycle;
  endtask

  // held write responses let go one at a time, with the edge at which
  // response number mark is accepted
  task automatic release_responses(int count, int mark, string what, output longint mark_edge);
    for (int k = 1; k <= count; k++) begin
      int done;
      int waited;
      done = writes_done;
      b_release_cycle = cycle + 1;
      waited = 0;
      while (writes_done == done) begin
        @(posedge clk);
        if (++waited > 2000) fail($sformatf("%s: write response %0d of %0d not accepted in 2000 cycles", what, k, count));
      end
      if (k == mark) mark_edge = last_b_cycle;
    end
  endtask

  // Every tracker entry taken and six writes queued behind them, so two
  // table markers wait in the posted header queue and a third table write
  // waits for room. MWr A of requester C (stream 4) follows, then STREAM[4]
  // moves requester C to stream 0 and requester B to stream 4.
  task automatic table_hold_case(bit bad_ecrc);
    string   what;
    RxItem   first;
    RxItem   item;
    ExpWrite write;
    ExpMsg   message;
    longint  request_edge;
    longint  ack_edge;
    longint  hold_ack_edge;
    longint  sixth_edge;
    bit      old_entry;
    int      waited;
    what = bad_ecrc ? "table hold, bad ECRC" : "table hold";
    core_reset();
    program_block();
    register_write(REG_STREAM + 4 * 4, STREAM_C);

    // tracker full, six 256-byte writes queued
    b_hold = 1;
    for (int k = 0; k < tracker_entries; k++) void'(send_write(64'h0000_0001_7400_0000 + 64 * k, 1, REQ_A));
    for (int k = 0; k < 6; k++) void'(send_write(64'h0000_0001_7500_0000 + 256 * k, 64, REQ_A));
    waited = 0;
    while (!link_idle() || issued_writes.size() < tracker_entries) begin
      @(posedge clk);
      if (++waited > 4000) fail($sformatf("%s setup: %0d of %0d tracker entries taken", what, issued_writes.size(), tracker_entries));
    end
    wait_cycles(100);
    if (exp_writes.size() != 6) fail($sformatf("%s setup: %0d writes wait for a tracker entry, 6 expected", what, exp_writes.size()));

    // two markers, then the table write that waits for room
    bounded_table_write(10, 32'h8000_0A0A, request_edge, ack_edge);
    bounded_table_write(11, 32'h8000_0A0B, request_edge, ack_edge);
    bounded_table_write(12, 32'h8000_0A0C, request_edge, hold_ack_edge);

    // MWr A, then the STREAM[4] write
    wait_cycles(50);
    first = send_write(64'h0000_0000_0058_0000, 1, REQ_C, 0, 4'hF, 4'hF, !bad_ecrc);
    if (!bad_ecrc) write = last_write();
    wait_cycles(20);
    bounded_table_write(4, STREAM_B, request_edge, ack_edge);

    // A takes the entry that stood at the edge of its first beat. While
    // the write is in progress either entry may apply, so the case cannot
    // order A then, and A is early for the hold in any case.
    if (first.sent && first.first_cycle >= request_edge && first.first_cycle <= ack_edge) begin
      fail($sformatf("%s: MWr A's first beat accepted at edge %0d, while the STREAM[4] write was in progress (edges %0d to %0d) and every write response was held since the STREAM[12] write",
                     what, first.first_cycle, request_edge, ack_edge));
    end
    old_entry = first.sent && first.first_cycle < request_edge;
    if (!old_entry) begin
      table_fence_seq = first.seq;
      if (bad_ecrc) begin
        exp_ecrc_err[4]--;
        exp_ecrc_err[stream_of(REQ_C, 0)]++;
      end else begin
        write.stream = stream_of(REQ_C, 0);
      end
    end

    if (bad_ecrc) begin
      release_responses(tracker_entries + 6, 6, what, sixth_edge);
      b_hold = 0;
      wait_until_sent(first);
      drain(what);
      check_memory();
      check_counters();
    end else begin
      // window write M of requester B, on stream 4 from now on
      item    = send_write(WINDOW + 64'h80, 2, REQ_B);
      message = message_of(item);
      release_responses(tracker_entries + 6, 6, what, sixth_edge);
      wait_until_sent(first);
      wait_until_sent(item);
      waited = 0;
      if (old_entry) begin
        // the scoreboard fails an offer of M before the B of A
        wait_cycles(200);
        b_hold = 0;
        while (!message.offered) begin
          @(posedge clk);
          if (++waited > 200) fail($sformatf("%s: message M not released after the B of MWr A", what));
        end
      end else begin
        while (!message.offered) begin
          @(posedge clk);
          if (++waited > 200) begin
            fail($sformatf("%s: message M of stream 4 held behind MWr A, which was accepted after the STREAM[4] write and so is on stream 0 and after the table write",
                           what));
          end
        end
        b_hold = 0;
      end
      drain(what);
      check_memory();
      check_counters();
    end

    $display("[%0d] %s: STREAM[12] acknowledged by edge %0d, STREAM[4] write edges %0d to %0d, MWr A accepted at edge %0d with the %s entry, sixth write response at edge %0d%s",
             cycle, what, hold_ack_edge, request_edge, ack_edge, first.first_cycle, old_entry ? "old" : "new", sixth_edge,
             bad_ecrc ? "" : $sformatf(", message M offered at edge %0d", message.offer_cycle));

    // The hold is checked last, so that a block that takes A early shows
    // first which entry it gave A. The oldest marker waits behind the six
    // queued writes, and each of them needs a tracker entry.
    if (first.first_cycle <= sixth_edge) begin
      fail($sformatf("%s: MWr A's first beat accepted at edge %0d, before the oldest table marker could leave the posted header queue (sixth write response at edge %0d), although the STREAM[12] write acknowledged at edge %0d found two markers waiting",
                     what, first.first_cycle, sixth_edge, hold_ack_edge));
    end
  endtask

  task automatic run_table_hold();
    if (selected("message")) table_hold_case(0);
    if (selected("ecrc")) table_hold_case(1);
  endtask

  // 256-byte writes with 3-dword headers back to back, every other one at
  // dword 1, each B 125 cycles after its last W beat
  task automatic run_unaligned_rate();
    real rate;
    b_latency_min    = 125;
    b_latency_max    = 125;
    rx_valid_cycles  = 0;
    rx_beats         = 0;
    rx_window_cycles = 0;
    measure_rx       = 1;
    for (int i = 0; i < 160; i++) void'(send_write(64'h0000_0000_5800_0000 + 512 * i + 4 * (i % 2), 64));
    while (!link_idle()) @(posedge clk);
    measure_rx = 0;
    drain("aligned and unaligned 256-byte writes", 40000);
    check_memory();
    check_counters();
    rate = 100.0 * rx_beats / rx_valid_cycles;
    $display("rx: %0d beats accepted in %0d cycles with rx_valid high, %0.1f%%, aligned and unaligned 256-byte writes",
             rx_beats, rx_valid_cycles, rate);
    if (rx_beats < rx_valid_cycles) begin
      fail($sformatf("receive rate %0.1f%% on aligned and unaligned 256-byte writes, one beat a cycle expected", rate));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  task automatic restore_partners();
    rx_gap_percent     = 0;
    tx_ready_percent   = 100;
    auto_credit_p      = 1;
    auto_credit_np     = 1;
    grant_p_pending    = 0;
    grant_np_pending   = 0;
    mbx_ready_percent  = 100;
    mbx_hold           = 0;
    aw_ready_percent   = 100;
    w_ready_percent    = 100;
    ar_ready_percent   = 100;
    b_latency_min      = 20;
    b_latency_max      = 20;
    r_latency_min      = 20;
    r_latency_max      = 20;
    r_gap_percent      = 0;
    b_hold             = 0;
    w_stall_after      = -1;
    host_gap_percent   = 0;
    host_ready_percent = 100;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload(600, 15, 110, 0);
      "read250":  run_workload(240, 6, 250, 1);
      "latency":  run_latency();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "ecrc":     run_ecrc();
      "sram":     run_sram();
      "ordering": run_ordering();
      "mmio":     run_mmio();
      "mmio_lanes": run_mmio_lanes();
      "stress":   run_stress();
      "lock":     run_lock();
      "lock_rst": run_lock_rst();
      "lock_cfg": run_lock_cfg();
      "lock_race": run_lock_race();
      "lock_marker": run_lock_marker();
      "rx_size":  run_rx_size();
      "rx_kind":  run_rx_kind();
      "rx_counters": run_rx_counters();
      "timeout_floor": run_timeout_floor();
      "table_markers": run_table_markers();
      "table_hold": run_table_hold();
      "unaligned_rate": run_unaligned_rate();
      default:    fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes a list such as mmio,mmio_lanes, run in turn with a core
  // reset and the partners' defaults between them.
  initial begin
    string names[$];
    int start;
    #0;
    start = 0;
    for (int k = 0; k <= test.len(); k++) begin
      if (k == test.len() || test[k] == ",") begin
        names.push_back(test.substr(start, k - 1));
        start = k + 1;
      end
    end
    bring_up();
    foreach (names[i]) begin
      if (i > 0) begin
        drain($sformatf("end of test %s", names[i - 1]));
        restore_partners();
        fresh_start();
      end
      run_test(names[i]);
    end
    drain("end of test");
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
