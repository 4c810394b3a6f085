=====================================
pcie_rp_txn interface specification
=====================================

1 Overview
==========

``pcie_rp_txn`` is the transaction and ordering block of one PCIe Gen5 x8 root
port. It takes TLPs from the data link layer on a 256-bit receive stream,
writes posted data to memory over a 256-bit AXI4 manager, reads memory for
inbound read requests, and returns completions and host MMIO requests on a
256-bit transmit stream. Host MMIO arrives on a 64-bit AXI4 subordinate.
Posted writes into the safety-island window leave as 64-bit mailbox messages.
Software programs the block through a register port on the configuration
clock.

All interfaces except the register port are synchronous to ``clk``
(1.0 GHz). The register port is synchronous to ``cfg_clk`` (200 MHz), which is
asynchronous to ``clk``. Every valid/ready pair transfers on a rising edge at
which both are high. Input and output delays are those of the specification's
timing targets.

2 Ports
=======

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed in the following table.

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
``clk``         in    1     Core clock, 1.0 GHz
``cfg_clk``     in    1     Configuration clock, 200 MHz, asynchronous to ``clk``
``rst_n``       in    1     Core reset, active low, asserted asynchronously
``cfg_rst_n``   in    1     Configuration reset, active low, asserted asynchronously
``scan_en``     in    1     Scan shift enable, 0 in functional operation
``scan_mode``   in    1     Scan mode, bypasses the reset synchronizers, 0 in functional operation
``scan_in``     in    8     Scan chain inputs
``scan_out``    out   8     Scan chain outputs, 0 until scan is inserted
=============== ===== ===== ==========================================================

2.2 Receive stream (west)
-------------------------

The receive stream carries TLPs from the data link layer. The signals are
listed in the following table.

================= ===== ===== ==========================================================
Port              Dir   Width Description
================= ===== ===== ==========================================================
``rx_valid``      in    1     Beat valid
``rx_ready``      out   1     Beat accepted, from a register
``rx_data``       in    256   Beat data, wire byte *k* in bits [8k+7:8k]
``rx_sop``        in    1     First beat of a TLP
``rx_eop``        in    1     Last beat of a TLP
``rx_dwen``       in    8     Valid dwords of the beat, bit *j* for dword *j*
``rx_credit_p``   out   1     One posted credit returned (pulse)
``rx_credit_np``  out   1     One non-posted credit returned (pulse)
``rx_credit_cpl`` out   1     One completion credit returned (pulse)
================= ===== ===== ==========================================================

2.3 Transmit stream (west)
--------------------------

The transmit stream carries TLPs to the data link layer. Its data signals
have the same format as those of the receive stream.

================= ===== ===== ==========================================================
Port              Dir   Width Description
================= ===== ===== ==========================================================
``tx_valid``      out   1     Beat valid
``tx_ready``      in    1     Beat accepted
``tx_data``       out   256   Beat data
``tx_sop``        out   1     First beat of a TLP
``tx_eop``        out   1     Last beat of a TLP
``tx_dwen``       out   8     Valid dwords of the beat
``tx_credit_p``   in    1     One posted transmit credit granted (pulse)
``tx_credit_np``  in    1     One non-posted transmit credit granted (pulse)
================= ===== ===== ==========================================================

2.4 AXI4 manager (east)
-----------------------

The AXI4 manager has a 256-bit data bus, 6-bit IDs and 64-bit addresses. Only
the signals in the following table are present. Every burst is INCR with
``AxSIZE`` 5, and both ``m_axi_awid`` and ``m_axi_arid`` are always 0.

