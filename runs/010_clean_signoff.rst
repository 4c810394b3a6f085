Run 010: make signoff from a clean checkout
===========================================

1 Purpose
---------

Run 010 is ``make signoff NUM_CORES=8`` in a fresh clone of commit
``d832ff5`` with an empty ``build/``, in a folder beside the project's
other checkouts, so the lock check compared the limits too. It ran every
stage from synthesis to the GDS, ``signoff run signoff/pcie_rp_txn.toml -j
8`` and the own scripts, in one uninterrupted run. Detailed routing stops
after iteration 0 (``ROUTE_END_ITERATION``), as in run 009.

Against run 009, commit ``d832ff5`` changes four things, each for a run 009
item:

===================================== =====================================================
Change                                Run 009 item
===================================== =====================================================
``reset_sync`` joins only its second  ``crossings`` reset/rst_n: the first stage fed a NOR
stage to the pin                      besides the second stage
A chain with a ``cfg_clk`` tail       ``crossings`` unlisted: ``u_reg_port.reg_rdata[0]``
closes on a ``clk`` flop behind a     (``cfg_clk``) to ``scan_out[3]`` (``clk``)
second lockup latch
A port buffer on each ``scan_in``     hold -9.4 ps and ``port_buffers`` on ``scan_in[3]``
Trunk rule at double spacing only     ``W.3`` and ``AUX.3`` markers wherever a trunk ran
===================================== =====================================================

The run took 3 hours 11 minutes. Synthesis took 2 minutes 40 s, the
floorplan 3 minutes, placement 19 minutes, the tree and its repair 10
minutes, global route with repair 28 minutes, detailed routing 62 minutes
(45.1 GB peak), fill and the final report 10 minutes, ``signoff run`` 41
minutes and the own scripts 12 minutes.

2 Verdict
---------

The run ended ``SIGNOFF FAIL``::

   SIGNOFF FAIL pcie_rp_txn (not signed off): 20 passed; failed: crossings, slack, clocks,
   electrical; open: rtl, routing, ir, drc, lvs; not applicable: frozen, antenna, rebuilt,
   levels, faults

Lock, design, bench, coverage, mutants (four survivors), gatesim (24 runs),
size (111,120 cells without buffers and ties), equiv, structure, placement,
grid, macros, parasitics, power (241 mW on the workload), corners, sdc,
constrained, exceptions, goals and record passed. The ``open`` checks failed
only on items that ``signoff/pending`` lists from run 009. Four pending rows
covered nothing any more (``crossings`` unlisted, ``slack`` hold,
``electrical`` port_buffers, ``clocks`` port_skew), which the checks count as
failures; those rows are removed.

3 Timing
--------

Worst slack in each mode and corner, with extracted parasitics and 5% OCV,
is given in the following table (ps).

====== ====== ======= ====== ======================================
Mode   Corner Setup   Hold   Fails
====== ====== ======= ====== ======================================
func   SS     -39.7   +18.6  setup 40 endpoints, TNS -0.608 ns
func   TT     +120.3  +11.9
func   FF     +165.1  +0.6
shift  SS     +4,870  +18.6
shift  TT     +4,898  +11.9
shift  FF     +4,914  +0.6
====== ====== ======= ====== ======================================

The worst setup path runs inside ``rx_parse``, from the first stage's data
through a fanout of 19, 20 and 27 and a compare, into ``hold_body``::

   0.5167 v u_rx_parse.stage1_data[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.6066 v place21147/Y (BUFx10_ASAP7_75t_L)           fanout 19
   0.7343 ^ place20620/Y (BUFx5_ASAP7_75t_L)            fanout 27
   1.1838 v place18555/Y (BUFx6f_ASAP7_75t_L)           fanout 23
   1.3535 v u_rx_parse.hold_body[48]$_DFF_P_/D
   -0.0397   slack (VIOLATED)

The flow's last figures before extraction were +0.3 ps (global route, after
its repair) and -39.7 ps in its own final report, so the loss comes with the
detailed route. Hold is met in every mode and corner: the port buffers on
``scan_in`` removed run 009's only miss. Port skew is met at every corner
(38.7 ps at SS against 50). The clock slew limit of 60 ps at TT is broken on
62 of 26,932 clock pins, worst 135.3 ps on the branch
``clknet_2_1_0_u_tx_build.g_buffer[5].slot_clock`` (a BUFx8 with 13 flops);
this branch carries no macro clock pin, and the cause was not traced. 135
signal pins exceed the 320 ps slew limit at SS (worst 390.7 ps on
``place23619/A``).

