=====================
pcie_rp_txn datasheet
=====================

:Release: 1.1, commit 0f5a0c0, signed off by run 028
:Built and signed off: by ``make signoff`` (the runs' records give the
    figures)

1 Design
========

``pcie_rp_txn`` is the transaction and ordering block of one PCIe Gen5 x8
root port of the zonal gateway. It is hardened flat in ASAP7 at 1.0 GHz, with
about 50,000 standard cells and 23 register-file macros. The data link layer
lies to the west, the memory NoC to the east and the safety island beyond the
southwest corner.

Inbound TLPs arrive on a 256-bit stream, have their ECRC checked, are stored
in SEC-DED protected queues, and leave in PCIe order. Posted writes become
AXI4 write bursts, read requests become AXI4 reads whose data returns as
completions, and completions for host MMIO reads return on a 64-bit AXI4
subordinate. Completions and host MMIO requests leave on a 256-bit stream
with ECRC generated. A posted write into the safety-island window becomes a
64-bit mailbox message, which leaves only after every earlier posted write of
its stream has its write response.

The ports, TLP formats, registers and the behaviour seen at the ports are
given in the interface specification. This datasheet gives the structure,
the queues, the ordering machinery, the pipelines and the conditions under
which the rates and latencies hold.

2 Clocks, resets and scan
=========================

2.1 Clocks
----------

The block has the two clocks of the following table. They are asynchronous
to each other, and the only crossing between them is the register access.

=========== ========= ======================================================
Clock       Period    Domain
=========== ========= ======================================================
``clk``     1.0 ns    Every unit and every port except the register port
``cfg_clk`` 5.0 ns    ``reg_port``, the ``cfg_clk`` side of the register access
=========== ========= ======================================================

``clk`` enters at the centre of the north edge and drives about 14,000
registers and the 46 clock pins of the macros. The macros' read and write
clocks are balanced with the registers that capture their read data and
drive their inputs: they are left off the tree builder's net, and each macro
then gets its own copy of the buffer that drives the nearest leaf of the
register tree that no clock gate drives, fed from that buffer's input and
placed at the macro's clock pins. The
tree's trunks are routed at twice the default spacing, on the default
width. ``cfg_clk`` has a small tree beside the register port.

2.2 Resets
----------

Each reset is synchronized in its own domain by ``reset_sync``, a chain of
two flops whose second stage is the domain's reset, so the reset is asserted
and released on the second edge after the pin changes. The pin reaches no
other register, and it must stay low across at least two rising edges.
Functional registers use the synchronized reset synchronously, because the
kit's scan flops have no asynchronous reset. Every valid and ready output,
the credit outputs and ``reg_ack`` are also ANDed with their domain's reset
pin and its synchronized reset, so no port takes a transfer from the first
edge of a reset until the logic behind it has been cleared and released. Inside the block every handshake uses
the ungated valid and ready, so the logic behind the ports runs on for up to
two edges after the pin falls, with its ports idle, before its reset clears it.

A reset of ``clk``'s domain alone clears every queue, the tracker, the fences,
the tags, the counters and the registers. The data link layer, the NoC port
and the host MMIO manager are reset with it, because AXI4 has no one-sided
reset, and ``rx_parse`` drops beats until the first ``rx_sop`` after it. The
safety island is not, and a waiting message is withdrawn. The register port keeps
running and holds a request unacknowledged until the core leaves reset.

A reset of ``cfg_clk``'s domain alone clears the register port's request
register and handshake. The core and its registers keep running and keep
their values. An access caught in the crossing completes its core side or
never starts it, and is not acknowledged.

2.3 Scan
--------

Clock gates are ``clock_gate`` wrappers around the kit's ICG cell, one for
each wide register bank, with the test enable on ``scan_en``. Scan flops are
swapped in after synthesis and stitched into eight chains by location,
with the registers behind each clock gate kept together, so that a chain
passes between branches of the clock tree only where it enters or leaves a
gate's group.
``scan_mode`` bypasses the reset synchronizers. A chain that changes clock
does so through a lockup latch, and no chain ends on a synchronizer's first
stage. In ``func`` both ``scan_en`` and ``scan_mode`` are 0. In ``shift``
``scan_mode`` is 1, ``scan_en`` is free and both clocks run at 10 ns from
one tester source, so they are timed as synchronous and the chain links
through the lockup latches have hold checks. A capture cycle must pulse
``clk`` or ``cfg_clk``, never both, because the functional paths between the
two clocks have no hold margin at a common edge.

