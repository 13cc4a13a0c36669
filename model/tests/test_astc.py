import random
import re
import shutil
import struct
import subprocess
import sys
from pathlib import Path

import pytest
from PIL import Image

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from txd_model import astc, decode, formats  # noqa: E402

MAGENTA = (255, 0, 255, 255)
MAGENTA_PACKED = 0xFFFF00FF


def build_block(fields, weights=(), weight_width=0):
    """128-bit block from (low bit, value) fields and a weight sequence of fixed-width values."""
    value = 0
    for low, field_value in fields:
        value |= field_value << low
    stream = 0
    for index, weight in enumerate(weights):
        stream |= weight << (index * weight_width)
    value |= astc.reverse_bits(stream, 128)
    return value.to_bytes(16, "little")


def code_for(width, height, srgb=False):
    base = formats.ASTC_SRGB_BASE if srgb else formats.ASTC_BASE
    return base + formats.ASTC_FOOTPRINTS.index((width, height))


# INTEGER SEQUENCE DECODE

@pytest.mark.parametrize("packed, trits", [
    (0x00, (0, 0, 0, 0, 0)),
    (0xFF, (2, 1, 2, 2, 2)),
    (0x1C, (0, 0, 0, 2, 2)),
    (0x60, (0, 0, 0, 0, 2)),
    (0x0C, (0, 2, 2, 0, 0)),
    (0x25, (1, 1, 0, 1, 0)),
])
def test_trit_spot_values(packed, trits):
    assert astc.trit_decode(packed) == trits


@pytest.mark.parametrize("packed, quints", [
    (0x00, (0, 0, 0)),
    (0x06, (4, 4, 0)),
    (0x1E, (4, 4, 3)),
    (0x7F, (1, 3, 4)),
    (0x05, (0, 4, 0)),
    (0x2B, (3, 1, 1)),
])
def test_quint_spot_values(packed, quints):
    assert astc.quint_decode(packed) == quints


def test_trit_and_quint_decode_reach_every_combination():
    assert len({astc.trit_decode(packed) for packed in range(256)}) == 3 ** 5
    assert len({astc.quint_decode(packed) for packed in range(128)}) == 5 ** 3


@pytest.mark.parametrize("levels, count, bit_count", [
    (2, 24, 24), (3, 5, 8), (3, 6, 10), (5, 3, 7), (5, 4, 10), (6, 5, 13),
    (10, 3, 10), (24, 16, 74), (32, 12, 60), (256, 18, 144), (192, 6, 46),
])
def test_ise_bit_count(levels, count, bit_count):
    assert astc.ise_bit_count(levels, count) == bit_count


def test_ise_trit_sequence():
    # m0=1 T1:0=01 m1=0 T3:2=01 m2=1 T4=0 m3=1 T6:5=01 m4=0 T7=0, so T=0x25
    assert astc.ise_decode(0x353, 6, 5) == [3, 2, 1, 3, 0]


def test_ise_quint_sequence():
    # m0=0 Q2:0=011 m1=1 Q4:3=01 m2=1 Q6:5=01, so Q=0x2B
    assert astc.ise_decode(0x1B6, 10, 3) == [6, 3, 3]


def test_ise_short_final_group_reads_zero():
    # Two quint values use 7 bits, and Q6:5 above them read as zero.
    assert astc.ise_bit_count(10, 2) == 7
    assert astc.ise_decode(0x36, 10, 2) == [6, 3]


def test_ise_bits_only():
    assert astc.ise_decode(0b11_10_01_00, 4, 4) == [0, 1, 2, 3]


# UNQUANTIZATION

def test_colour_unquantization_tables():
    assert [astc.unquantize_colour(value, 6) for value in range(6)] == [0, 255, 51, 204, 102, 153]
    assert [astc.unquantize_colour(value, 12) for value in range(12)] == [
        0, 255, 69, 186, 23, 232, 92, 163, 46, 209, 116, 139,
    ]


@pytest.mark.parametrize("value, levels, result", [
    (5, 8, 182), (1, 32, 8), (31, 32, 255), (0xA5, 256, 0xA5), (2, 10, 28), (95, 96, 129),
])
def test_colour_unquantization_spot_values(value, levels, result):
    assert astc.unquantize_colour(value, levels) == result


