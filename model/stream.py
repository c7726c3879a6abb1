"""Case file words and the receive byte stream"""

from dataclasses import dataclass, field

OP_END = 0x00
OP_IDLE = 0x01
OP_BYTE = 0x02
OP_RUN = 0x03
OP_NOISE = 0x04
OP_SEED = 0x05
OP_EXPECT = 0x10
OP_MARKER = 0x11
OP_COUNT = 0x12

RUN_MAX = 0xFFF


class Noise:
    """Pixel noise generator shared with the testbench."""

    def __init__(self, state=0):
        self.state = state

    def pixel(self, base):
        # advance first, then take the noise from the new state
        self.state = (self.state * 1103515245 + 12345) & 0xFFFFFFFF
        noise = ((self.state >> 16) & 15) - 8
        return min(255, max(0, base + noise))


def word(op, operand=0):
    return (op << 24) | (operand & 0xFFFFFF)


def run_word(count, value):
    return word(OP_RUN, (count << 12) | (value & 0xFF))


def noise_word(count, base):
    return word(OP_NOISE, (count << 12) | (base & 0xFF))


def encode_bytes(data):
    """Words for a byte sequence, runs of equal bytes as op 0x03."""
    words = []
    i = 0
    while i < len(data):
        j = i
        while j < len(data) and data[j] == data[i] and j - i < RUN_MAX:
            j += 1
        if j - i == 1:
            words.append(word(OP_BYTE, data[i]))
        else:
            words.append(run_word(j - i, data[i]))
        i = j
    return words


@dataclass
class Packet:
    start: int
    data: list

    @property
    def end(self):
        return self.start + len(self.data) - 1


@dataclass
class Decoded:
    packets: list = field(default_factory=list)
    expected: list = field(default_factory=list)
    markers: list = field(default_factory=list)
    expected_count: int = None
    cycles: int = 0


def decode(words):
    """Rebuild the receive stream from case file words, as the testbench plays it."""
    result = Decoded()
    noise = Noise()
    time = 0
    current = None
    i = 0
    while i < len(words):
        op = words[i] >> 24
        operand = words[i] & 0xFFFFFF
        i += 1
        if op == OP_END:
            break
        if op in (OP_BYTE, OP_RUN, OP_NOISE):
            if current is None:
                current = Packet(time, [])
                result.packets.append(current)
            if op == OP_BYTE:
                data = [operand & 0xFF]
            elif op == OP_RUN:
                data = [operand & 0xFF] * (operand >> 12)
            else:
                data = [noise.pixel(operand & 0xFF) for _ in range(operand >> 12)]
            current.data.extend(data)
            time += len(data)
        elif op == OP_IDLE:
            if operand:
                current = None
            time += operand
        elif op == OP_SEED:
            noise.state = operand
        elif op == OP_EXPECT:
            result.expected.append([w & 0xFF for w in words[i:i + operand]])
            i += operand
        elif op == OP_MARKER:
            result.markers.append((len(result.packets), operand))
        elif op == OP_COUNT:
            if result.expected_count is not None or result.packets:
                raise ValueError("expected count must come first")
            result.expected_count = operand
        else:
            raise ValueError(f"unknown op {op:#04x} at word {i - 1}")
    result.cycles = time
    return result
