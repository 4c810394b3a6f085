Run 016: make signoff with the ECO stage, the release run
=========================================================

1 Purpose
---------

Run 016 is ``make signoff NUM_CORES=14 SIGNOFF_FLAGS='--record --release'``
in a fresh clone of commit ``ee369ce`` with an empty ``build/``, meant as
the release run of 1.0. Its flow, hand-off views and own scripts ran to the
end, but its sign-off step stopped at once, because ``signoff`` takes the
two flags only apart::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff run signoff/pcie_rp_txn.toml -j 14 --record`` was then run in the
same checkout on the same build, and its verdict is run 016's. The release
run with ``--release``, which compares its figures with the record just
written, was not run. Against run 015 (commit ``fadf859``) it adds the ECO stage
on the routed database (``flow/eco.tcl``, DR-30), the serial flow make
(DR-29), the hand-off views labelled run 016 and an empty
``signoff/pending``. No input of the stages from synthesis to detailed
routing changed in content, so these stages were expected to repeat run 015
exactly at the same thread count.

The machine kept the 16 GB swap file of run 015 as a guard for the router's
memory.

2 The ECO stage on run 015's database
-------------------------------------

Run 015 ended at -5.9 ps of setup at SS on four endpoints, from
``u_cdata_q.head_read_pointer[0]`` to ``u_tx_build.g_buffer[4].slot_data[81]``.
The path runs through a chain of repair buffers with fanouts of 96 and 67 (a
BUFx10 of 164 ps) and eight RVT gates of the completion data mux. A second
detailed route would take the route's two hours again, and an ASAP7 cell and
its SLVT twin have the same outline and pins, so a threshold-voltage swap
keeps every wire.

The ECO stage runs in the flow's final report step, before ``6_final.odb``
is written. It extracts the routed database with the via resistances of the
platform's RC table (the technology LEF has none, so the flow's own final
extraction had left them out), times the slow and fast corners, swaps every
combinational cell of each path under 15 ps of setup slack at SS to its SLVT
twin, and times again. Cells that drive a clock net are left alone. The
stage fails if a twin differs in outline or pin shapes, or if hold is left
worse than before and negative.

The stage was run first on run 015's filled database, through the flow's
own final report step in a copy of run 015's build. Its report gives::

   before  setup slow     -5.9 ps  hold slow     22.4 ps  setup fast    157.8 ps  hold fast     -0.1 ps
   after   setup slow     19.5 ps  hold slow     22.4 ps  setup fast    157.8 ps  hold fast     -0.1 ps
   swapped 60 cells, margin 15 ps, rounds up to 8

The figures before the swap are those of run 015's sign-off at SS (-5.9 ps
setup, +22.4 ps hold), so the stage's extraction agrees with sign-off's. The
fast corner's hold of -0.1 ps is read with ``flow.sdc``, which moves the
``scan_in`` budget 25 ps earlier than ``func.sdc`` does. One round swapped 60
cells on 27 endpoints (10 AO21x1, 7 OA211x2, 6 BUFx6f, 5 OA21x2 and 32
others). ``signoff run --only slack`` on the result read +19.5 ps setup and
+2.0 ps hold, and failed only on the pending row of run 015, which was then
removed.

The stage's hold guard was seen to fail once. With a margin of 400 ps and two
rounds on the same database it swapped 29,919 cells and stopped the step::

   eco: after   setup slow 54.4 ps, hold slow 6.7 ps, setup fast 170.4 ps, hold fast -16.2 ps
   eco: FAIL hold left at -16.2 ps, -0.1 ps before the swap

The guard on a twin's outline and pins was not seen to fail, because every
ASAP7 twin matches and none could be altered without changing the kit.

The hand-off views were built from this database with the label run 016
(``make handoff``) and committed under ``abstract/`` before the run, so that
the run's ``rebuilt`` check holds them to its own views. ``make
check-handoff`` on them gave 124 port timing figures within 0.5 ps of the
block's own timing and 1,775 LEF pins equal to the database.

3 Flow stages
-------------

The run's stages up to the final report produced the same databases as run
015: the synthesized netlist, the floorplan, placement and clock tree
databases are equal byte for byte, the global-route log differs only in the
checkout's path, and detailed routing left the same violation count after
every iteration. The final DEF and netlist equal those of section 2's
database, and the ECO stage's report is the same, line for line. The stage
times are given in the following table, from the flow's logs.

