=====================================
pcie_rp_txn ordering model
=====================================

1 Ordering design
=================

PCIe order in ``pcie_rp_txn`` is kept by the posted header queue. Every
inbound TLP takes one entry in receive order: a posted write, or a marker for
a non-posted read, an inbound completion, a mailbox window write or a change
of the stream table. ``order_point`` takes the entries in order. A write takes
the next entry of the write tracker and carries its stream. A marker records
a tracker sequence number and enters the fence FIFO of its kind.

Every posted write leaves with AWID 0. The NoC returns responses of one ID in
order, so the tracker is a circular FIFO of ``TRACKER_ENTRIES`` entries that
is freed from its tail. Allocation stalls while the tracker is full.

A read fence or a completion fence records the allocation pointer and the
number of mailbox markers taken before it. It retires when every write
allocated before its pointer has been freed and that many mailbox messages
have left the mailbox port (accepted or discarded). The tracker keeps one
record for each stream, holding the sequence number after the youngest busy
write of that stream. A table marker raises the record of every stream to the
allocation pointer. A mailbox fence records the record of its own stream and
retires when the tail reaches it, so across a table change it waits for every
older write. Each FIFO retires in order. A fence that already holds when it
arrives at an empty FIFO retires in the cycle its marker is taken.

A marker whose fence FIFO is full is not taken, and the posted queue stalls
until a fence of that kind retires. Every marker holds a receive credit of its
class until its fence retires, and each FIFO is as deep as those credits
(section 2.3), so the stall is reached only when the link partner exceeds its
credits.

A mailbox fence drives its release to ``mbx_port`` without a register, and
the output register of ``mbx_port`` takes it in the cycle in which the fence
retires. The message then waits for ``mbx_ready``. The count of departed
messages returns east through one station register.

``model/run_models.sh`` checks both models with rumur, outside CI. It fails
on any error, deadlock, timeout or missing tool. It runs the cycle model a
second time with one credit more than each FIFO depth (the stall run).

2 Decisions
===========

2.1 Sequence numbers and the wrap rule
--------------------------------------

A tracker sequence number is the entry index followed by one wrap bit. The
index counts from 0 to ``TRACKER_ENTRIES`` - 1, and the wrap bit toggles each
time the index returns to 0, so the sequence space is 2 x ``TRACKER_ENTRIES``
for any entry count, a power of two or not. The widths are given in the
following table.

===================  ==========  =========  =============
``TRACKER_ENTRIES``  Index bits  Wrap bits  Sequence bits
===================  ==========  =========  =============
16                   4           1          5
17 to 32             5           1          6
33 to 48             6           1          7
===================  ==========  =========  =============

A recorded pointer lies at most ``TRACKER_ENTRIES`` ahead of the tail. The
wrap bit is needed because a marker taken with the tracker full records a
pointer equal in index to the tail, and without it the fence would take the
full tracker for an empty one (test 8.5).

A fence can wait for the mailbox count long after its writes are done while
further writes keep passing, and a mailbox fence can wait behind an older one
while the tail passes its own pointer. Every entry of every fence FIFO
therefore compares its pointer for equality with the next tail, and its count
with the next departed count, and holds a done flag once the compare has been
true. The tail moves by one entry a cycle at most, and the departed count by
one message, so the equality cannot be stepped over and cannot alias a lap
later. The done flags of a new entry are set when the condition holds for the
current or the next value. An entry that compares only while it is the head
misses the tail when it passes during the wait of an older fence (test 8.7),
and a fence that compares its live pointer without a flag is stuck once the
tail has passed it by a full lap (test 8.4).

2.2 Mailbox counts
------------------

The mailbox marker count and the departed count are 7 bits wide. The latched
equality compare needs more values than the messages that can be counted but
not yet departed when a marker is taken. A window write holds its posted
credit until it leaves the mailbox port, so these are at most 14, and the 64
messages of the mailbox queue bound them in any case. Seven bits give 128
values. The models use two values more than their mailbox credits.

