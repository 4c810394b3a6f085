# =============================================================================
# axi_memory.py
# Byte memory behind the AXI manager
# =============================================================================

from .tlp import BEAT_BYTES


class Memory:

    def __init__(self, fill=0):
        self.fill = fill
        self.bytes = {}

    def write_burst(self, address, beats):
        for index, (data, strobes) in enumerate(beats):
            base = address + index * BEAT_BYTES
            for lane in range(BEAT_BYTES):
                if strobes >> lane & 1:
                    self.bytes[base + lane] = data[lane]

    def read(self, address, length):
        return bytes(self.bytes.get(address + offset, self.fill) for offset in range(length))

    def read_burst(self, address, beats):
        return [self.read(address + index * BEAT_BYTES, BEAT_BYTES) for index in range(beats)]

    def load(self, address, data):
        for offset, value in enumerate(data):
            self.bytes[address + offset] = value
