Run 024: release 1.1 with the table hold at the pins
====================================================

1 Purpose
---------

Run 024 lays out release 1.1 with one more RTL change, the hold of
``rx_ready`` at the pins while a table marker waits for room (commit
f11fdf5). Before it, ``rx_parse`` held only its own ``beat_ready`` while
the marker waited, and ``rx_port``'s port and skid registers went on taking
up to two beats at the pins. A table write acknowledged during the wait was
merged into the waiting marker, whose table copy was loaded when it went
in, so a TLP that the pins had accepted before that write was looked up in
the new table and placed behind the marker. Its stream was then wrong
(interface specification, sections 4.8 and 6.3), and a later message's
fence left it out (section 4.2). Now ``rx_port`` holds ``rx_ready`` low at
the next TLP boundary at the pins while a marker is due and the posted
header queue holds two, and ``rx_parse`` takes the TLPs accepted before
that boundary ahead of the marker with the old table (datasheet, section
5.1).

The run is ``make finish NUM_CORES=14`` in the development checkout, started
at 10:12 with the RTL of commit f11fdf5, on the machine and ``build/`` of
run 023. The RTL change restarted every stage from synthesis. The bench,
the model and the mutation and coverage checks ran beside the flow, on 2 to
3 threads each, so the stage times below are longer than the flow's own.

2 Checks of the RTL
-------------------

The testbench's new case ``table_hold`` (bench run
``+test=lock,table_markers,table_hold``) follows the fault's sequence: every
tracker entry taken with its response held, six 256-byte writes queued,
``STREAM[10]`` and ``STREAM[11]`` written so that two markers wait, then
``STREAM[12]``, MWr A of requester 0x0300 50 cycles later and
``STREAM[4]`` rewritten 20 cycles after that. It decides A's stream and
fence from the edge at which A's first beat is accepted. The results are
given in the following table.

========== ======= ========================================================= ==========================================
RTL        Entries Sub-case ``message``                                      Sub-case ``ecrc``
========== ======= ========================================================= ==========================================
b7f9c6f    16      FAIL, message rx #23 released before write rx #22 (A)     FAIL, ``ECRC_ERR[0]`` is 1, expected 0
b7f9c6f    48      FAIL, message rx #55 released before write rx #54 (A)     FAIL, the same
f11fdf5    16      PASS, A accepted at edge 1031, after the sixth response   PASS
f11fdf5    48      PASS, A accepted at edge 1061, after the sixth response   PASS
========== ======= ========================================================= ==========================================

On b7f9c6f A is accepted at edge 970, before the ``STREAM[4]`` write is
requested at edge 990. With the hold, A waits at the pins until the
oldest marker can leave, takes the new entry, and the message leaves with
A's response still held, as the rules allow for a TLP accepted after the
table write.

The other eleven bench runs pass on the new RTL at 16 entries (a Verilator
build of the bench outside sign-off), and ten runs, the new case among
them, pass at 48 entries (a copy of the top with ``TRACKER_ENTRIES`` of
48, outside sign-off), with 100% receive and transmit rate at 250-cycle
write responses, posted latency 8 and mailbox latency 7.

The Python model now looks a TLP up in the table as it stood at its first
beat and fences by that beat. Three of its five new tests failed before
that change (96 passed, 3 failed) and all 99 pass after it. Both Murphi
models held the rule already, since a table write there puts in its marker
in the same step. Their mailbox check now marks the writes before a table
write at the write itself, with a cover that a message waits for a write
of another stream from before a table write: ``messages`` 7,189,380
states, ``order_point`` 582,000 and its stall variant 1,412,480, no error,
each cover reached. Neither model holds the bound of two markers or the
hold at the pins.

At commit bacc107 (the current RTL and bench), ``signoff run --only
coverage`` reached 100% of lines and 99.2% of branches, and ``signoff run
--only mutants`` caught 29 of 30 mutants (96.7%, control 100%), with the
known survivor in ``tx_build``'s freed-space pulses. At commit 677336b,
with the same RTL and bench, ``signoff run --only lock,design,bench``
passed 16 of 16 bench items, with the figures of the README's targets
table.

