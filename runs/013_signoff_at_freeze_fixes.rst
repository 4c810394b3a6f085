Run 013: make signoff with the fixes after run 010
==================================================

1 Purpose
---------

Run 013 is ``make signoff NUM_CORES=8`` in a fresh clone of commit
``521e54b`` with an empty ``build/``, in a folder beside the project's other
checkouts. It is the first whole run with every fix made after run 010 (the
RTL for the ``rtl`` items, the reset and port enable changes, the grid over
the register files, a leaf buffer for each macro, the slew margin, flops moved
off trunk nets and the ``scan_en`` bound of the flow's SDC; run 012's record
lists them). Detailed routing stops after iteration 0
(``ROUTE_END_ITERATION``), as in runs 009 and 010.

The run took 3 hours 9 minutes, without a stop. The stage times are given in
the following table.

============================= =========== ===========
Stage                         Time        Peak memory
============================= =========== ===========
Synthesis                     3 min 32 s  1.0 GB
Floorplan with scan swap      3 min 2 s   1.5 GB
Placement and stitch          19 min 5 s  3.7 GB
Clock tree and its repair     9 min 38 s  3.1 GB
Global route and repair       22 min 49 s 4.8 GB
Detailed route, iteration 0   54 min 35 s 45.7 GB
Fill, GDS and final report    11 min 30 s 5.2 GB
``signoff run``               51 min      \-
Own scripts                   11 min      \-
============================= =========== ===========

2 Verdict
---------

The run ended ``SIGNOFF FAIL``::

   SIGNOFF FAIL pcie_rp_txn (not signed off): 18 passed; failed: gatesim, rtl, crossings, ir,
   slack, record; open: routing, drc, lvs, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

Lock, design, bench, coverage (100% of lines, 99.2% of branches), mutants
(93.3%, control 95.0%), size (119,726 cells, 110,720 without buffers and
ties), equiv, structure, placement, grid, macros, parasitics, power (240 mW
on the workload), corners, sdc, constrained, exceptions and goals passed.

- ``crossings`` and ``ir`` failed only on their pending rows, which now
  cover nothing: reset/rst_n passes, and the static drop is 1.94% on VDD
  (13.6 mV at ``u_phdr_q.g_bank[2]``) and 1.73% on VSS, within 3% (run 010:
  6.92% and 5.53%). The rows are removed.
- ``rtl``: the ``registers`` and ``macros`` items pass, and their rows are
  removed. The random runs found 17 macro inputs that differ from the RTL in
  cycle 0, ``wdata_in`` bits 0, 3, 7, 15, 31 and 12 more of
  ``u_ohdr_q.g_bank[1]``, the check bits of the outbound header queue's
  second word; 4,398 of 85,276 compare points rest on the random runs. The
  synthesized netlist keeps no register for ``u_cpl_build.ohdr_write_data``
  bits 103 to 106, 111 and 113, in the second word's copy of the control
  bits, which synthesis removed as constant or merged with equal bits (and
  none for bits 46 to 53, 55, 56 and 162 to 170), while the RTL's registers start at random values in cycle 0.
  That is the likely cause; it was read off the netlist and not confirmed
  by a run.
- ``gatesim`` failed all 24 runs, each from the all-ones start only:
  ``reg_ack on edge 1 after cfg_rst_n was released``. The bench's power-up
  reset held ``cfg_rst_n`` low for 8 ``clk`` cycles, which is one or two
  ``cfg_clk`` edges depending on the phase, against the interface
  specification's section 7 (at least two rising edges of its clock). Since
  ``20db2dc`` the domain's reset is the synchronizer's second stage alone,
  which with one edge stays at its start value; run 010, with the pin ANDed
  in, passed. The bench now holds the pin across two more ``cfg_clk`` edges
  (section 7 below).
- ``record``: setup slack, wire length and excepted endpoints moved from run
  009's record by more than 2%.

3 Timing
--------

Worst slack in each mode and corner, with extracted parasitics and 5% OCV,
is given in the following table (ps).

