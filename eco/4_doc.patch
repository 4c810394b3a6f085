Release 1.1: datasheet and interface specification for the window lock, applied by make eco-source

diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -180,7 +180,7 @@
 ``reg_addr``    in    16    Byte address, bits [1:0] ignored
 ``reg_wdata``   in    32    Write data
 ``reg_rdata``   out   32    Read data, valid with ``reg_ack``
-``reg_err``     out   1     Unmapped address, valid with ``reg_ack``
+``reg_err``     out   1     Unmapped address or locked register, valid with ``reg_ack``
 =============== ===== ===== ==================================================
 
 2.7 Mailbox port (south, west corner)
@@ -489,8 +489,10 @@
 ``reg_wdata`` until it samples ``reg_ack``, and lowers ``reg_req`` after it,
 or keeps it high for its next access with new values. An unmapped address
 returns ``reg_err`` = 1 and read data 0, and a write to it has no effect. A
-write to a read-only register is ignored without an error. Each access
-crosses into ``clk`` and back, so it takes about 4 ``cfg_clk`` cycles.
+write to a read-only register is ignored without an error. A write to a
+register that the window lock holds has no effect and returns ``reg_err`` = 1
+(section 6.5). Every write returns read data 0, with or without an error. Each access crosses into ``clk`` and back, so it takes about 4
+``cfg_clk`` cycles.
 
 6.2 Register map
 ----------------
@@ -503,14 +505,14 @@
 ========= ================ ====== ============ ==============================================================
 Address   Name             Access Reset        Description
 ========= ================ ====== ============ ==============================================================
-0x0000    ``BLOCK_ID``     RO     0x52500100   Block identifier and version
+0x0000    ``BLOCK_ID``     RO     0x52500101   Block identifier and version
 0x0004    ``OWN_ID``       RW     0x00000000   Bits [15:0]: bus, device and function of the root port
 0x0008    ``STATUS``       RO/W1C 0x00000000   See section 6.4
 0x0010    ``WIN_BASE_LO``  RW     0x00000000   Window base, address bits [31:12] in bits [31:12]
 0x0014    ``WIN_BASE_HI``  RW     0x00000000   Window base, address bits [63:32]
 0x0018    ``WIN_MASK_LO``  RW     0x00000000   Window mask, bits [31:12]
 0x001C    ``WIN_MASK_HI``  RW     0x00000000   Window mask, bits [63:32]
-0x0020    ``WIN_CTRL``     RW     0x00000000   Bit 0: window enable
+0x0020    ``WIN_CTRL``     RW     0x00000000   Bit 0: window enable, bit 1: ``LOCK`` (section 6.5)
 0x0024    ``CPL_TIMEOUT``  RW     0x00004000   Bits [23:0]: MMIO completion timeout in ``clk`` cycles, at least 16
 0x0040+4s ``STREAM[s]``    RW     0x00000000   Stream table entry s (0 to 15), section 6.3
 0x0080+4s ``ECRC_ERR[s]``  WC     0            ECRC failures on stream s
@@ -560,6 +562,32 @@
 2      ``DATA_UNCORR``  W1C    An uncorrectable error in a data queue or a mailbox word
 ====== ================ ====== ==============================================================
 
+6.5 Window lock
+---------------
+
+The safety-island window and the stream table decide which posted writes
+become mailbox messages and which earlier writes a message waits for. Boot
+software sets them and then sets ``LOCK`` (``WIN_CTRL`` bit 1), which holds
+them until ``rst_n``.
+
+A write of 1 to ``LOCK`` sets it, and the same write also writes the window
+enable (bit 0). Software therefore sets the enable and the lock together with
+0x3, or locks a disabled window with 0x2. ``LOCK`` reads back as stored and
+stays set until ``rst_n``, and every later write to ``WIN_CTRL``, of 0 to
+``LOCK`` too, is refused as the next paragraph states.
+
+While ``LOCK`` is set, a write to ``WIN_BASE_LO``, ``WIN_BASE_HI``,
+``WIN_MASK_LO``, ``WIN_MASK_HI``, ``WIN_CTRL`` or any ``STREAM[s]`` changes
+no register and puts no table marker into the posted header queue, and it is
+acknowledged with ``reg_err`` = 1. Reads of these registers and accesses to
+every other register behave as without the lock. The write that sets
+``LOCK`` is accepted like any other ``WIN_CTRL`` write, so a TLP whose first
+beat is accepted while it is in progress sees the window enable before or
+after it (section 6.3 gives the same rule for the stream table).
+
+``rst_n`` clears ``LOCK`` together with the other registers on ``clk``.
+``cfg_rst_n`` alone leaves it set, since the registers are on ``clk``.
+
 7 Reset
 =======
 
