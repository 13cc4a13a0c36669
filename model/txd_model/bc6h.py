"""BC6H decode to half floats, bit-exact to the BC6H format document."""

import re
from dataclasses import dataclass

from .bc import ANCHORS_2, PARTITIONS_2, WEIGHTS_3, WEIGHTS_4, BitReader, bits, block_int, interpolate

HALF_ONE = 0x3C00


@dataclass(frozen=True)
class Bc6hMode:
    number: int             # value of the mode field (Khronos numbering)
    table_row: int          # mode 1 to 14 in the BC6H format document
    transformed: bool
    partition_bits: int
    precision: int          # endpoint bits of endpoint 0 (A0)
    deltas: tuple           # stored bits of the other endpoints, per channel
    layout: str


# Field layouts as in the Khronos Data Format Specification (BPTC, BC6H block
# formats). v[a:b] moves the next a-b+1 block bits, lowest first, into bits b up
# to a of v; with a < b the bits go in the reverse order. r0, r1, r2 and r3 are
# rw, rx, ry and rz of the BC6H format document, and d is the partition.
MODES = {
    0: Bc6hMode(0, 1, True, 5, 10, (5, 5, 5),
                "m[1:0] g2[4] b2[4] b3[4] r0[9:0] g0[9:0] b0[9:0] r1[4:0] g3[4] g2[3:0] "
                "g1[4:0] b3[0] g3[3:0] b1[4:0] b3[1] b2[3:0] r2[4:0] b3[2] r3[4:0] b3[3] d[4:0]"),
    1: Bc6hMode(1, 2, True, 5, 7, (6, 6, 6),
                "m[1:0] g2[5] g3[4] g3[5] r0[6:0] b3[0] b3[1] b2[4] g0[6:0] b2[5] b3[2] g2[4] "
                "b0[6:0] b3[3] b3[5] b3[4] r1[5:0] g2[3:0] g1[5:0] g3[3:0] b1[5:0] b2[3:0] "
                "r2[5:0] r3[5:0] d[4:0]"),
    2: Bc6hMode(2, 3, True, 5, 11, (5, 4, 4),
                "m[4:0] r0[9:0] g0[9:0] b0[9:0] r1[4:0] r0[10] g2[3:0] g1[3:0] g0[10] b3[0] "
                "g3[3:0] b1[3:0] b0[10] b3[1] b2[3:0] r2[4:0] b3[2] r3[4:0] b3[3] d[4:0]"),
    6: Bc6hMode(6, 4, True, 5, 11, (4, 5, 4),
                "m[4:0] r0[9:0] g0[9:0] b0[9:0] r1[3:0] r0[10] g3[4] g2[3:0] g1[4:0] g0[10] "
                "g3[3:0] b1[3:0] b0[10] b3[1] b2[3:0] r2[3:0] b3[0] b3[2] r3[3:0] g2[4] b3[3] d[4:0]"),
    10: Bc6hMode(10, 5, True, 5, 11, (4, 4, 5),
                 "m[4:0] r0[9:0] g0[9:0] b0[9:0] r1[3:0] r0[10] b2[4] g2[3:0] g1[3:0] g0[10] "
                 "b3[0] g3[3:0] b1[4:0] b0[10] b2[3:0] r2[3:0] b3[1] b3[2] r3[3:0] b3[4] b3[3] d[4:0]"),
    14: Bc6hMode(14, 6, True, 5, 9, (5, 5, 5),
                 "m[4:0] r0[8:0] b2[4] g0[8:0] g2[4] b0[8:0] b3[4] r1[4:0] g3[4] g2[3:0] g1[4:0] "
                 "b3[0] g3[3:0] b1[4:0] b3[1] b2[3:0] r2[4:0] b3[2] r3[4:0] b3[3] d[4:0]"),
    18: Bc6hMode(18, 7, True, 5, 8, (6, 5, 5),
                 "m[4:0] r0[7:0] g3[4] b2[4] g0[7:0] b3[2] g2[4] b0[7:0] b3[3] b3[4] r1[5:0] "
                 "g2[3:0] g1[4:0] b3[0] g3[3:0] b1[4:0] b3[1] b2[3:0] r2[5:0] r3[5:0] d[4:0]"),
    22: Bc6hMode(22, 8, True, 5, 8, (5, 6, 5),
                 "m[4:0] r0[7:0] b3[0] b2[4] g0[7:0] g2[5] g2[4] b0[7:0] g3[5] b3[4] r1[4:0] "
                 "g3[4] g2[3:0] g1[5:0] g3[3:0] b1[4:0] b3[1] b2[3:0] r2[4:0] b3[2] r3[4:0] b3[3] d[4:0]"),
    26: Bc6hMode(26, 9, True, 5, 8, (5, 5, 6),
                 "m[4:0] r0[7:0] b3[1] b2[4] g0[7:0] b2[5] g2[4] b0[7:0] b3[5] b3[4] r1[4:0] "
                 "g3[4] g2[3:0] g1[4:0] b3[0] g3[3:0] b1[5:0] b2[3:0] r2[4:0] b3[2] r3[4:0] b3[3] d[4:0]"),
    30: Bc6hMode(30, 10, False, 5, 6, (6, 6, 6),
                 "m[4:0] r0[5:0] g3[4] b3[0] b3[1] b2[4] g0[5:0] g2[5] b2[5] b3[2] g2[4] b0[5:0] "
                 "g3[5] b3[3] b3[5] b3[4] r1[5:0] g2[3:0] g1[5:0] g3[3:0] b1[5:0] b2[3:0] r2[5:0] "
                 "r3[5:0] d[4:0]"),
    3: Bc6hMode(3, 11, False, 0, 10, (10, 10, 10),
                "m[4:0] r0[9:0] g0[9:0] b0[9:0] r1[9:0] g1[9:0] b1[9:0]"),
    7: Bc6hMode(7, 12, True, 0, 11, (9, 9, 9),
                "m[4:0] r0[9:0] g0[9:0] b0[9:0] r1[8:0] r0[10] g1[8:0] g0[10] b1[8:0] b0[10]"),
    11: Bc6hMode(11, 13, True, 0, 12, (8, 8, 8),
                 "m[4:0] r0[9:0] g0[9:0] b0[9:0] r1[7:0] r0[10:11] g1[7:0] g0[10:11] b1[7:0] b0[10:11]"),
    15: Bc6hMode(15, 14, True, 0, 16, (4, 4, 4),
                 "m[4:0] r0[9:0] g0[9:0] b0[9:0] r1[3:0] r0[10:15] g1[3:0] g0[10:15] b1[3:0] b0[10:15]"),
}

