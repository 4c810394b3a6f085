====================================
pcie_rp_txn reference model
====================================

1 Design
========

The reference model is a transaction-level Python description of
``pcie_rp_txn``, written from the interface specification. It lives in
``model/`` and uses the standard library only. The class ``PcieRpModel`` in
``model/pcie_rp_model.py`` takes the inputs at the ports as method calls in
the order in which they happen, and keeps for every output port the history
of the transactions that must appear there. The model has no clock. Each
input is applied at once and every rule that it unblocks is applied before
the call returns, so an output is placed at the earliest input after which
it may appear. The only notion of time is the cycle count given to
``advance``, which drives the MMIO completion timeout.

TLP formats, ECRC and stream beats are in ``model/tlp.py``, the SEC-DED
(64,57) code and queue entry packing in ``model/secded.py``, and a byte
memory that answers the AXI manager in ``model/axi_memory.py``.

2 Inputs
========

The inputs are given as the method calls in the following table.

================================= ===================================================================
Call                              Port event
================================= ===================================================================
``receive(raw)``                  One TLP on the receive stream, as wire bytes with its ECRC dword
``receive_beat(beat)``            One receive beat (``tlp.Beat``), assembled into TLPs
``write_response(resp)``          One B on the AXI manager, for the oldest write without one
``read_data(beats)``              The R beats of the oldest AR without data, as ``(bytes, rresp)``
``serve(memory)``                 Every outstanding write applied and answered, then every read
``mailbox_accept()``              ``mbx_ready`` for the message at the mailbox port
``mmio_write(id, address, ...)``  One AW burst on the subordinate with its ``(wdata, wstrb)`` beats
``mmio_read(id, address, ...)``   One AR burst on the subordinate
``tx_credit(class, count)``       Pulses on ``tx_credit_p`` or ``tx_credit_np``
``advance(cycles)``               Time passing, for the completion timeout
``reg_write``, ``reg_read``       One register access, returning ``reg_err`` (and data)
``reset()``, ``cfg_reset()``      ``rst_n`` or ``cfg_rst_n`` asserted and released
``inject(queue, word, bits)``     Code bits flipped in the next entry of one queue (section 5)
================================= ===================================================================

A TLP sent without a credit of its class raises ``CreditError``, and a
memory request that crosses 4 KB raises ``MalformedTlp``, because both are
errors of the stimulus. Any other TLP is taken as the port would take it,
including one whose size on the stream does not match its Length and one
whose Fmt and Type are not in the receive table of the interface
specification, section 3.3.

3 Outputs
=========

The outputs are the attributes in the following table. Each entry carries
``event``, the index in ``events`` of the input after which it appeared.

===================== ==========================================================================
Attribute             Contents
===================== ==========================================================================
``aw``                AXI write bursts in order: address, beats of ``(wdata, wstrb)``, stream
``ar``                AXI reads in order: address and beat count
``tx``                Transmitted TLPs in order of entry into the outbound queue, with ECRC
``mailbox``           Every message: data, stream, state, and the writes it waits for
``mmio_b``            B responses: ID and response
``mmio_r``            R beats in order: ID, data, response, last, valid byte lanes
``credits_returned``  Receive credit pulses per class
``link_credits``      Credits held by the link layer per class
``counters``          The 16-bit counters, also read through ``reg_read``
===================== ==========================================================================

A message records ``waits_for_writes``, the sequence numbers in ``aw`` of the
writes whose responses it waits for, and ``table_write``, the event of the
stream table write that widened that set, or ``None``. Its ``valid_event`` is
the input after which ``mbx_valid`` may rise. Because the NoC returns
responses in order, the last write in the set gives the earliest point.

Data in byte lanes with strobe 0 is given as 0 and is don't-care. Every
output history is cleared by ``reset()``, so a checker compares each reset
period on its own.

4 Rules
=======

Posted writes are issued at once, with the beat count, strobes and lane
placement of the interface specification, section 4.1. Reads, UR requests
and inbound completions each record the number of writes issued and of
messages received before them. They are released when that many writes have
their responses and that many messages have left the mailbox port, accepted
or discarded. A message waits for the writes of its own stream that were
issued before it. After a stream table write it also waits for every write
issued before that table write, until those writes have responded. Messages
are presented in order, and one discarded for an uncorrectable word counts
as departed.

A TLP is looked up in the stream table as it stood when its first beat was
received, so a table write between the beats of a TLP leaves it on the old
entry. A write whose first beat came before a table write counts as issued
before it in the fence of a later message.

Reads are split at every 256-byte address boundary, with one AR of up to 8
beats and one CplD for each piece. Byte Count and Lower Address follow the
PCIe rules for the request's byte enables. UR completions take their place
in the order of the non-posted queue.

A received TLP is dropped for the first cause in the following table that
applies and counted in that cause's counter only. A dropped TLP returns its
receive credit at once and makes no AXI access, message or completion.

