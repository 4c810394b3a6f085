# =============================================================================
# test_model.py
# Hand-worked cases for the reference model
# =============================================================================

import random

import pytest

from model import secded, tlp
from model.axi_memory import Memory
from model.pcie_rp_model import (COMPLETION, NONPOSTED, OKAY, POSTED, SLVERR,
                                 STATUS_DATA_UNCORR, STATUS_FATAL,
                                 STATUS_HDR_DROP, CreditError, PcieRpModel)

OWN_ID      = 0x0008
WINDOW      = 0xF0000000
REQUESTER   = 0x0100
COMPLETER   = 0x0200
STREAM_BASE = 0x0040
ECRC_BASE   = 0x0080
WIN_CTRL    = 0x0020
LOCKED      = [0x0010, 0x0014, 0x0018, 0x001C, WIN_CTRL] + [STREAM_BASE + 4 * stream for stream in range(16)]


# -----------------------------------------------------------------------------
# Functions
# -----------------------------------------------------------------------------

def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def stream_entry(requester_id, tc=0):
    return 1 << 31 | tc << 16 | requester_id


def counter(model, name):
    addresses = {"ECC_CORR": 0xC0, "ECC_UNCORR": 0xC4, "WIN_DROP": 0xC8, "UNSUPPORTED": 0xCC,
                 "CPL_TIMEOUTS": 0xD0, "CPL_UNEXPECT": 0xD4, "AXI_ERR": 0xD8, "POISONED": 0xDC}
    value, error = model.reg_read(addresses[name])
    assert error == 0
    return value


def window_write(data, requester_id=REQUESTER, address=WINDOW, **options):
    return tlp.memory_write(address, data.to_bytes(8, "little"), requester_id=requester_id,
                            first_be=0xF, last_be=0xF, **options)


def write(address, length, requester_id=REQUESTER, seed=0, **options):
    payload = bytes((seed + index) & 0xFF for index in range(4 * length))
    return tlp.memory_write(address, payload, requester_id=requester_id, **options)


def completion_for(tag, payload, **options):
    return tlp.completion(COMPLETER, OWN_ID, tag, payload=payload, **options)


def carrying(type_, length, dwords, address=0x6_0000, with_data=True, **options):
    return tlp.request(type_, REQUESTER, 5, 0xF, 0xF if length > 1 else 0, length=length,
                       payload=bytes(range(4 * dwords)), address=address, with_data=with_data,
                       **options)


def encoded(fmt, type_):
    with_data = bool(fmt & 0b010)
    body = bytearray(tlp.request(tlp.TYPE_MEMORY, REQUESTER, 5, 0xF, 0, length=1,
                                 payload=bytes(4) if with_data else b"", address=0x3000,
                                 four_dword=bool(fmt & 0b001), with_data=with_data)[:-4])
    body[0] = fmt << 5 | type_
    return tlp.seal(body)


def poisoned(raw):
    raw = bytearray(raw)
    raw[2] |= 0x40
    return bytes(raw)


@pytest.fixture
def model():
    block = PcieRpModel()
    block.reg_write(0x0004, OWN_ID)
    block.reg_write(0x0010, WINDOW)
    block.reg_write(0x0018, 0xFFFFF000)
    block.reg_write(0x001C, 0xFFFFFFFF)
    block.reg_write(0x0020, 1)
    return block


# -----------------------------------------------------------------------------
# ECRC
# -----------------------------------------------------------------------------

def test_bitwise_crc_check_value():
    assert crc32_bitwise(b"123456789") == 0xCBF43926


def test_ecrc_of_hand_built_write():
    raw = tlp.memory_write(0x1000, bytes([1, 2, 3, 4]), requester_id=0x0100, tag=0)
    header = bytes([0x40, 0x00, 0x80, 0x01, 0x01, 0x00, 0x00, 0x0F, 0x00, 0x00, 0x10, 0x00])
    assert raw[:16] == header + bytes([1, 2, 3, 4])

    masked = bytes([0x41, 0x00, 0xC0]) + raw[3:16]
    assert crc32_bitwise(masked) == 0xA343485C
    assert raw[16:] == bytes([0x5C, 0x48, 0x43, 0xA3])


def test_ecrc_matches_bitwise_on_random_tlps():
    generator = random.Random(7)
    for _ in range(50):
        body = bytearray(generator.randbytes(4 * generator.randint(3, 40)))
        masked = bytearray(body)
        masked[0] |= 0x01
        masked[2] |= 0x40
        assert tlp.ecrc(body) == crc32_bitwise(masked).to_bytes(4, "little")


def test_ecrc_ignores_type_bit_0_and_ep_only():
    body = bytearray(tlp.memory_write(0x2000, bytes(8))[:-4])
    reference = tlp.ecrc(body)
    for byte, bit in ((0, 0), (2, 6)):
        changed = bytearray(body)
        changed[byte] ^= 1 << bit
        assert tlp.ecrc(changed) == reference
    changed = bytearray(body)
    changed[2] ^= 1 << 5
    assert tlp.ecrc(changed) != reference


# -----------------------------------------------------------------------------
# TLP formats and beats
# -----------------------------------------------------------------------------

def test_header_field_positions():
    raw = tlp.memory_read(0x12345678, 0x2A5, requester_id=0xBEEF, tag=0x5A,
                          first_be=0x6, last_be=0x9, tc=5, attr=0b101)
    assert raw[0] >> 5 == 0b000 and raw[0] & 0x1F == 0
    assert (raw[2] & 0x3) << 8 | raw[3] == 0x2A5
    assert raw[2] >> 7 == 1
    fields = tlp.parse(raw)
    assert (fields.requester_id, fields.tag, fields.first_be, fields.last_be) == (0xBEEF, 0x5A, 0x6, 0x9)
    assert (fields.tc, fields.attr, fields.address) == (5, 0b101, 0x12345678)
    assert len(raw) == 16


