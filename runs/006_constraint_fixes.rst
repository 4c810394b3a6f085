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
