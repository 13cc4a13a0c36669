import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from txd_model import decode, etc, formats  # noqa: E402


def rgba(texel):
    return tuple(texel >> (8 * channel) & 0xFF for channel in range(4))


def decoded(hex_block, code):
    return [rgba(texel) for texel in etc.decode(bytes.fromhex(hex_block), code)]


def mode_of(hex_block, punchthrough=False):
    return etc.etc2_mode(etc.block_word(bytes.fromhex(hex_block)), punchthrough)


# DIRECTED ETC2 RGB
# Figures follow the worked examples of the Khronos Data Format Specification
# (ETC2 chapter, format RGB ETC2). Texel k below is tile texel 4*y + x.

def test_individual_mode():
    # R1 14, G1 3, B1 8 extend to 238, 51, 136. Table 2 is +-9, +-29 and table 0 is +-2, +-8.
    # Texel (1,0) has index 01 (+29, red clamps to 255); (2,0) and (3,0) lie in subblock 2.
    block = "e030804001001110"
    assert mode_of(block) == "individual"
    texels = decoded(block, formats.ETC2_RGB8)
    assert texels[0:4] == [(247, 60, 145, 255), (255, 80, 165, 255), (0, 0, 0, 255), (8, 8, 8, 255)]
    assert texels[7] == (2, 2, 2, 255)


def test_differential_mode_flipped():
    # R 28, G 4, B 3 give 231, 33, 24; with dR -4, dG 2, dB 0 subblock 2 is 198, 49, 24.
    # The flip bit puts rows 2 and 3 in subblock 2.
    block = "e422184300000001"
    assert mode_of(block) == "differential"
    texels = decoded(block, formats.ETC2_RGB8)
    assert texels[0] == (255, 62, 53, 255)
    assert texels[1] == (240, 42, 33, 255)
    assert texels[8] == (200, 51, 26, 255)


def test_t_mode():
    # Base 1 is (3, 4, 8) and base 2 (10, 5, 15) in 4 bits; da 10b and db 1 give distance 32.
    block = "0748a5fb11001010"
    assert mode_of(block) == "T"
    texels = decoded(block, formats.ETC2_RGB8)
    assert texels[0:4] == [(51, 68, 136, 255), (202, 117, 255, 255), (170, 85, 255, 255), (138, 53, 223, 255)]


def test_h_mode():
    # Base 1 (136, 102, 85) sorts above base 2 (34, 34, 34), so the distance index is 101b (32).
    block = "4306911611001010"
    assert mode_of(block) == "H"
    texels = decoded(block, formats.ETC2_RGB8)
    assert texels[0:4] == [(168, 134, 117, 255), (104, 70, 53, 255), (66, 66, 66, 255), (2, 2, 2, 255)]


def test_planar_mode():
    # O (0, 64, 28), H (255, 0, 130), V (255, 0, 65). Texel (3,3) red clamps from 383 and green from -32.
    block = "004007ff0107e010"
    assert mode_of(block) == "planar"
    texels = decoded(block, formats.ETC2_RGB8)
    assert [texels[0], texels[3], texels[12], texels[15]] == [
        (0, 64, 28, 255), (191, 16, 105, 255), (191, 16, 56, 255), (255, 0, 132, 255),
    ]


# DIRECTED PUNCH-THROUGH ALPHA

def test_punchthrough_differential_transparent():
    # The differential block above with the opaque bit clear: index 10b is
    # transparent black, index 00b adds nothing and index 11b subtracts 29.
    block = "e422184101100101"
    assert mode_of(block, punchthrough=True) == "differential"
    texels = decoded(block, formats.ETC2_RGB8A1)
    assert texels[0] == (255, 62, 53, 255)
    assert texels[1] == (0, 0, 0, 0)
    assert texels[2] == (202, 4, 0, 255)
    assert texels[4] == (231, 33, 24, 255)
    assert texels[8] == (198, 49, 24, 255)


def test_punchthrough_t_mode_transparent():
    # The T block with the opaque bit clear: paint colour 2 becomes transparent black.
    texels = decoded("0748a5f911001010", formats.ETC2_RGB8A1)
    assert texels[0:4] == [(51, 68, 136, 255), (202, 117, 255, 255), (0, 0, 0, 0), (138, 53, 223, 255)]


def test_punchthrough_planar_ignores_opaque_bit():
    texels = decoded("004007fd0107e010", formats.ETC2_RGB8A1)
    assert texels[15] == (255, 0, 132, 255)


# DIRECTED EAC