def test_four_dword_header_above_4g():
    raw = tlp.memory_write(0x1_2345_6780, bytes(8), first_be=0xF, last_be=0xF)
    assert raw[0] >> 5 == 0b011
    assert raw[8:16] == (0x1_2345_6780).to_bytes(8, "big")
    assert tlp.parse(raw).address == 0x1_2345_6780
    assert len(raw) == 16 + 8 + 4


def test_beats_round_trip():
    raw = write(0x3000, 13)
    beats = tlp.to_beats(raw)
    assert [beat.dwen for beat in beats] == [0xFF, 0xFF, 0x01]
    assert [beat.sop for beat in beats] == [True, False, False]
    assert [beat.eop for beat in beats] == [False, False, True]
    assert tlp.from_beats(beats) == raw


def test_beat_receive_matches_byte_receive(model):
    other = PcieRpModel()
    other.reg_write(0x0004, OWN_ID)
    raw = write(0x4010, 20)
    model.receive(raw)
    for beat in tlp.to_beats(raw):
        other.receive_beat(beat)
    assert model.aw[0].beats == other.aw[0].beats


# -----------------------------------------------------------------------------
# Posted writes
# -----------------------------------------------------------------------------

def test_write_at_misaligned_address(model):
    model.receive(write(0x1014, 5, first_be=0xE, last_be=0x3))
    burst = model.aw[0]
    assert burst.address == 0x1000
    assert burst.awlen == 1
    (data0, strobes0), (data1, strobes1) = burst.beats
    assert strobes0 == 0xFFE00000
    assert strobes1 == 0x0000003F
    assert data0[20:32] == bytes(range(12))
    assert data1[0:8] == bytes(range(12, 20))


def test_write_of_256_bytes_off_32_takes_nine_beats(model):
    model.receive(write(0x2004, 64))
    burst = model.aw[0]
    assert burst.address == 0x2000
    assert len(burst.beats) == 9
    assert burst.beats[0][1] == 0xFFFFFFF0
    assert burst.beats[8][1] == 0x0000000F


def test_single_dword_write_without_enables(model):
    model.receive(write(0x3008, 1, first_be=0x0))
    assert model.aw[0].address == 0x3000
    assert model.aw[0].beats[0][1] == 0


def test_case1_two_writes_to_one_address_leave_in_order(model):
    model.receive(write(0x5000, 2, seed=0x10))
    model.receive(write(0x5000, 2, seed=0x80))
    assert [burst.seq for burst in model.aw] == [0, 1]
    assert [burst.address for burst in model.aw] == [0x5000, 0x5000]
    memory = Memory()
    model.serve(memory)
    assert memory.read(0x5000, 8) == bytes(range(0x80, 0x88))


def test_write_response_error_is_counted_and_completes(model):
    model.receive(write(0x6000, 1))
    model.receive(tlp.memory_read(0x6000, 1, requester_id=REQUESTER))
    assert model.ar == []
    model.write_response(resp=SLVERR)
    assert counter(model, "AXI_ERR") == 1
    assert len(model.ar) == 1


def test_dropped_writes_are_counted(model):
    model.receive(write(0x7000, 2, ep=1))
    model.receive(write(0x7000, 65))
    model.receive(tlp.message(REQUESTER))
    model.receive(window_write(1, address=WINDOW + 4))
    model.receive(tlp.memory_write(WINDOW, bytes(4), requester_id=REQUESTER))
    assert model.aw == []
    assert model.mailbox == []
    assert counter(model, "POISONED") == 1
    assert counter(model, "UNSUPPORTED") == 2
    assert counter(model, "WIN_DROP") == 2
    assert model.credits_returned[POSTED] == 5


# -----------------------------------------------------------------------------
# Reads and completions
# -----------------------------------------------------------------------------

def test_4k_read_is_split_at_256_bytes(model):
    memory = Memory()
    memory.load(0x1_0000_0000, bytes(index * 7 & 0xFF for index in range(4096)))
    model.receive(tlp.memory_read(0x1_0000_0000, 1024, requester_id=REQUESTER, tag=0x33, tc=2, attr=0b010))
    assert [read.address for read in model.ar] == [0x1_0000_0000 + 256 * piece for piece in range(16)]
    assert all(read.arlen == 7 for read in model.ar)

    model.serve(memory)
    completions = [item.fields for item in model.transmitted("cpld")]
    assert [fields.byte_count for fields in completions] == [4096 - 256 * piece for piece in range(16)]
    for piece, fields in enumerate(completions):
        assert fields.length == 64
        assert fields.lower_address == 0
        assert (fields.completer_id, fields.requester_id, fields.tag) == (OWN_ID, REQUESTER, 0x33)
        assert (fields.tc, fields.attr, fields.status, fields.bcm, fields.ep) == (2, 0b010, 0, 0, 0)
        assert fields.payload == memory.read(0x1_0000_0000 + 256 * piece, 256)
        assert fields.ecrc_ok
    assert completions[0].byte_count == 4096 and model.tx[0].raw[6] & 0xF == 0 and model.tx[0].raw[7] == 0


def test_misaligned_read_crossing_256(model):
    memory = Memory()
    memory.load(0x1000, bytes(range(256)) * 2)
    model.receive(tlp.memory_read(0x10F0, 40, requester_id=REQUESTER, first_be=0xC, last_be=0x1))
    assert [(read.address, read.beats) for read in model.ar] == [(0x10E0, 1), (0x1100, 5)]

    model.serve(memory)
    first, second = [item.fields for item in model.transmitted("cpld")]
    assert (first.length, first.byte_count, first.lower_address) == (4, 155, 0x72)
    assert (second.length, second.byte_count, second.lower_address) == (36, 141, 0x00)
    assert first.payload == memory.read(0x10F0, 16)
    assert second.payload == memory.read(0x1100, 144)


