"""Microcode of the programmable bit-field extractor, and the image generator.

MICRO-WORD

A program is four 64-bit words, read one a cycle and executed in d03 to d06.
Program p occupies words 4p to 4p+3 of the 128-word store, so the address that
mode decode forms is {program, word}.

    bits    field
    19:0    operation 0
    39:20   operation 1
    59:40   operation 2
    61:60   view: 0 normal, 1 reversed, 2 swapped
    62      copy: OR the whole view into field bits 127:0
    63      reserved, zero

    operation bits
    6:0     source bit in the view
    14:7    destination bit in the 256-bit field register
    19:15   width: 0 no operation, 1 to 30 that many bits, 31 the ASTC
            configuration bits below the weights (extra endpoint mode bits
            above the plane 2 component selector), whose source and length
            come from mode decode; the source field is then ignored

The views of the 128-bit block are normal (bit i is block bit i), reversed
(bit i is block bit 127 - i) and swapped (each 8-byte half read as a
big-endian 64-bit word, so view bit 64h + j is bit j of that word). The field
register starts at zero with the first word of a block, and every operation
ORs its bits in, so no two operations of a program may write the same bit.
The configuration length is only known from the second word on.

The field register layout is fixed per family, and the part of the decode
after the extractor reads every field at one place. Where a family keeps a
field at one place in every mode, its program copies the block and leaves
the field where it is, and gathers the pieces that a mode stores elsewhere
into slots of their own.
"""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

WORDS = 128
WORDS_PER_PROGRAM = 4
OPERATIONS_PER_WORD = 3
RAW_BITS = 256
BLOCK_BITS = 128

VIEW_NORMAL = 0
VIEW_REVERSED = 1
VIEW_SWAPPED = 2

WIDTH_LITERAL_MAX = 30
WIDTH_CONFIG = 31

# PROGRAM NUMBERS
COPY = 0
COPY_SWAPPED = 1
ETC2_T = 2
ETC2_H = 3
ETC2_PLANAR = 4
BC6H_BASE = 5
BC7_BASE = 19
ASTC_SINGLE = 27
ASTC_MULTI = 28
PROGRAMS = 32


# FIELD REGISTER LAYOUT

# BC6H: the block copy keeps the low part of each value at the place below,
# and the bits that a mode stores elsewhere go to the high slots.
BC6H_PLACE = {
    "rw": 5, "gw": 15, "bw": 25, "rx": 35, "gx": 45, "bx": 55,
    "gy": 41, "gz": 51, "by": 61, "ry": 65, "rz": 71,
}
BC6H_SHAPE = 77
BC6H_HIGH = {
    "rw": (128, 10, 6), "gw": (134, 10, 6), "bw": (140, 10, 6),
    "gy": (146, 4, 2), "gz": (148, 4, 2), "by": (150, 4, 2), "bz": (152, 0, 6),
}