2.3 Fence FIFO depths
---------------------

Each fence FIFO is sized to the receive credits of its class, as given in the
following table.

===========  =====  ==========================  =================
FIFO         Depth  Credits that bound markers  Compares
===========  =====  ==========================  =================
Read         32     32 non-posted               pointer and count
Completion   16     16 completion               pointer and count
Mailbox      16     14 posted                   pointer
===========  =====  ==========================  =================

A marker holds its credit at least until its fence retires, so a FIFO can
hold every marker that the credits admit and is never full when the next
marker arrives. If the link partner sends more TLPs than its credits allow,
``order_point`` takes no entry while the FIFO of the marker at the head is
full, and resumes when a fence of that kind retires. Writes behind the marker
then wait as well. No marker is merged or dropped, so every fence keeps its
own release point. Every depth must be a power of two.

3 Messages model
================

``model/murphi/messages.m`` holds the units as independent processes that
exchange messages, each rule being one message taken or sent. It contains
``rx_parse`` (writes, reads, window writes and table changes into the posted
queue, window payloads into the mailbox queue), ``order_point``, the tracker
with its stream records, the AXI AW and B path of one ID, the three fence
FIFOs, the departure station, ``mbx_port``, ``read_issue``, and
``mmio`` with one read tag, its completion timeout and a device that can
answer after the timeout. Any message that arrives in a state that does not
expect it stops the check with an error: a B for a free entry or for another
entry than the oldest, a release with no waiting message, a completion for a
free tag, a completion for a newer request on the same tag, a release to
``read_issue`` with no read waiting, a push into a full fence FIFO, and any
overflow.

Requester 0 can be moved between the two streams by a table change, while
requester 1 stays on stream 1. A timed-out tag is held until its late
completion has been discarded. The fence compares latch on equality each time
the tail or the departed count moves.

The sizes are given in the following table. Each fence FIFO is as deep as the
credits of its class.

=====================  =====
Item                   Size
=====================  =====
Tracker entries        2
Sequence space         4
Requesters, streams    2, 2
Addresses              1
Posted header queue    2
Mailbox queue          1
Mailbox counts         3 values
Each fence FIFO        1
Open reads, MMIO tags  1, 1
=====================  =====

4 order_point model
===================

``model/murphi/order_point.m`` advances one clock cycle per rule, with every
register updated together from the values of the cycle before. The inputs of
a cycle are chosen freely: one TLP at the posted queue tail (or none), a B
for the oldest write, and ``mbx_ready``. The state is the posted queue, the
tracker (allocation pointer, tail, stream records, and the stream, address
and value of each entry), the read and mailbox fence FIFOs with their
pointers, counts and done flags, the departure station register, and the
mailbox queue with its release and departed counters.

The fence timing is that of the RTL. Each stored entry compares with the tail
and departed count of the next cycle, and the head retires on its flopped done
flags. A new fence takes done flags for the current and the next value, and
retires in the cycle it is taken when its FIFO is empty and both flags hold.
A retiring mailbox fence releases its message to the mailbox queue in the
same cycle, and the message can leave from the next cycle on.
The stream records clear when the next tail reaches them. A marker stalls the
posted queue while its FIFO is full, and a write stalls while the tracker is
full. An entry freed in a cycle is allocated at the earliest in the next one.

Stream s writes address s. The completion FIFO is left out, because its
logic is that of the read FIFO. The constant ``EXTRA_CREDITS`` gives every
class one credit more than its FIFO depth. The stall run sets it to 1 and
takes a read FIFO of one entry to stay within the time limit.

The sizes are given in the following table.

