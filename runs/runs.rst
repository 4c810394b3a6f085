Runs
====

Each run of the flow is listed in the following table. WNS and TNS are setup
figures at the slow corner, hold the worst hold slack at the fast corner,
and overflow the global-route overflow, each at the last stage reached. The
area is that of the flow's report at that stage (for runs 005 and 006, after
the tree and before its repair; for run 007 after its repair, with WNS and
hold from the tree stage; for run 008 after repair at global route, with the
DRC count of detailed routing's iteration 0; for runs 009, 010, 013, 015, 016, 017, 018, 026 and 028 the
figures of ``signoff run`` on the final database, with extracted parasitics,
where the DRC count is the router's and the area that of cells and macros;
for run 011 the placement's figures with ideal clocks; for run 012, cut off
during ``signoff run``, the flow's final report and detailed routing's
iteration 0; run 014 builds the hand-off views from run 013's database and
times nothing of its own; for run 019 the figures of release 1.0's
final database as its ECO stages read them, the stage's own hold figure
among them, before the 1.1 route failed; for run 021 the ECO stage's own
timing after its last rule check, with the markers between routed and held
nets that the check left as the DRC count; for runs 022 to 024 the
figures of the repair at global route, with the DRC count of detailed
routing's iteration 0; for run 025, which kept run 024's global route, that
count alone; for run 027, which repeats run 026's final stage on its routed
database, the figures of ``signoff run --only timing``, with run 026's DRC
count and area). A dash marks a figure that the stage reached does
not give.

=== ======= ============== ====== ====== ======= ======== ====== ======== ==========================================
Run Commit  Stage reached  WNS ps TNS ns Hold ps Overflow DRC    Area um2 Record
=== ======= ============== ====== ====== ======= ======== ====== ======== ==========================================
001 cde0895 synthesis      \-     \-     \-      \-       \-     25,801   First synthesis and the tracker size
002 cde0895 placement      -54.8  -4.16  \-      \-       \-     28,102   First placement on the sized core
003 919388f placement      +15.8  0      \-      \-       \-     25,240   Clock gates and the send stage
004 96e76e7 placement      +15.8  0      \-      \-       \-     25,240   Same placement as run 003 (layout picture)
005 b31baa9 global route   -362   -113.8 -82.7   0        \-     26,358   Placement of the corrected RTL, and on
006 4fdf1b9 clock tree     +0.9   0      -99.0   \-       \-     26,490   The full RTL with the constraint fixes
007 5ce6f8f global route   +0.4   0      +10.0   0        \-     26,467   Scan chains by clock branch
008 3ae9fcd detailed route +0.2   0      +10.0   0        81,837 27,175   First detailed route of the full block
009 4165fd7 sign-off       -48.1  -2.46  -9.4    0        62,065 26,994   First GDS and whole sign-off
010 d832ff5 sign-off       -39.7  -0.608 +0.6    0        32,828 26,957   make signoff from a clean checkout
011 b400bea placement      -53.9  \-     -13.7   \-       \-     \-       Synthesis with -nordff
012 8ed2a7e sign-off (cut) -31.1  \-     +0.49   0        52,014 \-       The fixes after run 010, cut off
013 521e54b sign-off       -11.0  -0.041 -1.0    0        31,267 26,723   make signoff with the fixes after run 010
014 e2318da hand-off views \-     \-     \-      \-       \-     \-       Hand-off views from run 013's database
015 fadf859 sign-off       -5.9   -0.010 +2.0    0        0      26,877   Detailed routing to convergence
016 ee369ce sign-off       +19.5  0      +2.0    0        50,784 26,877   ECO stage; its DEF lost wire shapes
017 10f88c5 sign-off       +19.5  0      +2.0    0        0      26,877   SIGNOFF PASS from a clean checkout
018 847fb88 sign-off       +19.5  0      +2.0    0        0      26,877   Release run: SIGNOFF PASS with the release bars
019 c98f263 ECO route      +19.5  0      -0.1    0        0      26,877   Release 1.0 rebuilt; first ECO stage of 1.1, route failed
020 170684a ECO sign-off   +19.7  0      +2.0    0        157    \-       ECO stage routed; sign-off FAIL (equiv, routing, drc, lvs)
021 f60585f ECO route      +19.6  0      +2.0    \-       5      \-       ECO rule check: 152 markers to 5 in eight checks; equiv names
022 3943746 detailed route +15.5  0      +10.0   0        45,065 27,328   Release 1.1 laid out anew; stopped in detailed routing
023 c7bfacf detailed route +15.0  0      +9.95   0        46,197 27,437   Release 1.1's whole make signoff; stopped in detailed routing
024 f11fdf5 detailed route +15.3  0      +9.69   0        46,683 27,465   Release 1.1 with the table hold at the pins; stopped in detailed routing
025 933f5f5 detailed route \-     \-     \-      \-       46,683 \-       Run 024's route continued; cut with its machine in iteration 1
026 03bec4c sign-off       +19.1  0      +2.6    0        0      27,284   Release 1.1 routed from an empty build; sign-off with --record
027 6df7123 timing checks  +19.1  0      +2.6    0        0      27,284   Clock slew at TT repaired in the ECO stage on run 026's route
028 0f5a0c0 sign-off       +19.1  0      +2.6    0        0      27,284   Release run of 1.1: SIGNOFF PASS with the release bars
=== ======= ============== ====== ====== ======= ======== ====== ======== ==========================================

``runs/signoff.csv`` holds the main figures of run 026's final database,
written by ``make signoff SIGNOFF_FLAGS=--record`` in the run's checkout.
The sign-off's record check holds later runs to them within 2%, so the file
is written again, by the same command, after a change that moves them.