# BC6H modes in the order of the BC6H format document: mode field value,
# endpoint precision, stored bits of the other values per channel, transformed,
# and the layout from block bit 0 up. "rw0-9" is rw bits 0 to 9 in rising
# order, "rw15-10" bits 15 down to 10.
BC6H_MODES = (
    (0x00, 10, (5, 5, 5), True,
     "m0-1 gy4 by4 bz4 rw0-9 gw0-9 bw0-9 rx0-4 gz4 gy0-3 gx0-4 bz0 gz0-3 bx0-4 bz1 "
     "by0-3 ry0-4 bz2 rz0-4 bz3 d0-4"),
    (0x01, 7, (6, 6, 6), True,
     "m0-1 gy5 gz4 gz5 rw0-6 bz0 bz1 by4 gw0-6 by5 bz2 gy4 bw0-6 bz3 bz5 bz4 rx0-5 gy0-3 "
     "gx0-5 gz0-3 bx0-5 by0-3 ry0-5 rz0-5 d0-4"),
    (0x02, 11, (5, 4, 4), True,
     "m0-4 rw0-9 gw0-9 bw0-9 rx0-4 rw10 gy0-3 gx0-3 gw10 bz0 gz0-3 bx0-3 bw10 bz1 by0-3 "
     "ry0-4 bz2 rz0-4 bz3 d0-4"),
    (0x06, 11, (4, 5, 4), True,
     "m0-4 rw0-9 gw0-9 bw0-9 rx0-3 rw10 gz4 gy0-3 gx0-4 gw10 gz0-3 bx0-3 bw10 bz1 by0-3 "
     "ry0-3 bz0 bz2 rz0-3 gy4 bz3 d0-4"),
    (0x0A, 11, (4, 4, 5), True,
     "m0-4 rw0-9 gw0-9 bw0-9 rx0-3 rw10 by4 gy0-3 gx0-3 gw10 bz0 gz0-3 bx0-4 bw10 by0-3 "
     "ry0-3 bz1 bz2 rz0-3 bz4 bz3 d0-4"),
    (0x0E, 9, (5, 5, 5), True,
     "m0-4 rw0-8 by4 gw0-8 gy4 bw0-8 bz4 rx0-4 gz4 gy0-3 gx0-4 bz0 gz0-3 bx0-4 bz1 by0-3 "
     "ry0-4 bz2 rz0-4 bz3 d0-4"),
    (0x12, 8, (6, 5, 5), True,
     "m0-4 rw0-7 gz4 by4 gw0-7 bz2 gy4 bw0-7 bz3 bz4 rx0-5 gy0-3 gx0-4 bz0 gz0-3 bx0-4 "
     "bz1 by0-3 ry0-5 rz0-5 d0-4"),
    (0x16, 8, (5, 6, 5), True,
     "m0-4 rw0-7 bz0 by4 gw0-7 gy5 gy4 bw0-7 gz5 bz4 rx0-4 gz4 gy0-3 gx0-5 gz0-3 bx0-4 "
     "bz1 by0-3 ry0-4 bz2 rz0-4 bz3 d0-4"),
    (0x1A, 8, (5, 5, 6), True,
     "m0-4 rw0-7 bz1 by4 gw0-7 by5 gy4 bw0-7 bz5 bz4 rx0-4 gz4 gy0-3 gx0-4 bz0 gz0-3 "
     "bx0-5 by0-3 ry0-4 bz2 rz0-4 bz3 d0-4"),
    (0x1E, 6, (6, 6, 6), False,
     "m0-4 rw0-5 gz4 bz0 bz1 by4 gw0-5 gy5 by5 bz2 gy4 bw0-5 gz5 bz3 bz5 bz4 rx0-5 gy0-3 "
     "gx0-5 gz0-3 bx0-5 by0-3 ry0-5 rz0-5 d0-4"),
    (0x03, 10, (10, 10, 10), False,
     "m0-4 rw0-9 gw0-9 bw0-9 rx0-9 gx0-9 bx0-9"),
    (0x07, 11, (9, 9, 9), True,
     "m0-4 rw0-9 gw0-9 bw0-9 rx0-8 rw10 gx0-8 gw10 bx0-8 bw10"),
    (0x0B, 12, (8, 8, 8), True,
     "m0-4 rw0-9 gw0-9 bw0-9 rx0-7 rw11 rw10 gx0-7 gw11 gw10 bx0-7 bw11 bw10"),
    (0x0F, 16, (4, 4, 4), True,
     "m0-4 rw0-9 gw0-9 bw0-9 rx0-3 rw15-10 gx0-3 gw15-10 bx0-3 bw15-10"),
)


def bc6h_low_width(name, precision, deltas):
    """Bits of a value that the block copy holds at its BC6H_PLACE."""
    channel = "rgb".index(name[0])
    if name[1] == "w":
        return min(precision, 10)
    if name in ("rx", "gx", "bx", "ry", "rz"):
        return deltas[channel]
    if name in ("gy", "gz", "by"):
        return min(deltas[channel], 4)
    return 0


