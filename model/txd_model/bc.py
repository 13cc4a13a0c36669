"""BC1 to BC5 and BC7 decode, as the interpolator lanes compute it."""

from dataclasses import dataclass

from . import formats

# WEIGHT TABLES
# The weight is the share of endpoint 1 in 64ths, indexed by the stored code.
WEIGHTS_2 = (0, 21, 43, 64)
WEIGHTS_3 = (0, 9, 18, 27, 37, 46, 55, 64)
WEIGHTS_4 = (0, 4, 9, 13, 17, 21, 26, 30, 34, 38, 43, 47, 51, 55, 60, 64)
BC1_WEIGHTS_FOUR = (0, 64, 21, 43)
BC1_WEIGHTS_THREE = (0, 64, 32)
# BC4 and BC5 weights are in 256ths, so that a value of exactly 0.0 between
# snorm endpoints of opposite sign comes out exactly, as Direct3D requires.
BC4_WEIGHTS_EIGHT = (0, 256, 37, 73, 110, 146, 183, 219)
BC4_WEIGHTS_SIX = (0, 256, 51, 102, 154, 205)

OPAQUE = 255
SNORM_ONE = 127


def interpolate(endpoint0, endpoint1, weight):
    """One lane channel, weight in 64ths. Python's >> is an arithmetic shift, as in the lane."""
    return interpolate_fine(endpoint0, endpoint1, 4 * weight)


def interpolate_fine(endpoint0, endpoint1, weight):
    """One lane channel, weight in 256ths; a weight of 4w gives the 64ths result exactly."""
    return (endpoint0 * (256 - weight) + endpoint1 * weight + 128) >> 8


def pack_rgba8(red, green, blue, alpha):
    return (red & 0xFF) | (green & 0xFF) << 8 | (blue & 0xFF) << 16 | (alpha & 0xFF) << 24


def block_int(block):
    return int.from_bytes(bytes(block), "little")


def bits(value, low, count):
    return value >> low & ((1 << count) - 1)


# BC1 COLOUR BLOCK

def expand_565(colour):
    red = bits(colour, 11, 5)
    green = bits(colour, 5, 6)
    blue = bits(colour, 0, 5)
    return (red << 3 | red >> 2, green << 2 | green >> 4, blue << 3 | blue >> 2)


def colour_palette(block, three_colour_allowed):
    """Four RGBA entries of a BC1 colour block (8 bytes)."""
    word = block_int(block)
    colour0 = bits(word, 0, 16)
    colour1 = bits(word, 16, 16)
    endpoint0 = expand_565(colour0)
    endpoint1 = expand_565(colour1)

    # BC2 and BC3 colour blocks always take the four-colour table
    if colour0 > colour1 or not three_colour_allowed:
        weights = BC1_WEIGHTS_FOUR
    else:
        weights = BC1_WEIGHTS_THREE

    palette = []
    for weight in weights:
        rgb = [interpolate(endpoint0[c], endpoint1[c], weight) for c in range(3)]
        palette.append((*rgb, OPAQUE))
    if len(palette) == 3:
        palette.append((0, 0, 0, 0))
    return palette


def colour_indices(block):
    word = block_int(block)
    return [bits(word, 32 + 2 * texel, 2) for texel in range(16)]


def decode_colour(block, three_colour_allowed):
    palette = colour_palette(block, three_colour_allowed)
    return [palette[index] for index in colour_indices(block)]


# BC4 SCALAR BLOCK

def scalar_palette(block, signed):
    """Eight values of a BC4 block (8 bytes), unorm 0..255 or snorm -127..127."""
    code0 = block[0]
    code1 = block[1]
    if signed:
        code0 = code0 - 256 if code0 > 127 else code0
        code1 = code1 - 256 if code1 > 127 else code1
        low = -SNORM_ONE
        high = SNORM_ONE
    else:
        low = 0
        high = 255

    # Mode from the raw codes, then -128 is taken as -127
    eight_values = code0 > code1
    endpoint0 = max(code0, -SNORM_ONE) if signed else code0
    endpoint1 = max(code1, -SNORM_ONE) if signed else code1

    if eight_values:
        return [interpolate_fine(endpoint0, endpoint1, weight) for weight in BC4_WEIGHTS_EIGHT]
    palette = [interpolate_fine(endpoint0, endpoint1, weight) for weight in BC4_WEIGHTS_SIX]
    return palette + [low, high]


def scalar_indices(block):
    word = block_int(block)
    return [bits(word, 16 + 3 * texel, 3) for texel in range(16)]


def decode_scalar(block, signed):
    palette = scalar_palette(block, signed)
    return [palette[index] for index in scalar_indices(block)]


