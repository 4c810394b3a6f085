Release 1.1: testbench runs for the window lock and the new BLOCK_ID, applied by make eco-source

diff -ruN a/tb/pcie_rp_txn_tb.sv b/tb/pcie_rp_txn_tb.sv
--- a/tb/pcie_rp_txn_tb.sv
+++ b/tb/pcie_rp_txn_tb.sv
@@ -2066,13 +2066,297 @@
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
+    locked_write(REG_WIN_CTRL, 32'h3);
+    locked_write(REG_WIN_CTRL, 32'h1);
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
+    locked_write(REG_WIN_CTRL, 32'h0);
+    locked_write(REG_WIN_CTRL, 32'h1);
+    locked_write(REG_WIN_CTRL, 32'h2);
+    for (int s = 0; s < 16; s++) begin
+      locked_write(REG_STREAM + 16'(4 * s), (s == 3) ? 32'h0 : {1'b1, 12'h0, 3'(s % 8), 16'h0500 + 16'(s)});
+    end
+
+    // other registers as without the lock
+    accepted_write(REG_OWN_ID, 32'h0000_0010, 32'h0000_0010, "with LOCK set");
+    accepted_write(REG_CPL_TIMEOUT, 32'h0000_3000, 32'h0000_3000, "with LOCK set");
+    reg_access(1, REG_BLOCK_ID, 32'h0, value, err, acked);
+    if (err) fail("write to BLOCK_ID with LOCK set returned reg_err 1");
+    reg_access(1, 16'h0104, 32'h0, value, err, acked);
+    if (!err) fail("write to an unmapped address with LOCK set returned reg_err 0");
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
@@ -2084,8 +2368,33 @@
       "mmio":     run_mmio();
       "mmio_lanes": run_mmio_lanes();
       "stress":   run_stress();
-      default:    fail($sformatf("unknown test %s", test));
+      "lock":     run_lock();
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
@@ -701,6 +716,10 @@
 
     static function void finish_access(RegAccess request);
       if (!request.acked) fail($sformatf("register %s at 0x%04h cut off", request.write ? "write" : "read", request.address));
+      if (request.write && win_lock && lock_holds(request.address)) begin
+        if (!request.err) fail($sformatf("write to %s with LOCK set returned reg_err 0", register_name(request.address)));
+        return;
+      end
       if (request.err) fail($sformatf("reg_err on the access to 0x%04h", request.address));
       if (!request.write) return;
       case (request.address)
@@ -709,7 +728,10 @@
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
@@ -810,6 +832,7 @@
       win_base        = '0;
       win_mask        = '0;
       win_enable      = 0;
+      win_lock        = 0;
       table_fence_seq = 0;
       cpl_timeout     = 32'h4000;
       foreach (stream_table[s]) stream_table[s] = '0;
@@ -841,6 +864,42 @@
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