FIELD = re.compile(r"([a-z])(\d?)\[(\d+)(?::(\d+))?\]")


def parse_layout(layout):
    """(name, bit) for every block bit from bit 0 up, name like 'r0', 'm' or 'd'."""
    placement = []
    for token in layout.split():
        letter, number, high, low = FIELD.fullmatch(token).groups()
        high = int(high)
        low = high if low is None else int(low)
        step = 1 if high >= low else -1
        for bit in range(low, high + step, step):
            placement.append((letter + number, bit))
    return placement


LAYOUTS = {number: parse_layout(mode.layout) for number, mode in MODES.items()}


# DECODE STEPS

def mode_number(word):
    """Two-bit mode when the low two bits are 0 or 1, otherwise five-bit."""
    if bits(word, 0, 2) < 2:
        return bits(word, 0, 2)
    return bits(word, 0, 5)


def extract_fields(word, mode):
    """Endpoint fields r0..b3 and the partition d, as stored."""
    fields = {}
    for position, (name, bit) in enumerate(LAYOUTS[mode.number]):
        fields[name] = fields.get(name, 0) | (word >> position & 1) << bit
    return fields


def sign_extend(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) & 1 else value


def raw_endpoints(fields, mode):
    """[endpoint][channel] with endpoint 0..3 = A0 (rw), B0 (rx), A1 (ry), B1 (rz)."""
    count = 4 if mode.partition_bits else 2
    return [[fields.get(channel + str(endpoint), 0) for channel in "rgb"] for endpoint in range(count)]