# BC7: each channel's endpoints as stored, then the index fields.
BC7_RED = 0
BC7_ALPHA = 96
BC7_PRIMARY = 128
BC7_SECONDARY = 192
BC7_PARTITION = 240
BC7_ROTATION = 246
BC7_SELECTOR = 248
BC7_PBITS = 249

# Mode: subsets, partition bits, rotation bits, selector bits, colour bits,
# alpha bits, p-bits, primary index bits, secondary index bits
BC7_MODES = (
    (3, 4, 0, 0, 4, 0, 6, 3, 0),
    (2, 6, 0, 0, 6, 0, 2, 3, 0),
    (3, 6, 0, 0, 5, 0, 0, 2, 0),
    (2, 6, 0, 0, 7, 0, 4, 2, 0),
    (1, 0, 2, 1, 5, 6, 0, 2, 3),
    (1, 0, 2, 0, 7, 8, 0, 2, 2),
    (1, 0, 0, 0, 7, 7, 2, 4, 0),
    (2, 6, 0, 0, 5, 5, 4, 2, 0),
)

# ETC2 colour word (view bits 127:64, word bit j at 64 + j) and the slots for
# the colours that T, H and planar modes split.
ETC2_WORD = 64
ETC2_SLOT = (128, 136, 144)
ETC2_SPLIT = {
    ETC2_T: ((0, "60-59 57-56"),),
    ETC2_H: ((0, "58-56 52"), (1, "51 49-47")),
    ETC2_PLANAR: ((0, "56 54-49"), (1, "48 44-43 41-39"), (2, "38-34 32")),
}

# ASTC: the reversed copy puts the weights at bit 0; colour data and the
# configuration fields go to the upper half.
ASTC_COLOUR = 128
ASTC_COLOUR_BITS = 87
ASTC_CONFIG = 216
ASTC_MODE_FIELDS = 226


# PROGRAM CONSTRUCTION

@dataclass
class Operation:
    view: int
    source: int
    destination: int
    width: int              # bits, or WIDTH_CONFIG when special
    special: bool = False

    @property
    def code(self):
        return self.width


@dataclass
class Program:
    name: str
    copy_view: int = -1
    operations: list = field(default_factory=list)
    first_word: dict = field(default_factory=dict)


def runs(moves):
    """Group (source, destination) bit moves into operations per view.

    A run of rising sources and rising destinations is one normal operation,
    and a run whose destination falls as the source rises is one operation on
    the reversed view.
    """
    moves = sorted(moves)
    groups = []
    for source, destination in moves:
        if groups:
            last = groups[-1]
            step = last["step"]
            next_source = last["source"] + last["width"]
            if source == next_source:
                rising = destination == last["destination"] + last["width"]
                falling = destination == last["destination"] - last["width"]
                if last["width"] == 1 and (rising or falling):
                    last["step"] = 1 if rising else -1
                    last["width"] += 1
                    continue
                if (step == 1 and rising) or (step == -1 and falling):
                    last["width"] += 1
                    continue
        groups.append({"source": source, "destination": destination, "width": 1, "step": 1})
    return groups


def group_operations(groups, view):
    operations = []
    for group in groups:
        if group["step"] == 1:
            operations.append(Operation(view, group["source"], group["destination"], group["width"]))
        else:
            # Reversed view: view bit 127 - s holds block bit s
            last_source = group["source"] + group["width"] - 1
            operations.append(Operation(VIEW_REVERSED, BLOCK_BITS - 1 - last_source,
                                        group["destination"] - group["width"] + 1, group["width"]))
    return operations


def split_wide(operations):
    result = []
    for operation in operations:
        if operation.special:
            result.append(operation)
            continue
        source = operation.source
        destination = operation.destination
        width = operation.width
        while width > WIDTH_LITERAL_MAX:
            result.append(Operation(operation.view, source, destination, WIDTH_LITERAL_MAX))
            source += WIDTH_LITERAL_MAX
            destination += WIDTH_LITERAL_MAX
            width -= WIDTH_LITERAL_MAX
        result.append(Operation(operation.view, source, destination, width))
    return result