Both reset pins must stay high through shift and capture. With ``scan_mode``
at 1 the reset synchronizers pass each pin straight to the synchronous reset
of every resettable register on its clock, so a pin that falls during a scan
pattern resets registers mid-pattern. The ``shift`` constraints hold
``rst_n`` and ``cfg_rst_n`` at 1 by case analysis.

3 Units
=======

The units are listed in the following table in data-flow order. Each is one
module, or a few, in files of their own.

=================== =================================================================== ==============
Unit                Function                                                            Region
=================== =================================================================== ==============
``rx_port``         Receive port registers, skid buffer and receive credit returns      west
``rx_parse``        Header decode, stream lookup, window match, payload realignment     west
``ecrc_check``      ECRC of every received TLP                                          west
``queue_ram``       FIFO around one to five macros, SEC-DED, flop head stage            each macro group
``order_point``     Posted header queue in order, AW and W, tracker, fences             east
``write_tracker``   ``TRACKER_ENTRIES`` outstanding writes in issue order               east
``read_issue``      AR issue after the fence, 256-byte pieces, completion space         east
``cpl_build``       Completion headers and data from AXI R beats                        east
``mmio``            AXI4 subordinate to MWr and MRd, tags, timeout, R data              north centre
``tx_build``        Outbound TLPs, payload shift, ``ecrc_gen``, transmit port           west
``mbx_port``        Mailbox queue, release count, staging registers                     southwest
``reg_port``        Register port on ``cfg_clk``, four-phase crossing                   north centre
``reg_file``        Registers, stream table and counters on ``clk``                     north centre
=================== =================================================================== ==============

4 Queues
========

4.1 Macros
----------

The 23 macros hold the queues of the following table. Every macro is a
1R1W register file of the kit, read 218 ps after its clock edge, with both
ports on ``clk`` and the write mask tied high. Each 64-bit word is an
extended Hamming (64,57) code word, so an entry of *n* macros carries
57 *n* payload bits.

========================== ================ =========== ======= ========================================================
Queue                      Instance         Macros      Depth   Entry
========================== ================ =========== ======= ========================================================
Posted data                ``u_pdata_q``    5 x 128x64  128     One AXI-aligned beat: data, valid dwords, first and last byte enables, first and last flags
Completion data            ``u_cdata_q``    5 x 128x64  128     One AXI R beat: data, valid dwords, poison, last flag
Posted header              ``u_phdr_q``     3 x 64x64   64      Write, drain or marker, with kind, beat count, stream and address
Non-posted header          ``u_nphdr_q``    3 x 64x64   64      Read or unsupported request
Inbound completion header  ``u_cplhdr_q``   3 x 64x64   64      Completion with up to 8 bytes of data
Outbound header            ``u_ohdr_q``     3 x 64x64   64      Completion, or MMIO request with up to 8 bytes of data
Mailbox                    ``u_mbx_q``      1 x 128x64  64      Two words: message and stream
========================== ================ =========== ======= ========================================================

Each queue writes its entries at consecutive addresses from 0 after reset,
and wraps at its depth. Word *i* of an entry is held by macro *i*. Mailbox
message *k* is held at addresses 2k and 2k+1.

4.2 Header entries
------------------

A header entry has three words. Kind, beat count and stream are held in
words 0 and 1, which lie in different macros. The rest of the entry, the
body, fills the remaining 46 bits of words 0 and 1 and all of word 2. The
bodies are given in the block's package (``pcie_rp_pkg``) as packed
structures.

4.3 Uncorrectable errors
------------------------

A single-bit error is corrected and counted in ``ECC_CORR``. A double-bit
error is counted in ``ECC_UNCORR`` and handled as the following table states.

