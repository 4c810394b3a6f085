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

3 Clock tree and routing
------------------------

Started on 8 threads from this placement; its figures are not yet recorded.
