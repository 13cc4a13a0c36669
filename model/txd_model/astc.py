from dataclasses import dataclass, field
from functools import lru_cache

from . import formats

ERROR_COLOUR = (255, 0, 255, 255)
SMALL_BLOCK_TEXELS = 31
MAX_WEIGHTS = 64
MIN_WEIGHT_BITS = 24
MAX_WEIGHT_BITS = 96
MAX_COLOUR_VALUES = 18
VOID_EXTENT_MODE = 0x1FC
VOID_EXTENT_ALL_ONES = 0x1FFF

# INTEGER SEQUENCE RANGES
# Levels of a range mapped to (trits, quints, bits per value).
ISE_FORMS = {
    2: (0, 0, 1), 3: (1, 0, 0), 4: (0, 0, 2), 5: (0, 1, 0), 6: (1, 0, 1),
    8: (0, 0, 3), 10: (0, 1, 1), 12: (1, 0, 2), 16: (0, 0, 4), 20: (0, 1, 2),
    24: (1, 0, 3), 32: (0, 0, 5), 40: (0, 1, 3), 48: (1, 0, 4), 64: (0, 0, 6),
    80: (0, 1, 4), 96: (1, 0, 5), 128: (0, 0, 7), 160: (0, 1, 5), 192: (1, 0, 6),
    256: (0, 0, 8),
}

# Weight range by {P, rho}, index rho - 2 + 6 * P.
WEIGHT_LEVELS = (2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32)

# Colour ranges from the largest down, ending at the smallest legal one.
COLOUR_LEVELS = (256, 192, 160, 128, 96, 80, 64, 48, 40, 32, 24, 20, 16, 12, 10, 8, 6)

# COLOUR UNQUANTIZATION TABLE
# Levels mapped to (C, B pattern from bit 8 down to bit 0). Pattern letters
# name the bits of the binary part, a for bit 0, b for bit 1 and so on.
COLOUR_UNQUANT = {
    6: (204, "000000000"),
    10: (113, "000000000"),
    12: (93, "b000b0bb0"),
    20: (54, "b0000bb00"),
    24: (44, "cb000cbcb"),
    40: (26, "cb0000cbc"),
    48: (22, "dcb000dcb"),
    80: (13, "dcb0000dc"),
    96: (11, "edcb000ed"),
    160: (6, "edcb0000e"),
    192: (5, "fedcb000f"),
}

# WEIGHT UNQUANTIZATION TABLES
WEIGHT_UNQUANT = {
    6: (50, "0000000"),
    10: (28, "0000000"),
    12: (23, "b000b0b"),
    20: (13, "b0000b0"),
    24: (11, "cb000cb"),
}
WEIGHT_UNQUANT_TRIT_ONLY = (0, 32, 63)
WEIGHT_UNQUANT_QUINT_ONLY = (0, 16, 32, 47, 63)

HDR_MODES = frozenset((2, 3, 7, 11, 14, 15))


def bits(value, low, count):
    return value >> low & ((1 << count) - 1)


def replicate(value, width, target):
    result = value
    filled = width
    while filled < target:
        result = result << width | value
        filled += width
    return result >> (filled - target)


def pattern_value(pattern, binary):
    result = 0
    for letter in pattern:
        result <<= 1
        if letter != "0":
            result |= binary >> (ord(letter) - ord("a")) & 1
    return result


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = result << 1 | value & 1
        value >>= 1
    return result


# PARTITION HASH

def hash52(seed):
    p = seed & 0xFFFFFFFF
    p ^= p >> 15
    p = (p - (p << 17)) & 0xFFFFFFFF
    p = (p + (p << 7)) & 0xFFFFFFFF
    p = (p + (p << 4)) & 0xFFFFFFFF
    p ^= p >> 5
    p = (p + (p << 16)) & 0xFFFFFFFF
    p ^= p >> 7
    p ^= p >> 3
    p = (p ^ (p << 6)) & 0xFFFFFFFF
    p ^= p >> 17
    return p


