import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from txd_model import bc, bc6h, decode, formats  # noqa: E402

HALF_ONE = 0x3C00 << 48


def rgba(texel):
    return tuple(texel >> (8 * channel) & 0xFF for channel in range(4))


def signed_byte(value):
    return value - 256 if value > 127 else value


def half_texel(red, green, blue):
    return HALF_ONE | blue << 32 | green << 16 | red


# DIRECTED BC1 TO BC5

def test_bc1_four_colour():
    # Red 0xF800 over blue 0x001F, codes 0..3 on texels 0..3. Code 2 is
    # (255*43 + 0*21 + 32) >> 6 = 171 red and (255*21 + 32) >> 6 = 84 blue.
    texels = bc.decode(bytes.fromhex("00f81f00e4000000"), formats.BC1)
    assert texels[0:4] == [0xFF0000FF, 0xFFFF0000, 0xFF5400AB, 0xFFAB0054]
    assert texels[4:] == [0xFF0000FF] * 12


def test_bc1_three_colour_and_transparent():
    # Blue below red, so code 2 is the mean (255*32 + 32) >> 6 = 128 and code 3 is transparent black.
    texels = bc.decode(bytes.fromhex("1f0000f8e4000000"), formats.BC1)
    assert texels[0:4] == [0xFFFF0000, 0xFF0000FF, 0xFF800080, 0x00000000]


def test_bc1_endpoint_bit_replication():
    # 0x8410 is 16, 32, 16 in 5:6:5, which replicate to 132, 130, 132.
    texels = bc.decode(bytes.fromhex("1084000000000000"), formats.BC1)
    assert texels == [0xFF848284] * 16


def test_bc2_explicit_alpha_and_four_colour():
    # Alpha nibbles 0, 15, 10 give 0, 255, 170. The colour endpoints are in
    # three-colour order, yet BC2 always uses the four-colour table.
    block = bytes.fromhex("f00a000000000000" "1f0000f80e000000")
    texels = [rgba(texel) for texel in bc.decode(block, formats.BC2)]
    assert texels[0:3] == [(84, 0, 171, 0), (171, 0, 84, 255), (0, 0, 255, 170)]


def test_bc3_alpha_eight_values():
    # Alpha 255 over 0 with codes 0..7 on texels 0..7, weights in 256ths 0, 256, 37, 73, 110, 146, 183, 219.
    block = bytes.fromhex("ff0088c6fa000000" "1084000000000000")
    alpha = [rgba(texel)[3] for texel in bc.decode(block, formats.BC3)]
    assert alpha[0:8] == [255, 0, 218, 182, 145, 110, 73, 37]
    assert [rgba(texel)[0:3] for texel in bc.decode(block, formats.BC3)][0] == (132, 130, 132)


def test_bc4_unorm_six_values():
    # 0 below 255, so codes 2..5 take weights 51, 102, 154, 205 (256ths) and codes 6 and 7 are 0 and 255.
    texels = bc.decode(bytes.fromhex("00ff88c6fa000000"), formats.BC4_UNORM)
    assert [rgba(texel) for texel in texels[0:8]] == [
        (0, 0, 0, 255), (255, 0, 0, 255), (51, 0, 0, 255), (102, 0, 0, 255),
        (153, 0, 0, 255), (204, 0, 0, 255), (0, 0, 0, 255), (255, 0, 0, 255),
    ]


def test_bc4_snorm_minus_128_taken_as_minus_127():
    # Raw -128 against 127 chooses six values, then -128 reads as -127.
    # Code 2 is (-127*205 + 127*51 + 128) >> 8 = -76, code 5 is 76.
    texels = bc.decode(bytes.fromhex("807f88c6fa000000"), formats.BC4_SNORM)
    red = [signed_byte(rgba(texel)[0]) for texel in texels[0:8]]
    assert red == [-127, 127, -76, -26, 26, 76, -127, 127]
    assert texels[0] == 0x7F000081


