# =============================================================================
# pcie_rp_model.py
# Transaction-level reference model of pcie_rp_txn
# =============================================================================

from collections import deque
from dataclasses import dataclass, field
from typing import Optional

from . import secded
from . import tlp
from .tlp import BEAT_BYTES, COMPLETION, NONPOSTED, POSTED

# -----------------------------------------------------------------------------
# Sizes and reset values
# -----------------------------------------------------------------------------

STREAMS           = 16
TAGS              = 16
MAX_TX_CREDITS    = 255
COUNTER_MAX       = 0xFFFF
MAX_WRITE_DWORDS  = 64
SPLIT_BYTES       = 256
INITIAL_CREDITS   = {POSTED: 14, NONPOSTED: 32, COMPLETION: 16}

BLOCK_ID          = 0x52500101
CPL_TIMEOUT_RESET = 0x00004000
CPL_TIMEOUT_MIN   = 16

OKAY   = 0
SLVERR = 2

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

REG_BLOCK_ID     = 0x0000
REG_OWN_ID       = 0x0004
REG_STATUS       = 0x0008
REG_WIN_BASE_LO  = 0x0010
REG_WIN_BASE_HI  = 0x0014
REG_WIN_MASK_LO  = 0x0018
REG_WIN_MASK_HI  = 0x001C
REG_WIN_CTRL     = 0x0020
REG_CPL_TIMEOUT  = 0x0024
REG_STREAM       = 0x0040
REG_ECRC_ERR     = 0x0080

COUNTERS = {
    0x00C0: "ECC_CORR",
    0x00C4: "ECC_UNCORR",
    0x00C8: "WIN_DROP",
    0x00CC: "UNSUPPORTED",
    0x00D0: "CPL_TIMEOUTS",
    0x00D4: "CPL_UNEXPECT",
    0x00D8: "AXI_ERR",
    0x00DC: "POISONED",
}

STATUS_FATAL       = 1 << 0
STATUS_HDR_DROP    = 1 << 1
STATUS_DATA_UNCORR = 1 << 2

STREAM_VALID = 1 << 31

WIN_CTRL_ENABLE = 1 << 0
WIN_CTRL_LOCK   = 1 << 1

# held by LOCK until rst_n
LOCKED_REGISTERS = frozenset([REG_WIN_BASE_LO, REG_WIN_BASE_HI, REG_WIN_MASK_LO, REG_WIN_MASK_HI, REG_WIN_CTRL] +
                             [REG_STREAM + 4 * stream for stream in range(STREAMS)])

# -----------------------------------------------------------------------------
# Queue entry kinds
# -----------------------------------------------------------------------------

PH_WRITE = 0
PH_READ  = 2
PH_CPL   = 3
PH_MBX   = 4

OH_CPLD  = 0
OH_CPL   = 1
OH_MWR   = 2
OH_MRD   = 3

QUEUES = ("posted_header", "np_header", "cpl_header", "out_header",
          "posted_data", "cpl_data", "mailbox")


class CreditError(RuntimeError):
    pass


# -----------------------------------------------------------------------------
# Port transactions
# -----------------------------------------------------------------------------

@dataclass
class AxiWrite:
    seq:          int
    address:      int
    beats:        list
    stream:       int
    event:        int
    response:     Optional[int] = None
    table_writes: int = 0

    @property
    def awlen(self):
        return len(self.beats) - 1


@dataclass
class AxiRead:
    address: int
    beats:   int
    event:   int
    piece:   object = None
    data:    Optional[list] = None

    @property
    def arlen(self):
        return self.beats - 1


@dataclass
class TxTlp:
    kind:  str
    raw:   bytes
    event: int

    @property
    def fields(self):
        return tlp.parse(self.raw)


@dataclass
class Message:
    index:            int
    data:             int
    stream:           int
    waits_for_writes: tuple
    table_write:      Optional[int]
    event:            int
    state:            str = "waiting"
    valid_event:      Optional[int] = None
    doomed:           bool = False
    flips:            dict = field(default_factory=dict)

    @property
    def required_writes(self):
        return max(self.waits_for_writes) + 1 if self.waits_for_writes else 0


@dataclass
class MmioResponse:
    id:    int
    resp:  int
    event: int


@dataclass
class MmioBeat:
    id:    int
    data:  int
    resp:  int
    last:  bool
    lanes: int
    event: int


