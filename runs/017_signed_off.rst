Run 017: make signoff with the fixed ECO stage, signed off
==========================================================

1 Purpose
---------

Run 017 is ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit ``10f88c5`` with an empty ``build/``, on a new machine of
the same kind with a 16 GB swap file set up by hand. Against run 016
(``ee369ce``) it adds the ECO stage that chooses its swaps in a second
session (``d60618e``) and an empty ``signoff/pending``. No input of the
stages from synthesis to detailed routing changed in content.

The run started at 23:34. The flow ended at 03:27 (3 hours 52 minutes), the
hand-off views took 12 minutes, and the sign-off step ended at 04:28, 4 hours
54 minutes after the start. The own scripts then ran on the final database,
and the whole ``make signoff`` ended after 5 hours 7 minutes.

2 Flow stages
-------------

The stages repeated run 015's and run 016's figures: 134,535 placed cells,
3,695 hold buffers reported by the tree's repair and 772 by global route's,
global route at 34.53% of resources without overflow (M2 55.21%, M5
18.81%), and the same violation count after every iteration of detailed
routing. The stage times and peaks are given in the following table, from
the flow's logs.

============================= =========== ===========
Stage                         Time        Peak memory
============================= =========== ===========
Synthesis                     3 min 22 s  1.0 GB
Floorplan with scan swap      3 min 17 s  1.5 GB
Placement and stitch          27 min 9 s  3.7 GB
Clock tree and its repair     12 min 12 s 3.2 GB
Global route and repair       40 min 4 s  4.9 GB
Detailed route                2 h 11 min  49.0 GB
Fill, final report and ECO    11 min 47 s 5.1 GB
============================= =========== ===========

The iterations of detailed routing on 14 threads are given in the following
table.

========= ========== =========== =========
Iteration Violations Time        Peak (GB)
========= ========== =========== =========
0         44,134     30 min 11 s 47.1
1         4,408      40 min 26 s 47.8
2         2,475      27 min 45 s 47.8
3         50         14 min 38 s 47.8
4         6          5 min 21 s  47.8
5         6          3 min 11 s  47.8
6         0          5 min 10 s  47.8
========= ========== =========== =========

The route took 2 h 6 min 48 s in the router's own count, 26 minutes less
than run 016's, with nothing else running beside it. The machine's used
memory reached 48.3 GB, with up to 4.2 GB in swap during iterations 1 and
2. The router's peak of 47.8 GB is the same as in runs 015 and 016, and the
aim of 40 GB is not met.

The ECO stage read and swapped as in run 016::

   before  setup slow     -5.9 ps  hold slow     22.4 ps  setup fast    157.8 ps  hold fast     -0.1 ps
   after   setup slow     19.5 ps  hold slow     22.4 ps  setup fast    157.8 ps  hold fast     -0.1 ps
   swapped 60 cells, margin 15 ps, rounds up to 8

3 Sign-off
----------

The sign-off step took 50 minutes on 14 cores and ended::

   SIGNOFF PASS pcie_rp_txn: 30 passed; not applicable: frozen, antenna, levels, record

The ``record`` check wrote 19 figures to ``runs/signoff.csv``, which is
committed from this run. The worst slack of each mode and corner is given in
the following table.

====== ====== ========== =========
Mode   Corner Setup (ps) Hold (ps)
====== ====== ========== =========
func   SS     +19.5      +22.4
func   TT     +112.4     +12.2
func   FF     +157.1     +2.0
shift  SS     +3,077     +22.4
shift  TT     +3,310     +12.2
shift  FF     +3,444     +2.0
====== ====== ========== =========

The worst setup path at SS runs from ``u_pdata_q.capture_code[11]`` to
``u_pdata_q.g_head[2].slot_data[8]``, and the worst hold path at FF is the
chain link from ``u_tx_build.g_buffer[13].slot_data[88]`` to its neighbour's
``SI``. The shift setup figures are those of the output ports (``rst_n`` to
``rx_credit_cpl``); register-to-register setup in shift is +4,479 ps at SS.