=================== ===== ===== ======================================
Port                Dir   Width Description
=================== ===== ===== ======================================
``m_axi_awvalid``   out   1     Write address valid
``m_axi_awready``   in    1     Write address ready
``m_axi_awid``      out   6     Write ID, always 0
``m_axi_awaddr``    out   64    Write address, 32-byte aligned
``m_axi_awlen``     out   8     Beats less one, at most 8
``m_axi_awsize``    out   3     Always 5 (32 bytes)
``m_axi_awburst``   out   2     Always 1 (INCR)
``m_axi_wvalid``    out   1     Write data valid
``m_axi_wready``    in    1     Write data ready
``m_axi_wdata``     out   256   Write data
``m_axi_wstrb``     out   32    Write strobes
``m_axi_wlast``     out   1     Last beat of the burst
``m_axi_bvalid``    in    1     Write response valid
``m_axi_bready``    out   1     Write response ready
``m_axi_bid``       in    6     Write response ID
``m_axi_bresp``     in    2     Write response
``m_axi_arvalid``   out   1     Read address valid
``m_axi_arready``   in    1     Read address ready
``m_axi_arid``      out   6     Read ID, always 0
``m_axi_araddr``    out   64    Read address, 32-byte aligned
``m_axi_arlen``     out   8     Beats less one, at most 8
``m_axi_arsize``    out   3     Always 5
``m_axi_arburst``   out   2     Always 1 (INCR)
``m_axi_rvalid``    in    1     Read data valid
``m_axi_rready``    out   1     Read data ready
``m_axi_rid``       in    6     Read ID
``m_axi_rdata``     in    256   Read data
``m_axi_rresp``     in    2     Read response
``m_axi_rlast``     in    1     Last beat of the burst
=================== ===== ===== ======================================

The NoC must keep writes of one ID in order at every address, and return
their responses in order, as AXI4 requires for one ID. The block relies on
this for the order of posted writes.

2.5 AXI4 subordinate (north)
----------------------------

The AXI4 subordinate takes host MMIO accesses. It has a 64-bit data bus,
4-bit IDs and 64-bit addresses, with the signals in the following table.

=================== ===== ===== ======================================
Port                Dir   Width Description
=================== ===== ===== ======================================
``s_axi_awvalid``   in    1     Write address valid
``s_axi_awready``   out   1     Write address ready
``s_axi_awid``      in    4     Write ID
``s_axi_awaddr``    in    64    Write address
``s_axi_awlen``     in    8     Beats less one
``s_axi_awsize``    in    3     Bytes per beat, log2, at most 3
``s_axi_awburst``   in    2     Burst type
``s_axi_wvalid``    in    1     Write data valid
``s_axi_wready``    out   1     Write data ready
``s_axi_wdata``     in    64    Write data
``s_axi_wstrb``     in    8     Write strobes
``s_axi_wlast``     in    1     Last beat
``s_axi_bvalid``    out   1     Write response valid
``s_axi_bready``    in    1     Write response ready
``s_axi_bid``       out   4     Write response ID
``s_axi_bresp``     out   2     Write response
``s_axi_arvalid``   in    1     Read address valid
``s_axi_arready``   out   1     Read address ready
``s_axi_arid``      in    4     Read ID
``s_axi_araddr``    in    64    Read address
``s_axi_arlen``     in    8     Beats less one
``s_axi_arsize``    in    3     Bytes per beat, log2, at most 3
``s_axi_arburst``   in    2     Burst type
``s_axi_rvalid``    out   1     Read data valid
``s_axi_rready``    in    1     Read data ready
``s_axi_rid``       out   4     Read ID
``s_axi_rdata``     out   64    Read data
``s_axi_rresp``     out   2     Read response
``s_axi_rlast``     out   1     Last beat
=================== ===== ===== ======================================

2.6 Register port (north, ``cfg_clk``)
--------------------------------------

The register port is a request/acknowledge port on ``cfg_clk``, with the
signals in the following table.

=============== ===== ===== ==================================================
Port            Dir   Width Description
=============== ===== ===== ==================================================
``reg_req``     in    1     Request, held until acknowledged
``reg_ack``     out   1     Acknowledge, high for one ``cfg_clk`` cycle
``reg_write``   in    1     1 for a write, 0 for a read
``reg_addr``    in    16    Byte address, bits [1:0] ignored
``reg_wdata``   in    32    Write data
``reg_rdata``   out   32    Read data, valid with ``reg_ack``
``reg_err``     out   1     Unmapped address or locked register, valid with ``reg_ack``
=============== ===== ===== ==================================================

