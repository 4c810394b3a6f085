Release 1.1: reference model and its tests for the window lock, applied by make eco-source

diff -ruN a/model/pcie_rp_model.py b/model/pcie_rp_model.py
--- a/model/pcie_rp_model.py
+++ b/model/pcie_rp_model.py
@@ -23,7 +23,7 @@
 SPLIT_BYTES       = 256
 INITIAL_CREDITS   = {POSTED: 14, NONPOSTED: 32, COMPLETION: 16}
 
-BLOCK_ID          = 0x52500100
+BLOCK_ID          = 0x52500101
 CPL_TIMEOUT_RESET = 0x00004000
 
 OKAY   = 0
@@ -62,6 +62,13 @@
 
 STREAM_VALID = 1 << 31
 
+WIN_CTRL_ENABLE = 1 << 0
+WIN_CTRL_LOCK   = 1 << 1
+
+# held by LOCK until rst_n
+LOCKED_REGISTERS = frozenset([REG_WIN_BASE_LO, REG_WIN_BASE_HI, REG_WIN_MASK_LO, REG_WIN_MASK_HI, REG_WIN_CTRL] +
+                             [REG_STREAM + 4 * stream for stream in range(STREAMS)])
+
 # -----------------------------------------------------------------------------
 # Queue entry kinds
 # -----------------------------------------------------------------------------
@@ -316,6 +323,7 @@
         self.win_base = 0
         self.win_mask = 0
         self.win_enable = 0
+        self.win_lock = 0
         self.cpl_timeout = CPL_TIMEOUT_RESET
         self.stream_table = [0] * STREAMS
         self.ecrc_errors = [0] * STREAMS
@@ -451,7 +459,7 @@
         if address == REG_WIN_MASK_HI:
             return self.win_mask >> 32, 0
         if address == REG_WIN_CTRL:
-            return self.win_enable, 0
+            return self.win_lock << 1 | self.win_enable, 0
         if address == REG_CPL_TIMEOUT:
             return self.cpl_timeout, 0
         if REG_STREAM <= address < REG_STREAM + 4 * STREAMS:
@@ -466,6 +474,10 @@
         self._log("reg_write", address, value)
         address &= 0xFFFC
         value &= 0xFFFFFFFF
+
+        # A locked write changes nothing and takes no table marker.
+        if self.win_lock and address in LOCKED_REGISTERS:
+            return 1
         if address in (REG_BLOCK_ID, REG_STATUS):
             if address == REG_STATUS:
                 self.status &= ~(value & (STATUS_HDR_DROP | STATUS_DATA_UNCORR))
@@ -481,7 +493,8 @@
         elif address == REG_WIN_MASK_HI:
             self.win_mask = (self.win_mask & 0xFFFFFFFF) | value << 32
         elif address == REG_WIN_CTRL:
-            self.win_enable = value & 1
+            self.win_enable = value & WIN_CTRL_ENABLE
+            self.win_lock = int(bool(value & WIN_CTRL_LOCK))
         elif address == REG_CPL_TIMEOUT:
             self.cpl_timeout = value & 0xFFFFFF
         elif REG_STREAM <= address < REG_STREAM + 4 * STREAMS:
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -19,6 +19,8 @@
 COMPLETER   = 0x0200
 STREAM_BASE = 0x0040
 ECRC_BASE   = 0x0080
+WIN_CTRL    = 0x0020
+LOCKED      = [0x0010, 0x0014, 0x0018, 0x001C, WIN_CTRL] + [STREAM_BASE + 4 * stream for stream in range(16)]
 
 
 # -----------------------------------------------------------------------------
@@ -678,13 +680,13 @@
 
 def test_register_map(model):
     block = PcieRpModel()
-    assert block.reg_read(0x0000) == (0x52500100, 0)
+    assert block.reg_read(0x0000) == (0x52500101, 0)
     assert block.reg_read(0x0024) == (0x4000, 0)
-    assert block.reg_read(0x0003) == (0x52500100, 0)
+    assert block.reg_read(0x0003) == (0x52500101, 0)
     assert block.reg_read(0x000C) == (0, 1)
     assert block.reg_write(0x0030, 5) == 1
     assert block.reg_write(0x0000, 5) == 0
-    assert block.reg_read(0x0000) == (0x52500100, 0)
+    assert block.reg_read(0x0000) == (0x52500101, 0)
 
 
 def test_counters_clear_on_write_and_saturate(model):
@@ -714,3 +716,97 @@
     for beat in beats:
         model.receive_beat(beat)
     assert [burst.address for burst in model.aw] == [0x2000]
