// =============================================================================
// tb_link.sv
// Data link layer and endpoint model for the testbench
// =============================================================================

module tb_link (
  input  logic         clk,
  input  logic         rst_n,

  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [255:0] rx_data,
  output logic         rx_sop,
  output logic         rx_eop,
  output logic [7:0]   rx_dwen,
  input  logic         rx_credit_p,
  input  logic         rx_credit_np,
  input  logic         rx_credit_cpl,

  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [255:0] tx_data,
  input  logic         tx_sop,
  input  logic         tx_eop,
  input  logic [7:0]   tx_dwen,
  output logic         tx_credit_p,
  output logic         tx_credit_np
);

  import pcie_tb_pkg::*;

  localparam int INITIAL_P   = 14;
  localparam int INITIAL_NP  = 32;
  localparam int INITIAL_CPL = 16;

  int        credits [3];
  RxItem     current;
  int        beat;
  int        beats;
  int        idle_left;
  int        edges_out_of_reset;

  dword_q_t  tx_dwords;
  bit        collecting;
  longint    tx_first_cycle;
  bit        tx_stalled;
  logic [255:0] held_data;
  logic [7:0]   held_dwen;
  logic         held_sop;
  logic         held_eop;

  MmioRead   answers[$];
  longint    answer_due[$];

  initial begin
    rx_valid     = 0;
    rx_sop       = 0;
    rx_eop       = 0;
    rx_dwen      = 0;
    rx_data      = '0;
    tx_ready     = 0;
    tx_credit_p  = 0;
    tx_credit_np = 0;
  end

  function automatic int initial_credits(int kind);
    return (kind == CREDIT_P) ? INITIAL_P : (kind == CREDIT_NP) ? INITIAL_NP : INITIAL_CPL;
  endfunction

  function automatic bit idle();
    return current == null && rx_queue.size() == 0 && answers.size() == 0;
  endfunction

  function automatic bit credits_home();
    return credits[CREDIT_P] == INITIAL_P && credits[CREDIT_NP] == INITIAL_NP && credits[CREDIT_CPL] == INITIAL_CPL;
  endfunction

  function automatic string credit_text();
    return $sformatf("P %0d/%0d, NP %0d/%0d, CPL %0d/%0d", credits[CREDIT_P], INITIAL_P,
                     credits[CREDIT_NP], INITIAL_NP, credits[CREDIT_CPL], INITIAL_CPL);
  endfunction

  function automatic void return_credit(int kind, string name);
    credits[kind]++;
    if (credits[kind] > initial_credits(kind)) begin
      fail($sformatf("%s credit returned beyond the initial %0d", name, initial_credits(kind)));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Receive stream
  // ---------------------------------------------------------------------------

  function automatic void drive_beat();
    logic [255:0] data;
    logic [7:0]   dwen;
    for (int j = 0; j < 8; j++) begin
      int index;
      index = 8 * beat + j;
      if (index < current.dwords.size()) begin
        data[32*j +: 32] = current.dwords[index];
        dwen[j] = 1;
      end else begin
        data[32*j +: 32] = $urandom();
        dwen[j] = 0;
      end
    end
    rx_data  <= data;
    rx_dwen  <= dwen;
    rx_sop   <= (beat == 0) && !current.no_sop;
    rx_eop   <= (beat == beats - 1);
    rx_valid <= 1;
  endfunction

  function automatic void start_next();
    RxItem item;
    if (rx_queue.size() == 0) return;
    item = rx_queue[0];
    if (item.release_cycle >= 0 && cycle < item.release_cycle - 1) return;
    if (item.gap > 0) begin
      item.gap--;
      return;
    end
    if (item.credit != CREDIT_NONE) begin
      if (credits[item.credit] == 0) return;
      credits[item.credit]--;
    end
    current = rx_queue.pop_front();
    beat    = 0;
    beats   = (current.dwords.size() + 7) / 8;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 0;
      rx_sop   <= 0;
      rx_eop   <= 0;
      current   = null;
      credits[CREDIT_P]   = INITIAL_P;
      credits[CREDIT_NP]  = INITIAL_NP;
      credits[CREDIT_CPL] = INITIAL_CPL;
    end else begin

      // credit returns
      if (rx_credit_p)   return_credit(CREDIT_P, "posted");
      if (rx_credit_np)  return_credit(CREDIT_NP, "non-posted");
      if (rx_credit_cpl) return_credit(CREDIT_CPL, "completion");

      // throughput window
      if (measure_rx && rx_valid) begin
        rx_valid_cycles++;
        if (rx_ready) rx_beats++;
      end
      if (measure_rx && rx_beats > 0) rx_window_cycles++;

      // accepted beat
      if (rx_valid && rx_ready) begin
        if (beat == 0) current.first_cycle = cycle;
        beat++;
        if (beat == beats) begin
          current.last_cycle = cycle;
          current.sent       = 1;
          current            = null;
        end
      end

      // next beat
      if (!(rx_valid && !rx_ready)) begin
        if (current == null) start_next();
        if (current == null) begin
          rx_valid <= 0;
        end else if (beat > 0 && rx_gap_percent > 0 && int'($urandom_range(99)) < rx_gap_percent) begin
          rx_valid <= 0;
        end else begin
          drive_beat();
        end
      end
    end
    link_busy = current != null || answers.size() > 0;
  end

  // ---------------------------------------------------------------------------
  // Transmit stream
  // ---------------------------------------------------------------------------

  function automatic void check_tlp(dword_q_t dwords);
    Tlp t;
    byte_q_t bytes;
    int expected_dwords;
    bit [31:0] ecrc;
    t = parse_tlp(dwords);
    t.first_cycle = tx_first_cycle;
    if (!t.td) fail($sformatf("transmitted TLP with TD = 0 (Fmt %03b Type %05b)", t.fmt, t.kind));
    expected_dwords = t.header_dwords + 1;
    if (t.fmt[1]) expected_dwords += (t.length == 0) ? 1024 : int'(t.length);
    if (dwords.size() != expected_dwords) begin
      fail($sformatf("transmitted TLP (Fmt %03b Type %05b Length %0d) has %0d dwords, expected %0d",
                     t.fmt, t.kind, t.length, dwords.size(), expected_dwords));
    end
    bytes = dwords_to_bytes(dwords);
    for (int i = 0; i < 4; i++) void'(bytes.pop_back());
    ecrc = ecrc_of(bytes);
    if (dwords[dwords.size() - 1] != ecrc) begin
      fail($sformatf("transmitted TLP (Fmt %03b Type %05b, requester 0x%04h tag %0d) has ECRC 0x%08h, expected 0x%08h",
                     t.fmt, t.kind, t.requester, t.tag, dwords[dwords.size() - 1], ecrc));
    end

    if (t.kind == TYPE_CPL && !t.fmt[0]) begin
      on_completion(t);
    end else if (t.kind == TYPE_MEM && t.fmt[1]) begin
      on_mmio_write_tlp(t);
    end else if (t.kind == TYPE_MEM) begin
      MmioRead m;
      m = on_mmio_read_tlp(t);
      if (m != null) begin
        answers.push_back(m);
        answer_due.push_back(cycle + m.delay);
        endpoint_pending++;
      end
    end else begin
      fail($sformatf("transmitted TLP of unknown kind, Fmt %03b Type %05b", t.fmt, t.kind));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      collecting = 0;
      tx_dwords.delete();
      tx_stalled = 0;
      answers.delete();
      answer_due.delete();
      endpoint_pending = 0;
    end else begin

      // held beat
      if (tx_stalled) begin
        if (!tx_valid) fail("tx_valid dropped before tx_ready");
        else if (tx_sop != held_sop || tx_eop != held_eop || tx_dwen != held_dwen) fail("transmit beat changed while waiting for tx_ready");
        else begin
          for (int j = 0; j < 8; j++) begin
            if (held_dwen[j] && tx_data[32*j +: 32] != held_data[32*j +: 32]) fail("transmit data changed while waiting for tx_ready");
          end
        end
      end

      // throughput window
      if (measure_tx && tx_ready && exp_cpls.size() > 0) begin
        tx_pending_cycles++;
        if (tx_valid) tx_beats++;
      end

      // beat accepted
      if (tx_valid && tx_ready) begin
        int count;
        if (tx_sop == collecting) fail(collecting ? "tx_sop inside a TLP" : "transmit beat without tx_sop at the start of a TLP");
        if (!tx_eop && tx_dwen != 8'hFF) fail($sformatf("tx_dwen 0x%02h on a beat before the last", tx_dwen));
        count = 0;
        while (count < 8 && tx_dwen[count]) count++;
        if (count == 0 || (tx_dwen >> count) != 0) fail($sformatf("tx_dwen 0x%02h not contiguous from dword 0", tx_dwen));
        if (!collecting) tx_first_cycle = cycle;
        collecting = 1;
        for (int j = 0; j < count; j++) tx_dwords.push_back(tx_data[32*j +: 32]);
        if (tx_eop) begin
          check_tlp(tx_dwords);
          tx_dwords.delete();
          collecting = 0;
        end
      end

      tx_stalled = tx_valid && !tx_ready;
      held_data  = tx_data;
      held_dwen  = tx_dwen;
      held_sop   = tx_sop;
      held_eop   = tx_eop;

      // endpoint answers to MMIO reads
      while (answers.size() > 0 && answer_due[0] <= cycle) begin
        answer_read(answers.pop_front());
        void'(answer_due.pop_front());
        endpoint_pending--;
      end
    end
    tx_ready <= (int'($urandom_range(99)) < tx_ready_percent);
  end

  // ---------------------------------------------------------------------------
  // Transmit credits
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_out_of_reset = 0;
      tx_p_granted       = 0;
      tx_np_granted      = 0;
      tx_p_used          = 0;
      tx_np_used         = 0;
      tx_credit_p  <= 0;
      tx_credit_np <= 0;
    end else begin
      bit give_p;
      bit give_np;
      if (edges_out_of_reset < 1000) edges_out_of_reset++;
      give_p  = 0;
      give_np = 0;

      // no pulse while the block is still in its synchronized reset
      if (edges_out_of_reset > 2) begin
        if (grant_p_pending > 0) begin
          give_p = 1;
          grant_p_pending--;
        end else if (auto_credit_p && tx_p_granted - tx_p_used < 8) begin
          give_p = 1;
        end
        if (grant_np_pending > 0) begin
          give_np = 1;
          grant_np_pending--;
        end else if (auto_credit_np && tx_np_granted - tx_np_used < 8) begin
          give_np = 1;
        end
      end
      if (give_p) tx_p_granted++;
      if (give_np) tx_np_granted++;
      tx_credit_p  <= give_p;
      tx_credit_np <= give_np;
    end
  end

endmodule