2.7 Mailbox port (south, west corner)
-------------------------------------

The mailbox port carries messages to the safety island, with the signals in
the following table.

=============== ===== ===== ==================================================
Port            Dir   Width Description
=============== ===== ===== ==================================================
``mbx_valid``   out   1     Message valid
``mbx_ready``   in    1     Message accepted
``mbx_data``    out   64    Message, the 8 payload bytes of the window write
=============== ===== ===== ==================================================

3 Stream format
===============

3.1 Beats
---------

Each TLP starts at dword 0 of a beat, and no beat holds parts of two TLPs.
Wire byte *k* of a beat is in bits [8k+7:8k], so dword *j* holds wire bytes
4j to 4j+3. On every beat but the last, all eight bits of ``rx_dwen`` are set.
On the last beat, dwords 0 to n-1 are valid, for n from 1 to 8. The same rules
hold for the transmit stream. ``rx_data`` and ``tx_data`` in invalid dwords
are don't-care.

``rx_valid`` may be low between the beats of a TLP. Once ``tx_valid`` is
high, it and the beat stay unchanged until ``tx_ready``.

Header fields use the PCIe numbering of wire bytes. For example, Fmt is bits
[7:5] of wire byte 0 (``rx_data[7:5]``), and the Length field is bits [1:0] of
byte 2 and all of byte 3 (``{rx_data[17:16], rx_data[31:24]}``). A memory
address in a header is big-endian by byte, as on the wire, and address bits
[1:0] are taken as 0.

Payload dword *i* of a TLP holds the bytes at addresses 4i to 4i+3 from the
dword-aligned start address, in wire order.

3.2 ECRC
--------

Every TLP in both directions carries TD = 1 and ends with an ECRC dword, as
the last valid dword of its last beat. The ECRC is the CRC-32 of IEEE 802.3
(the value that ``zlib.crc32`` returns) over all wire bytes of the TLP before
the ECRC dword, with bit 0 of wire byte 0 (Type bit 0) and bit 6 of wire byte
2 (EP) taken as 1. The ECRC dword carries the CRC least significant byte
first: bits [7:0] of the CRC are wire byte 0 of the ECRC dword.

A received TLP with TD = 0 is taken as an ECRC failure.

3.3 Received TLPs
-----------------

The block acts on the received TLPs of the following table. Fmt and Type are
given as in the PCIe base specification.

=============================== ============================ ===============================================
TLP                             Fmt, Type                    Action
=============================== ============================ ===============================================
MWr, 32 or 64-bit address       010 or 011, 0 0000           AXI write, or a mailbox message in the window
MRd, 32 or 64-bit address       000 or 001, 0 0000           AXI reads and completions
Cpl, CplD                       000 or 010, 0 1010           Completion of an MMIO read
Other non-posted requests       MRdLk, IO, Cfg, AtomicOp     Completion with UR status, in order
Other posted requests           001 or 011, 1 0rrr (Msg)     Dropped and counted
=============================== ============================ ===============================================

A TLP is dropped and counted in ``UNSUPPORTED``, without a completion, when
its Fmt and Type are not in the table, or when its dwords on the stream, up to
the last valid dword of its last beat, are more or fewer than its header and
ECRC dwords plus, for a Fmt with data, Length payload dwords.

A TLP that fails its ECRC check is dropped and counted on its stream. It is
not issued on AXI, no completion is sent for it, and no tag is matched from
its header, because the header itself cannot be trusted. A request that was
dropped this way is ended by its requester's completion timeout.

A received TLP with EP = 1 is counted in ``POISONED``. A poisoned MWr is
dropped, a poisoned completion returns SLVERR on the subordinate, and any
other poisoned TLP is handled as if EP were 0. Each dropped TLP is counted in
one counter only, the first that applies of ``ECRC_ERR``, ``POISONED``,
``UNSUPPORTED`` and ``WIN_DROP``. ``CPL_UNEXPECT`` counts a dropped
completion besides. A poisoned request answered with UR is not dropped, and
is counted in both ``POISONED`` and ``UNSUPPORTED``.

