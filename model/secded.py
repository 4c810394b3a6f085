# =============================================================================
# secded.py
# SEC-DED (64,57) code and queue entry packing
# =============================================================================

from dataclasses import dataclass

PAYLOAD_BITS = 57
CODE_BITS    = 64

CLEAN         = "clean"
CORRECTED     = "corrected"
UNCORRECTABLE = "uncorrectable"

# Extended Hamming layout: bit 0 is the overall parity, bits 1, 2, 4, 8, 16
# and 32 are the check bits, and the payload fills the other positions from
# the bottom up.
_PAYLOAD_POSITIONS = [position for position in range(1, CODE_BITS) if position & (position - 1)]
_CHECK_POSITIONS   = [1 << k for k in range(6)]

assert len(_PAYLOAD_POSITIONS) == PAYLOAD_BITS


# -----------------------------------------------------------------------------
# Code
# -----------------------------------------------------------------------------

def _syndrome(word):
    syndrome = 0
    for position in range(1, CODE_BITS):
        if word >> position & 1:
            syndrome ^= position
    return syndrome


def encode(payload):
    if payload >> PAYLOAD_BITS:
        raise ValueError(f"payload wider than {PAYLOAD_BITS} bits")

    word = 0
    for index, position in enumerate(_PAYLOAD_POSITIONS):
        if payload >> index & 1:
            word |= 1 << position

    syndrome = _syndrome(word)
    for position in _CHECK_POSITIONS:
        if syndrome & position:
            word |= 1 << position

    if word.bit_count() & 1:
        word |= 1
    return word


def extract(word):
    payload = 0
    for index, position in enumerate(_PAYLOAD_POSITIONS):
        if word >> position & 1:
            payload |= 1 << index
    return payload


def decode(word):
    syndrome = _syndrome(word)
    parity = word.bit_count() & 1

    if syndrome == 0 and parity == 0:
        return extract(word), CLEAN
    if parity == 1:
        return extract(word ^ (1 << syndrome)), CORRECTED
    return extract(word), UNCORRECTABLE


# -----------------------------------------------------------------------------
# Entry packing
# -----------------------------------------------------------------------------

def pack(fields):
    value = 0
    for field, width in fields:
        value = value << width | (field & ((1 << width) - 1))
    return value


def split(value, words):
    mask = (1 << PAYLOAD_BITS) - 1
    return [value >> (PAYLOAD_BITS * index) & mask for index in range(words)]


def join(parts):
    value = 0
    for index, part in enumerate(parts):
        value |= part << (PAYLOAD_BITS * index)
    return value


CONTROL_BITS = 11
BODY_BITS    = 3 * PAYLOAD_BITS - 2 * CONTROL_BITS
BODY_SLICE   = PAYLOAD_BITS - CONTROL_BITS


def pack_header(kind, beats, stream, body):
    control = pack([(kind, 3), (beats, 4), (stream, 4)])
    body_mask = (1 << BODY_SLICE) - 1
    return [
        control << BODY_SLICE | (body & body_mask),
        control << BODY_SLICE | (body >> BODY_SLICE & body_mask),
        body >> (2 * BODY_SLICE),
    ]


# -----------------------------------------------------------------------------
# Storage with injected errors
# -----------------------------------------------------------------------------

@dataclass
class Readout:
    words:     list
    statuses:  list

    @property
    def corrected(self):
        return self.statuses.count(CORRECTED)

    @property
    def uncorrectable(self):
        return [index for index, status in enumerate(self.statuses) if status == UNCORRECTABLE]


def store_and_read(words, flips):
    """Encode each word, flip the listed code bits and decode it again."""
    readout = Readout([], [])
    for index, payload in enumerate(words):
        code = encode(payload)
        for bit in flips.get(index, ()):
            code ^= 1 << bit
        value, status = decode(code)
        if status == CORRECTED and value != payload:
            raise AssertionError(f"word {index} miscorrected")
        readout.words.append(value)
        readout.statuses.append(status)
    return readout