=====================  ========  =========
Item                   Standard  Stall run
=====================  ========  =========
Tracker entries        2         2
Sequence space         4         4
Streams, addresses     2, 2      2, 2
Posted header queue    2         2
Read FIFO, NP credits  2, 2      1, 2
Mailbox FIFO, credits  1, 1      1, 2
Mailbox queue          1         2
Mailbox counts         3 values  4 values
=====================  ========  =========

5 Properties
============

Both models check the properties in the following table. Checker-only state
(a mask of older busy writes and a count of older waiting messages for each
fence) is kept beside the design state, so the order properties do not rest
on the sequence arithmetic that they check. The writes that a mailbox message
waits for are marked when each stream table write and the message arrive,
not when ``order_point`` takes the table marker, so the check does not rest
on the marker's place in the posted queue either.

=============  ============================================================
Class          Property
=============  ============================================================
Ownership      An entry is allocated only when free and freed only when busy,
               and the busy entries are exactly those from the tail to the
               allocation pointer. A busy stream record lies after the tail
               and at or before the allocation pointer.
Data           When no write to an address is outstanding, memory holds the
               value of the last write issued to it.
Order          No read or completion is released before every earlier write
               of any stream has its B and every earlier mailbox message has
               left. No mailbox message is released before every earlier
               write of its stream, and every write received before a
               stream table write that came before the message, has its B.
               Messages leave in order and only after their fence retired.
               A rumur cover requires a state in which a message waits for
               a write of another stream received before a table write.
Credits        With the credits equal to the depths, no marker at the posted
               queue head finds its fence FIFO full. The stall run instead
               requires that such a state is reached (a rumur cover).
Deadlock       rumur's deadlock check. In the cycle model a checker mode stops
               new traffic at any state, and the liveness property requires
               that from every state the model can drain completely, with
               responses and ``mbx_ready`` given.
=============  ============================================================

6 Results
=========

The results of ``model/run_models.sh`` (rumur 2025.02.02, 3 threads) are
given in the following table.

=================  ==========  ========  ========
Model              States      Time (s)  Result
=================  ==========  ========  ========
messages           7,189,380   45        No error
order_point        582,000     52        No error
order_point_stall  1,412,480   133       No error
=================  ==========  ========  ========

The stall run reached a full FIFO in 381,312 of its states, and every
state could still drain, so the stall resolves as long as B responses and
``mbx_ready`` keep coming. A message waited for a write of another stream
received before a table write in 338,016 states of the messages model,
16,128 of the cycle model and 120,320 of the stall run.

A copy of the cycle model in which only the head of the read FIFO compares
with the tail (the rule of test 8.7) made the script fail, as it must:

.. code-block:: text

   head_only: states 100568, 1 s, FAIL, deadlock

A copy in which a new read fence takes its done flag for the current tail
only passed with 599,760 states in 50 s. A write cannot be allocated and
freed in the same cycle, so the tail rests on the pointer for at least one
cycle and the first stored compare still sees it. The term for the next tail
only saves a cycle of release latency.

A copy of the messages model in which the table change lands one step after
its marker enters the posted queue made the script fail, as it must. A write
from requester 0 received in that step keeps the old stream and sits behind
the marker, and a later message on the other stream is released before its
B.

.. code-block:: text

   table_lag: states 3016, 0 s, FAIL, mailbox message released before an earlier write of its stream or from before a table write

7 What the models leave out
===========================

The models are cut to fit five minutes, and leave out the following:

* more than two tracker entries, streams and addresses, and more than one
  mailbox message in flight in the standard runs,
* more than one entry in any fence FIFO of the messages model, and in the
  mailbox FIFO of the cycle model, so in-order retirement behind an older
  fence is checked in the cycle model's read FIFO only,
* liveness in the messages model, which checks deadlock only,
* the completion FIFO in the cycle model,
* poisoned writes and window messages (a discard leaves the mailbox port as
  an accepted message does, and a poisoned write takes no entry),
* the bound of two table markers in the posted header queue and the hold of
  ``rx_ready`` behind it, since in both models a table write waits while the
  posted queue is full and puts its marker in with the same step,