def test_eac_unsigned_worked_example():
    # Base 103, table 13, index 3 (modifier -10), multiplier 2: 103*8 + 4 - 160 = 668.
    block = bytes.fromhex("672d0c0000000000")
    assert etc.decode_eac11(block, False)[4] == 668
    assert etc.decode_eac11(block, False)[0] == 812
    assert etc.decode_eac8(block)[4] == 83


def test_eac_zero_multiplier():
    # A zero multiplier adds the modifier unscaled in 11 bits and adds nothing in the 8-bit alpha.
    block = bytes.fromhex("670d0c0000000000")
    assert etc.decode_eac11(block, False)[4] == 818
    assert etc.decode_eac8(block)[4] == 103


def test_eac_signed_worked_example():
    # Base 60, table 13, index 3, multiplier 2: 480 - 160 = 320; multiplier 0 gives 470.
    assert etc.decode_eac11(bytes.fromhex("3c2d0c0000000000"), True)[4] == 320
    assert etc.decode_eac11(bytes.fromhex("3c0d0c0000000000"), True)[4] == 470


def test_eac_signed_base_minus_128_taken_as_minus_127():
    # Index 4 (modifier 0) gives -127*8 = -1016, not the clamped -1023 of a base of -128.
    values = etc.decode_eac11(bytes.fromhex("800d8e4924924924"), True)
    assert values[0:5] == [-1016, -1016, -1016, -1016, -1023]
    assert etc.eac11_to_8(-1016, True) == -126


@pytest.mark.parametrize("value,signed,expected", [
    (0, False, 0), (2047, False, 255), (1024, False, 128), (668, False, 83),
    (1023, True, 127), (-1023, True, -127), (0, True, 0), (320, True, 40), (-320, True, -40),
])
def test_eac_eleven_to_eight_bits(value, signed, expected):
    assert etc.eac11_to_8(value, signed) == expected


def test_rgba8_alpha_block_first():
    word = bytes.fromhex("672d0c0000000000" "e030804001001110")
    texels = [rgba(texel) for texel in decode.decode_tile(word, formats.ETC2_RGBA8, 0)]
    assert texels[4] == (247, 60, 145, 83)


def test_rg11_texel_packing():
    word = bytes.fromhex("672d0c0000000000" "3c2d0c0000000000")
    assert decode.decode_tile(word, formats.EAC_RG11_UNORM, 0)[4] == 0xFF00_2853
    snorm = decode.decode_tile(bytes.fromhex("3c2d0c0000000000" "800d8e4924924924"), formats.EAC_RG11_SNORM, 0)
    assert rgba(snorm[4]) == (40, 0x81, 0, 0x7F)


def test_eight_byte_half_select():
    word = bytes.fromhex("e030804001001110" "0748a5fb11001010")
    assert rgba(decode.decode_tile(word, formats.ETC2_RGB8, 0)[0]) == (247, 60, 145, 255)
    assert rgba(decode.decode_tile(word, formats.ETC2_RGB8, 1)[0]) == (51, 68, 136, 255)


# CROSS-CHECK AGAINST TEXTURE2DDECODER
# texture2ddecoder is the only package that decodes ETC2 and EAC here. It
# differs from the Khronos rules in three places, handled below: it keeps the
# colour of punch-through transparent texels, it returns EAC as 8 bits (v >> 3
# unsigned, (v + 1023) >> 3 signed), and it keeps a signed base codeword of
# -128 instead of taking it as -127.

MODES = ("individual", "differential", "T", "H", "planar")


def covering_words(punchthrough, per_mode, seed):
    """Random 8-byte blocks, drawn until every mode has per_mode of them."""
    generator = random.Random(seed)
    wanted = {mode: per_mode for mode in MODES if not (punchthrough and mode == "individual")}
    blocks = []
    while any(wanted.values()):
        word = generator.getrandbits(64)
        mode = etc.etc2_mode(word, punchthrough)
        if wanted[mode]:
            wanted[mode] -= 1
            blocks.append(word.to_bytes(8, "big"))
    return blocks


