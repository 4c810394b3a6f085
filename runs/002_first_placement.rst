Run 002: first placement on the sized core
==========================================

1 Purpose
---------

The first placement of the whole block, with scan flops swapped in and eight
chains stitched, judges the floorplan and the RTL's pipeline against the
1.0 GHz clock at the slow corner before any clock tree is built.

2 Set-up
--------

Commit ``cde0895`` with ``TRACKER_ENTRIES`` at 32 (the synthesis of run 001),
on 8 threads. The core was sized from run 001 at 50% starting utilization and
about 2.5:1, as the datasheet's outline rule asks: 25,801 um2 of cells and
macros give a core of 359.1 x 143.64 um (51,581 um2, 532 rows of 6,650
sites). The flow reported the figures of the following table.

=============================== ===============================
Item                            Figure
=============================== ===============================
Utilization at floorplan        50.3%
Scan flops swapped              26,609 (SDFHx1)
Chains                          8, of 3,326 or 3,327 flops, one lockup latch
Global placement                694 s, timing-driven, density 0.55
Utilization after placement     54.5%
Instances after placement       156,659
Hold misses (ideal clocks)      48, repaired after the clock tree
Run time through placement      24 min 27 s
=============================== ===============================

3 Timing
--------

The flow's report after detailed placement gave, at the slow corner with
placement parasitics, ideal clocks, 5% derates and 30 ps of uncertainty::

   detailed place report_tns
   tns max -4161.07
   detailed place report_wns
   wns max -54.77

The 54.8 ps paths all start at ``scan_mode`` and end at the reset of
registers, through the reset synchronizer's bypass. ``scan_mode`` is held at
0 in ``func`` and at 1 in ``shift``, so these paths never switch at speed.
The flow's own SDC left it free, with ``scan_en``. With ``scan_mode`` held at
0, a timing session on the same database gave::

   worst slack max -41.64
   tns max -947.12
   FAILING 75

The 75 failing endpoints fall in the groups of the following table.

=============================================== ======== ==========
Start and end                                   Paths    Worst ps
=============================================== ======== ==========
``tx_build`` buffer read index to ``tx_data``   54       -41.6
``mmio`` to ``mmio``                            19
``rx_parse`` to ``rx_parse``                    1
``rst_n`` to ``mbx_valid``                      1        -17.0
=============================================== ======== ==========

The worst path runs from the read index of ``tx_build``'s beat buffer through
a 16-to-1 multiplexer, the ECRC insertion and the EP bit into ``tx_data``,
with a fanout of 61 on the index and a BUFx24 over the distance between the
buffer and the west port registers.

4 Decision
----------

The placed worst slack of -41.6 ps is inside the bound of about -50 ps. The
flow's SDC now holds ``scan_mode`` at 0, with its reason. The ``tx_build``
read path and the ``mmio`` paths are taken up in the RTL.

The early sign-off run on this database (``signoff run --early``) passed
lock, placement (taps), exceptions, constrained and sdc. The floorplan check
passed: 54.5% utilization, every macro in its row and orientation, pins on
their edges and layers, and eight complete scan chains.