@pytest.mark.parametrize("levels", [6, 8, 10, 12, 16, 20, 24, 32, 40, 48, 64, 80, 96, 128, 160, 192, 256])
def test_colour_unquantization_spans_range(levels):
    values = [astc.unquantize_colour(value, levels) for value in range(levels)]
    assert len(set(values)) == levels
    assert min(values) == 0
    assert max(values) == 255


def test_weight_unquantization_tables():
    assert [astc.unquantize_weight(value, 2) for value in range(2)] == [0, 64]
    assert [astc.unquantize_weight(value, 3) for value in range(3)] == [0, 32, 64]
    assert [astc.unquantize_weight(value, 4) for value in range(4)] == [0, 21, 43, 64]
    assert [astc.unquantize_weight(value, 5) for value in range(5)] == [0, 16, 32, 48, 64]
    assert [astc.unquantize_weight(value, 6) for value in range(6)] == [0, 64, 12, 52, 25, 39]
    assert [astc.unquantize_weight(value, 12) for value in range(12)] == [
        0, 64, 17, 47, 5, 59, 23, 41, 11, 53, 28, 36,
    ]
    assert astc.unquantize_weight(16, 32) == 34


# COLOUR ENDPOINT MODES

@pytest.mark.parametrize("mode, values, endpoints", [
    (0, (7, 200), ((7, 7, 7, 255), (200, 200, 200, 255))),
    (1, (0x40, 0xC5), ((208, 208, 208, 255), (213, 213, 213, 255))),
    (1, (0xFC, 0xFF), ((255, 255, 255, 255), (255, 255, 255, 255))),
    (4, (7, 200, 30, 40), ((7, 7, 7, 30), (200, 200, 200, 40))),
    (5, (0x80, 0x7E, 0x10, 0x41), ((64, 64, 64, 8), (63, 63, 63, 0))),
    (6, (200, 100, 50, 128), ((100, 50, 25, 255), (200, 100, 50, 255))),
    (8, (200, 10, 100, 20, 60, 30), ((20, 25, 30, 255), (130, 80, 60, 255))),
    (9, (0x80, 0x06, 0x40, 0xFE, 0x20, 0x02), ((64, 160, 16, 255), (67, 159, 17, 255))),
    (9, (0x80, 0x7E, 0x40, 0x7E, 0x20, 0x7E), ((39, 23, 15, 255), (40, 24, 16, 255))),
    (10, (200, 100, 50, 128, 10, 250), ((100, 50, 25, 10), (200, 100, 50, 250))),
    (12, (1, 2, 3, 4, 5, 6, 7, 8), ((1, 3, 5, 7), (2, 4, 6, 8))),
    (13, (0x80, 0x06, 0x40, 0xFE, 0x20, 0x02, 0xFF, 0x3E), ((64, 160, 16, 127), (67, 159, 17, 158))),
])
def test_ldr_endpoint_modes(mode, values, endpoints):
    assert astc.decode_endpoints(mode, list(values)) == endpoints


@pytest.mark.parametrize("mode", [2, 3, 7, 11, 14, 15])
def test_hdr_endpoint_modes_have_no_ldr_endpoints(mode):
    assert astc.decode_endpoints(mode, [0] * 8) is None


# PARTITION HASH
# Figures from the specification's C text of select_partition and hash52, compiled.

@pytest.mark.parametrize("seed, result", [
    (0x000, 0x00000000), (0x001, 0x0C46F563), (0x025, 0xF39347D2), (0x3FF, 0x25576BBA),
    (0x400, 0xBD3D4343), (0x825, 0x69E14B4B), (0xC00, 0x102CCE30), (0xFFF, 0x85C559B5),
])
def test_hash52(seed, result):
    assert astc.hash52(seed) == result


