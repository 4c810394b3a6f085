Run 027: clock slew at TT repaired in the ECO stage
====================================================

1 Purpose
---------

Run 026 missed the clock-pin slew limit of 60 ps at TT on 4 of 27,317 clock
pins (61.229 ps, the ``u_mmio.g_tag[5].tag_result`` flops). Run 027 repairs
it in the ECO stage on run 026's routed database and judges the result with
the sign-off's timing checks.

The run is ``make finish NUM_CORES=14`` in the development checkout whose
``build/`` held run 026's stages, with ``flow/eco.tcl`` of commit 6df7123.
Every stage through detailed routing was kept by its key, so only the fill,
the final report and the ECO stage ran (14 minutes). The timing checks ran
with ``signoff run --only timing --out build/signoff_027 -j 4`` and the
views with ``make handoff``, beside the first stages of run 028.

2 Cause
-------

The worst pins share one clock net, ``clknet_3_2_0_u_mmio.g_tag[5].tag_clock``,
a leaf of the gated tree of MMIO tag 5 with 11 loads, driven by a BUFx8 of
the LVT library. The slew at a clock pin is set by that net's driver and
wire, and every clock pin outside this tree stays under 51 ps at TT. Neither the
constraints nor the flow set a slew limit, and the libraries' own is 320 ps,
so nothing before the ECO stage holds a leaf to 60 ps at TT.

3 Repair
--------

The ECO stage now starts with a session at the typical corner. It extracts
the routed database, times every register and macro clock pin, and swaps
the driver of each clock net with a pin above 58 ps to its SLVT twin, which
has the same outline and pins, so the route stays as it is. The target lies
2 ps inside the limit because sign-off extracts the database again. The
setup session then reads the same parasitics, applies the clock swaps, and
judges hold after its own swaps against the figures before either. The
stage's slew report gives::

   before  6 clock pins above 58.0 ps at TT, worst 61.23 ps
   swap     clkbuf_3_2_0_u_mmio.g_tag\[5\].tag_clock   BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
   after   4 clock pins above 58.0 ps at TT, worst 59.71 ps

No other driver of the four pins has a twin that would help. A scratch
session of run 026's record (section 6) read 59.68 ps with the tree's root
swapped as well, so the stage swaps only the leaf. The setup session then
swapped the same 102 cells as in run 026::

   eco: start   setup slow -22.3 ps, hold slow 23.3 ps, setup fast 171.0 ps, hold fast 0.6 ps
   eco: clock   setup slow -22.3 ps, hold slow 23.3 ps, setup fast 171.0 ps, hold fast 0.6 ps
   eco: after   setup slow 19.1 ps, hold slow 23.3 ps, setup fast 171.0 ps, hold fast 0.6 ps

4 Result
--------

The sign-off's timing of run 027's final database is given beside run
026's in the following table (worst figures of both modes, ps).

============================== ========== ==========
Figure                         Run 026    Run 027
============================== ========== ==========
Clock-pin slew at TT           61.229     59.712
Setup at SS                    +19.1      +19.1
Setup at TT                    +124.1     +121.7
Setup at FF                    +164.9     +164.7
Hold at SS                     +25.4      +25.4
Hold at TT                     +10.4      +12.8
Hold at FF                     +2.6       +2.6
============================== ========== ==========

The repair leaves 0.29 ps of margin against the limit. It holds because
sign-off's extraction of the same database gives the same parasitics as the
stage's, but a later change to the tree or to the route near these flops
must be judged again at TT.

``make handoff`` on run 027's database wrote a LEF equal to the committed
abstract, and Liberty views whose figures lie within 0.0001 ps of the
committed ones at both corners, so the abstracts of run 026 stay under
``abstract/``.

5 Not run
---------

Only the timing group of the sign-off ran on run 027's database. The own
scripts, the drc, lvs and power checks and the hand-off comparison were
left to the release run, which rebuilds the same database.
