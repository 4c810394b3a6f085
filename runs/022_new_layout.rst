Run 022: release 1.1 as a new layout
====================================

1 Purpose
---------

Run 022 is the first flow run of release 1.1 from its own sources. The
window lock, which runs 019 to 021 tried to add as an ECO on release 1.0's
database, is now in the RTL, together with the receive repairs, the
``CPL_TIMEOUT`` floor and the shorter mailbox release. It ran as ``make
finish NUM_CORES=14`` in the development checkout at commit 3943746, with
an empty ``build/`` on a new machine, from 22:12.

2 What changed
--------------

The changes to the RTL, the bench and the constraints since release 1.0
are given in the following table.

======= ===================================================================================================
Commit  Change
======= ===================================================================================================
931c879 The window-lock patches of ``eco/`` applied to the sources (``reg_file``, bench, model, documents)
4f7a51d The shift constraints hold ``rst_n`` and ``cfg_rst_n`` at 1 and no longer source the reset bounds
26ad353 ``mmio`` floors ``CPL_TIMEOUT`` at 16
7166bd3 The mailbox release goes from the fence to ``mbx_port``'s output register in one cycle
7fc702f ``rx_parse``: receive table decode, size check, one counter per drop, two table markers, late tail
9101a6a Bench cases for the receive, timeout, marker and rate faults, and the mailbox latency to the handshake
22a839d ``rx_parse``'s late-write tail beat built from two vectors, so that Icarus compiles it (after the run)
======= ===================================================================================================

Commit 22a839d came after the run had synthesized, and it changes no
logic. A later ``make`` in this checkout synthesizes again, because the
stage key follows the content of the RTL.

3 Simulation checks
-------------------

``signoff run --only lock,design,bench -j 4`` at commit 3943746 passed 16
of 16 bench runs (1,474 s beside the flow) with these figures::

   figures: bench_rx_throughput_pct=100 bench_tx_throughput_pct=100 bench_tx_throughput_250_pct=53.1
            bench_posted_latency_cycles=8 bench_mailbox_latency_cycles=7

The run ``latency`` printed each mailbox case, counted to the handshake::

   mailbox latency, last B and the window write's last beat on one edge: 7 cycles
   mailbox latency, window write with nothing to wait for: 7 cycles
   mailbox latency, message waiting for one B: 3 cycles

Before the repairs, the same bench gave 10 of 16: the receive rate was
94.8% on the new write mix, the mailbox latency 8, and the new cases of
``ecrc``, ``mmio``, ``ordering`` and ``lock`` failed on the faults they
were written for. The model's tests pass (94), and the three Murphi runs
find no error on the model without the release register (messages
15,381,840 states in 79 s, order_point 597,264 in 46 s, its stall variant
1,438,208 in 109 s, on 3 threads).

The rest of CI's simulation lane ran in the same checkout, on the RTL of
commit 22a839d: the model's tests (94 passed), the four-state simulation
(``XPROP PASS 35 ports over 400 cycles``, after the Icarus fix of that
commit; at 3943746 it failed to compile ``rx_parse``), ``mutants`` (96.7%,
29 of 30 caught, control 100%, the one survivor of release 1.0) and
``coverage`` (100% of 1,852 lines, 99.2% of branches).
``scripts/bench_tracker32.sh`` gave 100% on the receive stream with 32
tracker entries and 250-cycle write responses on the new write mix (5,450
beats in 5,450 cycles). ``signoff run --early`` on the run's globally placed
database passed lock, placement, exceptions, constrained and sdc, and the
floorplan check on it passed at 56.0% utilization, with eight complete
chains of 3,414 or 3,415 flops (release 1.0: 3,362 or 3,363).

4 Flow stages
-------------

Synthesis gave 23,186.8 um2 with the macros (release 1.0: 23,145), which
starts the core at 50.9% (``IFP-0104``). The clock tree's repair inserted
4,513 hold buffers, and ``post_cts.tcl`` counts 7,312 in the database
(release 1.0: 7,073). Setup after the tree's repair is met with the 15 ps
margin (``final ... 15.093``), and hold with its 10 ps margin.

Global routing ended without overflow at 34.45% of the resources::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              706123        378932           53.66%             0 /  0 /  0
   M3             1200522        574167           47.83%             0 /  0 /  0
   M4             1113766        475750           42.72%             0 /  0 /  0
   Total          5655080       1948223           34.45%             0 /  0 /  0

Its repair started at -36.1 ps on ``u_rx_parse.hold_body[32]`` and ended
at +15.5 ps against the same 15 ps margin. The picture shows the database
after global routing as ``scripts/layout_image.tcl`` draws it, each unit's
cells in its own colour and the macro outlines in white, without wires.

.. image:: images/placed_022.png

============================= =========== ===========
Stage                         Time        Peak memory
============================= =========== ===========
Synthesis                     4 min 47 s  0.7 GB
Floorplan with scan swap      3 min 40 s  1.5 GB
Global placement              17 min 29 s 2.5 GB
Detailed placement and stitch 10 min 10 s 3.7 GB
Clock tree and its repair     18 min 20 s 3.2 GB
Global route and repair       42 min 17 s 4.9 GB
============================= =========== ===========

Detailed routing started at 00:01 on 14 threads. Its pin access took 9
minutes, and iteration 0 ended after 71 minutes 44 seconds (release 1.0:
37 minutes 9 seconds) with a peak of 46.3 GB and about as many violations
as release 1.0's 44,134::

   [INFO DRT-0199]   Number of violations = 45065.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   3292    134    811     33   1252     97    320     21    116      1     13
   eolKeepOut           0   9957      0   1147      0   1528      0    295      0     48      0      9

5 Where the run stopped
-----------------------

Global routing took as long as in run 018, but iteration 0 of detailed
routing took nearly twice as long, with nothing else running for its first
half hour. Clock tree synthesis, which shared the machine with the
mutation runs, took 18 minutes against 12. At that rate for the later
iterations, detailed routing alone would have ended after about four and a
half hours, so the run could not reach its final database within the
working session. It was stopped at 02:02, during iteration 1 of detailed
routing, whose last lines were::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 32833 violations.
       elapsed time = 00:31:12, memory = 47161.27 (MB).

Nothing after global routing was judged: no extracted timing, no sign-off check on a routed database, no hand-off
views, IR drop, power, DRC or LVS.

A whole ``make signoff`` on this run's machine therefore takes longer than the 5
hours 42 minutes of run 018, and a release run needs a session of its own
from its start.

6 Other probes
--------------

The bench's runs with the new cases were also built with 48 tracker entries
outside the sign-off (a copy of the top with ``TRACKER_ENTRIES(48)``, run
with ``+tracker=48`` and each run's own response latencies, in the manner
of ``scripts/bench_tracker32.sh``). Every one passed: ``ecrc,rx_size,
rx_kind,rx_counters``, ``mmio,mmio_lanes,timeout_floor``,
``lock,table_markers``, ``stress,unaligned_rate +seed=1``, ``workload``
with 250-cycle write responses (receive and transmit 100%), ``latency``
(posted 8, mailbox 7) and ``ordering``.