* double-bit errors in the header queues, resets, and the data beats.

8 Counterexamples as tests
==========================

Each earlier form of a rule was run in the models and gave the counterexample
below. Each is a directed testbench case, described here cycle by cycle at
the block's ports.

8.1 Read passes a waiting window write
--------------------------------------

Rule checked: a read fence that waits for writes only. The model failed with
"read released before an earlier mailbox message has left" after four
cycles.

1. Hold ``mbx_ready`` low. Send a window write with no posted write
   outstanding.
2. Send an MRd in the next TLP slot.
3. Hold ``mbx_ready`` low for 200 cycles, then raise it.

Expected: ``mbx_valid`` rises within the mailbox bound, and no AR for the MRd
is issued before the mailbox handshake.

8.2 Mailbox message passes a write across a table change
--------------------------------------------------------

Rule checked: a mailbox fence that ignores a pending table change. The model
failed with "mailbox message released before a write of its stream" after
six cycles.

1. Map requester 0x0100 TC0 to stream 1. Send a posted write from it and
   hold its B.
2. Rewrite the stream table so that the requester maps to stream 0.
3. Send a window write from the same requester.
4. Return the held B after 100 cycles.

Expected: ``mbx_valid`` stays low until the B has been taken, and rises
within the mailbox bound after it.

8.3 Writes with one ID per entry
--------------------------------

Rule checked: AWID equal to the entry index, so the NoC may answer and apply
the writes out of order. The model failed with "B does not belong to the
oldest busy entry".

1. Send two posted writes to one address with different data.
2. Let the NoC model accept both AWs before either write is applied.

Expected: both AWs carry AWID 0, and the memory model ends with the data of
the second write.

8.4 Read fence passed by a full lap of writes
---------------------------------------------

Rule checked: a read fence that compares its live pointer and count each
cycle and latches nothing. The model reached a deadlock: the fence had its
pointer passed by ``TRACKER_ENTRIES`` writes while it waited for a message,
and then read its pointer as pending for ever.

1. Hold ``mbx_ready`` low. Send a window write, then an MRd.
2. Send ``TRACKER_ENTRIES`` + 2 posted writes and return each B.
3. Raise ``mbx_ready`` and send no further TLP.

Expected: the AR for the MRd is issued after the mailbox handshake, with no
further TLP needed to move it.

8.5 Marker taken with the tracker full
--------------------------------------

Rule checked: a sequence number without the wrap bit. The model failed the
ownership invariant after two writes, because a full tracker and an empty
one had the same pointers.

1. Send ``TRACKER_ENTRIES`` posted writes and hold every B.
2. Send an MRd.
3. Return the Bs one at a time, 20 cycles apart.

Expected: the AR for the MRd is issued only after the last B.

8.6 MMIO tag reused after a timeout
-----------------------------------

Rule checked: a tag freed at its completion timeout. The model failed with
"tag issued while the device still holds it", which leads to a late
completion being returned as the data of the newer read.

1. Issue 16 MMIO reads on the subordinate so that every tag is in use. Let
   the device answer none of them until the completion timeout of the first
   read, and the other 15 right after it.
2. Wait for the completion timeout of the first read.
3. Issue one more MMIO read, then send the late completion of the first.

Expected: the first read ends with SLVERR at its timeout. The new MRd does
not use the timed-out tag until the late completion has been discarded, and
the new read returns the data of its own completion.

8.7 Second read fence passed while the first waits
--------------------------------------------------

Rule checked: a read FIFO in which only the head entry compares with the
tail. The model reached a deadlock after seven cycles: the second fence had
its pointer passed while the first waited, and never saw the tail again.

1. Send two posted writes and hold both Bs.
2. Send two MRds, then a third posted write.
3. Return the three Bs on consecutive cycles and send no further TLP.

Expected: both ARs are issued, in order, after the second B.