@pytest.mark.parametrize("seed, count, small, rows", [
    (0x025, 2, True, ["1110", "1110", "0110", "0100"]),
    (0x133, 3, True, ["022200", "022200", "022020", "022022", "022022"]),
    (0x2C1, 3, False, [
        "00000000", "00000022", "00022222", "22222222",
        "22222222", "22222222", "22222222", "22222222",
    ]),
    (0x3A7, 4, False, [
        "032221222232", "032223322232", "031113311131", "031113311231",
        "031123311231", "031123312233", "031123312333", "033323313333",
        "033333333333", "012221122111", "012221122112", "012221222112",
    ]),
])
def test_select_partition_maps(seed, count, small, rows):
    for y, row in enumerate(rows):
        assert "".join(str(astc.select_partition(seed, x, y, 0, count, small)) for x in range(len(row))) == row


def test_single_partition_is_zero():
    assert all(astc.select_partition(0x3A7, x, 3, 0, 1, False) == 0 for x in range(12))


# WEIGHT INFILL

def test_infill_position():
    assert astc.infill_scale(8) == 146
    assert astc.infill_position(8, 4, 3) == (1, 5)
    assert astc.infill_position(8, 4, 5) == (2, 2)
    assert astc.infill_position(12, 12, 11) == (11, 0)
    assert astc.infill_position(4, 4, 1) == (1, 0)


def test_infill_weight_bilinear():
    # w11=1 w10=1 w01=4 w00=10 over p00=36 p01=40 p10=52 p11=56
    plane = [4 * index for index in range(16)]
    assert astc.infill_weight(plane, 8, 8, 4, 4, 3, 5) == 39


def test_infill_weight_matches_grid_when_sizes_equal():
    plane = [(7 * index) % 65 for index in range(144)]
    for t in range(12):
        for s in range(12):
            assert astc.infill_weight(plane, 12, 12, 12, 12, s, t) == plane[12 * t + s]


# BLOCK MODE

@pytest.mark.parametrize("mode, footprint, grid, dual, levels, count, weight_bits", [
    (0x042, (4, 4), (4, 4), False, 4, 16, 32),
    (0x442, (4, 4), (4, 4), True, 4, 32, 64),
    (0x242, (4, 4), (4, 4), False, 16, 16, 64),
    (0x0C2, (5, 4), (5, 4), False, 4, 20, 40),
    (0x184, (10, 10), (6, 10), False, 2, 60, 60),
    (0x104, (6, 6), (6, 6), False, 2, 36, 36),
    (0x07A, (8, 8), (5, 8), False, 5, 40, 94),
    (0x0CE, (8, 8), (4, 7), False, 4, 28, 56),
    (0x0C4, (12, 12), (4, 12), False, 2, 48, 48),
    (0x004, (12, 12), (12, 2), False, 2, 24, 24),
])
def test_block_mode_layouts(mode, footprint, grid, dual, levels, count, weight_bits):
    decoded = astc.decode_block_mode(mode, *footprint)
    assert decoded.error == ""
    assert (decoded.grid_width, decoded.grid_height) == grid
    assert decoded.dual_plane == dual
    assert decoded.weight_levels == levels
    assert decoded.weight_count == count
    assert decoded.weight_bits == weight_bits


@pytest.mark.parametrize("mode, footprint, reason", [
    (0x000, (4, 4), "reserved block mode"),
    (0x0F0, (4, 4), "reserved block mode"),
    (0x1C4, (8, 8), "reserved block mode"),
    (0x5E1, (8, 8), "more than 64 weights"),
    (0x548, (8, 8), "more than 96 weight bits"),
    (0x10D, (4, 4), "fewer than 24 weight bits"),
    (0x0C2, (4, 4), "weight grid larger than footprint"),
    (0x184, (8, 8), "weight grid larger than footprint"),
])
def test_block_mode_errors(mode, footprint, reason):
    assert astc.decode_block_mode(mode, *footprint).error == reason


def test_void_extent_mode():
    assert astc.decode_block_mode(0xDFC, 4, 4).void_extent
    assert astc.decode_block_mode(0x1FC, 12, 12).void_extent


# DIRECTED BLOCKS

VOID_EXTENT = bytes.fromhex("fcfdffffffffffff00ff8080ff00ffff")


