"""ETC2 and EAC decode, as the Khronos Data Format Specification defines it."""

from . import formats
from .bc import SNORM_ONE, bits, pack_rgba8

# ETC2 TABLES
MODIFIERS = (
    (2, 8), (5, 17), (9, 29), (13, 42), (18, 60), (24, 80), (33, 106), (47, 183),
)
DISTANCES = (3, 6, 11, 16, 23, 32, 41, 64)

# EAC modifier tables, index 0..7 as stored
EAC_MODIFIERS = (
    (-3, -6, -9, -15, 2, 5, 8, 14),
    (-3, -7, -10, -13, 2, 6, 9, 12),
    (-2, -5, -8, -13, 1, 4, 7, 12),
    (-2, -4, -6, -13, 1, 3, 5, 12),
    (-3, -6, -8, -12, 2, 5, 7, 11),
    (-3, -7, -9, -11, 2, 6, 8, 10),
    (-4, -7, -8, -11, 3, 6, 7, 10),
    (-3, -5, -8, -11, 2, 4, 7, 10),
    (-2, -6, -8, -10, 1, 5, 7, 9),
    (-2, -5, -8, -10, 1, 4, 7, 9),
    (-2, -4, -8, -10, 1, 3, 7, 9),
    (-2, -5, -7, -10, 1, 4, 6, 9),
    (-3, -4, -7, -10, 2, 3, 6, 9),
    (-1, -2, -3, -10, 0, 1, 2, 9),
    (-4, -6, -8, -9, 3, 5, 7, 8),
    (-3, -5, -7, -9, 2, 4, 6, 8),
)

TRANSPARENT = (0, 0, 0, 0)


def block_word(block):
    return int.from_bytes(bytes(block[0:8]), "big")


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def extend_4(value):
    return value << 4 | value


def extend_5(value):
    return value << 3 | value >> 2


def extend_6(value):
    return value << 2 | value >> 4


def extend_7(value):
    return value << 1 | value >> 6


def signed_3(value):
    return value - 8 if value & 4 else value


def pixel_index(word, texel):
    """Two-bit index of tile texel 4*y + x: MSB at bit 16 + 4x + y, LSB at bit 4x + y."""
    column_major = 4 * (texel % 4) + texel // 4
    return bits(word, 16 + column_major, 1) << 1 | bits(word, column_major, 1)


# ETC2 MODE DECODE

def etc2_mode(word, punchthrough):
    """One of 'individual', 'differential', 'T', 'H' and 'planar'."""
    if not punchthrough and not bits(word, 33, 1):
        return "individual"
    if not 0 <= bits(word, 59, 5) + signed_3(bits(word, 56, 3)) <= 31:
        return "T"
    if not 0 <= bits(word, 51, 5) + signed_3(bits(word, 48, 3)) <= 31:
        return "H"
    if not 0 <= bits(word, 43, 5) + signed_3(bits(word, 40, 3)) <= 31:
        return "planar"
    return "differential"


# INDIVIDUAL AND DIFFERENTIAL

def subblock_bases(word, mode):
    """Base colours of subblocks 1 and 2 as RGB888."""
    if mode == "individual":
        first = tuple(extend_4(bits(word, shift, 4)) for shift in (60, 52, 44))
        second = tuple(extend_4(bits(word, shift, 4)) for shift in (56, 48, 40))
        return first, second
    base = [bits(word, shift, 5) for shift in (59, 51, 43)]
    delta = [signed_3(bits(word, shift, 3)) for shift in (56, 48, 40)]
    first = tuple(extend_5(value) for value in base)
    second = tuple(extend_5(base[c] + delta[c]) for c in range(3))
    return first, second


def subblock_of(word, texel):
    """0 or 1; the flip bit splits the block into top and bottom halves."""
    x = texel % 4
    y = texel // 4
    if bits(word, 32, 1):
        return 0 if y < 2 else 1
    return 0 if x < 2 else 1