def parse_bits(text):
    """'60-59 57-56' as a list of word bits, highest field bit first."""
    result = []
    for token in text.split():
        if "-" in token:
            high, low = (int(value) for value in token.split("-"))
            result.extend(range(high, low - 1, -1))
        else:
            result.append(int(token))
    return result


def bc6h_moves(layout, precision, deltas):
    """Bit moves of the values that a BC6H mode stores away from BC6H_PLACE."""
    moves = []
    position = 0
    for token in layout.split():
        name = token[:2] if token[0] in "rgb" else token[0]
        span = token[len(name):]
        if "-" in span:
            first, last = (int(value) for value in span.split("-"))
        else:
            first = last = int(span)
        step = 1 if last >= first else -1
        for bit in range(first, last + step, step):
            if name not in ("m", "d"):
                low = bc6h_low_width(name, precision, deltas)
                in_place = name in BC6H_PLACE and bit < low and position == BC6H_PLACE[name] + bit
                if not in_place:
                    slot, slot_low, slot_width = BC6H_HIGH[name]
                    if not slot_low <= bit < slot_low + slot_width:
                        raise ValueError(f"BC6H {token}: bit {bit} has no place")
                    moves.append((position, slot + bit - slot_low))
            position += 1
    return moves


def bc7_layout(mode):
    """Contiguous fields of a BC7 mode as (source, width, destination)."""
    subsets, partition, rotation, selector, colour, alpha, pbits, primary, secondary = BC7_MODES[mode]
    endpoints = 2 * subsets
    fields = []
    position = mode + 1
    if partition:
        fields.append((position, partition, BC7_PARTITION))
        position += partition
    if rotation + selector:
        fields.append((position, rotation + selector, BC7_ROTATION))
        position += rotation + selector
    for channel in range(3):
        fields.append((position, colour * endpoints, BC7_RED + 32 * channel))
        position += colour * endpoints
    if alpha:
        fields.append((position, alpha * endpoints, BC7_ALPHA))
        position += alpha * endpoints
    if pbits:
        fields.append((position, pbits, BC7_PBITS))
        position += pbits
    anchors = subsets
    primary_width = 16 * primary - anchors
    fields.append((position, primary_width, BC7_PRIMARY))
    position += primary_width
    if secondary:
        fields.append((position, 16 * secondary - 1, BC7_SECONDARY))
        position += 16 * secondary - 1
    if position != BLOCK_BITS:
        raise ValueError(f"BC7 mode {mode} covers {position} bits")
    return fields


def build_programs():
    programs = [Program(f"empty{number}") for number in range(PROGRAMS)]
    programs[COPY] = Program("copy", copy_view=VIEW_NORMAL)
    programs[COPY_SWAPPED] = Program("copy swapped", copy_view=VIEW_SWAPPED)

    for number, splits in ETC2_SPLIT.items():
        moves = []
        for slot, text in splits:
            word_bits = parse_bits(text)
            for rank, word_bit in enumerate(word_bits):
                moves.append((ETC2_WORD + word_bit, ETC2_SLOT[slot] + len(word_bits) - 1 - rank))
        operations = group_operations(runs(moves), VIEW_SWAPPED)
        name = {ETC2_T: "etc2 t", ETC2_H: "etc2 h", ETC2_PLANAR: "etc2 planar"}[number]
        programs[number] = Program(name, copy_view=VIEW_SWAPPED, operations=operations)

    for index, (_, precision, deltas, _, layout) in enumerate(BC6H_MODES):
        operations = group_operations(runs(bc6h_moves(layout, precision, deltas)), VIEW_NORMAL)
        programs[BC6H_BASE + index] = Program(f"bc6h mode {index}", copy_view=VIEW_NORMAL,
                                              operations=operations)

    for mode in range(8):
        fields = bc7_layout(mode)
        operations = [Operation(VIEW_NORMAL, source, destination, width)
                      for source, width, destination in fields]
        programs[BC7_BASE + mode] = Program(f"bc7 mode {mode}", operations=operations)

    for number, start, mode_width in ((ASTC_SINGLE, 17, 4), (ASTC_MULTI, 29, 16)):
        programs[number] = Program(
            "astc single" if number == ASTC_SINGLE else "astc multi",
            copy_view=VIEW_REVERSED,
            operations=[
                Operation(VIEW_NORMAL, 0, ASTC_CONFIG, WIDTH_CONFIG, True),
                Operation(VIEW_NORMAL, 13, ASTC_MODE_FIELDS, mode_width),
                Operation(VIEW_NORMAL, start, ASTC_COLOUR, ASTC_COLOUR_BITS),
            ])
    return programs