+
+
+# -----------------------------------------------------------------------------
+# Window lock
+# -----------------------------------------------------------------------------
+
+def test_lock_holds_window_and_stream_table(model):
+    model.reg_write(STREAM_BASE + 4 * 3, stream_entry(REQUESTER))
+    assert model.reg_write(WIN_CTRL, 0x3) == 0
+    assert model.reg_read(WIN_CTRL) == (0x3, 0)
+    before = [model.reg_read(address) for address in LOCKED]
+    for address in LOCKED:
+        assert model.reg_write(address, 0x5A5A5000) == 1
+    assert [model.reg_read(address) for address in LOCKED] == before
+    assert before[LOCKED.index(STREAM_BASE + 4 * 3)] == (stream_entry(REQUESTER), 0)
+
+
+def test_write_of_zero_leaves_lock_and_enable(model):
+    model.reg_write(WIN_CTRL, 0x3)
+    assert model.reg_write(WIN_CTRL, 0) == 1
+    assert model.reg_write(WIN_CTRL, 0x1) == 1
+    assert model.reg_read(WIN_CTRL) == (0x3, 0)
+    model.receive(window_write(0x42))
+    assert model.mailbox_accept() == 0x42
+
+
+def test_write_that_sets_lock_also_writes_enable(model):
+    assert model.reg_write(WIN_CTRL, 0x2) == 0
+    assert model.reg_read(WIN_CTRL) == (0x2, 0)
+    model.receive(window_write(0x42))
+    assert model.mailbox == [] and [burst.address for burst in model.aw] == [WINDOW]
+    assert model.reg_write(WIN_CTRL, 0x3) == 1
+    assert model.reg_read(WIN_CTRL) == (0x2, 0)
+
+
+def test_unused_control_bits_read_zero(model):
+    model.reg_write(WIN_CTRL, 0xFFFFFFFD)
+    assert model.reg_read(WIN_CTRL) == (0x1, 0)
+    assert model.reg_write(0x0010, 0x12345000) == 0
+
+
+def test_other_registers_stay_writable_while_locked(model):
+    model.reg_write(WIN_CTRL, 0x3)
+    assert model.reg_write(0x0004, 0x0123) == 0
+    assert model.reg_read(0x0004) == (0x0123, 0)
+    assert model.reg_write(0x0024, 0x300) == 0
+    assert model.reg_read(0x0024) == (0x300, 0)
+    model.receive(tlp.message(REQUESTER))
+    assert model.reg_write(0x00CC, 0) == 0
+    assert counter(model, "UNSUPPORTED") == 0
+    model.status |= STATUS_HDR_DROP | STATUS_DATA_UNCORR
+    assert model.reg_write(0x0008, STATUS_HDR_DROP) == 0
+    assert model.reg_read(0x0008) == (STATUS_DATA_UNCORR, 0)
+    assert model.reg_write(0x0000, 0) == 0
+    assert model.reg_write(0x0030, 0) == 1
+
+
+def test_locked_window_message_waits_for_its_stream(model):
+    model.reg_write(STREAM_BASE + 4 * 3, stream_entry(REQUESTER))
+    model.reg_write(WIN_CTRL, 0x3)
+    model.receive(write(0x1000, 1))
+    model.receive(window_write(0x99))
+    message = model.mailbox[0]
+    assert message.stream == 3 and message.waits_for_writes == (0,)
+    model.write_response()
+    assert message.state == "valid"
+
+
+def test_locked_stream_write_takes_no_table_marker(model):
+    model.reg_write(STREAM_BASE + 4 * 3, stream_entry(REQUESTER))
+    model.reg_write(STREAM_BASE + 4 * 5, stream_entry(0x0222))
+    model.reg_write(WIN_CTRL, 0x3)
+    model.receive(write(0x1000, 1, requester_id=0x0222))
+    assert model.reg_write(STREAM_BASE + 4 * 3, 0) == 1
+    assert model.reg_write(STREAM_BASE + 4 * 7, stream_entry(0x0333)) == 1
+    model.receive(window_write(0x77))
+    message = model.mailbox[0]
+    assert message.stream == 3
+    assert message.waits_for_writes == () and message.table_write is None
+    assert message.state == "valid"
+
+
+def test_core_reset_clears_lock_and_configuration_reset_keeps_it(model):
+    model.reg_write(WIN_CTRL, 0x3)
+    model.cfg_reset()
+    assert model.reg_read(WIN_CTRL) == (0x3, 0)
+    assert model.reg_write(0x0010, 0) == 1
+
+    model.reset()
+    assert [model.reg_read(address) for address in LOCKED] == [(0, 0)] * len(LOCKED)
+    for address in LOCKED:
+        assert model.reg_write(address, 0x80001000) == 0
+    assert model.reg_read(WIN_CTRL) == (0x0, 0)
+    assert model.reg_read(0x0010) == (0x80001000, 0)