def subblock_modifier(table, index, transparent_allowed):
    small, large = MODIFIERS[table]
    if transparent_allowed:
        return (0, large, 0, -large)[index]
    return (small, large, -small, -large)[index]


def decode_subblocks(word, mode, punchthrough):
    opaque = not punchthrough or bits(word, 33, 1)
    bases = subblock_bases(word, mode)
    tables = (bits(word, 37, 3), bits(word, 34, 3))
    texels = []
    for texel in range(16):
        index = pixel_index(word, texel)
        if not opaque and index == 2:
            texels.append(TRANSPARENT)
            continue
        subblock = subblock_of(word, texel)
        modifier = subblock_modifier(tables[subblock], index, not opaque)
        rgb = tuple(clamp(value + modifier, 0, 255) for value in bases[subblock])
        texels.append((*rgb, 255))
    return texels


# T AND H MODES

def t_paint_colours(word):
    red1 = bits(word, 59, 2) << 2 | bits(word, 56, 2)
    base1 = (extend_4(red1), extend_4(bits(word, 52, 4)), extend_4(bits(word, 48, 4)))
    base2 = tuple(extend_4(bits(word, shift, 4)) for shift in (44, 40, 36))
    distance = DISTANCES[bits(word, 34, 2) << 1 | bits(word, 32, 1)]
    return [
        base1,
        tuple(clamp(value + distance, 0, 255) for value in base2),
        base2,
        tuple(clamp(value - distance, 0, 255) for value in base2),
    ]


def h_paint_colours(word):
    green1 = bits(word, 56, 3) << 1 | bits(word, 52, 1)
    blue1 = bits(word, 51, 1) << 3 | bits(word, 47, 3)
    base1 = (extend_4(bits(word, 59, 4)), extend_4(green1), extend_4(blue1))
    base2 = tuple(extend_4(bits(word, shift, 4)) for shift in (43, 39, 35))

    # The distance index LSB is the order of the two base colours
    value1 = base1[0] << 16 | base1[1] << 8 | base1[2]
    value2 = base2[0] << 16 | base2[1] << 8 | base2[2]
    order = 1 if value1 >= value2 else 0
    distance = DISTANCES[bits(word, 34, 1) << 2 | bits(word, 32, 1) << 1 | order]
    return [
        tuple(clamp(value + distance, 0, 255) for value in base1),
        tuple(clamp(value - distance, 0, 255) for value in base1),
        tuple(clamp(value + distance, 0, 255) for value in base2),
        tuple(clamp(value - distance, 0, 255) for value in base2),
    ]


def decode_paint(word, mode, punchthrough):
    opaque = not punchthrough or bits(word, 33, 1)
    paint = t_paint_colours(word) if mode == "T" else h_paint_colours(word)
    texels = []
    for texel in range(16):
        index = pixel_index(word, texel)
        if not opaque and index == 2:
            texels.append(TRANSPARENT)
        else:
            texels.append((*paint[index], 255))
    return texels


# PLANAR MODE

def planar_colours(word):
    """Colours O, H and V as RGB888."""
    origin = (
        extend_6(bits(word, 57, 6)),
        extend_7(bits(word, 56, 1) << 6 | bits(word, 49, 6)),
        extend_6(bits(word, 48, 1) << 5 | bits(word, 43, 2) << 3 | bits(word, 39, 3)),
    )
    horizontal = (
        extend_6(bits(word, 34, 5) << 1 | bits(word, 32, 1)),
        extend_7(bits(word, 25, 7)),
        extend_6(bits(word, 19, 6)),
    )
    vertical = (
        extend_6(bits(word, 13, 6)),
        extend_7(bits(word, 6, 7)),
        extend_6(bits(word, 0, 6)),
    )
    return origin, horizontal, vertical