# BC1 TO BC5

def decode_bc1(block):
    return [pack_rgba8(*texel) for texel in decode_colour(block[0:8], True)]


def bc2_alpha(block):
    word = block_int(block[0:8])
    return [bits(word, 4 * texel, 4) * 17 for texel in range(16)]


def decode_bc2(block):
    colour = decode_colour(block[8:16], False)
    alpha = bc2_alpha(block)
    return [pack_rgba8(*colour[t][0:3], alpha[t]) for t in range(16)]


def decode_bc3(block):
    colour = decode_colour(block[8:16], False)
    alpha = decode_scalar(block[0:8], False)
    return [pack_rgba8(*colour[t][0:3], alpha[t]) for t in range(16)]


def decode_bc4(block, signed):
    alpha = SNORM_ONE if signed else OPAQUE
    red = decode_scalar(block[0:8], signed)
    return [pack_rgba8(red[t], 0, 0, alpha) for t in range(16)]


def decode_bc5(block, signed):
    alpha = SNORM_ONE if signed else OPAQUE
    red = decode_scalar(block[0:8], signed)
    green = decode_scalar(block[8:16], signed)
    return [pack_rgba8(red[t], green[t], 0, alpha) for t in range(16)]


# BC7 TABLES
# Subset of each texel, texel 4*y + x left to right, one string per partition.
PARTITIONS_2 = (
    "0011001100110011", "0001000100010001", "0111011101110111", "0001001100110111",
    "0000000100010011", "0011011101111111", "0001001101111111", "0000000100110111",
    "0000000000010011", "0011011111111111", "0000000101111111", "0000000000010111",
    "0001011111111111", "0000000011111111", "0000111111111111", "0000000000001111",
    "0000100011101111", "0111000100000000", "0000000010001110", "0111001100010000",
    "0011000100000000", "0000100011001110", "0000000010001100", "0111001100110001",
    "0011000100010000", "0000100010001100", "0110011001100110", "0011011001101100",
    "0001011111101000", "0000111111110000", "0111000110001110", "0011100110011100",
    "0101010101010101", "0000111100001111", "0101101001011010", "0011001111001100",
    "0011110000111100", "0101010110101010", "0110100101101001", "0101101010100101",
    "0111001111001110", "0001001111001000", "0011001001001100", "0011101111011100",
    "0110100110010110", "0011110011000011", "0110011010011001", "0000011001100000",
    "0100111001000000", "0010011100100000", "0000001001110010", "0000010011100100",
    "0110110010010011", "0011011011001001", "0110001110011100", "0011100111000110",
    "0110110011001001", "0110001100111001", "0111111010000001", "0001100011100111",
    "0000111100110011", "0011001111110000", "0010001011101110", "0100010001110111",
)

PARTITIONS_3 = (
    "0011001102212222", "0001001122112221", "0000200122112211", "0222002200110111",
    "0000000011221122", "0011001100220022", "0022002211111111", "0011001122112211",
    "0000000011112222", "0000111111112222", "0000111122222222", "0012001200120012",
    "0112011201120112", "0122012201220122", "0011011211221222", "0011200122002220",
    "0001001101121122", "0111001120012200", "0000112211221122", "0022002200221111",
    "0111011102220222", "0001000122212221", "0000001101220122", "0000110022102210",
    "0122012200110000", "0012001211222222", "0110122112210110", "0000011012211221",
    "0022110211020022", "0110011020022222", "0011012201220011", "0000200022112221",
    "0000000211221222", "0222002200120011", "0011001200220222", "0120012001200120",
    "0000111122220000", "0120120120120120", "0120201212010120", "0011220011220011",
    "0011112222000011", "0101010122222222", "0000000021212121", "0022112200221122",
    "0022001100220011", "0220122102201221", "0101222222220101", "0000212121212121",
    "0101010101012222", "0222011102220111", "0002111200021112", "0000211221122112",
    "0222011101110222", "0002111211120002", "0110011001102222", "0000000021122112",
    "0110011022222222", "0022001100110022", "0022112211220022", "0000000000002112",
    "0002000100020001", "0222122202221222", "0101222222222222", "0111201122012220",
)

ANCHORS_2 = (
    15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15,
    15, 2, 8, 2, 2, 8, 8, 15, 2, 8, 2, 2, 8, 8, 2, 2,
    15, 15, 6, 8, 2, 8, 15, 15, 2, 8, 2, 2, 2, 15, 15, 6,
    6, 2, 6, 8, 15, 15, 2, 2, 15, 15, 15, 15, 15, 2, 2, 15,
)

