Run 026: release 1.1's layout, routed and signed off with the record
====================================================================

1 Purpose
---------

Run 026 lays out release 1.1 (RTL of commit f11fdf5) from an empty
``build/`` on a new machine, routes it, builds its hand-off views and runs
the whole sign-off with ``--record``. The machine of runs 022 to 025 and
its ``build/`` were gone, so every stage started from synthesis.

The run is two commands in the development checkout: ``make grt
NUM_CORES=14``, started at 20:22 at commit 933f5f5 with the ``grt`` target
of commit 2a07b4b, and, when it ended at 21:19, ``make signoff
NUM_CORES=14 SIGNOFF_FLAGS=--record HANDOFF_RUN='run 026'`` at commit
03bec4c, which kept every stage through global route by its key. No stage
input differs between these commits and f11fdf5. Nothing else ran on the
machine beside the flow apart from the layout picture, drawn during the
views.

2 Flow stages
-------------

The stage times of the flow's logs are given in the following table, beside
those of runs 024 and 015 (run 015 on the machine of release 1.0).

============================= =========== =========== ============ ============
Stage                         Time        Peak memory Run 024 time Run 015 time
============================= =========== =========== ============ ============
Synthesis                     2 min 22 s  0.7 GB      7 min 16 s   2 min 39 s
Floorplan with scan swap      2 min 39 s  1.5 GB      6 min 30 s   3 min 1 s
Placement and stitch          18 min 3 s  3.7 GB      39 min 21 s  26 min 48 s
Clock tree and its repair     9 min 18 s  3.2 GB      21 min 58 s  9 min 56 s
Global route and repair       23 min 18 s 5.0 GB      50 min 30 s  33 min 25 s
Detailed route                2 h 7 min   47.8 GB     \-           2 h 0 min
Fill and final report, ECO    14 min 51 s 5.2 GB      \-           \-
============================= =========== =========== ============ ============

The global route and its repair gave the same figures as run 024's, which
ran on the other machine at the same thread count: no overflow (M2 54.08%,
35.02% of all resources), 634 endpoints below the 15 ps setup margin and
1,044 below the hold margin at its start, 59 buffers and 1,054 hold
buffers inserted, +15.26 ps of setup at SS and +9.69 ps of hold (estimated
parasitics), 27,465 um2 and 60% of the core.

3 Detailed routing
------------------

Detailed routing ran in one call on 14 threads. Pin access took 3 minutes
23 seconds. The iterations are given in the following table, with run 015,
the route of release 1.0.

========= ========== =========== ========= ========== ===========
Iteration Violations Time        Peak (GB) Run 015    Run 015 time
========= ========== =========== ========= ========== ===========
0         46,683     28 min 20 s 47.2      44,134     26 min 24 s
1         4,766      39 min 54 s 47.8      4,408      37 min 58 s
2         2,766      28 min 28 s 47.8      2,475      25 min 40 s
3         65         15 min 44 s 47.8      50         13 min 41 s
4         24         2 min 40 s  47.8      6          4 min 46 s
5         12         43 s        47.8      6          3 min 2 s
6         12         18 s        47.8      0          4 min 30 s
7         0          5 min 28 s  47.8      \-         \-
========= ========== =========== ========= ========== ===========

The route converged with no violation left, in 2 hours 7 minutes for the
step (the router's own peak 47.8 GB, and 48,988,036 kB of resident memory
for the process as ``time`` gives it). The machine had at
most 48.3 GB of memory and 5.9 GB of swap in use (``free``, read every 30
seconds over the whole run). Iteration 0 left the same count as runs 024
and 025, and took 28 minutes against their 88 and 79: the slowness of
runs 022 to 025 belonged to their machine, not to the design.

4 Final database
----------------

The final report timed the route with extracted parasitics. The ECO stage
(``flow/eco.tcl``) found setup at SS at -22.3 ps, with 30 endpoints below
its 15 ps margin, swapped 102 cells to their SLVT twins with the same
outline and pins in one round, and ended at +19.1 ps of setup at SS, +171.0
ps at FF, and hold +23.3 ps at SS and +0.6 ps at FF, by its own timing::

   eco: before  setup slow -22.3 ps, hold slow 23.3 ps, setup fast 171.0 ps, hold fast 0.6 ps
   eco: round 1, 30 endpoints below 15.0 ps, 102 cells swapped
   eco: after   setup slow 19.1 ps, hold slow 23.3 ps, setup fast 171.0 ps, hold fast 0.6 ps

