# =============================================================================
# tlp.py
# TLP fields, ECRC and stream beats
# =============================================================================

import zlib
from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Fmt, Type and status codes
# -----------------------------------------------------------------------------

FMT_3DW           = 0b000
FMT_4DW           = 0b001
FMT_3DW_DATA      = 0b010
FMT_4DW_DATA      = 0b011

TYPE_MEMORY       = 0b00000
TYPE_MEMORY_LOCK  = 0b00001
TYPE_IO           = 0b00010
TYPE_CONFIG0      = 0b00100
TYPE_CONFIG1      = 0b00101
TYPE_COMPLETION   = 0b01010
TYPE_FETCH_ADD    = 0b01100
TYPE_SWAP         = 0b01101
TYPE_CAS          = 0b01110
TYPE_MESSAGE      = 0b10000

STATUS_SUCCESS     = 0b000
STATUS_UNSUPPORTED = 0b001

BEAT_BYTES  = 32
BEAT_DWORDS = 8

POSTED     = "posted"
NONPOSTED  = "nonposted"
COMPLETION = "completion"


class MalformedTlp(ValueError):
    pass


# -----------------------------------------------------------------------------
# ECRC
# -----------------------------------------------------------------------------

def ecrc(body):
    masked = bytearray(body)
    masked[0] |= 0x01
    masked[2] |= 0x40
    return (zlib.crc32(bytes(masked)) & 0xFFFFFFFF).to_bytes(4, "little")


def seal(body):
    return bytes(body) + ecrc(body)


# -----------------------------------------------------------------------------
# Kinds
# -----------------------------------------------------------------------------

def classify(fmt, type_):
    with_data = bool(fmt & 0b010)
    four_dword = bool(fmt & 0b001)
    if fmt > FMT_4DW_DATA:
        return None
    if type_ == TYPE_MEMORY:
        return "mwr" if with_data else "mrd"
    if type_ == TYPE_COMPLETION and not four_dword:
        return "cpl"
    if type_ == TYPE_MEMORY_LOCK and not with_data:
        return "np_other"
    if type_ in (TYPE_IO, TYPE_CONFIG0, TYPE_CONFIG1) and not four_dword:
        return "np_other"
    if type_ in (TYPE_FETCH_ADD, TYPE_SWAP, TYPE_CAS) and with_data:
        return "np_other"
    if type_ & 0b11000 == TYPE_MESSAGE and four_dword:
        return "msg"
    return None


def credit_class(fmt, type_):
    if type_ >> 1 == TYPE_COMPLETION >> 1:
        return COMPLETION
    if fmt >> 1 == 0b01 and type_ == TYPE_MEMORY:
        return POSTED
    if fmt in (FMT_4DW, FMT_4DW_DATA) and type_ >> 3 == TYPE_MESSAGE >> 3:
        return POSTED
    return NONPOSTED


# -----------------------------------------------------------------------------
# Parsed TLP
# -----------------------------------------------------------------------------

@dataclass
class Tlp:
    fmt:           int
    type:          int
    kind:          str
    tc:            int
    attr:          int
    td:            int
    ep:            int
    length:        int
    header:        bytes
    payload:       bytes
    ecrc:          bytes
    sized:         bool = True
    requester_id:  int = 0
    tag:           int = 0
    first_be:      int = 0
    last_be:       int = 0
    address:       int = 0
    completer_id:  int = 0
    status:        int = 0
    bcm:           int = 0
    byte_count:    int = 0
    lower_address: int = 0

    @property
    def body(self):
        return self.header + self.payload

    @property
    def ecrc_ok(self):
        return self.td == 1 and self.ecrc == ecrc(self.body)


def parse(raw, strict=True):
    """Fields of a TLP, raising MalformedTlp on a size that does not match
    Length unless strict is False."""
    raw = bytes(raw)
    if len(raw) < (12 if strict else 4) or len(raw) % 4:
        raise MalformedTlp(f"{len(raw)} bytes")

    fmt = raw[0] >> 5
    type_ = raw[0] & 0x1F
    tc = (raw[1] >> 4) & 0x7
    attr = ((raw[1] >> 2) & 1) << 2 | (raw[2] >> 4) & 0x3
    td = raw[2] >> 7
    ep = (raw[2] >> 6) & 1
    kind = classify(fmt, type_)
    length = (raw[2] & 0x3) << 8 | raw[3]
    if fmt & 0b010 or kind in ("mrd", "np_other"):
        length = length or 1024

    header_bytes = 16 if fmt & 0b001 else 12
    payload_bytes = 4 * length if fmt & 0b010 else 0
    ecrc_bytes = 4 if td else 0
    sized = len(raw) == header_bytes + payload_bytes + ecrc_bytes
    if strict and not sized:
        raise MalformedTlp(f"{len(raw)} bytes for Fmt {fmt:03b} and Length {length}")

    # stream bytes split as the receiver sees them
    if sized:
        ecrc_start = header_bytes + payload_bytes
    else:
        ecrc_start = len(raw) - 4
        header_bytes = min(header_bytes, ecrc_start)

    tlp = Tlp(
        fmt=fmt,
        type=type_,
        kind=kind,
        tc=tc,
        attr=attr,
        td=td,
        ep=ep,
        length=length,
        header=raw[:header_bytes],
        payload=raw[header_bytes:ecrc_start],
        ecrc=raw[ecrc_start:],
        sized=sized,
    )

    # fields of a short header read as 0
    raw = raw + bytes(max(0, 16 - len(raw)))

    if tlp.kind == "cpl":
        tlp.completer_id = int.from_bytes(raw[4:6], "big")
        tlp.status = raw[6] >> 5
        tlp.bcm = (raw[6] >> 4) & 1
        tlp.byte_count = ((raw[6] & 0xF) << 8 | raw[7]) or 4096
        tlp.requester_id = int.from_bytes(raw[8:10], "big")
        tlp.tag = raw[10]
        tlp.lower_address = raw[11] & 0x7F
    else:
        tlp.requester_id = int.from_bytes(raw[4:6], "big")
        tlp.tag = raw[6]
        tlp.last_be = raw[7] >> 4
        tlp.first_be = raw[7] & 0xF
        if fmt & 0b001:
            tlp.address = int.from_bytes(raw[8:16], "big") & ~0x3
        else:
            tlp.address = int.from_bytes(raw[8:12], "big") & ~0x3
    return tlp


