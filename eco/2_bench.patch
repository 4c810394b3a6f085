Release 1.1: testbench runs for the window lock and the new BLOCK_ID, applied by make eco-source

diff -ruN a/tb/pcie_rp_txn_tb.sv b/tb/pcie_rp_txn_tb.sv
--- a/tb/pcie_rp_txn_tb.sv
+++ b/tb/pcie_rp_txn_tb.sv
@@ -21,7 +21,7 @@
   int     tracker       = 16;
   int     b_latency     = 125;
   int     b_spread      = 50;
-  longint cycle_limit   = 60000;
+  longint cycle_limit   = 70000;
 
   // ---------------------------------------------------------------------------
   // Design ports
@@ -803,6 +803,7 @@
       program_block();
     end
     full_read_load();
+    run_lock_rst();
   endtask
 
   // Every non-posted credit as a read: sixteen of 256 bytes fill the
@@ -892,6 +893,7 @@
     drain("traffic across cfg_rst_n", 40000);
     check_memory();
     check_counters();
+    run_lock_cfg();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2066,13 +2068,770 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Window lock
+  // ---------------------------------------------------------------------------
+
+  bit held_done;
+
+  task automatic expect_named(bit [15:0] address, bit [31:0] expected, string when);
+    bit [31:0] value;
+    register_read(address, value);
+    if (value != expected) begin
+      fail($sformatf("%s reads 0x%08h %s, expected 0x%08h", register_name(address), value, when, expected));
+    end
+  endtask
+
+  // refused write: reg_err, value kept, read back without reg_err
+  task automatic locked_write(bit [15:0] address, bit [31:0] data);
+    bit [31:0] kept;
+    bit [31:0] value;
+    bit err;
+    bit acked;
+    kept = register_value(address);
+    reg_access(1, address, data, value, err, acked);
+    if (!acked) fail($sformatf("write to %s with LOCK set cut off", register_name(address)));
+    if (!err) fail($sformatf("write of 0x%08h to %s with LOCK set returned reg_err 0", data, register_name(address)));
+    if (value != 0) begin
+      fail($sformatf("refused write of 0x%08h to %s returned read data 0x%08h, expected 0", data, register_name(address), value));
+    end
+    reg_access(0, address, 0, value, err, acked);
+    if (err) fail($sformatf("read of %s with LOCK set returned reg_err 1", register_name(address)));
+    if (value != kept) begin
+      fail($sformatf("%s reads 0x%08h after a write of 0x%08h with LOCK set, expected 0x%08h kept",
+                     register_name(address), value, data, kept));
+    end
+  endtask
+
+  task automatic accepted_write(bit [15:0] address, bit [31:0] data, bit [31:0] expected, string when);
+    RegAccess request;
+    request = reg_request(1, address, data);
+    reg_run(request);
+    if (request.acked && request.err) fail($sformatf("write to %s %s returned reg_err 1", register_name(address), when));
+    finish_access(request);
+    expect_named(address, expected, $sformatf("after a write of 0x%08h %s", data, when));
+  endtask
+
+  // The message must leave while older writes of other streams still
+  // wait for their responses.
+  task automatic expect_message_free(RxItem item, string what);
+    ExpMsg message;
+    int waited;
+    message = message_of(item);
+    wait_until_sent(item);
+    waited = 0;
+    while (!message.offered) begin
+      @(posedge clk);
+      if (++waited > 100) begin
+        fail($sformatf("%s: message rx #%0d held behind the writes of other streams, as if the table had changed or taken a marker",
+                       what, item.seq));
+      end
+    end
+  endtask
+
+  task automatic run_lock();
+    localparam bit [63:0] BASE = 64'h0000_0001_8000_0000;
+    bit [31:0] value;
+    bit err;
+    bit acked;
+    RxItem item;
+    ExpMsg message;
+    int waited;
+    b_latency_min = 20;
+    b_latency_max = 60;
+
+    // unused control bits read 0, and LOCK set with the enable clear
+    register_write(REG_WIN_CTRL, 32'hFFFF_FFFD);
+    expect_named(REG_WIN_CTRL, 32'h1, "after a write of 0xfffffffd");
+    register_write(REG_WIN_CTRL, 32'h2);
+    expect_named(REG_WIN_CTRL, 32'h2, "after a write of 0x2");
+    void'(send(expect_write(WINDOW + 64'h40, REQ_A, 0, random_payload(2), 4'hF, 4'hF)));
+    drain("window address with LOCK set and the window disabled");
+    for (int data = 0; data < 4; data++) locked_write(REG_WIN_CTRL, data);
+    void'(send(expect_write(WINDOW + 64'h48, REQ_A, 0, random_payload(2), 4'hF, 4'hF)));
+    drain("window address after refused enables");
+    core_reset();
+    expect_named(REG_WIN_CTRL, 32'h0, "after rst_n");
+
+    // DATA_UNCORR and ECC_UNCORR to clear under LOCK, from a double-bit
+    // error in beat 5 of the second posted write since rst_n (as DR-1)
+    program_block();
+    w_ready_percent = 0;
+    void'(send_write(BASE, 64));
+    void'(send_write(BASE + 64'h100, 64));
+    exp_writes[exp_writes.size() - 1].zero_from = 5;
+    for (int k = 5 * 32; k < 256; k++) reference.delete(BASE + 64'h100 + k);
+    sram_fault_pkg::arm("u_pdata_q.g_bank[1]", 13, DOUBLE_FLIP, 1000);
+    wait_cycles(150);
+    w_ready_percent = 100;
+    drain("double-bit error in posted data with LOCK set");
+    expect_hits("posted data beat 5 with LOCK set, double bit");
+    check_memory();
+
+    // lock the programmed window and table
+    write_stream(3, REQ_A, 0);
+    write_stream(5, REQ_B, 0);
+    register_write(REG_WIN_CTRL, 32'h3);
+    expect_named(REG_WIN_CTRL, 32'h3, "after a write of 0x3");
+    expect_named(REG_STATUS, 32'h4, "after a double-bit error in posted data");
+    accepted_write(REG_STATUS, 32'h4, 32'h0, "with LOCK set");
+    register_read(REG_ECC_UNCORR, value);
+    if (value == 0) fail("ECC_UNCORR reads 0 after a double-bit error in posted data");
+    accepted_write(REG_ECC_UNCORR, 32'h0, 32'h0, "with LOCK set");
+
+    // every held register refuses writes and keeps its value
+    locked_write(REG_WIN_BASE_LO, 32'h0012_3000);
+    locked_write(REG_WIN_BASE_HI, 32'h0000_0001);
+    locked_write(REG_WIN_MASK_LO, 32'h0000_0000);
+    locked_write(REG_WIN_MASK_HI, 32'h0000_0000);
+    for (int data = 0; data < 4; data++) locked_write(REG_WIN_CTRL, data);
+    for (int s = 0; s < 16; s++) begin
+      locked_write(REG_STREAM + 16'(4 * s), (s == 3) ? 32'h0 : {1'b1, 12'h0, 3'(s % 8), 16'h0500 + 16'(s)});
+    end
+
+    // other registers as without the lock
+    accepted_write(REG_OWN_ID, 32'h0000_0010, 32'h0000_0010, "with LOCK set");
+    accepted_write(REG_CPL_TIMEOUT, 32'h0000_3000, 32'h0000_3000, "with LOCK set");
+    reg_access(1, REG_BLOCK_ID, 32'h0, value, err, acked);
+    if (err) fail("write to BLOCK_ID with LOCK set returned reg_err 1");
+    if (value != 0) fail($sformatf("write to BLOCK_ID with LOCK set returned read data 0x%08h, expected 0", value));
+    unmapped_writes("with LOCK set");
+    void'(send(expect_write(WINDOW + 64'h104, REQ_A, 0, random_payload(2), 4'hF, 4'hF)));
+    drain("misaligned window write with LOCK set");
+    expect_named(REG_WIN_DROP, 32'h1, "after a misaligned window write");
+    accepted_write(REG_WIN_DROP, 32'h0, 32'h0, "with LOCK set");
+    exp_win_drop = 0;
+
+    // refused window writes move no traffic
+    void'(send_message(REQ_B));
+    void'(send_write(64'h0000_0001_0012_3000, 2, REQ_B));
+    void'(send_read(64'h0000_0001_0012_3000, 2, 8'h50, REQ_C));
+    drain("traffic around the refused window writes");
+
+    // a message in the locked window still waits for its stream
+    b_hold = 1;
+    void'(send_write(BASE + 64'h1000, 16, REQ_A));
+    wait_until_issued(last_write(), "stream 3 write with LOCK set");
+    item    = send_message(REQ_A);
+    message = message_of(item);
+    wait_until_sent(item);
+    wait_cycles(300);
+    if (message.offered) fail("stream 3 message in the locked window left before the response of the earlier stream 3 write");
+    b_release_cycle = cycle + 3;
+    while (b_release_cycle >= 0) @(posedge clk);
+    wait_cycles(20);
+    if (!message.offered) fail("stream 3 message in the locked window not released after the response of its stream's write");
+    b_hold = 0;
+    drain("message fence with LOCK set");
+
+    // refused STREAM writes take no table marker and move no requester
+    b_hold = 1;
+    void'(send_write(BASE + 64'h2000, 16, REQ_B));
+    wait_until_issued(last_write(), "stream 5 write with LOCK set");
+    void'(send_write(BASE + 64'h2100, 16, REQ_C));
+    wait_until_issued(last_write(), "stream 0 write with LOCK set");
+    locked_write(REG_STREAM + 4 * 7, {1'b1, 15'h0, REQ_C});
+    item = send_message(REQ_A);
+    expect_message_free(item, "message after a refused STREAM[7] write");
+    locked_write(REG_STREAM + 4 * 3, 32'h0);
+    item = send_message(REQ_A);
+    expect_message_free(item, "message after a refused STREAM[3] write");
+    b_hold = 0;
+    drain("refused stream-table writes");
+
+    // cfg_rst_n alone in mid-traffic leaves LOCK set
+    background_traffic(30, BASE + 64'h0010_0000);
+    wait_cycles(200);
+    $display("[%0d] cfg_rst_n asserted with LOCK set, %s", cycle, pending_text());
+    pulse_cfg_reset(2);
+    expect_named(REG_WIN_CTRL, 32'h3, "in the first access after cfg_rst_n");
+    locked_write(REG_WIN_MASK_LO, 32'h0);
+    locked_write(REG_STREAM + 4 * 5, 32'h0);
+    for (int delay = 0; delay < 4; delay++) begin
+      fork
+        u_reg.access(1, REG_WIN_BASE_HI, 32'hFFFF_0000, value, err, acked);
+        begin
+          repeat (delay + 1) @(posedge cfg_clk);
+          #(cfg_period_ns * 0.3);
+          cfg_rst_n = 0;
+        end
+      join
+      if (acked && !err) fail($sformatf("write to WIN_BASE_HI with LOCK set, caught by cfg_rst_n, returned reg_err 0 (delay %0d)", delay));
+      repeat (3) @(posedge cfg_clk);
+      #(cfg_period_ns * 0.4);
+      cfg_rst_n = 1;
+      expect_named(REG_WIN_BASE_HI, register_value(REG_WIN_BASE_HI), $sformatf("after a refused write caught by cfg_rst_n (delay %0d)", delay));
+    end
+    drain("traffic across cfg_rst_n with LOCK set", 40000);
+    check_memory();
+    check_counters();
+
+    // rst_n alone in mid-traffic clears LOCK, the window and the table
+    background_traffic(20, BASE + 64'h0020_0000);
+    waited = 0;
+    while (!(u_link.current != null && u_link.beat > 0 && u_link.beats > 3 && u_memory.read_bursts.size() > 0)) begin
+      @(posedge clk);
+      if (++waited > 5000) fail("rst_n setup with LOCK set: no TLP in mid-stream with reads outstanding");
+    end
+    $display("[%0d] rst_n asserted with LOCK set, %s", cycle, pending_text());
+    assert_core_reset();
+
+    // register requests made during the reset, then an access on every
+    // interface in the first cycle after it
+    held_done = 0;
+    fork
+      begin
+        expect_named(REG_WIN_CTRL, 32'h0, "in a read made during rst_n");
+        accepted_write(REG_WIN_MASK_HI, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "made during rst_n");
+        held_done = 1;
+      end
+    join_none
+    wait_cycles(8);
+    void'(send(expect_write(WINDOW + 64'h200, REQ_A, 0, random_payload(2), 4'hF, 4'hF)));
+    void'(send_write(BASE + 64'h0030_0000, 16));
+    void'(send_read(BASE + 64'h0030_0000, 16, 8'h51));
+    mmio_write(4'h3, 64'h0000_0000_9300_0000, 1);
+    mmio_read_simple(4'h4, 64'h0000_0000_A300_0000, 1);
+    release_core_reset();
+    waited = 0;
+    while (!held_done) begin
+      @(posedge clk);
+      if (++waited > 2000) fail("register accesses made during rst_n not finished");
+    end
+    drain("first accesses after rst_n with LOCK set before it");
+
+    // every held register back at 0 and writable
+    expect_named(REG_WIN_BASE_LO, 32'h0, "after rst_n");
+    expect_named(REG_WIN_BASE_HI, 32'h0, "after rst_n");
+    expect_named(REG_WIN_MASK_LO, 32'h0, "after rst_n");
+    for (int s = 0; s < 16; s++) expect_named(REG_STREAM + 16'(4 * s), 32'h0, "after rst_n");
+    accepted_write(REG_OWN_ID, {16'h0, OWN}, {16'h0, OWN}, "after rst_n");
+    accepted_write(REG_WIN_BASE_LO, WINDOW[31:0], WINDOW[31:0], "after rst_n");
+    accepted_write(REG_WIN_BASE_HI, WINDOW[63:32], WINDOW[63:32], "after rst_n");
+    accepted_write(REG_WIN_MASK_LO, 32'hFFFF_F000, 32'hFFFF_F000, "after rst_n");
+    accepted_write(REG_WIN_MASK_HI, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "after rst_n");
+    for (int s = 0; s < 16; s++) begin
+      bit [31:0] entry;
+      entry = {1'b1, 12'h0, 3'd0, 16'h0600 + 16'(s)};
+      if (s == 3) entry = {1'b1, 12'h0, 3'd0, REQ_A};
+      accepted_write(REG_STREAM + 16'(4 * s), entry, entry, "after rst_n");
+    end
+    accepted_write(REG_WIN_CTRL, 32'h1, 32'h1, "after rst_n");
+    void'(send_message(REQ_A));
+    void'(send_message(REQ_B));
+    drain("window messages after rst_n");
+
+    // LOCK can be set again
+    register_write(REG_WIN_CTRL, 32'h3);
+    expect_named(REG_WIN_CTRL, 32'h3, "after a write of 0x3 following rst_n");
+    locked_write(REG_WIN_BASE_LO, 32'h0);
+    void'(send_message(REQ_A));
+    drain("message with LOCK set again");
+    check_memory();
+    check_counters();
+
+    run_lock_race();
+    run_lock_marker();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Window lock around resets and in-flight traffic
+  // ---------------------------------------------------------------------------
+
+  localparam bit [31:0] STREAM_A = {1'b1, 12'h0, 3'd0, REQ_A};
+  localparam bit [31:0] STREAM_B = {1'b1, 12'h0, 3'd0, REQ_B};
+  localparam bit [31:0] STREAM_C = {1'b1, 12'h0, 3'd0, REQ_C};
+
+  // register handshake edges as clk samples them
+  longint req_rise_cycle;
+  longint ack_last_cycle;
+  bit     req_sampled;
+
+  always @(posedge clk) begin
+    if (reg_req && !req_sampled) req_rise_cycle = cycle;
+    req_sampled = reg_req;
+    if (reg_ack) ack_last_cycle = cycle;
+  end
+
+  // where each window write went, by AW address and by message data
+  bit count_routes;
+  int aw_routes  [bit [63:0]];
+  int mbx_routes [bit [63:0]];
+
+  always @(posedge clk) begin
+    if (rst_n && count_routes) begin
+      if (m_axi_awvalid && m_axi_awready) aw_routes[m_axi_awaddr] = aw_routes.exists(m_axi_awaddr) ? aw_routes[m_axi_awaddr] + 1 : 1;
+      if (mbx_valid && mbx_ready) mbx_routes[mbx_data] = mbx_routes.exists(mbx_data) ? mbx_routes[mbx_data] + 1 : 1;
+    end
+  end
+
+  task automatic unmapped_writes(string when);
+    bit [15:0] addresses[$] = '{16'h000C, 16'h0028, 16'h003C, 16'h00E0, 16'h0104, 16'hFFFC};
+    bit [31:0] value;
+    bit err;
+    bit acked;
+    foreach (addresses[i]) begin
+      reg_access(1, addresses[i], 32'hFFFF_FFFF, value, err, acked);
+      if (!err) fail($sformatf("write to unmapped address 0x%04h %s returned reg_err 0", addresses[i], when));
+      if (value != 0) fail($sformatf("write to unmapped address 0x%04h %s returned read data 0x%08h, expected 0", addresses[i], when, value));
+    end
+  endtask
+
+  // window and table set as boot software leaves them before the lock
+  task automatic program_boot_state();
+    program_block();
+    register_write(REG_STREAM + 4 * 3, STREAM_A);
+    register_write(REG_STREAM + 4 * 5, STREAM_B);
+  endtask
+
+  // rst_n falls offset edges after clk first sees reg_req and stays low
+  // across hold edges, while the access runs in the other branch
+  task automatic reset_in_access(int offset, int hold);
+    while (!reg_req) @(posedge clk);
+    repeat (offset) @(posedge clk);
+    #(period_ns * 0.9);
+    rst_n    = 0;
+    in_reset = 1;
+    repeat (hold) @(posedge clk);
+    clear_expectations();
+    clear_register_model();
+    late_reads.delete();
+    cpl_unexpect_extra = 0;
+    reference = noc_memory;
+    #(period_ns * 0.3);
+    rst_n    = 1;
+    in_reset = 0;
+  endtask
+
+  // A stray second reg_ack would be taken as the acknowledge of the next
+  // access, so the port is left idle long enough for tb_reg_master to
+  // flag it.
+  task automatic idle_register_port();
+    repeat (10) @(posedge cfg_clk);
+  endtask
+
+  // clk edges from reg_req to the last edge of reg_ack, for one write
+  task automatic measure_access(bit [15:0] address, bit [31:0] data, output int span);
+    bit [31:0] value;
+    bit err;
+    bit acked;
+    u_reg.access(1, address, data, value, err, acked);
+    span = int'(ack_last_cycle - req_rise_cycle);
+  endtask
+
+  // DR-34: a lock write caught by rst_n never leaves LOCK set
+  task automatic lock_write_in_reset(int offset, int hold, bit before_request);
+    bit [31:0] value;
+    bit err;
+    bit acked;
+    string when;
+    program_boot_state();
+    if (before_request) begin
+      when = $sformatf("made %0d edges into a rst_n pulse", offset);
+      fork
+        begin
+          assert_core_reset();
+          wait_cycles(hold);
+          release_core_reset();
+        end
+        begin
+          wait_cycles(offset + 1);
+          u_reg.access(1, REG_WIN_CTRL, 32'h3, value, err, acked);
+        end
+      join
+    end else begin
+      when = $sformatf("caught by rst_n falling %0d edges after reg_req and low for %0d edges", offset, hold);
+      fork
+        u_reg.access(1, REG_WIN_CTRL, 32'h3, value, err, acked);
+        reset_in_access(offset, hold);
+      join
+    end
+    if (!acked) fail($sformatf("DR-34: lock write %s not acknowledged", when));
+    if (err) fail($sformatf("DR-34: lock write %s returned reg_err 1", when));
+    if (value != 0) fail($sformatf("DR-34: lock write %s returned read data 0x%08h, expected 0", when, value));
+    idle_register_port();
+
+    reg_access(0, REG_WIN_CTRL, 0, value, err, acked);
+    if (value[1]) fail($sformatf("DR-34: WIN_CTRL reads 0x%08h after a lock write %s, LOCK set", value, when));
+    if (value & 32'hFFFF_FFFC) fail($sformatf("DR-34: WIN_CTRL reads 0x%08h after a lock write %s", value, when));
+    $display("[%0d] DR-34: lock write %s, WIN_CTRL then 0x%0h", cycle, when, value);
+    expect_named(REG_WIN_BASE_LO, 32'h0, $sformatf("after a lock write %s", when));
+    expect_named(REG_STREAM + 4 * 5, 32'h0, $sformatf("after a lock write %s", when));
+
+    reg_access(1, REG_WIN_BASE_LO, WINDOW[31:0], value, err, acked);
+    if (err) fail($sformatf("DR-34: WIN_BASE_LO write after a lock write %s returned reg_err 1", when));
+    reg_access(1, REG_STREAM + 4 * 5, STREAM_B, value, err, acked);
+    if (err) fail($sformatf("DR-34: STREAM[5] write after a lock write %s returned reg_err 1", when));
+    reg_access(1, REG_WIN_CTRL, 32'h0, value, err, acked);
+    if (err) fail($sformatf("DR-34: WIN_CTRL write after a lock write %s returned reg_err 1", when));
+    expect_named(REG_WIN_CTRL, 32'h0, $sformatf("after a lock write %s and a write of 0", when));
+  endtask
+
+  // DR-34 at the end of the quiet window: a lock write that reaches the
+  // register file 16 clk edges or less after the core leaves reset is caught,
+  // one at 17 edges or later sets LOCK. The core leaves reset three edges
+  // after rst_n rises, through its two-stage synchronizer, and a request
+  // reaches it five edges after clk first sees reg_req, through reg_port's
+  // capture on cfg_clk and the two-stage synchronizer, in this run's clock
+  // phase. So at the ports a write whose reg_req clk first sees 14 edges or
+  // less after rst_n rises leaves LOCK clear, and one at 15 or more sets it.
+  // A request starts on a cfg_clk edge, five clk edges apart, and each pass
+  // starts on one, so the reset is moved by zero to four clk edges against
+  // cfg_clk to reach every distance.
+  localparam int QUIET_PORT_EDGES = 15;
+
+  task automatic lock_write_after_release();
+    int covered[int];
+    for (int step = 0; step < 15; step++) begin
+      bit [31:0] value;
+      bit err;
+      bit acked;
+      int distance;
+      longint release_cycle;
+      int delay = 10 + step / 5;
+      wait_cycles(step % 5);
+      assert_core_reset();
+      wait_cycles(4);
+      release_core_reset();
+      release_cycle = cycle;
+      wait_cycles(delay);
+      u_reg.access(1, REG_WIN_CTRL, 32'h3, value, err, acked);
+      distance = int'(req_rise_cycle - release_cycle);
+      if (!acked || err) fail($sformatf("DR-34: lock write %0d edges after rst_n acknowledged %0d with reg_err %0d", distance, acked, err));
+      idle_register_port();
+      reg_access(0, REG_WIN_CTRL, 0, value, err, acked);
+      covered[distance] = 1;
+      if (distance < QUIET_PORT_EDGES && value[1]) fail($sformatf("DR-34: lock write seen %0d edges after rst_n rose set LOCK", distance));
+      if (distance >= QUIET_PORT_EDGES && !value[1]) fail($sformatf("DR-34: lock write seen %0d edges after rst_n rose left LOCK clear", distance));
+      core_reset();
+    end
+    if (!covered.exists(QUIET_PORT_EDGES - 1) || !covered.exists(QUIET_PORT_EDGES))
+      fail($sformatf("DR-34 setup: no lock write seen %0d and %0d edges after rst_n rose", QUIET_PORT_EDGES - 1, QUIET_PORT_EDGES));
+    $display("[%0d] DR-34: lock writes at the end of the quiet window, LOCK set from %0d edges after rst_n on", cycle, QUIET_PORT_EDGES);
+  endtask
+
+  // DR-35: a refused write caught by rst_n is not performed after it
+  task automatic refused_write_in_reset(bit [15:0] address, bit [31:0] data, int offset, int hold);
+    bit [31:0] value;
+    bit [31:0] expected;
+    bit err;
+    bit acked;
+    string when;
+    program_boot_state();
+    register_write(REG_WIN_CTRL, 32'h3);
+    expect_named(REG_WIN_CTRL, 32'h3, "after the lock write");
+    when = $sformatf("to %s with LOCK set, caught by rst_n falling %0d edges after reg_req and low for %0d edges",
+                     register_name(address), offset, hold);
+    fork
+      u_reg.access(1, address, data, value, err, acked);
+      reset_in_access(offset, hold);
+    join
+    if (!acked) fail($sformatf("DR-35: write %s not acknowledged", when));
+    if (value != 0) fail($sformatf("DR-35: write %s returned read data 0x%08h, expected 0", when, value));
+    idle_register_port();
+
+    // A write that ended with reg_err = 0 reached the core only after the
+    // reset, when nothing was locked. It then holds, but never sets LOCK.
+    for (int s = 0; s < 16; s++) begin
+      bit [15:0] entry;
+      entry = REG_STREAM + 16'(4 * s);
+      if (address >= REG_STREAM || s == 3 || s == 5) begin
+        expected = (!err && entry == address) ? data : 32'h0;
+        expect_named(entry, expected, $sformatf("after a write %s (reg_err %0d)", when, err));
+      end
+    end
+    for (int k = 0; k < 5; k++) begin
+      bit [15:0] held;
+      held = REG_WIN_BASE_LO + 16'(4 * k);
+      expected = (!err && held == address) ? data : 32'h0;
+      if (held == REG_WIN_CTRL) expected[1] = 0;
+      expect_named(held, expected, $sformatf("after a write %s (reg_err %0d)", when, err));
+    end
+    expect_named(REG_OWN_ID, 32'h0, $sformatf("after a write %s", when));
+    expect_named(REG_CPL_TIMEOUT, 32'h4000, $sformatf("after a write %s", when));
+    $display("[%0d] DR-35: write %s, reg_err %0d", cycle, when, err);
+
+    reg_access(1, REG_WIN_BASE_HI, 32'h0, value, err, acked);
+    if (err) fail($sformatf("DR-35: WIN_BASE_HI write after a write %s returned reg_err 1", when));
+    reg_access(1, REG_STREAM + 4 * 5, 32'h0, value, err, acked);
+    if (err) fail($sformatf("DR-35: STREAM[5] write after a write %s returned reg_err 1", when));
+    reg_access(1, REG_WIN_CTRL, 32'h0, value, err, acked);
+    if (err) fail($sformatf("DR-35: WIN_CTRL write after a write %s returned reg_err 1", when));
+  endtask
+
+  task automatic run_lock_rst();
+    int span;
+    b_latency_min = 20;
+    b_latency_max = 40;
+    program_boot_state();
+    measure_access(REG_WIN_CTRL, 32'h1, span);
+    $display("[%0d] register write: reg_ack ends %0d clk edges after reg_req", cycle, span);
+
+    // DR-34
+    for (int offset = 0; offset <= span; offset++) lock_write_in_reset(offset, 2 + offset % 7, 0);
+    lock_write_in_reset(1, 16, 1);
+    lock_write_in_reset(3, 16, 1);
+    lock_write_after_release();
+
+    // DR-35
+    for (int offset = 0; offset <= span; offset++) begin
+      case (offset % 3)
+        0: refused_write_in_reset(REG_WIN_CTRL, 32'h2, offset, 2 + offset % 7);
+        1: refused_write_in_reset(REG_WIN_BASE_HI, 32'h0000_0001, offset, 2 + offset % 7);
+        2: refused_write_in_reset(REG_STREAM + 4 * 5, STREAM_C, offset, 2 + offset % 7);
+      endcase
+    end
+
+    // After rst_n the table is empty, so a marker from the caught write
+    // could only show once the table is set again.
+    program_boot_state();
+    register_write(REG_WIN_CTRL, 32'h3);
+    b_hold = 1;
+    void'(send_write(64'h0000_0001_8800_0000, 16, REQ_A));
+    wait_until_issued(last_write(), "stream 3 write after the caught refused writes");
+    expect_message_free(send_message(REQ_B), "DR-35: stream 5 message after refused writes caught by rst_n");
+    b_hold = 0;
+    drain("refused writes caught by rst_n");
+    check_memory();
+    check_counters();
+  endtask
+
+  // DR-36: lock write caught by cfg_rst_n, then read and repeated. Phase
+  // -1 raises the request while cfg_rst_n is already low, and the others
+  // drop cfg_rst_n 0.5 ns after reg_req rises plus a multiple of 2.5 ns.
+  task automatic run_lock_cfg();
+    for (int phase = -1; phase < 12; phase++) begin
+      bit [31:0] value;
+      bit [31:0] control;
+      bit err;
+      bit acked;
+      bit caught_acked;
+      core_reset();
+      program_boot_state();
+      if (phase < 0) begin
+        @(posedge cfg_clk);
+        #(cfg_period_ns * 0.6);
+        cfg_rst_n = 0;
+        u_reg.access(1, REG_WIN_CTRL, 32'h3, value, err, acked);
+      end else begin
+        fork
+          u_reg.access(1, REG_WIN_CTRL, 32'h3, value, err, acked);
+          begin
+            @(posedge reg_req);
+            #(0.5 + 2.5 * phase);
+            cfg_rst_n = 0;
+          end
+        join
+      end
+      if (acked && (err || value != 0)) begin
+        fail($sformatf("DR-36: lock write acknowledged before cfg_rst_n (phase %0d) with reg_err %0d and read data 0x%08h", phase, err, value));
+      end
+      caught_acked = acked;
+      repeat (3) @(posedge cfg_clk);
+      #(cfg_period_ns * 0.4);
+      cfg_rst_n = 1;
+      idle_register_port();
+
+      reg_access(0, REG_WIN_CTRL, 0, control, err, acked);
+      if (control != 32'h1 && control != 32'h3) begin
+        fail($sformatf("DR-36: WIN_CTRL reads 0x%08h after a lock write caught by cfg_rst_n (phase %0d), expected 0x1 or 0x3", control, phase));
+      end
+      if (caught_acked && control != 32'h3) fail($sformatf("DR-36: acknowledged lock write left WIN_CTRL 0x%08h (phase %0d)", control, phase));
+      reg_access(1, REG_WIN_CTRL, 32'h3, value, err, acked);
+      $display("[%0d] DR-36: phase %0d, lock write acknowledged %0d, WIN_CTRL 0x%0h, repeat reg_err %0d",
+               cycle, phase, caught_acked, control, err);
+      if (err != control[1]) begin
+        fail($sformatf("DR-36: repeated lock write returned reg_err %0d while WIN_CTRL read 0x%08h before it (phase %0d)",
+                       err, control, phase));
+      end
+      if (value != 0) fail($sformatf("DR-36: repeated lock write returned read data 0x%08h, expected 0", value));
+      win_enable = 1;
+      win_lock   = 1;
+      expect_named(REG_WIN_CTRL, 32'h3, "after the repeated lock write");
+      locked_write(REG_WIN_BASE_LO, 32'h0);
+    end
+    void'(send_message(REQ_B));
+    void'(send_write(64'h0000_0001_8900_0000, 16, REQ_A));
+    drain("lock writes caught by cfg_rst_n");
+    check_counters();
+  endtask
+
+  // DR-40: window writes on every clk edge around the write that enables
+  // and locks the window
+  task automatic run_lock_race();
+    int covered[int];
+    int narrowest;
+    narrowest = 1000;
+    for (int round = 0; round < 10; round++) begin
+      RxItem     train[$];
+      bit [63:0] addresses[$];
+      bit [63:0] payloads[$];
+      bit [31:0] value;
+      bit err;
+      bit acked;
+      core_reset();
+      register_write(REG_OWN_ID, {16'h0, OWN});
+      register_write(REG_WIN_BASE_LO, WINDOW[31:0]);
+      register_write(REG_WIN_BASE_HI, WINDOW[63:32]);
+      register_write(REG_WIN_MASK_LO, 32'hFFFF_F000);
+      register_write(REG_WIN_MASK_HI, 32'hFFFF_FFFF);
+      if (round == 0) unmapped_writes("without LOCK");
+      b_latency_min = 4;
+      b_latency_max = 8;
+      aw_routes.delete();
+      mbx_routes.delete();
+      count_routes = 1;
+      fork
+        begin
+          wait_cycles(4 * round + 1);
+          for (int k = 0; k < 10; k++) begin
+            dword_q_t payload;
+            RxItem item;
+            ExpMsg message;
+            bit [63:0] address;
+            bit enabled;
+            payload = random_payload(2);
+            address = WINDOW + 32 * (10 * round + k);
+            enabled = win_enable;
+            win_enable = 0;
+            item = expect_write(address, REQ_A, 0, payload, 4'hF, 4'hF, 1, 0, 0, 1);
+            win_enable = enabled;
+            message = new();
+            message.seq          = item.seq;
+            message.stream       = stream_of(REQ_A, 0);
+            message.global_fence = table_fence_seq;
+            message.data         = {payload[1], payload[0]};
+            message.may_discard  = 1;
+            exp_msgs.push_back(message);
+            train.push_back(send(item));
+            addresses.push_back(address);
+            payloads.push_back({payload[1], payload[0]});
+          end
+        end
+        begin
+          wait_cycles(12);
+          u_reg.access(1, REG_WIN_CTRL, 32'h3, value, err, acked);
+          if (err || value != 0) fail($sformatf("DR-40: lock write returned reg_err %0d and read data 0x%08h", err, value));
+          win_enable = 1;
+          win_lock   = 1;
+        end
+      join
+      drain("window writes around the lock write");
+      count_routes = 0;
+      if (ack_last_cycle - req_rise_cycle < narrowest) narrowest = int'(ack_last_cycle - req_rise_cycle);
+
+      foreach (train[k]) begin
+        int to_axi;
+        int to_mailbox;
+        int offset;
+        string what;
+        to_axi     = aw_routes.exists(addresses[k]) ? aw_routes[addresses[k]] : 0;
+        to_mailbox = mbx_routes.exists(payloads[k]) ? mbx_routes[payloads[k]] : 0;
+        offset     = int'(train[k].first_cycle - req_rise_cycle);
+        covered[offset] = 1;
+        what = $sformatf("window write rx #%0d with its first beat %0d edges from reg_req (reg_ack ends at %0d)",
+                         train[k].seq, offset, ack_last_cycle - req_rise_cycle);
+        if (to_axi + to_mailbox != 1) begin
+          fail($sformatf("DR-40: %s gave %0d AXI writes and %0d messages, expected exactly one of the two", what, to_axi, to_mailbox));
+        end
+        if (train[k].first_cycle < req_rise_cycle && to_mailbox > 0) begin
+          fail($sformatf("DR-40: %s became a message, expected an AXI write with the window disabled", what));
+        end
+        if (train[k].first_cycle > ack_last_cycle && to_axi > 0) begin
+          fail($sformatf("DR-40: %s became an AXI write, expected a message with the window enabled", what));
+        end
+      end
+    end
+    for (int offset = -3; offset <= narrowest + 3; offset++) begin
+      if (!covered.exists(offset)) fail($sformatf("DR-40 setup: no window write had its first beat %0d edges from reg_req", offset));
+    end
+    $display("[%0d] DR-40: first beats on every edge from -3 to %0d around reg_req, reg_ack ends at %0d or later",
+             cycle, narrowest + 3, narrowest);
+    check_counters();
+  endtask
+
+  // DR-41: table write just before the lock with its marker pending, then
+  // a refused table write
+  task automatic run_lock_marker();
+    ExpWrite first;
+    ExpWrite second;
+    RxItem   item;
+    ExpMsg   held;
+    ExpMsg   free;
+    int      waited;
+    core_reset();
+    program_boot_state();
+    b_latency_min = 20;
+    b_latency_max = 40;
+    b_hold = 1;
+    void'(send_write(64'h0000_0001_8A00_0000, 16, REQ_A));
+    first = last_write();
+    wait_until_issued(first, "DR-41 first stream 3 write");
+    write_stream(3, REQ_A, 0);
+    register_write(REG_WIN_CTRL, 32'h3);
+    expect_named(REG_WIN_CTRL, 32'h3, "after the lock write");
+
+    item = send_message(REQ_B);
+    held = message_of(item);
+    wait_until_sent(item);
+    wait_cycles(200);
+    if (held.offered) fail("DR-41: stream 5 message left before the stream 3 write received ahead of the last accepted STREAM[3] write had its response");
+
+    void'(send_write(64'h0000_0001_8A00_1000, 16, REQ_A));
+    second = last_write();
+    wait_until_issued(second, "DR-41 second stream 3 write");
+    locked_write(REG_STREAM + 4 * 3, STREAM_C);
+    item = send_message(REQ_B);
+    free = message_of(item);
+    wait_until_sent(item);
+    wait_cycles(50);
+
+    // one response, for the first write only
+    b_release_cycle = cycle + 3;
+    while (b_release_cycle >= 0) @(posedge clk);
+    waited = 0;
+    while (!free.offered) begin
+      @(posedge clk);
+      if (++waited > 100) begin
+        fail("DR-41: stream 5 message after a refused STREAM[3] write held behind the second stream 3 write, as if the refused write had taken a table marker");
+      end
+    end
+    if (!held.offered) fail("DR-41: stream 5 message received before the refused write not released after the first stream 3 write's response");
+    if (issued_writes.size() == 0 || issued_writes[0] != second) fail("DR-41 setup: the second stream 3 write no longer waits for its response");
+    b_hold = 0;
+    drain("table write, lock and refused table write");
+    check_memory();
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main sequence
   // ---------------------------------------------------------------------------
 
-  initial begin
-    #0;
-    bring_up();
-    case (test)
+  task automatic restore_partners();
+    rx_gap_percent     = 0;
+    tx_ready_percent   = 100;
+    auto_credit_p      = 1;
+    auto_credit_np     = 1;
+    grant_p_pending    = 0;
+    grant_np_pending   = 0;
+    mbx_ready_percent  = 100;
+    mbx_hold           = 0;
+    aw_ready_percent   = 100;
+    w_ready_percent    = 100;
+    ar_ready_percent   = 100;
+    b_latency_min      = 20;
+    b_latency_max      = 20;
+    r_latency_min      = 20;
+    r_latency_max      = 20;
+    r_gap_percent      = 0;
+    b_hold             = 0;
+    w_stall_after      = -1;
+    host_gap_percent   = 0;
+    host_ready_percent = 100;
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
       "workload": run_workload(600, 15, 110, 0);
       "read250":  run_workload(240, 6, 250, 1);
       "latency":  run_latency();
@@ -2084,8 +2843,37 @@
       "mmio":     run_mmio();
       "mmio_lanes": run_mmio_lanes();
       "stress":   run_stress();
-      default:    fail($sformatf("unknown test %s", test));
+      "lock":     run_lock();
+      "lock_rst": run_lock_rst();
+      "lock_cfg": run_lock_cfg();
+      "lock_race": run_lock_race();
+      "lock_marker": run_lock_marker();
+      default:    fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // +test takes a list such as mmio,mmio_lanes, run in turn with a core
+  // reset and the partners' defaults between them.
+  initial begin
+    string names[$];
+    int start;
+    #0;
+    start = 0;
+    for (int k = 0; k <= test.len(); k++) begin
+      if (k == test.len() || test[k] == ",") begin
+        names.push_back(test.substr(start, k - 1));
+        start = k + 1;
+      end
+    end
+    bring_up();
+    foreach (names[i]) begin
+      if (i > 0) begin
+        drain($sformatf("end of test %s", names[i - 1]));
+        restore_partners();
+        fresh_start();
+      end
+      run_test(names[i]);
+    end
     drain("end of test");
     if (!failed) $display("BENCH PASS");
     $finish;
diff -ruN a/tb/pcie_tb_pkg.sv b/tb/pcie_tb_pkg.sv
--- a/tb/pcie_tb_pkg.sv
+++ b/tb/pcie_tb_pkg.sv
@@ -55,13 +55,14 @@
   localparam bit [15:0] REG_AXI_ERR      = 16'h00D8;
   localparam bit [15:0] REG_POISONED     = 16'h00DC;
 
-  localparam bit [31:0] BLOCK_ID_VALUE   = 32'h5250_0100;
+  localparam bit [31:0] BLOCK_ID_VALUE   = 32'h5250_0101;
 
   // model of the programmed registers
   bit [15:0] own_id;
   bit [63:0] win_base;
   bit [63:0] win_mask;
   bit        win_enable;
+  bit        win_lock;
   bit [31:0] stream_table [16];
 
   // rx sequence number at the last stream-table write
@@ -94,6 +95,20 @@
     return Impl::in_window(address);
   endfunction
 
+  // window and stream-table registers, which LOCK holds until rst_n
+  function automatic bit lock_holds(bit [15:0] address);
+    return Impl::lock_holds(address);
+  endfunction
+
+  function automatic string register_name(bit [15:0] address);
+    return Impl::register_name(address);
+  endfunction
+
+  // value that a read of a programmed register returns
+  function automatic bit [31:0] register_value(bit [15:0] address);
+    return Impl::register_value(address);
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Memory contents
   // ---------------------------------------------------------------------------
@@ -701,6 +716,14 @@
 
     static function void finish_access(RegAccess request);
       if (!request.acked) fail($sformatf("register %s at 0x%04h cut off", request.write ? "write" : "read", request.address));
+      if (request.write && request.rdata != 0) begin
+        fail($sformatf("write of 0x%08h to %s returned read data 0x%08h, expected 0", request.wdata,
+                       register_name(request.address), request.rdata));
+      end
+      if (request.write && win_lock && lock_holds(request.address)) begin
+        if (!request.err) fail($sformatf("write to %s with LOCK set returned reg_err 0", register_name(request.address)));
+        return;
+      end
       if (request.err) fail($sformatf("reg_err on the access to 0x%04h", request.address));
       if (!request.write) return;
       case (request.address)
@@ -709,7 +732,10 @@
         REG_WIN_BASE_HI: win_base[63:32] = request.wdata;
         REG_WIN_MASK_LO: win_mask[31:12] = request.wdata[31:12];
         REG_WIN_MASK_HI: win_mask[63:32] = request.wdata;
-        REG_WIN_CTRL:    win_enable      = request.wdata[0];
+        REG_WIN_CTRL: begin
+          win_enable = request.wdata[0];
+          win_lock   = request.wdata[1];
+        end
         REG_CPL_TIMEOUT: cpl_timeout     = request.wdata[23:0];
         default: begin
           if (request.address >= REG_STREAM && request.address < REG_STREAM + 64) begin
@@ -810,6 +836,7 @@
       win_base        = '0;
       win_mask        = '0;
       win_enable      = 0;
+      win_lock        = 0;
       table_fence_seq = 0;
       cpl_timeout     = 32'h4000;
       foreach (stream_table[s]) stream_table[s] = '0;
@@ -841,6 +868,42 @@
       return win_enable && ((address[63:12] & win_mask[63:12]) == (win_base[63:12] & win_mask[63:12]));
     endfunction
 
+    static function bit lock_holds(bit [15:0] address);
+      if (address >= REG_STREAM && address < REG_STREAM + 64) return 1;
+      return address inside {REG_WIN_BASE_LO, REG_WIN_BASE_HI, REG_WIN_MASK_LO, REG_WIN_MASK_HI, REG_WIN_CTRL};
+    endfunction
+
+    static function string register_name(bit [15:0] address);
+      if (address >= REG_STREAM && address < REG_STREAM + 64) return $sformatf("STREAM[%0d]", (address - REG_STREAM) / 4);
+      case (address)
+        REG_BLOCK_ID:    return "BLOCK_ID";
+        REG_OWN_ID:      return "OWN_ID";
+        REG_STATUS:      return "STATUS";
+        REG_WIN_BASE_LO: return "WIN_BASE_LO";
+        REG_WIN_BASE_HI: return "WIN_BASE_HI";
+        REG_WIN_MASK_LO: return "WIN_MASK_LO";
+        REG_WIN_MASK_HI: return "WIN_MASK_HI";
+        REG_WIN_CTRL:    return "WIN_CTRL";
+        REG_CPL_TIMEOUT: return "CPL_TIMEOUT";
+        default:         return $sformatf("register 0x%04h", address);
+      endcase
+    endfunction
+
+    static function bit [31:0] register_value(bit [15:0] address);
+      if (address >= REG_STREAM && address < REG_STREAM + 64) return stream_table[(address - REG_STREAM) / 4] & 32'h8007_FFFF;
+      case (address)
+        REG_BLOCK_ID:    return BLOCK_ID_VALUE;
+        REG_OWN_ID:      return {16'h0, own_id};
+        REG_WIN_BASE_LO: return {win_base[31:12], 12'h0};
+        REG_WIN_BASE_HI: return win_base[63:32];
+        REG_WIN_MASK_LO: return {win_mask[31:12], 12'h0};
+        REG_WIN_MASK_HI: return win_mask[63:32];
+        REG_WIN_CTRL:    return {30'h0, win_lock, win_enable};
+        REG_CPL_TIMEOUT: return cpl_timeout;
+        default:         return 0;
+      endcase
+    endfunction
+
     static function bit [7:0] memory_pattern(bit [63:0] address);
       bit [31:0] mix;
       mix = address[31:0] ^ address[63:32] ^ 32'h9E37_79B9;
--- a/design.json
+++ b/design.json
@@ -79,10 +79,10 @@
       "+test=ecrc",
       "+test=sram",
       "+test=ordering",
-      "+test=mmio",
-      "+test=mmio_lanes",
+      "+test=mmio,mmio_lanes",
       "+test=stress +seed=1",
-      "+test=stress +seed=2 +cfg_phase=3.71"
+      "+test=stress +seed=2 +cfg_phase=3.71",
+      "+test=lock"
     ]
   },
   "spec": "doc/spec.rst",
