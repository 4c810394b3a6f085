=========================
pcie_rp_txn design review
=========================

1 Findings on the plan
======================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. The findings are listed in the following
table with the fix adopted and the test or run that covers each. Severity is
high where data or order is lost, medium where a bound or a rate is missed.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - An 8-beat write has issued AW when beat 5 shows a double-bit error. The burst cannot be withdrawn, and a damaged last flag or strobe would break WLAST or write outside the TLP.
     - AWLEN and WLAST come from the header. The bad beat and the rest of the burst leave with WSTRB 0, and the error is counted. A mailbox word with a double-bit error discards its message.
     - Bench run ``sram``: double-bit error in a mid-burst posted beat and in a mailbox word
   * - DR-2
     - high
     - A bad kind or length word in a posted header makes ``order_point`` skip the wrong number of beats, so every later write carries the wrong data.
     - Kind, beat count and stream are kept in two words in different macros, and a clean copy is used. Both bad stops ``order_point`` with a fatal error until reset.
     - Bench run ``sram``: one and both control copies corrupted
   * - DR-3
     - high
     - ``rst_n`` pulses after three of eight W beats. The next write completes the old burst in the NoC and a stale BID frees a new entry.
     - ``rst_n`` resets the whole core clock domain, including the link layer's transaction side and the NoC port. ``rx_parse`` drops beats until ``rx_sop``.
     - Bench run ``reset_core``: ``rst_n`` alone with a burst stalled after three W beats, an access on every interface in the first cycle after
   * - DR-4
     - medium
     - ``rst_n`` falls just before an edge with ``rx_valid`` high. ``rx_ready`` is a flop that still holds 1, so the beat is taken on the edge that resets ``rx_port``.
     - Every valid and ready output and ``reg_ack`` is forced low by the asynchronously asserted reset of its domain.
     - Bench assertion in every run, exercised by ``reset_core`` and ``reset_cfg``
   * - DR-5
     - medium
     - A requester moves from stream 3 to stream 5 while its writes are in flight. Its window message is tagged stream 5 and released at once.
     - A stream-table write records the allocation pointer. Until the tracker passes it, mailbox fences wait for every stream.
     - Bench run ``ordering``: table rewrite under traffic
   * - DR-6
     - high
     - A 4 KB read reserves all 128 completion data beats, so reads serialize and transmit runs at 35 to 82%.
     - Each read is split into ARs of at most 256 bytes at completion boundaries, each reserving its own beats.
     - Bench run ``workload``: 4 KB reads, ``tx_throughput_pct``
   * - DR-7
     - medium
     - Full transmit rate depends on an unstated AXI read latency: at 250 cycles it halves.
     - Full rate is specified for read latency up to 110 cycles, and the bench's memory keeps to it.
     - Bench run ``workload`` at 110 cycles, and run ``read250`` at 250 cycles, reported as ``tx_throughput_250_pct``
   * - DR-8
     - medium
     - A 64-byte write-combined MMIO store (AWLEN 7) was answered with SLVERR.
     - INCR bursts are split into one TLP per beat, in order, with one B after the last beat and R beats in order.
     - Bench run ``mmio``: bursts of 1, 2 and 8 beats
   * - DR-9
     - medium
     - A window message waits on ``mbx_ready`` low while a later completion from the same device retires its fence at once.
     - Read and completion fences also wait until every earlier mailbox message has left the port. The count of departed     a messages returns east through the station.
     - Bench run ``ordering``: ``mbx_ready`` low with later completion and DMA read
   * - DR-10
     - medium
     - The last outstanding B and the window write's last beat arrive at the same edge. The plan gave ``mbx_valid`` at edge 9 against a bound of 7.
     - The mailbox fence is compared in the cycle in which ``order_point`` takes the marker, and a message enters the staging registers directly when the queue is empty.
     - Bench run ``latency``: ``mailbox_latency_cycles`` is the worst case
   * - DR-11
     - high
     - With 10 um channels both macro rows came to 305 um against a core of 270 um, and the south row's read pins sat 22 to 25 um from the band.
     - South row placed MX and R180 with read pins facing the band, 5 um channels, positions recomputed.
     - Floorplan check in CI (run 003: 55%, every macro in its row and orientation); hold-buffer count open until the clock tree
   * - DR-12
     - medium
     - A cut through both macro rows leaves about 850 M4 and 1,690 M6 tracks for about 1,500 bus wires.
     - The 128x64 groups of the two rows are staggered, the bus plan counts each cut by layer, M6 over the rows is kept for signals.
     - Per-cut track count in the bus plan (run 006: worst cut 53% of the free M4 and M6 tracks); global route of run 005 without overflow on any layer