def test_bc5_snorm_channels():
    block = bytes.fromhex("807f88c6fa000000" "7f80000000000000")
    texels = bc.decode(block, formats.BC5_SNORM)
    assert rgba(texels[2]) == (0xB4, 0x7F, 0, 0x7F)


def test_eight_byte_half_select():
    word = bytes.fromhex("1084000000000000" "00f81f0000000000")
    assert decode.decode_tile(word, formats.BC1, 0) == [0xFF848284] * 16
    assert decode.decode_tile(word, formats.BC1, 1) == [0xFF0000FF] * 16


# DIRECTED BC7

def test_bc7_mode6_endpoints_and_weights():
    # Mode 6, R 0/127, G 127/0, B 64/64, A 127/127, p-bits 0 and 1, index i on
    # texel i. Endpoints (0, 254, 128, 254) and (255, 1, 129, 255); texel 5
    # has weight 21, so R = (255*21 + 32) >> 6 = 84 and G = (254*43 + 21 + 32) >> 6 = 171.
    block = bytes.fromhex("40c0ff0f0002ff7f1132547698badcfe")
    state = bc.decode_bc7_block(block)
    assert state.mode == 6
    assert state.endpoints == [[0, 254, 128, 254], [255, 1, 129, 255]]
    assert state.colour_indices == list(range(16))
    assert state.colour_weights == list(bc.WEIGHTS_4)
    texels = bc.bc7_texels(state)
    assert [texels[0], texels[5], texels[15]] == [0xFE80FE00, 0xFE80AB54, 0xFF8101FF]


def test_bc7_mode4_rotation_and_index_selector():
    # Rotation 1 swaps alpha and red; selector 1 gives colour the 3-bit set.
    # Texel 0 has colour red and alpha code 1 (weight 21, 84), so after the swap (84, 0, 0, 255).
    block = bytes.fromhex("b01f800f00f0ffffffff390000000000")
    state = bc.decode_bc7_block(block)
    assert (state.mode, state.rotation, state.selector) == (4, 1, 1)
    assert state.alpha_weights[0:2] == [21, 64]
    assert state.colour_weights[0:2] == [0, 64]
    assert bc.bc7_texels(state)[0:3] == [0xFF000054, 0x0000FFFF, 0xFF0000FF]


def test_bc7_reserved_mode_is_zero():
    assert bc.decode(bytes(16), formats.BC7) == [0] * 16
    assert bc.decode(bytes([0]) + bytes(range(1, 16)), formats.BC7) == [0] * 16


# DIRECTED BC6H

BC6H_MODE3 = bytes.fromhex("03000000f8ffffff1132547698badcfe")


def test_bc6h_unsigned_untransformed():
    # Mode 3 (10.10): 0 and 1023 unquantize to 0 and 0xFFFF. Texel 8 has
    # weight 34: (65535*34 + 32) >> 6 = 34815, and 34815*31 >> 6 = 0x41DF.
    state = bc6h.decode_block(BC6H_MODE3, False)
    assert state.mode == 3
    assert state.unquantized == [[0, 0, 0], [0xFFFF, 0xFFFF, 0xFFFF]]
    texels = bc6h.texels(state, False)
    assert texels[0] == HALF_ONE
    assert texels[1] == half_texel(0x07C0, 0x07C0, 0x07C0)
    assert texels[8] == half_texel(0x41DF, 0x41DF, 0x41DF)
    assert texels[15] == half_texel(0x7BFF, 0x7BFF, 0x7BFF)


def test_bc6h_signed_untransformed():
    # 1023 sign-extends to -1 and unquantizes to -((1 << 15) + 0x4000 >> 9) = -96.
    # Texel 8: (-96*34 + 32) >> 6 = -51, and -(51*31 >> 5) = -49 is 0x8031.
    state = bc6h.decode_block(BC6H_MODE3, True)
    assert state.endpoints == [[0, 0, 0], [-1, -1, -1]]
    assert state.unquantized == [[0, 0, 0], [-96, -96, -96]]
    texels = bc6h.texels(state, True)
    assert texels[8] == half_texel(0x8031, 0x8031, 0x8031)
    assert texels[15] == half_texel(0x805D, 0x805D, 0x805D)