def pack_words(program):
    """Four words: operations grouped by view, three to a word, in program order.

    The configuration length is known from the second word on, so no word
    with a WIDTH_CONFIG operation may come first.
    """
    words = []
    if program.copy_view >= 0:
        words.append({"view": program.copy_view, "copy": True, "operations": []})
    for operation in split_wide(program.operations):
        allowed = [index for index, word in enumerate(words)
                   if word["view"] == operation.view and len(word["operations"]) < OPERATIONS_PER_WORD
                   and (index > 0 or not operation.special)]
        if not allowed:
            if not words and operation.special:
                words.append({"view": VIEW_NORMAL, "copy": False, "operations": []})
            words.append({"view": operation.view, "copy": False, "operations": []})
            allowed = [len(words) - 1]
        words[allowed[0]]["operations"].append(operation)
    if len(words) > WORDS_PER_PROGRAM:
        raise ValueError(f"{program.name}: {len(words)} words")
    while len(words) < WORDS_PER_PROGRAM:
        words.append({"view": VIEW_NORMAL, "copy": False, "operations": []})
    return words


def encode_word(word):
    value = word["view"] << 60 | int(word["copy"]) << 62
    for slot, operation in enumerate(word["operations"]):
        encoded = operation.source | operation.destination << 7 | operation.code << 15
        value |= encoded << (20 * slot)
    return value


def build_image():
    image = []
    for program in build_programs():
        image.extend(encode_word(word) for word in pack_words(program))
    if len(image) != WORDS:
        raise ValueError(f"{len(image)} words")
    return image


# EXTRACTOR MODEL

def view_of(block, view):
    if view == VIEW_NORMAL:
        return block
    if view == VIEW_REVERSED:
        return int(f"{block:0128b}"[::-1], 2)
    if view == VIEW_SWAPPED:
        low = int.from_bytes((block & (1 << 64) - 1).to_bytes(8, "little"), "big")
        high = int.from_bytes((block >> 64).to_bytes(8, "little"), "big")
        return high << 64 | low
    return 0


@dataclass
class Lengths:
    """Mode decode outputs for the ASTC configuration operation."""
    config_source: int = 0
    config: int = 0


def decode_operation(encoded, lengths):
    source = encoded & 0x7F
    destination = encoded >> 7 & 0xFF
    width = encoded >> 15 & 0x1F
    if width == WIDTH_CONFIG:
        source = lengths.config_source
        width = lengths.config
    return source, destination, width


def extract(image, program, block, lengths=None, words=WORDS_PER_PROGRAM):
    """The field register after the first `words` words of `program` on `block`."""
    lengths = lengths or Lengths()
    raw = 0
    for index in range(words):
        word = image[WORDS_PER_PROGRAM * program + index]
        view = view_of(block, word >> 60 & 3)
        if word >> 62 & 1:
            raw |= view
        for slot in range(OPERATIONS_PER_WORD):
            source, destination, width = decode_operation(word >> (20 * slot) & 0xFFFFF, lengths)
            if width:
                field_bits = (view >> source) & ((1 << width) - 1)
                raw |= field_bits << destination
    return raw & ((1 << RAW_BITS) - 1)


