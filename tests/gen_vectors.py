#!/usr/bin/env python3
import argparse
import dataclasses
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from txd_model import astc as astc_model, bc6h, decode, formats  # noqa: E402
from txd_model.cache import HIT, MISS, Cache  # noqa: E402

# RECORD LAYOUT
# One 352-bit record per line, from the top: stream 8, op 8, flags 8, arg 32,
# format 8, quad 4, tile 4, block 24, data 256.
FILTER = 0
CONTROL = 1
MEMORY = 2

# FILTER STREAM OPS
END = 0x00
REQUEST = 0x01       # arg: flt_req_ready checks after the request transfer, then after the response
GAP = 0x02
DRAIN = 0x03
CHECK_MISSES = 0x04
SIGNAL = 0x05
WAIT = 0x06
VERSION = 0x07
STALE_RETURN = 0x08
L1_MODE = 0x09
RSP_MODE = 0x0A
PAUSE_RSP = 0x0B
L1_HOLD = 0x0C
STALE_WAIT = 0x0D
HELD_MISS = 0x0E
CHECK_HELD = 0x0F
THROTTLE_WATCH = 0x10
RETURN_MARK = 0x11
CHECK_RETURNS = 0x12
RSP_TAKE = 0x13       # take a number of responses, then hold flt_rsp_ready low until RSP_MODE

# CONTROL STREAM OPS
UCODE_LOAD = 0x21
UCODE_VERIFY = 0x22
CONTROL_WRITE = 0x23
STATUS_EXPECT = 0x24
STATUS_WAIT = 0x25
CORE_RESET = 0x26
ARM_RING_RESET = 0x27
ARM_CORE_RESET = 0x28
RAW_PACKET = 0x29
UCODE_READ = 0x2A
UCODE_WRITE = 0x2B
WAIT_RING = 0x2C
RELOAD_IF_REFUSED = 0x2D
NO_ACCEPT_END = 0x2E
WAIT_CORE = 0x2F
NO_ACCEPT_BEGIN = 0x30

MEMORY_WORD = 0x40

# REQUEST FLAGS
CERTAIN_HIT = 0x01
TILE_STREAM = 0x02
HIT_STREAM = 0x04
PAUSE_STREAM = 0x08
LATENCY_PROBE = 0x10
MEASURED = 0x20     # ignored by the testbench, read by the monitor in tests/measure

# CONTROL FLAGS
BROADCAST = 0x01
COMPLEMENT = 0x02    # the inverted microcode image
EITHER_IMAGE = 0x04  # image or inverted image
SIGNAL_AT_END = 0x08
NONBLOCKING = 0x10
STALE_AFTER = 0x20
REFUSED = 0x40
CLOSED_AFTER = 0x80  # request port must stay closed until NO_ACCEPT_END
FROM_IMAGE = 0x02    # UCODE_READ and UCODE_WRITE: the image word
FOLLOWED = 0x10      # STATUS_EXPECT and UCODE_READ: the next packet leaves directly after the reply
INVALIDATES = 0x04   # CONTROL_WRITE: the write asks for an invalidate
HEADLESS = 0x20      # RAW_PACKET: data flits with no head flit before them

# RING
OP_UCODE_WRITE = 1
OP_UCODE_READ = 2
OP_CONTROL_WRITE = 3
OP_STATUS_READ = 4
OP_REPLY = 5

# CONTROL AND STATUS REGISTER BITS
CONTROL_ENABLE = 0x1
CONTROL_INVALIDATE = 0x2
CONTROL_CLEAR_REFUSED = 0x4
STATUS_ENABLE = 0x01
STATUS_INVALIDATE_PENDING = 0x02
STATUS_DISABLE_PENDING = 0x04
STATUS_IDLE = 0x08
STATUS_REFUSED = 0x10
STATUS_CORE_RESET = 0x20
STATUS_FIFO_FULL = 0x40
STATUS_UCODE_PENDING = 0x80
STATUS_AFTER_RESET = STATUS_IDLE

UCODE_WORDS = 128
QUADS_OF_TILE = (0x0, 0x2, 0x8, 0xA)
UNSUPPORTED = [17, 20, 24, 31, 46, 47, 62, 63]


def header(opcode, hop=0, broadcast=False, address=0):
    return hop << 28 | int(broadcast) << 27 | opcode << 24 | address


def record(stream, op, flags=0, arg=0, code=0, quad=0, tile=0, block=0, data=0):
    value = (stream << 344 | op << 336 | flags << 328 | arg << 296 | code << 288
             | quad << 284 | tile << 280 | block << 256 | data)
    return f"{value:088x}"


def pack(texels):
    return sum(texel << 64 * index for index, texel in enumerate(texels))


def word_range(first, last):
    return first | last << 8


# BC BLOCKS

def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def bc1_block(rng, order=None):
    block = bytearray(random_bytes(rng, 8))
    first = int.from_bytes(block[0:2], "little")
    second = int.from_bytes(block[2:4], "little")
    if order == "four" and first <= second:
        first, second = max(first, second) | 1, min(first, second) & ~1
    elif order == "three" and first > second:
        first, second = second, first
    elif order == "equal":
        second = first
    block[0:2] = first.to_bytes(2, "little")
    block[2:4] = second.to_bytes(2, "little")
    return bytes(block)


def bc4_block(rng, first=None, second=None, indices=None):
    block = bytearray(random_bytes(rng, 8))
    if first is not None:
        block[0] = first
    if second is not None:
        block[1] = second
    if indices is not None:
        block[2:8] = indices.to_bytes(6, "little")
    return bytes(block)


def bc6h_block(rng, mode):
    value = rng.getrandbits(128)
    mask = 0x3 if mode < 2 else 0x1F
    return (value & ~mask | mode).to_bytes(16, "little")


def bc6h_same_endpoints(rng, first, delta):
    """Mode 0x0F block, whose 16-bit endpoints pass unquantization unchanged, with
    endpoint A at `first` and B at first + delta in every channel."""
    fields = {"m": 0x0F}
    for channel in "rgb":
        fields[channel + "0"] = first & 0xFFFF
        fields[channel + "1"] = delta & 0xF
    value = rng.getrandbits(63) << 65
    for position, (name, bit) in enumerate(bc6h.LAYOUTS[0x0F]):
        value |= (fields.get(name, 0) >> bit & 1) << position
    return value.to_bytes(16, "little")


BC6H_MODES = [0x00, 0x01, 0x02, 0x06, 0x0A, 0x0E, 0x12, 0x16, 0x1A, 0x1E, 0x03, 0x07, 0x0B, 0x0F]
BC6H_RESERVED = [0x13, 0x17, 0x1B, 0x1F]


def bc7_block(rng, mode):
    block = bytearray(random_bytes(rng, 16))
    if mode == 8:
        block[0] = 0
    else:
        block[0] = (block[0] | 1 << mode) & ~((1 << mode) - 1) & 0xFF
    return bytes(block)


def bc_blocks(rng, code):
    """Directed and random blocks of one BC format, with a label each."""
    blocks = []
    if code == formats.BC1:
        for order in ("four", "three", "equal", "four", "three"):
            blocks.append((order, bc1_block(rng, order)))
    elif code in (formats.BC2, formats.BC3):
        for order in ("four", "three"):
            colour = bc1_block(rng, order)
            if code == formats.BC3:
                blocks.append((order, bc4_block(rng, 200, 20) + colour))
                blocks.append((order, bc4_block(rng, 20, 200) + colour))
            else:
                blocks.append((order, random_bytes(rng, 8) + colour))
    elif code in (formats.BC4_UNORM, formats.BC4_SNORM):
        blocks += [("eight", bc4_block(rng, 0xC0, 0x10)), ("six", bc4_block(rng, 0x10, 0xC0)),
                   ("equal", bc4_block(rng, 0x7F, 0x7F))]
        if code == formats.BC4_SNORM:
            blocks += [("minus one", bc4_block(rng, 0x80, 0x80)),
                       ("minus one", bc4_block(rng, 0x81, 0x80, 0)),
                       ("minus one", bc4_block(rng, 0x7F, 0x80, 0x249249249249))]
    elif code in (formats.BC5_UNORM, formats.BC5_SNORM):
        blocks += [("eight", bc4_block(rng, 0xC0, 0x10) + bc4_block(rng, 0x10, 0xC0))]
        if code == formats.BC5_SNORM:
            blocks += [("minus one", bc4_block(rng, 0x80, 0x80) + bc4_block(rng, 0x81, 0x81, 0)),
                       ("minus one", bc4_block(rng, 0x80, 0x7F, 0x249249249249) + bc4_block(rng, 0x80, 0x80))]
    elif code in (formats.BC6H_UF16, formats.BC6H_SF16):
        for mode in BC6H_MODES:
            blocks += [(f"mode {mode:#04x}", bc6h_block(rng, mode)) for _ in range(2)]
        blocks += [(f"reserved {mode:#04x}", bc6h_block(rng, mode)) for mode in BC6H_RESERVED]
        if code == formats.BC6H_SF16:
            # -1 and values between -2 and -1 scale to a magnitude of zero, which must give +0
            blocks += [("minus zero", bc6h_same_endpoints(rng, -1, 0)),
                       ("minus zero", bc6h_same_endpoints(rng, -2, 1))]
    elif code == formats.BC7:
        for mode in range(8):
            blocks += [(f"mode {mode}", bc7_block(rng, mode)) for _ in range(3)]
        blocks += [("reserved", bc7_block(rng, 8))]
    size = 8 if code in formats.HALF_FORMATS else 16
    blocks += [("random", random_bytes(rng, size)) for _ in range(4)]
    return blocks