====== ====== ======= ====== ==========================================
Mode   Corner Setup   Hold   Fails
====== ====== ======= ====== ==========================================
func   SS     -11.0   -6.9   setup 8 endpoints, TNS -0.041 ns; hold 2
func   TT     +73.7   -0.07  hold 1
func   FF     +114.6  -1.0   hold 1
shift  SS     +3,142  -6.9   hold 2
shift  TT     +3,371  -0.07  hold 1
shift  FF     +3,498  -1.0   hold 1
====== ====== ======= ====== ==========================================

The worst setup path is the class of run 010, inside ``rx_parse`` from the
first stage's data through a fanout of 33 and 19 and a header compare into
``hold_body``::

   0.3902 ^ u_rx_parse.stage1_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.4656 v u_rx_parse.stage1_data[5]$_DFF_P_/QN
   0.5609 v place20047/Y (BUFx6f_ASAP7_75t_L)          fanout 33
   0.6825 v place20045/Y (BUFx3_ASAP7_75t_L)           fanout 19
   1.0222 ^ _137097_/Y (AND4x1_ASAP7_75t_SL)
   1.1546 ^ _137290_/Y (INVx1_ASAP7_75t_SL)            fanout 2, 135 ps slew
   1.2950 ^ u_rx_parse.hold_body[5]$_DFF_P_/D
   -0.0110   slack (VIOLATED)

The flow's figures were +0.1 ps after repair at global route and -11.0 ps in
its own final report (run 010: +0.3 and -39.7). Every hold miss is on the
path from ``scan_in[2]`` through its port buffer to the chain's first flop,
``u_tx_build.g_buffer[2].slot_data[195]`` (SI), whose clock arrives at
398 ps at SS, 65 ps after the reference register that the port's input
delay counts from; the path has only the port buffer (BUFx2, 44 ps) and 28
ps of wire. Port skew is met at every corner (39.5 ps at SS
against 50). The clock slew limit of 60 ps at TT is broken on 24 of 26,899
pins (run 010: 62), worst 87.8 ps at ``u_mmio.g_tag[14].tag_result[26]``.
All 24 are ``tag_result`` flops of ``mmio``'s tags 4 to 7 and 14, each on a
leaf net of its tag's gated tree (a BUFx8 driving 6 to 8 flops) whose buffer
stands about 50 um from the flops: for tag 14 the buffer is at (283.7,
105.8) um and the flop at (252.1, 126.1) um, read from the final database.
No flop stood on a trunk net after the tree (the tree hook
moved none). Signal slew breaks 320 ps on 15 pins at SS and FF and 7 at TT
(run 010: 135 at SS), worst 381.4 ps at ``_145566_/A``. They lie on two
nets: ``_069046_``, an INVx1 at (83.9, 136.4) um driving four pins about
110 um away, and ``net20697``, a BUFx10 repair buffer with 79 loads (up to
324 ps); why repair left them was not traced.

The tree's repair inserted 6,772 hold buffers (run 012: 3,313) for 5,261
endpoints, worst -59.0 ps at ``u_axi_write_port.b_response[0]`` before
repair; global route's repair added 920. The cause of the doubling is not
traced.

4 Layout
--------

Global routing had no overflow (30.63% of resources), as its final
congestion report gives::

   Layer   Resource   Demand   Usage (%)   Total overflow
   M2        996108   473072      47.49%                0
   M3       1440558   608114      42.21%                0
   M4       1113766   418438      37.57%                0
   M5       1111957   147288      13.25%                0
   M6        828434   232790      28.10%                0
   M7        694278    14540       2.09%                0