def test_bc6h_transform_wraps_and_reversed_fields():
    # Mode 15 (16.4). r0 = 0x83FF has bit 15 in the first bit of the reversed
    # field r0[10:15]. Deltas r +1, g 0, b -1 wrap at 16 bits: b gives 0xFFFF.
    block = bytes.fromhex("ef7f000088008207f000000000000000")
    state = bc6h.decode_block(block, False)
    assert state.raw_endpoints == [[0x83FF, 0x8000, 0], [1, 0, 15]]
    assert state.endpoints == [[0x83FF, 0x8000, 0], [0x8400, 0x8000, 0xFFFF]]
    texels = bc6h.texels(state, False)
    assert texels[0] == half_texel(0x3FEF, 0x3E00, 0x0000)
    assert texels[1] == half_texel(0x3FF0, 0x3E00, 0x7BFF)


@pytest.mark.parametrize("mode", [19, 23, 27, 31])
def test_bc6h_reserved_modes(mode):
    block = bytes([mode]) + bytes(range(1, 16))
    assert bc6h.decode(block, False) == [HALF_ONE] * 16
    assert bc6h.decode(block, True) == [HALF_ONE] * 16


# INTERPOLATION TOLERANCE
# The Direct3D 11 error tolerance (functional specification, 19.5.2) is
# |generated - reference| < absolute_error + 0.03 * max(endpoint distance),
# and results of exactly 0.0, 1.0 or -1.0 must be exact. The 8-bit texel step
# stands in for the 16-bit absolute error of BC4 and BC5.

def lane(endpoint0, endpoint1, weight):
    """The lane's interpolation with the weight in 256ths."""
    return (endpoint0 * (256 - weight) + endpoint1 * weight + 128) >> 8


def tolerance_misses(endpoint0, endpoint1, weight, reference, scale, promoted=None):
    """Counts of (texels outside the limit, exact values missed) and the worst error in steps."""
    generated = lane(endpoint0, endpoint1, weight) / scale
    error = np.abs(generated - reference)
    first, second = promoted if promoted is not None else (endpoint0 / scale, endpoint1 / scale)
    limit = 1 / scale + 0.03 * np.maximum(np.abs(endpoint0 / scale - endpoint1 / scale), np.abs(first - second))
    exact_needed = np.isin(reference, (0.0, 1.0, -1.0))
    return int(np.sum(error >= limit)), int(np.sum(exact_needed & (generated != reference))), float(error.max() * scale)


def endpoint_grid(low, high):
    values = np.arange(low, high + 1)
    return np.meshgrid(values, values, indexing="ij")


@pytest.mark.parametrize("width", [5, 6])
def test_bc1_weights_within_direct3d_tolerance(width):
    codes0, codes1 = endpoint_grid(0, (1 << width) - 1)
    expanded0 = codes0 << (8 - width) | codes0 >> (2 * width - 8)
    expanded1 = codes1 << (8 - width) | codes1 >> (2 * width - 8)
    promoted = (codes0 / ((1 << width) - 1), codes1 / ((1 << width) - 1))
    cases = [(4 * 21, (2 * expanded0 + expanded1) / 3), (4 * 43, (expanded0 + 2 * expanded1) / 3),
             (4 * 32, (expanded0 + expanded1) / 2)]
    worst = 0.0
    for weight, reference in cases:
        outside, inexact, error = tolerance_misses(expanded0, expanded1, weight, reference / 255, 255, promoted)
        assert (outside, inexact) == (0, 0)
        worst = max(worst, error)
    assert round(worst, 3) == 1.667


