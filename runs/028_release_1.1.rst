Run 028: release 1.1, the release run
=====================================

1 Purpose
---------

Run 028 is the release run of 1.1: ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--release`` in a clean checkout with an empty ``build/``,
against run 026's record.

The checkout was cloned at commit 93615ab at 03:21, and ``make route
NUM_CORES=14`` built every stage through detailed routing in it. When that
ended at 07:22, the checkout was brought to commit 0f5a0c0 and ``make signoff
NUM_CORES=14 SIGNOFF_FLAGS=--release`` was started. No input of the stages
through detailed routing differs between the two commits, so the second
command kept them by their keys and built the final stage with the ECO
stage of commit 6df7123. Beside the stages up to global route the machine
ran run 027's final stage, timing checks and hand-off views and two short
OpenSTA sessions (until 04:35), beside detailed routing a layout picture of
two minutes, and beside the sign-off one OpenSTA session of three minutes
on two threads.

2 Flow stages
-------------

The stage times of the flow's logs are given in the following table, beside
those of run 026 on the same machine.

============================= =========== =========== ============
Stage                         Time        Peak memory Run 026 time
============================= =========== =========== ============
Synthesis                     3 min 30 s  0.7 GB      2 min 22 s
Floorplan with scan swap      3 min 5 s   1.5 GB      2 min 39 s
Placement and stitch          22 min 6 s  3.6 GB      18 min 3 s
Clock tree and its repair     11 min 49 s 3.2 GB      9 min 18 s
Global route and repair       30 min 7 s  4.9 GB      23 min 18 s
Detailed route                2 h 47 min  47.7 GB     2 h 7 min
Fill and final report, ECO    16 min 4 s  5.0 GB      14 min 51 s
============================= =========== =========== ============

Detailed routing gave the same violations after each iteration as run 026
(46,683, 4,766, 2,766, 65, 24, 12, 12 and 0). The step took 2 h 47 min
against run 026's 2 h 7 min, with each of the first three iterations 30% to
40% slower (36 min 53 s, 55 min 58 s and 37 min 20 s against 28 min 20 s,
39 min 54 s and 28 min 28 s). The router's peak was 47.7 GB, and the
machine had at most 48.3 GB of memory and 5.4 GB of swap in use (``free``,
read every minute over the whole session).

3 Database
----------

The ECO stage made the same swaps as in run 027 (one clock leaf driver and
102 cells). The final DEF and netlist are byte for byte those of run 027, the
SPEF differs only in its date line, and the GDS only in the dates of its 221
library and structure records (a record-by-record comparison of the two
files). The two ``6_final.odb`` files are of equal size and differ in 416
bytes, which the DEF does not show. The views that ``make handoff`` built
(744 seconds) hold a LEF equal word for word to the committed abstract, and
the chip-top route of that LEF passed (``make check-lef-route``, 79
seconds).

The port slacks of the integration notes (section 4.2), read again with the
same OpenSTA session on run 028's database and its sign-off SS parasitics,
moved by at most 0.003 ps, and the mean ``clk`` insertion delay at SS by
0.002 ps.

4 Sign-off
----------

``signoff run --release`` took 5,277 seconds on 14 cores (run 026's
without the release bars took 4,039) and ended::

   SIGNOFF PASS pcie_rp_txn: 31 passed; not applicable: frozen, antenna, levels

The release bars added the four faults that need the routed database, so
``faults`` planted all seven (1,503 seconds, most of it the scan shift
simulation's two builds), and ``record`` found the 19 figures of run 026's
record equal. ``rebuilt`` found the LEF and both Liberty views equal to
those committed from run 026's database, and the pending list was empty.
The slacks are given in the following table (ps), beside run 026's.

====== ====== ======= ======= ====== ======
Mode   Corner Setup   Run 026 Hold   Run 026
====== ====== ======= ======= ====== ======
func   SS     +19.1   +19.1   +25.4  +25.4
func   TT     +121.7  +124.1  +12.8  +10.4
func   FF     +164.7  +164.9  +2.6   +2.6
shift  SS     +4,555  +4,555  +25.4  +25.4
shift  TT     +4,672  +4,672  +12.8  +10.4
shift  FF     +4,738  +4,738  +2.6   +2.6
====== ====== ======= ======= ====== ======

``clocks`` passed with a clock-pin slew of 59.712 ps at TT (limit 60 ps,
``u_mmio.g_tag[5].tag_result[6]``, 0 of 27,317 pins over) and port skew of
``clk`` of 33.4 ps at SS, 27.1 ps at TT and 24.8 ps at FF (limit 50 ps).
The other figures equal run 026's: 122,091 cells after synthesis (112,862
without buffers and ties), 138,544 placed, 60.0% utilization, 1,123,277 um
of wire, 0 router violations, 0 of 138,471 signal nets open, ``drc`` 0
violations of the deck's 258 rules, ``lvs`` 0 shorts and 0 of 138,473 nets
open, power 241.8 mW on the workload (183.8 mW in the register files, an
estimate), static drop 1.94% on VDD and 1.73% on VSS, 13 exceptions on 292
endpoints, bench 16 of 16, gate-level runs 24 of 24, coverage 100% of lines
and 99.2% of branches, mutants 96.7% (control 100%), with the known
survivor in the logic of ``u_tx_build.cdata_beat_freed``.

5 Own scripts
-------------

The own scripts passed on the final database in 13 minutes: the four-state
simulation (35 ports over 400 cycles), the SLVT share (4.6% of 138,544
cells, limit 35%), the clock report at both corners (the 46 macro clock
pins receive ``clk`` 433.8 to 464.5 ps after the pin at SS), the bus
figures, whose tables equal those of ``doc/bus_routed.rst`` apart from the
paths in their header, and the scan shift simulation (8 chains, 27,315
flops, 6,862 cycles). The whole run took 6 hours 12 minutes: 4 h 1 min for
``make route`` and 2 h 11 min for ``make signoff`` (views 744 s, chip-top
route 79 s, sign-off 5,277 s, own scripts 761 s).

6 Not checked
-------------

The sign-off's notes say what its checks left out, as in run 026: the
register files are black boxes with typical views only, so their timing,
power and drop are estimates and DRC and LVS take them as their LEF pins;
the deck ran on 98 of the die's 490 windows; LVS traced metal to the
cells' pins without extracting devices; the ``rtl`` comparison rests on
20,000 random cycles for 4,240 of its 86,429 compare points and holds
``scan_en`` and ``scan_mode`` at 0. No check at TT holds the clock tree
beyond the ECO stage's repair, whose margin is 0.29 ps.