def test_void_extent_block():
    # R=0xFF00 G=0x8080 B=0x00FF A=0xFFFF, extent all ones
    for srgb in (False, True):
        texels = decode.decode_tile(VOID_EXTENT, code_for(6, 6, srgb), 0)
        assert texels == [0xFF0080FF] * 16


def test_void_extent_with_extent():
    extent = 0 << 12 | 1 << 25 | 0 << 38 | 1 << 51
    value = int.from_bytes(VOID_EXTENT, "little") & ~(((1 << 52) - 1) << 12) | extent
    assert astc.decode_footprint(value.to_bytes(16, "little"), 4, 4, False)[3][3] == (255, 128, 0, 255)


@pytest.mark.parametrize("change, reason", [
    (lambda value: value | 1 << 9, "HDR void-extent"),
    (lambda value: value & ~(1 << 10), "void-extent reserved bits not set"),
    (lambda value: value & ~(1 << 11), "void-extent reserved bits not set"),
    (lambda value: value & ~(1 << 25), "void-extent low coordinate not below high"),
])
def test_void_extent_errors(change, reason):
    value = change(int.from_bytes(VOID_EXTENT, "little"))
    decoded = astc.decode_block(value.to_bytes(16, "little"), 5, 5, False)
    assert decoded.error == reason
    assert decode.decode_tile(value.to_bytes(16, "little"), code_for(5, 5), 0) == [MAGENTA_PACKED] * 16


# Mode 0x042 (4x4 grid, weights 0..3), one partition, CEM 8 with colour
# values 0x10 0xF0 0x20 0xE0 0x30 0xD0 at range 0..255, weight of texel (x, y) = x.
SINGLE_PARTITION = bytes.fromhex("420021e041c061a00100000027272727")


def test_single_partition_block_construction():
    weights = [index % 4 for index in range(16)]
    colours = [(17 + 8 * index, value) for index, value in enumerate((0x10, 0xF0, 0x20, 0xE0, 0x30, 0xD0))]
    assert build_block([(0, 0x042), (13, 8)] + colours, weights, 2) == SINGLE_PARTITION


def test_single_partition_block_fields():
    config = astc.decode_config(int.from_bytes(SINGLE_PARTITION, "little"), 4, 4)
    assert config.error == ""
    assert config.partitions == 1
    assert config.endpoint_modes == [8]
    assert config.colour_count == 6
    assert config.colour_levels == 256
    assert config.colour_bits == 48
    decoded = astc.decode_block(SINGLE_PARTITION, 4, 4, False)
    assert decoded.endpoints == [((16, 32, 48, 255), (240, 224, 208, 255))]
    assert decoded.planes == [[0, 21, 43, 64] * 4]


@pytest.mark.parametrize("srgb, columns", [
    (False, [(16, 32, 48, 255), (89, 95, 100, 255), (167, 161, 156, 255), (240, 224, 208, 255)]),
    (True, [(16, 32, 48, 255), (90, 95, 101, 255), (167, 161, 156, 255), (240, 224, 208, 255)]),
])
def test_single_partition_block_texels(srgb, columns):
    rows = astc.decode_footprint(SINGLE_PARTITION, 4, 4, srgb)
    for row in rows:
        assert row == columns
    texels = decode.decode_tile(SINGLE_PARTITION, code_for(4, 4, srgb), 0)
    assert texels[1] == columns[1][0] | columns[1][1] << 8 | columns[1][2] << 16 | columns[1][3] << 24


def test_dual_plane_block():
    # Mode 0x442, CEM 0 with values 0 and 255, CCS 2 (blue) at bits 63:62.
    # Plane 0 weight is x, plane 1 weight is 3 - x.
    weights = []
    for index in range(16):
        weights += [index % 4, 3 - index % 4]
    block = build_block([(0, 0x442), (13, 0), (17, 0), (25, 255), (62, 2)], weights, 2)
    config = astc.decode_config(int.from_bytes(block, "little"), 4, 4)
    assert config.component == 2
    assert config.colour_levels == 256
    ramp = [0, 84, 171, 255]
    for row in astc.decode_footprint(block, 4, 4, False):
        assert row == [(ramp[x], ramp[x], ramp[3 - x], 255) for x in range(4)]