# ETC2 AND EAC BLOCKS
# Bit numbers are those of the big-endian 64-bit word.

def etc2_colour(rng, kind, opaque=None):
    value = rng.getrandbits(64)
    if kind == "individual":
        value &= ~(1 << 33)
    elif kind != "random":
        value |= 1 << 33
        overflow = {"differential": (), "t": ("red",), "h": ("green",), "planar": ("blue",)}[kind]
        for name, position in (("red", 59), ("green", 51), ("blue", 43)):
            while True:
                base = rng.randrange(32)
                delta = rng.randrange(8)
                total = base + (delta - 8 if delta > 3 else delta)
                inside = 0 <= total <= 31
                if name in overflow and not inside:
                    break
                if name not in overflow and inside:
                    break
            value = value & ~(0xFF << position - 3) | (base << 3 | delta) << position - 3
            if name in overflow:
                break
    if opaque is not None:
        value = value & ~(1 << 33) | int(opaque) << 33
    return value.to_bytes(8, "big")


def eac_block(rng, base=None, multiplier=None, table=None, indices=None):
    value = rng.getrandbits(64)
    if base is not None:
        value = value & ~(0xFF << 56) | base << 56
    if multiplier is not None:
        value = value & ~(0xF << 52) | multiplier << 52
    if table is not None:
        value = value & ~(0xF << 48) | table << 48
    if indices is not None:
        value = value & ~((1 << 48) - 1) | indices
    return value.to_bytes(8, "big")


ALL_INDICES_3 = int("011" * 16, 2)
ETC2_KINDS = ("individual", "differential", "t", "h", "planar")


def etc_blocks(rng, code):
    blocks = []
    if code == formats.ETC2_RGB8:
        for kind in ETC2_KINDS:
            blocks += [(kind, etc2_colour(rng, kind)) for _ in range(2)]
    elif code == formats.ETC2_RGB8A1:
        for kind in ETC2_KINDS[1:]:
            blocks += [(f"{kind} opaque", etc2_colour(rng, kind, True)),
                       (f"{kind} punch-through", etc2_colour(rng, kind, False))]
    elif code == formats.ETC2_RGBA8:
        for kind in ETC2_KINDS:
            blocks.append((kind, eac_block(rng) + etc2_colour(rng, kind)))
        blocks.append(("alpha multiplier zero", eac_block(rng, multiplier=0) + etc2_colour(rng, "random")))
    elif code in (formats.EAC_R11_UNORM, formats.EAC_R11_SNORM):
        blocks += [("multiplier zero", eac_block(rng, multiplier=0)),
                   ("low base", eac_block(rng, base=0, multiplier=15, table=0, indices=ALL_INDICES_3)),
                   ("high base", eac_block(rng, base=0xFF, multiplier=15, table=0))]
        if code == formats.EAC_R11_SNORM:
            blocks += [("minus one", eac_block(rng, base=0x80, multiplier=15, table=0, indices=ALL_INDICES_3)),
                       ("minus one", eac_block(rng, base=0x81, multiplier=15, table=0, indices=ALL_INDICES_3))]
    elif code in (formats.EAC_RG11_UNORM, formats.EAC_RG11_SNORM):
        blocks.append(("multiplier zero", eac_block(rng, multiplier=0) + eac_block(rng, multiplier=0)))
        if code == formats.EAC_RG11_SNORM:
            blocks.append(("minus one",
                           eac_block(rng, base=0x80, multiplier=15, table=0, indices=ALL_INDICES_3)
                           + eac_block(rng, base=0x81, multiplier=15, table=0, indices=ALL_INDICES_3)))
    size = 8 if code in formats.HALF_FORMATS else 16
    blocks += [("random", random_bytes(rng, size)) for _ in range(4)]
    return blocks


# ASTC BLOCKS
# Block mode, weight grid and integer sequence sizes as in the Khronos Data
# Format Specification, section ASTC (block mode, integer sequence encoding,
# colour endpoint mode).

WEIGHT_LEVELS = [2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32]
COLOUR_LEVELS = WEIGHT_LEVELS + [40, 48, 64, 80, 96, 128, 160, 192, 256]
ENCODING = {2: (0, 1), 3: (1, 0), 4: (0, 2), 5: (2, 0), 6: (1, 1), 8: (0, 3), 10: (2, 1),
            12: (1, 2), 16: (0, 4), 20: (2, 2), 24: (1, 3), 32: (0, 5), 40: (2, 3),
            48: (1, 4), 64: (0, 6), 80: (2, 4), 96: (1, 5), 128: (0, 7), 160: (2, 5),
            192: (1, 6), 256: (0, 8)}
LDR_ENDPOINT_MODES = [0, 1, 4, 5, 6, 8, 9, 10, 12, 13]


def sequence_bits(count, levels):
    kind, bits = ENCODING[levels]
    total = count * bits
    if kind == 1:
        total += (8 * count + 4) // 5
    elif kind == 2:
        total += (7 * count + 2) // 3
    return total


def astc_grid(mode):
    """Weight grid of a block mode as (width, height, dual plane, levels), or None if reserved."""
    if mode & 0x1FF == 0x1FC:
        return None
    precision = mode >> 4 & 1
    high = mode >> 9 & 1
    dual = mode >> 10 & 1
    a = mode >> 5 & 3
    if mode & 3:
        precision |= (mode & 3) << 1
        b = mode >> 7 & 3
        layout = mode >> 2 & 3
        if layout == 0:
            width, height = b + 4, a + 2
        elif layout == 1:
            width, height = b + 8, a + 2
        elif layout == 2:
            width, height = a + 2, b + 8
        elif mode & 0x100:
            width, height = (b & 1) + 2, a + 2
        else:
            width, height = a + 2, (b & 1) + 6
    else:
        precision |= (mode >> 2 & 3) << 1
        if mode >> 2 & 3 == 0:
            return None
        b = mode >> 9 & 3
        layout = mode >> 7 & 3
        if layout == 0:
            width, height = 12, a + 2
        elif layout == 1:
            width, height = a + 2, 12
        elif layout == 2:
            width, height = a + 6, b + 6
            dual = 0
            high = 0
        elif a == 0:
            width, height = 6, 10
        elif a == 1:
            width, height = 10, 6
        else:
            return None
    return width, height, bool(dual), WEIGHT_LEVELS[precision - 2 + 6 * high]


def astc_modes(width, height, dual):
    modes = []
    for mode in range(2048):
        grid = astc_grid(mode)
        if grid is None or grid[2] != dual or grid[0] > width or grid[1] > height:
            continue
        count = grid[0] * grid[1] * (2 if dual else 1)
        bits = sequence_bits(count, grid[3])
        if count <= 64 and 24 <= bits <= 96:
            modes.append((mode, bits))
    return modes


def colour_levels(values, bits):
    fitting = [levels for levels in COLOUR_LEVELS if sequence_bits(values, levels) <= bits]
    return fitting[-1] if fitting else 0


