Run 019: release 1.0 rebuilt and the first ECO stage of release 1.1
=====================================================================

1 Purpose
---------

Run 019 rebuilds the release 1.0 database on a new machine and runs the
first ECO stage of release 1.1 on it. The window lock of release 1.1
(interface specification, section 6.5) is made as a functional ECO: the 1.0
sources stay as they are, ``make eco-source`` applies the patches in
``eco/`` to a copy under ``build/eco/src``, ``make eco-synth`` synthesizes
the patched RTL with the flow's own synthesis, and ``make eco`` patches the
1.0 final database (``flow/eco_patch.py``), places and routes the change
(``flow/eco_route.tcl``) and writes the variant ``eco``.

The flow ran as ``make finish NUM_CORES=14`` in the development checkout
with an empty ``build/`` from 18:11 to 22:50. Its stage inputs are those of
commit 847fb88 in content, so the stage keys are release 1.0's. The ECO
stage ran as ``make eco NUM_CORES=14`` at 23:17 on the scripts as they stood
then (uncommitted), with the patched RTL of commit c586a00.

2 Release 1.0 rebuilt
---------------------

The rebuild repeats run 018. Detailed routing went through the same
violation counts (44,134, 4,408, 2,475, 50, 6, 6 and 0 over iterations 0 to
6), and the finish stage's swap session read the same figures and swapped
the same number of cells:

.. code-block:: text

   before  setup slow     -5.9 ps  hold slow     22.4 ps  setup fast    157.8 ps  hold fast     -0.1 ps
   after   setup slow     19.5 ps  hold slow     22.4 ps  setup fast    157.8 ps  hold fast     -0.1 ps
   swapped 60 cells, margin 15 ps, rounds up to 8

The stage times are given in the following table, against run 018.

================= ============ ============
Stage             Run 018      Run 019
================= ============ ============
Synthesis         3 min 49 s   3 min 17 s
Floorplan         3 min 24 s   2 min 49 s
Placement         25 min 0 s   20 min 30 s
Clock tree        11 min 57 s  10 min 18 s
Global route      41 min 56 s  40 min 43 s
Detailed route    2 h 25 min   3 h 0 min
Finish            13 min 28 s  13 min 38 s
Whole flow        4 h 8 min    4 h 31 min
================= ============ ============

Detailed routing took 35 minutes longer because other jobs on the machine
held up to 10 GB of memory while it ran, and up to 19.6 GB of the router and
the other jobs were in swap (48.3 GB of memory in use at the peak). The
router's own peak was 44.5 GB resident.

3 Hold in the 1.0 ECO stage
---------------------------

The 1.0 stage reads hold at FF as -0.1 ps (above), while sign-off read +2.0
ps on the same database in run 018. The stage loads both corners in one
session and reads its SPEF once, without ``-corner``. A probe session on
this run's final database did the same and then read the SPEF again for the
fast corner:

.. code-block:: text

   R8 one read_spef: hold fast -0.1 u_ohdr_q.g_bank[0].u_sram.u_wrapper.u_macro/wdata_in[8] | hold slow 22.4 ...
   Found 2214 unannotated drivers.
   R8 read_spef -corner fast added: hold fast 2.0 u_tx_build.g_buffer[13].slot_data[89]$_DFF_P_/SI | hold slow 22.4 ...

With one read, the fast corner keeps placement estimates for 2,214
drivers, and the macro input ``wdata_in[8]`` reads -0.1 ps. Annotated, it
reads +2.0 ps at the endpoint that sign-off named in run 018.
``flow/eco_timing.tcl``, one corner a session, read +2.0 ps with
``constraints/func.sdc`` and with ``constraints/flow.sdc`` alike, so the SDC
is not the cause. The 1.1 ECO stage takes its hold and setup figures from
``flow/eco_timing.tcl`` (design review, DR-44).

4 Patched synthesis
-------------------

The unchanged RTL synthesizes to the 1.0 netlist byte for byte. The patched
RTL does not stay local: ABC maps the whole block anew, and 11,229 register
inputs of the patched netlist have another structure than in the 1.0
netlist, although only ``u_reg_file`` changed. The ECO stage therefore
decides which registers changed by proof, not by structure.

5 ECO stage
-----------

The netlist patch (``flow/eco_patch.py``) matched 26,898 registers by name
(11 that synthesis left unnamed by their order) and found 7 new and none
removed. Random simulation and ABC proved 10,799 of the 11,229 structurally
different register inputs equal, and 430 differ, all in ``u_reg_file``
(``stream_table`` 320, ``window_base`` 52, ``window_mask`` 52, and the
error, replay, table-written, enable and group-data registers). 24 replaced
drivers and 235 moved gate inputs serve 425 of them, so the 104 window
registers keep their gates and take the new enable. The rest take new
cones copied from the patched netlist.

.. code-block:: text

   eco_patch: replacements: 24 drivers and 235 moved gate inputs serve 425 changed endpoints after 3 rounds (4 s)
   eco_patch: build: 81 instances created, 12 endpoints rewired (0 s)
   eco_patch: sweep: 49 dead cells and 50 nets removed (0 s)
   eco_patch: recheck: 437 endpoints moved or changed, 83 of another hash, 0 not proven equal (10 s)
   eco_patch: self-check: Yosys proved 437 of 437 endpoint pairs equal (1756 and 1418 cells in the two cones)
   eco_patch: done in 186 s, peak 1.63 GB

The seven new registers are scan flops on chain 3, each between two
``u_reg_file`` flops of the same clock leaf, so the chain file and the scan
shift simulation follow the patched netlist.

The placement and route step then placed the 81 new cells and failed in
its first route session:

.. code-block:: text

   eco_route: before        19.5      22.4     157.8      -0.1      29.6       7.8
   eco_route: placement: 81 new cells placed from suggestions or connections, 0 from the patch's locations
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   eco_route: FAIL session route_round1_1: child process exited abnormally

The route session works on a window of the die around the change, and
global routing in it ended with congestion. Its timing figures also read
the SPEF once for two corners, the fault of section 3. The ECO database,
its views and the sign-off of release 1.1 were not reached in this run.

6 Not run
---------

``make handoff`` on the ECO database, ``signoff run`` on
``signoff/pcie_rp_txn_eco.toml`` (apart from ``--only lock,design,bench``,
which passed with bench 16 of 16 on the patched RTL), and the own scripts on
the ECO database.
