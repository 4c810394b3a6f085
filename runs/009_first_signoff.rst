Run 009: first GDS and the whole sign-off
=========================================

1 Purpose
---------

Run 009 is ``make signoff NUM_CORES=8`` in a clean checkout of commit
``4165fd7``, over a ``build/`` that held run 008's stages up to global
route. The stage keys of that commit matched run 008's inputs, so the flow
kept synthesis to global route (``reuse: keeping stages 1 to 5 (grt)``) and
ran detailed routing, fill, the final report, the GDS, ``signoff run
signoff/pcie_rp_txn.toml -j 8`` and the own scripts. Detailed routing stops
after iteration 0 (``ROUTE_END_ITERATION``), so the routed database is dirty
on purpose and every class of violation is counted.

The run took 2 hours 1 minute: detailed routing 63 minutes (45 GB), the
final report with extraction and the flow's IR drop 9 minutes, the GDS under
a minute, and ``signoff run`` 38 minutes.

2 Verdict
---------

The run ended ``SIGNOFF FAIL``::

   SIGNOFF FAIL pcie_rp_txn (not signed off): 17 passed; failed: rtl, structure, crossings,
   routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

The checkout lay outside the project's parent folder, so the lock check had
nothing to compare (N/A). Design, bench, coverage (99.9% of lines, 99.0% of
branches), mutants (90%, control 95%, four survivors), gatesim (24 runs on the
synthesized and the final netlist), size, equiv, placement, grid, macros,
parasitics, power (241 mW on the workload), corners, sdc, constrained,
exceptions and goals passed.

3 Timing
--------

Worst slack in each mode and corner, with extracted parasitics and 5% OCV,
is given in the following table (ps).

====== ====== ====== ====== ======
Mode   Corner Setup  Hold   Fails
====== ====== ====== ====== ======
func   SS     -48.1  -9.4   setup 244 endpoints (TNS -2.46 ns), hold 1
func   TT     +111.2 -2.6   hold 1
func   FF     +175.3 +0.2
shift  SS     +3,154 -9.4   hold 1
shift  TT     +3,372 -2.6   hold 1
shift  FF     +3,497 +0.2
====== ====== ====== ====== ======

The worst path of each check, from ``signoff``'s reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``)::

   func  SS setup    -48.1 ps  u_cdata_q.head_read_pointer[1]$_SDFFE_PN0P_ -> u_tx_build.g_buffer[8].slot_data[157]$_DFF_P_
   func  SS hold      -9.4 ps  scan_in[3] -> u_rx_parse.hold_body[78]$_DFF_P_
   func  TT setup    111.2 ps  s_axi_rready -> u_mmio.u_port.u_r.main_data[51]$_DFFE_PP_
   func  TT hold      -2.6 ps  scan_in[3] -> u_rx_parse.hold_body[78]$_DFF_P_
   func  FF setup    175.3 ps  s_axi_rready -> u_mmio.u_port.u_r.main_data[51]$_DFFE_PP_
   func  FF hold       0.2 ps  u_nphdr_q.write_address[3]$_SDFFE_PN0P_ -> u_nphdr_q.g_bank[0].u_sram.u_wrapper.u_macro
   shift SS setup   3154.1 ps  rst_n -> m_axi_awvalid
   shift SS hold      -9.4 ps  scan_in[3] -> u_rx_parse.hold_body[78]$_DFF_P_
   shift TT setup   3372.1 ps  rst_n -> m_axi_awvalid
   shift TT hold      -2.6 ps  scan_in[3] -> u_rx_parse.hold_body[78]$_DFF_P_
   shift FF setup   3497.4 ps  rst_n -> m_axi_awvalid
   shift FF hold       0.2 ps  u_nphdr_q.write_address[3]$_SDFFE_PN0P_ -> u_nphdr_q.g_bank[0].u_sram.u_wrapper.u_macro

The worst setup path runs from ``u_cdata_q``'s head pointer, through an
inverter with a fanout of 67 and a long net, to the transmit buffers of
``tx_build`` (bus B12 of the bus plan). It had +0.2 ps at global route::

   0.5417 v _117112_/Y (INVx8_ASAP7_75t_SL)              fanout 67, 62.0 fF
   0.7858 v _120012_/Y (OA211x2_ASAP7_75t_R)             0.2441
   1.1902 ^ _122969_/Y (OR3x1_ASAP7_75t_R)               14.4 fF
   1.3290 v u_tx_build.g_buffer[8].slot_data[157]$_DFF_P_/D
   -0.0481   slack (VIOLATED)