def bc4_tolerance(signed):
    """Texels outside the limit, exact values missed and the worst error in steps, over every endpoint pair."""
    scale = 127 if signed else 255
    endpoint0, endpoint1 = endpoint_grid(-127, 127) if signed else endpoint_grid(0, 255)
    cases = [(bc.BC4_WEIGHTS_EIGHT[code], ((8 - code) * endpoint0 + (code - 1) * endpoint1) / 7)
             for code in range(2, 8)]
    cases += [(bc.BC4_WEIGHTS_SIX[code], ((6 - code) * endpoint0 + (code - 1) * endpoint1) / 5)
              for code in range(2, 6)]
    outside_total = 0
    inexact_total = 0
    worst = 0.0
    for weight, reference in cases:
        outside, inexact, error = tolerance_misses(endpoint0, endpoint1, weight, reference / scale, scale)
        outside_total += outside
        inexact_total += inexact
        worst = max(worst, error)
    return outside_total, inexact_total, worst


def test_bc4_unorm_weights_within_direct3d_tolerance():
    assert bc4_tolerance(False) == (0, 0, pytest.approx(0.857, abs=1e-3))


def test_bc4_snorm_weights_within_direct3d_limit():
    outside, inexact, worst = bc4_tolerance(True)
    assert outside == 0
    assert worst == pytest.approx(0.857, abs=1e-3)


def test_bc4_snorm_zero_is_exact():
    assert bc4_tolerance(True)[1] == 0


# CROSS-CHECK AGAINST INDEPENDENT DECODERS
# bcdec (through imagecodecs), Pillow and texture2ddecoder each decode a row of
# blocks, compared texel by texel. Entries that are an endpoint or a constant
# must agree exactly. Interpolated entries may differ by our worst error from
# the exact value (1.667 steps for colour, 0.857 for BC4 and BC5) plus the
# other decoder's own rounding, so by 2 and 3 steps.

RGBA = (0, 1, 2, 3)
COLOUR = (0, 2)
WIDENED = (1, 3)     # bcdec widens 5:6:5 endpoints by rounding, not bit replication
SCALAR = (0, 3)
EXACT = (0, 0)


def split_row(image, count):
    """(blocks, 16 texels, channels) from a 4 by 4*count image."""
    channels = image.shape[2]
    return image.reshape(4, count, 4, channels).transpose(1, 0, 2, 3).reshape(count, 16, channels).astype(int)


def row_bcdec(code, data, count):
    import imagecodecs

    bcn, channels = {
        formats.BC1: (1, 4), formats.BC2: (2, 4), formats.BC3: (3, 4), formats.BC4_UNORM: (4, 1),
        formats.BC5_UNORM: (5, 2), formats.BC7: (7, 4),
    }[code]
    shape = (4, 4 * count) if channels == 1 else (4, 4 * count, channels)
    image = imagecodecs.bcn_decode(data, bcn, shape=shape)
    return split_row(image.reshape(4, 4 * count, channels), count)


def row_pillow(code, data, count):
    from PIL import Image

    mode, arguments = {
        formats.BC1: ("RGBA", (1,)), formats.BC2: ("RGBA", (2,)), formats.BC3: ("RGBA", (3,)),
        formats.BC4_UNORM: ("L", (4,)), formats.BC5_UNORM: ("RGB", (5,)),
        formats.BC5_SNORM: ("RGB", (5, "BC5S")), formats.BC7: ("RGBA", (7,)),
    }[code]
    image = np.asarray(Image.frombytes(mode, (4 * count, 4), data, "bcn", arguments))
    if image.ndim == 2:
        image = image[..., None]
    texels = split_row(image, count)
    if code == formats.BC5_SNORM:
        # Pillow returns snorm as value + 128 and keeps -128, which is -1.0 like -127
        texels = np.maximum(texels - 128, -127)
    return texels