Memory requests may carry from 1 to 1024 dwords and must not cross a 4 KB
boundary. A posted write carries at most 256 bytes (the maximum payload
size). A write with more than 64 dwords is dropped and counted in
``UNSUPPORTED``, also when its address hits the mailbox window.

3.4 Streams
-----------

Every received TLP is assigned one of 16 streams by the stream table
(section 6.3). The key of a request is its requester ID and TC. The key of a
completion is its completer ID and TC. The lowest-numbered valid entry whose
requester ID and TC equal the key gives the stream. A TLP that matches no
entry is on stream 0.

4 Transactions
==============

4.1 Posted writes
-----------------

A posted write outside the mailbox window becomes one AXI write burst. With
start address A (from the header, bits [1:0] zero) and length L dwords:

- ``m_axi_awaddr`` is A rounded down to 32 bytes.
- The burst has ceil(((A mod 32) + 4L) / 32) beats, from 1 to 9.
- Payload dword i is on byte lanes 4((A/4 + i) mod 8) to 4((A/4 + i) mod 8) + 3
  of beat floor(((A/4) mod 8 + i) / 8).
- The strobes of payload dword 0 are the first byte enables, those of the
  last dword the last byte enables (the first when L is 1), and all others
  are set. Lanes that carry no payload dword have strobe 0, and their data is
  don't-care.

Writes leave in the order in which they were received, all with ID 0. A write
of length 1 with first byte enables 0 leaves as a one-beat burst with all
strobes 0.

Each write holds a write tracker entry from its address until its write
response. A response with ``m_axi_bresp`` other than OKAY is counted, and
the write is complete all the same.

4.2 Mailbox messages
--------------------

A posted write whose address lies in the mailbox window (section 6.2) becomes
a mailbox message. It must be exactly 8 bytes long (length 2, both byte
enables 0xF) and 8-byte aligned, or it is dropped and counted. ``mbx_data``
carries payload dword 0 in bits [31:0] and dword 1 in bits [63:32], each with
its first wire byte in the lowest byte.

A message leaves only after every posted write received before it on its
stream has its write response. After a write to the stream table, a message
waits for every posted write of every stream received before that table
write to have its response. A message also waits while an earlier posted
write of any stream waits for a tracker entry, or while three or more earlier
posted writes wait for ``m_axi_awready``.
Messages leave in the order in which they were received. A message that waits
at the port keeps ``mbx_valid`` high and ``mbx_data`` stable until
``mbx_ready``, unless ``rst_n`` withdraws it (section 7).

4.3 Read requests
-----------------