The one hold miss is ``scan_in[3]``, which reaches its first scan flop with
no port buffer (the electrical check's ``port_buffers`` names it too)::

   0.4031 v u_rx_parse.hold_body[78]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   0.4125   data required time
   -0.0094   slack (VIOLATED)

The clock check found 51.6 ps of skew at 5 of 2,670 port registers (limit
50 ps) and 137.6 ps of clock slew at TT on 118 of 26,960 clock pins (limit
60 ps). 76 signal pins exceed 320 ps of slew at SS (worst 394.6 ps on
``place23897/A``).

4 Layout
--------

Global routing (run 008, kept) had no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              996321        482302           48.41%             0 /  0 /  0
   M3             1440135        622592           43.23%             0 /  0 /  0
   M4             1113840        410920           36.89%             0 /  0 /  0
   M5             1130844        162196           14.34%             0 /  0 /  0
   M6              828434        241518           29.15%             0 /  0 /  0
   M7              782960         20038            2.56%             0 /  0 /  0
   Total          6292534       1939566           30.82%             0 /  0 /  0

Detailed
routing's iteration 0 left 81,837 violations, and ``signoff`` counted
62,065 router violations and 7,983 shorts on the final database. By class:

======================= ========
Router violation        Count
======================= ========
EOL keep-out            19,254
Rect Only               12,845
Metal spacing           12,835
Short                   10,657
End-of-line spacing     3,636
Cut spacing table       2,370
Other                   468
======================= ========

The 753 trunk nets with the double width and spacing rule (0.55% of the
nets) are in 19,976 of the 56,715 markers that the router's own report lists
(it keeps 10,000 of each kind), and in every listed Rect Only marker. The
kit's deck, on 98 of the die's 490 windows, found 4,905 markers in 25 rules
that stock blocks do not break, with 62,270 more in rules that stock blocks
break too. The largest are ``M4.AUX.3`` and ``M5.AUX.3`` (1,659 bends), the
``W.3`` rules on M4 to M7 (1,409 widths that are an even multiple of the
minimum) and spacing on M3 to M7. A double-width wire breaks ``W.3`` by
construction, so the trunk rule must change before routing can close. LVS
found 2,658 shorts, all from the unfinished route. The kit has no antenna
rules (N/A), and the flow's ``check_antennas`` found none.

The deck's summary, and the drop check::

   FAIL  drc          3 of 28 items passed, 1464 s
           fail rule/M4.AUX.3: 956 of 'M4 may not bend' at (310.21, 106.92) ...
           fail rule/M4.W.3: 812 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
           note: the deck ran on 98 of the die's 490 windows; --seed draws others
           note: 62270 markers lie in 22 rules that stock blocks break too, and are not judged
   FAIL  ir           0 of 2 items passed, 1484 s
           fail drop/VDD: 6.983 % (at most 3), 48.9 mV at u_cplhdr_q.g_bank[1].u_sram.u_wrapper.u_macro (273.478, 123.312)
           fail drop/VSS: 5.519 % (at most 3), 38.6 mV at u_phdr_q.g_bank[2].u_sram.u_wrapper.u_macro (233.842, 16.248)

Static IR drop, with ideal supplies on the 16 M9 pin shapes of each rail,
was 6.98% on VDD (48.9 mV, at the register file ``u_cplhdr_q.g_bank[1]``) and
5.52% on VSS, against 3%. The register files draw 184 of the 241 mW.

5 Own scripts
-------------

The own scripts were run on the same database from commit ``d29a5c6``, which
adds the bus figures to ``make signoff``.

===================== ======================================================
Script                Result
===================== ======================================================
Four-state simulation pass, 35 control outputs over 400 cycles
SLVT share            pass, 6.4% of 136,288 cells (limit 35%)
Clock report          59.4% utilization; clk insertion at SS 399 to 463 ps
                      at port registers (skew 64.5 ps at capture), 436 to
                      494 ps at the 46 macro clock pins
Bus figures           14 buses; B12 at -48.1 ps, all others met
Scan shift simulation pass with commit a28f2cf: 8 chains, 26,959 flops,
                      6,772 shift cycles (Verilator, 463 s); failed in the
                      run itself, see below
===================== ======================================================

In the run itself the scan shift simulation stopped at once with ``scan
shift: ERROR: chain 2: tx_credit_nonposted_pin$_SDFF_PN0_ is not in the
netlist``. OpenROAD writes a name that holds a dollar sign as an escaped
identifier (``\tx_credit_nonposted_pin$_SDFF_PN0_``), and the script looked
it up in plain form. Commit a28f2cf escapes such names, and the script then
shifted a pattern through all eight chains of the same netlist, chain 3
through its lockup latch.

6 Misses and next steps
-----------------------

The record check failed because ``runs/signoff.csv`` did not exist. A
second ``signoff run --record`` on the same database gave the same verdict
and items and wrote the file, which is committed.

The structure check's 38 constant outputs and 16 unread inputs are fixed
fields and unused flags of the AXI4 and register ports. They were listed
under ``[[allow]]`` with their reasons after the run, and ``signoff run
--only structure`` on the same database then passed (7 of 7 items, 38
constant outputs and 16 unread inputs listed).

Every failing item stands in ``signoff/pending`` with its figure. In order
of size, the next run needs: the trunk rule at the default width with double
spacing only, and detailed routing to convergence, which at 45 GB needs
fewer threads or less work a pass; a grid with more M9 feed points or wider
straps over the register files; a port buffer on ``scan_in[3]``; the leaf
loads of the register files' clock pins; and the causes of the ``rtl``
differences (``slot_data[23]`` of all 16 transmit buffers, six write data
bits of the outbound header queue's bank 0) and of the reset crossing, which
were not traced in this run.
