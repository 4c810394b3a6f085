// =============================================================================
// tb_mmio_host.sv
// Host AXI4 manager on the MMIO subordinate
// =============================================================================

module tb_mmio_host (
  input  logic        clk,
  input  logic        rst_n,

  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [3:0]  s_axi_awid,
  output logic [63:0] s_axi_awaddr,
  output logic [7:0]  s_axi_awlen,
  output logic [2:0]  s_axi_awsize,
  output logic [1:0]  s_axi_awburst,

  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [63:0] s_axi_wdata,
  output logic [7:0]  s_axi_wstrb,
  output logic        s_axi_wlast,

  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [3:0]  s_axi_bid,
  input  logic [1:0]  s_axi_bresp,

  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [3:0]  s_axi_arid,
  output logic [63:0] s_axi_araddr,
  output logic [7:0]  s_axi_arlen,
  output logic [2:0]  s_axi_arsize,
  output logic [1:0]  s_axi_arburst,

  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [3:0]  s_axi_rid,
  input  logic [63:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rlast
);

  import pcie_tb_pkg::*;

  HostWrite    aw_current;
  HostWrite    w_current;
  int          w_beat;
  HostRead     ar_current;
  bit          b_stalled;
  bit          r_stalled;
  logic [69:0] r_held;
  logic [5:0]  b_held;

  initial begin
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    s_axi_arvalid = 0;
    s_axi_bready  = 0;
    s_axi_rready  = 0;
  end

  function automatic bit gap();
    return host_gap_percent > 0 && int'($urandom_range(99)) < host_gap_percent;
  endfunction

  function automatic bit busy();
    return aw_current != null || w_current != null || ar_current != null;
  endfunction

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_current = null;
      w_current  = null;
      ar_current = null;
      s_axi_awvalid <= 0;
      s_axi_wvalid  <= 0;
      s_axi_arvalid <= 0;
    end else begin

      // write address
      if (s_axi_awvalid && s_axi_awready) begin
        host_b_expect[aw_current.id].push_back(aw_current);
        aw_current = null;
      end
      if (aw_current == null) begin
        if (host_aw_queue.size() > 0 && !gap()) begin
          aw_current = host_aw_queue.pop_front();
          s_axi_awvalid <= 1;
          s_axi_awid    <= aw_current.id;
          s_axi_awaddr  <= aw_current.address;
          s_axi_awlen   <= aw_current.len;
          s_axi_awsize  <= aw_current.size;
          s_axi_awburst <= aw_current.burst;
        end else begin
          s_axi_awvalid <= 0;
        end
      end

      // write data
      if (s_axi_wvalid && s_axi_wready) begin
        w_beat++;
        if (w_beat > int'(w_current.len)) w_current = null;
      end
      if (!(s_axi_wvalid && !s_axi_wready)) begin
        if (w_current == null && host_w_queue.size() > 0) begin
          w_current = host_w_queue.pop_front();
          w_beat    = 0;
        end
        if (w_current != null && !gap()) begin
          s_axi_wvalid <= 1;
          s_axi_wdata  <= w_current.data[w_beat];
          s_axi_wstrb  <= w_current.strb[w_beat];
          s_axi_wlast  <= (w_beat == int'(w_current.len));
        end else begin
          s_axi_wvalid <= 0;
        end
      end

      // read address
      if (s_axi_arvalid && s_axi_arready) begin
        foreach (ar_current.beats[i]) ar_current.beats[i].address_cycle = cycle;
        ar_current = null;
      end
      if (ar_current == null) begin
        if (host_ar_queue.size() > 0 && !gap()) begin
          ar_current = host_ar_queue.pop_front();
          s_axi_arvalid <= 1;
          s_axi_arid    <= ar_current.id;
          s_axi_araddr  <= ar_current.address;
          s_axi_arlen   <= ar_current.len;
          s_axi_arsize  <= ar_current.size;
          s_axi_arburst <= ar_current.burst;
        end else begin
          s_axi_arvalid <= 0;
        end
      end
    end
    host_busy = busy();
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      b_stalled = 0;
      r_stalled = 0;
    end else begin

      if (b_stalled && (!s_axi_bvalid || b_held != {s_axi_bid, s_axi_bresp})) fail("write response changed while BVALID waited for BREADY");
      if (r_stalled && (!s_axi_rvalid || r_held != {s_axi_rid, s_axi_rdata, s_axi_rresp})) fail("read data changed while RVALID waited for RREADY");

      // write response
      if (s_axi_bvalid && s_axi_bready) begin
        HostWrite w;
        if (host_b_expect[s_axi_bid].size() == 0) begin
          fail($sformatf("subordinate B with ID %0d and no write outstanding", s_axi_bid));
        end else begin
          w = host_b_expect[s_axi_bid].pop_front();
          if (s_axi_bresp != w.resp) begin
            fail($sformatf("subordinate B for the burst at 0x%0h (ID %0d): BRESP %0d, expected %0d", w.address, w.id, s_axi_bresp, w.resp));
          end
          if (tx_p_granted < w.p_needed) begin
            fail($sformatf("subordinate B for the burst at 0x%0h before its TLPs could enter the outbound queue (%0d posted credits granted, %0d needed)",
                           w.address, tx_p_granted, w.p_needed));
          end
        end
      end

      // read data, ordering checked when it is first offered
      if (s_axi_rvalid && !r_stalled) begin
        if (host_r_expect[s_axi_rid].size() == 0) begin
          fail($sformatf("subordinate R with ID %0d and no read outstanding", s_axi_rid));
        end else begin
          MmioRead m;
          m = host_r_expect[s_axi_rid][0];
          // A read whose completion may have been dropped can end by its
          // timeout, which is no delivered completion and has no fence.
          if (m.cpl_seq >= 0 && !(m.either && s_axi_rresp == 2'b10)) begin
            check_fence(m.cpl_seq, $sformatf("MMIO read data for 0x%0h", m.address));
          end
          if (m.policy == EP_DROP || m.policy == EP_BADECRC || m.policy == EP_LOST || (m.either && s_axi_rresp == 2'b10)) begin
            // the TLP enters the outbound queue between AR and the transmit stream
            if (cycle - m.address_cycle < timeout_cycles()) begin
              fail($sformatf("MMIO read at 0x%0h answered with RRESP %0d %0d cycles after its AR, timeout is %0d (CPL_TIMEOUT %0d)",
                             m.address, s_axi_rresp, cycle - m.address_cycle, timeout_cycles(), cpl_timeout));
            end
            if (m.tlp_cycle > 0 && cycle - m.tlp_cycle > timeout_cycles() + 400) begin
              fail($sformatf("MMIO read at 0x%0h timed out only %0d cycles after its TLP, timeout is %0d", m.address, cycle - m.tlp_cycle, timeout_cycles()));
            end
          end
        end
      end
      if (s_axi_rvalid && s_axi_rready && host_r_expect[s_axi_rid].size() > 0) begin
        MmioRead m;
        string tag;
        m = host_r_expect[s_axi_rid].pop_front();
        tag = $sformatf("MMIO read beat at 0x%0h (ID %0d)", m.address, m.id);
        if (m.either) m.slverr = (s_axi_rresp == 2'b10);
        if (s_axi_rresp != (m.slverr ? 2'b10 : 2'b00)) fail($sformatf("%s: RRESP %0d, expected %0d", tag, s_axi_rresp, m.slverr ? 2 : 0));
        if (s_axi_rlast != m.last) fail($sformatf("%s: RLAST %0d", tag, s_axi_rlast));
        if (m.slverr && s_axi_rdata != 0) fail($sformatf("%s: SLVERR with data 0x%016h", tag, s_axi_rdata));
        if (!m.slverr) begin
          for (int k = 0; k < 8; k++) begin
            if (m.lanes[k] && s_axi_rdata[8*k +: 8] != m.data[8*k +: 8]) begin
              fail($sformatf("%s: data 0x%016h, expected 0x%016h on lanes %08b", tag, s_axi_rdata, m.data, m.lanes));
            end
            if (m.zero_outside && !m.lanes[k] && s_axi_rdata[8*k +: 8] != 0) begin
              fail($sformatf("%s: data 0x%016h, lanes outside %08b not 0", tag, s_axi_rdata, m.lanes));
            end
          end
        end
      end

      b_stalled = s_axi_bvalid && !s_axi_bready;
      r_stalled = s_axi_rvalid && !s_axi_rready;
      b_held    = {s_axi_bid, s_axi_bresp};
      r_held    = {s_axi_rid, s_axi_rdata, s_axi_rresp};
    end
    s_axi_bready <= (int'($urandom_range(99)) < host_ready_percent);
    s_axi_rready <= (int'($urandom_range(99)) < host_ready_percent);
  end

endmodule