The checks of the layout read::

   routing  opens 0 of 134662 signal nets open; rules 0 violations; shorts 0 shorts
   drc      gds/wires 0 wires, vias or pins of the database are missing from the GDS; deck ran 258 rules
   lvs      shorts 0 shorts; opens 0 of 134664 nets open; ports 0 of 1775 ports lack their label on their pin
   ir       drop/VDD 1.9381 % (at most 3); drop/VSS 1.7289 % (at most 3)
   clocks   port_skew/func/SS/clk 0.027327 ns (at most 0.05); slew/func/TT 35.574 ps (at most 60)

Power is 240.0 mW on the workload, 183.8 mW of it in the register files.
The bench passed 16 of 16 runs, gatesim 24 of 24, the mutation check 96.7%
with control mutants at 100%, and coverage 100% of lines and 99.2% of
branches. ``rebuilt`` found the run's LEF and Liberty abstracts equal to
those committed at ``10f88c5``, and the two faults of a non-release run were
caught. The four release faults were not run.

The own scripts passed on the final database: the four-state simulation
(35 ports over 400 cycles), the SLVT share (6.5% of 134,535 cells), the
clock report at both corners, the bus figures and the scan shift
simulation. ``doc/bus_routed.rst`` was generated again from this database,
and its lengths differ from run 016's by up to 37 um over a whole bus,
because run 016's database had lost the M2 end extensions.

4 Views written after the run
-----------------------------

The corrected guide to sign-off for ASAP7 notes that write_timing_model
counts an input's driving cell into every arc from the pin. The Liberty
abstracts of this run were written from ``func.sdc``, which drives every
input, ``clk`` and ``cfg_clk`` among them, from a BUFx4. The views are now
written with the inputs undriven at a transition of 30 ps (DR-31), and were
built again from this run's final database with the scripts of commit
``9a7f09d``, with the label run 017. Their figures moved as the following table
gives (new minus old, over every arc of each type).

======= ================== ===== ============ ============
Corner  Arc                Count Median (ps)  Range (ps)
======= ================== ===== ============ ============
SS      clock to output    1,764 -28.9        -28.9, -14.8
SS      setup              1,666 +28.2        -14.9, +29.8
SS      hold               1,662 -32.1        -33.6, +7.1
SS      clock tree path    8     -17.6        -28.3, -11.1
FF      clock to output    1,764 -6.1         -6.8, -2.2
FF      setup              1,666 +11.1        -6.6, +13.2
FF      hold               1,662 -11.8        -13.8, +4.4
FF      clock tree path    8     -3.9         -7.1, -0.4
======= ================== ===== ============ ============

``make check-handoff`` on the new views found 124 port figures within 0.5 ps
of the block timed the same way, and the LEF's 1,775 pins equal to the
routed database. The LEF differs from run 016's only in its label. These
views are committed under ``abstract/``, so this run's ``rebuilt`` figures
do not apply to them, and the next whole run holds them to its own.

5 Release checks on this database
---------------------------------

At commit ``cfce926``, with the views of section 4 in ``build/handoff/``,
``signoff run signoff/pcie_rp_txn.toml -j 7 --release`` was started on this
run's database beside a CI run, as a rehearsal of the release bars and of
the four faults that need the routed database, which no run has yet planted.
Eighteen checks had passed and none had failed when this record was written
(lock, rebuilt, size, placement, structure, grid, design, crossings, equiv,
lvs, macros, bench, coverage, electrical, parasitics, slack, corners and
power, with frozen and antenna not applicable). The run was not let finish,
so the release faults, the deck, the drop, the clocks and the record
comparison were not judged in it.

6 Open
------

- The release run has not been made. ``runs/signoff.csv`` now holds this
  run's figures, so a release run compares with them.
- The router's peak memory (47.8 GB) is over the aim of 40 GB, and the run
  needs swap that a fresh machine does not have.
- Hold at FF is +2.0 ps, on a scan chain link inside ``tx_build``.