def test_single_dword_read_without_enables(model):
    model.receive(tlp.memory_read(0x2008, 1, requester_id=REQUESTER, first_be=0x0))
    model.serve(Memory())
    fields = model.tx[0].fields
    assert (fields.length, fields.byte_count, fields.lower_address) == (1, 1, 0x08)


def test_unsupported_request_keeps_completion_order(model):
    model.receive(tlp.memory_read(0x1000, 1, requester_id=REQUESTER, tag=1))
    model.receive(tlp.request(tlp.TYPE_CONFIG0, REQUESTER, 2, 0xF, 0, length=1, word=0x00100000))
    model.receive(tlp.memory_read(0x2000, 1, requester_id=REQUESTER, tag=3))
    assert model.tx == []
    model.serve(Memory())

    kinds = [(item.kind, item.fields.tag) for item in model.tx]
    assert kinds == [("cpld", 1), ("cpl", 2), ("cpld", 3)]
    ur = model.tx[1].fields
    assert (ur.status, ur.byte_count, ur.length, ur.completer_id) == (tlp.STATUS_UNSUPPORTED, 4, 0, OWN_ID)
    assert counter(model, "UNSUPPORTED") == 1
    assert model.credits_returned[NONPOSTED] == 3


def test_read_response_error_poisons_completion(model):
    model.receive(tlp.memory_read(0x1000, 16, requester_id=REQUESTER))
    model.read_data([(bytes(32), OKAY), (bytes(32), SLVERR)])
    assert model.tx[0].fields.ep == 1
    assert counter(model, "AXI_ERR") == 1


def test_case6_read_failing_ecrc_gets_no_completion(model):
    model.reg_write(STREAM_BASE + 4 * 6, stream_entry(REQUESTER))
    raw = bytearray(tlp.memory_read(0x1000, 1, requester_id=REQUESTER, tag=9))
    raw[-1] ^= 0x01
    model.receive(bytes(raw))
    model.receive(tlp.memory_read(0x1000, 1, requester_id=REQUESTER, td=0))
    model.serve(Memory())
    assert model.ar == []
    assert model.tx == []
    assert model.reg_read(ECRC_BASE + 4 * 6) == (2, 0)
    assert model.credits_returned[NONPOSTED] == 2


# -----------------------------------------------------------------------------
# Dropped TLPs
# -----------------------------------------------------------------------------

SIZE_MISMATCHES = [
    pytest.param(carrying(tlp.TYPE_MEMORY, 2, 3), POSTED, id="write_2_carrying_3"),
    pytest.param(carrying(tlp.TYPE_MEMORY, 20, 21), POSTED, id="write_20_carrying_21"),
    pytest.param(carrying(tlp.TYPE_MEMORY, 3, 2), POSTED, id="write_3_carrying_2"),
    pytest.param(carrying(tlp.TYPE_MEMORY, 21, 20), POSTED, id="write_21_carrying_20"),
    pytest.param(carrying(tlp.TYPE_MEMORY, 2, 1, with_data=False), NONPOSTED, id="read_2_carrying_1"),
    pytest.param(carrying(tlp.TYPE_MEMORY, 20, 1, with_data=False), NONPOSTED, id="read_20_carrying_1"),
    pytest.param(completion_for(0, bytes(4), length=2), COMPLETION, id="completion_2_carrying_1"),
    pytest.param(carrying(tlp.TYPE_MEMORY, 2, 3, address=WINDOW), POSTED, id="window_2_carrying_3"),
    pytest.param(carrying(tlp.TYPE_CONFIG0, 1, 2, word=0x00100000), NONPOSTED, id="config_1_carrying_2"),
]


@pytest.mark.parametrize("raw, credit_class", SIZE_MISMATCHES)
def test_size_not_matching_length_is_dropped(model, raw, credit_class):
    model.tx_credit(NONPOSTED)
    model.mmio_read(id=1, address=0x9000_0000)
    model.receive(raw)
    model.serve(Memory())

    assert model.aw == [] and model.ar == [] and model.mailbox == []
    assert [item.kind for item in model.tx] == ["mrd"]
    assert model.mmio_r == []
    assert counter(model, "UNSUPPORTED") == 1
    assert counter(model, "WIN_DROP") == 0
    assert model.credits_returned == {POSTED: 0, NONPOSTED: 0, COMPLETION: 0} | {credit_class: 1}
    assert model.link_credits == {POSTED: 14, NONPOSTED: 32, COMPLETION: 16}


OUTSIDE_TABLE = [(0b100, 0x00), (0b100, 0x0A), (0b100, 0x10),
                 (0b000, 0x03), (0b000, 0x06), (0b000, 0x09), (0b000, 0x0B), (0b000, 0x0C),
                 (0b000, 0x10), (0b000, 0x1F),
                 (0b010, 0x0B), (0b010, 0x10), (0b010, 0x17),
                 (0b001, 0x02), (0b001, 0x04), (0b001, 0x05),
                 (0b001, 0x0A), (0b011, 0x0A)]


@pytest.mark.parametrize("fmt, type_", OUTSIDE_TABLE,
                         ids=[f"fmt{fmt:03b}_type{type_:02x}" for fmt, type_ in OUTSIDE_TABLE])
def test_fmt_and_type_outside_table_are_dropped(model, fmt, type_):
    credit_class = COMPLETION if type_ >> 1 == 0b0101 else NONPOSTED
    model.receive(encoded(fmt, type_))
    model.serve(Memory())

    assert model.tx == [] and model.aw == [] and model.ar == []
    assert counter(model, "UNSUPPORTED") == 1
    assert counter(model, "CPL_UNEXPECT") == 0
    assert model.credits_returned == {POSTED: 0, NONPOSTED: 0, COMPLETION: 0} | {credit_class: 1}


