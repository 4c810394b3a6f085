Run 018: the release run
========================

1 Purpose
---------

Run 018 is ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit ``847fb88`` with an empty ``build/``, on the machine of run
017 with its 16 GB swap file. It is the release run of release 1.0. With
the release bars, ``signoff run`` runs every check, plants every fault of
``signoff/pcie_rp_txn.toml`` (the four that need the routed database among
them, which no earlier run planted), fails on an open item, and compares
its figures with run 017's record in ``runs/signoff.csv``.

Against run 017 (``10f88c5``) no input of the flow's stages changed in
content except ``flow/post_cts.tcl``, whose new lines only report. The
hand-off abstracts committed under ``abstract/`` were written from run
017's database without the inputs' driving cell (DR-31), so this run's
``rebuilt`` check holds them to views built by the same scripts from a new
database. The chip-top route check of the LEF runs in this run for the
first time in a whole ``make signoff``.

The run started at 05:38. The flow ended at 09:46 (4 hours 8 minutes), the
hand-off views and the chip-top route check of the LEF took 11 minutes, and
the sign-off step ran from 09:57 to 11:07. The own scripts then ran on the
final database, and the whole ``make signoff`` ended after 5 hours 42
minutes (341 min 48 s), within the aim of about six hours, and exited 0.

2 Flow stages
-------------

The stages repeated run 017's figures: the same synthesized netlist (the
same checksum), 3,695 hold buffers reported by the tree's repair and 7,073
counted in the database, global route at 34.53% of resources without
overflow (M2 55.21%), and the same violation count after every iteration
of detailed routing. The stage times and peaks are given in the following
table, from the flow's logs.

============================= =========== ===========
Stage                         Time        Peak memory
============================= =========== ===========
Synthesis                     3 min 49 s  1.0 GB
Floorplan with scan swap      3 min 24 s  1.5 GB
Placement and stitch          25 min 0 s  3.7 GB
Clock tree and its repair     11 min 57 s 3.2 GB
Global route and repair       41 min 56 s 4.9 GB
Detailed route                2 h 25 min  48.9 GB
Fill, final report and ECO    13 min 28 s 5.1 GB
============================= =========== ===========

The iterations of detailed routing on 14 threads are given in the following
table.

========= ========== =========== =========
Iteration Violations Time        Peak (GB)
========= ========== =========== =========
0         44,134     37 min 9 s  46.7
1         4,408      41 min 7 s  47.8
2         2,475      28 min 31 s 47.8
3         50         16 min 20 s 47.8
4         6          5 min 7 s   47.8
5         6          3 min 49 s  47.8
6         0          5 min 58 s  47.8
========= ========== =========== =========

The route took 2 h 18 min 7 s in the router's own count, 11 minutes more
than run 017's, with nothing else running beside it; iteration 0 took 7
minutes more. The machine's used memory reached 48.3 GB, with up to 4.4 GB
in swap during iterations 1 to 3. The router's peak of 47.8 GB is that of
runs 015 to 017, and the aim of 40 GB is not met.

The tree's hold buffers by endpoint class, as ``flow/post_cts.tcl`` counts
them in the database, are given in the following excerpt::

   post_cts: hold endpoints under the margin before repair, and hold buffers on their paths after
     macro_input     866 endpoints   2049 buffers
     input_port     1343 endpoints   1990 buffers
     output_port       0 endpoints      0 buffers
     chain_link     2213 endpoints   2245 buffers
     other           871 endpoints    449 buffers
     unattributed                     340 buffers
     total                           7073 buffers

The ECO stage read and swapped as in runs 016 and 017::

   eco: before  setup slow -5.9 ps, hold slow 22.4 ps, setup fast 157.8 ps, hold fast -0.1 ps
   eco: round 1, 27 endpoints below 15.0 ps, 60 cells swapped
   eco: after   setup slow 19.5 ps, hold slow 22.4 ps, setup fast 157.8 ps, hold fast -0.1 ps

3 Sign-off
----------

