Run 012: the fixes after run 010
================================

1 Purpose
---------

Run 012 is ``make signoff NUM_CORES=8`` in a fresh clone of commit
``8ed2a7e`` with an empty ``build/``. Against run 010's commit it carries
the following changes, each for an item of run 009 or run 010:

===================================== =====================================================
Change                                Item
===================================== =====================================================
RTL for the ``rtl`` items (mmio       ``rtl`` registers and macros (runs 009 and 010)
request body, TD at the fill, lane 0
of the previous beat, word mask by
shift), ``-nordff`` dropped
``reset_sync``'s output is its second ``crossings`` reset/rst_n (run 010)
stage alone
Macro M5 straps, M7 and M8 at half    ``ir`` drop/VDD 6.92%, drop/VSS 5.53% (run 010)
the pitch
Each macro its own leaf buffer        ``clocks`` slew at the leaves that carried the
                                      macros' clock pins (run 009)
Slew repair margin of 20%             ``electrical`` slew, 135 pins over 320 ps (run 010)
===================================== =====================================================

The AXI handshake and port enable changes (``d748439``, ``4849811``), the
move of flops off trunk nets (``e5c5483``) and the scan_en bound of the flow
SDC (``9469c50``) came after this run's commit.

2 What it reached
-----------------

The flow reached the GDS, and ``signoff run`` had started when the machine
that ran it was shut down. The database, the logs and the sign-off reports
went with it, so this record gives only the figures that were read off the
flow's logs and the first sign-off checks while the run went on. The
following table gives them.

============================= ==================================================
Stage                         Figures (8 threads)
============================= ==================================================
Placement                     setup +25.3 ps, slow corner, ideal clocks
Clock tree and its repair     setup +2.76 ps, hold +10.0 ps, 3,313 hold buffers
Global route and repair       no overflow, 31.4% of the resources; setup -13.1 ps,
                              hold +10.0 ps
Detailed route, iteration 0   52,014 violations, 59 minutes, 47.4 GB peak
Final report                  setup -31.1 ps, hold +0.49 ps
============================= ==================================================

The -13.1 ps at global route lay on paths from ``scan_en`` to ``cfg_clk``
registers, which the flow's SDC left bounded only by the clock's period;
``flow/flow.sdc`` bounds them since ``9469c50``. Of the sign-off checks,
``design``, ``bench``, ``coverage``, ``mutants``, ``size``, ``equiv``,
``structure``, ``macros``, ``placement`` and ``grid`` had passed, and
``crossings`` had failed on ``reset/rst_n``: ``rst_n`` reached
``u_axi_read_port``'s handshake registers through the ports' gated valid
and ready outputs. ``d748439`` takes the handshakes from the ungated
signals. No other check had ended.

3 What it decided
-----------------

- The AXI manager ports' handshake change (``d748439``) and the port enables
  (``4849811``).
- Detailed routing's peak of 47.4 GB (run 010: 45.1 GB, with the earlier
  grid) is at the limit of the machine's memory. A route to convergence
  needs later iterations within that memory; how the peak divides between
  the design's data and the threads' work was not measured.
- The figures of the other fixes (``rtl``, ``ir``, ``clocks``,
  ``electrical``) are still to be measured, by the next whole run.