def test_dropped_poisoned_tlps_count_in_poisoned_only(model):
    model.receive(poisoned(tlp.message(REQUESTER)))
    model.receive(poisoned(tlp.message(REQUESTER, payload=bytes(8))))
    model.receive(write(0x7000, 65, ep=1))
    assert (counter(model, "POISONED"), counter(model, "UNSUPPORTED")) == (3, 0)

    model.receive(carrying(tlp.TYPE_MEMORY, 2, 3, ep=1))
    model.receive(poisoned(encoded(0b100, 0x00)))
    model.serve(Memory())

    assert model.aw == [] and model.tx == []
    assert counter(model, "POISONED") == 5
    assert counter(model, "UNSUPPORTED") == 0
    assert model.credits_returned[POSTED] == 4
    assert model.credits_returned[NONPOSTED] == 1


def test_poisoned_ur_request_is_answered_and_counted_twice(model):
    model.receive(tlp.request(tlp.TYPE_CONFIG0, REQUESTER, 2, 0xF, 0, length=1, word=0x00100000, ep=1))
    model.serve(Memory())
    assert [(item.kind, item.fields.status) for item in model.tx] == [("cpl", tlp.STATUS_UNSUPPORTED)]
    assert counter(model, "POISONED") == 1
    assert counter(model, "UNSUPPORTED") == 1


def test_long_window_write_is_unsupported(model):
    for length in (65, 100, 256):
        model.receive(write(WINDOW, length))
    assert model.mailbox == [] and model.aw == []
    assert counter(model, "UNSUPPORTED") == 3
    assert counter(model, "WIN_DROP") == 0


# -----------------------------------------------------------------------------
# Ordering
# -----------------------------------------------------------------------------

def test_read_waits_for_writes_of_every_stream_and_messages(model):
    model.reg_write(STREAM_BASE + 4 * 1, stream_entry(0x0111))
    model.receive(write(0x1000, 1, requester_id=0x0111))
    model.receive(window_write(0xAB, requester_id=0x0222))
    model.receive(tlp.memory_read(0x8000, 1, requester_id=0x0333))
    assert model.ar == []
    assert model.mailbox[0].state == "valid"

    model.write_response()
    assert model.ar == []
    model.mailbox_accept()
    assert len(model.ar) == 1


def test_message_waits_only_for_its_own_stream(model):
    model.reg_write(STREAM_BASE + 4 * 1, stream_entry(0x0111))
    model.reg_write(STREAM_BASE + 4 * 2, stream_entry(0x0222))
    model.receive(write(0x1000, 1, requester_id=0x0111))
    model.receive(write(0x2000, 1, requester_id=0x0222))
    model.receive(window_write(0x55, requester_id=0x0222))
    message = model.mailbox[0]
    assert message.waits_for_writes == (1,)
    assert message.table_write is None

    model.write_response()
    assert message.state == "waiting"
    model.write_response()
    assert message.state == "valid"
    assert model.mailbox_accept() == 0x55


def test_writes_do_not_wait_for_messages(model):
    model.receive(write(0x1000, 1))
    model.receive(window_write(0x1))
    model.receive(write(0x2000, 1))
    assert len(model.aw) == 2
    assert model.mailbox[0].state == "waiting"


def test_messages_leave_in_order(model):
    model.reg_write(STREAM_BASE + 4 * 1, stream_entry(0x0111))
    model.receive(write(0x1000, 1, requester_id=0x0111))
    model.receive(window_write(0xA, requester_id=0x0111))
    model.receive(window_write(0xB, requester_id=0x0222))
    assert [message.state for message in model.mailbox] == ["waiting", "waiting"]
    model.write_response()
    assert model.mailbox_head().data == 0xA
    assert model.mailbox[1].state == "waiting"
    model.mailbox_accept()
    assert model.mailbox_head().data == 0xB


def test_message_data_layout(model):
    model.receive(tlp.memory_write(WINDOW + 8, bytes([1, 2, 3, 4, 5, 6, 7, 8]),
                                   requester_id=REQUESTER, first_be=0xF, last_be=0xF))
    assert model.mailbox_accept() == 0x0807060504030201


def test_case3_and_dr5_stream_change_with_writes_queued(model):
    model.reg_write(STREAM_BASE + 4 * 3, stream_entry(REQUESTER))
    model.receive(write(0x1000, 1))
    model.receive(write(0x1040, 1))
    assert [burst.stream for burst in model.aw] == [3, 3]

    model.reg_write(STREAM_BASE + 4 * 3, 0)
    model.reg_write(STREAM_BASE + 4 * 5, stream_entry(REQUESTER))
    model.receive(window_write(0x77))
    message = model.mailbox[0]
    assert message.stream == 5
    assert message.waits_for_writes == (0, 1)
    assert model.events[message.table_write] == ("reg_write", STREAM_BASE + 4 * 5, stream_entry(REQUESTER))

    model.write_response()
    assert message.state == "waiting"
    model.write_response()
    assert message.state == "valid"


def test_dr5_table_rule_ends_once_earlier_writes_respond(model):
    model.reg_write(STREAM_BASE + 4 * 3, stream_entry(REQUESTER))
    model.receive(write(0x1000, 1))
    model.reg_write(STREAM_BASE + 4 * 4, stream_entry(0x0444))
    model.write_response()
    model.receive(write(0x2000, 1))
    model.receive(window_write(0x1, requester_id=0x0444))
    assert model.mailbox[0].waits_for_writes == ()
    assert model.mailbox[0].state == "valid"


