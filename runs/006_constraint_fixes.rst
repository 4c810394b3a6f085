Run 006: the full RTL with the reset and scan_en constraint fixes
=================================================================

1 Purpose
---------

Run 006 takes commit ``4fdf1b9`` through the flow: the RTL with the MMIO lane
mask and the port payloads held at 0 while idle, and the SDC with the reset
pins timed from the clock edge in ``func`` and ``scan_en`` given a setup
multicycle of one shift period in the flow. It checks the two constraint
faults of run 005's tree.

2 Synthesis and placement
-------------------------

The flow ran on 6 threads. Its figures are given in the following table.

=============================== ===============================
Item                            Figure
=============================== ===============================
Cells after synthesis           120,620 (9,186 buffers and ties)
Area after synthesis            23,025 um2 with the macros
Scan flops                      26,959 in 8 chains
Utilization after placement     56%
Worst setup slack               +7.2 ps (WNS 0, TNS 0)
Hold misses (ideal clocks)      53
Floorplan check                 pass
=============================== ===============================

The CI run of ``.ci/run`` on a fresh clone of commit ``1971250`` (the same
RTL, the earlier SDC, 8 threads) placed with +11.5 ps and passed in 2,448 s.

3 Clock tree
------------

The tree was built with the same settings as in run 005. The repair that the
flow's hook runs after reading the SDC again found 672 setup endpoints
violating, against 3,045 in run 005, and closed them::

   final |       2 |     167 |       22 |      3 |     2 |    +0.0% |    0.878 |   -18835.5 |        0.0 |      0 | u_phdr_q.g_head\[3\].u_clock_gate.u_icg/ENA

The worst setup slack after the tree is therefore +0.9 ps at the slow corner,
with placement parasitics, and the two constraint faults of run 005 are gone.
(The flow's own report of the stage, ``4_cts_final.rpt``, still shows the
slack from before the hook.) The worst paths before repair ended on the
enables of the clock gates of ``tx_build``'s buffer slots, whose clock pins sit
higher in the tree than the registers that drive them.

Hold is the open class. The repair found 17,892 endpoints and inserted 15,184
hold buffers (5.8% of area), and left -99.0 ps::

   final |       0 |   15184 |            0 |    +5.8% | -99.013 | -49146.727 | u_axi_write_port.aw_ready$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The misses sit on scan-in pins. The chains are stitched by location, so a
chain steps between registers behind different clock gates and between gated
and free branches, whose arrivals differ by up to about 150 ps. The next pass
stitches each chain in the order of the tree's branches, and hangs the
macros' clock pins on the register tree as the closing notes of the sign-off
tool describe.

4 Decision
----------

The constraint fixes hold. Scan stitching by clock branch and the macro clock
pins come next; the run was stopped after the tree.
