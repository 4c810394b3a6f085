=======================
pcie_rp_txn integration
=======================

1 Design
========

``pcie_rp_txn`` is the transaction and ordering block of one PCIe Gen5 x8 root
port, hardened flat in ASAP7 at 1.0 GHz with 138,544 placed cells (run 028)
and 23 register-file macros. The data link layer connects on the west edge,
the memory NoC on the east edge, host MMIO, the register port, scan, clocks
and resets on the north edge, and the safety island's mailbox port at the
west end of the south edge.

Release 1.1 of the block comes from run 028, ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--release`` in a clean checkout at commit 0f5a0c0 with an empty
``build/``, which ended ``SIGNOFF PASS pcie_rp_txn: 31 passed; not applicable: frozen, antenna, levels`` with the release bars. Its layout is
that of run 026, which laid the block out anew from its sources and routed
it with no violation left, with the ECO stage of run 027, which swapped one
clock leaf driver and 102 combinational cells to their SLVT twins with the
same outline and pins and left the route as it was. Run 028 rebuilt that
database (the same final DEF, netlist and parasitics as run 027), so the figures below that name run 026 or run 027 are
those of run 028 wherever it reports them. The hand-off views committed
under ``abstract/`` were written from run 026's database, and run 028's
``rebuilt`` check found the views built from its own database equal to
them. Section 8 lists the items that are still open.

The behaviour at the ports is given in the interface specification, and the
structure, rates and latencies in the datasheet. This document gives what the
chip must provide around the block.

2 Outline and pins
==================

2.1 Outline
-----------

The die of run 026 is 342.522 x 139.59 um (47,813 um2), as in release 1.0.
The core of 338.202 x 135.27 um is inset by 2.16 um on each side, and the
macros stand in two rows along its south and north edges. Positions in this
document are in um from the die's south-west corner.

2.2 Signal pins
---------------

The signal pins are placed by interface in the following table, read from the
final DEF of run 026. Span is the range of pin centres along the edge, x on
the north and south edges and y on the west and east edges.

========================================== ===== ===== ===== ================== ==========
Ports                                      Edge  Layer Pins  Span (um)          Pitch (um)
========================================== ===== ===== ===== ================== ==========
``rx_*``                                   west  M4    136   5.244 to 63.564    0.432
``rx_*``                                   west  M6    135   5.264 to 65.296    0.448
``tx_*``                                   west  M4    135   73.260 to 131.148  0.432
``tx_*``                                   west  M6    135   73.232 to 133.264  0.448
``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``  east  M4    193   5.196 to 60.492    0.288
``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``  east  M6    193   5.200 to 66.640    0.320
``m_axi_ar*``, ``m_axi_r*``                east  M4    176   73.212 to 132.012  0.336
``m_axi_ar*``, ``m_axi_r*``                east  M6    176   73.168 to 129.168  0.320
``mbx_*``                                  south M5    33    5.628 to 44.028    1.200
``mbx_*``                                  south M7    33    5.648 to 42.512    1.152
``scan_*``                                 north M5    9     76.140 to 91.500   1.920
``scan_*``                                 north M7    9     76.176 to 91.536   1.920
``s_axi_*``                                north M5    161   97.836 to 136.236  0.240
``s_axi_*``                                north M7    161   97.872 to 138.832  0.256
``reg_*``                                  north M5    42    175.740 to 205.260 0.720
``reg_*``                                  north M7    42    175.696 to 204.560 0.704
========================================== ===== ===== ===== ================== ==========

Within a group the ports are sorted by name in dictionary order (bit 0 before
bit 1, bit 9 before bit 10) and dealt alternately to the lower and the upper
layer of the edge, the first to the lower. Each layer's share is spread evenly
from the low end of the span. Each pin is a rectangle of the layer's minimum
width (0.024 um on M4 and M5, 0.032 um on M6 and M7), 0.4 um deep from the die
edge. The place of each pin is in the final database and DEF of run 026.

2.3 Clock and reset pins
------------------------

The clock and reset pins stand beside each other on the north edge, as the
following table gives from the final DEF of run 026.

=============== ===== =========
Port            Layer x (um)
=============== ===== =========
``cfg_clk``     M5    161.340
``cfg_rst_n``   M7    161.360
``clk``         M5    168.348
``rst_n``       M7    168.400
=============== ===== =========

