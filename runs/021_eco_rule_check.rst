Run 021: rule check of the routed change, and register names for equiv
======================================================================

1 Purpose
---------

Run 021 takes up the two items that run 020's ECO sign-off left open: the
corner-spacing and end-of-line violations between routed and held nets
(``routing``, ``drc``), and the registers that ``equiv`` could not pair.
It ran in the development checkout on the release 1.0 database of run 019
(its stage keys are release 1.0's, so ``make eco`` kept it), as four runs of
``make eco NUM_CORES=14``, now with the ECO stage on 14 threads
(``ECO_THREADS`` defaults to ``NUM_CORES``). No ECO database of this run
reached ``signoff run`` as a whole, and the ECO configuration was not
signed off.

2 Register names for equiv
--------------------------

Synthesis leaves 11 registers without an RTL name. The netlist patch pairs
them with the patched synthesis's unnamed registers by number
(``register_partners`` in ``eco_changes.json``: ``_206409_`` with
``_206260_`` to ``_206419_`` with ``_206270_``), and the ECO database keeps
the start names, while the patched synthesis gives those numbers to gates
(``_206262_`` is an AND2 there). ``flow/eco_synth_names.py`` writes a copy
of the patched synthesis netlist in which each of the 11 registers takes
its partner's name and the gate that held it takes the register's old one;
``make eco`` writes it to the variant's results as ``1_2_yosys.v``, and
``files.synth`` of ``signoff/pcie_rp_txn_eco.toml`` names it.

``signoff run --only equiv -j 4`` with that netlist on run 020's second ECO
database read:

.. code-block:: text

   ERROR equiv        4 of 6 items passed, 547 s
           error registers: 66 of 26906 registers' next states are undecided: u_ohdr_q.g_head[2].slot_data[112],
                 u_ohdr_q.g_head[3].slot_data[112], u_rx_parse.u_ecrc_check.stage2_term[0], ... and 61 more
           error macros: 3 of 3334 macro inputs are undecided: u_pdata_q.g_bank[2].u_sram.u_wrapper.u_macro/wdata_in[0],
                 u_cdata_q.g_bank[2].u_sram.u_wrapper.u_macro/wdata_in[1], u_cdata_q.g_bank[0].u_sram.u_wrapper.u_macro/wdata_in[63]

The 516 differing registers of run 020 are gone. The points left are the 32
CRC terms of ``u_rx_parse.u_ecrc_check.stage2_term`` and the 32 of
``u_tx_build.u_ecrc_gen.stage2_term``, two bits of the outbound header
queue's head stages and three check bits of the SEC-DED encoders, all of
them XOR trees; run 020's failed run had the same 66 registers among its
347 undecided ones. The ECO keeps release 1.0's trees, and the patched
synthesis regrouped them, though the RTL of those units did not change:
the cone of ``stage2_term[0]`` holds 192 XNOR2, 20 XOR2 and 73 BUFx2 cells
in the 1.0 synthesis and 188 XNOR2, 23 XOR2, 68 BUFx2 and 10 BUFx3 in the
patched one, over the same 157 registers. The check sweeps one miter of
the whole block, and its last command (``abc.log.cmd``) was ``&fraig -x -C
50000; &sat -a -z -C 50000``. On release 1.0, where both netlists come from
one synthesis, the same check passed at its first limit of 1,000 conflicts
in 66 s.

The netlist patch had proved the same cones equal between the two
syntheses by a structural hash in which XOR and AND trees are flattened,
and the CRC terms that a conflict limit left open by ABC's ``&cec`` on a
miter of each endpoint alone. ``flow/eco_equiv.py`` applies those steps
to the ECO database against ``files.synth``: registers, clock gates,
latches, macros and ports cut and paired by name, ``scan_en`` and
``scan_mode`` held at 0, every data, enable and macro input and every
output port but the scan outputs compared. On release 1.0 (its synthesis
netlist against run 019's final database) it found all 31,380 endpoints
equal by hash in 23 s. With the first XNOR gate of that synthesis netlist
made an XOR (``make check-eco-equiv-fault``) it failed on
``u_read_issue.plan[46]$_DFF_P_/D``, different in random simulation, as it
must.

A fourth ``make eco`` at commit f60585f with ``ECO_RULE_CHECKS=1`` stopped
after the first rule check (152 markers, as in section 3) and left its
database as ``6_1_fill-failed.odb``, which serves for the equivalence runs
below; it is not a sign-off candidate. ``make check-eco-equiv`` on it with
6 threads passed in 136 s:

.. code-block:: text

   endpoints compared                        31387
   equal by structural hash                  20505
   proven by the SAT sweep                   10872
   proven by &cec one endpoint at a time        10
   not proven                                    0
   different in random simulation                0
   open in one netlist only                      0
   database instances without a partner          2  scan_lockup_3 scan_lockup_3_

The ten endpoints that only ``&cec`` proved are CRC terms of
``u_rx_parse.u_ecrc_check.stage2_term`` (0, 5 to 8, 16, 20, 23, 26, 30).

``signoff run --only equiv -j 6`` on the same database, with ``patience``
raised from 4 to 16 in a copy of the configuration, read the same 66
registers and 3 macro inputs undecided in the same 547 s, so the limit that
binds is not a time-out. With the rows of ``signoff/pending`` the item
reads as open.

3 Rule check of the routed change
---------------------------------

The route session holds every net that it does not route as special wiring,
and its router reports no corner-spacing or end-of-line violation against
those nets. The stage now runs the detailed router's rule check
(``drt::check_drc``) on its own database, where every net is regular, in a
box 2 um around the pins of the routed nets (``flow/eco_route_check.tcl``).
With the flow's route guides and grid the check had reached 20 GB on 4
threads and was stopped; without guides and on a grid of 7 rows (1.89 um)
it took 62 s and 12.4 GB on 4 threads, and 40 to 50 s and 16.1 GB on 14.
In the box of run 020's change it found 66 markers on the release 1.0
database, 12 of them between two nets, which the sign-off routing check
does not report (1.0 passed it). So the stage acts only on markers between
a routed net and another net.

On the routed change the check found 176 markers, 152 of them between a
routed and another net, as many as ``routing`` had found in run 020. The
attempts to clear them are given in the following table.

=== ================================================ ==============================================
No. Fix of the markers                               Result
=== ================================================ ==============================================
1   Release of both nets of each marker and of the   2,229 nets routed again (1,977 held until then),
    signal nets of standard cells within 0.5 um,     route session 10 min 29 s and 20.0 GB;
    as the route session does with its own           check 2: 459 markers, 443 with a routed net;
    violations                                       5,826 nets to release next. Stopped
2   Routed net of each marker again, with a          The router counted the held wires inside the
    keep-out on the marker's layer 0.06 um round     keep-outs as shorts and released those nets
    the spot; the held net released where the        one by one. Stopped
    keep-out would cover a pin of the routed net,
    where a keep-out was already at the spot, or
    off M2 to M7
3   As 2, with held wires inside a keep-out taken    152, 88, 46, 42, 17, 17, 4 and 5 markers over
    as no fault, and the keep-outs at a routed       checks 1 to 8; 179 keep-outs and 110 held nets
    net's violation dropped                          released by check 8; the stage then stopped on
                                                     a variable that the loop had overwritten
=== ================================================ ==============================================

Each loop of attempt 3 took 5 to 11 minutes: a route session of 2 to 5.5
minutes, another of the same length where the router had put a routed net
into a keep-out and the keep-outs there were dropped, and the check. The
route sessions peaked at 7.3 to 13.0 GB. Setup and hold after the loops
read as before them (setup +19.6 ps at SS, hold +2.0 ps at FF over the
block; +29.5 and +11.4 ps on the ECO's endpoints):

.. code-block:: text

   round2        19.7      22.6     155.4       2.0      29.3      11.6
   check1: 176 markers in 111.9 0.2 241.9 125.9 um, 152 between a routed and another net, 2 between held nets, 22 of one net
   check5: 28 markers in 109.2 0.2 244.7 125.9 um, 17 between a routed and another net, 1 between held nets, 10 of one net
   check7: 15 markers in 109.2 0.2 244.7 125.9 um, 4 between a routed and another net, 1 between held nets, 10 of one net
   check8: 16 markers in 109.2 0.2 244.7 125.9 um, 5 between a routed and another net, 1 between held nets, 10 of one net
   fixed         19.6      22.5     155.5       2.0      29.5      11.4

The five markers of check 8 are corner spacing on M2 and M3 and one
end-of-line keep-out on M2. One pair, ``net19534`` and ``net19277`` at
150.436, 23.346 um on M2, stood at checks 7 and 8 although a net of it had
been routed again with the other released, so that the route session saw
both as regular nets.

The route session of round 1 was then run again by hand on its own inputs
(the DEF and net list that the last run wrote) with the router's rule check
added after the route, over the whole window: it found 34 markers (shorts,
end-of-line keep-out and spacing, metal spacing, one minimum width) and no
corner spacing at all, while the router ended with 13 violations. The
stage's check on its own database, after the same route and one more
round, found 152 markers between a routed and another net, most of them
corner spacing. So the route session's router and checker do not apply the
corner-spacing rule against the held nets in the form that the session
gives them (special wiring), and the window, its grid and the splice are
not the cause. That hand run took 12 min 30 s on 4 threads beside the
stage, with a peak of 30.3 GB, since the check ran with the global route's
guides loaded.

After check 8 the stage stopped with ``missing value to go with key``: the
fix loop had written its keep-out count into the variable that holds the
added cells, which the last check of held wires over new cells reads. The
stage wrote no database. The loop now uses a name of its own, and allows
``ECO_RULE_CHECKS`` checks (12 by default).

4 Open
------

The route session cannot see corner spacing against held nets, and routing
the nets of each marker again cleared 97% of the markers in eight checks
but not the last five.

A detailed route of the change on the ECO database itself, where every net
is regular, was tried by hand on the fourth run's database: ``global_route
-start_incremental``, the wires of the 228 nets of the 152 markers
destroyed, ``global_route -end_incremental`` (8 s) and ``detailed_route``
on 14 threads. Pin access and data preparation took 4 minutes at 4.7 GB;
pass 0 then grew to 22.3 GB at 10% of the die and 38.5 GB at 20%, with 0
violations, and a watchdog stopped it at 42 GB. On the whole die the
router's memory grows with the windows it has done, however few nets are
dirty, so this way needs the route session's trimmed die.

A route session that keeps held nets as regular wiring where every pin
lies in the 5 um bins round the routed nets' pins (16,051 nets; the rest
and every net with a port or on a clock held as special wiring) was tried
once by hand on round 1's inputs, on 14 threads: its router, which may move
those nets, ended pass 0 with 470 violations and stopped in pass 2 with
DRT-1231 (``u_pdata_q.g_head[1].slot_data[268]$_DFF_P_/SE`` has no access
point) after 5 min 31 s at 14.1 GB. Its result was not judged.

Not tried: that session with the nets of such a pin's cell destroyed and
routed again, as ``signoff help closing`` (section asap7) advises for DRT-1231; and
keep-outs at the held wires' convex corners near the routed nets before the
first route. A routed net that crosses a keep-out
can also be left to the rule check instead of a second route session,
which would halve a loop's time.

5 Simulation checks on the patched RTL
-------------------------------------

``make -n signoff`` at commit 1c00ef2, meant only to list the steps, ran
``signoff run signoff/pcie_rp_txn_eco.toml -j 14`` (make runs a recipe that
calls make even under ``-n``), with no ECO database in place. In its 12
minutes the checks that need no layout passed on the patched RTL:
``bench`` 16 of 16 runs, ``mutants`` 96.7% (29 of 30 caught, one proved
equivalent; control 100%), ``coverage`` 100% of lines and 99.2% of
branches, ``design``, ``lock`` and ``size``, and ``gatesim`` passed its 12
runs on the patched synthesis netlist; every check of the layout failed
for want of ``6_final.odb``. ``design``, ``mutants`` and ``gatesim`` had
failed in run 020's first ECO sign-off, when the bench could not be built
on a netlist.

6 Not run
---------

No ECO database of this run went through ``signoff run`` as a whole, the
views were not built again, and ``runs/signoff.csv`` has no 1.1 record.
The 1.1 abstracts under ``abstract/release_1.1/`` and the ``[[goal]]``
bounds of the ECO configuration are still run 020's. The release 1.0 flow
was not run again.