============================================= ================================================================================================
Where                                         Action
============================================= ================================================================================================
Posted data beat, after its AW has left       AWLEN and WLAST come from the header. The bad beat and the rest of the burst leave with WSTRB 0.
Completion data beat                          The completion leaves with EP set.
Posted write entry, one control copy clean    The write is dropped. The clean copy gives its beat count, and its data beats are drained.
Posted marker entry, one control copy clean   The marker is used. A marker needs only its control copy.
Non-posted or inbound completion header       The request or completion is dropped. A lost MMIO read ends by its timeout.
Outbound header, one control copy clean       The TLP is not sent, and its data beats are drained.
Posted or outbound header, both copies bad    The queue stops and ``STATUS.FATAL`` is set until ``rst_n``.
Mailbox word                                  The message is discarded and counted as departed.
============================================= ================================================================================================

Every dropped entry sets ``STATUS.HDR_DROP``, and every uncorrectable data word
or mailbox word sets ``STATUS.DATA_UNCORR``.

5 Ordering
==========

5.1 Posted header queue
-----------------------

Every received TLP takes at most one posted header entry, in receive order.
A write entry issues AW and W. Any other entry is a marker for its item (a
read, an inbound completion or a mailbox message) and carries its stream. A
write to the stream table adds a table marker between the last TLP looked up
with the old table and the first looked up with the new one. At most two
table markers are in the queue or on their way to it. A further table write
holds ``rx_ready`` low from the next TLP boundary at the pins until
``order_point`` has taken the oldest marker. The TLPs that the pins accepted
before that boundary are looked up in the old table and enter the queue ahead
of the marker. The marker then waits with no TLP between the pins and
``rx_parse``, so a table write acknowledged during the wait changes no TLP
already accepted, and the table as it stands when the marker enters the queue
applies from the first TLP accepted after the hold.

A write that failed its ECRC check, or was found bad after its beats were
written, such as one whose size on the stream does not match its Length,
leaves a drain entry whose beats ``order_point`` discards.

5.2 Write tracker
-----------------

All posted writes leave with AWID 0, so the NoC applies them and returns
their responses in order. The tracker is a circular FIFO of
``TRACKER_ENTRIES`` entries, allocated in issue order and freed in the same
order, one entry for each B. Allocation stalls while the tracker is full. Each
entry records the write's stream and address, and its sequence number is the
entry index with one wrap bit.

5.3 Fences
----------

A marker records the tracker's allocation pointer in a fence FIFO of its
kind. A read or completion fence also records the number of mailbox markers
taken before it. It retires, in order within its kind, when every write
allocated before its pointer has been freed and that many mailbox messages
have left the mailbox port, accepted or discarded. No read or completion
therefore passes an earlier posted write of any stream, or an earlier
mailbox message.

Every entry of a fence FIFO compares its recorded pointer with the next value
of the tracker's tail in every cycle, and keeps a done flag once the two are
equal. The tail moves at most one entry a cycle, so the equality cannot be
missed, and a pointer that the tail has lapped cannot alias. The count of
departed mailbox messages is 7 bits wide and is compared the same way.

A mailbox fence retires, in order, when no busy entry of its own stream lies
before its pointer. While a table marker's pointer has not been passed by
the oldest busy entry, a mailbox fence also waits until every write before
that pointer has been freed. The mailbox fence is compared in the cycle in
which ``order_point`` takes the marker, so a message whose writes are already
complete is released at once.

Retirement releases the read to ``read_issue``, the completion to ``mmio``,
or the message to ``mbx_port``. Writes never wait for markers.

The window and the stream table can be locked by ``WIN_CTRL`` bit 1 until
``rst_n`` (interface specification, section 6.5). A refused write leaves
both, and the posted header queue, untouched, so a message is ordered by the
table that boot software set.

5.4 Receive credits
-------------------

Every received TLP takes at most one posted header entry, so the receive
credits of the three classes (14 + 32 + 16) keep the received TLPs in the
queue at 62 of its 64 entries. The credits do not bound table markers, so
``rx_parse`` keeps at most two of them in the queue (section 5.1). Posted credits are limited to 14 so that
14 writes of 9 beats fit in the 128-beat posted data queue. The credits and
their return points are given in the interface specification.

5.5 MMIO requests
-----------------

``mmio`` makes one outbound request of each beat on the subordinate and
loads at most one request a cycle into its request queue. A read beat can be
loaded when it holds a non-posted transmit credit, a free tag and a response
entry, and a write beat when it holds a posted transmit credit and, on the
last beat of its burst, a write response entry. Both also need a place in the
request queue and one of the 16 outbound header entries that MMIO requests
may hold.