3 Clocks, resets and scan
=========================

3.1 Clocks
----------

The two clocks are asynchronous to each other, and the block synchronizes the
only crossing between them, the register access. Their mean insertion delays
over the block's registers in run 026's sign-off timing, from the pin, are
given in the following table.

=========== ======= ======= ======= =======
Clock       Period  SS (ps) TT (ps) FF (ps)
=========== ======= ======= ======= =======
``clk``     1.0 ns  383.1   282.1   225.7
``cfg_clk`` 5.0 ns  109.1   80.1    64.2
=========== ======= ======= ======= =======

The port budgets of section 4 count from the clock arrival at the register
nearest that mean at each corner. The chip's clock tree must therefore treat
each clock pin as a sink with that insertion delay, so that the partners'
registers and the block's registers see the same edge. In run 026 the port
registers of ``clk`` lay within 33.4 ps of the mean at SS (limit 50 ps), and
the 46 macro clock pins received ``clk`` 433.8 to 464.5 ps after the pin at
SS. Setup uncertainty is 30 ps and hold uncertainty 10 ps on both clocks,
with 5% on-chip variation (10% on the register files).

These insertion delays, like the block's own sign-off, count from a BUFx4
that drives each clock pin. The Liberty abstracts leave that driver out,
because the chip times its own, and take a transition of 30 ps at every
input pin, the clock pins included. Their clock tree figures are therefore
11 to 28 ps lower at SS and up to 7 ps lower at FF than the block's own
timing gives (run 017's record, section 4). A slower edge at a clock pin
delays the block's registers and outputs beyond the abstracts' figures.

3.2 Reset sequence
------------------

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer in its own domain. While ``rst_n`` is low the valid and ready
outputs and the credit outputs of the ``clk`` interfaces are 0, and while
``cfg_rst_n`` is low ``reg_ack`` is 0. The chip must bring the block up in
the following order:

1. Hold ``scan_mode`` and ``scan_en`` at 0.
2. Start ``clk`` and ``cfg_clk``. Both resets are synchronized, so neither
   domain can leave reset without its clock.
3. Assert ``rst_n`` and ``cfg_rst_n``, in either order. Hold each low across
   at least two rising edges of its own clock. A shorter pulse may release the
   domain early. Run 013's gate-level simulation failed on this,
   because its bench held ``cfg_rst_n`` for 8 ``clk`` cycles, which is one or
   two ``cfg_clk`` edges.
4. Reset the data link layer, the NoC port and the host MMIO manager on the
   AXI4 subordinate with ``rst_n``, because AXI4 has no one-sided reset and
   the link layer's credit counts start again.
5. Release the resets. Each domain leaves reset two edges after its pin rises,
   and a port may take its first transfer from the fourth edge.
6. Program ``OWN_ID``, the window and the stream table before the link carries
   traffic that depends on them. The window is disabled after reset.
7. Write ``WIN_CTRL`` with ``LOCK`` (bit 1) set and the window enable as
   wanted (0x3, or 0x2 for a disabled window). The lock holds the window and
   the stream table until ``rst_n``. A later write to them ends with
   ``reg_err`` = 1, and ``cfg_rst_n`` alone leaves the lock set.

``rst_n`` alone resets the whole core and its registers, and the register
port holds a request made meanwhile until the core leaves reset.
``cfg_rst_n`` alone resets only the register port. An access caught in its
crossing takes effect entirely or not at all and is not acknowledged, so the
register master must be reset with ``cfg_rst_n`` or give up that access. The
interface specification, sections 6.5 and 7, gives the rules in full.

3.3 Scan
--------

In functional operation ``scan_en`` and ``scan_mode`` must be 0.
``scan_mode`` bypasses the reset synchronizers. In shift ``scan_mode`` is 1 and
both clocks run at 10 ns from one tester source. A capture cycle must pulse
``clk`` or ``cfg_clk``, never both, because the functional paths between the
two clocks have no hold margin at a common edge (the datasheet, section 2.3).

Both ``rst_n`` and ``cfg_rst_n`` must stay high through shift and capture.
With ``scan_mode`` at 1 the reset synchronizers pass each pin straight to the
synchronous reset of every resettable register on its clock, so a pin that
falls during a scan pattern resets registers mid-pattern. The shift
constraints hold both pins at 1 by case analysis, so the block's shift timing
covers no reset transition.

The eight chains hold 3,414 or 3,415 flops each, from ``scan_in[i]`` to
``scan_out[i]``, and each ends on a ``clk`` flop. Chain 4 passes through the
89 ``cfg_clk`` registers by way of two lockup latches. The lengths and latches
are read from the scan chain list of run 026. The shift simulation of run 026
passed through all eight chains of its final netlist (6,862 cycles).

4 Port timing
=============

4.1 Budgets
-----------

The constraints give each interface the budgets of the following table, in ps
of the functional mode. A budget is the part of the cycle that lies outside
the block. For an input it runs from the reference edge to the arrival at the
pin, and must hold the partner's clock-to-output time and the wire. For an
output it runs from the pin to the partner's capture edge, and must hold the
wire, the partner's setup time and any clock skew beyond the uncertainty. The
block keeps the rest of the period, less the 30 ps setup uncertainty.

============================ ============================== =========== ======= ======= =========
Interface                    Ports                          Clock       Input   Output  Block
============================ ============================== =========== ======= ======= =========
Receive and transmit streams ``rx_*``, ``tx_*``             ``clk``     350     350     650
AXI4 manager                 ``m_axi_*``                    ``clk``     450     450     550
AXI4 subordinate             ``s_axi_*``                    ``clk``     500     500     500
Mailbox port                 ``mbx_*``                      ``clk``     650     650     350
Register port                ``reg_*``                      ``cfg_clk`` 2,500   2,500   2,500
Scan                         ``scan_*``                     ``clk``     300     300     700
============================ ============================== =========== ======= ======= =========

All minimum input and output delays are 0. The block therefore meets hold on
inputs that change at the reference edge, and the partner's own hold need at
an output of the block is the chip's to meet. In shift each budget is 30% of
the 10 ns period.

The reset pins are asynchronous and have no budget. In the functional mode
the path from each reset pin to the registers and port gates that it reaches
is bounded to one period of its own clock, without clock latency. It was met
in run 026 with 72.8 ps to spare on ``rst_n`` at SS (on the gating of
``m_axi_rready``) and 2,352.6 ps on ``cfg_rst_n`` (on ``reg_ack``). The shift
constraints hold both pins at 1 (section 3.3).

Each input was timed as driven by a ``BUFx4_ASAP7_75t_R`` and each output
into 10 fF. The Liberty abstracts take the inputs undriven, at a transition
of 30 ps, and add no driver delay to their arcs. That load is about 55 um of M4 or M6 wire at the layer
capacitances of the bus plan, so a longer chip route needs a buffer near the
pin.

4.2 Margins in run 026
----------------------

The block's worst setup slack at the ports, against those budgets at SS, is
given in the following table. It was read with OpenSTA from run 026's final
database and its sign-off SS parasitics, with the functional constraints and
the slow libraries, in a session set up as the sign-off's. That session gives
the sign-off's worst slack at SS (setup +19.1 ps, hold +25.4 ps), and its
output figures equal those of the sign-off timing. No port path fails setup
or hold in run 026.

============================ =================== ========== ==================== ==========
Interface                    Worst input         Slack (ps) Worst output         Slack (ps)
============================ =================== ========== ==================== ==========
Receive stream               ``rx_valid``        97.4       ``rx_credit_cpl``    121.2
Transmit stream              ``tx_ready``        70.6       ``tx_valid``         144.5
AXI4 manager, write          ``m_axi_wready``    39.9       ``m_axi_awvalid``    70.5
AXI4 manager, read           ``m_axi_rvalid``    58.4       ``m_axi_rready``     49.6
AXI4 subordinate             ``s_axi_rready``    35.6       ``s_axi_bvalid``     71.0
Mailbox port                 ``mbx_ready``       73.4       ``mbx_valid``        44.6
Register port                ``reg_req``         2,054.5    ``reg_rdata[18]``    2,213.1
Scan                         ``scan_in[5]``      365.5      ``scan_out[7]``      278.2
============================ =================== ========== ==================== ==========

The worst output path of the stream, manager, subordinate and mailbox
interfaces starts at the second stage of the core reset synchronizer, whose
output gates the valid and ready outputs. That of the register port starts
at its read data register. The subordinate's ``s_axi_rready``, the manager's
write channel and ``mbx_valid`` have the least room.

5 Requirements on the partners
==============================

5.1 Data link layer
-------------------

The data link layer sends a TLP only while it holds a receive credit of its
class. After ``rst_n`` it holds the credits of the following table, and each
pulse on a credit output returns one. The interface specification, section
5.1, gives when each credit returns.

============== ======= ================
Class          Initial Returned on
============== ======= ================
Posted         14      ``rx_credit_p``
Non-posted     32      ``rx_credit_np``
Completion     16      ``rx_credit_cpl``
============== ======= ================

``rx_ready`` can be low while the link layer holds credits, and beats wait
while it is. Each stream-table write adds a marker to the posted header
queue, which holds at most two, so a further table write holds ``rx_ready``
low at the next TLP boundary until the oldest marker has left (the interface
specification, section 5.1).

The block holds no transmit credit after ``rst_n``. The link layer grants
posted and non-posted transmit credits with one pulse each on ``tx_credit_p``
and ``tx_credit_np`` once the block has left reset (section 3.2). The block
counts up to 255 of each class and loses further pulses. Completions need no
transmit credit, and an MMIO request enters the outbound queue only with its
credit, so the link layer must never hold ``tx_ready`` low for a missing
credit.

TLPs in both directions carry TD = 1 and an ECRC dword, which the link
layer passes through. Each TLP starts at dword 0 of a beat, and no beat holds
parts of two TLPs (the interface specification, section 3).

The root port must not report 10-Bit Tag Completer Supported.

5.2 Memory NoC
--------------

The AXI4 manager issues INCR bursts of 1 to 9 beats of 32 bytes at 32-byte
aligned addresses, all writes with AWID 0 and all reads with ARID 0. The
NoC must keep writes of one ID in order at every address and return their
responses in order, as AXI4 requires for one ID, and must return read data in
order. The block relies on this for the PCIe order of posted writes, and it
does not read ``m_axi_bid`` or ``m_axi_rid``. A write counts as complete at its
write response, and the reads, inbound completions and mailbox messages behind
it are released on that response.

The rates of the datasheet, section 6, hold while write responses return within
125 cycles (16 tracker entries, as built) and read data within 110 cycles of
the read address. Run 026's sign-off bench measured 100% on both streams at
those latencies, with 256-byte writes at every start dword and both header
sizes, and 53.1% of the transmit rate at a read latency of 250 cycles. A
response other than OKAY is counted in ``AXI_ERR``, a write is complete all the
same, and a read's completion leaves with EP set.

5.3 Safety island
-----------------

The mailbox port's budget leaves 650 ps of the 1,000 ps cycle outside the
block, for the chip route from the pins at the west end of the south edge
across the die to the safety island. That route has no station, so it must
cross the die inside the cycle. The wire from ``mbx_valid`` and ``mbx_data``
to the island's registers, with their setup time and the clock skew beyond
30 ps, must take at most 650 ps, and ``mbx_ready`` must reach its pin within
650 ps of the reference edge. The block's side has 44.6 ps of margin on
``mbx_valid`` and 73.4 ps on ``mbx_ready`` at SS in run 026 (section 4.2), so
the output budget can grow by at most 44.6 ps and the input budget by at most
73.4 ps.

A register slice on the route would keep the valid/ready protocol but add its
cycle to each message after the port, where the mailbox latency of the
datasheet, section 7.2, is counted. A waiting message keeps ``mbx_valid`` high
and ``mbx_data`` stable until ``mbx_ready``, except that ``rst_n`` withdraws
it, with ``mbx_valid`` falling asynchronously to ``clk``. An island that runs
on through a reset of the block must accept this.

5.4 Host MMIO and register master
---------------------------------

The AXI4 subordinate takes INCR bursts with ``s_axi_awsize`` and
``s_axi_arsize`` of at most 3 and answers any other with SLVERR. A read that
gets no completion ends with SLVERR after ``CPL_TIMEOUT`` cycles (16,384 after
reset), and values below 16 act as 16. The register master holds
``reg_write``, ``reg_addr`` and ``reg_wdata`` until it samples ``reg_ack``,
and an access takes at most eight ``cfg_clk`` cycles outside resets (the
interface specification, section 6.1).

6 Supply and power
==================

6.1 Supply pins
---------------

The supply pins are the M9 straps of the block's grid, 16 of each net, each
running the height of the core from y 2.151 to 137.439 um. Their positions in
the final DEF of run 026 are given in the following table.

===== ===== ====== ================= =========== ==========
Net   Layer Straps Centres x (um)    Pitch (um)  Width (um)
===== ===== ====== ================= =========== ==========
VDD   M9    16     9.36 to 333.36    21.6        1.6
VSS   M9    16     6.16 to 330.16    21.6        1.6
===== ===== ====== ================= =========== ==========

The chip must feed all 32 straps, because the drop analysis of
section 6.3 took each strap as an ideal source over its whole length.

6.2 Grid and routing over the block
-----------------------------------

The block's grid is built from the straps of the following table, read from
the final DEF of run 026. Pitch is that of each net's straps.

===== ========== ========== ========== ============================================
Layer Direction  Width (um) Pitch (um) Use
===== ========== ========== ========== ============================================
M1    horizontal 0.018      0.54       rails on the rows
M2    horizontal 0.018      0.54       rails on the rows
M5    vertical   0.12       5.4        straps, 0.216 um at 2.16 um over each macro
M6    horizontal 0.288      10.8       straps
M7    vertical   0.544      5.4        straps
M8    horizontal 1.6        10.8       straps, 3.8 um apart
M9    vertical   1.6        21.6       straps and supply pins, 16.8 um free per pitch
===== ========== ========== ========== ============================================

The block's cells and signals use M1 to M7. Its signal routes lie on M2 to
M7, and its pins on M4 to M7. M8 and M9 carry the block's supply only. The
LEF abstract obstructs M1 to M9 and the cuts between them over the whole
outline, so a chip router passes no wire over the block and joins the
supply at the M9 pins. The tracks of M8 and M9 between the block's straps
could carry chip wires, but an abstract that opens them has not been made.
The block's parasitics were extracted with nothing above its own wiring.

``make check-lef-route`` reads the LEF abstract into a chip top with a
margin of 24.96 um on every side, gives each of the 1,773 signal pins one
net to the nearest die edge on the pin's own layer and track, and routes
them with OpenROAD's global and detailed routers on two threads. On run
026's abstract, which is the committed one, every pin had 5 to 8 access
points, and the route left 0 violations and no wire over the block after one
iteration (43,627 um of wire on M4 to M7, 65 s of detailed routing). The
check fails on a copy of the abstract with ``rx_valid`` moved 2 um into the
M4 obstruction (no access point for the pin). Each net is a straight run from the edge, so the check shows that
every pin can be reached from outside the block, not that it can be reached
from every direction or among the chip's own wiring.

6.3 Power and static drop
-------------------------

The power and static drop are given in the following table. They were taken
at the typical corner (0.7 V) on the bench run ``workload`` (600 writes of
256 bytes back to back at every start dword and with both header sizes, a
4 KB read after every 15th write, MMIO reads and writes, and window
messages), simulated on the final netlist for 8,265.5 ns with ``clk`` at 1 ns
and ``cfg_clk`` at 5 ns. The figures are those of run 026's sign-off.

========================== ==============================================================
Figure                     Run 026
========================== ==============================================================
Total power                241.8 mW (1,998.3 nJ over the workload)
Register files             183.8 mW, of which 57.0 mW is the fixed addition per macro
Registers                  21.9 mW
Clock tree                 18.1 mW
Combinational logic        17.9 mW
Leakage                    3.2 mW, within the figures above
Static drop on VDD         1.94% (13.6 mV), worst at the macro of ``u_phdr_q.g_bank[2]``
Static drop on VSS         1.73% (12.1 mV), worst at the macro of ``u_cdata_q.g_bank[1]``
Drop limit                 3% on each rail
========================== ==============================================================

These figures are estimates. The register files have typical views only, and
their power is what those views give (126.8 mW in all) plus the fixed
addition of the sign-off limits (3.0 mW for each 128x64 and 2.0 mW for each
64x64 macro). The activity comes from a simulation without cell delays, so
glitch power is left out. The drop is static, with ideal sources along each
M9 strap and the kit's layer resistances. The chip's own drop up to the straps
adds to it. Current density was written out but not judged.

7 Sign-off checks
=================

7.1 Checks
----------

The checks of run 028's sign-off, the release run, are given in the
following table. The sign-off ended ``SIGNOFF PASS pcie_rp_txn: 31 passed; not applicable: frozen, antenna, levels``.

=========== ==================================================================================
Check       Run 028
=========== ==================================================================================
lock        pass
design      pass, 14 of 14 items
bench       pass, 16 of 16 runs
coverage    pass, 100% of lines and 99.2% of branches
mutants     pass, 96.7% (control 100%)
gatesim     pass, 24 of 24 runs
size        pass, 112,862 cells without buffers and ties
equiv       pass
rtl         pass, 7 of 7 items
structure   pass
crossings   pass, 7 of 7 items
frozen      not applicable, the configuration freezes nothing
placement   pass
macros      pass
grid        pass
routing     pass, 0 router violations, 0 shorts and 0 of 138,471 signal nets open
antenna     not applicable, the kit has no antenna rules
power       pass, 241.8 mW on the workload
ir          pass, VDD 1.94% and VSS 1.73%
drc         pass, the deck's 258 rules and no database shape missing from the GDS
lvs         pass, 0 shorts and 0 of 138,473 nets open
corners     pass
parasitics  pass
slack       pass, setup +19.1 ps at SS, hold +2.6 ps at FF (both modes)
clocks      pass, slew 59.7 ps at TT and port skew 33.4 ps at SS
electrical  pass, 13 of 13 items
sdc         pass
constrained pass
exceptions  pass
rebuilt     pass, the LEF and both Liberty abstracts equal to those committed from run 026's database
levels      not applicable, no macro is a hardened block
goals       pass
faults      pass, all seven faults, the four that need the routed database among them
record      pass, 19 figures within 2% of run 026's record (every one equal)
=========== ==================================================================================

The abstracts committed under ``abstract/`` were written from run 026's
database without the inputs' driving cell (section 4.1), and run 028 built
them again from its own database. Run 026, the sign-off of the same layout
with ``--record`` before the ECO stage's clock repair, wrote the record that
run 028 was compared with. The chip-top route of the LEF abstract (``make
check-lef-route``) passed in run 028 on the LEF that the run built.

7.2 Not run
-----------

The kit has no LVS deck, so LVS traced the metal to the cells' pins without
extracting devices, and the register files were taken as their LEF pins. No
dynamic drop, current density or crosstalk check was run, because the
sign-off tool has none. No timing was run with slow or fast register-file
views, because none exist.

8 Open items and estimates
==========================

8.1 Open items
--------------

The items that are still open are listed in the following table.

=============================== ===========================================================================================
Item                            Status
=============================== ===========================================================================================
Clock slew at TT                59.71 ps against 60 ps on the leaf of ``u_mmio.g_tag[5]``'s tree (run 028), 0.29 ps of margin
Detailed-route memory           peak 47.7 GB in run 028 against the aim of 40 GB, with swap needed
Cell count                      112,862 without buffers and ties, 2.3 times the estimate of 50,000 (run 028)
Mutants                         one survivor, the reset pulse mutant, 96.7% with control 100% (run 028)
Routing over the block          the LEF abstract obstructs M8 and M9, so no chip wire passes over the block
=============================== ===========================================================================================

8.2 Estimates
-------------

The figures that rest on estimates are listed in the following table.

=============================== =================================================================================================
Figure                          Basis
=============================== =================================================================================================
Power, static drop              typical register-file views plus a fixed addition per macro, zero-delay activity of one bench run
Timing of the register files    typical view only, derated by 10% at all corners in place of 5%
Slow and fast corners           one set of RC rules for both (194.6 pF of wire capacitance at each in run 026)
Repeater spacing of the buses   BUFx4 Liberty fit and layer RC (the bus plan, section 2)
=============================== =================================================================================================