def test_hdr_partition_gives_error_colour_on_its_texels_only():
    # Two partitions, seed 0x25, CEM selector 01 with M0=0 (LDR luminance)
    # and M1=2 (HDR luminance), M1 in the two bits below the 32 weight bits.
    block = build_block([(0, 0x042), (11, 1), (13, 0x25), (23, 0b000001), (94, 2), (29, 0x40), (37, 0x40)])
    config = astc.decode_config(int.from_bytes(block, "little"), 4, 4)
    assert config.endpoint_modes == [0, 2]
    assert config.colour_levels == 256
    partition_map = ["1110", "1110", "0110", "0100"]
    rows = astc.decode_footprint(block, 4, 4, False)
    for y in range(4):
        for x in range(4):
            expected = MAGENTA if partition_map[y][x] == "1" else (64, 64, 64, 255)
            assert rows[y][x] == expected


def test_multi_partition_extra_mode_bits():
    # CEM selector 10 (classes 1 and 2), C0=1 C1=0 M0=0, M1=1 below the weights
    block = build_block([(0, 0x042), (11, 1), (23, 0b000110), (94, 1)])
    config = astc.decode_config(int.from_bytes(block, "little"), 4, 4)
    assert config.endpoint_modes == [8, 5]
    assert config.colour_count == 10
    assert config.colour_levels == 80
    assert config.colour_bits == 64


@pytest.mark.parametrize("description, fields, footprint, reason", [
    ("all zero", [], (4, 4), "reserved block mode"),
    ("dual plane 7x5 grid", [(0, 0x5E1)], (8, 8), "more than 64 weights"),
    ("8x8 grid of 2-bit weights", [(0, 0x548)], (8, 8), "more than 96 weight bits"),
    ("2x2 grid of 1-bit weights", [(0, 0x10D)], (4, 4), "fewer than 24 weight bits"),
    ("5x4 grid on 4x4", [(0, 0x0C2)], (4, 4), "weight grid larger than footprint"),
    ("four partitions of CEM 12", [(0, 0x042), (11, 3), (23, 12 << 2)], (4, 4), "more than 18 colour values"),
    ("CEM 12 beside 94 weight bits", [(0, 0x07A), (13, 12)], (8, 8), "too few colour bits"),
    ("dual plane with four partitions", [(0, 0x442), (11, 3)], (4, 4), "dual plane with four partitions"),
])
def test_error_blocks(description, fields, footprint, reason):
    block = build_block(fields)
    decoded = astc.decode_block(block, *footprint, False)
    assert decoded.error == reason, description
    for row in astc.decode_footprint(block, *footprint, True):
        assert row == [MAGENTA] * footprint[0]
    assert decode.decode_tile(block, code_for(*footprint), 0) == [MAGENTA_PACKED] * 16


# TILE SELECTION

def test_tiles_outside_footprint_are_zero():
    code = code_for(12, 12)
    assert decode.decode_tile(VOID_EXTENT, code, 3) == [0] * 16
    assert decode.decode_tile(VOID_EXTENT, code, 12) == [0] * 16
    assert decode.decode_tile(VOID_EXTENT, code, 2 | 2 << 2) == [0xFF0080FF] * 16


def test_partial_tile_texels_are_zero():
    texels = decode.decode_tile(VOID_EXTENT, code_for(10, 6), 2 | 1 << 2)
    for y in range(4):
        for x in range(4):
            inside = x < 2 and y < 2
            assert texels[4 * y + x] == (0xFF0080FF if inside else 0)


def test_tile_follows_footprint_rows_and_columns():
    # Mode 0x0C4 (4x12 grid), two partitions of CEM 8, seed 0x3A7, other bits random
    header = 0x0C4 | 1 << 11 | 0x3A7 << 13 | (8 << 2) << 23
    block = (random.Random(3).getrandbits(128) & ~((1 << 29) - 1) | header).to_bytes(16, "little")
    decoded = astc.decode_block(block, 12, 12, False)
    assert decoded.error == ""
    assert decoded.config.colour_levels == 16
    full = astc.decode_footprint(block, 12, 12, False)
    assert len({colour for row in full for colour in row}) > 20
    for tile in (0, 1, 2, 4, 6, 9, 10):
        texels = decode.decode_tile(block, code_for(12, 12), tile)
        for y in range(4):
            for x in range(4):
                colour = full[4 * (tile >> 2) + y][4 * (tile & 3) + x]
                assert texels[4 * y + x] == astc.pack_rgba8(colour)