def row_texture2d(code, data, count):
    import texture2ddecoder

    function = {
        formats.BC1: texture2ddecoder.decode_bc1, formats.BC3: texture2ddecoder.decode_bc3,
        formats.BC4_UNORM: texture2ddecoder.decode_bc4, formats.BC5_UNORM: texture2ddecoder.decode_bc5,
        formats.BC7: texture2ddecoder.decode_bc7,
    }[code]
    image = np.frombuffer(function(data, 4 * count, 4), np.uint8).reshape(4, 4 * count, 4)
    return split_row(image[..., [2, 1, 0, 3]], count)


def colour_exact(colour_block, three_allowed):
    colour0 = int.from_bytes(colour_block[0:2], "little")
    colour1 = int.from_bytes(colour_block[2:4], "little")
    three = three_allowed and colour0 <= colour1
    return [index in (0, 1) or (three and index == 3) for index in bc.colour_indices(colour_block)]


def scalar_exact(scalar_block, signed):
    first, second = scalar_block[0], scalar_block[1]
    if signed:
        first, second = signed_byte(first), signed_byte(second)
    six = first <= second
    return [index in (0, 1) or (six and index in (6, 7)) for index in bc.scalar_indices(scalar_block)]


def exact_channels(block, code):
    """Per texel, the channels whose palette entry is an endpoint or a constant."""
    if code == formats.BC7:
        return [(True,) * 4] * 16
    if code == formats.BC1:
        return [(c, c, c, True) for c in colour_exact(block[0:8], True)]
    if code == formats.BC2:
        return [(c, c, c, True) for c in colour_exact(block[8:16], False)]
    if code == formats.BC3:
        return [(c, c, c, a) for c, a in zip(colour_exact(block[8:16], False), scalar_exact(block[0:8], False))]
    signed = code in (formats.BC4_SNORM, formats.BC5_SNORM)
    red = scalar_exact(block[0:8], signed)
    green = scalar_exact(block[8:16], signed) if code in (formats.BC5_UNORM, formats.BC5_SNORM) else [True] * 16
    return [(r, g, True, True) for r, g in zip(red, green)]


def model_row(code, blocks):
    texels = np.array([[rgba(texel) for texel in bc.decode(block, code)] for block in blocks])
    if code in (formats.BC4_SNORM, formats.BC5_SNORM):
        texels = np.where(texels > 127, texels - 256, texels)
    return texels


def compare_rows(code, blocks, ours, theirs, channels, allowed, skip=None):
    """Mismatches as (block hex, texel, channel, ours, theirs) beyond the allowed difference.

    allowed holds the difference accepted on endpoint and constant entries, then on interpolated entries.
    """
    channels = list(channels)
    exact = np.array([exact_channels(block, code) for block in blocks])[..., channels]
    limit = np.where(exact, allowed[0], allowed[1])
    if skip is not None:
        skipped = np.array([[[skip(block, texel, channel) for channel in channels] for texel in range(16)]
                            for block in blocks])
        limit = np.where(skipped, 255, limit)
    ours = ours[..., channels]
    theirs = theirs[..., channels]
    misses = np.argwhere(np.abs(ours - theirs) > limit)
    return [(blocks[b].hex(), int(t), channels[c], int(ours[b, t, c]), int(theirs[b, t, c])) for b, t, c in misses]


def random_blocks(size, count, seed):
    generator = random.Random(seed)
    return [generator.getrandbits(8 * size).to_bytes(size, "little") for _ in range(count)]


def bc7_covering_blocks(seed):
    """Every mode with every partition, several random blocks each, plus the reserved mode."""
    generator = random.Random(seed)
    blocks = []
    for mode, spec in enumerate(bc.BC7_MODES):
        header_bits = mode + 1 + spec.partition_bits
        for partition in range(1 << spec.partition_bits):
            for _ in range(4):
                word = generator.getrandbits(128) >> header_bits << header_bits
                word |= 1 << mode | partition << (mode + 1)
                blocks.append(word.to_bytes(16, "little"))
    blocks.append(bytes([0]) + bytes(generator.getrandbits(8) for _ in range(15)))
    return blocks


