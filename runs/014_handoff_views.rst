Run 014: hand-off views from run 013's database
================================================

1 Purpose
---------

Run 014 builds the views that a chip top reads from run 013's final
database (``6_final.odb``, ``6_final.spef``, ``6_final.v`` and
``6_final.gds`` of run 013's results) and holds the abstracts to the block.
It is ``make handoff NUM_CORES=1`` with ``FLOW_RESULTS`` set to run 013's
results folder, with the scripts of commit ``e2318da``, followed by ``make
check-handoff`` with those of commit ``5857618``. No flow stage was run
again. ``make handoff`` took 10 min 59 s on one thread, with a peak of
3.7 GB in the constraint sessions, which load three corners. ``make
check-handoff`` took 4 min 33 s.

The views are listed in the following table. The LEF and the two Liberty
files are committed under ``abstract/``.

=========================== ==================================================
View                        Content
=========================== ==================================================
``pcie_rp_txn.gds``         the flow's GDS, copied
``pcie_rp_txn.v``           ``write_verilog`` without fill, tap and decap,
                            equal to ``6_final.v`` below its header
``pcie_rp_txn_*.spef``      one extraction (the commands of the flow's final
                            report and ``rcx_patterns.rules``, the kit's one
                            set of rules), copied for the slow, typical and
                            fast corners with a header that says so, and
                            equal to ``6_final.spef`` apart from the date
``pcie_rp_txn_*.sdc``       the ``func`` and ``shift`` SDC read on the
                            database at the slow, typical and fast corners
                            with the tree built, then ``write_sdc``
``pcie_rp_txn.lef``         ``write_abstract_lef -bloat_occupied_layers``,
                            with obstructions added on V1 to V8
``pcie_rp_txn_*.lib``       ``write_timing_model`` at the slow and the fast
                            corner, one session each, ``func`` mode, with its
                            figures corrected to the block's sign-off figures
=========================== ==================================================

2 Liberty abstracts
-------------------

``write_timing_model`` alone gave figures that sign-off does not measure, for
three causes.

- It leaves out the derates and the clock uncertainty. Its model was the
  same to the last digit with and without them, and every one of its 3,324
  setup and hold figures at SS equals the timer's with both removed (within
  0.001 ps). ``scan_in[2]`` hold at SS came out at 306.96 ps against
  339.78 ps with them, so a chip top that drives the pin as sign-off does
  (332.90 ps after the edge) would have seen +25.9 ps instead of the
  -6.9 ps miss of run 013.
- Its output tables are indexed by the load outside the block, but it kept
  the SDC's 10 fF port load as well, so the load counted twice. In a first
  session (outside ``make handoff``) ``tx_data[5]`` read 532.44 ps at 10 fF
  in the model against 507.12 ps in the timer, both without derates.
- Its output delays end at the port buffer and leave out the wire to the
  pin. With the load fixed the model still lay 0.7 to 64.6 ps under the
  timer at SS, 620 of its 1,798 output figures by more than 10 ps. The worst
  is ``m_axi_wdata[78]``, whose buffer ``output2809`` drives 32.4 fF of which
  10 fF is the port load, with 46.5 ps of wire to the pin (timed without
  derates)::

     32.43  216.35   78.03  536.38 ^ output2809/Y (BUFx2_ASAP7_75t_L)
           253.12   46.53  582.91 ^ m_axi_wdata[78] (out)

``scripts/handoff_liberty.tcl`` now takes the port load off before writing
the model and times every port twice, with and without derates and
uncertainty. ``scripts/handoff_liberty.py`` adds the difference to each
setup and hold figure, after checking that the model's figure equals the
timer's without them within 0.5 ps. Each output table is moved to the
block's own delay at 10 fF and its slope takes that delay's derate, and
each output slew table is moved to the block's slew at the pin. A Liberty
arc holds one delay, so the slow view carries the late delay (setup) and the
fast view the early one (hold). The header of each view gives the spread,
360.2 ps at SS (``tx_valid``) and 200.6 ps at FF. The arcs from ``rst_n``
and ``cfg_rst_n`` to the 17 port enables carry the late delay in both views,
since hold is false from them. No data port reaches a register file without
a register between, so no port figure rests on the typical-only views. The
clock tree figures of ``clk`` include the macro clock pins and are marked as
estimates. Every correction is listed in ``build/own/handoff``.

The abstracts are compared with the block's own timing in the following
table, from ``make check-handoff``. The block's figures come from the
worst path of each port in a session that times the block as sign-off does
(extracted parasitics, ``constraints/func.sdc``, OCV): for an input, setup
and hold against the edge at the clock pin, with the port's arrival and the
capture edge taken out of the slack, and for an output the delay from the clock
pin at 10 fF. The edge shown is the larger of rise and fall. The model is
``write_timing_model``'s figure with the load fixed (ps).