# CROSS-CHECK AGAINST ASTCENC
# Debian's astcenc command (5.2.0 or later) is the decode reference. It takes
# each footprint and profile as one .astc image and writes 8-bit PNG.
# astc-encoder-py only compresses the test images into encoder blocks, because
# the astcenc inside it predates 5.2.0 and bit-replicates sRGB alpha.

REFERENCE_VERSION = (5, 2, 0)
ASTC_FILE_MAGIC = 0x5CA1AB13


class Reference:
    def __init__(self, folder):
        self.command = shutil.which("astcenc")
        self.folder = folder
        self.footprints = {}

    def version(self):
        banner = subprocess.run([self.command, "-version"], capture_output=True, text=True, check=True).stdout
        match = re.search(r"astcenc v(\d+)\.(\d+)\.(\d+)", banner)
        assert match, f"no version in astcenc banner: {banner!r}"
        return tuple(int(field) for field in match.groups())

    def decode(self, cases):
        """Footprint rows of RGBA8 texels for each (block, width, height, srgb)."""
        pending = {}
        for case in cases:
            if case not in self.footprints:
                block, width, height, srgb = case
                pending.setdefault((width, height, srgb), {})[block] = None
        for (width, height, srgb), blocks in pending.items():
            for block, rows in zip(blocks, self.run(list(blocks), width, height, srgb)):
                self.footprints[(block, width, height, srgb)] = rows
        return [self.footprints[case] for case in cases]

    def run(self, blocks, width, height, srgb):
        # Blocks side by side in one row of the image
        image_width = width * len(blocks)
        header = struct.pack("<I3B", ASTC_FILE_MAGIC, width, height, 1)
        for size in (image_width, height, 1):
            header += size.to_bytes(3, "little")
        stem = self.folder / f"{width}x{height}_{'srgb' if srgb else 'linear'}"
        compressed = stem.with_suffix(".astc")
        compressed.write_bytes(header + b"".join(blocks))
        decompressed = stem.with_suffix(".png")
        command = [self.command, "-ds" if srgb else "-dl", str(compressed), str(decompressed), "-silent", "-j", "1"]
        subprocess.run(command, check=True)

        with Image.open(decompressed) as picture:
            assert picture.mode == "RGBA" and picture.size == (image_width, height)
            data = picture.tobytes()
        stride = 4 * image_width
        footprints = []
        for index in range(len(blocks)):
            rows = []
            for t in range(height):
                start = t * stride + 4 * width * index
                row = data[start:start + 4 * width]
                rows.append(list(zip(row[0::4], row[1::4], row[2::4], row[3::4])))
            footprints.append(rows)
        return footprints


class Encoder:
    def __init__(self):
        import astc_encoder

        self.module = astc_encoder
        self.contexts = {}

    def context(self, width, height, srgb):
        key = (width, height, srgb)
        if key not in self.contexts:
            module = self.module
            profile = module.ASTCProfile.LDR_SRGB if srgb else module.ASTCProfile.LDR
            config = module.ASTCConfig(profile, width, height, 1, module.ASTCQualityPreset.FAST)
            self.contexts[key] = module.ASTCContext(config)
        return self.contexts[key]

    def compress(self, pixels, image_width, image_height, width, height, srgb):
        module = self.module
        image = module.ASTCImage(module.ASTCType.U8, image_width, image_height, 1, pixels)
        compressed = self.context(width, height, srgb).compress(image, module.ASTCSwizzle())
        return [compressed[offset:offset + 16] for offset in range(0, len(compressed), 16)]