When a read beat and a write beat can both be loaded, a turn flag picks one
and is inverted. The flag is cleared by reset and keeps its value in every
other cycle. The two channels therefore alternate while both wait, and a
waiting read beat is passed by at most one write beat. With no completion
pending, the requests reach the transmit stream in the order in which they
were loaded.

6 Throughput
============

The block accepts one beat a cycle on the receive stream and sends one beat
a cycle on the transmit stream under the conditions of this section. A write
takes at least one receive cycle for each beat of its AXI burst. The burst of
a 256-byte write has no more beats than its TLP, so 256-byte writes take one
receive beat a cycle whatever their start dword and header size.

A 256-byte write takes nine beats and holds a tracker entry for its response
time plus about 12 cycles (AW to the last W beat, and B to the free). The
tracker therefore sustains full rate while write responses return within the
times of the following table.

=================== =================== ===========================
``TRACKER_ENTRIES`` Window of entries   Write response time for full rate
=================== =================== ===========================
32                  288 cycles          250 cycles
16                  144 cycles          125 cycles
=================== =================== ===========================

The bench measures the receive rate as the beats accepted over the cycles
with ``rx_valid`` high, with the data link layer offering beats back to back
within its credits. It measures the transmit rate as the beats sent over the
cycles with ``tx_ready`` high while completions are expected, from the end of
the completions of the first two 4 KB reads, once a backlog of reads exists,
to the last completion.

Completion data space is reserved from the AR to the read-out of each beat.
The 128 beats cover sixteen 256-byte ARs, which take 144 transmit cycles, so
full transmit rate holds while the AXI read latency stays within 110 cycles.

7 Latency
=========

7.1 Posted writes
-----------------

The posted latency is counted from the edge at which the last beat of a
posted TLP is accepted at the receive port (edge 0) to the edge at which the
first W beat of its burst is accepted with ``m_axi_wready`` high. The
pipeline of the following table gives 8 edges against the bound of 11, for a
one-beat TLP with every queue empty.

===== ============================================================== ====================
Edge  Step                                                           Unit
===== ============================================================== ====================
0     Last beat in the receive port register                         ``rx_port``
1     Write plan: realignment shift and beat count                   ``rx_parse``
2     Header decode, realigned beat registered for the data queue    ``rx_parse``
3     ECRC result registered, data beat written, beat 0 at the head  ``rx_parse``, ``u_pdata_q``
4     Header entry at the head stage of the posted header queue      ``u_phdr_q``
5     Header in the input stage of ``order_point``                   ``order_point``
6     Tracker entry allocated, AW in the port register               ``order_point``
7     Beat 0 in the W port register                                  ``axi_write_port``
8     First W beat accepted                                          east port
===== ============================================================== ====================

A longer TLP has its first beats in the posted data queue before its last
beat arrives, so only the ECRC and release path counts. The bench measures
each posted write in the run ``latency`` and prints the worst as
``posted_latency_cycles``.

7.2 Mailbox messages
--------------------

The mailbox latency is counted as the posted latency is. It runs from the
edge at which the last write response that a message waits for is accepted
at the east port (edge 0) to the edge at which the message is accepted at the
mailbox port, with ``mbx_ready`` held high throughout. A message that waits
for no write response is counted from the edge at which its last beat is
accepted at the receive port. The release crosses from ``order_point`` to
the mailbox port without a station. The cases are given in the following
table. The bench measures the messages of the run ``latency`` and prints the
worst as ``mailbox_latency_cycles``.

==================================================================== ============================= ===============
Case                                                                 Edge 0                        Latency (edges)
==================================================================== ============================= ===============
Message already waiting                                              Last B accepted               3
Window write's last beat and the last B accepted on one edge (DR-10) Last B and last beat accepted 7
Window write that waits for no write response                        Last beat accepted            7
==================================================================== ============================= ===============

The steps of the first two cases are given edge by edge in the following
table.

