Run 011: synthesis with -nordff
===============================

Run 011 is ``make signoff NUM_CORES=8`` in a fresh clone of commit
``b400bea``, started beside run 010's detailed route. That commit carries
the RTL changes for run 009's ``rtl`` items and synthesizes with ``SYNTH_ARGS
= -noabc -nordff``, which keeps flip-flops out of memory and ROM read ports,
so that ``reg_file``'s ``held_index`` flop is not moved into a ROM built from
the word mask.

Detailed placement ended at -53.9 ps with ideal clocks, against run 010's
-5.3 ps. The worst path runs from ``tx_build``'s read pointer through six
levels of buffers to its read multiplexer::

   0.1209 v u_tx_build.read_pointer[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
   0.1843 v place22275/Y (BUFx6f_ASAP7_75t_L)      fanout 18
   0.4533 v place22240/Y (BUFx6f_ASAP7_75t_L)      fanout 49
   0.5826 v place22234/Y (BUFx3_ASAP7_75t_L)       fanout 47
   0.9915 ^ u_tx_build.stage_data[154]$_DFFE_PP_/D
   -0.0539   slack (VIOLATED)

Without ``-nordff``, synthesis makes read ports of such pointers and leaves
copies of the pointer flops at the multiplexers, which the ``rtl`` check
pairs. The run was stopped at the tree stage. Commit ``3a110da`` drops
``-nordff`` and tests the word mask by a shift, so synthesis builds no ROM
from it; ``held_mapped`` is then a flop of its own name.

A restart at ``3a110da`` was paused in global placement to leave memory to
run 010's detailed route, and ended there on a SIGTERM when it was resumed.
It gave no figures. Run 012 starts from ``8ed2a7e``.