@pytest.fixture(scope="module")
def reference(tmp_path_factory):
    reference = Reference(tmp_path_factory.mktemp("astcenc"))
    assert reference.command, "astcenc not found (Debian package astcenc)"
    version = reference.version()
    assert version >= REFERENCE_VERSION, f"astcenc {version} is older than {REFERENCE_VERSION}"
    return reference


@pytest.fixture(scope="module")
def encoder():
    return Encoder()


def mismatches(reference, cases):
    found = []
    for (block, width, height, srgb), expected in zip(cases, reference.decode(cases)):
        actual = astc.decode_footprint(block, width, height, srgb)
        if expected != actual:
            texel = next((s, t) for t in range(height) for s in range(width) if expected[t][s] != actual[t][s])
            found.append((block.hex(), f"{width}x{height}", "srgb" if srgb else "linear", texel,
                          expected[texel[1]][texel[0]], actual[texel[1]][texel[0]]))
    return found


def image(rng, kind, width, height):
    colour0 = [rng.randrange(256) for _ in range(4)]
    colour1 = [rng.randrange(256) for _ in range(4)]
    pixels = []
    for y in range(height):
        for x in range(width):
            if kind == "noise":
                pixel = [rng.randrange(256) for _ in range(4)]
            elif kind == "opaque":
                pixel = [rng.randrange(256) for _ in range(3)] + [255]
            elif kind == "grey":
                level = rng.randrange(256)
                pixel = [level, level, level, 255]
            elif kind == "gradient":
                fraction = (x + y) / (width + height - 2)
                pixel = [round(low + (high - low) * fraction) for low, high in zip(colour0, colour1)]
            elif kind == "edges":
                pixel = colour0 if (3 * x + 5 * y) % 7 < 3 else colour1
            else:
                pixel = colour0
            pixels += pixel
    return bytes(pixels)


def encoder_cases(encoder, seed):
    rng = random.Random(seed)
    cases = []
    for width, height in formats.ASTC_FOOTPRINTS:
        for srgb in (False, True):
            for kind in ("noise", "opaque", "grey", "gradient", "edges", "flat"):
                pixels = image(rng, kind, 2 * width, 2 * height)
                for block in encoder.compress(pixels, 2 * width, 2 * height, width, height, srgb):
                    cases.append((block, width, height, srgb))
    return cases


def legal_mode_cases(seed, count):
    rng = random.Random(seed)
    legal = {}
    for footprint in formats.ASTC_FOOTPRINTS:
        modes = [astc.decode_block_mode(mode, *footprint) for mode in range(2048)]
        legal[footprint] = [mode for mode in range(2048) if not modes[mode].void_extent and not modes[mode].error]
    cases = []
    for _ in range(count):
        width, height = rng.choice(formats.ASTC_FOOTPRINTS)
        value = rng.getrandbits(128) & ~0x7FF | rng.choice(legal[(width, height)])
        if rng.random() < 0.5:
            value &= ~(3 << 23)
        cases.append((value.to_bytes(16, "little"), width, height, rng.random() < 0.5))
    return cases


def void_extent_cases(seed, count):
    rng = random.Random(seed)
    cases = []
    for _ in range(count):
        width, height = rng.choice(formats.ASTC_FOOTPRINTS)
        value = rng.getrandbits(128) & ~0x1FF | astc.VOID_EXTENT_MODE
        if rng.random() < 0.6:
            value |= 0xC00
        if rng.random() < 0.7:
            value &= ~0x200
        if rng.random() < 0.5:
            value |= ((1 << 52) - 1) << 12
        elif rng.random() < 0.6:
            low_s, high_s = sorted(rng.getrandbits(13) for _ in range(2))
            low_t, high_t = sorted(rng.getrandbits(13) for _ in range(2))
            value &= ~(((1 << 52) - 1) << 12)
            value |= low_s << 12 | high_s << 25 | low_t << 38 | high_t << 51
        cases.append((value.to_bytes(16, "little"), width, height, rng.random() < 0.5))
    return cases


def raw_cases(seed, count):
    rng = random.Random(seed)
    return [
        (rng.getrandbits(128).to_bytes(16, "little"), *rng.choice(formats.ASTC_FOOTPRINTS), rng.random() < 0.5)
        for _ in range(count)
    ]


