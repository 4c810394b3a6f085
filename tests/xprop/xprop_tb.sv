// =============================================================================
// xprop_tb.sv
// Unknown values on control outputs after reset
// =============================================================================

`timescale 1ns / 1ps

module xprop_tb;

  localparam real CLK_HALF     = 0.5;
  localparam real CFG_CLK_HALF = 2.5;
  localparam int  SETTLE       = 8;
  localparam int  WATCH        = 400;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;

  always #(CLK_HALF)     clk     = ~clk;
  always #(CFG_CLK_HALF) cfg_clk = ~cfg_clk;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         rx_ready, rx_credit_p, rx_credit_np, rx_credit_cpl;
  logic         tx_valid, tx_sop, tx_eop;
  logic [255:0] tx_data;
  logic [7:0]   tx_dwen;

  logic         m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready;
  logic         m_axi_arvalid, m_axi_rready;
  logic [5:0]   m_axi_awid, m_axi_arid;
  logic [63:0]  m_axi_awaddr, m_axi_araddr;
  logic [7:0]   m_axi_awlen, m_axi_arlen;
  logic [2:0]   m_axi_awsize, m_axi_arsize;
  logic [1:0]   m_axi_awburst, m_axi_arburst;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;

  logic         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready;
  logic         s_axi_rvalid, s_axi_rlast;
  logic [3:0]   s_axi_bid, s_axi_rid;
  logic [1:0]   s_axi_bresp, s_axi_rresp;
  logic [63:0]  s_axi_rdata;

  logic         reg_ack, reg_err;
  logic [31:0]  reg_rdata;
  logic         mbx_valid;
  logic [63:0]  mbx_data;
  logic [7:0]   scan_out;

  // ---------------------------------------------------------------------------
  // Design, every input idle
  // ---------------------------------------------------------------------------

  pcie_rp_txn dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rx_valid       (1'b0),
    .rx_ready       (rx_ready),
    .rx_data        ('0),
    .rx_sop         (1'b0),
    .rx_eop         (1'b0),
    .rx_dwen        ('0),
    .rx_credit_p    (rx_credit_p),
    .rx_credit_np   (rx_credit_np),
    .rx_credit_cpl  (rx_credit_cpl),
    .tx_valid       (tx_valid),
    .tx_ready       (1'b0),
    .tx_data        (tx_data),
    .tx_sop         (tx_sop),
    .tx_eop         (tx_eop),
    .tx_dwen        (tx_dwen),
    .tx_credit_p    (1'b0),
    .tx_credit_np   (1'b0),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b0),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b0),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      ('0),
    .m_axi_bresp    ('0),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rid      ('0),
    .m_axi_rdata    ('0),
    .m_axi_rresp    ('0),
    .m_axi_rlast    (1'b0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awid     ('0),
    .s_axi_awaddr   ('0),
    .s_axi_awlen    ('0),
    .s_axi_awsize   ('0),
    .s_axi_awburst  ('0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    ('0),
    .s_axi_wstrb    ('0),
    .s_axi_wlast    (1'b0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_arid     ('0),
    .s_axi_araddr   ('0),
    .s_axi_arlen    ('0),
    .s_axi_arsize   ('0),
    .s_axi_arburst  ('0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .s_axi_rid      (s_axi_rid),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rlast    (s_axi_rlast),
    .reg_req        (1'b0),
    .reg_ack        (reg_ack),
    .reg_write      (1'b0),
    .reg_addr       ('0),
    .reg_wdata      ('0),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .mbx_valid      (mbx_valid),
    .mbx_ready      (1'b0),
    .mbx_data       (mbx_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Watched outputs
  // ---------------------------------------------------------------------------

  string reported [$];

  task automatic check(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      foreach (reported[i]) if (reported[i] == name) return;
      $display("XPROP %s unknown at %0t ps", name, $time);
      reported.push_back(name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;

    repeat (4) @(posedge cfg_clk);
    @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    repeat (SETTLE) @(posedge cfg_clk);

    repeat (WATCH) begin
      @(negedge clk);
      check("rx_ready",      rx_ready);
      check("rx_credit_p",   rx_credit_p);
      check("rx_credit_np",  rx_credit_np);
      check("rx_credit_cpl", rx_credit_cpl);
      check("tx_valid",      tx_valid);
      check("tx_sop",        tx_sop);
      check("tx_eop",        tx_eop);
      check("tx_dwen",       tx_dwen);
      check("m_axi_awvalid", m_axi_awvalid);
      check("m_axi_awid",    m_axi_awid);
      check("m_axi_awlen",   m_axi_awlen);
      check("m_axi_awsize",  m_axi_awsize);
      check("m_axi_awburst", m_axi_awburst);
      check("m_axi_wvalid",  m_axi_wvalid);
      check("m_axi_wlast",   m_axi_wlast);
      check("m_axi_bready",  m_axi_bready);
      check("m_axi_arvalid", m_axi_arvalid);
      check("m_axi_arid",    m_axi_arid);
      check("m_axi_arlen",   m_axi_arlen);
      check("m_axi_arsize",  m_axi_arsize);
      check("m_axi_arburst", m_axi_arburst);
      check("m_axi_rready",  m_axi_rready);
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready",  s_axi_wready);
      check("s_axi_bvalid",  s_axi_bvalid);
      check("s_axi_bid",     s_axi_bid);
      check("s_axi_bresp",   s_axi_bresp);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid",  s_axi_rvalid);
      check("s_axi_rid",     s_axi_rid);
      check("s_axi_rresp",   s_axi_rresp);
      check("s_axi_rlast",   s_axi_rlast);
      check("reg_ack",       reg_ack);
      check("reg_err",       reg_err);
      check("mbx_valid",     mbx_valid);
    end

    if (reported.size() > 0) begin
      $display("XPROP FAIL %0d ports unknown", reported.size());
    end else begin
      $display("XPROP PASS 35 ports over %0d cycles", WATCH);
    end
    $finish;
  end

endmodule
