Run 020: the ECO stage of release 1.1 to its own database
==========================================================

1 Purpose
---------

Run 020 takes the ECO stage of release 1.1 from run 019's failed route to a
routed, filled database of its own, builds the 1.1 hand-off views from it
and runs ``signoff run`` on ``signoff/pcie_rp_txn_eco.toml`` with
``--record``. It ran in the development checkout on the release 1.0
database that run 019 rebuilt (its stage keys are release 1.0's, so ``make
eco`` kept it), as ``make eco NUM_CORES=14 ECO_THREADS=8`` six times on the
scripts as they were changed, the last time on those of commit 170684a.

2 Route of the change
---------------------

The route session writes the placed design as DEF, makes every net that is
not to be routed special wiring, routes globally on the whole die and then
detailed-routes a window of 5 um bins around the changed nets' pins and
guides, with the rest of the die removed. Held nets in a violation are
released and routed again with the change. The attempts of the run are
given in the following table.

=== ============================================ ============================================
No. Stage script                                 Result
=== ============================================ ============================================
1   Window route, no design repair               Routed in three sessions (10, 3, 0
                                                 violations left); setup -245 ps at SS on the
                                                 ECO's endpoints, one INVx2 driving 124 loads
2   ``repair_design`` with every start cell      RSZ-3006: no buffer is put in front of a
    dont_touch                                   load that is marked
3   Repair with start drivers and held nets      18 buffers; 14, 3 and 4 violations left,
    marked, release of the nets in a violation   stopped at the limit of three sessions
4   Release of neighbours within 1 um from the   298 nets released (macro pins, clock
    first session                                trunks), window 220 x 135 um; stopped
5   Router to pass 30                            Passes 6 to 11 took up to 1.5 min each and
                                                 left 11 violations as they were; back to 5
6   Neighbours (standard cells, 0.5 um, no       Routed (14, 3, 0); setup -15.6 ps at SS on
    clocks) from the second session              ``u_reg_file.stream_table[122]``, stage
                                                 failed its setup check
7   SLVT sizing of new cells on ECO paths        Passed (section 3)
=== ============================================ ============================================

In attempt 6 the worst path ran from ``u_reg_file.held_index[3]`` through
four cells of the new cone and the repair's buffer tree of the register
enables to ``stream_table[122]``:

.. code-block:: text

   14   17.7  190.2   95.6  994.8 ^ eco_145980/Y (OR4x1_ASAP7_75t_SL)
   42   37.9  122.3   54.7 1049.5 v eco_153465/Y (INVx5_ASAP7_75t_SL)
   54   43.9   54.2   99.8 1149.3 v eco_repair_17/Y (BUFx16f_ASAP7_75t_R)
                            -15.6   slack (VIOLATED)

``repair_timing`` on that database, with every start cell and held net
marked dont_touch, ended on signal 11. A script that sizes each new cell on
such a path among the SLVT cells of its function, keeping the size that
gives the endpoint the most slack, raised that endpoint to +93.7 ps with
five changes on the same database and left the worst setup at the 1.0 path
(+19.7 ps). The stage now does this in each round before it routes, with
``ECO_SETUP_MARGIN`` (15 ps), and reroutes the nets of the sized cells.

3 ECO stage
-----------

The last ``make eco`` ran the netlist patch as in run 019 (81 cells added,
49 removed, 437 of 437 endpoints proved) and then the route step:

.. code-block:: text

   before        19.5      22.4     155.6       2.0      29.6       6.6
   design repair: 18 buffers (prefix eco_repair_), 291 nets to route
   round1: 14 violations, 10 held nets released
   round1: 3 violations, 23 held nets released
   round1: 344 nets routed, 134383 nets held as special wiring, 0 violations, 0 antenna violations
   round1       -15.6      19.5     155.5       1.5     -15.6       1.5
   round2: 4 violations, 2 held nets released
   round2: 18 nets routed, 134711 nets held as special wiring, 0 violations, 0 antenna violations
   round2        19.7      22.6     155.5       2.0      29.4      11.6
   setup: 5 new cells sized to SLVT cells of their function
   hold: 17 buffers (BUFx2_ASAP7_75t_L, prefix eco_hold_), 0 endpoints left to setup or ports
   checks: 0 start cells moved or resized, 0 held nets with other wiring, 347 nets routed, 35 of them released from the held wiring