The sign-off step started at 09:57 with the release bars and took 70
minutes on 14 cores, 20 minutes more than run 017's, of which 22 minutes
went to the faults, run one after another. It ended::

   SIGNOFF PASS pcie_rp_txn: 31 passed; not applicable: frozen, antenna, levels

Every figure equals run 017's. The worst slack of each mode and corner is
given in the following table.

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
``SI``. Register-to-register setup in shift is +4,479 ps at SS.

The checks of the layout, of the abstracts, of the faults and of the
record read::

   routing  opens 0 of 134662 signal nets open; rules 0 violations; shorts 0 shorts
   drc      gds/wires 0 wires, vias or pins of the database are missing from the GDS; deck ran 258 rules
   lvs      shorts 0 shorts; opens 0 of 134664 nets open; ports 0 of 1775 ports lack their label on their pin
   ir       drop/VDD 1.9381 % (at most 3); drop/VSS 1.7289 % (at most 3)
   clocks   port_skew/func/SS/clk 0.027327 ns (at most 0.05); slew/func/TT 35.574 ps (at most 60)
   rebuilt  abstract/pcie_rp_txn.lef equals build/handoff/pcie_rp_txn.lef
   rebuilt  abstract/pcie_rp_txn_slow.lib 0 entries differ from build/handoff/pcie_rp_txn_slow.lib
   rebuilt  abstract/pcie_rp_txn_fast.lib 0 entries differ from build/handoff/pcie_rp_txn_fast.lib
   faults   mailbox_valid_unknown the command exited with 1 and printed 'XPROP mbx_valid unknown'
   faults   macro_off_edge the command exited with 1 and printed 'core edge'
   faults   slvt_over_ceiling the command exited with 2 and printed 'slvt_share: FAIL: SLVT'
   faults   abstract_pin_buried the command exited with 2 and printed 'No access point for block/rx_valid'
   faults   bus_net_unrouted the command exited with 2 and printed 'nets without a dbWire'
   faults   macro_clock_cut the command exited with 2 and printed 'no clock arrival at'
   faults   scan_flop_bypassed the command exited with 1 and printed 'wrong bits from cycle'
   record   setup_slack_ns 0.019462, recorded as 0.019462; hold_slack_ns 0.002016, recorded as 0.002016

The ``record`` check found all 19 figures of ``runs/signoff.csv`` measured
and equal to run 017's. Power is 240.0 mW on the workload. The bench passed
16 of 16 runs, gatesim 24 of 24, the mutation check 96.7% with control
mutants at 100%, and coverage 100% of lines and 99.2% of branches.

Before the sign-off step the run built the hand-off views from its own
database (12 minutes) and routed a chip top around the LEF that it built
(``make check-lef-route``)::

   lef_route_check PASS
   signal pins        1773, M4 640, M5 247, M6 639, M7 247, west 541, east 738, south 66, north 428
   detailed route     iterations 1 (last numbered 0), violations left 0, 58.7 s
   connected          1773 of 1773 nets
   over the block     0 shapes on M1 to M7

The own scripts passed on the final database::

   XPROP PASS 35 ports over 400 cycles
   slvt_share: PASS: SLVT 6.5% of 134535 cells, limit 35%
   clock_report: done (slow and fast corners)
   scan shift: 8 chains, 26898 flops, 6758 cycles; yosys 55.2 s, verilator 446.7 s, run 0.4 s, total 503.2 s

The bus figures (``make check-buses``) are equal to those committed in
``doc/bus_routed.rst`` from run 017, apart from the paths in its header.

4 Open
------

- The router's peak memory (47.8 GB) is over the aim of 40 GB, and the run
  needs swap that a fresh machine does not have (section 2).
- Hold at FF is +2.0 ps, on a scan chain link inside ``tx_build``.
- The cell count is 2.2 times the specification's estimate, one mutant
  survives the bench, and the LEF abstract obstructs M8 and M9 over the
  whole block (the README lists these with their reasons).
- The whole run took 35 minutes longer than run 017, 13 of them in
  detailed routing (with swap in use) and 20 in the sign-off step's
  faults; 5 hours 42 minutes leaves little margin under the aim of about
  six hours.