4 Layout
--------

Global routing had no overflow (30.95% of resources; M2 48.4%, M3 43.6%, M4
38.7%). Detailed routing's iteration 0 ended with 53,470 violations against
run 009's 81,837, and ``signoff`` counted 32,828 router violations and 6,136
shorts on the final database, against 62,065 and 7,983:

======================= ======== ========
Router violation        Run 009  Run 010
======================= ======== ========
EOL keep-out            19,254   16,162
Short                   10,657   7,795
Metal spacing           12,835   4,027
End-of-line spacing     3,636    3,099
Cut spacing table       2,370    1,437
Rect Only               12,845   0
Other                   468      308
======================= ======== ========

With the trunk rule at the default width, the Rect Only markers and the
``W.3`` widths are gone. The kit's deck, on 98 of the die's 490 windows,
found 570 markers in 14 rules that stock blocks do not break (run 009:
4,905 in 25), largest ``M4.S.2`` (128), ``M4.AUX.3`` (123), ``V4.S.1-2-3``
(116) and ``M4.S.1`` (102), and 56,392 more in 17 rules that stock blocks
break too. LVS traced 2,851 shorts, all from the unfinished route. The kit has
no antenna rules (N/A), and the flow's ``check_antennas`` found none.

Static IR drop was 6.92% on VDD (48.4 mV at ``u_cplhdr_q.g_bank[1]``) and
5.53% on VSS, against 3%, with the same grid as run 009.

5 Own scripts
-------------

===================== ======================================================
Script                Result
===================== ======================================================
Four-state simulation pass, 35 control outputs over 400 cycles
SLVT share            pass, 9.0% of 135,744 cells (limit 35%)
Clock report          59.3% utilization; clk insertion at SS 362.5 to
                      409.3 ps at port registers (skew 41.1 ps at capture),
                      399.4 to 456.1 ps at the 46 macro clock pins
Bus figures           19 buses over a third of the core width, all met;
                      worst ``u_rx_parse`` to ``u_phdr_q`` at +14.3 ps
                      (1,099 nets, 45,085 um routed)
Scan shift simulation pass: 8 chains, 26,930 flops, 6,766 shift cycles
                      (Verilator, 456 s)
===================== ======================================================

The bus figures number the buses by length in the routed database, so their
numbers differ from run 009's and from the bus plan's.

6 What followed
---------------

The crossings check still failed reset/rst_n, now on the pin itself: with the
pin ANDed into the synchronized reset, ``cfg_rst_n`` reached every register
that the reset clears (``u_reg_port.access_address[10]`` and 2,781 more). The
domain's reset is now the synchronizer's second stage alone (``20db2dc``),
the AXI manager ports take their handshakes from the ungated valid and ready
(``d748439``), and each port is enabled by the pin and the synchronized reset
together (``4849811``). The crossings check on the synthesized netlist of
``4849811`` then passed reset/rst_n; the bench passes.

The ``rtl`` items (24 registers and 6 macro inputs, as in run 009) were traced
after run 009 to registers that only ever load a constant and to a ROM that
synthesis built from ``reg_file``'s word mask. The RTL changes that remove
them (``0c0d1d0``, ``87c3b60``, ``ec20254``, ``741ab43``, ``3a110da``) came
after this run's commit. The ``rtl`` check on their synthesized netlist
proved every register and macro input that it paired and listed no register
without a partner; it has not been run on a final database.

The grid gets its own M5 straps over the register files and M7 and M8 at half
the pitch (``0b5c382``), each macro its own leaf buffer (``0b022f6``), and
repair a slew margin of 20% (``8ed2a7e``). Run 012 carries these.
