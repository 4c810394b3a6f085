Run 003: clock gates and the send stage
=======================================

1 Purpose
---------

Run 003 places the RTL with its clock gates, the send stage in ``tx_build``
and ``TRACKER_ENTRIES`` at 16, on a core sized again at 50% from this
synthesis, to see whether the changes of run 002's diagnosis close the
placed timing.

2 Changes since run 002
-----------------------

The changes are those of commit ``919388f``, with ``TRACKER_ENTRIES`` set
to 16 through the flow's top-level parameters:

- 118 ``clock_gate`` instances on the wide register banks take the load
  enables off about 15,000 flops, so synthesis no longer builds a
  multiplexer in front of each.
- ``tx_build`` has a send stage between its buffer's 16-to-1 read
  multiplexer and the transmit port registers.
- The mailbox release has no station (DR-10's case measured 8 cycles with
  it).
- The flow's SDC holds ``scan_mode`` at 0.

The synthesis shrank from 151,577 to 119,422 cells and from 25,760 to
22,876 um2, so the core was sized again at 50% starting utilization: 338.202
x 135.27 um (45,749 um2, 501 rows of 6,263 sites).

3 Results
---------

The flow reported the figures of the following table after detailed
placement, at the slow corner with placement parasitics and ideal clocks.

=============================== ===============================
Item                            Figure
=============================== ===============================
Cells after synthesis           119,422
Utilization at floorplan        50.3%
Utilization after placement     55%
Scan flops                      26,771 in 8 chains of 3,346 or 3,347
Worst setup slack               +15.8 ps (WNS 0, TNS 0)
Hold misses (ideal clocks)      63, repaired after the clock tree
Run time through placement      23 min 4 s on 8 threads
=============================== ===============================

4 Decision
----------

Placed timing is met at the slow corner with OCV and uncertainty, so the RTL
and the floorplan go on to the clock tree. The outline of this run is the
one that RTL freeze will fix unless a later synthesis moves the area.