===== ========================================================== ==========================================================
Edge  Message already waiting                                    Window write's last beat also at edge 0 (DR-10)
===== ========================================================== ==========================================================
0     Last B in the east port register                           Last B in the east port register, last beat at the west port
1     Tracker tail advanced, fence done bit set                  Tracker tail advanced
2     Release applied, ``mbx_valid`` high                        Realignment and decode
3     Message accepted                                           ECRC result registered
4                                                                Marker at the head of the posted header queue, message staged
5                                                                Marker in ``order_point``'s input stage
6                                                                Fence compared as the marker is taken, release applied, ``mbx_valid`` high
7                                                                Message accepted
===== ========================================================== ==========================================================

7.3 Completions
---------------

The latency of a read completion is counted from the edge at which the last R
beat of its AXI burst is accepted at the east port (edge 0) to the edge at
which the first beat of the completion is accepted on the transmit stream,
with every queue empty and ``tx_ready`` high. At edge 1 ``cpl_build`` takes the
beat and registers the completion header, which reaches the head stage of the
outbound header queue at edge 3. ``tx_build`` takes it at edge 4 and fills
one beat a cycle from edge 5. It sends a TLP only once its ECRC is known,
four edges after the last beat is filled, and the send stage and the port
register take one edge each. A completion of *n* beats on the transmit stream
is therefore accepted at edge 11 + *n*, and one of 256 bytes (9 beats) at
edge 20.

A completion with UR status has no R beat. Its latency is counted from the
edge at which the last beat of its request is accepted at the receive port,
and the pipeline of the following table gives 23 edges.

========= ================================================================== ================================
Edge      Step                                                               Unit
========= ================================================================== ================================
0         Last beat in the receive port register                             ``rx_port``
1 to 3    Write plan, header decode, ECRC result registered (section 7.1)    ``rx_parse``
4         Marker and request at the head stages of their header queues       ``u_phdr_q``, ``u_nphdr_q``
5         Marker in the input stage of ``order_point``                       ``order_point``
6         Fence compared as the marker is taken, release registered          ``order_point``
7         Release counted                                                    ``read_issue``
8         Request taken from the non-posted header queue                     ``read_issue``
9         Request in the plan register                                       ``read_issue``
10        Piece registered                                                   ``read_issue``
11        Context issued straight into the head of the context FIFO          ``cpl_build``
12        Completion header registered                                       ``cpl_build``
13        Outbound header write registered                                   ``cpl_build``
14        Entry at the head stage of the outbound header queue               ``u_ohdr_q``
15        Header taken by the fill                                           ``tx_build``
16        Beat in the beat buffer                                            ``tx_build``
17 to 20  ECRC computed and written, TLP committed                           ``ecrc_gen``, ``tx_build``
21        Beat in the send stage                                             ``tx_build``
22        Beat in the port register                                          ``tx_build``
23        First beat accepted                                                west port
========= ================================================================== ================================

At edge 11 the context FIFO is empty and its head is free, so the context
is loaded into the head register on the edge of its issue. A context that
went through a slot of the FIFO would reach the head one edge later. The
bench measures five read shapes and two UR requests in the run ``latency``
and fails on a completion later than its bound.

8 Flow control and stations
===========================

Every interface on ``clk`` is registered beside its pins, and every ready
output comes from a register behind a skid buffer. The single-bit pulses that
cross the block (posted and non-posted credit returns, freed completion
space, mailbox departures, transmit credits) pass one station register near
the middle of the block, and every counter and status event passes one
register on its way to ``reg_file``. The bus plan gives the spans, layers and
repeaters.

The receive credits of the interface specification bound every fence FIFO:
32 read fences, 16 completion fences and 16 mailbox fences hold every marker
that the credits of their class allow. A full fence FIFO would stall
``order_point``, and this cannot happen while the data link layer keeps to its
credits. The ordering model checks both the rule and the stall.

9 Floorplan
===========

9.1 Outline
-----------

The RTL is frozen at commit f56af4d. Later RTL changes need a reason from a
report, a review or a failing test, and each is listed with it in the run
records. The outline is derived in the following table from the synthesis of
the frozen RTL (``make synth``, Yosys report ``synth_stat.txt``) and the macro
outlines of the kit's LEF views, at 50% starting utilization and an aspect of
2.5:1. Rows are 0.27 um and sites 0.054 um.