The columns are setup and hold at SS and FF over the whole block, then
setup at SS and hold at FF on the 2,472 endpoints of the ECO's paths. The
sizing of the first round, on placement estimates, found no path below the
margin, so the five changes came in the second round on extracted
parasitics. The stage's times and peaks are given in the following table.

========================== ============ ============
Step                       Time         Peak memory
========================== ============ ============
Netlist patch              2 min 38 s   1.6 GB
Placement and route        34 min 17 s  10.0 GB
Final report and GDS       8 min 48 s   5.0 GB
Four timing sessions       about 4 min  \-
Whole stage                50 min       10.0 GB
========================== ============ ============

The largest route session, the first of round 1, took 6 min 20 s and 9.4
GB, against 2 h 25 min and 47.8 GB for a full detailed route of the block.
Each mode and corner timed alone with the sign-off SDC
(``flow/eco_timing.tcl``) read:

.. code-block:: text

   func   slow  setup      19.7 ps  u_pdata_q.g_head[2].slot_data[8]$_DFF_P_/D
   func   fast  hold        2.0 ps  u_tx_build.g_buffer[13].slot_data[89]$_DFF_P_/SI
   shift  slow  setup    3076.6 ps  rx_credit_cpl
   shift  fast  hold        2.0 ps  u_tx_build.g_buffer[13].slot_data[89]$_DFF_P_/SI

The new cells are drawn in red over ``u_reg_file`` in
``runs/images/eco_cells_020.png`` (``scripts/layout_image.tcl`` with
``LAYOUT_ECO=1``). ``signoff run --only frozen`` on the ECO database passed
all seven items with the except list of ``signoff/pcie_rp_txn_eco.toml``:

.. code-block:: text

   pass placement: 0 changes
   pass clock_tree: 0 changes
   note: placement: frozen.except allows 49 changes
   note: clock_tree: frozen.except allows 7 changes
   figures: cells_added=116 cells_removed=49 cells_resized=0 cells_moved=0 nets_rerouted=369

4 Hand-off views
----------------

``make handoff`` on the ECO database took 9 min 49 s. The LEF equals
release 1.0's apart from the run named in its header. The Liberty
abstracts differ from 1.0's in the run named and in arc values by a few
thousandths of a picosecond and more (20,260 lines of difference at SS,
20,068 at FF). The three abstracts are committed under
``abstract/release_1.1/``.

5 Lock mutants
--------------

``make eco-mutants`` runs 16 hand-made mutants of the lock logic against
the bench runs ``lock``, ``reset_core`` and ``reset_cfg``. With the bench of
commit c586a00, 15 were killed and one survived: the quiet window one cycle
short (15 edges). ``reset_core`` now writes the lock 13 to 19 edges after
the core leaves reset and checks the boundary of the 16-cycle window. On
the bench of commit 0da7084 all 16 mutants were killed, the unpatched
baseline passed, and a null mutant was reported as surviving, with exit 1. After the
case was rewritten to measure at the ports (commit 38402ce), ``quiet_short``
was killed again, and ``make eco-sim`` at commit 771ef43 passed ``lock``,
``design`` (14 of 14) and ``bench`` (16 of 16) on the patched RTL.

6 Sign-off of the first ECO database
------------------------------------

``signoff run signoff/pcie_rp_txn_eco.toml -j 14 --record`` on the database
of section 3 (the seventh ``make eco``) ran from 06:56 to 07:45 and ended::

   SIGNOFF FAIL pcie_rp_txn_eco (not signed off): 22 passed; failed: design, mutants, gatesim, equiv, routing, power, ir, drc, lvs; not applicable: antenna, levels, record

The ``frozen``, ``rebuilt``, ``slack``, ``electrical``, ``clocks``,
``corners``, ``bench`` (16 of 16), ``coverage``, ``rtl``, ``crossings``,
``goals`` and ``faults`` checks passed. The failures had four causes, given
in the following table.

============================== ============================================ ==========================================
Checks                         Cause                                        State
============================== ============================================ ==========================================
design, mutants, gatesim,      The new ``reset_core`` case of section 5     Fixed: the case measures at the ports
power, ir                      read ``dut.u_reg_file`` by hierarchical      (``req_rise_cycle`` against the release of
                               reference, so the bench could not be built   ``rst_n``); ``design`` passes, and
                               on a netlist (``bench/inside``)              ``quiet_short`` is still killed