def cross_check_blocks(code, size):
    blocks = random_blocks(size, 1000, seed=code)
    if code == formats.BC7:
        blocks += bc7_covering_blocks(seed=77)
    if code in (formats.BC4_UNORM, formats.BC4_SNORM, formats.BC5_UNORM, formats.BC5_SNORM):
        # Equal endpoints and the -128 snorm code in both orders
        blocks.append(bytes.fromhex("8080fedcba987654" "807ffedcba987654")[0:size])
        blocks.append(bytes.fromhex("7f80fedcba987654" "8181fedcba987654")[0:size])
    return blocks


MODEL_ROWS = {}


def cached_model_row(code, size):
    if code not in MODEL_ROWS:
        blocks = cross_check_blocks(code, size)
        MODEL_ROWS[code] = (blocks, model_row(code, blocks))
    return MODEL_ROWS[code]


def bc1_three_colour(block, texel, channel):
    """texture2ddecoder returns BC1 as opaque, so alpha of transparent texels is left out."""
    colour0 = int.from_bytes(block[0:2], "little")
    colour1 = int.from_bytes(block[2:4], "little")
    return channel == 3 and colour0 <= colour1 and bc.colour_indices(block)[texel] == 3


def bc3_three_colour_order(block, texel, channel):
    """texture2ddecoder decodes BC3 colour with colour0 <= colour1 as three-colour; Direct3D does not."""
    return channel < 3 and int.from_bytes(block[8:10], "little") <= int.from_bytes(block[10:12], "little")


def bc7_reserved_alpha(block, texel, channel):
    """Pillow returns the reserved BC7 mode as opaque black; Direct3D returns zero alpha."""
    return channel == 3 and block[0] == 0


CROSS_CHECKS = [
    (formats.BC1, 8, "bcdec", row_bcdec, RGBA, WIDENED, None),
    (formats.BC1, 8, "pillow", row_pillow, RGBA, COLOUR, None),
    (formats.BC1, 8, "texture2ddecoder", row_texture2d, RGBA, COLOUR, bc1_three_colour),
    (formats.BC2, 16, "bcdec", row_bcdec, RGBA, WIDENED, None),
    (formats.BC2, 16, "pillow", row_pillow, RGBA, COLOUR, None),
    (formats.BC3, 16, "bcdec", row_bcdec, RGBA, WIDENED, None),
    (formats.BC3, 16, "pillow", row_pillow, RGBA, COLOUR, None),
    (formats.BC3, 16, "texture2ddecoder", row_texture2d, RGBA, COLOUR, bc3_three_colour_order),
    (formats.BC4_UNORM, 8, "bcdec", row_bcdec, (0,), SCALAR, None),
    (formats.BC4_UNORM, 8, "pillow", row_pillow, (0,), SCALAR, None),
    (formats.BC4_UNORM, 8, "texture2ddecoder", row_texture2d, (0,), SCALAR, None),
    (formats.BC5_UNORM, 16, "bcdec", row_bcdec, (0, 1), SCALAR, None),
    (formats.BC5_UNORM, 16, "pillow", row_pillow, (0, 1), SCALAR, None),
    (formats.BC5_UNORM, 16, "texture2ddecoder", row_texture2d, (0, 1), SCALAR, None),
    (formats.BC5_SNORM, 16, "pillow", row_pillow, (0, 1), SCALAR, None),
    (formats.BC7, 16, "bcdec", row_bcdec, RGBA, EXACT, None),
    (formats.BC7, 16, "pillow", row_pillow, RGBA, EXACT, bc7_reserved_alpha),
    (formats.BC7, 16, "texture2ddecoder", row_texture2d, RGBA, EXACT, None),
]