# -----------------------------------------------------------------------------
# Builders
# -----------------------------------------------------------------------------

def _first_dword(fmt, type_, length, tc, attr, ep, td):
    return bytes([
        fmt << 5 | type_,
        tc << 4 | (attr >> 2 & 1) << 2,
        td << 7 | ep << 6 | (attr & 0x3) << 4 | (length >> 8 & 0x3),
        length & 0xFF,
    ])


def request(type_, requester_id, tag, first_be, last_be, length=None,
            payload=b"", address=0, four_dword=None, tc=0, attr=0, ep=0,
            td=1, with_data=None, word=None):
    if with_data is None:
        with_data = len(payload) > 0
    if length is None:
        length = max(1, len(payload) // 4)
    if four_dword is None:
        four_dword = address >= 1 << 32
    fmt = (FMT_3DW_DATA if with_data else FMT_3DW) | (1 if four_dword else 0)

    header = _first_dword(fmt, type_, length & 0x3FF, tc, attr, ep, td)
    header += requester_id.to_bytes(2, "big")
    header += bytes([tag & 0xFF, (last_be & 0xF) << 4 | (first_be & 0xF)])
    if word is not None:
        header += word.to_bytes(4, "big")
    elif four_dword:
        header += (address & ~0x3).to_bytes(8, "big")
    else:
        header += (address & 0xFFFFFFFC).to_bytes(4, "big")

    body = header + bytes(payload)
    return seal(body) if td else body


def memory_write(address, payload, requester_id=0, tag=0, first_be=0xF,
                 last_be=None, **options):
    length = len(payload) // 4
    if last_be is None:
        last_be = 0 if length == 1 else 0xF
    return request(TYPE_MEMORY, requester_id, tag, first_be, last_be,
                   length=length, payload=payload, address=address,
                   with_data=True, **options)


def memory_read(address, length, requester_id=0, tag=0, first_be=0xF,
                last_be=None, **options):
    if last_be is None:
        last_be = 0 if length == 1 else 0xF
    return request(TYPE_MEMORY, requester_id, tag, first_be, last_be,
                   length=length, address=address, with_data=False, **options)


def completion(completer_id, requester_id, tag, status=STATUS_SUCCESS,
               payload=b"", byte_count=None, lower_address=0, tc=0, attr=0,
               ep=0, td=1, bcm=0, length=None):
    with_data = len(payload) > 0
    if length is None:
        length = len(payload) // 4 if with_data else 0
    if byte_count is None:
        byte_count = len(payload) if with_data else 4
    fmt = FMT_3DW_DATA if with_data else FMT_3DW

    header = _first_dword(fmt, TYPE_COMPLETION, length & 0x3FF, tc, attr, ep, td)
    header += completer_id.to_bytes(2, "big")
    header += bytes([status << 5 | bcm << 4 | (byte_count >> 8 & 0xF), byte_count & 0xFF])
    header += requester_id.to_bytes(2, "big")
    header += bytes([tag & 0xFF, lower_address & 0x7F])

    body = header + bytes(payload)
    return seal(body) if td else body


def message(requester_id, code=0, routing=0b100, payload=b"", tc=0, td=1):
    with_data = len(payload) > 0
    fmt = FMT_4DW_DATA if with_data else FMT_4DW
    length = len(payload) // 4 if with_data else 0
    header = _first_dword(fmt, TYPE_MESSAGE | routing, length, tc, 0, 0, td)
    header += requester_id.to_bytes(2, "big") + bytes([0, code]) + bytes(8)
    body = header + bytes(payload)
    return seal(body) if td else body


# -----------------------------------------------------------------------------
# Beats
# -----------------------------------------------------------------------------

@dataclass
class Beat:
    data: bytes
    sop:  bool
    eop:  bool
    dwen: int


def to_beats(raw):
    raw = bytes(raw)
    beats = []
    for offset in range(0, len(raw), BEAT_BYTES):
        chunk = raw[offset:offset + BEAT_BYTES]
        dwords = len(chunk) // 4
        beats.append(Beat(
            data=chunk + bytes(BEAT_BYTES - len(chunk)),
            sop=offset == 0,
            eop=offset + BEAT_BYTES >= len(raw),
            dwen=(1 << dwords) - 1,
        ))
    return beats


def from_beats(beats):
    raw = b""
    for beat in beats:
        dwords = beat.dwen.bit_length()
        raw += bytes(beat.data[:4 * dwords])
    return raw


# -----------------------------------------------------------------------------
# Byte enables
# -----------------------------------------------------------------------------

def leading_disabled(first_be):
    if first_be == 0:
        return 0
    return (first_be & -first_be).bit_length() - 1


def trailing_disabled(last_be):
    return 4 - last_be.bit_length()


def request_bytes(length, first_be, last_be):
    if length == 1:
        if first_be == 0:
            return 1
        return first_be.bit_length() - leading_disabled(first_be)
    return 4 * length - leading_disabled(first_be) - trailing_disabled(last_be)