def test_dr10_response_and_message_together(model):
    model.receive(write(0x1000, 1))
    model.receive(window_write(0x10))
    message = model.mailbox[0]
    assert message.waits_for_writes == (0,)
    model.write_response()
    assert message.state == "valid"
    assert model.events[message.valid_event][0] == "b"

    other = PcieRpModel()
    other.reg_write(0x0010, WINDOW)
    other.reg_write(0x0018, 0xFFFFF000)
    other.reg_write(0x001C, 0xFFFFFFFF)
    other.reg_write(0x0020, 1)
    other.receive(write(0x1000, 1))
    other.write_response()
    other.receive(window_write(0x10))
    assert other.mailbox[0].waits_for_writes == ()
    assert other.events[other.mailbox[0].valid_event][0] == "rx"


def test_inbound_completion_waits_for_earlier_write(model):
    model.tx_credit(NONPOSTED)
    model.mmio_read(id=3, address=0x9000_0000)
    tag = model.tx[0].fields.tag
    model.receive(write(0x1000, 1))
    model.receive(completion_for(tag, bytes(range(8))))
    assert model.mmio_r == []
    model.write_response()
    assert model.mmio_r[0].resp == OKAY
    assert model.mmio_r[0].data == 0x0706050403020100
    assert model.credits_returned[COMPLETION] == 1


def test_case2_mmio_read_without_credit_lets_completions_pass(model):
    model.mmio_read(id=1, address=0x9000_0000)
    assert model.tx == []
    model.receive(tlp.memory_read(0x1000, 1, requester_id=REQUESTER))
    model.serve(Memory())
    assert [item.kind for item in model.tx] == ["cpld"]
    model.tx_credit(NONPOSTED)
    assert [item.kind for item in model.tx] == ["cpld", "mrd"]


def test_table_write_applies_to_later_tlps_only(model):
    model.receive(write(0x1000, 1))
    model.reg_write(STREAM_BASE + 4 * 3, stream_entry(REQUESTER))
    model.receive(write(0x2000, 1))
    assert [burst.stream for burst in model.aw] == [0, 3]


def msi_model():
    block = PcieRpModel()
    block.reg_write(0x0010, 0xFEE00000)
    block.reg_write(0x0018, 0xFFFFF000)
    block.reg_write(0x001C, 0xFFFFFFFF)
    block.reg_write(0x0020, 1)
    block.reg_write(STREAM_BASE + 4 * 4, stream_entry(0x0300))
    return block


def fill_and_mark(model):
    for index in range(16):
        model.receive(write(0x10_0000 + 0x40 * index, 1, requester_id=0x0100))
    for index in range(6):
        model.receive(write(0x20_0000 + 0x1000 * index, 64, requester_id=0x0100))
    for stream in (10, 11, 12):
        model.reg_write(STREAM_BASE + 4 * stream, stream_entry(0x0A00 + stream))


def receive_around_table_write(model, raw, address, value):
    beats = tlp.to_beats(raw)
    model.receive_beat(beats[0])
    model.reg_write(address, value)
    for beat in beats[1:]:
        model.receive_beat(beat)


# A one-dword write is taken whole before the table write. A nine-dword
# write has the table write acknowledged between its first and last beat.
@pytest.mark.parametrize("dwords", [1, 9])
def test_tlp_accepted_before_table_write_keeps_old_stream_and_fence(dwords):
    model = msi_model()
    fill_and_mark(model)
    receive_around_table_write(model, write(0x58_0000, dwords, requester_id=0x0300),
                               STREAM_BASE + 4 * 4, 0x8000_0200)
    assert model.aw[22].stream == 4
    assert model.stream_of(0x0300, 0) == 0 and model.stream_of(0x0200, 0) == 4

    model.receive(window_write(0x5A, requester_id=0x0200, address=0xFEE0_0080))
    message = model.mailbox[0]
    assert message.stream == 4
    assert message.waits_for_writes == tuple(range(23))

    for _ in range(22):
        model.write_response()
    assert message.state == "waiting"
    model.write_response()
    assert message.state == "valid"
    assert model.events[message.valid_event] == ("b", OKAY)


@pytest.mark.parametrize("dwords", [1, 9])
def test_ecrc_error_accepted_before_table_write_counts_on_old_stream(dwords):
    model = msi_model()
    fill_and_mark(model)
    bad = bytearray(write(0x58_0000, dwords, requester_id=0x0300))
    bad[-1] ^= 0xFF
    receive_around_table_write(model, bytes(bad), STREAM_BASE + 4 * 4, 0x8000_0200)
    model.serve(Memory())
    assert model.reg_read(ECRC_BASE + 4 * 4) == (1, 0)
    assert model.reg_read(ECRC_BASE) == (0, 0)


def test_message_after_table_write_waits_for_write_begun_before_it(model):
    model.reg_write(STREAM_BASE + 4 * 2, stream_entry(0x0222))
    receive_around_table_write(model, write(0x1000, 9), STREAM_BASE + 4 * 6, stream_entry(0x0666))
    assert model.aw[0].stream == 0

    model.receive(window_write(0x66, requester_id=0x0222))
    message = model.mailbox[0]
    assert message.stream == 2 and message.waits_for_writes == (0,)
    assert model.events[message.table_write] == ("reg_write", STREAM_BASE + 4 * 6, stream_entry(0x0666))
    model.write_response()
    assert message.state == "valid"


def test_stream_lookup(model):
    model.reg_write(STREAM_BASE + 4 * 7, stream_entry(REQUESTER, tc=1))
    model.reg_write(STREAM_BASE + 4 * 9, stream_entry(REQUESTER, tc=1))
    model.reg_write(STREAM_BASE + 4 * 2, stream_entry(REQUESTER, tc=0) & ~(1 << 31))
    assert model.stream_of(REQUESTER, 1) == 7
    assert model.stream_of(REQUESTER, 0) == 0

    model.reg_write(STREAM_BASE + 4 * 4, stream_entry(COMPLETER))
    bad = bytearray(completion_for(0, bytes(8)))
    bad[-1] ^= 0xFF
    model.receive(bytes(bad))
    assert model.reg_read(ECRC_BASE + 4 * 4) == (1, 0)