# -----------------------------------------------------------------------------
# Internal items
# -----------------------------------------------------------------------------

@dataclass
class Fence:
    writes:   int
    messages: int


@dataclass
class NonPosted:
    request: tlp.Tlp
    stream:  int
    fence:   Fence
    flips:   dict
    doomed:  bool = False


@dataclass
class Piece:
    request:       tlp.Tlp
    start:         int
    dwords:        int
    byte_count:    int
    lower_address: int
    read:          Optional[AxiRead] = None
    poisoned:      bool = False


@dataclass
class Unsupported:
    request: tlp.Tlp


@dataclass
class InboundCompletion:
    completion: tlp.Tlp
    stream:     int
    fence:      Fence
    flips:      dict
    doomed:     bool = False


@dataclass
class ReadBeat:
    id:       int
    last:     bool
    address:  int
    length:   int
    first_be: int
    last_be:  int
    lanes:    int
    offset:   int
    tag:      Optional[int] = None
    entered:  int = 0
    timeout:  int = 0
    result:   Optional[tuple] = None


@dataclass
class WriteBurst:
    id:   int
    tlps: deque
    resp: int = OKAY


# -----------------------------------------------------------------------------
# Address arithmetic
# -----------------------------------------------------------------------------

def write_beats(address, payload, first_be, last_be):
    dwords = len(payload) // 4
    offset = address % BEAT_BYTES
    count = -(-(offset + 4 * dwords) // BEAT_BYTES)
    data = bytearray(count * BEAT_BYTES)
    data[offset:offset + 4 * dwords] = payload

    strobes = [0] * count
    for index in range(dwords):
        if index == 0:
            enables = first_be
        elif index == dwords - 1:
            enables = last_be
        else:
            enables = 0xF
        lane = offset // 4 + index
        strobes[lane // 8] |= enables << (4 * (lane % 8))

    return [(bytes(data[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES]), strobes[beat])
            for beat in range(count)]


def read_pieces(request):
    start = request.address
    end = start + 4 * request.length
    remaining = tlp.request_bytes(request.length, request.first_be, request.last_be)
    lead = tlp.leading_disabled(request.first_be)
    trail = tlp.trailing_disabled(request.last_be) if request.length > 1 else 0

    pieces = []
    position = start
    while position < end:
        stop = min(end, (position // SPLIT_BYTES + 1) * SPLIT_BYTES)
        dwords = (stop - position) // 4
        if position == start:
            lower = (start + lead) & 0x7F
            returned = 4 * dwords - lead
        else:
            lower = position & 0x7F
            returned = 4 * dwords
        if stop == end:
            returned -= trail
        if request.length == 1:
            returned = remaining
        pieces.append(Piece(request, position, dwords, remaining, lower))
        remaining -= returned
        position = stop
    return pieces


def axi_span(start, dwords):
    return start & ~(BEAT_BYTES - 1), -(-(start % BEAT_BYTES + 4 * dwords) // BEAT_BYTES)


def mmio_beat_address(address, size, beat):
    if beat == 0:
        return address
    return (address & ~((1 << size) - 1)) + (beat << size)


def crosses_4k(address, length):
    return address // 4096 != (address + 4 * length - 1) // 4096


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

class PcieRpModel:

    def __init__(self):
        self.events = []
        self.resets = 0
        self._reset_state()

    # -------------------------------------------------------------------------
    # Reset
    # -------------------------------------------------------------------------

    def _reset_state(self):
        self.own_id = 0
        self.win_base = 0
        self.win_mask = 0
        self.win_enable = 0
        self.win_lock = 0
        self.cpl_timeout = CPL_TIMEOUT_RESET
        self.stream_table = [0] * STREAMS
        self.ecrc_errors = [0] * STREAMS
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.status = 0

        self.link_credits = dict(INITIAL_CREDITS)
        self.credits_returned = {POSTED: 0, NONPOSTED: 0, COMPLETION: 0}
        self.tx_credits = {POSTED: 0, NONPOSTED: 0}

        # port histories
        self.aw = []
        self.ar = []
        self.tx = []
        self.mailbox = []
        self.mmio_b = []
        self.mmio_r = []

        # ordering state
        self.writes_done = 0
        self.reads_done = 0
        self.messages_received = 0
        self.messages_departed = 0
        self.table_events = []
        self.fatal_held = []

        self.mailbox_queue = deque()
        self.nonposted_queue = deque()
        self.completion_order = deque()
        self.inbound_completions = deque()

        # MMIO state
        self.now = 0
        self.write_bursts = deque()
        self.read_issue = deque()
        self.read_returns = deque()
        self.outstanding_tags = {}
        self.held_tags = set()

        self.armed = {queue: {} for queue in QUEUES}
        self.rx_beats = []
        self.rx_resync = True
        self.rx_view = None

    def reset(self):
        self._log("rst_n")
        self.resets += 1
        self._reset_state()

    def cfg_reset(self):
        self._log("cfg_rst_n")

    def _log(self, *event):
        self.events.append(event)

    @property
    def event(self):
        return len(self.events) - 1

    # -------------------------------------------------------------------------
    # Counters and credits
    # -------------------------------------------------------------------------

    def _count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def _count_ecrc(self, stream):
        self.ecrc_errors[stream] = min(COUNTER_MAX, self.ecrc_errors[stream] + 1)

    def _return_credit(self, credit_class):
        self.credits_returned[credit_class] += 1
        self.link_credits[credit_class] += 1

    @property
    def fatal(self):
        return bool(self.status & STATUS_FATAL)

    # -------------------------------------------------------------------------
    # Error injection
    # -------------------------------------------------------------------------

    def inject(self, queue, word, bits, beat=0):
        """Arm code-bit flips for the next entry written to a queue."""
        if queue not in QUEUES:
            raise ValueError(f"unknown queue {queue}")
        flips = self.armed[queue].setdefault(beat, {})
        flips.setdefault(word, []).extend([bits] if isinstance(bits, int) else bits)

    def _take_flips(self, queue):
        flips = self.armed[queue]
        self.armed[queue] = {}
        return flips

    def _take_word_flips(self, queue):
        return self._take_flips(queue).get(0, {})

    def _read_entry(self, words, flips):
        readout = secded.store_and_read(words, flips)
        self._count("ECC_CORR", readout.corrected)
        self._count("ECC_UNCORR", len(readout.uncorrectable))
        return readout

    def _header_fate(self, queue, kind, beats, stream, body, flips):
        readout = self._read_entry(secded.pack_header(kind, beats, stream, body), flips)
        bad = set(readout.uncorrectable)
        if queue == "posted_header" and {0, 1} <= bad:
            self.status |= STATUS_FATAL
            return "fatal"
        if bad:
            self.status |= STATUS_HDR_DROP
            return "drop"
        return "ok"

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    def reg_read(self, address):
        self._log("reg_read", address)
        address &= 0xFFFC
        if address == REG_BLOCK_ID:
            return BLOCK_ID, 0
        if address == REG_OWN_ID:
            return self.own_id, 0
        if address == REG_STATUS:
            return self.status, 0
        if address == REG_WIN_BASE_LO:
            return self.win_base & 0xFFFFF000, 0
        if address == REG_WIN_BASE_HI:
            return self.win_base >> 32, 0
        if address == REG_WIN_MASK_LO:
            return self.win_mask & 0xFFFFF000, 0
        if address == REG_WIN_MASK_HI:
            return self.win_mask >> 32, 0
        if address == REG_WIN_CTRL:
            return self.win_lock << 1 | self.win_enable, 0
        if address == REG_CPL_TIMEOUT:
            return self.cpl_timeout, 0
        if REG_STREAM <= address < REG_STREAM + 4 * STREAMS:
            return self.stream_table[(address - REG_STREAM) // 4], 0
        if REG_ECRC_ERR <= address < REG_ECRC_ERR + 4 * STREAMS:
            return self.ecrc_errors[(address - REG_ECRC_ERR) // 4], 0
        if address in COUNTERS:
            return self.counters[COUNTERS[address]], 0
        return 0, 1

    def reg_write(self, address, value):
        self._log("reg_write", address, value)
        address &= 0xFFFC
        value &= 0xFFFFFFFF

        # A locked write changes nothing and takes no table marker.
        if self.win_lock and address in LOCKED_REGISTERS:
            return 1
        if address in (REG_BLOCK_ID, REG_STATUS):
            if address == REG_STATUS:
                self.status &= ~(value & (STATUS_HDR_DROP | STATUS_DATA_UNCORR))
            return 0
        if address == REG_OWN_ID:
            self.own_id = value & 0xFFFF
        elif address == REG_WIN_BASE_LO:
            self.win_base = (self.win_base & ~0xFFFFFFFF) | (value & 0xFFFFF000)
        elif address == REG_WIN_BASE_HI:
            self.win_base = (self.win_base & 0xFFFFFFFF) | value << 32
        elif address == REG_WIN_MASK_LO:
            self.win_mask = (self.win_mask & ~0xFFFFFFFF) | (value & 0xFFFFF000)
        elif address == REG_WIN_MASK_HI:
            self.win_mask = (self.win_mask & 0xFFFFFFFF) | value << 32
        elif address == REG_WIN_CTRL:
            self.win_enable = value & WIN_CTRL_ENABLE
            self.win_lock = int(bool(value & WIN_CTRL_LOCK))
        elif address == REG_CPL_TIMEOUT:
            self.cpl_timeout = value & 0xFFFFFF
        elif REG_STREAM <= address < REG_STREAM + 4 * STREAMS:
            self.stream_table[(address - REG_STREAM) // 4] = value & (STREAM_VALID | 0x7FFFF)
            self._table_write()
        elif REG_ECRC_ERR <= address < REG_ECRC_ERR + 4 * STREAMS:
            self.ecrc_errors[(address - REG_ECRC_ERR) // 4] = 0
        elif address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
        else:
            return 1
        self._settle()
        return 0

    def _table_write(self):
        # The marker goes through the posted header queue, so it is held
        # behind a fatal stop like every other posted entry.
        if self.fatal:
            return
        self.table_events.append(self.event)

    # -------------------------------------------------------------------------
    # Stream table and window
    # -------------------------------------------------------------------------

    def stream_of(self, requester_id, tc, table=None):
        for stream, entry in enumerate(self.stream_table if table is None else table):
            if entry & STREAM_VALID and entry & 0xFFFF == requester_id and (entry >> 16) & 0x7 == tc:
                return stream
        return 0

    def in_window(self, address):
        if not self.win_enable:
            return False
        return (address >> 12) & (self.win_mask >> 12) == (self.win_base >> 12) & (self.win_mask >> 12)

    # -------------------------------------------------------------------------
    # Receive stream
    # -------------------------------------------------------------------------

    def receive_beat(self, beat):
        if self.rx_resync and not beat.sop:
            return
        self.rx_resync = False

        # A TLP is ordered by the table as it stood at its first beat
        if beat.sop:
            self.rx_beats = []
            self.rx_view = self._table_view()
        self.rx_beats.append(beat)
        if beat.eop:
            raw = tlp.from_beats(self.rx_beats)
            self.rx_beats = []
            self._receive(raw, *self.rx_view)

    def receive(self, raw):
        self._receive(raw, *self._table_view())

    def _table_view(self):
        return list(self.stream_table), len(self.table_events)

    def _receive(self, raw, table, table_writes):
        received = tlp.parse(raw, strict=False)
        self._log("rx", received.kind, received.fmt, received.type)

        credit_class = tlp.credit_class(received.fmt, received.type)
        if self.link_credits[credit_class] == 0:
            raise CreditError(f"no {credit_class} credit held by the link")
        self.link_credits[credit_class] -= 1

        key = received.completer_id if received.kind == "cpl" else received.requester_id
        stream = self.stream_of(key, received.tc, table)

        if not received.ecrc_ok:
            self._count_ecrc(stream)
            self._return_credit(credit_class)
            return
        if received.ep:
            self._count("POISONED")

        if not received.sized or received.kind in (None, "msg"):
            self._drop(received, credit_class, "UNSUPPORTED")
        elif received.kind == "mwr":
            self._receive_write(received, stream, table_writes)
        elif received.kind in ("mrd", "np_other"):
            self._receive_nonposted(received, stream)
        else:
            self._receive_completion(received, stream)
        self._settle()

    def _drop(self, received, credit_class, counter):
        # A poisoned TLP is already counted in POISONED, the first counter
        # that applies, so it takes no second count.
        if not received.ep:
            self._count(counter)
        self._return_credit(credit_class)

    def _fence(self):
        return Fence(writes=len(self.aw), messages=self.messages_received)

    def _take_posted(self, item):
        if self.fatal:
            self.fatal_held.append(item)
            return False
        return True

    # posted writes and window messages

    def _receive_write(self, write, stream, table_writes):
        if crosses_4k(write.address, write.length):
            raise tlp.MalformedTlp(f"write at {write.address:#x} crosses 4 KB")
        if write.ep:
            self._return_credit(POSTED)
            return
        if write.length > MAX_WRITE_DWORDS:
            self._drop(write, POSTED, "UNSUPPORTED")
            return
        if self.in_window(write.address):
            self._receive_message(write, stream, table_writes)
            return

        header_flips = self._take_word_flips("posted_header")
        data_flips = self._take_flips("posted_data")
        if not self._take_posted(write):
            return

        last_be = write.last_be if write.length > 1 else write.first_be
        beats = write_beats(write.address, write.payload, write.first_be, last_be)
        fate = self._header_fate("posted_header", PH_WRITE, len(beats), stream,
                                 write.address >> 5, header_flips)
        if fate != "ok":
            if fate == "drop":
                self._return_credit(POSTED)
            return

        beats = self._posted_data_readout(beats, write.first_be, last_be, data_flips)
        self.aw.append(AxiWrite(len(self.aw), write.address & ~(BEAT_BYTES - 1), beats, stream,
                                self.event, table_writes=table_writes))
        self._return_credit(POSTED)

    def _posted_data_readout(self, beats, first_be, last_be, flips):
        result = []
        damaged = False
        for index, (data, strobes) in enumerate(beats):
            valid = 0
            for dword in range(8):
                if strobes >> (4 * dword) & 0xF:
                    valid |= 1 << dword
            entry = secded.pack([(index == 0, 1), (index == len(beats) - 1, 1), (first_be, 4),
                                 (last_be, 4), (valid, 8), (int.from_bytes(data, "little"), 256)])
            readout = self._read_entry(secded.split(entry, 5), flips.get(index, {}))
            if readout.uncorrectable:
                self.status |= STATUS_DATA_UNCORR
                damaged = True
            result.append((data, 0 if damaged else strobes))
        return result

    def _receive_message(self, write, stream, table_writes):
        if write.length != 2 or write.first_be != 0xF or write.last_be != 0xF or write.address % 8:
            self._drop(write, POSTED, "WIN_DROP")
            return

        header_flips = self._take_word_flips("posted_header")
        message_flips = self._take_word_flips("mailbox")
        if not self._take_posted(write):
            return

        fate = self._header_fate("posted_header", PH_MBX, 0, stream, 0, header_flips)
        if fate == "fatal":
            return

        outstanding = self.aw[self.writes_done:]
        waits_for = tuple(pending.seq for pending in outstanding
                          if pending.stream == stream or pending.table_writes < table_writes)
        widened = any(pending.table_writes < table_writes for pending in outstanding)
        table_write = self.table_events[table_writes - 1] if widened else None
        message = Message(
            index=len(self.mailbox),
            data=int.from_bytes(write.payload[:8], "little"),
            stream=stream,
            waits_for_writes=waits_for,
            table_write=table_write,
            event=self.event,
            doomed=fate == "drop",
            flips=message_flips,
        )
        self.mailbox.append(message)
        self.mailbox_queue.append(message)
        self.messages_received += 1

    # reads and other non-posted requests

    def _receive_nonposted(self, request, stream):
        if request.kind == "mrd" and crosses_4k(request.address, request.length):
            raise tlp.MalformedTlp(f"read at {request.address:#x} crosses 4 KB")

        header_flips = self._take_word_flips("posted_header")
        np_flips = self._take_word_flips("np_header")
        if not self._take_posted(request):
            return

        fate = self._header_fate("posted_header", PH_READ, 0, stream, 0, header_flips)
        if fate == "fatal":
            return
        self.nonposted_queue.append(NonPosted(request, stream, self._fence(), np_flips, fate == "drop"))

    # inbound completions

    def _receive_completion(self, completion, stream):
        header_flips = self._take_word_flips("posted_header")
        cpl_flips = self._take_word_flips("cpl_header")
        if not self._take_posted(completion):
            return

        fate = self._header_fate("posted_header", PH_CPL, 0, stream, 0, header_flips)
        if fate == "fatal":
            return
        self.inbound_completions.append(
            InboundCompletion(completion, stream, self._fence(), cpl_flips, fate == "drop"))

    # -------------------------------------------------------------------------
    # AXI manager
    # -------------------------------------------------------------------------

    def write_response(self, resp=OKAY):
        self._log("b", resp)
        if self.writes_done >= len(self.aw):
            raise RuntimeError("write response with no write outstanding")
        self.aw[self.writes_done].response = resp
        self.writes_done += 1
        if resp != OKAY:
            self._count("AXI_ERR")
        self._settle()

    def read_data(self, beats):
        self._log("r", len(beats))
        if self.reads_done >= len(self.ar):
            raise RuntimeError("read data with no read outstanding")
        read = self.ar[self.reads_done]
        if len(beats) != read.beats:
            raise RuntimeError(f"{len(beats)} R beats for ARLEN {read.arlen}")

        read.data = [beat if isinstance(beat, tuple) else (bytes(beat), OKAY) for beat in beats]
        self.reads_done += 1
        for _, resp in read.data:
            if resp != OKAY:
                self._count("AXI_ERR")
                read.piece.poisoned = True

        flips = self._take_flips("cpl_data")
        for index, (data, resp) in enumerate(read.data):
            entry = secded.pack([(resp != OKAY, 1), (index == read.beats - 1, 1), (0xFF, 8),
                                 (int.from_bytes(data, "little"), 256)])
            readout = self._read_entry(secded.split(entry, 5), flips.get(index, {}))
            if readout.uncorrectable:
                self.status |= STATUS_DATA_UNCORR
                read.piece.poisoned = True
        self._settle()

    def serve(self, memory, writes=True, reads=True, write_resp=OKAY, read_resp=OKAY):
        """Answer every outstanding AXI transaction from a Memory, writes first."""
        while writes and self.writes_done < len(self.aw):
            write = self.aw[self.writes_done]
            memory.write_burst(write.address, write.beats)
            self.write_response(write_resp)
        while reads and self.reads_done < len(self.ar):
            read = self.ar[self.reads_done]
            self.read_data([(data, read_resp) for data in memory.read_burst(read.address, read.beats)])

    # -------------------------------------------------------------------------
    # Mailbox port
    # -------------------------------------------------------------------------

    def mailbox_accept(self):
        self._log("mbx_accept")
        if not self.mailbox_queue or self.mailbox_queue[0].state != "valid":
            raise RuntimeError("mbx_ready with no message valid")
        message = self.mailbox_queue.popleft()
        message.state = "accepted"
        self._depart_message()
        self._settle()
        return message.data

    def mailbox_head(self):
        if self.mailbox_queue and self.mailbox_queue[0].state == "valid":
            return self.mailbox_queue[0]
        return None

    def _depart_message(self):
        self.messages_departed += 1
        self._return_credit(POSTED)

    def _advance_mailbox(self):
        progress = False
        while self.mailbox_queue:
            message = self.mailbox_queue[0]
            if message.state == "valid":
                break
            if message.doomed:
                message.state = "discarded"
                self.mailbox_queue.popleft()
                self._depart_message()
                progress = True
                continue
            if self.writes_done < message.required_writes:
                break

            entry = secded.pack([(message.stream, 4), (message.data, 64)])
            readout = self._read_entry(secded.split(entry, 2), message.flips)
            if readout.uncorrectable:
                self.status |= STATUS_DATA_UNCORR
                message.state = "discarded"
                self.mailbox_queue.popleft()
                self._depart_message()
            else:
                message.state = "valid"
                message.valid_event = self.event
            progress = True
        return progress

    # -------------------------------------------------------------------------
    # Reads and completions on the transmit stream
    # -------------------------------------------------------------------------

    def _fence_done(self, fence):
        return self.writes_done >= fence.writes and self.messages_departed >= fence.messages

    def _advance_nonposted(self):
        progress = False
        while self.nonposted_queue and self._fence_done(self.nonposted_queue[0].fence):
            item = self.nonposted_queue.popleft()
            request = item.request
            progress = True

            body = secded.pack([(request.address >> 2, 62), (request.length, 10),
                                (request.first_be, 4), (request.last_be, 4),
                                (request.requester_id, 16), (request.tag, 8),
                                (request.tc, 3), (request.attr, 3)])
            fate = self._header_fate("np_header", 0, 0, item.stream, body, item.flips)
            self._return_credit(NONPOSTED)
            if item.doomed or fate != "ok":
                continue

            if request.kind == "mrd":
                for piece in read_pieces(request):
                    address, beats = axi_span(piece.start, piece.dwords)
                    piece.read = AxiRead(address, beats, self.event, piece)
                    self.ar.append(piece.read)
                    self.completion_order.append(piece)
            else:
                self._count("UNSUPPORTED")
                self.completion_order.append(Unsupported(request))
        return progress

    def _emit_completions(self):
        progress = False
        while self.completion_order:
            item = self.completion_order[0]
            if isinstance(item, Piece) and item.read.data is None:
                break
            self.completion_order.popleft()
            progress = True

            if isinstance(item, Unsupported):
                request = item.request
                raw = tlp.completion(self.own_id, request.requester_id, request.tag,
                                     status=tlp.STATUS_UNSUPPORTED, byte_count=4,
                                     lower_address=0, tc=request.tc, attr=request.attr)
                self._enter_outbound("cpl", raw, OH_CPL)
                continue

            request = item.request
            data = b"".join(beat for beat, _ in item.read.data)
            offset = item.start % BEAT_BYTES
            payload = data[offset:offset + 4 * item.dwords]
            raw = tlp.completion(self.own_id, request.requester_id, request.tag,
                                 payload=payload, byte_count=item.byte_count,
                                 lower_address=item.lower_address, tc=request.tc,
                                 attr=request.attr, ep=int(item.poisoned))
            self._enter_outbound("cpld", raw, OH_CPLD)
        return progress

    def _enter_outbound(self, kind, raw, header_kind):
        fields = tlp.parse(raw)
        body = secded.pack([(fields.requester_id, 16), (fields.tag, 8), (fields.tc, 3),
                            (fields.attr, 3), (fields.status, 3), (fields.ep, 1),
                            (fields.byte_count, 12), (fields.lower_address, 7),
                            (fields.length, 10), (int.from_bytes(fields.payload[:8], "little"), 64)])
        fate = self._header_fate("out_header", header_kind, 0, 0, body, self._take_word_flips("out_header"))
        if fate == "ok":
            self.tx.append(TxTlp(kind, raw, self.event))

    # -------------------------------------------------------------------------
    # Inbound completions to the subordinate
    # -------------------------------------------------------------------------

    def _advance_inbound_completions(self):
        progress = False
        while self.inbound_completions and self._fence_done(self.inbound_completions[0].fence):
            item = self.inbound_completions.popleft()
            completion = item.completion
            progress = True

            body = secded.pack([(completion.completer_id, 16), (completion.requester_id, 16),
                                (completion.tag, 8), (completion.status, 3), (completion.ep, 1),
                                (completion.byte_count, 12), (completion.lower_address, 7),
                                (completion.length, 10), (completion.tc, 3),
                                (len(completion.payload) > 0, 1),
                                (int.from_bytes(completion.payload[:8], "little"), 64)])
            fate = self._header_fate("cpl_header", 0, 0, item.stream, body, item.flips)
            self._return_credit(COMPLETION)
            if item.doomed or fate != "ok":
                continue
            self._match_completion(completion)
        return progress

    def _match_completion(self, completion):
        if completion.requester_id != self.own_id:
            self._count("CPL_UNEXPECT")
            return
        if completion.tag in self.held_tags:
            self.held_tags.discard(completion.tag)
            return
        beat = self.outstanding_tags.pop(completion.tag, None)
        if beat is None:
            self._count("CPL_UNEXPECT")
            return

        if completion.status != tlp.STATUS_SUCCESS or completion.ep:
            beat.result = (0, SLVERR)
        elif len(completion.payload) // 4 != beat.length:
            beat.result = (0, SLVERR)
        else:
            data = int.from_bytes(completion.payload, "little") << (8 * beat.offset)
            mask = sum(0xFF << (8 * lane) for lane in range(8) if beat.lanes >> lane & 1)
            beat.result = (data & mask, OKAY)

    # -------------------------------------------------------------------------
    # MMIO subordinate
    # -------------------------------------------------------------------------

    def tx_credit(self, credit_class, count=1):
        self._log("tx_credit", credit_class, count)
        self.tx_credits[credit_class] = min(MAX_TX_CREDITS, self.tx_credits[credit_class] + count)
        self._settle()

    def mmio_write(self, id, address, beats, size=3, burst=1):
        """Take one AW and its W beats, given as (wdata, wstrb) pairs."""
        self._log("mmio_write", id, address, len(beats))
        request = WriteBurst(id, deque())
        if burst != 1 or size > 3:
            request.resp = SLVERR
        else:
            for index, (data, strobes) in enumerate(beats):
                word = mmio_beat_address(address, size, index) & ~0x7
                low = strobes & 0xF
                high = strobes >> 4 & 0xF
                data = data.to_bytes(8, "little")
                if low and high:
                    request.tlps.append((word, data, low, high))
                elif low:
                    request.tlps.append((word, data[:4], low, 0))
                elif high:
                    request.tlps.append((word + 4, data[4:], high, 0))
        self.write_bursts.append(request)
        self._settle()

    def mmio_read(self, id, address, beats=1, size=3, burst=1):
        self._log("mmio_read", id, address, beats)
        for index in range(beats):
            beat_address = mmio_beat_address(address, size, index)
            end = (beat_address & ~((1 << size) - 1)) + (1 << size)
            word = beat_address & ~0x7
            lanes = sum(1 << lane for lane in range(beat_address - word, end - word))
            low = lanes & 0xF
            high = lanes >> 4 & 0xF
            if low and high:
                read = ReadBeat(id, index == beats - 1, word, 2, low, high, lanes, 0)
            elif low:
                read = ReadBeat(id, index == beats - 1, word, 1, low, 0, lanes, 0)
            else:
                read = ReadBeat(id, index == beats - 1, word + 4, 1, high, 0, lanes, 4)
            if burst != 1 or size > 3:
                read.result = (0, SLVERR)
            else:
                self.read_issue.append(read)
            self.read_returns.append(read)
        self._settle()

    def advance(self, cycles):
        self._log("advance", cycles)
        self.now += cycles
        for tag, beat in sorted(self.outstanding_tags.items(), key=lambda item: item[1].entered):
            if self.now - beat.entered >= beat.timeout:
                del self.outstanding_tags[tag]
                self.held_tags.add(tag)
                beat.result = (0, SLVERR)
                self._count("CPL_TIMEOUTS")
        self._settle()

    def free_tags(self):
        return [tag for tag in range(TAGS) if tag not in self.outstanding_tags and tag not in self.held_tags]

    def _advance_write_bursts(self):
        progress = False
        while self.write_bursts:
            request = self.write_bursts[0]
            while request.tlps and self.tx_credits[POSTED] > 0:
                address, payload, first_be, last_be = request.tlps.popleft()
                self.tx_credits[POSTED] -= 1
                raw = tlp.memory_write(address, payload, requester_id=self.own_id, tag=0,
                                       first_be=first_be, last_be=last_be)
                self._enter_outbound("mwr", raw, OH_MWR)
                progress = True
            if request.tlps:
                break
            self.write_bursts.popleft()
            self.mmio_b.append(MmioResponse(request.id, request.resp, self.event))
            progress = True
        return progress

    def _advance_read_issue(self):
        progress = False
        while self.read_issue:
            read = self.read_issue[0]
            if len(self.held_tags) == TAGS:
                read.result = (0, SLVERR)
                self.read_issue.popleft()
                progress = True
                continue
            free = self.free_tags()
            if not free or self.tx_credits[NONPOSTED] == 0:
                break

            self.read_issue.popleft()
            self.tx_credits[NONPOSTED] -= 1
            read.tag = free[0]
            read.entered = self.now
            read.timeout = max(CPL_TIMEOUT_MIN, self.cpl_timeout)
            self.outstanding_tags[read.tag] = read
            raw = tlp.memory_read(read.address, read.length, requester_id=self.own_id,
                                  tag=read.tag, first_be=read.first_be, last_be=read.last_be)
            self._enter_outbound("mrd", raw, OH_MRD)
            progress = True
        return progress

    def _emit_read_returns(self):
        progress = False
        while self.read_returns and self.read_returns[0].result is not None:
            read = self.read_returns.popleft()
            data, resp = read.result
            self.mmio_r.append(MmioBeat(read.id, data, resp, read.last, read.lanes, self.event))
            progress = True
        return progress

    # -------------------------------------------------------------------------
    # Settle
    # -------------------------------------------------------------------------

    def _settle(self):
        progress = True
        while progress:
            progress = False
            progress |= self._advance_mailbox()
            progress |= self._advance_nonposted()
            progress |= self._emit_completions()
            progress |= self._advance_inbound_completions()
            progress |= self._advance_write_bursts()
            progress |= self._advance_read_issue()
            progress |= self._emit_read_returns()

    # -------------------------------------------------------------------------
    # Views
    # -------------------------------------------------------------------------

    def link_credit_view(self):
        return dict(self.link_credits)

    def transmitted(self, *kinds):
        return [item for item in self.tx if not kinds or item.kind in kinds]