# SELF-CHECK

def check_writes(image):
    """No bit written twice and nothing outside the register, for the longest lengths."""
    lengths = Lengths(config_source=22, config=10)
    for program in range(PROGRAMS):
        written = 0
        for index in range(WORDS_PER_PROGRAM):
            word = image[WORDS_PER_PROGRAM * program + index]
            if word >> 63 & 1:
                raise ValueError(f"program {program}: reserved bit set")
            if word >> 62 & 1:
                written |= (1 << BLOCK_BITS) - 1
            for slot in range(OPERATIONS_PER_WORD):
                source, destination, width = decode_operation(word >> (20 * slot) & 0xFFFFF, lengths)
                mask = ((1 << width) - 1) << destination
                if width and source + width > BLOCK_BITS:
                    raise ValueError(f"program {program}: source beyond the block")
                if mask >> RAW_BITS:
                    raise ValueError(f"program {program}: destination beyond the register")
                if written & mask:
                    raise ValueError(f"program {program}: bit written twice")
                written |= mask


def check_bc6h(image, trials):
    """Every BC6H value bit lands where the layout puts it."""
    generator = random.Random(1)
    for index, (_, precision, deltas, _, layout) in enumerate(BC6H_MODES):
        for _ in range(trials):
            block = generator.getrandbits(BLOCK_BITS)
            raw = extract(image, BC6H_BASE + index, block)
            values = {}
            position = 0
            for token in layout.split():
                name = token[:2] if token[0] in "rgb" else token[0]
                span = token[len(name):]
                first, last = (int(v) for v in span.split("-")) if "-" in span else (int(span),) * 2
                step = 1 if last >= first else -1
                for bit in range(first, last + step, step):
                    values[name] = values.get(name, 0) | (block >> position & 1) << bit
                    position += 1
            names = ("rw", "gw", "bw", "rx", "gx", "bx", "ry", "rz", "gy", "gz", "by", "bz")
            for name in names[:6] if "d0-4" not in layout else names:
                low = bc6h_low_width(name, precision, deltas)
                value = raw >> BC6H_PLACE.get(name, 0) & ((1 << low) - 1)
                if name in BC6H_HIGH:
                    slot, slot_low, slot_width = BC6H_HIGH[name]
                    value |= (raw >> slot & ((1 << slot_width) - 1)) << slot_low
                if value != values.get(name, 0):
                    raise ValueError(f"BC6H mode {index} {name}: {value:#x} != {values.get(name, 0):#x}")


def check_bc7(image, trials):
    generator = random.Random(2)
    for mode in range(8):
        for _ in range(trials):
            block = generator.getrandbits(BLOCK_BITS)
            raw = extract(image, BC7_BASE + mode, block)
            for source, width, destination in bc7_layout(mode):
                if raw >> destination & ((1 << width) - 1) != block >> source & ((1 << width) - 1):
                    raise ValueError(f"BC7 mode {mode} field at {source}")


def check_etc2(image, trials):
    generator = random.Random(3)
    for number, splits in ETC2_SPLIT.items():
        for _ in range(trials):
            block = generator.getrandbits(BLOCK_BITS)
            raw = extract(image, number, block)
            word = view_of(block, VIEW_SWAPPED) >> ETC2_WORD
            if raw & ((1 << BLOCK_BITS) - 1) != view_of(block, VIEW_SWAPPED):
                raise ValueError(f"ETC2 program {number}: copy")
            for slot, text in splits:
                expected = 0
                for word_bit in parse_bits(text):
                    expected = expected << 1 | (word >> word_bit & 1)
                width = len(parse_bits(text))
                if raw >> ETC2_SLOT[slot] & ((1 << width) - 1) != expected:
                    raise ValueError(f"ETC2 program {number}: slot {slot}")