==================== =============================================================== ===================
Item                 Derivation                                                      Figure
==================== =============================================================== ===================
Synthesized area     120,620 cells with the macros' Liberty area                     23,025.3 um2
Standard cells       less 11 x 275.188 and 12 x 229.324 um2 of macro Liberty area    17,246.4 um2
Macros               11 x 8.36 x 33.6 um plus 12 x 8.36 x 28.0 um (LEF outlines)     5,898.8 um2
Core area            (17,246.4 + 5,898.8) / 0.50                                     46,290 um2
Core height          sqrt(46,290 / 2.5), rounded to 504 rows                         136.08 um
Core width           2.5 x 136.08, rounded to 6,300 sites                            340.20 um
Die                  core plus 2.16 um on each side                                  344.52 x 140.40 um
Die area             344.52 x 140.40                                                 48,371 um2
==================== =============================================================== ===================

The block is laid out on the core of the floorplan chapter, 338.202 x
135.27 um (6,263 sites, 501 rows, 45,749 um2), which was sized in the same
way from an earlier synthesis. The frozen RTL starts at 50.6% on it, 1.2% of
area above the 50% point, so that core is kept as the frozen outline. Its die
is 342.522 x 139.59 um (47,813 um2).

9.2 Placement
-------------

The macros stand in two rows
flush with the south and north core edges, in back-to-back pairs with 5 um
pin channels, the north row in R0 and MY and the south row in MX and R180, so
that every macro's read data pins face the band between the rows. The
receive path and the mailbox port lie in the west and southwest, the transmit
path in the northwest, ``mmio`` and the register port in the north centre, and
the ordering units and the AXI4 manager in the east. The floorplan chapter
derives the sizes, positions, pins and power grid, and the bus plan gives the
long buses and the track budget at each cut.

10 Verification
===============

The testbench is written from the interface specification and this
datasheet. Its runs are listed in the following table with the findings of
the design review that each covers.

========================================== ============================================================================== ===============================
Run                                        Checks                                                                         Findings
========================================== ============================================================================== ===============================
``+test=workload``                         256-byte writes at every start dword with 3 and 4-dword headers, back to       DR-6, DR-7
                                           back, 4 KB reads, MMIO and window writes; throughput
``+test=read250``                          Transmit rate at an AXI read latency of 250 cycles, reported only              DR-7
``+test=latency``                          Posted, mailbox and completion latency with empty queues, DR-10's case, a      DR-10
                                           message already waiting and one that waits for no write
``+test=reset_core``                       ``rst_n`` alone in mid-traffic, an access on every interface right after       DR-3, DR-4
``+test=reset_cfg +cfg_phase=2.13``        ``cfg_rst_n`` alone with the core running, a register access right after       DR-4
``+test=ecrc,rx_size,rx_kind,rx_counters`` ECRC failures on every TLP kind, header bit flips, counters; then TLPs whose   DR-18
                                           size on the stream does not match Length, Fmt and Type outside the receive
                                           table, and the counter of each dropped TLP
``+test=sram``                             Single and double-bit errors in every queue through the macro models           DR-1, DR-2, DR-17
``+test=ordering``                         Same-address writes, fences, table rewrites, mailbox held, credit deadlock     DR-5, DR-9, DR-13, DR-14, DR-15
``+test=mmio,mmio_lanes,timeout_floor``    Bursts of 1, 2 and 8 beats, read and write bursts in turn, completion          DR-8, DR-16
                                           outcomes, timeouts and tag reuse; then, after a core reset, narrow and
                                           unaligned MMIO read bursts, byte lanes outside the beat read 0; then
                                           ``CPL_TIMEOUT`` values below 16
``+test=stress,unaligned_rate +seed=1``    Random backpressure and gaps everywhere, tracker full, AXI error responses;    \-
                                           then 64-dword writes, every other one 4 bytes above a 32-byte boundary, at
                                           full rate
``+test=stress +seed=2 +cfg_phase=3.71``   The same random traffic with another seed and clock phase                      \-
``+test=lock,table_markers,table_hold``    Window lock: refused writes and their responses, other registers, window       DR-34 to DR-41
                                           writes and table writes around the lock, each reset alone; then table
                                           writes with the posted header queue filled to its credits; then a table
                                           write while two markers wait, a TLP sent during the hold and a table
                                           write after it, with a message and with a bad ECRC