def sign_extend_endpoints(endpoints, mode, signed):
    """Sign extension for endpoint values."""
    result = [list(endpoint) for endpoint in endpoints]
    for channel in range(3):
        if signed:
            result[0][channel] = sign_extend(result[0][channel], mode.precision)
        if mode.transformed or signed:
            for endpoint in range(1, len(result)):
                result[endpoint][channel] = sign_extend(result[endpoint][channel], mode.deltas[channel])
    return result


def transform_inverse(endpoints, mode, signed):
    """Transform inversion: deltas are added to A0 and wrap at its precision."""
    if not mode.transformed:
        return [list(endpoint) for endpoint in endpoints]
    mask = (1 << mode.precision) - 1
    result = [list(endpoints[0])]
    for endpoint in endpoints[1:]:
        values = []
        for channel in range(3):
            value = (endpoints[0][channel] + endpoint[channel]) & mask
            if signed:
                value = sign_extend(value, mode.precision)
            values.append(value)
        result.append(values)
    return result


def unquantize(component, precision, signed):
    """Unquantization of colour endpoints, to the 17-bit signed lane range."""
    if not signed:
        if precision >= 15:
            return component
        if component == 0:
            return 0
        if component == (1 << precision) - 1:
            return 0xFFFF
        return ((component << 16) + 0x8000) >> precision

    if precision >= 16:
        return component
    negative = component < 0
    magnitude = -component if negative else component
    if magnitude == 0:
        value = 0
    elif magnitude >= (1 << (precision - 1)) - 1:
        value = 0x7FFF
    else:
        value = ((magnitude << 15) + 0x4000) >> (precision - 1)
    return -value if negative else value


def finish_unquantize(component, signed):
    """Scale by 31/64 (unsigned) or 31/32 of the magnitude (signed) to half bits."""
    if not signed:
        return (component * 31) >> 6
    if component < 0:
        magnitude = ((-component) * 31) >> 5
        return 0x8000 | magnitude if magnitude else 0
    return (component * 31) >> 5


@dataclass
class Bc6hBlock:
    mode: int                   # mode field value, None when reserved
    partition: int
    raw_endpoints: list         # as stored, [endpoint][channel]
    endpoints: list             # after sign extension and transform inversion
    unquantized: list           # after unquantize, 17-bit signed
    subsets: list               # per texel
    indices: list               # per texel
    weights: list               # per texel, 0..64


def decode_block(block, signed):
    """Mode, partition, endpoints at each step, and per-texel indices and weights."""
    word = block_int(block)
    number = mode_number(word)
    if number not in MODES:
        return Bc6hBlock(None, 0, [], [], [], [0] * 16, [0] * 16, [0] * 16)

    mode = MODES[number]
    fields = extract_fields(word, mode)
    raw = raw_endpoints(fields, mode)
    endpoints = transform_inverse(sign_extend_endpoints(raw, mode, signed), mode, signed)
    unquantized = [[unquantize(value, mode.precision, signed) for value in endpoint] for endpoint in endpoints]

    reader = BitReader(word)
    if mode.partition_bits:
        partition = fields["d"]
        reader.position = 82
        anchors = (0, ANCHORS_2[partition])
        subsets = [int(PARTITIONS_2[partition][texel]) for texel in range(16)]
        index_bits = 3
        table = WEIGHTS_3
    else:
        partition = 0
        reader.position = 65
        anchors = (0,)
        subsets = [0] * 16
        index_bits = 4
        table = WEIGHTS_4
    indices = [reader.take(index_bits - 1 if texel in anchors else index_bits) for texel in range(16)]
    weights = [table[index] for index in indices]
    return Bc6hBlock(number, partition, raw, endpoints, unquantized, subsets, indices, weights)


def texels(state, signed):
    if state.mode is None:
        return [HALF_ONE << 48] * 16
    result = []
    for texel in range(16):
        endpoint0 = state.unquantized[2 * state.subsets[texel]]
        endpoint1 = state.unquantized[2 * state.subsets[texel] + 1]
        texel_value = HALF_ONE << 48
        for channel in range(3):
            value = interpolate(endpoint0[channel], endpoint1[channel], state.weights[texel])
            texel_value |= finish_unquantize(value, signed) << (16 * channel)
        result.append(texel_value)
    return result


def decode(block, signed):
    """Sixteen texels of one 16-byte BC6H block."""
    return texels(decode_block(block, signed), signed)