def astc_block(rng, width, height, partitions, dual, endpoint_mode=None):
    modes = astc_modes(width, height, dual)
    for _ in range(200):
        mode, weight_bits = rng.choice(modes)
        endpoint = rng.choice(LDR_ENDPOINT_MODES) if endpoint_mode is None else endpoint_mode
        values = partitions * 2 * (endpoint // 4 + 1)
        used = (17 if partitions == 1 else 29) + weight_bits + (2 if dual else 0)
        if values > 18 or colour_levels(values, 128 - used) < 6:
            continue
        value = rng.getrandbits(128) & ~0x1FFF | mode | (partitions - 1) << 11
        if partitions == 1:
            value = value & ~(0xF << 13) | endpoint << 13
        else:
            value = value & ~(0x3F << 23) | endpoint << 25
        return value.to_bytes(16, "little")
    raise ValueError(f"no {partitions}-partition block fits {width}x{height}")


def astc_void_extent(rng, coordinates="none", high=False):
    value = 0x1FC | int(high) << 9 | 3 << 10
    if coordinates == "none":
        value |= ((1 << 52) - 1) << 12
    else:
        low_s, low_t = rng.randrange(4096), rng.randrange(4096)
        high_s, high_t = rng.randrange(low_s + 1, 8192), rng.randrange(low_t + 1, 8192)
        if coordinates == "reversed":
            low_s, high_s = high_s, low_s
        value |= low_s << 12 | high_s << 25 | low_t << 38 | high_t << 51
    value |= rng.getrandbits(64) << 64
    return value.to_bytes(16, "little")


def astc_error_block(rng, width, height, kind):
    value = rng.getrandbits(128)
    if kind == "reserved mode":
        value &= ~0x7FF
    elif kind == "grid too large":
        modes = [mode for mode in range(2048)
                 if astc_grid(mode) and not astc_grid(mode)[2]
                 and (astc_grid(mode)[0] > width or astc_grid(mode)[1] > height)]
        # no grid is larger than 12x12, so that footprint takes a reserved mode
        value = value & ~0x1FFF | (rng.choice(modes) if modes else 0)
    elif kind == "dual plane four partitions":
        mode = rng.choice(astc_modes(min(width, 6), min(height, 6), True))[0]
        value = value & ~0x1FFF | mode | 3 << 11
    elif kind == "too many values":
        mode = rng.choice(astc_modes(width, height, False))[0]
        value = value & ~0x1FFF & ~(0x3F << 23) | mode | 3 << 11 | 12 << 25
    elif kind == "hdr endpoints":
        mode = rng.choice(astc_modes(width, height, False))[0]
        value = value & ~0x1FFFF | mode | 15 << 13
    return value.to_bytes(16, "little")


# COLOUR VALUES AT EVERY COLOUR RANGE
# The colour range follows from the number of colour values and the bits left
# below the weights (Khronos Data Format Specification, ASTC, colour endpoint
# unquantization), so a 4x4 block mode and an endpoint mode shared by every
# partition select each range in turn.

def colour_range_configs(levels, most_values=False):
    configs = []
    for dual in (False, True):
        for mode, weight_bits in astc_modes(4, 4, dual):
            for partitions in range(1, 4 if dual else 5):
                for endpoint in LDR_ENDPOINT_MODES:
                    values = partitions * 2 * (endpoint // 4 + 1)
                    used = (17 if partitions == 1 else 29) + weight_bits + (2 if dual else 0)
                    if values <= 18 and colour_levels(values, 128 - used) == levels:
                        configs.append((mode, partitions, endpoint, values))
    if most_values:
        most = max(config[3] for config in configs)
        configs = [config for config in configs if config[3] == most]
    return configs


def misread_colour(coded, levels):
    """A colour value read with the range `levels` in place of its own: the binary
    part and a 3-bit digit field above it."""
    kind, width = ENCODING[levels]
    field = width + (3 if kind else 0)
    return astc_model.unquantize_colour(coded & ((1 << field) - 1), levels) & 0xFF


def texels_with_value(decoded, index, value):
    """Texels of a decoded 4x4 block with one colour value replaced."""
    values = list(decoded.colour_values)
    values[index] = value
    endpoints = []
    position = 0
    for endpoint_mode in decoded.config.endpoint_modes:
        count = 2 * (endpoint_mode // 4 + 1)
        endpoints.append(astc_model.decode_endpoints(endpoint_mode, values[position:position + count]))
        position += count
    changed = dataclasses.replace(decoded, endpoints=endpoints)
    return [astc_model.pack_rgba8(astc_model.texel(changed, x, y)) for y in range(4) for x in range(4)]


def astc_colour_range_block(rng, levels, code, last=False):
    """A 4x4 block at one colour range whose texels change when its first colour
    value, or with last its last one, is read at any other range or as zero. The
    last value is taken from a block with as many values as the range allows."""
    configs = colour_range_configs(levels, last)
    for _ in range(500):
        mode, partitions, endpoint, values = rng.choice(configs)
        value = rng.getrandbits(128) & ~0x1FFF | mode | (partitions - 1) << 11
        if partitions == 1:
            value = value & ~(0xF << 13) | endpoint << 13
        else:
            value = value & ~(0x3F << 23) | endpoint << 25
        data = value.to_bytes(16, "little")
        decoded = astc_model.decode_block(data, 4, 4, formats.astc_is_srgb(code))
        config = decoded.config
        assert not decoded.error and config.colour_levels == levels

        index = values - 1 if last else 0
        stream = astc_model.bits(value, config.colour_start, config.colour_bits)
        coded = astc_model.ise_decode(stream, levels, values)[index]
        texels = decode.decode_tile(data, code, 0)
        assert texels_with_value(decoded, index, decoded.colour_values[index]) == texels
        others = {misread_colour(coded, other) for other in COLOUR_LEVELS[4:] if other != levels} | {0}
        if all(texels_with_value(decoded, index, other) != texels for other in others):
            return data
    raise ValueError(f"no block shows colour value {index} at {levels} levels")


# GRIDS OF MORE THAN 32 WEIGHTS
# Only the ranges up to 6 levels fit more than 32 weights in 96 bits. Each grid
# is decoded over its whole footprint, so that every weight reaches a texel.

MANY_WEIGHTS = [
    # footprint, grid, dual plane, levels, partitions
    ((6, 6), (6, 6), False, 4, 1),
    ((8, 5), (8, 5), False, 4, 2),
    ((8, 6), (8, 6), False, 4, 1),
    ((6, 5), (6, 4), True, 4, 1),
    ((12, 10), (11, 4), False, 4, 1),
    ((8, 8), (8, 8), False, 2, 2),
    ((8, 5), (8, 4), True, 2, 1),
    ((10, 6), (10, 6), False, 3, 1),
    ((6, 5), (6, 5), True, 3, 1),
    ((8, 8), (6, 6), False, 6, 1),
    ((10, 5), (8, 5), False, 5, 1),
    ((5, 4), (5, 4), True, 5, 1),
]


def grid_mode(width, height, dual, levels):
    return next(mode for mode in range(2048) if astc_grid(mode) == (width, height, dual, levels))


def footprint_texels(decoded):
    return [astc_model.texel(decoded, s, t) for t in range(decoded.height) for s in range(decoded.width)]


def texels_with_weight(decoded, raw, index, value):
    """Footprint texels with one coded weight replaced."""
    mode = decoded.config.mode
    changed = list(raw)
    changed[index] = value
    weights = [astc_model.unquantize_weight(weight, mode.weight_levels) for weight in changed]
    planes = [weights[0::2], weights[1::2]] if mode.dual_plane else [weights]
    return footprint_texels(dataclasses.replace(decoded, planes=planes))


def astc_many_weights_block(rng, code, grid, dual, levels, partitions):
    """A block whose weights from index 32 up each change the texels when read
    as zero, or as one where the weight is zero."""
    width, height = formats.astc_footprint(code)
    mode = grid_mode(*grid, dual, levels)
    count = grid[0] * grid[1] * (2 if dual else 1)
    kind, field = ENCODING[levels]
    for _ in range(500):
        endpoint = rng.choice(LDR_ENDPOINT_MODES)
        value = rng.getrandbits(128) & ~0x1FFF | mode | (partitions - 1) << 11
        if partitions == 1:
            value = value & ~(0xF << 13) | endpoint << 13
        else:
            value = value & ~(0x3F << 23) | endpoint << 25

        # Weights from index 32 up are never zero in a plain range, so that a
        # select which drops one of them is seen. Weights fill the block from
        # bit 127 down.
        if kind == 0:
            for index in range(32, count):
                weight = rng.randrange(1, levels)
                for bit in range(field):
                    position = 127 - index * field - bit
                    value = value & ~(1 << position) | (weight >> bit & 1) << position

        data = value.to_bytes(16, "little")
        decoded = astc_model.decode_block(data, width, height, formats.astc_is_srgb(code))
        if decoded.error:
            continue
        assert decoded.config.mode.weight_count == count and decoded.config.mode.weight_levels == levels
        stream = astc_model.reverse_bits(value, 128) & ((1 << decoded.config.mode.weight_bits) - 1)
        raw = astc_model.ise_decode(stream, levels, count)
        texels = footprint_texels(decoded)
        if all(texels_with_weight(decoded, raw, index, 0 if raw[index] else 1) != texels
               for index in range(32, count)):
            return data
    raise ValueError(f"no block shows every weight of a {grid[0]}x{grid[1]} grid at {levels} levels")


ASTC_KINDS = ["one partition", "two partitions", "three partitions", "four partitions",
              "dual plane", "void extent", "void extent with coordinates"]
ASTC_ERRORS = ["reserved mode", "grid too large", "dual plane four partitions",
               "too many values", "hdr endpoints", "hdr void extent", "reversed void extent"]


PARTITIONS = {"one partition": 1, "two partitions": 2, "three partitions": 3, "four partitions": 4}


def astc_kind_block(rng, width, height, kind):
    if kind in PARTITIONS:
        return astc_block(rng, width, height, PARTITIONS[kind], False)
    if kind == "dual plane":
        return astc_block(rng, width, height, rng.choice((1, 2)), True)
    if kind == "void extent":
        return astc_void_extent(rng)
    if kind == "void extent with coordinates":
        return astc_void_extent(rng, "ordered")
    if kind == "hdr void extent":
        return astc_void_extent(rng, high=True)
    if kind == "reversed void extent":
        return astc_void_extent(rng, "reversed")
    return astc_error_block(rng, width, height, kind)


def astc_tiles(code):
    width, height = formats.astc_footprint(code)
    return [x | y << 2 for y in range((height + 3) // 4) for x in range((width + 3) // 4)]


def any_block(rng, code):
    """A block of any kind for a format, for streams that only need variety."""
    if formats.is_astc(code):
        width, height = formats.astc_footprint(code)
        return astc_kind_block(rng, width, height, rng.choice(ASTC_KINDS[:5] + ["void extent"]))
    if code <= formats.BC7:
        label, block = rng.choice(bc_blocks(rng, code))
    elif code <= formats.EAC_RG11_SNORM:
        label, block = rng.choice(etc_blocks(rng, code))
    else:
        return random_bytes(rng, 16)
    if len(block) == 8:
        return block + random_bytes(rng, 8)
    return block


SUPPORTED = sorted(formats.NAMES)


# RUN

class Run:

    def __init__(self, name, seed, base):
        self.name = name
        self.rng = random.Random(seed)
        self.filter = []
        self.control = []
        self.memory = []
        self.words = {}
        self.version = 0
        self.cache = Cache()
        self.low = 0
        self.high = 0
        self.next_block = base
        self.next_event = 0
        self.decoded = {}
        self.probes = 0
        self.keys = []

    # MEMORY

    def new_word(self, data, block=None):
        if len(data) == 8:
            data += random_bytes(self.rng, 8)
        if block is None:
            block = self.next_block
            self.next_block += 1
        assert (0, block) not in self.words
        self.words[(0, block)] = data
        self.memory.append(record(MEMORY, MEMORY_WORD, block=block, data=int.from_bytes(data, "little")))
        return block

    def change_word(self, version, block, data):
        self.words[(version, block)] = data
        self.memory.append(record(MEMORY, MEMORY_WORD, arg=version, block=block,
                                  data=int.from_bytes(data, "little")))

    def word_at(self, block):
        return self.words.get((self.version, block), self.words[(0, block)])

    def expected(self, block, tile, quad, code):
        data = self.word_at(block)
        key = (data, code, tile)
        if key not in self.decoded:
            self.decoded[key] = decode.decode_tile(data, code, tile)
        return pack(decode.quad(self.decoded[key], quad))

    # FILTER STREAM

    def op(self, op, **fields):
        self.filter.append(record(FILTER, op, **fields))

    def request(self, block, tile, quad, code, flags=0, outcome=None, ready=0):
        if outcome is None:
            outcome = self.cache.request(block, tile, code, quad)
        if outcome == MISS:
            self.low += 1
        if outcome != HIT:
            self.high += 1
        else:
            flags |= CERTAIN_HIT
        self.keys.append((block, tile, code))
        self.op(REQUEST, flags=flags, arg=ready, code=code, quad=quad, tile=tile, block=block,
                data=self.expected(block, tile, quad, code))
        return outcome

    def tile(self, block, tile, code, flags=0, quads=QUADS_OF_TILE):
        return [self.request(block, tile, quad, code, flags) for quad in quads]

    def window(self, requests, reset=False, gap=0):
        outcomes = self.cache.window([(block, tile, code) for block, tile, _, code in requests], reset)
        for (block, tile, quad, code), outcome in zip(requests, outcomes):
            self.request(block, tile, quad, code, outcome=outcome)
            if gap:
                self.op(GAP, arg=self.rng.randrange(gap))
        if reset:
            self.low = 0

    def check(self):
        self.op(DRAIN)
        self.op(CHECK_MISSES, data=self.low | self.high << 32)
        self.low = 0
        self.high = 0

    def probe(self):
        """A lone hit after the stream has drained, for the hit latency figure."""
        block, tile, code = self.keys[-1]
        if self.cache.state(block, tile, code) != HIT:
            self.request(block, tile, 0, code)
        self.op(DRAIN)
        self.op(GAP, arg=3)
        outcome = self.request(block, tile, self.rng.choice((0, 5, 10)), code, LATENCY_PROBE)
        assert outcome == HIT, "a latency probe must hit"
        self.probes += 1

    def event(self):
        self.next_event += 1
        return self.next_event

    def l1_mode(self, low, high, ready=100, in_order=False):
        self.op(L1_MODE, data=low | high << 16 | ready << 32 | int(in_order) << 40)

    # CONTROL STREAM

    def control_op(self, op, **fields):
        self.control.append(record(CONTROL, op, **fields))

    def status_expect(self, mask, value, flags=0):
        self.control_op(STATUS_EXPECT, flags=flags, data=mask | value << 32)

    def status_wait(self, mask, value, timeout=4000):
        self.control_op(STATUS_WAIT, data=mask | value << 32 | timeout << 64)

    def load(self, first=0, last=UCODE_WORDS - 1, flags=BROADCAST):
        self.control_op(UCODE_LOAD, flags=flags, arg=word_range(first, last))

    def verify(self, first=0, last=UCODE_WORDS - 1, flags=0):
        self.control_op(UCODE_VERIFY, flags=flags, arg=word_range(first, last))

    def control_write(self, value, flags=0, event=0):
        if value & CONTROL_INVALIDATE:
            flags |= INVALIDATES
        self.control_op(CONTROL_WRITE, flags=flags, arg=value, data=event)

    def raw(self, flits, flags=0):
        data = sum(flit << 32 * index for index, flit in enumerate(flits))
        self.control_op(RAW_PACKET, flags=flags, arg=len(flits) - 1, data=data)

    def disable(self):
        self.control_write(0)
        self.status_wait(STATUS_ENABLE | STATUS_DISABLE_PENDING, 0)
        self.status_expect(STATUS_IDLE, STATUS_IDLE)

    def loaded(self):
        """The driver's check after a load: every word done, none refused."""
        self.status_wait(STATUS_UCODE_PENDING, 0)
        self.control_op(RELOAD_IF_REFUSED,
                        data=STATUS_REFUSED | CONTROL_CLEAR_REFUSED << 32 | STATUS_UCODE_PENDING << 64)

    def enable(self):
        self.control_write(CONTROL_ENABLE | CONTROL_INVALIDATE)
        self.status_wait(STATUS_ENABLE | STATUS_INVALIDATE_PENDING, STATUS_ENABLE)

    def prologue(self, full_verify=False):
        """Microcode load as a driver does it after reset, then decode enable."""
        self.status_expect(0xFF, STATUS_AFTER_RESET)
        self.load()
        self.loaded()
        if full_verify:
            self.verify()
        else:
            for address in (0, 1, 64, 127):
                self.control_op(UCODE_READ, flags=FROM_IMAGE, arg=address)
        self.status_expect(STATUS_ENABLE | STATUS_REFUSED, 0)
        self.enable()

    def signal(self, stream, event):
        (self.op if stream == FILTER else self.control_op)(SIGNAL, arg=event)

    def wait(self, stream, event):
        (self.op if stream == FILTER else self.control_op)(WAIT, arg=event)

    # OUTPUT

    def write(self, folder):
        assert self.probes, "every run needs a latency probe"
        self.op(DRAIN)
        self.op(END)
        self.control_op(END)
        path = folder / f"{self.name}.hex"
        lines = [f"// generated by tests/gen_vectors.py from the reference model in model/txd_model for the {self.name} run"]
        lines += self.memory + self.filter + self.control
        path.write_text("\n".join(lines) + "\n")
        return path, len(self.filter), len(self.memory)


# RUNS

def family_codes():
    codes = [code for code in SUPPORTED if not formats.is_astc(code)]
    codes += [formats.ASTC_BASE + index for index in range(14)]
    codes += [formats.ASTC_SRGB_BASE + index for index in range(0, 14, 3)]
    return codes


def workload(run):
    rng = run.rng
    run.prologue()
    run.l1_mode(4, 4, 100, True)
    run.op(RSP_MODE, arg=100)

    # new tiles of every family, four quads each, on 64 distinct low addresses
    codes = family_codes()
    first = run.next_block
    for index in range(64):
        code = codes[index % len(codes)]
        block = run.new_word(any_block(rng, code), first + index)
        run.tile(block, 0, code, TILE_STREAM)
    run.next_block = first + 64
    run.check()
    run.probe()

    # hits on those tiles
    for _ in range(320):
        index = rng.randrange(64)
        code = codes[index % len(codes)]
        outcome = run.request(first + index, 0, rng.randrange(16), code, HIT_STREAM)
        assert outcome == HIT
    run.check()
    run.probe()

    # one-cycle response pauses after every count of hits up to eight, so that
    # ready falls with one, two and three output places in use, then ready low in
    # every other cycle
    def hit():
        index = rng.randrange(64)
        assert run.request(first + index, 0, rng.randrange(16), codes[index % len(codes)]) == HIT

    for count in range(9):
        for _ in range(count):
            hit()
        run.op(PAUSE_RSP, arg=1)
        for _ in range(6):
            hit()
        run.check()
    for _ in range(48):
        hit()
        run.op(PAUSE_RSP, arg=1)
    run.check()
    run.probe()

    # a 40-cycle stall of the response port inside a stream of new tiles
    second = first + 0x400
    for index in range(48):
        code = codes[(index * 7) % len(codes)]
        block = run.new_word(any_block(rng, code), second + index)
        if index == 8:
            run.op(PAUSE_RSP, arg=40)
        run.tile(block, 0, code, PAUSE_STREAM)
    run.check()
    run.probe()

    # other ASTC tiles and every quad origin
    for code in (formats.ASTC_BASE + 13, formats.ASTC_SRGB_BASE + 11, formats.ASTC_BASE + 7):
        block = run.new_word(any_block(rng, code))
        for tile in astc_tiles(code):
            run.tile(block, tile, code, quads=(0, 1, 2, 4, 5, 6, 8, 9, 10))
    run.check()
    run.probe()


def directed_formats(run, codes, blocks_of):
    rng = run.rng
    for code in codes:
        for label, block in blocks_of(rng, code):
            if code in formats.HALF_FORMATS and len(block) == 8:
                # both 8-byte blocks of one word, each its own key
                other = blocks_of(rng, code)[rng.randrange(3)][1]
                address = run.new_word(block + other if rng.randrange(2) else other + block)
                run.check()
                run.tile(address, 0, code)
                run.tile(address, 1, code)
                run.check()
            else:
                address = run.new_word(block)
                run.tile(address, rng.randrange(16) if code not in formats.HALF_FORMATS else 0, code)
                if rng.randrange(4) == 0:
                    run.request(address, 0, rng.choice((3, 7, 12, 15)), code)
        run.check()


def bc(run):
    run.prologue()
    run.l1_mode(2, 40, 75)
    run.op(RSP_MODE, arg=85)
    directed_formats(run, range(formats.BC1, formats.BC7 + 1), bc_blocks)
    run.probe()


def etc(run):
    run.prologue()
    run.l1_mode(2, 40, 75)
    run.op(RSP_MODE, arg=85)
    directed_formats(run, range(formats.ETC2_RGB8, formats.EAC_RG11_SNORM + 1), etc_blocks)
    run.probe()


def astc(run):
    rng = run.rng
    run.prologue()
    run.l1_mode(2, 40, 75)
    run.op(RSP_MODE, arg=85)
    kinds = ASTC_KINDS + ASTC_ERRORS
    turn = 0
    for footprint in range(14):
        width, height = formats.ASTC_FOOTPRINTS[footprint]
        for base in (formats.ASTC_BASE, formats.ASTC_SRGB_BASE):
            code = base + footprint
            for _ in range(3):
                kind = kinds[turn % len(kinds)]
                turn += 1
                block = run.new_word(astc_kind_block(rng, width, height, kind))
                tiles = astc_tiles(code)
                run.tile(block, tiles[0], code)
                for tile in tiles[1:]:
                    run.tile(block, tile, code, quads=rng.sample(range(16), 2))
                # a tile that starts outside the footprint
                outside = (width + 3) // 4 | rng.randrange((height + 3) // 4) << 2
                if (width + 3) // 4 < 4:
                    run.request(block, outside, rng.randrange(16), code)
            run.check()

    # unsupported format codes
    for code in UNSUPPORTED:
        block = run.new_word(random_bytes(rng, 16))
        run.tile(block, rng.randrange(16), code, quads=(0, 10))
    run.check()

    # at every colour range the first colour value, linear and sRGB, and the
    # last value of a block with as many values as the range allows
    for levels in COLOUR_LEVELS[4:]:
        for code, last in ((formats.ASTC_BASE, False), (formats.ASTC_SRGB_BASE, False), (formats.ASTC_BASE, True)):
            block = run.new_word(astc_colour_range_block(rng, levels, code, last))
            run.tile(block, 0, code)
    run.check()

    # grids of 33 to 64 weights, every tile of the footprint
    for number, (footprint, grid, dual, levels, partitions) in enumerate(MANY_WEIGHTS):
        base = formats.ASTC_SRGB_BASE if number % 3 == 2 else formats.ASTC_BASE
        code = base + formats.ASTC_FOOTPRINTS.index(footprint)
        block = run.new_word(astc_many_weights_block(rng, code, grid, dual, levels, partitions))
        for tile in astc_tiles(code):
            run.tile(block, tile, code)
    run.check()
    run.probe()


def stress(run):
    rng = run.rng
    run.prologue()
    run.l1_mode(1, 80, 60)
    run.op(RSP_MODE, arg=70)
    pool = []
    for index in range(40):
        code = rng.choice(SUPPORTED + UNSUPPORTED)
        # every fourth word shares its low address bits with the one before
        block = pool[-1] + 0x40 if index % 4 == 3 else None
        pool.append(run.new_word(any_block(rng, code), block))
    recent = []

    for section in range(6):
        for _ in range(120):
            choice = rng.randrange(10)
            if choice < 4 and recent:
                block, tile, code = rng.choice(recent)
                run.request(block, tile, rng.randrange(16), code)
            elif choice < 6:
                block = rng.choice(pool)
                code = rng.choice(SUPPORTED + UNSUPPORTED)
                tile = rng.randrange(16)
                run.tile(block, tile, code)
                recent = (recent + [(block, tile, code)])[-8:]
            else:
                block = rng.choice(pool)
                code = rng.choice(SUPPORTED)
                tile = rng.randrange(16)
                run.request(block, tile, rng.randrange(16), code)
                recent = (recent + [(block, tile, code)])[-8:]
            if rng.randrange(8) == 0:
                run.op(GAP, arg=rng.randrange(1, 20))
        run.check()
        run.probe()

        # a block return for an id with no miss outstanding
        run.op(STALE_RETURN, arg=rng.randrange(8), data=stale_data(rng))
        run.op(STALE_WAIT)

        # four quads of a new tile back to back, one miss
        code = rng.choice(SUPPORTED)
        block = run.new_word(any_block(rng, code))
        run.check()
        run.tile(block, 0, code)
        assert run.low == 1 and run.high == 1
        run.check()

        # two keys in one set evict each other
        first = run.new_word(any_block(rng, formats.BC7))
        second = run.new_word(any_block(rng, formats.BC3), first + 0x1000)
        for block, code in ((first, formats.BC7), (second, formats.BC3), (first, formats.BC7), (second, formats.BC3)):
            run.request(block, 0, rng.randrange(16), code)
        assert run.low == 4 and run.high == 4
        run.check()

        # The second A may be accepted behind B before the first A is answered.
        # It misses again after B, and the third A merges with it.
        first = run.new_word(any_block(rng, formats.BC7))
        second = run.new_word(any_block(rng, formats.BC3), first + 0x1000)
        for block, code in ((first, formats.BC7), (second, formats.BC3), (first, formats.BC7), (first, formats.BC7)):
            run.request(block, 0, rng.randrange(16), code)
        assert run.low == 3 and run.high == 3
        run.check()
        run.probe()

    # A miss on the set of hits that still wait for the filter, in every set.
    # The miss waits until the last of them has been taken, so they return
    # their own tile.
    base = 0x056000
    firsts = [run.new_word(any_block(rng, formats.BC7), base + index) for index in range(64)]
    for first in firsts:
        run.request(first, 0, rng.randrange(16), formats.BC7)
    run.check()
    for first in firsts:
        second = run.new_word(any_block(rng, formats.BC3), first + 0x1000)
        run.op(PAUSE_RSP, arg=24)
        for quad in rng.sample(range(16), 6):
            run.request(first, 0, quad, formats.BC7)
        run.request(second, 0, 0, formats.BC3)
    assert run.low == 64 and run.high == 64
    run.check()

    # The L1 holds the returns of miss entries 0 to held while the others are
    # answered at once. The free entries retire at block acceptance and tag
    # write, so every miss of the case leaves before a held return is taken.
    run.l1_mode(4, 4, 100)
    block = 0x05A000
    for held in range(7):
        run.op(HELD_MISS, arg=400, data=(2 << held) - 1)
        for code in rng.choices(SUPPORTED, k=held + 13):
            run.request(run.new_word(any_block(rng, code), block), 0, rng.randrange(16), code)
            run.op(GAP, arg=2)
            block += 1
        run.check()
        run.op(CHECK_HELD, data=(held + 13) * (1 | 1 << 32))
    run.probe()

    # Eight misses fill the miss queue, and the returns of entries 1 to 7 are
    # held. The miss of a new tile then stalls in compare, and a second request
    # for that tile waits behind it in lookup. That request asks for the tile of
    # the request ahead, so it never closes the port. When entry 0 retires, the
    # stalled miss takes it and the next request is accepted before the L1
    # returns that miss.
    run.l1_mode(20, 20, 100, True)
    run.op(RETURN_MARK)
    run.op(HELD_MISS, arg=200, data=0xFE)
    for index in range(8):
        run.request(run.new_word(any_block(rng, formats.BC7), 0x05B000 + index), 0, rng.randrange(16), formats.BC7)
    stalled = run.new_word(any_block(rng, formats.BC1), 0x05B008)
    run.request(stalled, 0, 0, formats.BC1)
    run.op(GAP, arg=1)
    run.request(stalled, 0, 10, formats.BC1)
    run.op(GAP, arg=2)
    run.request(stalled, 0, 5, formats.BC1)
    run.op(CHECK_RETURNS, data=1 | 1 << 32)
    assert run.low == 9 and run.high == 9
    run.check()

    # Responses pause while four hits fill the port register and the output
    # places, and the next request misses on tile T. Seven new tiles follow, so
    # T is in neither fill buffer once the second of them starts its fill, and
    # the last returns must wait until the pause ends. Each pass puts nine
    # requests into the 32-entry response queue, so over 32 passes the waiter
    # for T comes from every entry.
    run.l1_mode(4, 4, 100, True)
    run.op(RSP_MODE, arg=100)
    resident = run.new_word(any_block(rng, formats.BC7), 0x05C000)
    run.tile(resident, 0, formats.BC7)
    run.check()
    block = resident + 1
    for _ in range(32):
        tiles = []
        while len(tiles) < 8:
            if block & 0x3F:  # not the resident tile's set
                code = rng.choice(SUPPORTED)
                tiles.append((run.new_word(any_block(rng, code), block), code))
            block += 1
        run.op(THROTTLE_WATCH, block=tiles[2][0])
        run.op(PAUSE_RSP, arg=80)
        for quad in rng.sample(range(16), 4):
            run.request(resident, 0, quad, formats.BC7)
        for address, code in tiles + tiles[-1:]:
            run.request(address, 0, rng.randrange(16), code)
        assert run.low == 8 and run.high == 8
        run.check()
    run.probe()

    port_cases(run)


def ready_pattern(high=(), low=()):
    """flt_req_ready expected in the 8 cycles after a transfer: a checked bit and a value bit for each."""
    pattern = 0
    for offset in high:
        pattern |= 3 << 2 * (offset - 1)
    for offset in low:
        pattern |= 2 << 2 * (offset - 1)
    return pattern


def after_request(high=(), low=()):
    return ready_pattern(high, low)


def after_response(high=(), low=()):
    return ready_pattern(high, low) << 16


def port_cases(run):
    """Cycle-exact cases of flt_req_ready on BC7 tiles, each set chosen by the block's low six bits."""
    rng = run.rng
    code = formats.BC7
    run.l1_mode(4, 4, 100, True)
    run.op(RSP_MODE, arg=100)
    sets = iter(range(64))

    def tile():
        return run.new_word(any_block(rng, code), 0x05D000 + next(sets))

    def rival(block, index=1):
        return run.new_word(any_block(rng, code), block + 0x100 * index)

    def ask(block, ready=0):
        run.request(block, 0, rng.randrange(16), code, ready=ready)

    def resident(*blocks):
        for block in blocks:
            ask(block)
        run.check()

    def hold():
        run.op(RSP_TAKE, arg=0)

    def release(take=0, cycles=0):
        if take:
            run.op(RSP_TAKE, arg=take)
        if cycles:
            run.op(GAP, arg=cycles)
        run.op(RSP_MODE, arg=100)
        run.check()

    # A hit one idle cycle behind a queued hit for its key. Compare has emptied
    # by its lookup, and the key of the request that left compare exempts it.
    # Five hits on other sets fill the port register, the places and the issue
    # stage first, so that the first hit for the key is queued and leaves no
    # issued entry.
    key = tile()
    fillers = [tile() for _ in range(5)]
    resident(key, *fillers)
    hold()
    for block in fillers:
        ask(block)
    run.op(GAP, arg=8)
    ask(key)
    run.op(GAP, arg=1)
    ask(key, after_request(high=range(1, 5)))
    release()

    # The quads of a new tile with one idle cycle after the first
    block = tile()
    run.request(block, 0, 0, code)
    run.op(GAP, arg=1)
    run.request(block, 0, 10, code, ready=after_request(high=range(1, 5)))
    run.request(block, 0, 2, code)
    run.request(block, 0, 8, code)
    run.check()

    # A, B, A on one set, where A is resident. B conflicts behind A and is
    # accepted in a, and the second A is accepted in a+1 and conflicts too, so
    # the port stays low after A is answered in r until the second A leaves
    # compare, three cycles after B is answered.
    first = tile()
    resident(first)
    second = rival(first)
    hold()
    ask(first, after_response(low=range(1, 9)))
    ask(second, after_request(high=[1], low=range(2, 9)) | after_response(low=[1, 2], high=[3]))
    run.op(RSP_TAKE, arg=1)
    ask(first)
    run.op(GAP, arg=60)
    release(take=1, cycles=30)

    # The same with a request on another set behind B: the port opens in r+3
    first, other = tile(), tile()
    resident(first, other)
    second = rival(first)
    hold()
    ask(first, after_response(low=[1, 2], high=[3]))
    ask(second, after_request(high=[1], low=[2, 3, 4]))
    run.op(RSP_TAKE, arg=1)
    ask(other)
    release(cycles=40)

    # Kept exemption. K1 is issued from compare, four hits fill the output and
    # the issue stage, and P1 and K2 are queued. Z, a key of P's set that is
    # not resident, conflicts, and X for K is accepted behind it. K1 is
    # answered in that cycle, so X is exempt by K1's issued entry in its first
    # lookup cycle and by the kept exemption after it. When P1 is answered in
    # r, Z leaves compare in r+2 and X, which must not conflict, lets the port
    # open in r+3.
    key, place = tile(), tile()
    fillers = [tile() for _ in range(4)]
    resident(key, place, *fillers)
    stranger = rival(place)
    hold()
    ask(key)
    for block in fillers:
        ask(block)
    ask(place, after_response(low=[1, 2], high=[3, 4]))
    ask(key)
    ask(stranger, after_request(high=[1], low=range(2, 7)))
    run.op(RSP_TAKE, arg=6)
    ask(key)
    release(cycles=40)

    # The kept exemption ends when the request ahead allocates the set for
    # another key. J conflicts behind K2 and allocates two cycles after K2
    # is answered in r. X for K then conflicts in r+3, and the port stays low
    # while X waits in compare.
    key = tile()
    fillers = [tile() for _ in range(4)]
    resident(key, *fillers)
    evictor = rival(key)
    hold()
    ask(key)
    for block in fillers:
        ask(block)
    ask(key, after_response(low=range(1, 9)))
    ask(evictor, after_request(high=[1], low=range(2, 9)))
    run.op(RSP_TAKE, arg=6)
    ask(key)
    release(cycles=60)

    # K3 passes compare in the cycle after K2's response is taken, the cycle
    # in which K2 releases the set, so the set stays owned. K3 is queued, and
    # J on the set, accepted in r, must wait until K3 is answered. Otherwise
    # J's fill would reach K3 before its bank read.
    key = tile()
    fillers = [tile() for _ in range(4)]
    resident(key, *fillers)
    evictor = rival(key)
    hold()
    ask(key)
    for block in fillers:
        ask(block)
    run.op(GAP, arg=8)
    ask(key)
    run.op(RSP_TAKE, arg=1)
    ask(evictor, after_request(high=[1], low=range(2, 9)))
    release(cycles=80)

    # A key with the tag of the last request to enter compare but on another
    # set, which an older request holds for another key. Only a key of both
    # the same set and tag is exempt, so it conflicts.
    near, far = tile(), tile()
    holder = rival(far)
    resident(near, holder)
    hold()
    ask(holder)
    ask(near)
    ask(far, after_request(high=[1], low=range(2, 9)))
    release(cycles=60)


def stale_data(rng, identifier=0):
    """An L1 return for no outstanding miss: word, format at bit 128, id at bit 136."""
    return rng.getrandbits(128) | rng.randrange(64) << 128 | identifier << 136


def traffic(run, count, pool, gap=0):
    """Requests for a window: new tiles and repeats over a small pool."""
    requests = []
    for _ in range(count):
        block, code = run.rng.choice(pool)
        requests.append((block, 0, run.rng.randrange(16), code))
    run.window(requests, gap=gap)


def pool_of(run, count):
    pool = []
    for _ in range(count):
        code = run.rng.choice(SUPPORTED)
        pool.append((run.new_word(any_block(run.rng, code)), code))
    return pool


def clean_tiles(run, pool):
    for block, code in pool:
        run.tile(block, 0, code)
    run.check()


def core_reset(run):
    rng = run.rng
    run.prologue(full_verify=True)
    run.l1_mode(4, 30, 80)
    run.op(RSP_MODE, arg=90)
    pool = pool_of(run, 24)
    clean_tiles(run, pool[:8])
    run.probe()

    # core reset in mid-traffic, with a request waiting in the first cycle after it
    # and responses held, so that the port register is full when the reset falls
    for length in (12, 3):
        begin, done = run.event(), run.event()
        run.signal(FILTER, begin)
        run.op(PAUSE_RSP, arg=60)
        requests = [(block, 0, rng.randrange(16), code) for block, code in rng.choices(pool, k=60)]
        run.window(requests, reset=True)
        run.wait(FILTER, done)
        run.check()
        run.wait(CONTROL, begin)
        run.control_op(WAIT_CORE, arg=40)
        run.control_op(CORE_RESET, arg=length)
        run.signal(CONTROL, done)
        clean_tiles(run, pool[8:12])
        run.probe()

    # an old L1 return in the first cycle after a core reset, before any miss,
    # and decode still enabled by the control register
    begin, done = run.event(), run.event()
    run.op(DRAIN)
    run.signal(FILTER, begin)
    run.wait(FILTER, done)
    run.cache.reset()
    clean_tiles(run, pool[12:16])
    run.probe()
    run.wait(CONTROL, begin)
    run.control_op(CORE_RESET, flags=STALE_AFTER, arg=8, data=stale_data(rng, 5))
    run.control_op(STALE_WAIT)
    run.status_expect(STATUS_ENABLE | STATUS_CORE_RESET, STATUS_ENABLE)
    run.signal(CONTROL, done)

    # core reset alone while microcode words wait in the FIFO, short then long:
    # no word is lost or written twice, and words refused in the reset are
    # loaded again by the driver
    begin, done = run.event(), run.event()
    run.op(DRAIN)
    run.signal(FILTER, begin)
    run.wait(FILTER, done)
    run.cache.invalidate()
    clean_tiles(run, pool[16:20])
    run.probe()
    run.wait(CONTROL, begin)
    run.disable()
    run.status_expect(STATUS_REFUSED, 0)
    for length, word in ((4, 40), (40, 90)):
        run.load(flags=BROADCAST | COMPLEMENT)
        run.loaded()
        run.verify(word - 16, word + 16, COMPLEMENT)
        run.control_op(ARM_CORE_RESET, arg=3 * word, data=length)
        run.load()
        run.loaded()
        run.verify(word - 16, word + 16)

    # A core reset half a nanosecond after the last flit of a write, before the
    # core has written the word. The ring sees the reset only after the read
    # that follows, so both wait in the FIFO, and the read returns the word
    # once the core is out of reset.
    value = rng.getrandbits(64)
    run.control_op(ARM_CORE_RESET, arg=3, data=30 | 500 << 16)
    run.control_op(UCODE_WRITE, arg=77, data=value)
    run.control_op(UCODE_READ, arg=77, data=value)
    run.control_op(UCODE_WRITE, flags=FROM_IMAGE, arg=77)
    run.status_wait(STATUS_UCODE_PENDING, 0)
    run.status_expect(STATUS_REFUSED, 0)
    run.verify(76, 78)

    # the ring answers during a core reset and refuses microcode reads
    run.control_op(CORE_RESET, flags=NONBLOCKING, arg=600)
    run.control_op(WAIT_RING, arg=4)
    run.status_expect(STATUS_ENABLE | STATUS_CORE_RESET, STATUS_CORE_RESET)
    run.control_op(UCODE_READ, flags=REFUSED, arg=9)
    run.status_expect(STATUS_ENABLE | STATUS_REFUSED | STATUS_CORE_RESET, STATUS_REFUSED | STATUS_CORE_RESET)
    run.control_op(WAIT_CORE, arg=700)
    run.control_write(CONTROL_CLEAR_REFUSED)
    run.status_expect(0xFF, STATUS_IDLE)
    run.verify()
    run.enable()
    run.signal(CONTROL, done)
    clean_tiles(run, pool[20:24])
    run.probe()


def ring_reset(run):
    run.prologue(full_verify=True)
    run.l1_mode(4, 30, 80)
    run.op(RSP_MODE, arg=90)
    pool = pool_of(run, 16)
    clean_tiles(run, pool[:6])
    run.probe()

    # Ring reset inside a control write while the core is busy. After it, data
    # flits with no head go out in the first cycle the master may use, and the
    # node drops them. Then a reset inside a packet, with a packet in that cycle.
    begin, done = run.event(), run.event()
    run.signal(FILTER, begin)
    traffic(run, 80, pool, gap=12)
    run.wait(FILTER, done)
    run.check()
    clean_tiles(run, pool[6:10])
    run.probe()

    first_trap = 0x00000003_03000000  # read as a control write header and its data
    second_trap = 0x0123_4567_89AB_CDEF
    run.wait(CONTROL, begin)
    run.control_op(WAIT_CORE, arg=60)
    run.control_op(ARM_RING_RESET, flags=CLOSED_AFTER, arg=1, data=3 | 1 << 16)
    run.control_write(CONTROL_ENABLE | CONTROL_INVALIDATE)
    run.raw([header(OP_CONTROL_WRITE), CONTROL_ENABLE], HEADLESS)
    run.status_expect(STATUS_ENABLE | STATUS_REFUSED | STATUS_INVALIDATE_PENDING, 0)
    run.control_op(UCODE_WRITE, arg=100, data=first_trap)
    run.control_op(UCODE_READ, arg=100, data=first_trap)
    run.control_op(ARM_RING_RESET, arg=2, data=2 | 1 << 16)
    run.control_op(UCODE_WRITE, arg=102, data=first_trap)
    run.control_op(UCODE_WRITE, arg=101, data=second_trap)
    run.control_op(UCODE_READ, arg=101, data=second_trap)
    run.control_op(UCODE_READ, flags=FROM_IMAGE, arg=102)
    for address in (100, 101):
        run.control_op(UCODE_WRITE, flags=FROM_IMAGE, arg=address)
    run.status_wait(STATUS_UCODE_PENDING, 0)
    run.verify(99, 103)
    run.control_op(NO_ACCEPT_END)
    run.enable()
    run.signal(CONTROL, done)

    # ring reset during a broadcast reload: words before the cut are written
    # whole, the cut word and those after it keep their old value
    begin, done = run.event(), run.event()
    run.op(DRAIN)
    run.signal(FILTER, begin)
    run.wait(FILTER, done)
    run.cache.invalidate()
    clean_tiles(run, pool[10:16])
    run.probe()
    run.wait(CONTROL, begin)
    run.disable()
    run.control_op(ARM_RING_RESET, arg=3 * 50 + 1, data=4 | 1 << 16)
    run.load(flags=BROADCAST | COMPLEMENT)
    run.status_expect(0xFF, STATUS_IDLE)
    run.verify(0, 46, COMPLEMENT)
    run.verify(47, 49, EITHER_IMAGE)
    run.verify(50, 127)
    run.load()
    run.loaded()
    run.verify(0, 63)
    run.enable()
    run.signal(CONTROL, done)


def ring(run):
    rng = run.rng
    run.prologue(full_verify=True)
    run.l1_mode(4, 30, 80)
    run.op(RSP_MODE, arg=90)
    pool = pool_of(run, 16)
    clean_tiles(run, pool[:8])
    run.probe()

    # refused while decode is enabled, then the flag is cleared
    run.control_op(UCODE_WRITE, arg=7, data=0x0123456789ABCDEF)
    run.status_expect(STATUS_ENABLE | STATUS_REFUSED, STATUS_ENABLE | STATUS_REFUSED)
    run.control_op(UCODE_READ, flags=REFUSED, arg=7)
    run.control_write(CONTROL_ENABLE | CONTROL_CLEAR_REFUSED)
    run.status_expect(STATUS_ENABLE | STATUS_REFUSED, STATUS_ENABLE)

    # packets for other nodes pass exactly one cycle later, replies and broadcasts unchanged
    run.raw([header(OP_CONTROL_WRITE, hop=1), 0])
    run.status_expect(STATUS_ENABLE, STATUS_ENABLE)
    run.raw([header(OP_UCODE_WRITE, hop=3, address=5), 0xDEADBEEF, 0x01234567])
    run.raw([header(OP_STATUS_READ, hop=2)])
    run.raw([header(OP_UCODE_READ, hop=15, address=127)])
    run.raw([header(OP_STATUS_READ, broadcast=True)])
    run.raw([header(OP_REPLY), 0x55AA55AA, 0xAA55AA55])
    run.raw([header(OP_REPLY, hop=4) | 1 << 23, 0])
    run.raw([header(OP_CONTROL_WRITE, broadcast=True), CONTROL_ENABLE])
    run.raw([header(6), 0x12345678])
    run.raw([header(7, hop=2), 0x9ABCDEF0])
    run.status_expect(0xFF & ~STATUS_IDLE, STATUS_ENABLE)
    for _ in range(6):
        hop = rng.randrange(1, 16)
        run.raw([header(OP_UCODE_WRITE, hop=hop, address=rng.randrange(128)),
                 rng.getrandbits(32), rng.getrandbits(32)])

    # a read, then at once a packet for the next node
    run.status_expect(STATUS_ENABLE, STATUS_ENABLE, FOLLOWED)
    run.raw([header(OP_UCODE_WRITE, hop=1, address=3), 0x11111111, 0x22222222])
    run.control_op(UCODE_READ, flags=REFUSED | FOLLOWED, arg=3)
    run.raw([header(OP_CONTROL_WRITE, hop=1), 0])
    run.status_expect(STATUS_ENABLE, STATUS_ENABLE, FOLLOWED)
    run.raw([header(OP_STATUS_READ, hop=1)])
    run.control_write(CONTROL_ENABLE | CONTROL_CLEAR_REFUSED)

    # reload in the stated order with the filter still asking
    begin, done = run.event(), run.event()
    run.signal(FILTER, begin)
    traffic(run, 60, pool, gap=6)
    run.wait(FILTER, done)
    run.check()
    clean_tiles(run, pool[8:16])
    run.probe()

    run.wait(CONTROL, begin)
    run.control_op(WAIT_CORE, arg=80)
    run.disable()
    run.control_op(NO_ACCEPT_BEGIN)
    run.control_op(UCODE_READ, flags=FROM_IMAGE, arg=7)
    run.load(flags=BROADCAST | COMPLEMENT)
    run.loaded()
    run.verify(flags=COMPLEMENT)
    run.load()
    run.loaded()
    run.verify()
    run.control_op(NO_ACCEPT_END)
    run.enable()
    run.signal(CONTROL, done)

    # A microcode read after a disable, while held tiles still decode. The node
    # takes it once the core has seen the disable, and the decode of the
    # released blocks reads the microcode SRAM until after the read is done,
    # so the reply must hold the word as it was read.
    begin, release, done = run.event(), run.event(), run.event()
    fetched = pool_of(run, 7)
    run.op(DRAIN)
    run.l1_mode(4, 4, 100)
    run.op(L1_HOLD, arg=release, data=5)
    for block, code in fetched:
        run.tile(block, 0, code)
    run.signal(FILTER, begin)
    run.wait(FILTER, done)
    run.check()
    run.cache.invalidate()
    clean_tiles(run, fetched[:2])
    run.probe()
    run.wait(CONTROL, begin)
    run.control_op(WAIT_CORE, arg=40)
    run.control_write(0)
    run.status_wait(STATUS_ENABLE, 0)
    run.signal(CONTROL, release)
    run.control_op(UCODE_READ, flags=FROM_IMAGE, arg=rng.randrange(128))
    run.status_wait(STATUS_DISABLE_PENDING, 0)
    run.enable()
    run.signal(CONTROL, done)


def invalidate(run):
    rng = run.rng
    run.prologue()
    run.l1_mode(20, 60, 90)
    run.op(RSP_MODE, arg=90)
    pool = pool_of(run, 16)
    clean_tiles(run, pool[:6])
    run.probe()

    # invalidate while misses are held at the L1 and their tiles then decode
    begin, release, done = run.event(), run.event(), run.event()
    fetched = pool_of(run, 6)
    run.op(DRAIN)
    run.op(L1_HOLD, arg=release, data=6)
    for block, code in fetched:
        run.tile(block, 0, code)
    run.signal(FILTER, begin)
    traffic(run, 30, pool[:6])
    run.wait(FILTER, done)
    run.check()
    run.version = 1
    run.op(VERSION, arg=1)
    for block, code in fetched:
        run.change_word(1, block, any_block(rng, code))
    for block, code in fetched:
        assert run.cache.state(block, 0, code) == MISS
        run.tile(block, 0, code)
    run.check()
    run.probe()
    run.wait(CONTROL, begin)
    run.control_write(CONTROL_ENABLE | CONTROL_INVALIDATE, SIGNAL_AT_END, release)
    run.status_expect(STATUS_INVALIDATE_PENDING, STATUS_INVALIDATE_PENDING)
    run.status_wait(STATUS_INVALIDATE_PENDING, 0)
    run.signal(CONTROL, done)

    # invalidate under steady traffic must still finish
    run.l1_mode(4, 40, 90)
    begin, done = run.event(), run.event()
    run.signal(FILTER, begin)
    traffic(run, 160, pool)
    run.wait(FILTER, done)
    run.check()
    run.probe()
    run.wait(CONTROL, begin)
    run.control_op(WAIT_CORE, arg=50)
    run.control_write(CONTROL_ENABLE | CONTROL_INVALIDATE)
    run.status_wait(STATUS_INVALIDATE_PENDING, 0)
    run.signal(CONTROL, done)

    # after an invalidate on an idle cache every tile misses again
    begin, done = run.event(), run.event()
    run.op(DRAIN)
    run.signal(FILTER, begin)
    run.wait(FILTER, done)
    run.cache.invalidate()
    for block, code in pool[:6] + fetched:
        run.tile(block, 0, code)
    assert run.low == 12
    run.check()
    run.probe()
    run.wait(CONTROL, begin)
    run.control_write(CONTROL_ENABLE | CONTROL_INVALIDATE)
    run.status_wait(STATUS_INVALIDATE_PENDING, 0)
    run.signal(CONTROL, done)


# MEASUREMENT RUNS
# The L1 model raises l1_blk_valid one cycle after its own latency has run, so
# it is set one lower than the latency counted from the miss transfer.
STREAM_LATENCIES = (2, 4, 6, 8, 10, 12, 14, 16, 20)
STREAM_TILES = 128
QUAD_ORIGINS = (0, 1, 2, 4, 5, 6, 8, 9, 10)


def stream_l1(run):
    rng = run.rng
    run.prologue()
    run.op(RSP_MODE, arg=100)

    # Consecutive words take the 64 sets in turn, so a set comes back after 64
    # tiles, long after its last response.
    codes = family_codes()
    for latency in STREAM_LATENCIES:
        run.l1_mode(latency - 1, latency - 1, 100, True)
        for index in range(STREAM_TILES):
            code = codes[index % len(codes)]
            block = run.new_word(any_block(rng, code))
            run.tile(block, 0, code, MEASURED)
        run.check()
    run.probe()


def miss_wait(run):
    rng = run.rng
    run.prologue()
    run.l1_mode(1, 30, 100)
    run.op(RSP_MODE, arg=100)

    def alone(block, tile, code):
        run.request(block, tile, rng.choice(QUAD_ORIGINS), code)
        run.check()

    # every directed block of the BC, ETC2 and EAC formats, both halves of an 8-byte word
    directed = [(code, bc_blocks) for code in range(formats.BC1, formats.BC7 + 1)]
    directed += [(code, etc_blocks) for code in range(formats.ETC2_RGB8, formats.EAC_RG11_SNORM + 1)]
    for code, blocks_of in directed:
        for label, block in blocks_of(rng, code):
            address = run.new_word(block)
            tiles = (0, 1) if code in formats.HALF_FORMATS else (rng.randrange(16),)
            for tile in tiles:
                alone(address, tile, code)

    # every block kind and error of every ASTC footprint, linear and sRGB, on
    # every tile of the footprint and on one outside it
    for footprint in range(len(formats.ASTC_FOOTPRINTS)):
        width, height = formats.ASTC_FOOTPRINTS[footprint]
        for base in (formats.ASTC_BASE, formats.ASTC_SRGB_BASE):
            code = base + footprint
            for kind in ASTC_KINDS + ASTC_ERRORS:
                address = run.new_word(astc_kind_block(rng, width, height, kind))
                for tile in astc_tiles(code):
                    alone(address, tile, code)
                if (width + 3) // 4 < 4:
                    alone(address, (width + 3) // 4 | rng.randrange((height + 3) // 4) << 2, code)

    # unsupported format codes
    for code in UNSUPPORTED:
        alone(run.new_word(random_bytes(rng, 16)), rng.randrange(16), code)
    run.probe()


RUNS = {
    "workload": (workload, 0x010000),
    "bc": (bc, 0x020000),
    "etc": (etc, 0x030000),
    "astc": (astc, 0x040000),
    "stress": (stress, 0x050000),
    "core_reset": (core_reset, 0x060000),
    "ring_reset": (ring_reset, 0x070000),
    "ring": (ring, 0x080000),
    "invalidate": (invalidate, 0x090000),
    "stream_l1": (stream_l1, 0x0A0000),
    "miss_wait": (miss_wait, 0x0B0000),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the reference model.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for index, name in enumerate(arguments.runs):
        build, base = RUNS[name]
        run = Run(name, 1000 + list(RUNS).index(name), base)
        build(run)
        path, requests, words = run.write(arguments.out)
        print(f"{path.name}: {requests} filter records, {words} words")


if __name__ == "__main__":
    main()
