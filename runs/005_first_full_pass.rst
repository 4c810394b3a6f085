Run 005: placement of the corrected RTL, and on to the clock tree
=================================================================

1 Purpose
---------

Run 005 places the RTL after the ECRC lane fix of ``tx_build`` (commit
``b31baa9``), which changed the synthesized logic of the transmit path, and
then takes the block on through the clock tree and routing as the first full
pass.

2 Placement
-----------

The flow ran through detailed placement on 4 threads in 32 min 33 s. The CI
run of ``.ci/run`` on a fresh clone of commit ``becce16`` (same RTL, 8
threads) gave the same figures, as the following table shows.

=============================== ===============================
Item                            Figure
=============================== ===============================
Utilization after placement     55%
Worst setup slack               +9.23 ps (WNS 0, TNS 0)
Hold misses (ideal clocks)      62
Floorplan check                 pass, eight chains
Early sign-off                  lock, placement, exceptions, constrained and sdc pass
=============================== ===============================

The slack fell from +15.8 ps (run 003) with the changed transmit logic.

3 Clock tree
------------

The tree was built on 8 threads with the clock wires estimated on M5 and
BUFx12, BUFx8 and BUFx4 (LVT) buffers; the builder added 101 delay buffers
to balance ``clk``. The flow's report after the tree and its repair gave::

   cts final report_tns
   tns max -113840.07
   cts final report_wns
   wns max -358.79
   hold violation count 39317

A timing session on ``4_cts.odb`` with the SDC read again after the tree
(as the flow's hook does) gave a worst setup slack of -362.4 ps and a worst
hold slack of -82.7 ps, after 20,418 hold buffers. Its worst paths show two
faults of the constraints, not of the design:

- ``at_mean_arrival`` takes as reference a register behind a clock gate at
  487 ps of insertion delay, the mean of a tree in which half the flops sit
  behind the 118 gates. The reset pin ``rst_n`` has an input delay against
  that reference although it is asynchronous and bounded by
  ``set_max_delay``, so its path through the AND that forces ``mbx_valid``
  low starts 487 ps late: 712 ps against 350. The reset needs a plain input
  delay, or none.
- The flow's SDC leaves ``scan_en`` free, so its path to the 118 clock gates'
  test enables (94 ps of setup) is timed at 1 GHz with a 300 ps input delay
  and the same reference: -113 ps. ``scan_en`` switches only in ``shift``,
  at 10 ns, and holds 0 in ``func``; the flow must time its setup at the
  shift period while keeping its hold check.

The insertion delay itself, about 490 ps against the plan's 300 ps, comes
from the clock gates' extra levels and is a cause to take up in the next
pass, with the macros' clock pins.

4 Global route
--------------

Global routing found no overflow on any layer, with 27.9% of the routing
resources used (M2 47.5%, M3 36.8%, M4 37.8%, M5 8.5%, M6 27.8%, M7 0.6%)
and 1,254,200 um of wire. The track budget of the bus plan (DR-12) holds.
The flow's repair after global routing works on the same port paths.

5 Decision
----------

The constraint faults above go into the next pass. Detailed routing, GDS
and the sign-off run of this pass are not recorded here.