def check_astc(image, trials):
    generator = random.Random(4)
    for program, start, mode_width in ((ASTC_SINGLE, 17, 4), (ASTC_MULTI, 29, 16)):
        for _ in range(trials):
            block = generator.getrandbits(BLOCK_BITS)
            weights = generator.randint(24, 96)
            config = generator.randint(0, 10)
            lengths = Lengths(BLOCK_BITS - weights - config, config)
            raw = extract(image, program, block, lengths)
            reversed_block = view_of(block, VIEW_REVERSED)
            checks = (
                (0, BLOCK_BITS, reversed_block),
                (ASTC_COLOUR, ASTC_COLOUR_BITS, block >> start),
                (ASTC_CONFIG, config, block >> (BLOCK_BITS - weights - config)),
                (ASTC_MODE_FIELDS, mode_width, block >> 13),
            )
            for destination, width, expected in checks:
                if raw >> destination & ((1 << width) - 1) != expected & ((1 << width) - 1):
                    raise ValueError(f"ASTC program {program}: field at {destination}")


def check_early(image, trials):
    """Fields that the extractor reads before the last word are written in time.

    The extractor reads the BC6H shape and the BC7 partition in cycle 6, when
    word 0 has landed, and the ASTC mode fields and configuration bits in
    cycle 5, when words 0 and 1 have.
    """
    generator = random.Random(5)
    for _ in range(trials):
        block = generator.getrandbits(BLOCK_BITS)
        for index in range(10):
            raw = extract(image, BC6H_BASE + index, block, words=1)
            if raw >> BC6H_SHAPE & 0x1F != block >> BC6H_SHAPE & 0x1F:
                raise ValueError(f"BC6H mode {index}: shape not written by word 0")
        for mode in range(8):
            for source, width, destination in bc7_layout(mode):
                if destination != BC7_PARTITION:
                    continue
                raw = extract(image, BC7_BASE + mode, block, words=1)
                if raw >> destination & ((1 << width) - 1) != block >> source & ((1 << width) - 1):
                    raise ValueError(f"BC7 mode {mode}: partition not written by word 0")
        for program, mode_width in ((ASTC_SINGLE, 4), (ASTC_MULTI, 16)):
            weights = generator.randint(24, 96)
            config = generator.randint(0, 10)
            lengths = Lengths(BLOCK_BITS - weights - config, config)
            raw = extract(image, program, block, lengths, words=2)
            if raw >> ASTC_MODE_FIELDS & ((1 << mode_width) - 1) != block >> 13 & ((1 << mode_width) - 1):
                raise ValueError(f"ASTC program {program}: mode fields not written by word 1")
            expected = block >> (BLOCK_BITS - weights - config) & ((1 << config) - 1)
            if raw >> ASTC_CONFIG & ((1 << config) - 1) != expected:
                raise ValueError(f"ASTC program {program}: configuration not written by word 1")


def self_check(image, trials=64):
    check_writes(image)
    check_bc6h(image, trials)
    check_bc7(image, trials)
    check_etc2(image, trials)
    check_astc(image, trials)
    check_early(image, trials)


def write_hex(image, path):
    lines = ["// generated by model/txd_model/microcode.py"]
    lines.extend(f"{word:016x}" for word in image)
    Path(path).write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    default = Path(__file__).resolve().parents[2] / "tests" / "cases" / "ucode.hex"
    parser.add_argument("--output", default=str(default))
    parser.add_argument("--list", action="store_true", help="print the words of every program")
    arguments = parser.parse_args(argv)

    image = build_image()
    self_check(image)
    write_hex(image, arguments.output)
    if arguments.list:
        programs = build_programs()
        for number, program in enumerate(programs):
            words = image[WORDS_PER_PROGRAM * number:WORDS_PER_PROGRAM * (number + 1)]
            print(f"{number:2d} {program.name:16s} " + " ".join(f"{word:016x}" for word in words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
