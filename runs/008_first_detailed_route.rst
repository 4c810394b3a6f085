Run 008: first detailed route of the full block
===============================================

1 Purpose
---------

Run 008 is ``make signoff NUM_CORES=8`` in a clean checkout of commit
``3ae9fcd``, with an empty ``build/``, the run that the first full pass asks
for. The flow inputs are those of run 007, which was stopped during repair at
global route.

2 Result up to global route
---------------------------

Every stage up to the tree gave the figures of run 007 to the last digit
(2,092 hold buffers, +0.444 ps of setup and +10.003 ps of hold after the
tree's repair, 26,467 um2), as runs at a fixed thread count should. The
global route stage then repaired timing on global-route parasitics::

   final |       0 |      85 |       14 |      1 |     2 |    +0.0% |    0.164 |   -18445.1 |        0.0 |      0 | u_tx_build.g_buffer\[4\].slot_data\[103\]$_
   final |       0 |     786 |            0 |    +0.2% |  10.001 |   0.000 | u_order_point.g_header[1].slot_entry[53]$_DFF_P_/SI

The hold misses before that repair were at the register files' write data
pins (-23.1 ps at ``u_nphdr_q.g_bank[1]``, most in ``u_pdata_q``), which the
global route puts further from their drivers than placement estimated.

The stage times on 8 threads are given in the following table.

=========================== =========== ==============
Stage                       Time        Peak memory
=========================== =========== ==============
Synthesis (Yosys)           2 min 45 s  0.7 GB
Floorplan with scan swap    2 min 56 s  1.5 GB
Global placement and stitch 10 min 2 s  2.5 GB
Resize and detailed place   8 min 51 s  3.6 GB
Clock tree and its repair   12 min 46 s 3.2 GB
Global route and repair     22 min 0 s  4.8 GB
Detailed route, iteration 0 54 min 29 s 45.1 GB
=========================== =========== ==============

============================== ================================
Item                           Figure
============================== ================================
Global route overflow          0 on every layer, 30.8% of resources
Worst setup slack              +0.2 ps (slow corner, global-route parasitics)
Worst hold slack               +10.0 ps (fast corner, global-route parasitics)
Hold buffers added at route    786
Area after global route        27,175 um2, utilization 59%
============================== ================================

3 Detailed route
----------------

Iteration 0 of detailed routing ended with 81,837 violations, spread over
M2 to M5::

   [INFO DRT-0199]   Number of violations = 81837.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   1157      0   1105      0    111      0     40      0
   EOL                  0      0   2403      0    735      0    438      0    113      0     24      0     11
   Metal Spacing      113      0   1459      0   4722      0   5510      0   2325      0    280      0     69
   NS Metal             0      0      1      0      0      0     24      0      0      0      4      0      4
   Recheck             48      0   9470      0   5684      0   1463      0    271      0     86      0      9
   Rect Only            0      0   1320      0   1148      0   5164      0   5025      0    202      0     20
   Short                0      1   5859    331   2048     71   2143    110    836     23    181      9     27
   eolKeepOut           0      0  13232      0   2624      0   2870      0    756      0    122      0     36

Iteration 1 reached 20% after 10.5 minutes with 44.5 GB in use, and the
machine has 47 GB. The run could not finish routing, the GDS and sign-off
within the working day, and an out-of-memory stop would have lost the stage,
so it was stopped at 18:36 after 2 hours 16 minutes.

4 Diagnosis and next step
-------------------------

The block has 136,288 placed cells at 59% utilization, with M2 at 48% and M3
at 43% of their global-route resources. Iteration 0 took 7 hours of CPU time,
and the violations are of every kind on every lower layer, not at a few hot
spots. Neither the cause nor a fix was tested in this run. The candidates
are the cell density in the band between the macro rows, the trunk rule of
twice the width and spacing (753 nets, against the Rect Only and spacing
counts on M4 and M5), and the global route's layer adjustments, which left
no overflow while detailed routing found the lower layers full.

The next run (009) keeps the databases of this run up to global route,
stops detailed routing after iteration 0 and carries the dirty routed
database through fill, the GDS, ``signoff run`` and the own scripts, so that
every class of violation is counted.
