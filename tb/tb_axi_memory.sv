// =============================================================================
// tb_axi_memory.sv
// NoC memory model on the AXI4 manager port
// =============================================================================

module tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [5:0]   m_axi_awid,
  input  logic [63:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,

  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,

  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  output logic [5:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,

  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  input  logic [5:0]   m_axi_arid,
  input  logic [63:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,

  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  output logic [5:0]   m_axi_rid,
  output logic [255:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast
);

  import pcie_tb_pkg::*;

  // burst waiting for its data or its response
  class Burst;
    bit [5:0]   id;
    bit [63:0]  address;
    int         beats;
    int         received;
    bit [255:0] data[$];
    bit [31:0]  strb[$];
    longint     due;
    ExpWrite    expected;
  endclass

  typedef struct {
    bit [255:0] data;
    bit [31:0]  strb;
    bit         last;
  } beat_t;

  Burst   write_bursts[$];          // AW accepted, data incomplete
  beat_t  early_beats[$];           // W accepted ahead of its AW
  Burst   responses[64][$];         // data complete, per ID
  Burst   read_bursts[$];
  Burst   current_read;
  int     read_beat;
  int     beats_in_burst;

  // previous-edge state for the stability rules
  bit           aw_stalled;
  bit           w_stalled;
  bit           ar_stalled;
  logic [79:0]  aw_held;
  logic [288:0] w_held;
  logic [79:0]  ar_held;

  initial begin
    m_axi_awready = 0;
    m_axi_wready  = 0;
    m_axi_bvalid  = 0;
    m_axi_bid     = '0;
    m_axi_bresp   = '0;
    m_axi_arready = 0;
    m_axi_rvalid  = 0;
    m_axi_rid     = '0;
    m_axi_rdata   = '0;
    m_axi_rresp   = '0;
    m_axi_rlast   = 0;
  end

  function automatic int latency(int low, int high);
    return (high > low) ? low + int'($urandom_range(high - low)) : low;
  endfunction

  function automatic bit [7:0] memory_byte(bit [63:0] address);
    if (noc_memory.exists(address)) return noc_memory[address];
    return memory_pattern(address);
  endfunction

  function automatic void check_address(string channel, bit [5:0] id, bit [63:0] address, bit [7:0] len,
                                        bit [2:0] size, bit [1:0] burst);
    if (id != 0) fail($sformatf("%s with ID %0d, expected 0", channel, id));
    if (size != 3'd5) fail($sformatf("%s at 0x%0h with size %0d, expected 5", channel, address, size));
    if (burst != 2'd1) fail($sformatf("%s at 0x%0h with burst type %0d, expected INCR", channel, address, burst));
    if (address[4:0] != 0) fail($sformatf("%s address 0x%0h not 32-byte aligned", channel, address));
    if (len > 8) fail($sformatf("%s at 0x%0h with length %0d beats, more than 9", channel, address, len + 1));
    if (int'(address[11:0]) + 32 * (int'(len) + 1) > 4096) begin
      fail($sformatf("%s at 0x%0h with %0d beats crosses a 4 KB boundary", channel, address, len + 1));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Write address and data
  // ---------------------------------------------------------------------------

  function automatic void take_beat(beat_t b);
    Burst w;
    w = write_bursts[0];
    if (b.last != (w.received == w.beats - 1)) begin
      fail($sformatf("WLAST %0d on beat %0d of the write at 0x%0h with %0d beats", b.last, w.received, w.address, w.beats));
    end
    on_write_beat(w.expected, w.received, b.data, b.strb);
    w.data.push_back(b.data);
    w.strb.push_back(b.strb);
    w.received++;
    if (w.received == w.beats) begin
      void'(write_bursts.pop_front());
      w.due = cycle + latency(b_latency_min, b_latency_max);
      responses[w.id].push_back(w);
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      write_bursts.delete();
      early_beats.delete();
      foreach (responses[i]) responses[i].delete();
      aw_stalled = 0;
      w_stalled  = 0;
      beats_in_burst = 0;
      m_axi_awready <= 0;
      m_axi_wready  <= 0;
    end else begin

      // stability while waiting for ready
      if (aw_stalled && (!m_axi_awvalid || aw_held != {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst})) begin
        fail("write address channel changed while AWVALID waited for AWREADY");
      end
      if (w_stalled && (!m_axi_wvalid || w_held != {m_axi_wdata, m_axi_wstrb, m_axi_wlast})) begin
        fail("write data channel changed while WVALID waited for WREADY");
      end

      // address
      if (m_axi_awvalid && m_axi_awready) begin
        Burst w;
        if (no_writes_allowed) fail($sformatf("AW at 0x%0h after posted writes were stopped", m_axi_awaddr));
        check_address("AW", m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst);
        w = new();
        w.id       = m_axi_awid;
        w.address  = m_axi_awaddr;
        w.beats    = int'(m_axi_awlen) + 1;
        w.expected = on_write_address(m_axi_awaddr, m_axi_awlen);
        write_bursts.push_back(w);
      end

      // data
      if (m_axi_wvalid && m_axi_wready) begin
        beat_t b;
        b.data = m_axi_wdata;
        b.strb = m_axi_wstrb;
        b.last = m_axi_wlast;
        early_beats.push_back(b);
        beats_in_burst = m_axi_wlast ? 0 : beats_in_burst + 1;
      end
      while (early_beats.size() > 0 && write_bursts.size() > 0) take_beat(early_beats.pop_front());

      aw_stalled = m_axi_awvalid && !m_axi_awready;
      w_stalled  = m_axi_wvalid && !m_axi_wready;
      aw_held    = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst};
      w_held     = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};

      m_axi_awready <= (int'($urandom_range(99)) < aw_ready_percent);
      if (w_stall_after >= 0 && beats_in_burst >= w_stall_after) m_axi_wready <= 0;
      else m_axi_wready <= (int'($urandom_range(99)) < w_ready_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Write response
  // ---------------------------------------------------------------------------

  // Responses of different IDs are picked at random, so a manager that
  // relied on order across IDs would see its writes land out of order.
  function automatic int pick_response();
    int ready_ids[$];
    for (int i = 0; i < 64; i++) begin
      if (responses[i].size() > 0 && responses[i][0].due <= cycle) ready_ids.push_back(i);
    end
    if (ready_ids.size() == 0) return -1;
    return ready_ids[$urandom_range(ready_ids.size() - 1)];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bvalid <= 0;
    end else begin
      bit busy;
      busy = m_axi_bvalid;
      if (m_axi_bvalid && m_axi_bready) begin
        last_b_cycle = cycle;
        on_write_response(m_axi_bresp);
        busy = 0;
      end
      if (!busy) begin
        int id;
        bit allowed;
        allowed = !b_hold || (b_release_cycle >= 0 && cycle >= b_release_cycle - 1);
        id = allowed ? pick_response() : -1;
        if (id >= 0) begin
          Burst w;
          w = responses[id].pop_front();
          if (b_release_cycle >= 0 && cycle >= b_release_cycle - 1) b_release_cycle = -1;
          for (int beat = 0; beat < w.beats; beat++) begin
            for (int k = 0; k < 32; k++) begin
              if (w.strb[beat][k]) noc_memory[w.address + 32 * beat + k] = w.data[beat][8*k +: 8];
            end
          end
          m_axi_bvalid <= 1;
          m_axi_bid    <= w.id;
          m_axi_bresp  <= error_region(w.address) ? 2'b10 : 2'b00;
        end else begin
          m_axi_bvalid <= 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read address and data
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      read_bursts.delete();
      current_read  = null;
      ar_stalled    = 0;
      m_axi_arready <= 0;
      m_axi_rvalid  <= 0;
      m_axi_rlast   <= 0;
    end else begin
      bit busy;

      if (ar_stalled && (!m_axi_arvalid || ar_held != {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst})) begin
        fail("read address channel changed while ARVALID waited for ARREADY");
      end
      if (m_axi_arvalid && m_axi_arready) begin
        Burst r;
        check_address("AR", m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst);
        on_read_address(m_axi_araddr, m_axi_arlen);
        r = new();
        r.id      = m_axi_arid;
        r.address = m_axi_araddr;
        r.beats   = int'(m_axi_arlen) + 1;
        r.due     = cycle + latency(r_latency_min, r_latency_max);
        read_bursts.push_back(r);
      end
      ar_stalled = m_axi_arvalid && !m_axi_arready;
      ar_held    = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};
      m_axi_arready <= (int'($urandom_range(99)) < ar_ready_percent);

      // data beats, one burst after another in address order
      busy = m_axi_rvalid && !m_axi_rready;
      if (m_axi_rvalid && m_axi_rready) begin
        if (m_axi_rlast) last_r_cycle = cycle;
        read_beat++;
        if (read_beat == current_read.beats) current_read = null;
      end
      if (!busy) begin
        if (current_read == null && read_bursts.size() > 0 && read_bursts[0].due <= cycle) begin
          current_read = read_bursts.pop_front();
          read_beat    = 0;
        end
        if (current_read != null && !(r_gap_percent > 0 && int'($urandom_range(99)) < r_gap_percent)) begin
          logic [255:0] data;
          for (int k = 0; k < 32; k++) data[8*k +: 8] = memory_byte(current_read.address + 32 * read_beat + k);
          m_axi_rvalid <= 1;
          m_axi_rid    <= current_read.id;
          m_axi_rdata  <= data;
          m_axi_rresp  <= error_region(current_read.address) ? 2'b10 : 2'b00;
          m_axi_rlast  <= (read_beat == current_read.beats - 1);
          if (error_region(current_read.address)) exp_axi_err++;
        end else begin
          m_axi_rvalid <= 0;
        end
      end
    end
  end

endmodule