``signoff run --early`` on the placed database (``3_3_place_gp.odb``)
passed lock, placement, exceptions, constrained and sdc.

3 Flow stages
-------------

The stage times of the flow's logs are given in the following table,
beside those of run 023.

============================= =========== =========== ============
Stage                         Time        Peak memory Run 023 time
============================= =========== =========== ============
Synthesis                     7 min 16 s  1.0 GB      5 min 51 s
Floorplan with scan swap      6 min 30 s  1.5 GB      5 min 32 s
Placement and stitch          39 min 21 s 3.6 GB      39 min 1 s
Clock tree and its repair     21 min 58 s 3.2 GB      18 min 41 s
Global route and repair       50 min 30 s 4.9 GB      38 min 46 s
Total to global route         2 h 5 min               1 h 48 min
============================= =========== =========== ============

Synthesis gave 23,206.8 um2 with the macros (run 023: 23,278.4). The
tree's repair inserted 8,273 hold buffers in all (1,686 behind macro
inputs, 2,815 behind input ports, 2,147 on chain links). The stitch made
eight chains of 3,414 or 3,415 flops (27,315 scan flops). Global routing
ended without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              705796        381717           54.08%             0 /  0 /  0
   Total          5654753       1980191           35.02%             0 /  0 /  0

Its repair started from 634 endpoints below the 15 ps setup margin and
1,044 below the hold margin, inserted 59 buffers and 1,054 hold buffers,
and ended at +15.26 ps of setup at SS and +9.69 ps of hold (estimated
parasitics), with 144,759 instances (144,736 cells and 23 macros),
27,464.7 um2 and 60.0% of the core. The picture shows the database after
global routing as ``scripts/layout_image.tcl`` draws it, each unit's cells
in its own colour and the macro outlines in white, without wires. The
macro rows are those of run 022, and the units lie in the same regions
with shifted borders.

.. image:: images/placed_024.png

4 Detailed routing
------------------

Detailed routing started at 12:21 on 14 threads, with the bench's
32-entry build and the mutation check beside it for its first 100
minutes. Its pin access took 10 minutes 13 seconds. The iterations are
given in the following table, with runs 023 and 018.

========= ========== =========== ========= ========== =========== ==========
Iteration Violations Time        Peak (GB) Run 023    Run 023 time Run 018
========= ========== =========== ========= ========== =========== ==========
0         46,683     88 min 10 s 47.0      46,197     66 min 34 s 44,134
1         stopped    \-          47.2      4,761      95 min 7 s  4,408
========= ========== =========== ========= ========== =========== ==========

Iteration 0 left the same classes on the same layers as in run 023, most
of them end-of-line keep-outs and rechecks on M2::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      134    871      0   1960      0   1849      0    539
   Recheck             39   9172      0   5691      0   1742      0    345
   Short                0   3307    135    862     40   1305    128    426
   eolKeepOut           0  10275      0   1150      0   1666      0    344

The machine used at most 48.3 GB of memory and 0.3 GB of swap in
iteration 0, and 5.1 GB of swap in iteration 1 (``free``, read every 30
seconds).

Iteration 1 had done 80% of its windows after 93 minutes 33 seconds (run
023: 76 minutes 36 seconds), with 12,985 violations (run 023: 12,685), when
the run was stopped at 15:35, so that the working session could end with
its work landed::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 80% with 12985 violations.
       elapsed time = 01:33:33, memory = 47181.09 (MB).

The violation counts stayed within 4% of run 023's at every report. Iteration
1 ran with nothing else on the machine and still reached 80% 22% later than
run 023's; the cause was not traced.

5 Next
------

Every stage through global route is kept in ``build/`` by the content of
its inputs at 14 threads, so ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--record`` in this build folder starts at detailed routing,
about 5 hours 25 minutes to the final database on this machine with
nothing beside it, and the views and the sign-off take about 2 hours 30
minutes more (run 023's record, section 4). Nothing after global routing
was judged in this run: no extracted timing, no sign-off check on a routed
database, no hand-off views, IR drop, power, DRC or LVS, and no gate-level
run of the new netlists.