2 Findings from a second reading of the plan
============================================

A second reading of the plan and the requirements found the cases of the
following table. Each changed the architecture, so each is reflected in the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-13
     - high
     - Two posted writes to one address leave with AWIDs 0 and 1. AXI sets no order between IDs, so memory may end with the earlier value.
     - All posted writes use AWID 0, so the NoC applies them and returns their responses in order. The tracker frees entries in order.
     - Bench run ``ordering``: the bench's memory reorders writes of different IDs
   * - DR-14
     - high
     - An MMIO read waits at the head of the outbound queue for a non-posted credit. Completions queue behind it, inbound reads then fill the NP queue and block the completion that would free the credit.
     - Credits by class on both link ports. An MMIO request enters the outbound queue only with its transmit credit, and the receive side advertises only real queue space.
     - Bench run ``ordering``: MMIO reads without a non-posted credit while DMA completions keep flowing
   * - DR-15
     - medium
     - A requester changes stream while its writes still wait for ``m_axi_awready``. The pointer recorded at the register write lies before them, so its next window message is released before their responses.
     - The stream-table write puts a marker into the posted header queue. ``order_point`` records the allocation pointer when it takes the marker.
     - Bench run ``ordering``: table change with ``m_axi_awready`` low
   * - DR-16
     - medium
     - An MMIO read times out while its completion waits behind a fence. The tag is reused, and the late completion returns old data to the new read with OKAY.
     - A timed-out tag is kept out of use until its late completion is discarded or the block is reset. With no usable tag, reads are answered with SLVERR.
     - Bench run ``mmio``: late completion after a timeout and tag reuse
   * - DR-17
     - high
     - A double-bit error in a header word that holds address bits: the clean control copy lets the write issue with a damaged address.
     - The clean control copy is used only to keep order and drain data. Any entry with an uncorrectable header word is dropped and flagged.
     - Bench run ``sram``: double-bit error in word 2 of a non-posted and of an inbound completion header, and in each word of an outbound header entry
   * - DR-18
     - high
     - A read fails ECRC after a header bit flip that changed its tag. The UR completion ends the requester's good read of that tag.
     - No completion is sent and no tag is matched for a TLP that failed ECRC. Its requester's timeout ends it.
     - Bench run ``ecrc``: header bit flip in a read and in a completion

3 Findings of the ordering models
=================================

The ordering models were run on earlier forms of the rules before the RTL was
written. Each form that failed is listed in the following table with the rule
adopted. The counterexamples are written out as testbench cases in the
ordering-model chapter, section 8.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - high
     - A read fence that compares its live pointer each cycle and latches nothing waits for a mailbox message while a full lap of writes passes its pointer, and then reads the pointer as pending for ever (deadlock).
     - Every fence entry latches its done flags when the next tail or departed count equals its recorded value, and keeps them.
     - Ordering models; bench case open (model counterexample 8.4)
   * - DR-20
     - high
     - A sequence number without a wrap bit makes a full tracker look empty, so a marker taken then records a pointer that is already passed.
     - The sequence number is the entry index and one wrap bit, 2 x ``TRACKER_ENTRIES`` values, also for sizes that are not a power of two.
     - Ordering models; bench run ``stress`` fills the tracker; directed case open (8.5)
   * - DR-21
     - high
     - A fence FIFO in which only the head compares misses the tail passing the second entry's pointer while the head waits (deadlock).
     - Every entry of every fence FIFO compares, as in DR-19.
     - Ordering models; bench case open (8.7)
   * - DR-22
     - medium
     - A fence FIFO that fills stalls ``order_point``, and with it every later write.
     - Each fence FIFO holds every marker that the receive credits of its class allow (32, 16 and 16), so it cannot fill while the data link layer keeps to its credits. The stall stays as a safety net, and the model shows that it drains.
     - Ordering model's stall variant

