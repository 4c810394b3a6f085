Run 023: release 1.1's new layout, the flow's time on this machine
==================================================================

1 Purpose
---------

Run 023 is the second flow run of release 1.1 and the first of its whole
``make signoff``. It ran as ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--record HANDOFF_RUN='run 023'`` in the development checkout
at commit c7bfacf, from 03:08, on the machine of run 022 with run 022's
``build/``. The RTL differs from run 022's only by commit 22a839d
(``rx_parse``'s late-write tail beat in a form that Icarus compiles, the
same logic), so every stage ran again from synthesis. Nothing else ran on
the machine during the flow.

2 Flow stages
-------------

The stage times and peaks of the flow's logs are given in the following
table, beside those of run 018, the release run of 1.0.

============================= =========== =========== ============
Stage                         Time        Peak memory Run 018 time
============================= =========== =========== ============
Synthesis                     5 min 51 s  1.0 GB      3 min 49 s
Floorplan with scan swap      5 min 32 s  1.5 GB      3 min 24 s
Placement and stitch          39 min 1 s  3.6 GB      25 min 0 s
Clock tree and its repair     18 min 41 s 3.1 GB      11 min 57 s
Global route and repair       38 min 46 s 4.8 GB      41 min 56 s
Total to global route         1 h 48 min              1 h 26 min
============================= =========== =========== ============

Synthesis gave 23,278.4 um2 with the macros (run 022: 23,186.8), and the
floorplan starts at 51.1% (``IFP-0104``). The tree's repair inserted 2,447
hold buffers, and ``post_cts.tcl`` counts 8,046 hold buffers on the paths
in the database (run 022: 7,312; release 1.0: 7,073), 3,051 of them behind
input ports and 2,260 on chain links. Global routing ended without
overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              705894        384877           54.52%             0 /  0 /  0
   Total          5654851       1978697           34.99%             0 /  0 /  0

Its repair ended at +15.0 ps of setup at SS against the 15 ps margin and
+9.95 ps of hold (estimated parasitics), with 144,479 instances (144,456
cells and 23 macros), 27,436.5 um2 and 60.0% of the core.

3 Detailed routing
------------------

Detailed routing started at 04:59 on 14 threads. Its pin access took 7
minutes 31 seconds. The iterations are given in the following table, with
run 018's.

========= ========== =========== ========= ========== ===========
Iteration Violations Time        Peak (GB) Run 018    Run 018 time
========= ========== =========== ========= ========== ===========
0         46,197     66 min 34 s 47.7      44,134     37 min 9 s
1         4,761      95 min 7 s  47.7      4,408      41 min 7 s
========= ========== =========== ========= ========== ===========

Iteration 0 used 14 hours 35 minutes of processor time in its 66.5
minutes and iteration 1 used 20 hours 59 minutes in its 95 minutes, 13.2
of the 14 threads busy on average in both. Iteration 0 ran without swap,
and iteration 1 with up to 5.6 GB in swap (``free``, read every 30
seconds). The kernel's pressure count (``/proc/pressure/memory``) gave 14
seconds in all in which any task waited for memory, from the machine's
start to 07:52. The router was therefore held by the processor, not by
memory: about the same work as run 018's (violations within 8% after each
iteration), on the same thread count, ran 1.8 and 2.3 times slower. The stages before it that run on one to three threads
also took 1.5 to 1.7 times as long (floorplan, placement, clock tree),
while global route and its repair took as long as in run 018.

Iteration 2 had done 60% of its windows after 36 minutes 27 seconds (run
018: the whole iteration in 28 minutes 31 seconds), with 3,226
violations, when the run was stopped at 08:30, since it could no longer
reach its final database within the working session::

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 60% with 3226 violations.
       elapsed time = 00:36:27, memory = 46699.94 (MB).

Nothing after global routing was judged: no extracted timing, no
sign-off check on a routed database, no hand-off views, IR drop, power,
DRC or LVS.

The flow wrote a stage's key only when the whole target ended, so the
stop left no keys for the five stages that had ended. After the stop,
``flow/reuse.sh stamp grt`` recorded them, once the keys it had prepared
at the start were found equal to keys computed afresh from the checkout
in an empty work folder (synthesis ``4e7ba29a``, global route
``d18ae4c7``).

4 What the times mean
---------------------

The rest of the run is estimated here, not measured: the later iterations
of detailed routing at iteration 1's ratio to run 018 (2.3 times its 59.7
minutes for iterations 2 to 6) and the steps after the flow at 1.5 times
run 018's (fill and final report 13.5 minutes, hand-off views and the LEF
check 11, ``signoff run`` 70, own scripts 17). Detailed routing would then
take about 5 hours 6 minutes, the flow about 7 hours 15 minutes and a
whole ``make signoff`` from an empty ``build/`` about 9 hours 40 minutes,
more than the working session in which a run is started.

Every stage through global route is kept in ``build/`` by the content of
its inputs (``flow/reuse.sh``) at 14 threads, so a later ``make signoff
NUM_CORES=14`` in this build folder starts at detailed routing as long as
no input of an earlier stage changes: about 5 hours 25 minutes to the
final database, and then about 2 hours 30 minutes for the views and the
sign-off in a session of their own. A release run from a clean checkout
with an empty ``build/`` does not fit in one session on this machine.
After this run, ``flow/flow.mk`` matches, builds and stamps the stages one
after another up to its target, so a run stopped in a later stage keeps
the keys of those that ended. ``make cts NUM_CORES=14`` in this build
folder then kept every stage (21 seconds) and left global route's key in
place.