============================= =========== ===========
Stage                         Time        Peak memory
============================= =========== ===========
Synthesis                     2 min 44 s  1.0 GB
Floorplan with scan swap      2 min 39 s  1.5 GB
Placement and stitch          21 min 22 s 3.7 GB
Clock tree and its repair     10 min 21 s 3.2 GB
Global route and repair       38 min 56 s 4.9 GB
Detailed route                2 h 33 min  48.9 GB
Fill and final report, ECO    15 min 15 s 5.1 GB
============================= =========== ===========

The iterations of detailed routing are given in the following table.

========= ========== =========== =========== =========
Iteration Violations Run 016     Run 015     Peak (GB)
========= ========== =========== =========== =========
0         44,134     33 min 18 s 26 min 24 s 47.0
1         4,408      48 min 15 s 37 min 58 s 47.8
2         2,475      34 min 9 s  25 min 40 s 47.8
3         50         17 min 2 s  13 min 41 s 47.8
4         6          5 min 45 s  4 min 46 s  47.8
5         6          3 min 23 s  3 min 2 s   47.8
6         0          5 min 34 s  4 min 30 s  47.8
========= ========== =========== =========== =========

The route took 33 minutes longer than run 015's. During its first 16
minutes a partial sign-off run on section 2's database (power, IR drop,
clocks and electrical) used about 5 GB beside it and was then stopped, and
from the middle of iteration 0 the machine's free memory stood near zero,
with up to 3 GB in swap. The router's own peak of 47.8 GB is the
same as run 015's, and the aim of 40 GB is not met.

4 Sign-off
----------

``signoff run --record`` on the final database took 1 h 14 min on 14 cores
and ended::

   SIGNOFF FAIL pcie_rp_txn (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, levels, record

Every failure comes from the ECO stage's DEF (section 5). The worst slack of
each mode and corner is given in the following table.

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

The shift figures are those of the output ports (``rst_n`` to
``rx_credit_cpl``); register-to-register setup in shift is +4,479 ps at SS.
Power is 240.0 mW, IR drop 1.94%, port skew 27.3 ps at SS and clock slew
35.6 ps at TT, the same as run 015's. The mutation check passed with one
survivor (96.7%, control 100%), and the four release faults were not run.
The ``rebuilt`` check passed, and the hand-off views equal the committed
abstracts byte for byte. The own scripts passed on the final database:
four-state simulation (35 ports), SLVT share 6.5% of 134,535 cells, the
clock report, the bus figures (equal to ``doc/bus_routed.rst`` apart from
the database path) and the scan shift simulation (8 chains, 26,898 flops).

``--record`` rewrote ``runs/signoff.csv`` with 50,784 router violations read
from the defective database, so that file was not committed.

5 Wires lost between the ECO stage and the GDS
----------------------------------------------

The deck and the GDS trace failed on run 016's final database, where run
015's passed on the same route::

   fail gds/wires: 18 wires, vias or pins of the database are missing from the GDS: on M2 at 262.194 3.663 um, ...
   fail rule/V1.M2.EN.2: 27622 of 'enclosure of V1 by M2 on one side : 5nm' at (311.77, 108.86) ...
   fail rule/M3.S.6: 1663 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The 18 points lie at pins of scan flops, which the ECO stage does not touch.
Run 016's final DEF has the same components as run 015's apart from the 60
swapped masters, but every net's wires are written in another order and the
file is 86 MB against 162 MB. The ECO stage extracted the database in the
session that then wrote the DEF, and extraction rewrites each net's wires in
its own order. In that form the DEF carries no M2 end extensions at the vias,
so the GDS built from it lacks the 5 nm end caps (V1.M2.EN.2) and some short
pieces. The flow's own final extraction runs only after the DEF is written,
which is why run 015 was clean.

The ECO stage now chooses the swaps in a second OpenROAD session on the same
filled database, which writes the list to ``6_eco_swaps.txt``, and the final
report session applies the list without extracting. The final report step
was run again on run 016's filled database with this script (NUM_CORES 4):
the stage chose the same 60 cells with the same figures (-5.9 ps to +19.5 ps
at SS), and the final DEF then differs from run 015's only in the 60
component lines. ``signoff run --only drc,lvs,routing`` on the rebuilt database passed all
three (drc 3 of 3, lvs 7 of 7, routing 6 of 6). A whole run of the present
commit has not been made, and the release run was not started.
