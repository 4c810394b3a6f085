Run 001: first synthesis and the tracker size
=============================================

1 Purpose
---------

The first synthesis of the whole RTL counts the cells against the
specification's estimate of 50,000, and sets ``TRACKER_ENTRIES`` within its
accepted range of 16 to 48 to bring the count nearest that estimate.

2 Runs
------

Both runs used the flow's synthesis (Yosys with ``read_slang``, the ABC speed
script at 1000 ps, an empty adder map, LVT, RVT and SLVT libraries, SS corner)
on commit ``cde0895``. The second set ``TRACKER_ENTRIES`` to 16 through the
flow's top-level parameters. The figures are read from the flow's
``synth_stat.txt`` in the following table.

=================== ========= ========== ============ ========= ==========
``TRACKER_ENTRIES`` Cells     Flip-flops Buffers      Area um2  SLVT share
=================== ========= ========== ============ ========= ==========
32                  151,743   26,609     12,960       25,801    13.3%
16                  151,577   26,567     12,895       25,760    13.3%
=================== ========= ========== ============ ========= ==========

The area includes the 23 macros (5,781 um2).

3 Diagnosis
-----------

The tracker keeps, beyond its pointers, only one sequence number for each of
the 16 streams, because entries are freed in order. Its size therefore moves
the count by about 170 cells, and no setting in the accepted range comes
near 50,000. The design is three times the estimate. The flops alone number
26,600 against the plan's 14,000. The largest parts, from generic synthesis
of each unit, are ``tx_build`` (its 16-beat store-and-forward buffer, which
lets a completion carry EP when one of its data beats has an uncorrectable
error), the six queue controllers with their SEC-DED decoders and four-entry
head stages, ``rx_parse`` with ``ecrc_check``, ``cpl_build`` (a 48-entry
context FIFO, one entry for every outstanding 256-byte piece) and ``mmio``
(data and deadlines of 16 tags).

4 Decision
----------

``TRACKER_ENTRIES`` is set to 16, the value nearest the estimate. Full
receive rate then holds while write responses return within 125 cycles, as
the specification states for 16 entries. No function was cut and nothing was
added to reach a size. The core is sized from this synthesis at 50%
starting utilization (the datasheet's outline).