@@ -591,6 +619,18 @@
 from before the reset, or after the core leaves reset, with the values that
 the reset left. Either way it is acknowledged once.
 
+A write whose request is still up when the core leaves ``rst_n`` never sets
+``LOCK``, because the reset has cleared the window that the lock would hold.
+A request made just before the reset may still be crossing from ``cfg_clk``
+then, so the first write that reaches the core within 16 ``clk`` cycles after
+it leaves reset, or while such a write is still being done, is taken as
+caught too. ``LOCK`` therefore reads 0 after ``rst_n`` until a later write of
+1. A write that ended with ``reg_err`` = 1
+is not performed again after ``rst_n``. A write caught by ``cfg_rst_n`` may
+have set ``LOCK``, and a repeat of it then ends with ``reg_err`` = 1, so
+software reads ``WIN_CTRL`` before it repeats a write to a register that the
+lock holds.
+
 8 Latency
 =========
 
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -2,9 +2,10 @@
 pcie_rp_txn datasheet
 =====================
 
-:Release: 1.0, commit 847fb88
-:Built and signed off: run 018, ``make signoff SIGNOFF_FLAGS=--release`` at
-    commit 847fb88 (the runs' records give the figures)
+:Release: 1.1, a functional ECO on the database of release 1.0 (commit 847fb88)
+:Built and signed off: by ``make signoff``, which rebuilds release 1.0 and
+    runs the ECO stage on its final database (the runs' records give the
+    figures)
 
 1 Design
 ========
@@ -233,6 +234,11 @@
 Retirement releases the read to ``read_issue``, the completion to ``mmio``,
 or the message to ``mbx_port``. Writes never wait for markers.
 
+The window and the stream table can be locked by ``WIN_CTRL`` bit 1 until
+``rst_n`` (interface specification, section 6.5). A refused write leaves
+both, and the posted header queue, untouched, so a message is ordered by the
+table that boot software set.
+
 5.4 Receive credits
 -------------------
 
@@ -472,11 +478,13 @@
 ``+test=ecrc``                             ECRC failures on every TLP kind, header bit flips, counters                    DR-18
 ``+test=sram``                             Single and double-bit errors in every queue through the macro models           DR-1, DR-2, DR-17
 ``+test=ordering``                         Same-address writes, fences, table rewrites, mailbox held, credit deadlock     DR-5, DR-9, DR-13, DR-14, DR-15
-``+test=mmio``                             Bursts of 1, 2 and 8 beats, read and write bursts in turn, completion          DR-8, DR-16
-                                           outcomes, timeouts and tag reuse
-``+test=mmio_lanes``                       Narrow and unaligned MMIO read bursts, byte lanes outside the beat read 0      \-
+``+test=mmio,mmio_lanes``                  Bursts of 1, 2 and 8 beats, read and write bursts in turn, completion          DR-8, DR-16
+                                           outcomes, timeouts and tag reuse; then, after a core reset, narrow and
+                                           unaligned MMIO read bursts, byte lanes outside the beat read 0
 ``+test=stress +seed=1``                   Random backpressure and gaps everywhere, tracker full, AXI error responses     \-
 ``+test=stress +seed=2 +cfg_phase=3.71``   The same with another seed and clock phase                                     \-
+``+test=lock``                             Window lock: refused writes and their responses, other registers, window      DR-34 to DR-41
+                                           writes and table writes around the lock, each reset alone
 ========================================== ============================================================================== ===============================
 
 In ``sram``, a double-bit error in one word of an outbound header entry is
@@ -536,3 +544,19 @@
 
 The remaining survivor stays listed until a check shows a test catching it
 or a proof shows that it changes no output.
+
+11 Revisions
+============
+
+The releases are listed in the following table. Pins, clocks, port budgets,
+latencies and throughput are the same in both.
+
+======= ==========================================================================
+Release Change
+======= ==========================================================================
+1.0     First release, commit 847fb88
+1.1     ``WIN_CTRL`` bit 1 (``LOCK``) holds the window and the stream table until
+        ``rst_n``, and a write to them while it is set ends with ``reg_err`` = 1.
+        ``BLOCK_ID`` reads 0x52500101. Made as a functional ECO on the final
+        database of release 1.0.
+======= ==========================================================================