@lru_cache(maxsize=4096)
def partition_seeds(seed, count):
    """The per-block half of the hash: twelve multipliers and four offsets.

    This part depends only on block bits 22 to 11, so the pipeline can form it
    ahead of the texel loop.
    """
    seed += (count - 1) * 1024
    rnum = hash52(seed)
    shifts = (0, 4, 8, 12, 16, 20, 24, 28, 18, 22, 26)
    squares = [bits(rnum, shift, 4) ** 2 for shift in shifts]
    squares.append((((rnum >> 30) | (rnum << 2)) & 0xF) ** 2)

    if seed & 1:
        shift1 = 4 if seed & 2 else 5
        shift2 = 6 if count == 3 else 5
    else:
        shift1 = 6 if count == 3 else 5
        shift2 = 4 if seed & 2 else 5
    shift3 = shift1 if seed & 0x10 else shift2

    row_shifts = (shift1, shift2) * 4 + (shift3,) * 4
    multipliers = tuple(square >> shift for square, shift in zip(squares, row_shifts))
    offsets = (rnum >> 14, rnum >> 10, rnum >> 6, rnum >> 2)
    return multipliers, offsets


def select_partition(seed, x, y, z, count, small):
    if count == 1:
        return 0
    if small:
        x <<= 1
        y <<= 1
        z <<= 1
    multipliers, offsets = partition_seeds(seed, count)
    m = multipliers
    a = (m[0] * x + m[1] * y + m[10] * z + offsets[0]) & 0x3F
    b = (m[2] * x + m[3] * y + m[11] * z + offsets[1]) & 0x3F
    c = (m[4] * x + m[5] * y + m[8] * z + offsets[2]) & 0x3F
    d = (m[6] * x + m[7] * y + m[9] * z + offsets[3]) & 0x3F
    if count < 4:
        d = 0
    if count < 3:
        c = 0

    if a >= b and a >= c and a >= d:
        return 0
    if b >= c and b >= d:
        return 1
    if c >= d:
        return 2
    return 3


# INTEGER SEQUENCE DECODE

def trit_decode(packed):
    """Five trits from the 8-bit packed field T."""
    if bits(packed, 2, 3) == 7:
        c = bits(packed, 5, 3) << 2 | bits(packed, 0, 2)
        t4 = 2
        t3 = 2
    else:
        c = bits(packed, 0, 5)
        if bits(packed, 5, 2) == 3:
            t4 = 2
            t3 = bits(packed, 7, 1)
        else:
            t4 = bits(packed, 7, 1)
            t3 = bits(packed, 5, 2)

    if bits(c, 0, 2) == 3:
        t2 = 2
        t1 = bits(c, 4, 1)
        t0 = bits(c, 3, 1) << 1 | (bits(c, 2, 1) & ~bits(c, 3, 1) & 1)
    elif bits(c, 2, 2) == 3:
        t2 = 2
        t1 = 2
        t0 = bits(c, 0, 2)
    else:
        t2 = bits(c, 4, 1)
        t1 = bits(c, 2, 2)
        t0 = bits(c, 1, 1) << 1 | (bits(c, 0, 1) & ~bits(c, 1, 1) & 1)
    return (t0, t1, t2, t3, t4)


def quint_decode(packed):
    """Three quints from the 7-bit packed field Q."""
    low = bits(packed, 0, 1)
    if bits(packed, 1, 2) == 3 and bits(packed, 5, 2) == 0:
        q2 = low << 2 | (bits(packed, 4, 1) & ~low & 1) << 1 | (bits(packed, 3, 1) & ~low & 1)
        return (4, 4, q2)

    if bits(packed, 1, 2) == 3:
        q2 = 4
        c = bits(packed, 3, 2) << 3 | (~bits(packed, 5, 2) & 3) << 1 | low
    else:
        q2 = bits(packed, 5, 2)
        c = bits(packed, 0, 5)

    if bits(c, 0, 3) == 5:
        q1 = 4
        q0 = bits(c, 3, 2)
    else:
        q1 = bits(c, 3, 2)
        q0 = bits(c, 0, 3)
    return (q0, q1, q2)


def ise_bit_count(levels, count):
    trits, quints, width = ISE_FORMS[levels]
    total = count * width
    if trits:
        total += (8 * count + 4) // 5
    if quints:
        total += (7 * count + 2) // 3
    return total