def eac_blocks(seed, count):
    """Random EAC blocks with every table and multiplier, and base codewords 0, 127, 128 and 255."""
    generator = random.Random(seed)
    blocks = []
    for number in range(count):
        word = generator.getrandbits(64)
        if number < 256:
            word = word & ~(0xFF << 48) | number << 48
        if number % 5 == 0:
            word = word & ~(0xFF << 56) | (0, 127, 128, 255)[number // 5 % 4] << 56
        blocks.append(word.to_bytes(8, "big"))
    return blocks


def texture2d_row(function, blocks):
    import texture2ddecoder

    count = len(blocks)
    raw = getattr(texture2ddecoder, function)(b"".join(blocks), 4 * count, 4)
    image = np.frombuffer(raw, np.uint8).reshape(4, count, 4, 4).transpose(1, 0, 2, 3).reshape(count, 16, 4)
    return image[..., [2, 1, 0, 3]].astype(int)


def model_row(code, blocks):
    return np.array([[rgba(texel) for texel in etc.decode(block, code)] for block in blocks])


def misses_of(blocks, ours, theirs, mask):
    different = np.argwhere((ours != theirs) & mask)
    return [(blocks[b].hex(), int(t), int(c), int(ours[b, t, c]), int(theirs[b, t, c])) for b, t, c in different]


@pytest.mark.parametrize("code,function", [
    (formats.ETC2_RGB8, "decode_etc2"), (formats.ETC2_RGB8A1, "decode_etc2a1"),
])
def test_cross_check_etc2_rgb(code, function):
    punchthrough = code == formats.ETC2_RGB8A1
    blocks = covering_words(punchthrough, 300, seed=code)
    ours = model_row(code, blocks)
    theirs = texture2d_row(function, blocks)
    mask = np.ones_like(ours, dtype=bool)
    if punchthrough:
        mask[..., 0:3] = ours[..., 3:4] != 0
    misses = misses_of(blocks, ours, theirs, mask)
    assert not misses, f"{len(misses)} texel channels differ from texture2ddecoder, first {misses[:5]}"


def test_cross_check_etc2_rgba8():
    alpha = eac_blocks(seed=12, count=1000)
    colour = covering_words(False, 200, seed=120)
    blocks = [a + c for a, c in zip(alpha, colour)]
    ours = model_row(formats.ETC2_RGBA8, blocks)
    theirs = texture2d_row("decode_etc2a8", blocks)
    misses = misses_of(blocks, ours, theirs, np.ones_like(ours, dtype=bool))
    assert not misses, f"{len(misses)} texel channels differ from texture2ddecoder, first {misses[:5]}"


@pytest.mark.parametrize("signed,function", [(False, "decode_eacr"), (True, "decode_eacr_signed")])
def test_cross_check_eac11(signed, function):
    blocks = eac_blocks(seed=13 + signed, count=1500)
    ours = np.array([etc.decode_eac11(block, signed) for block in blocks])
    expected = (ours + 1023) >> 3 if signed else ours >> 3
    theirs = texture2d_row(function, blocks)[..., 0]
    allowed = np.zeros_like(ours)
    if signed:
        base_minus_128 = np.array([block[0] == 0x80 for block in blocks])
        allowed[base_minus_128] = 1
    different = np.argwhere(np.abs(expected - theirs) > allowed)
    misses = [(blocks[b].hex(), int(t), int(ours[b, t]), int(theirs[b, t])) for b, t in different]
    assert not misses, f"{len(misses)} texels differ from texture2ddecoder, first {misses[:5]}"


@pytest.mark.parametrize("signed,function", [(False, "decode_eacrg"), (True, "decode_eacrg_signed")])
def test_cross_check_eac_rg11(signed, function):
    red = eac_blocks(seed=15, count=400)
    green = eac_blocks(seed=16, count=400)
    blocks = [r + g for r, g in zip(red, green)]
    ours = np.array([[etc.decode_eac11(block[0:8], signed), etc.decode_eac11(block[8:16], signed)]
                     for block in blocks]).transpose(0, 2, 1)
    expected = (ours + 1023) >> 3 if signed else ours >> 3
    theirs = texture2d_row(function, blocks)[..., 0:2]
    allowed = np.zeros_like(ours)
    if signed:
        for number, block in enumerate(blocks):
            allowed[number, :, 0] = block[0] == 0x80
            allowed[number, :, 1] = block[8] == 0x80
    different = np.argwhere(np.abs(expected - theirs) > allowed)
    misses = [(blocks[b].hex(), int(t), int(c), int(ours[b, t, c]), int(theirs[b, t, c])) for b, t, c in different]
    assert not misses, f"{len(misses)} texel channels differ from texture2ddecoder, first {misses[:5]}"


# THE CROSS-CHECK CATCHES A WRONG MODEL

def test_cross_check_catches_wrong_distance(monkeypatch):
    monkeypatch.setattr(etc, "DISTANCES", (3, 6, 11, 16, 23, 32, 42, 64))
    blocks = covering_words(False, 100, seed=10)
    ours = model_row(formats.ETC2_RGB8, blocks)
    theirs = texture2d_row("decode_etc2", blocks)
    assert misses_of(blocks, ours, theirs, np.ones_like(ours, dtype=bool))