# -----------------------------------------------------------------------------
# MMIO subordinate
# -----------------------------------------------------------------------------

def test_mmio_write_burst(model):
    beats = [(0x1111111122222222, 0x0F), (0x3333333344444444, 0xF0),
             (0x5555555566666666, 0xFF), (0x7777777788888888, 0x00)]
    model.mmio_write(id=5, address=0x4000_0000, beats=beats)
    assert model.tx == [] and model.mmio_b == []

    model.tx_credit(POSTED, 2)
    assert len(model.tx) == 2 and model.mmio_b == []
    model.tx_credit(POSTED, 1)
    fields = [item.fields for item in model.tx]
    assert [(item.address, item.length, item.first_be, item.last_be) for item in fields] == [
        (0x4000_0000, 1, 0xF, 0x0), (0x4000_000C, 1, 0xF, 0x0), (0x4000_0010, 2, 0xF, 0xF)]
    assert fields[0].payload == bytes([0x22] * 4)
    assert fields[1].payload == bytes([0x33] * 4)
    assert all(item.requester_id == OWN_ID and item.tag == 0 and len(item.header) == 12 for item in fields)
    assert [(response.id, response.resp) for response in model.mmio_b] == [(5, OKAY)]


def test_mmio_write_above_4g_and_unsupported_burst(model):
    model.tx_credit(POSTED, 4)
    model.mmio_write(id=1, address=0x2_0000_0008, beats=[(0, 0xFF)])
    assert len(model.tx[0].fields.header) == 16
    model.mmio_write(id=2, address=0x1000, beats=[(0, 0xFF)], burst=2)
    assert len(model.tx) == 1
    assert [response.resp for response in model.mmio_b] == [OKAY, SLVERR]


def test_mmio_narrow_read_uses_upper_dword(model):
    model.tx_credit(NONPOSTED, 2)
    model.mmio_read(id=2, address=0x9000_1004, beats=2, size=2)
    first, second = [item.fields for item in model.tx]
    assert (first.address, first.length, first.first_be) == (0x9000_1004, 1, 0xF)
    assert (second.address, second.length, second.first_be) == (0x9000_1008, 1, 0xF)
    model.receive(completion_for(second.tag, bytes([0xBB] * 4)))
    assert model.mmio_r == []
    model.receive(completion_for(first.tag, bytes([0xAA] * 4)))
    assert [(beat.data, beat.resp, beat.last) for beat in model.mmio_r] == [
        (0xAAAAAAAA_00000000, OKAY, False), (0x00000000_BBBBBBBB, OKAY, True)]


def test_mmio_read_error_cases(model):
    model.tx_credit(NONPOSTED, 3)
    model.mmio_read(id=1, address=0x9000_0000, beats=3)
    tags = [item.fields.tag for item in model.tx]
    model.receive(completion_for(tags[0], bytes(4)))
    model.receive(completion_for(tags[1], bytes(8), ep=1))
    model.receive(completion_for(tags[2], b"", status=tlp.STATUS_UNSUPPORTED))
    assert [(beat.data, beat.resp) for beat in model.mmio_r] == [(0, SLVERR)] * 3
    assert counter(model, "POISONED") == 1


def test_unexpected_completions_are_counted(model):
    model.receive(completion_for(4, bytes(8)))
    model.receive(tlp.completion(COMPLETER, 0x0999, 0, payload=bytes(8)))
    assert counter(model, "CPL_UNEXPECT") == 2
    assert model.credits_returned[COMPLETION] == 2


def test_case4_timed_out_tag_waits_for_late_completion(model):
    model.reg_write(0x0024, 100)
    model.tx_credit(NONPOSTED, 4)
    model.mmio_read(id=1, address=0x9000_0000)
    assert model.tx[-1].fields.tag == 0
    model.advance(99)
    assert model.mmio_r == []
    model.advance(1)
    assert (model.mmio_r[0].resp, model.mmio_r[0].data) == (SLVERR, 0)
    assert counter(model, "CPL_TIMEOUTS") == 1

    model.mmio_read(id=1, address=0x9000_0008)
    assert model.tx[-1].fields.tag == 1
    model.receive(completion_for(0, bytes(8)))
    assert len(model.mmio_r) == 1
    assert counter(model, "CPL_UNEXPECT") == 0

    model.mmio_read(id=1, address=0x9000_0010)
    assert model.tx[-1].fields.tag == 0


def test_all_tags_held_out_answers_at_once(model):
    model.reg_write(0x0024, 16)
    model.tx_credit(NONPOSTED, 20)
    model.mmio_read(id=1, address=0x9000_0000, beats=16)
    model.advance(16)
    assert len(model.mmio_r) == 16
    sent = len(model.tx)
    model.mmio_read(id=2, address=0x9000_0000, beats=2)
    assert len(model.tx) == sent
    assert [(beat.id, beat.resp) for beat in model.mmio_r[16:]] == [(2, SLVERR)] * 2


def test_completion_failing_ecrc_matches_no_tag(model):
    model.reg_write(0x0024, 50)
    model.tx_credit(NONPOSTED)
    model.mmio_read(id=1, address=0x9000_0000)
    bad = bytearray(completion_for(0, bytes(8)))
    bad[12] ^= 0x01
    model.receive(bytes(bad))
    assert model.mmio_r == []
    model.advance(50)
    assert model.mmio_r[0].resp == SLVERR