M2 carries the highest share of demand and, after detailed routing, most of
the violations. Detailed routing's
iteration 0 ended with 50,507 violations (run 010: 53,470), most on M2
(eolKeepOut 11,754, Recheck 8,859, shorts 5,122), and ``signoff`` counted
31,267 router violations and 5,960 shorts on the final database (run 010:
32,828 and 6,136). The kit's deck, on 98 of the die's 490 windows, found 679
markers in 17 rules that stock blocks do not break (run 010: 570 in 14),
largest ``M4.S.2`` (182), ``M4.AUX.3`` (152), ``M4.S.1`` (108) and
``V4.S.1-2-3`` (108), and 94,739 more in 18 rules that stock blocks break
too. LVS traced 2,708 shorts, all from the unfinished route. The kit has no
antenna rules (N/A), and the flow's ``check_antennas`` found none. Core
utilization after routing is 58.8%, with 133,679 placed cells.

On the flow's stock ``gcd`` design (2 threads), ``detailed_route`` on a
database routed to iteration 0, with or without an incremental global route
before it, ran track assignment over every net and iteration 0 again from
the start: 49 violations after it, against 63 from the global route, in half
the time. A later stage therefore does not continue the route from where
iteration 0 left it; whether it saves time at the block's size was not
measured.

Detailed routing of run 013's global-routed database was run again outside
the flow (``detailed_route -droute_end_iter 0`` in ``openroad``, output not
kept) on 14 threads to see how time and memory follow the thread count. The
following table gives both runs.

======================== ================= =================
Figure                   8 threads (flow)  14 threads
======================== ================= =================
Pin access               5 min 16 s        3 min 8 s
Iteration 0              47 min 20 s       27 min 46 s
Memory at 10%, 20%, 80%  15.6, 26.9, 42.0  15.2, 26.7, 43.1
of iteration 0 (GB)
Peak, router's own (GB)  44.6              45.6
Violations after it      50,507            50,507
======================== ================= =================

The memory does not follow the thread count, and the violation counts at
every step were the same, so the route can run on 14 threads in 59% of the
time; only a whole flow run at 14 threads would show whether it
repeats exactly.

5 Own scripts
-------------

===================== ======================================================
Script                Result
===================== ======================================================
Four-state simulation pass, 35 control outputs over 400 cycles
SLVT share            pass, 9.1% of 133,679 cells (limit 35%)
Clock report          58.8% utilization; clk insertion at SS 347.4 to
                      404.4 ps at port registers (skew 56.9 ps at capture,
                      57.9 ps at launch), 398.2 to 437.4 ps at the 46 macro
                      clock pins; at FF 207.4 to 247.5 ps and 233.5 to
                      266.3 ps
Bus figures           15 buses over a third of the core width, all met;
                      worst ``u_cdata_q`` to ``u_tx_build`` at +2.4 ps
                      (2,753 nets, 18,928 um routed)
Scan shift simulation pass: 8 chains, 26,897 flops, 6,758 shift cycles
                      (Verilator, 411 s)
===================== ======================================================

The clock report's skew is the spread of late arrivals over all port
registers of ``clk``; ``signoff``'s port skew (39.5 ps) is the largest
distance from their mean, with its own pessimism removal.

6 What followed
---------------

- The bench's power-up reset holds ``cfg_rst_n`` across two more
  ``cfg_clk`` edges and releases it 0.4 of a period after an edge. With that
  bench, ``signoff run --only bench,gatesim`` on run 013's synthesized and
  final netlists passed: bench 16 of 16, gatesim 24 of 24 (commit
  ``561d4e2``).
- ``signoff run --only slack,routing,exceptions --record`` on run 013's
  database renewed four figures of ``runs/signoff.csv``: setup slack -48.1
  to -11.0 ps, hold slack -9.4 to -6.9 ps, wire length 1.115e6 to 1.088e6
  um, and excepted endpoints 12,270 to 4,568. The last fell with the reset
  change of ``20db2dc``, after which the reset pins reach only their
  synchronizers and the port enables; that reading of the cause was not
  checked path by path.
- Open for the next run: detailed routing to convergence (one call, about
  45 GB), the ``rx_parse`` setup path and the ``scan_in[2]`` hold path by
  the ECO stage on the routed database, the 17 ``rtl`` random differences,
  the clock slew on 24 pins, and the hold buffers of the tree's repair.