4 Findings on the implementation
================================

The constraints, flow scripts and records of the first whole runs were read
again against the requirements. The findings are listed in the following
table. Severity is low where only a document or the time of a check is
affected.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-23
     - medium
     - The ``shift`` constraints sourced the crossing bounds, so hold between ``clk`` and ``cfg_clk`` was cut in the mode where both clocks come from the tester and the chains pass between them through lockup latches. No check covered hold through those latches.
     - In ``shift`` the two clocks are timed as synchronous. Functional paths between them keep a hold exception at the D pins only, because a capture cycle pulses one clock (datasheet, section 2.3). The crossing bounds stay in ``func``.
     - Shift hold on run 013's database with the new constraints at SS: +5,330.7 ps through ``scan_lockup_3`` (``clk`` to ``cfg_clk``) and +4,812.0 ps through ``scan_lockup_3_``; run 015's sign-off
   * - DR-24
     - medium
     - Repair aimed at a setup margin of 0 at global route, and extraction then took 11.1 ps from the worst path (run 013: +0.1 ps at global route, -11.0 ps signed off).
     - ``SETUP_SLACK_MARGIN`` is 15 ps.
     - Run 015: +15.9 ps after the tree's repair, +15.3 ps after global route's
   * - DR-25
     - medium
     - Two surviving mutants showed rules that the datasheet left unstated: how often a waiting MMIO read beat may be passed by writes, and the latency of a completion.
     - A waiting read beat is passed by at most one write beat (datasheet, section 5.5). A read completion of n beats leaves at most 11 + n edges after its last R beat, and a UR completion at most 23 edges after its request (datasheet, section 7.3).
     - Bench runs ``mmio`` and ``latency``; each mutant, remade by hand in a scratch copy, fails its run
   * - DR-26
     - medium
     - Design repair passes over nets with a constant value, and ``flow.sdc`` holds ``scan_mode`` at 0, so the INVx1 of ``scan_mode`` drove four pins 100 um away with 477 ps of slew at global route (381 ps extracted, run 013).
     - The case is lifted for one design repair after the tree (``post_cts.tcl``).
     - On run 013's global route, ``repair_design`` left the net at 477 ps with the case and buffered it to 50 ps without; run 015
   * - DR-27
     - low
     - The README's routed picture shows wires over everything, and the macros cannot be seen.
     - The README opens with a floorplan picture of the macro rows, the units by colour and the pins by edge.
     - ``doc/images/floorplan_units.png``
   * - DR-28
     - low
     - CI took about 44 minutes against an aim of 20, most of it the flow through detailed placement.
     - CI takes the flow to global placement, runs the early check and the floorplan check there, and runs the simulations beside it.
     - ``make ci NUM_CORES=8`` in a clean clone with an empty ``build/`` (commit ``d72bee1``): 1,341 s
   * - DR-29
     - high
     - The flow's make inherited the job server of CI's two parallel lanes, and looked for ``2_1_floorplan.sdc``, which the floorplan step writes as a side effect, before that step had run. CI failed after 752 s.
     - Every make of the flow runs with ``-j1``; its tools keep ``NUM_CORES`` threads.
     - ``make ci NUM_CORES=8`` in a clean clone: both lanes pass, 1,341 s
   * - DR-30
     - high
     - Setup at SS ended at -5.9 ps on four endpoints after a converged route (run 015), and a second detailed route costs the route's two hours again.
     - An ECO stage in the final report step swaps the combinational cells of every path under 15 ps of setup slack to their SLVT twins, which keep the outline and the pins, so the route stays (``flow/eco.tcl``). It extracts with the via resistances of the platform's RC table, as sign-off does, and fails if hold is left worse and negative.
     - On run 015's routed database the stage read -5.9 ps at the slow corner, as sign-off did, and +19.5 ps after 60 swaps; run 016
   * - DR-31
     - high
     - The timing views were written with the SDC's BUFx4 driving cell on every input. write_timing_model counts a driving cell into every arc from its pin, and the chip top times its own driver into the pin, so the driver's delay counted twice. On ``clk`` it put the outputs late, which makes hold at the top look better than it is.
     - The scripts that write and check the views read the SDC with ``::inputs_undriven`` set, and every input then has no driving cell and a transition of 30 ps (``constraints/clocks.sdc``). The block's own timing keeps the driving cell.
     - On run 017's final database the new abstracts put ``clk``'s outputs 28.9 ps earlier at SS (median of 1,764 arcs) and 6.1 ps earlier at FF, and the hold constraints 32.1 and 11.8 ps lower; ``make check-handoff``: 124 figures within 0.5 ps of the block timed the same way
   * - DR-32
     - low
     - The hold buffers counted by endpoint class after the tree's repair added up to 6,733, against the 3,695 that repair reported (RSZ-0032).
     - Repair's count starts again part-way through its iterations (3,377 buffers up to iteration 1,540, then 3,695), so ``post_cts.tcl`` counts the hold buffers in the database and prints the ones on no class's path.
     - Run 017's clock tree database holds 7,073 hold buffers, the sum of the two counts
   * - DR-33
     - medium
     - No chip-top router had read the LEF abstract, and the integration notes offered M8 and M9 over the block while the abstract obstructs them.
     - ``make check-lef-route`` routes one net to each of the 1,773 signal pins from the die edge of a chip top, in CI and in ``make signoff``. The notes state that the abstract obstructs M1 to M9.
     - 0 violations and 1,773 of 1,773 nets connected in 60 s; fails on a pin moved 2 um into the obstruction (fault ``abstract_pin_buried``)