========================================== ============================================================================== ===============================

In ``sram``, a double-bit error in one word of an outbound header entry is
aimed at a completion, an MMIO write and an MMIO read, in each of the three
words for a completion. The run checks that only that TLP is missing from the
transmit stream, that the next completion carries its own data, that the
drained beats free their completion data space, that the lost read ends by its
timeout with its tag kept out of use, and that ``STATUS`` reads ``HDR_DROP``
alone with ``ECC_UNCORR`` at 1.

The ``sram`` run ends with every word of one outbound completion entry bad.
As section 4.3 requires, the outbound queue stops at that entry, the
completions ahead of it are sent, and ``STATUS.FATAL`` is set until ``rst_n``.

An assertion in every run checks that no handshake completes on or after the
first edge of either reset (DR-4). The sign-off tool also runs every run on
the RTL as Yosys reads it, with mutations drawn from the RTL.

Run 013's mutation check passed with three survivors. Checks of two rules
now stated in the interface specification (sections 4.8 and 8) catch two of
them, and the survivor of the following table remains, for which no check
follows from that specification. An inverted stream compare in the tracker's
per-stream records also survived until ``ordering`` gained a case that holds a
window message behind a write on each stream from 1 to 15 in turn, with
nothing else outstanding since the stream-table write; that case kills it.

============================================================ ===========================================================================
Survivor                                                     Why no sequence at the ports shows it
============================================================ ===========================================================================
Lost reset of ``tx_build``'s freed-space pulses              The pulse taken on the first reset edge is cleared in its station on the second, so only a reset shorter than two edges shows it
============================================================ ===========================================================================

The inverted turn flag of ``mmio``'s request arbitration keeps the flag
instead of inverting it, so write beats pass a waiting read beat without
limit (section 5.5). The run ``mmio`` offers an 8-beat read burst with two
8-beat write bursts and fails when a read beat is passed by more than one
write beat. The stuck compare in ``cpl_build``'s context bypass sends every
context through a slot of the context FIFO, one edge later (section 7.3). The
AR of a piece leaves ``read_issue`` on the edge of its context, and its first
R beat reaches ``cpl_build`` two edges later at the earliest, so read
completions keep their latency. A UR completion is accepted at edge 24
instead, and the UR cases of the run ``latency`` fail on it.

Each of the two was reproduced as a one-line change in the RTL of a copy of
the project, and ``signoff run --only bench`` was run on the copy and on the
RTL. On each copy the bench check failed in the one run of the following
table alone (15 of 16 items), and on the RTL it passed 16 of 16. Run 016's
mutation check left one survivor, the one of the table above (96.7% of the
mutants caught, 100% of the control mutants).

======================================== ============ ================================================ ========================
Change in the copy                       Run          On the copy                                      On the RTL
======================================== ============ ================================================ ========================
``read_first`` kept, not inverted        ``mmio``     BENCH FAIL, a read beat passed by 8 write beats  BENCH PASS, at most 1
``context_stored == 7'd0`` stuck at 0    ``latency``  BENCH FAIL, UR completion at 24 cycles           BENCH PASS, 23
======================================== ============ ================================================ ========================

The remaining survivor stays listed until a check shows a test catching it
or a proof shows that it changes no output.

11 Revisions
============

The releases are listed in the following table. Pins, clocks and port
budgets are the same in both.

======= ==========================================================================
Release Change
======= ==========================================================================
1.0     First release, commit 847fb88
1.1     ``WIN_CTRL`` bit 1 (``LOCK``) holds the window and the stream table until
        ``rst_n``, and a write to them while it is set ends with ``reg_err`` = 1.
        ``BLOCK_ID`` reads 0x52500101. TLPs outside the receive table or whose
        size on the stream does not match their Length are dropped and counted
        once. ``CPL_TIMEOUT`` values below 16 act as 16. At most two table
        markers are in the posted header queue. 256-byte writes take one beat a
        cycle at every start dword. The mailbox latency is one edge shorter (7
        in DR-10's case, counted to the message accepted). Laid out anew,
        commit 0f5a0c0.
======= ==========================================================================