ANCHORS_3_SECOND = (
    3, 3, 15, 15, 8, 3, 15, 15, 8, 8, 6, 6, 6, 5, 3, 3,
    3, 3, 8, 15, 3, 3, 6, 10, 5, 8, 8, 6, 8, 5, 15, 15,
    8, 15, 3, 5, 6, 10, 8, 15, 15, 3, 15, 5, 15, 15, 15, 15,
    3, 15, 5, 5, 5, 8, 5, 10, 5, 10, 8, 13, 15, 12, 3, 3,
)

ANCHORS_3_THIRD = (
    15, 8, 8, 3, 15, 15, 3, 8, 15, 15, 15, 15, 15, 15, 15, 8,
    15, 8, 15, 3, 15, 8, 15, 8, 3, 15, 6, 10, 15, 15, 10, 8,
    15, 3, 15, 10, 10, 8, 9, 10, 6, 15, 8, 15, 3, 6, 6, 8,
    15, 3, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 3, 15, 15, 8,
)


@dataclass(frozen=True)
class Bc7Mode:
    subsets: int
    partition_bits: int
    rotation_bits: int
    selector_bits: int
    colour_bits: int
    alpha_bits: int
    endpoint_pbits: int
    shared_pbits: int
    index_bits: int
    second_index_bits: int


BC7_MODES = (
    Bc7Mode(3, 4, 0, 0, 4, 0, 1, 0, 3, 0),
    Bc7Mode(2, 6, 0, 0, 6, 0, 0, 1, 3, 0),
    Bc7Mode(3, 6, 0, 0, 5, 0, 0, 0, 2, 0),
    Bc7Mode(2, 6, 0, 0, 7, 0, 1, 0, 2, 0),
    Bc7Mode(1, 0, 2, 1, 5, 6, 0, 0, 2, 3),
    Bc7Mode(1, 0, 2, 0, 7, 8, 0, 0, 2, 2),
    Bc7Mode(1, 0, 0, 0, 7, 7, 1, 0, 4, 0),
    Bc7Mode(2, 6, 0, 0, 5, 5, 1, 0, 2, 0),
)


class BitReader:
    """Fields taken in order from bit 0 of a block."""

    def __init__(self, value):
        self.value = value
        self.position = 0

    def take(self, count):
        field = bits(self.value, self.position, count)
        self.position += count
        return field


def subset_of(subsets, partition, texel):
    if subsets == 1:
        return 0
    table = PARTITIONS_2 if subsets == 2 else PARTITIONS_3
    return int(table[partition][texel])


def anchor_texels(subsets, partition):
    if subsets == 1:
        return (0,)
    if subsets == 2:
        return (0, ANCHORS_2[partition])
    return (0, ANCHORS_3_SECOND[partition], ANCHORS_3_THIRD[partition])


def read_indices(reader, index_bits, anchors):
    """Sixteen indices; an anchor texel stores one bit fewer (its top bit is 0)."""
    return [reader.take(index_bits - 1 if texel in anchors else index_bits) for texel in range(16)]


# BC7 DECODE STEPS

def bc7_mode(word):
    """Mode from the count of zeros below the lowest set bit; None for the reserved mode."""
    for mode in range(8):
        if word >> mode & 1:
            return mode
    return None


@dataclass
class Bc7Fields:
    mode: int
    partition: int
    rotation: int
    selector: int
    colour: list        # [endpoint][channel] with endpoint = 2*subset + end
    alpha: list         # [endpoint]
    pbits: list         # one per endpoint after sharing
    indices: list
    second_indices: list