The picture shows the final database as ``scripts/layout_image.tcl`` draws
it with ``LAYOUT_ROUTING=1``: each unit's cells in its own colour, the
signal wires and the macro outlines.

.. image:: images/routed_026.png

5 Views and sign-off
--------------------

``make handoff`` took 703 seconds and wrote the views from the final
database, labelled run 026. Their LEF abstract differs from release 1.0's
only in its header: the outline and the 1,775 pins are the same. The chip-top
route of the new LEF passed (``make check-lef-route`` on
``build/handoff/pcie_rp_txn.lef``: 1,773 nets, 0 violations, 65 seconds of
detailed routing). ``make check-handoff`` after the run found the two
Liberty views' 124 port timing figures within 0.5 ps of the block timed the
same way, and the LEF's 1,775 pins equal to the database's.

``signoff run --record`` took 4,039 seconds on 14 cores and ended::

   SIGNOFF FAIL pcie_rp_txn (not signed off): 27 passed; failed: crossings, clocks, rebuilt; not applicable: frozen, antenna, levels, record

- ``rebuilt`` failed because the abstracts under ``abstract/`` were still
  release 1.0's. They are now the views of this run, and ``signoff run
  --only crossings,rebuilt`` on the same database passed ``rebuilt``
  (3 of 3 items).
- ``crossings`` failed on its entry for the reset pins in ``shift``, which
  matched no crossing: the shift constraints hold both pins at 1 by case
  analysis, so there is no crossing from them in that mode. The entry is
  removed; the reason stands in the shift constraints.
  ``signoff run --only crossings,rebuilt`` then passed ``crossings`` (7
  of 7 items, the removed entry no longer among them) on the same
  database.
- ``clocks`` failed on clock slew at TT, 61.229 ps against 60 ps, on 4 of
  27,317 clock pins, the ``u_mmio.g_tag[5].tag_result`` flops, in both
  modes (one tree). It is listed in ``signoff/pending`` and not yet mended.
  Port skew of ``clk`` was 33.4 ps at SS, 27.1 ps at TT and 24.8 ps at FF
  against 50 ps.

The slacks are given in the following table (ps).

====== ====== ======= ======
Mode   Corner Setup   Hold
====== ====== ======= ======
func   SS     +19.1   +25.4
func   TT     +124.1  +10.4
func   FF     +164.9  +2.6
shift  SS     +4,555  +25.4
shift  TT     +4,672  +10.4
shift  FF     +4,738  +2.6
====== ====== ======= ======

Other figures of the run: 122,091 cells after synthesis, 138,544 placed,
60.0% utilization, 21,385.3 um2 of cells, 1,123,277 um of wire and
1,449,894 vias, 0 router violations, ``drc`` 0 deck violations, ``lvs``
and ``routing`` passed, power 241.8 mW on the workload (183.8 mW in the
register files, an estimate), static IR drop 1.94% (13.6 mV), 13
exceptions on 292 endpoints, bench 16 of 16, gate-level runs 24 of 24,
coverage 100% of lines and 99.2% of branches, mutants 96.7% (control
100%). The run wrote ``runs/signoff.csv`` from these figures.

The own scripts passed on the final database: four-state simulation (35
ports over 400 cycles), SLVT share (4.6% of 138,544 cells), the clock report
at both corners, the bus figures, and the scan shift simulation (8 chains,
27,315 flops, 6,862 cycles).

6 Next
------

- Mend the clock slew at the 4 ``u_mmio`` flops on the routed database,
  as a scripted stage, and judge it at TT. The worst pin's clock net,
  ``clknet_3_2_0_u_mmio.g_tag[5].tag_clock``, is a leaf of that tag's gated
  tree with 11 loads (flops and one BUFx4), driven by a BUFx8 of the LVT
  library (read from the final database after the run); its SLVT twin has
  the same outline and pins, so a swap would keep the route. In a scratch
  OpenROAD session outside the flow (the sign-off's TT libraries, its
  database and TT parasitics, the func constraints), the worst slew read
  61.23 ps as sign-off gives it, 59.71 ps with that driver swapped to
  BUFx8_ASAP7_75t_SL, and 59.68 ps with the tree's root BUFx12 swapped as
  well, with no clock pin left over 60 ps. That leaves 0.3 ps of margin;
  hold and setup around those flops after the swap were not judged.
- The release run: ``make signoff SIGNOFF_FLAGS=--release`` against this
  record. On this machine a whole run from an empty ``build/`` takes about
  5 hours (flow 3 h 25 min to the final database, views 13 min, sign-off
  67 min, own scripts 15 min).
- The integration notes, the bus plan and the datasheet still give release
  1.0's figures.