lvs                            7 shorts: a new scan flop placed on fill     Fixed in the stage: held nets with a wire
                               under held M2 wires (``_005156_`` to the     or via on a layer of a new cell's shapes
                               inside of ``request_quiet[2]``), since the   over its outline are released and routed
                               router takes held wires as fixed             (21 nets in the eighth ``make eco``); not
                                                                            yet judged by ``lvs``
routing, drc                   Corner spacing on M2 (56) and M3 (87),       Open
                               end-of-line keep-out and spacing on M2 and
                               M4, between routed and held nets around the
                               change; ``drc`` found M2.S.6 11, M3.S.6 34
                               and M4.S.2 2
equiv                          516 registers of ``u_cpl_build`` and         Open
                               ``u_tx_build`` differ and 49 macro inputs
                               are undecided
============================== ============================================ ==========================================

The router of the route session reports no corner-spacing violation against
the held nets, which are special wiring there, so its zero count does not
cover them. A full-die incremental route as the alternative
(``global_route -start_incremental``, the 215 changed nets' wires destroyed,
``detailed_route`` on six threads) had reached 20 GB a few seconds into its
first pass, with 45 GB of the machine in use, and was stopped.

The cone of ``u_cpl_build.cdata_write_data[0]`` in the ECO database holds no
cell of the ECO and comes from ``u_axi_read_port.beat_slot[0][0]``,
``beat_slot[1][0]`` and ``_206262_``, one of the 11 registers that synthesis
leaves unnamed. The netlist patch pairs them with the patched synthesis's
unnamed registers by order (``_206262_`` with ``_206411_``), while in the
patched netlist ``_206262_`` names an XNOR gate, so ``equiv`` finds no
partner for them and every register behind them differs. The likely fix is
to give ``files.synth`` the 1.0 names of those registers as the patch pairs
them, which ``equiv`` then proves or refutes. This was not run.

The 18 figures that ``--record`` wrote to ``runs/signoff.csv`` come from a
failing run on a database that is no longer the stage's result, and were
not kept.

7 Second ECO database
---------------------

The eighth ``make eco``, at commit 38402ce, released 21 held nets over new
cells in round 1, routed in five sessions of round 1 (13, 1, 1, 1 and 0
violations left) and two of round 2, and ended:

.. code-block:: text

   round2        19.7      22.6     155.4       2.0      29.3      11.6
   setup: 5 new cells sized to SLVT cells of their function
   hold: 17 buffers (BUFx2_ASAP7_75t_L, prefix eco_hold_), 0 endpoints left to setup or ports
   checks: 0 start cells moved or resized, 0 held nets with other wiring, 391 nets routed, 78 of them released from the held wiring
   eco stage: 59 min
   route: peak 10.1 GB, 44:17.30 wall

Each mode and corner read as on the first database (setup +19.7 ps at SS,
hold +2.0 ps at FF). ``signoff run --only frozen,lvs,routing`` on it read
the following figures, against the first database.

====================== ================ =================
Item                   First database   Second database
====================== ================ =================
``frozen``             7 of 7           7 of 7
``nets_rerouted``      369              403
``lvs`` shorts         7                0
``lvs`` opens          0                0 of 134,731
``routing`` violations 157              152
====================== ================ =================

The corner-spacing violations (52 on M2, 85 on M3, 3 on M4) and the
end-of-line ones remain, so the release of nets in a violation does not
reach them: the route session does not report them at all. The
``nets_rerouted`` goal of 369 no longer holds on this database.

8 Not run
---------

The release 1.0 flow was not run again (its database is run 019's), and
``make signoff`` did not run as one command: the ECO stage, the views, the
sign-off run and the own scripts were started one after another. The views
were not built again from the second ECO database. The own scripts ran on
the first ECO database: ``check-lef-route`` on the 1.1 LEF,
``check-xprop`` (XPROP PASS, 35 ports over 400 cycles), ``check-slvt``
(6.5% of 134,602 cells), ``check-clock``, ``check-buses`` and the scan shift
simulation all exited 0.