=================================================================== ==========================
Cause                                                               Counter
=================================================================== ==========================
ECRC check failed, or TD = 0                                        ``ECRC_ERR`` of its stream
EP = 1 on an MWr, or on a TLP that one of the rows below drops      ``POISONED``
Size on the stream not matching Length                              ``UNSUPPORTED``
Fmt and Type outside the receive table, or a Msg                    ``UNSUPPORTED``
MWr of more than 64 dwords, in the window or not                    ``UNSUPPORTED``
Window write other than 8 aligned bytes with both byte enables 0xF  ``WIN_DROP``
=================================================================== ==========================

The size on the stream is compared with the header's dwords, plus Length
for a Fmt with data, plus the ECRC dword, and the ECRC is checked over the
bytes on the stream. A UR request with EP = 1 is answered, not dropped, and
counted in both ``POISONED`` and ``UNSUPPORTED``. The credit class follows
Fmt and Type alone. Type 0 101x takes a completion credit, Fmt 010 or 011
with Type 0 0000 and Fmt 001 or 011 with Type 1 0rrr a posted credit, and
every other encoding a non-posted credit.

MMIO bursts are split into one TLP per beat with strobes. Each TLP enters
the outbound queue only with a transmit credit, and an MRd only with a free
tag. The lowest free tag is used. A tag whose read timed out is held until
a completion with that tag reaches the subordinate, and that completion is
then discarded without being counted.

5 Injected errors
=================

The model encodes each entry as 57-bit words with the (64,57) extended
Hamming code, flips the requested code bits, decodes the words and acts on
the result. One flipped bit is corrected and counted in ``ECC_CORR``. Two
flipped bits in one word are counted in ``ECC_UNCORR`` and act as the
following table states.

=================== =====================================================================
Queue               Effect of an uncorrectable word
=================== =====================================================================
``posted_data``     The beat and the rest of the burst leave with strobes 0
``cpl_data``        The completion leaves with EP set
``mailbox``         The message is discarded and counts as departed
``posted_header``   The item is dropped, its credit returned, ``HDR_DROP`` set
``posted_header``   Words 0 and 1 both bad: ``FATAL`` set, every later posted entry held
``np_header``       The request is dropped, with no AR and no completion
``cpl_header``      The completion is dropped, so the MMIO read times out
``out_header``      The TLP is not transmitted
=================== =====================================================================

Data queue errors also set ``DATA_UNCORR``. The ``beat`` argument of
``inject`` selects the beat of a data queue entry, and ``word`` selects the
code word (0 to 4 for data, 0 to 2 for headers, 0 and 1 for the mailbox).
Header words follow the packing of ``pcie_rp_pkg``, with the control fields
in words 0 and 1.

6 Choices where the specification is open
=========================================

The model takes the readings in the following table where the interface
specification leaves a point open. A checker built on the model must accept
the alternatives where the table says so.

=========================================== =============================================================
Point                                       Reading in the model
=========================================== =============================================================
Tag chosen for an MMIO read                 Lowest free tag, and a checker accepts any free tag
Timeout start and stop                      Starts at entry into the outbound queue, stops when the completion reaches the subordinate after its fence
Timeout value used                          ``CPL_TIMEOUT`` at the time of entry (16 for values below 16), expiry at exactly that many cycles
Late completion of a timed-out tag          Discarded and not counted in ``CPL_UNEXPECT``
Dropped completion                          Not counted in ``CPL_UNEXPECT``, and a checker accepts a count there
UR request fence                            Waits for earlier writes and messages like an MRd
UR Lower Address                            0
MRd with EP = 1 and good ECRC               Counted in ``POISONED`` and served
``AXI_ERR``                                 One count for every B and every R beat other than OKAY
Mailbox double-bit error                    Sets ``DATA_UNCORR``
Header drop of an ordering marker           The marked item is dropped as well
Both control copies bad in another queue    The item is dropped, with no fatal stop
Counters                                    Cleared by a write, not by a read
Reserved register bits                      Read as 0
B responses of MMIO bursts                  Given in order of acceptance
=========================================== =============================================================

7 Limits
========

The model leaves out cycle timing and throughput, the posted and mailbox
latency bounds, queue and tracker capacity, back-pressure on any port, the
register port crossing, scan, and beats left half done by a reset. A table
write is not a queue entry in the model, so the bound of two table markers
in the posted header queue and the hold of ``rx_ready`` that it causes are
left out. The model checks the stimulus for credits but not for PCIe rules
other than the 4 KB boundary. An error cannot be injected into a stream
table marker.

8 Tests
=======

The tests are in ``tests/model/test_model.py`` and need pytest. They are
run from the repository root with the caches kept under ``build/``:

.. code-block:: sh

   PYTHONPYCACHEPREFIX=build/model/pycache python3 -m pytest -q \
       -o cache_dir=build/model/pytest_cache tests/model

The 99 tests cover ECRC against a bitwise CRC-32 and the check value
0xCBF43926, header fields, misaligned and nine-beat writes, a 4 KB read
split into 16 completions, a misaligned read across a 256-byte boundary,
UR order, every drop cause with its counter and credit class, every
ordering rule of the interface specification, sections 4.2 to 4.8, stream
table writes between the beats of a TLP and behind 22 outstanding writes,
the MMIO tag and timeout rules with the floor of 16 cycles, SEC-DED on every
single and double flip, each injected error effect, credits, registers and
reset.