@pytest.mark.parametrize("value", [0, 1, 15])
def test_timeout_below_16_acts_as_16(model, value):
    assert model.reg_write(0x0024, value) == 0
    assert model.reg_read(0x0024) == (value, 0)
    model.tx_credit(NONPOSTED, 2)
    model.mmio_read(id=1, address=0x4000_0000)
    model.advance(15)
    assert model.mmio_r == []
    model.advance(1)
    assert (model.mmio_r[0].resp, counter(model, "CPL_TIMEOUTS")) == (SLVERR, 1)

    model.mmio_read(id=2, address=0x4000_0008)
    model.advance(2)
    model.receive(completion_for(model.tx[-1].fields.tag, bytes(range(8))))
    assert (model.mmio_r[1].id, model.mmio_r[1].resp) == (2, OKAY)


# -----------------------------------------------------------------------------
# SEC-DED
# -----------------------------------------------------------------------------

def test_secded_corrects_every_single_and_detects_every_double():
    generator = random.Random(3)
    for payload in (0, (1 << 57) - 1, generator.getrandbits(57)):
        code = secded.encode(payload)
        assert secded.decode(code) == (payload, secded.CLEAN)
        for bit in range(64):
            assert secded.decode(code ^ 1 << bit) == (payload, secded.CORRECTED)
        for first in range(64):
            for second in range(first + 1, 64):
                assert secded.decode(code ^ 1 << first ^ 1 << second)[1] == secded.UNCORRECTABLE


def test_posted_data_double_error_zeroes_rest_of_burst(model):
    model.inject("posted_data", word=2, bits=(4, 9), beat=3)
    model.receive(write(0x2004, 64))
    strobes = [beat[1] for beat in model.aw[0].beats]
    assert strobes[:3] == [0xFFFFFFF0, 0xFFFFFFFF, 0xFFFFFFFF]
    assert strobes[3:] == [0] * 6
    assert counter(model, "ECC_UNCORR") == 1
    assert model.status & STATUS_DATA_UNCORR


def test_posted_data_single_error_is_corrected(model):
    model.inject("posted_data", word=0, bits=17, beat=0)
    model.receive(write(0x2000, 8))
    assert model.aw[0].beats[0][1] == 0xFFFFFFFF
    assert counter(model, "ECC_CORR") == 1
    assert counter(model, "ECC_UNCORR") == 0


def test_completion_data_double_error_sets_ep(model):
    model.receive(tlp.memory_read(0x1000, 8, requester_id=REQUESTER))
    model.inject("cpl_data", word=4, bits=(1, 2))
    model.serve(Memory())
    assert model.tx[0].fields.ep == 1


def test_case5_header_with_uncorrectable_word_is_dropped(model):
    model.inject("posted_header", word=2, bits=(10, 20))
    model.receive(write(0x1000, 1))
    model.receive(write(0x2000, 1))
    assert [burst.address for burst in model.aw] == [0x2000]
    assert model.status & STATUS_HDR_DROP
    assert model.credits_returned[POSTED] == 2

    model.inject("np_header", word=0, bits=(3, 5))
    model.receive(tlp.memory_read(0x3000, 1, requester_id=REQUESTER))
    model.serve(Memory())
    assert model.ar == [] and model.tx == []

    model.reg_write(0x0008, STATUS_HDR_DROP)
    assert model.reg_read(0x0008) == (0, 0)


def test_header_with_one_corrected_control_copy_is_used(model):
    model.inject("posted_header", word=0, bits=30)
    model.receive(write(0x1000, 1))
    assert len(model.aw) == 1
    assert counter(model, "ECC_CORR") == 1


def test_both_control_copies_bad_stops_posted_writes(model):
    model.receive(write(0x1000, 1))
    model.inject("posted_header", word=0, bits=(1, 2))
    model.inject("posted_header", word=1, bits=(1, 2))
    model.receive(write(0x2000, 1))
    model.receive(write(0x3000, 1))
    model.receive(tlp.memory_read(0x3000, 1, requester_id=REQUESTER))
    model.serve(Memory())
    assert [burst.address for burst in model.aw] == [0x1000]
    assert model.ar == []
    assert model.reg_read(0x0008)[0] & STATUS_FATAL
    model.reg_write(0x0008, 0xFFFFFFFF)
    assert model.reg_read(0x0008)[0] & STATUS_FATAL


def test_mailbox_double_error_discards_message(model):
    model.inject("mailbox", word=1, bits=(6, 7))
    model.receive(window_write(0x1))
    model.receive(window_write(0x2))
    model.receive(tlp.memory_read(0x1000, 1, requester_id=REQUESTER))
    assert model.mailbox[0].state == "discarded"
    assert model.mailbox_head().data == 0x2
    assert model.ar == []
    model.mailbox_accept()
    assert len(model.ar) == 1
    assert model.credits_returned[POSTED] == 2


# -----------------------------------------------------------------------------
# Credits, registers and reset
# -----------------------------------------------------------------------------

def test_receive_credits(model):
    assert model.link_credits == {POSTED: 14, NONPOSTED: 32, COMPLETION: 16}
    for index in range(14):
        model.receive(window_write(index))
    with pytest.raises(CreditError):
        model.receive(window_write(99))
    model.mailbox_accept()
    assert model.credits_returned[POSTED] == 1
    model.receive(window_write(99))


def test_transmit_credits_saturate(model):
    model.tx_credit(POSTED, 300)
    assert model.tx_credits[POSTED] == 255


def test_register_map(model):
    block = PcieRpModel()
    assert block.reg_read(0x0000) == (0x52500101, 0)
    assert block.reg_read(0x0024) == (0x4000, 0)
    assert block.reg_read(0x0003) == (0x52500101, 0)
    assert block.reg_read(0x000C) == (0, 1)
    assert block.reg_write(0x0030, 5) == 1
    assert block.reg_write(0x0000, 5) == 0
    assert block.reg_read(0x0000) == (0x52500101, 0)