5 Findings on the window lock
=============================

The window lock of release 1.1 was read with the datasheet and the interface
specification against the release 1.0 design, whose register file, register
port, window match and table markers the lock must fit. The cases of the
following table were worked through edge by edge. Edge 0 is the edge at which
the core applies the register write in question. Two cases that were found
sound are listed with severity none because each needs a test.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-34
     - high
     - Boot software has set the window and the table and writes ``WIN_CTRL`` = 0x3. The core applies it at edge 0 and raises its acknowledge. ``rst_n`` falls before edge 1 and is low across edges 1 and 2, so the registers and ``LOCK`` are cleared at edges 3 and 4. ``reg_port`` sees the acknowledge through two ``cfg_clk`` edges and drops its request no earlier than about edge 10, so the request is still up when the core leaves reset, and ``reg_file`` applies the held write once more at edge 7. ``LOCK`` and the enable are set over a base and mask of 0, so every address hits the window. Aligned 8-byte writes become messages, every other write is dropped in ``WIN_DROP``, and boot software's new window and table writes end with ``reg_err`` = 1 until the next ``rst_n``. Any ``rst_n`` pulse whose pin rises before about edge 9 does this. A lock write whose request waits in the crossing while the core is in reset ends the same way. The interface specification allows it, because section 7 lets a caught write be performed after the reset, while section 6.5 says that ``rst_n`` clears ``LOCK``.
     - No write caught by ``rst_n`` sets ``LOCK``. In ``reg_file`` a flag is set while the core is in reset, and cleared only after 16 ``clk`` cycles with no request and no access in the pipeline. A ``WIN_CTRL`` write applied while the flag is set writes bit 0 only. A flag cleared at the first cycle with the request low failed the bench twice: a request made just before the reset reached the core after it, and a replay was still being applied after its request had fallen. Section 7 of the interface specification states the rule with the 16 cycles.
     - Bench run ``reset_core``: ``WIN_CTRL`` = 0x3, ``rst_n`` falling 0 to 27 edges after ``reg_req`` and low for 2 to 8 edges, and requests made during the reset. ``LOCK`` must read 0 after it, the access must be acknowledged once and new window writes must end with ``reg_err`` = 0
   * - DR-35
     - high
     - ``LOCK`` is set. A stray write of ``WIN_CTRL`` = 0x2 is refused at edge 0 with ``access_error`` = 1, and its acknowledge is raised. ``rst_n`` then falls as in DR-34. ``replay_pending`` takes the acknowledge and the write flag but not the error, so the held write is applied again at edge 7, when ``LOCK`` is clear. It sets ``LOCK`` and clears the enable, and ``reg_ack`` still carries ``reg_err`` = 1, because the replay keeps the error of edge 0. After the reset the window is off and locked, so window writes go to memory as AXI writes and no message leaves until the next ``rst_n``. Software was told that the write changed nothing. A refused write of ``WIN_BASE_HI`` moves the base the same way, and boot software that leaves that register at its reset value then locks a window at the wrong address.
     - Only a write acknowledged with ``reg_err`` = 0 is applied again after ``rst_n``, so ``replay_pending`` also needs ``access_error`` low. Section 7 of the interface specification states that a write ending with ``reg_err`` = 1 has no effect, also when ``rst_n`` catches it.
     - Bench run ``reset_core``: refused writes of ``WIN_CTRL`` = 0x2, ``WIN_BASE_HI`` and ``STREAM[5]`` over the reset timings of DR-34. A write that ended with ``reg_err`` = 1 must leave every register at its reset value, and a stream 5 message must not be held behind a stream 3 write afterwards
   * - DR-36
     - low
     - ``cfg_rst_n`` falls after the core has taken the write ``WIN_CTRL`` = 0x3. The write takes effect and is not acknowledged. Software repeats the write after the reset and gets ``reg_err`` = 1, with the window and the lock exactly as it asked. A testbench that expects a repeated write to a mapped register to succeed, as every such write did in release 1.0, fails on this case.
     - The RTL needs no change. Section 7 of the interface specification states that a write caught by ``cfg_rst_n`` may have set ``LOCK`` and that a repeat of it then ends with ``reg_err`` = 1. Software reads ``WIN_CTRL`` before it repeats a write to a register that the lock holds.
     - Bench run ``reset_cfg``: lock write caught by ``cfg_rst_n`` at several phases of the crossing, then ``WIN_CTRL`` read and the write repeated. ``reg_err`` must be 1 exactly when the read showed ``LOCK`` set
   * - DR-37
     - low
     - ``WIN_CTRL`` holds 0x3 with ``LOCK`` set, and software writes 0x0. The second paragraph of section 6.5 says that a write of 0 to ``LOCK`` has no effect and that every ``WIN_CTRL`` write also writes the enable, which reads as the window turned off with no error. The third paragraph says that nothing changes and the write ends with ``reg_err`` = 1. A testbench written from the second paragraph expects the wrong outcome for 0x0 and 0x1.
     - The RTL needs no change. The second paragraph of section 6.5 is rewritten so that the enable is written only by the write that sets ``LOCK``, and every later ``WIN_CTRL`` write is refused as the third paragraph states.
     - Bench run ``lock``: with ``LOCK`` set, writes of 0x0, 0x1, 0x2 and 0x3 to ``WIN_CTRL``, each ending with ``reg_err`` = 1 and ``WIN_CTRL`` still reading 0x3
   * - DR-38
     - low
     - A refused write to ``WIN_MASK_LO`` is acknowledged with ``reg_err`` = 1. Section 6.1 gives read data 0 only for an unmapped address and says nothing of the read data of a write, so a testbench may check for the held mask value, for 0, or for nothing. The release 1.0 register file returns 0 for every write.
     - The RTL needs no change. Section 6.1 of the interface specification states that every write returns read data 0, with or without an error.
     - Bench run ``lock``: read data checked on every write, refused or not, and on writes to unmapped addresses while ``LOCK`` is set
   * - DR-39
     - low
     - A mutant that leaves ``stream_table_written`` ungated puts a table marker into the posted header queue for every refused ``STREAM`` write, so the next message waits for the writes of every stream. Neither it nor a mutant with ``LOCK`` stuck at 0 fails any run of the datasheet's section 10, because no run writes ``WIN_CTRL`` bit 1.
     - A run ``lock`` is added to the table of runs in section 10 of the datasheet and listed against the findings that it covers. The mutation check draws mutants from the lock logic.
     - Bench run ``lock``, and the sign-off's mutation check on the release 1.1 RTL
   * - DR-40
     - none
     - With the window disabled, software writes ``WIN_CTRL`` = 0x3 while window writes arrive. ``rx_parse`` samples the live enable one edge after a first beat is taken, so a first beat taken before edge 0 gives an AXI write and one taken at edge 0 or later gives a message. Edge 0 always lies between ``reg_req`` and ``reg_ack``. A window write already in the queues keeps the class it was given, and a multi-beat write is classified at its first beat.
     - No fault. Section 6.5 of the interface specification allows either outcome for a write whose first beat is taken while the lock write is in progress.
     - Bench run ``lock``: window writes with first beats on every ``clk`` edge across a lock write, and one between its first and last beat. Either outcome is accepted between ``reg_req`` and ``reg_ack``, an AXI write is required before and a message after
   * - DR-41
     - none
     - ``STREAM[3]`` is written just before the lock, and its table marker is still in the posted header queue when ``LOCK`` is set. The marker is taken as usual, and messages after it wait for the writes of every stream until the tracker passes it. A ``STREAM[3]`` write just after the lock is refused and puts no marker, so once the first marker has been passed, a message on stream 5 leaves while a write on stream 3 still waits for its B.
     - No fault. Section 6.5 of the interface specification and section 5.3 of the datasheet state that a refused write adds no marker.
     - Bench run ``lock``: table write, lock and refused table write in one sequence, with ``m_axi_bvalid`` held low for the stream 3 write and the release of the stream 5 message checked