@pytest.mark.parametrize("code,size,name,decoder,channels,allowed,skip", CROSS_CHECKS,
                         ids=[f"{formats.NAMES[c[0]]}-{c[2]}" for c in CROSS_CHECKS])
def test_cross_check(code, size, name, decoder, channels, allowed, skip):
    blocks, ours = cached_model_row(code, size)
    theirs = decoder(code, b"".join(blocks), len(blocks))
    misses = compare_rows(code, blocks, ours, theirs, channels, allowed, skip)
    assert not misses, f"{len(misses)} texel channels differ from {name}, first {misses[:5]}"


def test_cross_check_bc4_snorm_through_bc5():
    # No package decodes BC4 snorm alone, so the block goes to Pillow as both BC5 channels
    blocks, ours = cached_model_row(formats.BC4_SNORM, 8)
    theirs = row_pillow(formats.BC5_SNORM, b"".join(block + block for block in blocks), len(blocks))
    misses = compare_rows(formats.BC4_SNORM, blocks, ours, theirs, (0,), SCALAR)
    assert not misses, f"{len(misses)} texel channels differ from pillow, first {misses[:5]}"


def bc6h_covering_blocks(seed):
    """Every mode with every partition, plus the four reserved modes."""
    generator = random.Random(seed)
    blocks = []
    for number, mode in list(bc6h.MODES.items()) + [(19, None), (23, None), (27, None), (31, None)]:
        width = 2 if number < 2 else 5
        for partition in range(32 if mode is None or mode.partition_bits else 1):
            for _ in range(3):
                word = generator.getrandbits(128) >> width << width | number
                if mode is not None and mode.partition_bits:
                    word = word & ~(31 << 77) | partition << 77
                blocks.append(word.to_bytes(16, "little"))
    return blocks


@pytest.mark.parametrize("signed", [False, True])
def test_cross_check_bc6h_bit_exact(signed):
    import imagecodecs

    blocks = random_blocks(16, 300, seed=66) + bc6h_covering_blocks(seed=6)
    image = imagecodecs.bcn_decode(b"".join(blocks), -6 if signed else 6, shape=(4, 4 * len(blocks), 3))
    halves = split_row(image.view(np.uint16), len(blocks))
    theirs = [[HALF_ONE | texel[2] << 32 | texel[1] << 16 | texel[0] for texel in block.tolist()]
              for block in halves]
    misses = [(block.hex(), texel, hex(ours[texel]), hex(expected[texel]))
              for block, expected in zip(blocks, theirs)
              for ours in [bc6h.decode(block, signed)]
              for texel in range(16) if ours[texel] != expected[texel]]
    assert not misses, f"{len(misses)} texels differ from bcdec, first {misses[:5]}"


# THE CROSS-CHECK CATCHES A WRONG MODEL

def test_cross_check_catches_wrong_bc7_anchor(monkeypatch):
    anchors = list(bc.ANCHORS_2)
    anchors[20] = 8
    monkeypatch.setattr(bc, "ANCHORS_2", tuple(anchors))
    blocks = bc7_covering_blocks(seed=77)
    theirs = row_bcdec(formats.BC7, b"".join(blocks), len(blocks))
    misses = compare_rows(formats.BC7, blocks, model_row(formats.BC7, blocks), theirs, RGBA, EXACT)
    assert {bc.decode_bc7_block(bytes.fromhex(miss[0])).partition for miss in misses} == {20}


def test_cross_check_catches_wrong_bc1_weight(monkeypatch):
    monkeypatch.setattr(bc, "BC1_WEIGHTS_FOUR", (0, 64, 24, 43))
    blocks = random_blocks(8, 200, seed=1)
    theirs = row_bcdec(formats.BC1, b"".join(blocks), len(blocks))
    assert compare_rows(formats.BC1, blocks, model_row(formats.BC1, blocks), theirs, RGBA, WIDENED)