====== =========== =================== =========== ======= ======= ========
Corner Interface   Port                Figure      Block   Model   Abstract
====== =========== =================== =========== ======= ======= ========
SS     link        ``rx_data[0]``      setup       -74.37  -132.68 -74.37
SS     link        ``rx_data[0]``      hold        262.16  225.82  262.16
SS     link        ``tx_data[5]``      late delay  532.47  505.04  532.47
SS     manager     ``m_axi_rdata[0]``  setup       -145.67 -200.07 -145.67
SS     manager     ``m_axi_rdata[0]``  hold        274.30  239.71  274.30
SS     manager     ``m_axi_wdata[78]`` late delay  612.06  518.31  612.06
SS     subordinate ``s_axi_wdata[0]``  setup       -111.67 -167.38 -111.67
SS     subordinate ``s_axi_wdata[0]``  hold        274.29  239.18  274.29
SS     subordinate ``s_axi_rdata[48]`` late delay  639.71  551.25  639.71
SS     mailbox     ``mbx_ready``       setup       -52.66  -110.65 -52.66
SS     mailbox     ``mbx_ready``       hold        272.56  237.95  272.56
SS     mailbox     ``mbx_valid``       late delay  705.07  670.05  705.07
SS     register    ``reg_wdata[0]``    setup       53.15   13.09   53.15
SS     register    ``reg_wdata[0]``    hold        41.02   20.58   41.02
SS     register    ``reg_rdata[0]``    late delay  335.69  318.63  335.69
SS     scan        ``scan_in[2]``      setup       -187.26 -239.54 -187.26
SS     scan        ``scan_in[2]``      hold        339.78  306.96  339.78
SS     scan        ``scan_out[4]``     late delay  672.27  591.04  672.27
FF     link        ``rx_data[0]``      setup       -59.68  -105.80 -59.68
FF     link        ``rx_data[0]``      hold        184.50  159.03  184.50
FF     link        ``tx_data[5]``      early delay 265.25  286.93  265.25
FF     manager     ``m_axi_rdata[0]``  setup       -90.19  -133.78 -90.19
FF     manager     ``m_axi_rdata[0]``  hold        181.70  157.89  181.70
FF     manager     ``m_axi_wdata[78]`` early delay 310.47  299.45  310.47
FF     subordinate ``s_axi_wdata[0]``  setup       -70.14  -114.89 -70.14
FF     subordinate ``s_axi_wdata[0]``  hold        181.75  157.67  181.75
FF     subordinate ``s_axi_rdata[48]`` early delay 302.17  316.13  302.17
FF     mailbox     ``mbx_ready``       setup       -34.40  -80.50  -34.40
FF     mailbox     ``mbx_ready``       hold        181.93  157.96  181.93
FF     mailbox     ``mbx_valid``       early delay 277.07  402.13  277.07
FF     register    ``reg_wdata[0]``    setup       34.70   -1.22   34.70
FF     register    ``reg_wdata[0]``    hold        35.80   19.78   35.80
FF     register    ``reg_rdata[0]``    early delay 152.32  165.93  152.32
FF     scan        ``scan_in[2]``      setup       -102.25 -145.52 -102.25
FF     scan        ``scan_in[2]``      hold        200.38  176.62  200.38
FF     scan        ``scan_out[4]``     early delay 373.31  360.47  373.31
====== =========== =================== =========== ======= ======= ========

The check compared setup and hold of 20 inputs and the delay of 22
outputs at both corners, 248 figures with both edges, and all lie within
0.001 ps of the block's. Both sides come from the same timer, so the
check holds the corrections and the model's mapping, not OpenSTA itself. As
a check of the abstract as a chip top reads it, the slow view was read into
OpenSTA with a two-line wrapper (session not kept) that drives
``scan_in[2]`` 332.90 ps (hold) and 687.39 ps (setup) after the clock edge,
as sign-off's reference register does at SS. It gave hold -6.88 ps and setup
+499.87 ps, the block's own figures.

3 LEF abstract
--------------

``write_abstract_lef`` wrote the die outline (342.522 x 139.59 um), every
signal pin on M4 to M7 and the supply pins ``VDD`` and ``VSS`` on M9 (16
straps each), and covered the die on M1 to M9 and the six implant layers. It
left the cut layers open, although the grid's stacks use V1 to V8, so
``scripts/handoff_layout.tcl`` covers every cut layer between two covered
metal layers. The check held every LEF pin to the routed database's pin
boxes, as the following table gives.

============================= ==========================================
Item                          Result
============================= ==========================================
Pins                          1,775 in the database, 1,775 in the LEF,
                              0 mismatches in layer or box
Supply pins                   ``VDD`` and ``VSS`` on M9, 32 boxes
Signal pins                   all on M4 to M7
Outline                       SIZE equal to the die
Obstructions                  every layer of the grid and the cells
                              (M1 to M9, V1 to V8, implants)
============================= ==========================================

4 Constraints and parasitics
----------------------------

The resolved ``func`` constraints, read alone on the database at SS with the
hand-off SPEF (session not kept), gave setup -11.04 ps and TNS -41.02 ps, as
sign-off, and hold -6.75 ps against sign-off's -6.88 ps. The budgets count
from one reference register per clock, chosen over all three corners
(``u_tx_build.g_buffer[3].slot_data[106]`` for ``clk``,
``u_reg_port.reg_rdata[1]`` for ``cfg_clk``), while sign-off chooses one at
each corner (``u_tx_build.g_buffer[5].slot_data[52]`` at SS). The ``shift``
constraints read the same way met setup and gave hold -6.75 ps at SS. Neither
file sources a project helper or ``/opt/signoff/sdc.tcl``.

5 Sign-off
----------

``signoff run signoff/pcie_rp_txn.toml --only rebuilt`` passed 3 of 3 items
with the committed abstracts against the views of this run. With one built
figure changed by hand (``scan_in[2]`` hold at 345.0 ps) it failed on that
entry.

6 What was not checked
----------------------

- No router was run on the LEF at a chip top. Its obstructions cover the
  pins' own layers, as ``write_abstract_lef`` writes them, so whether a
  router reaches the pins through them is open.
- The layer check reads the grid and the cells. Signal wires were not
  decoded, as they lie on M2 to M7.
- The fast view's output arcs are optimistic for setup at FF, and the slow
  view's for hold at SS, by the spreads above. Sign-off bounds the reset
  pins by ``set_max_delay -ignore_clock_latency``, which Liberty cannot
  carry. Their arcs are the model's, corrected by the derates of their
  worst register path.
- No typical-corner Liberty was built. The Liberty abstracts were read by
  OpenSTA alone, and the LEF only by the check's own reader.
