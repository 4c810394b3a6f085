Run 007: scan chains by clock branch, macro clocks on the register tree
=======================================================================

1 Purpose
---------

Run 007 is ``make signoff NUM_CORES=8`` in a clean checkout of commit
``5ce6f8f``, with an empty ``build/``. It changes three things against run
006:

- The scan stitch keeps the registers behind each clock gate together in the
  sweep, so that a chain steps between clock nets only where it enters or
  leaves a gate's group.
- The register files' clock pins (``wclk`` and ``rclk``) leave the clock net
  before the tree is built, so the tree builder makes no macro tree for
  them, and join the nearest leaf net of the register tree that no clock gate
  drives after it.
- The trunks, the tree's nets that drive only tree buffers and clock gates,
  get a non-default rule of twice the width and spacing on M2 to M7.

2 The stitch on run 006's placement
-----------------------------------

The stitch script was run by hand on run 006's globally placed database,
with that run's chains cut and its lockup latch removed. The count of steps
between clock nets along the chains was added to the script for this run, and
the same count was appended to a copy of the earlier script::

   scan stitch: 26959 scan flops, 8 chains
     clk           26870 flops
     cfg_clk          89 flops
   scan stitch: 119 clock nets in clk, 635 steps between them

The earlier script gave 14,975 steps on the same database. Each step is a
hold check from one branch of the tree to another with no logic between the
flops, which is where run 006's hold repair ended at -99 ps.

3 The macro clock pins on run 006's tree
----------------------------------------

The macro part of ``post_cts.tcl`` was run by hand on run 006's tree, with
the macro clock pins cut from their macro tree first. The first version took
any leaf that reached a clock port, and put two macros on ``cfg_clk`` leaves;
the script now takes only leaves that reach ``clk``, and ``pre_cts.tcl``
stops if a macro clock pin is on any other net. With that fix all 46 pins
went to 988 free leaf nets of ``clk``, 3.7 to 27.0 um from the leaf buffer,
and the trunk rule went on 774 nets.

4 Result
--------

In the run the stitch printed the same figures (635 steps between the 119
clock nets of ``clk``). Placement ended with a worst setup slack of +4.1 ps
and TNS 0 (slow corner, placement parasitics, ideal clocks).

The tree stage, with its hook, took 12 minutes on 8 threads. The hook put
the 46 macro clock pins on 985 free leaf nets and the trunk rule on 753
nets. Before repair, ``report_clock_skew`` gave 283 ps of setup skew for
``clk``, from a register at 505 ps of latency to the clock pin of a clock
gate at 253 ps; the gates' clock pins sit high in the tree. Repair then
closed both checks::

   final |       2 |      71 |        8 |      2 |     0 |    +0.0% |    0.444 |   -18478.5 |        0.0 |      0 | u_mmio.u_port.u_r.main_data\[62\]$_DFFE_PP_/D
   final |       0 |    2092 |            0 |    +2.4% |  10.003 |   0.000 | u_axi_read_port.address_skid[62]$_DFFE_PP_/D

=============================== ===============================
Item                            Figure
=============================== ===============================
Worst setup slack after repair  +0.4 ps (slow corner, placement parasitics)
Worst hold slack after repair   +10.0 ps (the 10 ps margin met)
Hold buffers                    2,092 (run 006: 15,184, -99 ps)
Cells after the tree            132,829 (23 of them macros)
Area after the tree             26,467 um2, utilization 57.9%
Global route overflow           0 on every layer, 30.8% of resources
=============================== ===============================

Global routing took 78 s and used 48.4% of M2, 43.2% of M3, 36.9% of M4,
14.3% of M5, 29.2% of M6 and 2.6% of M7. The run was then repairing timing
on global-route parasitics; it was stopped there, so detailed routing, the
GDS, ``signoff run`` and the own scripts on the final database were not
reached.

5 Decision
----------

Stitching by clock branch removes the hold class of run 006: the tree closes
with the hold margin met and a seventh of the hold buffers. The next run is
the same ``make signoff`` to the end, from a clean checkout.
