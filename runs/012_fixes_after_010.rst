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

RESULTS