A received MRd is issued on AXI once every posted write received before it,
of any stream, has its write response, and every mailbox message received
before it has left the mailbox port. Its bytes are read in pieces that end at
every 256-byte address boundary. Each piece is one AXI read burst of
``m_axi_araddr`` (the piece's start rounded down to 32 bytes) and up to 8
beats, and one completion. All reads use ID 0, so read data returns in order.

The completions of one request leave in address order. Each is a CplD with
the fields of the following table.

==================== ==========================================================
Field                Value
==================== ==========================================================
Completer ID         ``OWN_ID`` register
Status               000 (successful)
BCM                  0
Byte Count           Bytes of the request not yet completed, this completion included
Requester ID         From the request
Tag                  Tag bits 7:0 from the request, T9 and T8 0 (no 10-bit tag completer capability)
TC, Attr             From the request
Lower Address        Bits [6:0] of the address of the first byte that this completion returns
Length               Dwords of this completion
EP                   1 if any beat of its AXI burst had a response other than OKAY, or an uncorrectable error in the completion data queue
==================== ==========================================================

A read of length 1 with first byte enables 0 returns one dword, with Byte
Count 1. Full transmit rate holds while the AXI read latency, from the
address handshake to the first data beat, is at most 110 cycles.

4.4 Unsupported requests
------------------------

A non-posted request other than MRd is answered with a Cpl of status 001
(unsupported request), Byte Count 4 and Lower Address 0, with the other fields
of section 4.3. It waits for earlier posted writes and mailbox messages as an
MRd does, and its completion keeps its place among the completions of MRd
requests received before and after it. Its payload, if any, is dropped.

4.5 MMIO writes
---------------

Each beat of an AXI write burst on the subordinate becomes one MWr TLP, in
order. The beat's address is ``s_axi_awaddr`` for the first beat, and the
address rounded down to the beat size, plus the beat size times the beat
number, for the others. The TLP writes the 8-byte-aligned word that holds the
beat with the beat's strobes:

- strobes only in bits [3:0]: length 1 at the lower dword, first byte enables ``wstrb[3:0]``;
- strobes only in bits [7:4]: length 1 at the upper dword, first byte enables ``wstrb[7:4]``;
- strobes in both halves: length 2, first ``wstrb[3:0]``, last ``wstrb[7:4]``;
- no strobe: no TLP.

An address below 4 GB uses a 3-dword header, any other a 4-dword header.
Requester ID is ``OWN_ID``, TC and Attr 0, tag 0. A TLP is taken into the
outbound queue only when the block holds a posted transmit credit, which it
then spends. One B with OKAY follows the last beat, once every TLP of the
burst is in the outbound queue.

A burst type other than INCR, or ``s_axi_awsize`` above 3, is answered with
SLVERR and sends no TLP.

4.6 MMIO reads
--------------

Each beat of an AXI read burst becomes one MRd TLP, in order, with the
address rule of section 4.5. The TLP reads the bytes of the beat:
length 1 if they lie in one dword (first byte enables set for the beat's
bytes), else length 2 with first and last byte enables for the beat's bytes
in each dword. Requester ID is ``OWN_ID``, TC and Attr 0, and the tag is the
lowest free one of 16 (0 to 15). A TLP is taken into the outbound queue only
when the block holds a non-posted transmit credit and a free tag.

R beats return in order, with the RID of the burst and ``s_axi_rlast`` on
the last beat. A beat returns OKAY with the completion's data on the beat's
byte lanes, or SLVERR with data 0 when:

- the completion has a status other than successful, or EP = 1;
- the completion's Length does not match the request;
- no completion was delivered to the subordinate (after the fence of section
  4.7) within ``CPL_TIMEOUT`` cycles of the TLP entering the outbound queue,
  give or take two cycles. A new value of ``CPL_TIMEOUT`` applies to reads
  sent after the write, and values below 16 are taken as 16.

Byte lanes outside the beat read 0. B responses leave in the order in which
the AW bursts were accepted, SLVERR ones included.

A tag whose read timed out stays out of use until a completion carrying it
is delivered (and discarded without being counted) or ``rst_n`` is asserted. When all 16 tags
are out of use this way, read beats are answered with SLVERR at once and no
TLP is sent.

A completion whose tag is not in use, or whose requester ID is not
``OWN_ID``, is dropped and counted. A burst type other than INCR, or
``s_axi_arsize`` above 3, is answered with SLVERR on every beat and sends no
TLP.

4.7 Ordering of inbound completions
-----------------------------------

An inbound completion is passed to the subordinate only after every posted
write received before it has its write response and every mailbox message
received before it has left the mailbox port.

4.8 Where requests meet
-----------------------

The outcome where requests meet on one address or resource is given in the
following table.

====================================================== ================================================================================================================================================
Case                                                   Outcome
====================================================== ================================================================================================================================================
Two posted writes to one address                       Memory holds the later one (one AXI ID, in order)
A read after a posted write to one address             The read returns the written data (the read waits for the write response)
A posted write after a read to one address             Order is free (posted writes may pass reads)
A mailbox message and a later posted write             Order is free (writes never wait for messages)
An MMIO read and a completion on the transmit stream   Leave in the order of entry into the outbound queue
An MMIO write and an MMIO read on the subordinate      A read beat and a write beat that can both enter the outbound queue enter it in turn, so a waiting read beat is passed by at most one write beat
Two bursts on one subordinate channel                  TLPs leave in the order of acceptance
A stream-table write and a TLP in flight               TLPs whose first beat was accepted before the write use the old entry
====================================================== ================================================================================================================================================

5 Flow control
==============

5.1 Receive credits
-------------------

The data link layer may send a TLP only while it holds a credit of its class.
After ``rst_n`` is released it holds the credits of the following table. Each
``clk`` cycle in which a credit output is high returns one credit.
``rx_ready`` may still be low at any time, and beats wait while it is.

============== =========== ===================================================== =======================================
Class          Initial     A credit covers                                       Returned when
============== =========== ===================================================== =======================================
Posted         14          One posted TLP with up to 256 bytes of payload        Its last data beat has left the posted data queue, its message has left the mailbox port, or it was dropped
Non-posted     32          One non-posted request                                Its NP queue entry is freed, or it was dropped
Completion     16          One completion with up to 8 bytes of payload          Its completion queue entry is freed, or it was dropped
============== =========== ===================================================== =======================================

A TLP that fails its ECRC check returns a credit of the class that its
received header names, as the data link layer charged it. A TLP whose Fmt and
Type are not in the table of section 3.3 returns a completion credit for
Type 0 101x, a posted credit for an MWr or Msg encoding, and a non-posted
credit otherwise.

The initial credits bound the received TLPs, each of which takes at most one
of the 64 entries of the posted header queue (14 + 32 + 16 is below 64). A
stream-table write also adds a table marker to that queue. At most two
markers are in it at once, so a further table write holds ``rx_ready`` low
at the next TLP boundary until the oldest marker has left the queue. The
posted data queue holds 14 writes of 9 beats.

5.2 Transmit credits
--------------------

Completions need no transmit credit. An MMIO MWr needs a posted credit and an
MMIO MRd a non-posted credit. Each ``clk`` cycle in which ``tx_credit_p`` or
``tx_credit_np`` is high grants one credit of its class. The block holds no
credit after ``rst_n``, and counts up to 255 of each class. Further grants
are lost. Because a TLP enters the outbound queue only with its credit, the
data link layer must never hold ``tx_ready`` low for a missing credit, and a
completion never waits behind a blocked request.

6 Registers
===========

6.1 Access
----------

A register access starts when ``reg_req`` is sampled high and ends with a
one-cycle ``reg_ack``. The master holds ``reg_write``, ``reg_addr`` and
``reg_wdata`` until it samples ``reg_ack``, and lowers ``reg_req`` after it,
or keeps it high for its next access with new values. An unmapped address
returns ``reg_err`` = 1 and read data 0, and a write to it has no effect. A
write to a read-only register is ignored without an error. A write to a
register that the window lock holds has no effect and returns ``reg_err`` = 1
(section 6.5). Every write returns read data 0, with or without an error.

Each access crosses into ``clk`` and back. It takes at most 8 ``cfg_clk``
cycles, from the edge that samples ``reg_req`` to the one that samples
``reg_ack``, outside resets. A TLP built while ``OWN_ID`` is written may carry
the old or the new value.

6.2 Register map
----------------

The registers are listed in the following table. Addresses are byte
addresses. Counters (access WC) are 16 bits, read-only, saturate at 0xFFFF,
and are cleared by a write of any value. Unused bits read 0.

========= ================ ====== ============ ==============================================================
Address   Name             Access Reset        Description
========= ================ ====== ============ ==============================================================
0x0000    ``BLOCK_ID``     RO     0x52500101   Block identifier and version
0x0004    ``OWN_ID``       RW     0x00000000   Bits [15:0]: bus, device and function of the root port
0x0008    ``STATUS``       RO/W1C 0x00000000   See section 6.4
0x0010    ``WIN_BASE_LO``  RW     0x00000000   Window base, address bits [31:12] in bits [31:12]
0x0014    ``WIN_BASE_HI``  RW     0x00000000   Window base, address bits [63:32]
0x0018    ``WIN_MASK_LO``  RW     0x00000000   Window mask, bits [31:12]
0x001C    ``WIN_MASK_HI``  RW     0x00000000   Window mask, bits [63:32]
0x0020    ``WIN_CTRL``     RW     0x00000000   Bit 0: window enable, bit 1: ``LOCK`` (section 6.5)
0x0024    ``CPL_TIMEOUT``  RW     0x00004000   Bits [23:0]: MMIO completion timeout in ``clk`` cycles. Values below 16 act as 16 and read back as written.
0x0040+4s ``STREAM[s]``    RW     0x00000000   Stream table entry s (0 to 15), section 6.3
0x0080+4s ``ECRC_ERR[s]``  WC     0            ECRC failures on stream s
0x00C0    ``ECC_CORR``     WC     0            Single-bit errors corrected, every queue
0x00C4    ``ECC_UNCORR``   WC     0            Double-bit errors, every queue
0x00C8    ``WIN_DROP``     WC     0            Window writes dropped for their length or alignment
0x00CC    ``UNSUPPORTED``  WC     0            Dropped TLPs of an unsupported kind or size, and UR requests, counted when received
0x00D0    ``CPL_TIMEOUTS`` WC     0            MMIO reads ended by the completion timeout
0x00D4    ``CPL_UNEXPECT`` WC     0            Inbound completions dropped for their tag or requester ID
0x00D8    ``AXI_ERR``      WC     0            B and R beats received on the AXI4 manager with a response other than OKAY
0x00DC    ``POISONED``     WC     0            Received TLPs with EP = 1
========= ================ ====== ============ ==============================================================

An address hits the window when it is at or above 4 GB or not, as its bits
say: address bits [63:12] ANDed with the mask equal the base ANDed with the
mask. The window is disabled after reset.

6.3 Stream table
----------------

Each ``STREAM[s]`` entry holds the fields of the following table.

====== ============== ============================================
Bits   Field          Description
====== ============== ============================================
31     ``VALID``      Entry in use
18:16  ``TC``         Traffic class of the key
15:0   ``ID``         Requester ID (completer ID for completions)
====== ============== ============================================

A write to any ``STREAM`` register takes effect for TLPs whose first beat is
accepted after the write is acknowledged. A TLP whose first beat is accepted
while the write is in progress may use either value, and is ordered by the
value that it used. Mailbox messages received after
the write wait for every earlier posted write of every stream (section 4.2).

6.4 Status
----------

``STATUS`` has the bits of the following table.

====== ================ ====== ==============================================================
Bit    Name             Access Description
====== ================ ====== ==============================================================
0      ``FATAL``        RO     Both control copies of a posted or outbound header entry were uncorrectable, and the queue has stopped. Cleared only by ``rst_n``.
1      ``HDR_DROP``     W1C    A queue entry with an uncorrectable header word was dropped
2      ``DATA_UNCORR``  W1C    An uncorrectable error in a data queue or a mailbox word
====== ================ ====== ==============================================================

6.5 Window lock
---------------

The safety-island window and the stream table decide which posted writes
become mailbox messages and which earlier writes a message waits for. Boot
software sets them and then sets ``LOCK`` (``WIN_CTRL`` bit 1), which holds
them until ``rst_n``.

A write of 1 to ``LOCK`` sets it, and the same write also writes the window
enable (bit 0). Software therefore sets the enable and the lock together with
0x3, or locks a disabled window with 0x2. ``LOCK`` reads back as stored and
stays set until ``rst_n``, and every later write to ``WIN_CTRL``, of 0 to
``LOCK`` too, is refused as the next paragraph states.

While ``LOCK`` is set, a write to ``WIN_BASE_LO``, ``WIN_BASE_HI``,
``WIN_MASK_LO``, ``WIN_MASK_HI``, ``WIN_CTRL`` or any ``STREAM[s]`` changes
no register and puts no table marker into the posted header queue, and it is
acknowledged with ``reg_err`` = 1. Reads of these registers and accesses to
every other register behave as without the lock. The write that sets
``LOCK`` is accepted like any other ``WIN_CTRL`` write, so a TLP whose first
beat is accepted while it is in progress sees the window enable before or
after it (section 6.3 gives the same rule for the stream table).

``rst_n`` clears ``LOCK`` together with the other registers on ``clk``.
``cfg_rst_n`` alone leaves it set, since the registers are on ``clk``.

7 Reset
=======

While ``rst_n`` is low, ``rx_ready``, ``tx_valid``, ``m_axi_awvalid``,
``m_axi_wvalid``, ``m_axi_bready``, ``m_axi_arvalid``, ``m_axi_rready``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``,
``s_axi_rvalid``, ``mbx_valid`` and the credit outputs are 0, forced by the
reset asynchronously from the edge at which it falls, and they stay 0 until
the domain's synchronized reset has been released. While ``cfg_rst_n`` is
low, ``reg_ack`` is 0 the same way. The logic behind the ports runs on with
its ports idle until it is reset from the second edge after the pin falls,
and that reset clears what it did within its domain in the meantime. It is
released synchronously within its domain, two edges after the pin rises. A
port may then take its first transfer from the fourth edge after the pin
rises. Each reset pin must stay low across at least two rising edges of its
clock; a shorter pulse may release the domain early.

``rst_n`` resets every queue, counter and register on ``clk``, including the
register file. The data link layer, the NoC port and the host MMIO manager on
the AXI4 subordinate are reset with it, so no transfer is left half done at
any of them. The safety island is not. ``rst_n`` withdraws a waiting message,
and ``mbx_valid`` falls with the pin, asynchronously to ``clk``. After
``rst_n``, beats are dropped until one with ``rx_sop``, and they are not
counted. A register request made while the core is in reset is held,
unacknowledged, until the core leaves reset.

``cfg_rst_n`` resets only the register port's ``cfg_clk`` side. The core and
its registers keep running. A register access caught in the crossing by
``cfg_rst_n`` either takes effect entirely or not at all, and is not
acknowledged. One caught by ``rst_n`` is performed in the core either
before the reset, which then clears what it wrote and leaves the read data
from before the reset, or after the core leaves reset, with the values that
the reset left. Either way it is acknowledged once.

A write whose request is still up when the core leaves ``rst_n`` never sets
``LOCK``, because the reset has cleared the window that the lock would hold.
A request made just before the reset may still be crossing from ``cfg_clk``
then, so the first write that reaches the core within 16 ``clk`` cycles after
it leaves reset, or while such a write is still being done, is taken as
caught too. ``LOCK`` therefore reads 0 after ``rst_n`` until a later write of
1. A write that ended with ``reg_err`` = 1
is not performed again after ``rst_n``. A write caught by ``cfg_rst_n`` may
have set ``LOCK``, and a repeat of it then ends with ``reg_err`` = 1, so
software reads ``WIN_CTRL`` before it repeats a write to a register that the
lock holds.

8 Latency
=========

Latencies are counted in ``clk`` edges, with every queue empty and every
partner ready.

Posted latency is counted from the edge at which the last beat of a posted
TLP is accepted on the receive stream (edge 0) to the edge at which the first
W beat of its burst is accepted with ``m_axi_wready`` high. It is at most 11.

Mailbox latency is counted from the edge at which the last write response
that a message waits for is accepted on the AXI4 manager (edge 0) to the edge
at which the message is accepted on the mailbox port, with ``mbx_ready`` held
high throughout. A message that waits for no write response is counted from
the edge at which its last beat is accepted on the receive stream. It is at
most 7, also when the window write's last beat is accepted at edge 0.

Completion latency is counted from the edge at which the last R beat of the
AXI burst of a completion is accepted (edge 0) to the edge at which the first
beat of the completion is accepted on the transmit stream. It is at most
11 + *n* for a completion of *n* beats on the transmit stream, so at most 20
for the 9 beats of a 256-byte completion. A completion with UR status is
counted from the edge at which the last beat of its request is accepted on
the receive stream, and its latency is at most 23.