def decode_planar(word):
    origin, horizontal, vertical = planar_colours(word)
    texels = []
    for texel in range(16):
        x = texel % 4
        y = texel // 4
        rgb = tuple(
            clamp((x * (horizontal[c] - origin[c]) + y * (vertical[c] - origin[c]) + 4 * origin[c] + 2) >> 2, 0, 255)
            for c in range(3)
        )
        texels.append((*rgb, 255))
    return texels


def decode_etc2_rgb(block, punchthrough):
    """Sixteen (R, G, B, A) tuples of an 8-byte ETC2 RGB8 or RGB8A1 block."""
    word = block_word(block)
    mode = etc2_mode(word, punchthrough)
    if mode in ("individual", "differential"):
        return decode_subblocks(word, mode, punchthrough)
    if mode in ("T", "H"):
        return decode_paint(word, mode, punchthrough)
    return decode_planar(word)


# EAC

def eac_fields(block):
    """Base codeword, multiplier, table and the sixteen 3-bit indices in tile order."""
    word = block_word(block)
    indices = []
    for texel in range(16):
        column_major = 4 * (texel % 4) + texel // 4
        indices.append(bits(word, 45 - 3 * column_major, 3))
    return bits(word, 56, 8), bits(word, 52, 4), bits(word, 48, 4), indices


def decode_eac8(block):
    """RGBA8 alpha: clamp255(base + modifier * multiplier); a zero multiplier gives the base."""
    base, multiplier, table, indices = eac_fields(block)
    return [clamp(base + EAC_MODIFIERS[table][index] * multiplier, 0, 255) for index in indices]


def decode_eac11(block, signed):
    """11-bit values: 0..2047 unsigned, -1023..1023 signed."""
    base, multiplier, table, indices = eac_fields(block)
    if signed:
        base = base - 256 if base > 127 else base
        base = max(base, -127) * 8
        low = -1023
        high = 1023
    else:
        base = base * 8 + 4
        low = 0
        high = 2047

    # A zero multiplier means one eighth, so the modifier is added unscaled
    scale = multiplier * 8 if multiplier else 1
    return [clamp(base + EAC_MODIFIERS[table][index] * scale, low, high) for index in indices]


def eac11_to_8(value, signed):
    if not signed:
        return (value * 255 + 1024) // 2048
    magnitude = (abs(value) * 127 + 512) // 1024
    return -magnitude if value < 0 else magnitude


def decode_eac_channel(block, signed):
    return [eac11_to_8(value, signed) for value in decode_eac11(block, signed)]


# DISPATCH

def decode(block, code):
    """Sixteen texels of one ETC2 or EAC block (8 or 16 bytes)."""
    if code in (formats.ETC2_RGB8, formats.ETC2_RGB8A1):
        texels = decode_etc2_rgb(block[0:8], code == formats.ETC2_RGB8A1)
        return [pack_rgba8(*texel) for texel in texels]
    if code == formats.ETC2_RGBA8:
        alpha = decode_eac8(block[0:8])
        colour = decode_etc2_rgb(block[8:16], False)
        return [pack_rgba8(*colour[t][0:3], alpha[t]) for t in range(16)]
    if code in (formats.EAC_R11_UNORM, formats.EAC_R11_SNORM):
        signed = code == formats.EAC_R11_SNORM
        red = decode_eac_channel(block[0:8], signed)
        alpha = SNORM_ONE if signed else 255
        return [pack_rgba8(red[t], 0, 0, alpha) for t in range(16)]
    if code in (formats.EAC_RG11_UNORM, formats.EAC_RG11_SNORM):
        signed = code == formats.EAC_RG11_SNORM
        red = decode_eac_channel(block[0:8], signed)
        green = decode_eac_channel(block[8:16], signed)
        alpha = SNORM_ONE if signed else 255
        return [pack_rgba8(red[t], green[t], 0, alpha) for t in range(16)]
    raise ValueError(f"not an ETC2 or EAC format code: {code}")