6 Findings from reading release 1.0
===================================

Release 1.0 was read again, as a new user would take it, before the ECO of
release 1.1. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-42
     - low
     - The README said that release 1.0 was tagged, but a clone of the repository holds no tag, so the name led nowhere.
     - Each release is named by its commit (1.0 is 847fb88, signed off by run 018). A tag is claimed only where the repository holds it.
     - README status and the datasheet's title block
   * - DR-43
     - high
     - Detailed routing peaked at 47.8 GB in the router and 52.7 GB of memory and swap on the machine (run 018). On a fresh 47 GB machine without swap, ``make signoff`` would be killed about two hours into the route.
     - ``make route`` and ``make finish`` check memory and swap together against 58 GB (the measured peak with 10% margin) before their first stage, unless the route is kept, and stop with a plain message that says how much swap to add (``flow/check_memory.sh``). The README's tools section states the need.
     - A machine of 47 GB without swap (``tests/cases/meminfo_no_swap.txt``) fails the check with its message; fault ``route_memory_short`` of the release 1.1 sign-off configuration
   * - DR-44
     - medium
     - The 1.0 ECO stage read hold at FF as -0.1 ps before and after its swaps, while sign-off read +2.0 ps on the same database, so its hold guard judged a figure that sign-off does not use.
     - The stage loads both corners in one session and reads the SPEF once without ``-corner``. Only the slow corner is then annotated, and the fast corner keeps placement estimates for 2,214 drivers. Read for each corner, the same session reads +2.0 ps at the endpoint that sign-off names. The 1.0 stage stays as released. The 1.1 ECO stage times each mode and corner in a session of its own with the sign-off SDC (``flow/eco_timing.tcl``), and reads the SPEF for each corner where it loads both.
     - On the rebuilt 1.0 final database: one ``read_spef``, hold at FF -0.1 ps at ``u_ohdr_q.g_bank[0]`` ``wdata_in[8]``; with ``read_spef -corner fast`` added, +2.0 ps at ``u_tx_build.g_buffer[13].slot_data[89]``/SI, as sign-off read in run 018; ``flow/eco_timing.tcl`` with ``func.sdc`` and with ``flow.sdc``: +2.0 ps; run 020, the 1.1 stage's own reading of the start database: +2.0 ps at FF, and +2.0 ps in ``flow/eco_timing.tcl`` on its result