def test_counters_clear_on_write_and_saturate(model):
    model.receive(tlp.message(REQUESTER))
    assert counter(model, "UNSUPPORTED") == 1
    assert counter(model, "UNSUPPORTED") == 1
    model.reg_write(0x00CC, 0x1234)
    assert counter(model, "UNSUPPORTED") == 0

    model.counters["UNSUPPORTED"] = 0xFFFE
    model.receive(tlp.message(REQUESTER))
    model.receive(tlp.message(REQUESTER))
    assert counter(model, "UNSUPPORTED") == 0xFFFF


def test_core_reset_clears_state_and_resyncs(model):
    model.receive(write(0x1000, 1))
    model.reset()
    assert model.reg_read(0x0004) == (0, 0)
    assert model.aw == [] and model.link_credits[POSTED] == 14

    model.reg_write(0x0004, OWN_ID)
    beats = tlp.to_beats(write(0x2000, 16))
    for beat in beats[1:]:
        model.receive_beat(beat)
    assert model.aw == []
    for beat in beats:
        model.receive_beat(beat)
    assert [burst.address for burst in model.aw] == [0x2000]


# -----------------------------------------------------------------------------
# Window lock
# -----------------------------------------------------------------------------

def test_lock_holds_window_and_stream_table(model):
    model.reg_write(STREAM_BASE + 4 * 3, stream_entry(REQUESTER))
    assert model.reg_write(WIN_CTRL, 0x3) == 0
    assert model.reg_read(WIN_CTRL) == (0x3, 0)
    before = [model.reg_read(address) for address in LOCKED]
    for address in LOCKED:
        assert model.reg_write(address, 0x5A5A5000) == 1
    assert [model.reg_read(address) for address in LOCKED] == before
    assert before[LOCKED.index(STREAM_BASE + 4 * 3)] == (stream_entry(REQUESTER), 0)


def test_write_of_zero_leaves_lock_and_enable(model):
    model.reg_write(WIN_CTRL, 0x3)
    assert model.reg_write(WIN_CTRL, 0) == 1
    assert model.reg_write(WIN_CTRL, 0x1) == 1
    assert model.reg_read(WIN_CTRL) == (0x3, 0)
    model.receive(window_write(0x42))
    assert model.mailbox_accept() == 0x42


def test_write_that_sets_lock_also_writes_enable(model):
    assert model.reg_write(WIN_CTRL, 0x2) == 0
    assert model.reg_read(WIN_CTRL) == (0x2, 0)
    model.receive(window_write(0x42))
    assert model.mailbox == [] and [burst.address for burst in model.aw] == [WINDOW]
    assert model.reg_write(WIN_CTRL, 0x3) == 1
    assert model.reg_read(WIN_CTRL) == (0x2, 0)


def test_unused_control_bits_read_zero(model):
    model.reg_write(WIN_CTRL, 0xFFFFFFFD)
    assert model.reg_read(WIN_CTRL) == (0x1, 0)
    assert model.reg_write(0x0010, 0x12345000) == 0


def test_other_registers_stay_writable_while_locked(model):
    model.reg_write(WIN_CTRL, 0x3)
    assert model.reg_write(0x0004, 0x0123) == 0
    assert model.reg_read(0x0004) == (0x0123, 0)
    assert model.reg_write(0x0024, 0x300) == 0
    assert model.reg_read(0x0024) == (0x300, 0)
    model.receive(tlp.message(REQUESTER))
    assert model.reg_write(0x00CC, 0) == 0
    assert counter(model, "UNSUPPORTED") == 0
    model.status |= STATUS_HDR_DROP | STATUS_DATA_UNCORR
    assert model.reg_write(0x0008, STATUS_HDR_DROP) == 0
    assert model.reg_read(0x0008) == (STATUS_DATA_UNCORR, 0)
    assert model.reg_write(0x0000, 0) == 0
    assert model.reg_write(0x0030, 0) == 1


def test_locked_window_message_waits_for_its_stream(model):
    model.reg_write(STREAM_BASE + 4 * 3, stream_entry(REQUESTER))
    model.reg_write(WIN_CTRL, 0x3)
    model.receive(write(0x1000, 1))
    model.receive(window_write(0x99))
    message = model.mailbox[0]
    assert message.stream == 3 and message.waits_for_writes == (0,)
    model.write_response()
    assert message.state == "valid"


def test_locked_stream_write_takes_no_table_marker(model):
    model.reg_write(STREAM_BASE + 4 * 3, stream_entry(REQUESTER))
    model.reg_write(STREAM_BASE + 4 * 5, stream_entry(0x0222))
    model.reg_write(WIN_CTRL, 0x3)
    model.receive(write(0x1000, 1, requester_id=0x0222))
    assert model.reg_write(STREAM_BASE + 4 * 3, 0) == 1
    assert model.reg_write(STREAM_BASE + 4 * 7, stream_entry(0x0333)) == 1
    model.receive(window_write(0x77))
    message = model.mailbox[0]
    assert message.stream == 3
    assert message.waits_for_writes == () and message.table_write is None
    assert message.state == "valid"


def test_core_reset_clears_lock_and_configuration_reset_keeps_it(model):
    model.reg_write(WIN_CTRL, 0x3)
    model.cfg_reset()
    assert model.reg_read(WIN_CTRL) == (0x3, 0)
    assert model.reg_write(0x0010, 0) == 1

    model.reset()
    assert [model.reg_read(address) for address in LOCKED] == [(0, 0)] * len(LOCKED)
    for address in LOCKED:
        assert model.reg_write(address, 0x80001000) == 0
    assert model.reg_read(WIN_CTRL) == (0x0, 0)
    assert model.reg_read(0x0010) == (0x80001000, 0)