def bc7_fields(word, mode):
    """Raw fields, in the order the block stores them."""
    spec = BC7_MODES[mode]
    reader = BitReader(word)
    reader.take(mode + 1)
    partition = reader.take(spec.partition_bits)
    rotation = reader.take(spec.rotation_bits)
    selector = reader.take(spec.selector_bits)

    endpoints = 2 * spec.subsets
    colour = [[0, 0, 0] for _ in range(endpoints)]
    for channel in range(3):
        for endpoint in range(endpoints):
            colour[endpoint][channel] = reader.take(spec.colour_bits)
    alpha = [reader.take(spec.alpha_bits) for _ in range(endpoints)]

    if spec.endpoint_pbits:
        pbits = [reader.take(1) for _ in range(endpoints)]
    elif spec.shared_pbits:
        shared = [reader.take(1) for _ in range(spec.subsets)]
        pbits = [shared[endpoint // 2] for endpoint in range(endpoints)]
    else:
        pbits = [None] * endpoints

    anchors = anchor_texels(spec.subsets, partition)
    indices = read_indices(reader, spec.index_bits, anchors)
    second_indices = []
    if spec.second_index_bits:
        second_indices = read_indices(reader, spec.second_index_bits, (0,))
    return Bc7Fields(mode, partition, rotation, selector, colour, alpha, pbits, indices, second_indices)


def expand_to_8(value, precision):
    value <<= 8 - precision
    return value | value >> precision


def bc7_unquantize(fields):
    """Endpoints as RGBA8, [endpoint][channel], after p-bit insertion and bit replication."""
    spec = BC7_MODES[fields.mode]
    colour_precision = spec.colour_bits
    alpha_precision = spec.alpha_bits
    if fields.pbits[0] is not None:
        colour_precision += 1
        if alpha_precision:
            alpha_precision += 1

    endpoints = []
    for endpoint, rgb in enumerate(fields.colour):
        pbit = fields.pbits[endpoint]
        values = list(rgb) + [fields.alpha[endpoint]]
        if pbit is not None:
            values = [value << 1 | pbit for value in values]
        channels = [expand_to_8(value, colour_precision) for value in values[0:3]]
        if alpha_precision:
            channels.append(expand_to_8(values[3], alpha_precision))
        else:
            channels.append(OPAQUE)
        endpoints.append(channels)
    return endpoints


@dataclass
class Bc7Block:
    mode: int               # None for the reserved mode
    partition: int
    rotation: int
    selector: int
    endpoints: list         # [endpoint][channel] RGBA8, endpoint = 2*subset + end
    subsets: list           # per texel
    colour_indices: list    # per texel
    alpha_indices: list     # per texel
    colour_weights: list    # per texel, 0..64
    alpha_weights: list     # per texel, 0..64


def weight_table(index_bits):
    return {2: WEIGHTS_2, 3: WEIGHTS_3, 4: WEIGHTS_4}[index_bits]


def decode_bc7_block(block):
    """Mode, partition, unquantized endpoints and per-texel indices and weights."""
    word = block_int(block)
    mode = bc7_mode(word)
    if mode is None:
        return Bc7Block(None, 0, 0, 0, [], [0] * 16, [0] * 16, [0] * 16, [0] * 16, [0] * 16)

    spec = BC7_MODES[mode]
    fields = bc7_fields(word, mode)
    endpoints = bc7_unquantize(fields)
    subsets = [subset_of(spec.subsets, fields.partition, texel) for texel in range(16)]

    # Index selection: the selector bit hands the second index set to colour
    colour_indices = fields.indices
    colour_bits = spec.index_bits
    alpha_indices = fields.indices
    alpha_bits = spec.index_bits
    if spec.second_index_bits:
        if fields.selector:
            colour_indices = fields.second_indices
            colour_bits = spec.second_index_bits
        else:
            alpha_indices = fields.second_indices
            alpha_bits = spec.second_index_bits

    colour_weights = [weight_table(colour_bits)[index] for index in colour_indices]
    alpha_weights = [weight_table(alpha_bits)[index] for index in alpha_indices]
    return Bc7Block(mode, fields.partition, fields.rotation, fields.selector, endpoints, subsets,
                    list(colour_indices), list(alpha_indices), colour_weights, alpha_weights)


def bc7_texels(state):
    if state.mode is None:
        return [0] * 16
    texels = []
    for texel in range(16):
        subset = state.subsets[texel]
        endpoint0 = state.endpoints[2 * subset]
        endpoint1 = state.endpoints[2 * subset + 1]
        rgba = [interpolate(endpoint0[c], endpoint1[c], state.colour_weights[texel]) for c in range(3)]
        rgba.append(interpolate(endpoint0[3], endpoint1[3], state.alpha_weights[texel]))

        # Rotation 1, 2 and 3 swap alpha with red, green and blue
        if state.rotation:
            channel = state.rotation - 1
            rgba[channel], rgba[3] = rgba[3], rgba[channel]
        texels.append(pack_rgba8(*rgba))
    return texels


def decode_bc7(block):
    return bc7_texels(decode_bc7_block(block))


# DISPATCH

def decode(block, code):
    """Sixteen texels of one BC1 to BC5 or BC7 block (8 or 16 bytes)."""
    if code == formats.BC1:
        return decode_bc1(block)
    if code == formats.BC2:
        return decode_bc2(block)
    if code == formats.BC3:
        return decode_bc3(block)
    if code in (formats.BC4_UNORM, formats.BC4_SNORM):
        return decode_bc4(block, code == formats.BC4_SNORM)
    if code in (formats.BC5_UNORM, formats.BC5_SNORM):
        return decode_bc5(block, code == formats.BC5_SNORM)
    if code == formats.BC7:
        return decode_bc7(block)
    raise ValueError(f"not a BC1 to BC5 or BC7 format code: {code}")