def ise_decode(stream, levels, count):
    """Values of a sequence whose bit 0 is stream bit 0.

    Bits above the sequence must be zero in stream, because a short final
    trit or quint group reads them as zero.
    """
    trits, quints, width = ISE_FORMS[levels]
    values = []
    if trits:
        group_bits = 8 + 5 * width
        # bit offset and width of T fields after each of the five values
        t_fields = ((0, 2), (2, 2), (4, 1), (5, 2), (7, 1))
        for group in range((count + 4) // 5):
            position = group * group_bits
            low_parts = []
            packed = 0
            for t_low, t_width in t_fields:
                low_parts.append(bits(stream, position, width))
                position += width
                packed |= bits(stream, position, t_width) << t_low
                position += t_width
            for trit, low in zip(trit_decode(packed), low_parts):
                values.append(trit << width | low)
    elif quints:
        group_bits = 7 + 3 * width
        q_fields = ((0, 3), (3, 2), (5, 2))
        for group in range((count + 2) // 3):
            position = group * group_bits
            low_parts = []
            packed = 0
            for q_low, q_width in q_fields:
                low_parts.append(bits(stream, position, width))
                position += width
                packed |= bits(stream, position, q_width) << q_low
                position += q_width
            for quint, low in zip(quint_decode(packed), low_parts):
                values.append(quint << width | low)
    else:
        for index in range(count):
            values.append(bits(stream, index * width, width))
    return values[:count]


# UNQUANTIZATION

def unquantize_colour(value, levels):
    trits, quints, width = ISE_FORMS[levels]
    if not trits and not quints:
        return replicate(value, width, 8)

    multiplier, pattern = COLOUR_UNQUANT[levels]
    digit = value >> width
    binary = bits(value, 0, width)
    a_mask = 0x1FF if binary & 1 else 0
    b_term = pattern_value(pattern, binary)
    result = digit * multiplier + b_term
    result ^= a_mask
    return (a_mask & 0x80) | (result >> 2)


def unquantize_weight(value, levels):
    trits, quints, width = ISE_FORMS[levels]
    if not trits and not quints:
        result = replicate(value, width, 6)
    elif width == 0:
        result = WEIGHT_UNQUANT_TRIT_ONLY[value] if trits else WEIGHT_UNQUANT_QUINT_ONLY[value]
    else:
        multiplier, pattern = WEIGHT_UNQUANT[levels]
        digit = value >> width
        binary = bits(value, 0, width)
        a_mask = 0x7F if binary & 1 else 0
        result = digit * multiplier + pattern_value(pattern, binary)
        result ^= a_mask
        result = (a_mask & 0x20) | (result >> 2)

    if result > 32:
        result += 1
    return result


# COLOUR ENDPOINT MODES

def bit_transfer_signed(a, b):
    b = (b >> 1) | (a & 0x80)
    a = (a >> 1) & 0x3F
    if a & 0x20:
        a -= 0x40
    return a, b


def blue_contract(red, green, blue, alpha):
    return ((red + blue) >> 1, (green + blue) >> 1, blue, alpha)


def clamp_unorm8(colour):
    return tuple(min(max(channel, 0), 255) for channel in colour)


def decode_endpoints(mode, v):
    """Two RGBA8 endpoints of an LDR mode, or None for an HDR mode."""
    if mode in HDR_MODES:
        return None

    if mode == 0:
        return (v[0], v[0], v[0], 0xFF), (v[1], v[1], v[1], 0xFF)

    if mode == 1:
        l0 = (v[0] >> 2) | (v[1] & 0xC0)
        l1 = min(l0 + (v[1] & 0x3F), 0xFF)
        return (l0, l0, l0, 0xFF), (l1, l1, l1, 0xFF)

    if mode == 4:
        return (v[0], v[0], v[0], v[2]), (v[1], v[1], v[1], v[3])

    if mode == 5:
        d0, b0 = bit_transfer_signed(v[1], v[0])
        d1, b1 = bit_transfer_signed(v[3], v[2])
        e0 = (b0, b0, b0, b1)
        e1 = (b0 + d0, b0 + d0, b0 + d0, b1 + d1)
        return clamp_unorm8(e0), clamp_unorm8(e1)

    if mode == 6:
        e0 = (v[0] * v[3] >> 8, v[1] * v[3] >> 8, v[2] * v[3] >> 8, 0xFF)
        return e0, (v[0], v[1], v[2], 0xFF)

    if mode == 10:
        e0 = (v[0] * v[3] >> 8, v[1] * v[3] >> 8, v[2] * v[3] >> 8, v[4])
        return e0, (v[0], v[1], v[2], v[5])

    if mode in (8, 12):
        alpha0, alpha1 = (v[6], v[7]) if mode == 12 else (0xFF, 0xFF)
        if v[1] + v[3] + v[5] >= v[0] + v[2] + v[4]:
            return (v[0], v[2], v[4], alpha0), (v[1], v[3], v[5], alpha1)
        return blue_contract(v[1], v[3], v[5], alpha1), blue_contract(v[0], v[2], v[4], alpha0)

    # modes 9 and 13, base and offset
    pairs = 4 if mode == 13 else 3
    base = []
    offset = []
    for index in range(pairs):
        delta, value = bit_transfer_signed(v[2 * index + 1], v[2 * index])
        offset.append(delta)
        base.append(value)
    if pairs == 3:
        base.append(0xFF)
        offset.append(0)
    summed = [b + d for b, d in zip(base, offset)]
    if offset[0] + offset[1] + offset[2] >= 0:
        e0 = tuple(base)
        e1 = tuple(summed)
    else:
        e0 = blue_contract(*summed)
        e1 = blue_contract(*base)
    return clamp_unorm8(e0), clamp_unorm8(e1)


# BLOCK MODE

@dataclass
class BlockMode:
    void_extent: bool = False
    error: str = ""
    grid_width: int = 0
    grid_height: int = 0
    dual_plane: bool = False
    weight_levels: int = 0
    weight_count: int = 0
    weight_bits: int = 0


def decode_block_mode(mode, width, height):
    """Weight grid, weight range and planes from block bits 10 to 0."""
    if mode & 0x1FF == VOID_EXTENT_MODE:
        return BlockMode(void_extent=True)

    high = bits(mode, 9, 1)
    dual = bits(mode, 10, 1)
    a = bits(mode, 5, 2)
    b = bits(mode, 7, 2)

    if mode & 3:
        rho = bits(mode, 4, 1) | bits(mode, 0, 2) << 1
        layout = bits(mode, 2, 2)
        if layout == 0:
            grid = (b + 4, a + 2)
        elif layout == 1:
            grid = (b + 8, a + 2)
        elif layout == 2:
            grid = (a + 2, b + 8)
        elif mode & 0x100:
            grid = ((b & 1) + 2, a + 2)
        else:
            grid = (a + 2, (b & 1) + 6)
    else:
        rho = bits(mode, 4, 1) | bits(mode, 2, 2) << 1
        if rho < 2:
            return BlockMode(error="reserved block mode")
        if b == 0:
            grid = (12, a + 2)
        elif b == 1:
            grid = (a + 2, 12)
        elif b == 2:
            grid = (a + 6, bits(mode, 9, 2) + 6)
            dual = 0
            high = 0
        elif a == 0:
            grid = (6, 10)
        elif a == 1:
            grid = (10, 6)
        else:
            return BlockMode(error="reserved block mode")

    levels = WEIGHT_LEVELS[rho - 2 + 6 * high]
    count = grid[0] * grid[1] * (dual + 1)
    result = BlockMode(
        grid_width=grid[0],
        grid_height=grid[1],
        dual_plane=bool(dual),
        weight_levels=levels,
        weight_count=count,
        weight_bits=ise_bit_count(levels, count),
    )

    if count > MAX_WEIGHTS:
        result.error = "more than 64 weights"
    elif result.weight_bits > MAX_WEIGHT_BITS:
        result.error = "more than 96 weight bits"
    elif result.weight_bits < MIN_WEIGHT_BITS:
        result.error = "fewer than 24 weight bits"
    elif grid[0] > width or grid[1] > height:
        result.error = "weight grid larger than footprint"
    return result


# BLOCK CONFIGURATION

@dataclass
class BlockConfig:
    mode: BlockMode
    error: str = ""
    partitions: int = 1
    seed: int = 0
    endpoint_modes: list = field(default_factory=list)
    colour_count: int = 0
    colour_levels: int = 0
    colour_start: int = 17
    colour_bits: int = 0
    component: int = -1


def decode_config(block, width, height):
    """Every field that the colour and weight decode need, from the 128 bits."""
    mode = decode_block_mode(bits(block, 0, 11), width, height)
    config = BlockConfig(mode=mode)
    if mode.void_extent or mode.error:
        config.error = mode.error
        return config

    partitions = bits(block, 11, 2) + 1
    config.partitions = partitions
    if mode.dual_plane and partitions == 4:
        config.error = "dual plane with four partitions"
        return config

    below_weights = 128 - mode.weight_bits
    if partitions == 1:
        config.endpoint_modes = [bits(block, 13, 4)]
        config.colour_start = 17
    else:
        config.seed = bits(block, 13, 10)
        config.colour_start = 29
        encoded = bits(block, 23, 6)
        selector = encoded & 3
        if selector == 0:
            config.endpoint_modes = [encoded >> 2] * partitions
        else:
            extra_width = 3 * partitions - 4
            below_weights -= extra_width
            encoded |= bits(block, below_weights, extra_width) << 6
            base_class = selector - 1
            modes = []
            for index in range(partitions):
                class_bit = bits(encoded, 2 + index, 1)
                low = bits(encoded, 2 + partitions + 2 * index, 2)
                modes.append((base_class + class_bit) << 2 | low)
            config.endpoint_modes = modes

    if mode.dual_plane:
        below_weights -= 2
        config.component = bits(block, below_weights, 2)

    config.colour_count = sum(2 * ((endpoint_mode >> 2) + 1) for endpoint_mode in config.endpoint_modes)
    if config.colour_count > MAX_COLOUR_VALUES:
        config.error = "more than 18 colour values"
        return config

    available = below_weights - config.colour_start
    if available < (13 * config.colour_count + 4) // 5:
        config.error = "too few colour bits"
        return config

    for levels in COLOUR_LEVELS:
        if ise_bit_count(levels, config.colour_count) <= available:
            config.colour_levels = levels
            break
    config.colour_bits = ise_bit_count(config.colour_levels, config.colour_count)
    return config


# WEIGHT INFILL

def infill_scale(size):
    return (1024 + size // 2) // (size - 1)


def infill_position(size, grid_size, coordinate):
    """Grid cell and 4-bit fraction of one texel coordinate."""
    scaled = infill_scale(size) * coordinate
    grid = (scaled * (grid_size - 1) + 32) >> 6
    return grid >> 4, grid & 0xF


def infill_weight(plane, width, height, grid_width, grid_height, s, t):
    """Effective weight (0 to 64) of texel (s, t) from an unquantized plane."""
    js, fs = infill_position(width, grid_width, s)
    jt, ft = infill_position(height, grid_height, t)
    index = js + jt * grid_width

    def weight_at(position):
        # A neighbour past the grid edge always has a zero coefficient.
        return plane[position] if position < len(plane) else 0

    w11 = (fs * ft + 8) >> 4
    w10 = ft - w11
    w01 = fs - w11
    w00 = 16 - fs - ft + w11
    total = (
        weight_at(index) * w00
        + weight_at(index + 1) * w01
        + weight_at(index + grid_width) * w10
        + weight_at(index + grid_width + 1) * w11
    )
    return (total + 8) >> 4


# INTERPOLATION AND OUTPUT

def expand_endpoint(value, srgb):
    return value << 8 | (0x80 if srgb else value)


def interpolate(low, high, weight):
    return (low * (64 - weight) + high * weight + 32) >> 6


def output_channel(endpoint0, endpoint1, weight, srgb):
    return interpolate(expand_endpoint(endpoint0, srgb), expand_endpoint(endpoint1, srgb), weight) >> 8


# BLOCK DECODE

@dataclass
class DecodedBlock:
    width: int
    height: int
    srgb: bool
    error: str = ""
    constant: tuple = None
    config: BlockConfig = None
    colour_values: list = None
    endpoints: list = None
    planes: list = None


def decode_void_extent(block):
    if bits(block, 10, 2) != 3:
        return None, "void-extent reserved bits not set"
    if bits(block, 9, 1):
        return None, "HDR void-extent"
    low_s = bits(block, 12, 13)
    high_s = bits(block, 25, 13)
    low_t = bits(block, 38, 13)
    high_t = bits(block, 51, 13)
    all_ones = all(value == VOID_EXTENT_ALL_ONES for value in (low_s, high_s, low_t, high_t))
    if not all_ones and (low_s >= high_s or low_t >= high_t):
        return None, "void-extent low coordinate not below high"
    colour = tuple(bits(block, 64 + 16 * channel, 16) >> 8 for channel in range(4))
    return colour, ""


def decode_block(data, width, height, srgb):
    block = int.from_bytes(bytes(data), "little")
    decoded = DecodedBlock(width=width, height=height, srgb=srgb)
    config = decode_config(block, width, height)
    decoded.config = config

    if config.mode.void_extent:
        decoded.constant, decoded.error = decode_void_extent(block)
        return decoded
    if config.error:
        decoded.error = config.error
        return decoded

    colour_stream = bits(block, config.colour_start, config.colour_bits)
    raw_colours = ise_decode(colour_stream, config.colour_levels, config.colour_count)
    values = [unquantize_colour(value, config.colour_levels) for value in raw_colours]
    decoded.colour_values = values

    endpoints = []
    position = 0
    for endpoint_mode in config.endpoint_modes:
        count = 2 * ((endpoint_mode >> 2) + 1)
        endpoints.append(decode_endpoints(endpoint_mode, values[position:position + count]))
        position += count
    decoded.endpoints = endpoints

    mode = config.mode
    weight_stream = reverse_bits(block, 128) & ((1 << mode.weight_bits) - 1)
    raw_weights = ise_decode(weight_stream, mode.weight_levels, mode.weight_count)
    weights = [unquantize_weight(value, mode.weight_levels) for value in raw_weights]
    if mode.dual_plane:
        decoded.planes = [weights[0::2], weights[1::2]]
    else:
        decoded.planes = [weights]
    return decoded


def texel(decoded, s, t):
    """RGBA8 of footprint texel (s, t): column s, row t."""
    if decoded.error:
        return ERROR_COLOUR
    if decoded.constant is not None:
        return decoded.constant

    config = decoded.config
    mode = config.mode
    small = decoded.width * decoded.height < SMALL_BLOCK_TEXELS
    partition = select_partition(config.seed, s, t, 0, config.partitions, small)
    endpoint_pair = decoded.endpoints[partition]
    if endpoint_pair is None:
        return ERROR_COLOUR

    effective = [
        infill_weight(plane, decoded.width, decoded.height, mode.grid_width, mode.grid_height, s, t)
        for plane in decoded.planes
    ]
    colour = []
    for channel in range(4):
        weight = effective[1] if channel == config.component else effective[0]
        colour.append(output_channel(endpoint_pair[0][channel], endpoint_pair[1][channel], weight, decoded.srgb))
    return tuple(colour)


def decode_footprint(data, width, height, srgb):
    """Rows of RGBA8 texels for the whole footprint."""
    decoded = decode_block(data, width, height, srgb)
    return [[texel(decoded, s, t) for s in range(width)] for t in range(height)]


# TILE

def pack_rgba8(colour):
    return colour[0] | colour[1] << 8 | colour[2] << 16 | colour[3] << 24


def decode_tile(word, code, tile):
    width, height = formats.astc_footprint(code)
    srgb = formats.astc_is_srgb(code)
    origin_s = 4 * (tile & 3)
    origin_t = 4 * (tile >> 2 & 3)
    if origin_s >= width or origin_t >= height:
        return [0] * 16

    decoded = decode_block(word, width, height, srgb)
    texels = []
    for y in range(4):
        for x in range(4):
            s = origin_s + x
            t = origin_t + y
            if s < width and t < height:
                texels.append(pack_rgba8(texel(decoded, s, t)))
            else:
                texels.append(0)
    return texels