def kinds(cases):
    seen = set()
    for block, width, height, srgb in cases:
        decoded = astc.decode_block(block, width, height, srgb)
        if decoded.error:
            seen.add("error")
        elif decoded.constant is not None:
            seen.add("void extent")
        else:
            config = decoded.config
            seen.add(f"{config.partitions} partitions")
            seen.update(f"mode {mode}" for mode in config.endpoint_modes)
            if config.mode.dual_plane:
                seen.add("dual plane")
    return seen


@pytest.fixture(scope="module")
def comparison(reference, encoder):
    sets = {
        "encoder": encoder_cases(encoder, 11),
        "legal mode": legal_mode_cases(7, 1500),
        "void extent": void_extent_cases(5, 400),
        "random": raw_cases(3, 3000),
    }

    # One astcenc run per footprint and profile for all sets
    reference.decode([case for cases in sets.values() for case in cases])
    return sets


def test_cross_check_encoder_blocks(reference, comparison):
    cases = comparison["encoder"]
    assert len(cases) == 14 * 2 * 6 * 4
    seen = kinds(cases)
    assert {"void extent", "1 partitions", "2 partitions", "3 partitions", "dual plane"} <= seen
    assert mismatches(reference, cases) == []


def test_cross_check_legal_mode_blocks(reference, comparison):
    cases = comparison["legal mode"]
    seen = kinds(cases)
    assert {"4 partitions", "dual plane", "error"} <= seen
    assert {f"mode {mode}" for mode in range(16)} <= seen
    assert mismatches(reference, cases) == []


def test_cross_check_void_extent_blocks(reference, comparison):
    cases = comparison["void extent"]
    assert {"void extent", "error"} <= kinds(cases)
    assert mismatches(reference, cases) == []


def test_cross_check_random_blocks(reference, comparison):
    assert mismatches(reference, comparison["random"]) == []


def test_cross_check_sees_a_wrong_model(reference, comparison, monkeypatch):
    monkeypatch.setattr(astc, "interpolate", lambda low, high, weight: (low * (64 - weight) + high * weight) >> 6)
    assert len(mismatches(reference, comparison["encoder"])) > 50


@pytest.mark.parametrize("srgb, endpoints, alphas", [
    (False, (0x1010, 0xF0F0), [16, 89, 167, 240]),
    (True, (0x1080, 0xF080), [16, 90, 167, 240]),
])
def test_alpha_endpoint_expansion(reference, srgb, endpoints, alphas):
    # Mode 0x042, CEM 4 (luminance and alpha) with alpha 0x10 and 0xF0, weight of texel (x, y) = x
    colours = [(17, 0x10), (25, 0xF0), (33, 0x10), (41, 0xF0)]
    block = build_block([(0, 0x042), (13, 4)] + colours, [index % 4 for index in range(16)], 2)
    assert (astc.expand_endpoint(0x10, srgb), astc.expand_endpoint(0xF0, srgb)) == endpoints
    ours = astc.decode_footprint(block, 4, 4, srgb)
    theirs = reference.decode([(block, 4, 4, srgb)])[0]
    assert [texel[3] for texel in ours[0]] == alphas
    assert [texel[3] for texel in theirs[0]] == alphas
    assert ours == theirs


@pytest.mark.parametrize("srgb", [False, True])
def test_reference_error_colour(reference, srgb):
    # Reserved mode, and the block above with one HDR partition
    hdr = build_block([(0, 0x042), (11, 1), (13, 0x25), (23, 0b000001), (94, 2), (29, 0x40), (37, 0x40)])
    reserved, partial = reference.decode([(bytes(16), 4, 4, srgb), (hdr, 4, 4, srgb)])
    assert reserved == [[MAGENTA] * 4] * 4
    assert partial[0] == [MAGENTA, MAGENTA, MAGENTA, (64, 64, 64, 255)]
    assert astc.decode_footprint(bytes(16), 4, 4, srgb) == reserved
    assert astc.decode_footprint(hdr, 4, 4, srgb) == partial
