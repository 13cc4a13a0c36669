#!/usr/bin/env python3
"""Unit bench of the decode front end against the model's decode steps.

Blocks of every format code go through txd_seq, txd_extract and txd_part in
Verilator, and each d07 and d08 bundle is compared field by field with what
the model's step functions give for the same block.
"""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

from txd_model import astc, bc, bc6h, etc, formats, microcode  # noqa: E402
import gen_vectors  # noqa: E402

HERE = Path(__file__).resolve().parent
RTL = ROOT / "rtl"
SOURCES = [
    RTL / "txd_pkg.sv", RTL / "txd_decode_pkg.sv", RTL / "txd_clock_gate.sv",
    ROOT / "tests" / "models" / "ICGx1_ASAP7_75t_L.sv", RTL / "models" / "fakeram7_128x64.sv",
    RTL / "txd_sram_ucode.sv", RTL / "txd_seq.sv", RTL / "txd_extract.sv",
    RTL / "txd_part_table.sv", RTL / "txd_part_index.sv", RTL / "txd_part_ise.sv",
    RTL / "txd_part.sv", HERE / "front_tb.sv",
]

FAMILY = {"none": 0, "bc1": 1, "bc2": 2, "bc3": 3, "bc4": 4, "bc5": 5, "bc6h": 6, "bc7": 7,
          "etc2": 8, "eac": 9, "astc": 10}
LEVELS = (2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32, 40, 48, 64, 80, 96, 128, 160, 192, 256)
ETC2_MODES = {"individual": 0, "differential": 1, "T": 2, "H": 3, "planar": 4}

# fields_t from its most significant field down
FIELDS = [
    ("valid", 1), ("format", 6), ("family", 4), ("slot", 6), ("tile", 4), ("id", 3),
    ("unsupported", 1), ("error", 1), ("mode", 4), ("subsets", 2), ("shape", 6),
    ("rotation", 2), ("select", 1), ("transformed", 1), ("opaque", 1), ("void_extent", 1),
    ("precision", 5), ("alpha_precision", 4), ("precision_copy", 20), ("cem", 16), ("colour_count", 5),
    ("colour_range", 5), ("weight_range", 5), ("grid_width", 4), ("grid_height", 4),
    ("endpoint", 192), ("weight", 320),
]
PARTITION = [("valid", 1), ("texel", 32), ("in_footprint", 16)]


def unpack(value, layout):
    result = {}
    for name, width in reversed(layout):
        result[name] = value & ((1 << width) - 1)
        value >>= width
    return result


def family_of(code):
    if formats.is_astc(code):
        return "astc"
    if not formats.supported(code):
        return "none"
    if code in (formats.BC6H_UF16, formats.BC6H_SF16):
        return "bc6h"
    if code == formats.BC7:
        return "bc7"
    if code <= formats.BC5_SNORM:
        return {0: "bc1", 1: "bc2", 2: "bc3", 3: "bc4", 4: "bc4", 5: "bc5", 6: "bc5"}[code]
    if code <= formats.ETC2_RGBA8:
        return "etc2"
    return "eac"


# EXPECTED BUNDLES FROM THE MODEL

class Expected:
    """Fields that a block defines, and its partition per texel where defined."""

    def __init__(self):
        self.fields = {}
        self.byte8 = {}
        self.half16 = {}
        self.weight = {}
        self.texel = {}
        self.in_footprint = None
        self.checks = []     # (name, expected, got function) for derived comparisons


def expect_bc(code, block, result):
    word = bc.block_int(block)
    if code == formats.BC1:
        result.half16[0] = word & 0xFFFF
        result.half16[1] = word >> 16 & 0xFFFF
        for texel, index in enumerate(bc.colour_indices(block)):
            result.weight[texel] = index
        return
    if code in (formats.BC2, formats.BC3):
        colour = block[8:16]
        colour_word = bc.block_int(colour)
        result.half16[0] = colour_word & 0xFFFF
        result.half16[1] = colour_word >> 16 & 0xFFFF
        for texel, index in enumerate(bc.colour_indices(colour)):
            result.weight[texel] = index
        if code == formats.BC2:
            alpha_word = bc.block_int(block[0:8])
            for texel in range(16):
                result.weight[16 + texel] = bc.bits(alpha_word, 4 * texel, 4)
        else:
            result.byte8[4] = block[0]
            result.byte8[5] = block[1]
            for texel, index in enumerate(bc.scalar_indices(block[0:8])):
                result.weight[16 + texel] = index
        return
    result.byte8[4] = block[0]
    result.byte8[5] = block[1]
    for texel, index in enumerate(bc.scalar_indices(block[0:8])):
        result.weight[texel] = index
    if code in (formats.BC5_UNORM, formats.BC5_SNORM):
        result.byte8[6] = block[8]
        result.byte8[7] = block[9]
        for texel, index in enumerate(bc.scalar_indices(block[8:16])):
            result.weight[16 + texel] = index


def expect_bc6h(code, block, result):
    state = bc6h.decode_block(block, code == formats.BC6H_SF16)
    if state.mode is None:
        result.fields["error"] = 1
        return
    mode = bc6h.MODES[state.mode]
    result.fields.update(error=0, mode=mode.table_row - 1, subsets=1 if mode.partition_bits else 0,
                         shape=state.partition, transformed=int(mode.transformed), precision=mode.precision)
    for endpoint in range(4):
        for channel in range(3):
            value = state.endpoints[endpoint][channel] if endpoint < len(state.endpoints) else 0
            result.half16[3 * endpoint + channel] = value & 0xFFFF
    for texel in range(16):
        result.weight[texel] = state.indices[texel]
        result.texel[texel] = state.subsets[texel]


def expect_bc7(block, result):
    word = bc.block_int(block)
    mode = bc.bc7_mode(word)
    if mode is None:
        result.fields["error"] = 1
        return
    spec = bc.BC7_MODES[mode]
    fields = bc.bc7_fields(word, mode)
    pbit = spec.endpoint_pbits or spec.shared_pbits
    result.fields.update(
        error=0, mode=mode, subsets=spec.subsets - 1, shape=fields.partition, rotation=fields.rotation,
        select=fields.selector, precision=spec.colour_bits + int(bool(pbit)),
        alpha_precision=spec.alpha_bits + int(bool(pbit)) if spec.alpha_bits else 0)
    for endpoint in range(6):
        for channel in range(4):
            value = 0
            if endpoint < 2 * spec.subsets:
                if channel < 3:
                    value = fields.colour[endpoint][channel]
                elif spec.alpha_bits:
                    value = fields.alpha[endpoint]
                if fields.pbits[endpoint] is not None and (channel < 3 or spec.alpha_bits):
                    value = value << 1 | fields.pbits[endpoint]
            result.byte8[4 * endpoint + channel] = value
    for texel in range(16):
        result.weight[texel] = fields.indices[texel]
        result.weight[16 + texel] = fields.second_indices[texel] if fields.second_indices else 0
        result.texel[texel] = bc.subset_of(spec.subsets, fields.partition, texel)


def expect_eac(block, result, channel, plane):
    base, multiplier, table, indices = etc.eac_fields(block)
    result.byte8[12 + 4 * channel] = base
    result.byte8[13 + 4 * channel] = multiplier
    result.byte8[14 + 4 * channel] = table
    for texel in range(16):
        result.weight[16 * plane + texel] = indices[texel]


def expect_etc2(code, block, result):
    punchthrough = code == formats.ETC2_RGB8A1
    colour = block[8:16] if code == formats.ETC2_RGBA8 else block[0:8]
    word = etc.block_word(colour)
    mode = etc.etc2_mode(word, punchthrough)
    result.fields.update(mode=ETC2_MODES[mode], select=bc.bits(word, 32, 1),
                         opaque=bc.bits(word, 33, 1) if punchthrough else 1)
    for texel in range(16):
        result.weight[texel] = etc.pixel_index(word, texel)

    def colours(got, first_index, extend):
        return tuple(extend(got["byte8"][first_index + channel]) for channel in range(3))

    if mode in ("individual", "differential"):
        extend = etc.extend_4 if mode == "individual" else etc.extend_5
        first, second = etc.subblock_bases(word, mode)
        result.checks.append(("first base", first, lambda got: colours(got, 0, extend)))
        result.checks.append(("second base", second, lambda got: colours(got, 3, extend)))
        result.byte8[9] = bc.bits(word, 37, 3)
        result.byte8[10] = bc.bits(word, 34, 3)
    elif mode == "T":
        paint = etc.t_paint_colours(word)
        result.checks.append(("T colour 1", paint[0], lambda got: colours(got, 0, etc.extend_4)))
        result.checks.append(("T colour 2", paint[2], lambda got: colours(got, 3, etc.extend_4)))
        result.byte8[6] = bc.bits(word, 34, 2) << 1 | bc.bits(word, 32, 1)
    elif mode == "H":
        paint = etc.h_paint_colours(word)

        def h_paint(got):
            distance = etc.DISTANCES[got["byte8"][6]]
            result_paint = []
            for first_index in (0, 3):
                base = colours(got, first_index, etc.extend_4)
                result_paint.append(tuple(etc.clamp(value + distance, 0, 255) for value in base))
                result_paint.append(tuple(etc.clamp(value - distance, 0, 255) for value in base))
            return result_paint

        result.checks.append(("H paint colours", paint, h_paint))
    else:
        origin, horizontal, vertical = etc.planar_colours(word)
        extends = (etc.extend_6, etc.extend_7, etc.extend_6)

        def planar(got, first_index):
            return tuple(extends[channel](got["byte8"][first_index + channel]) for channel in range(3))

        result.checks.append(("planar O", origin, lambda got: planar(got, 0)))
        result.checks.append(("planar H", horizontal, lambda got: planar(got, 3)))
        result.checks.append(("planar V", vertical, lambda got: planar(got, 6)))
    if code == formats.ETC2_RGBA8:
        expect_eac(block[0:8], result, 0, 1)


def expect_astc(code, tile, block, result):
    width, height = formats.astc_footprint(code)
    value = int.from_bytes(bytes(block), "little")
    config = astc.decode_config(value, width, height)
    origin_s = 4 * (tile & 3)
    origin_t = 4 * (tile >> 2 & 3)
    inside = [origin_s + texel % 4 < width and origin_t + texel // 4 < height for texel in range(16)]
    result.in_footprint = sum(int(flag) << texel for texel, flag in enumerate(inside))
    if config.mode.void_extent:
        _, error = astc.decode_void_extent(value)
        result.fields.update(void_extent=1, error=int(bool(error)))
        if not error:
            for channel in range(4):
                result.half16[channel] = astc.bits(value, 64 + 16 * channel, 16)
        return
    if config.error:
        result.fields.update(void_extent=0, error=1)
        return
    mode = config.mode
    result.fields.update(
        void_extent=0, error=0, subsets=config.partitions - 1, select=int(mode.dual_plane),
        rotation=config.component if mode.dual_plane else 0,
        cem=sum(endpoint_mode << (4 * index) for index, endpoint_mode in enumerate(config.endpoint_modes)),
        colour_count=config.colour_count, colour_range=LEVELS.index(config.colour_levels),
        weight_range=LEVELS.index(mode.weight_levels), grid_width=mode.grid_width,
        grid_height=mode.grid_height)
    colour_stream = astc.bits(value, config.colour_start, config.colour_bits)
    for index, colour in enumerate(astc.ise_decode(colour_stream, config.colour_levels, config.colour_count)):
        result.byte8[index] = colour
    weight_stream = astc.reverse_bits(value, 128) & ((1 << mode.weight_bits) - 1)
    for index, weight in enumerate(astc.ise_decode(weight_stream, mode.weight_levels, mode.weight_count)):
        result.weight[index] = weight
    small = width * height < astc.SMALL_BLOCK_TEXELS
    for texel in range(16):
        if inside[texel]:
            result.texel[texel] = astc.select_partition(config.seed, origin_s + texel % 4, origin_t + texel // 4,
                                                        0, config.partitions, small)


def expected_bundle(code, tile, slot, identifier, word):
    result = Expected()
    family = family_of(code)
    result.fields.update(format=code, family=FAMILY[family], slot=slot, tile=tile, id=identifier,
                         unsupported=int(family == "none"))
    block = word[8:16] if code in formats.HALF_FORMATS and tile & 1 else word
    if code in formats.HALF_FORMATS:
        block = block[0:8]
    if family in ("bc1", "bc2", "bc3", "bc4", "bc5"):
        result.fields["error"] = 0
        expect_bc(code, block, result)
    elif family == "bc6h":
        expect_bc6h(code, block, result)
    elif family == "bc7":
        expect_bc7(block, result)
    elif family == "etc2":
        result.fields["error"] = 0
        expect_etc2(code, block, result)
    elif family == "eac":
        result.fields["error"] = 0
        expect_eac(block[0:8], result, 0, 0)
        if code in (formats.EAC_RG11_UNORM, formats.EAC_RG11_SNORM):
            expect_eac(block[8:16], result, 1, 1)
    elif family == "astc":
        expect_astc(code, tile, block, result)
    if result.in_footprint is None:
        result.in_footprint = 0xFFFF
    return result


def compare(expected, fields, partition):
    got = dict(fields)
    got["byte8"] = [fields["endpoint"] >> (8 * index) & 0xFF for index in range(24)]
    got["half16"] = [fields["endpoint"] >> (16 * index) & 0xFFFF for index in range(12)]
    got["weights"] = [fields["weight"] >> (5 * index) & 0x1F for index in range(64)]
    got["texels"] = [partition["texel"] >> (2 * index) & 3 for index in range(16)]
    misses = []
    for name, value in expected.fields.items():
        if got[name] != value:
            misses.append(f"{name} {value:#x} != {got[name]:#x}")
    for index, value in expected.byte8.items():
        if got["byte8"][index] != value:
            misses.append(f"byte8[{index}] {value:#x} != {got['byte8'][index]:#x}")
    for index, value in expected.half16.items():
        if got["half16"][index] != value:
            misses.append(f"half16[{index}] {value:#x} != {got['half16'][index]:#x}")
    for index, value in expected.weight.items():
        if got["weights"][index] != value:
            misses.append(f"weight[{index}] {value} != {got['weights'][index]}")
    for index, value in expected.texel.items():
        if got["texels"][index] != value:
            misses.append(f"texel[{index}] {value} != {got['texels'][index]}")
    if partition["in_footprint"] != expected.in_footprint:
        misses.append(f"in_footprint {expected.in_footprint:#06x} != {partition['in_footprint']:#06x}")
    for name, value, derive in expected.checks:
        if derive(got) != value:
            misses.append(f"{name} {value} != {derive(got)}")
    return misses


# STIMULUS

# Weight ranges that each group of 16 weight values decodes in the RTL
WEIGHT_GROUP_RANGES = (12, 12, 5, 2)


def astc_weight_group_blocks(rng, code, per_range=2):
    """Blocks whose weights reach the first value of a weight group, at every range
    that the group decodes, with the most weights that the footprint allows."""
    width, height = formats.astc_footprint(code)
    grids = {}
    for mode, _ in gen_vectors.astc_modes(width, height, False) + gen_vectors.astc_modes(width, height, True):
        grid_width, grid_height, dual, levels = gen_vectors.astc_grid(mode)
        count = grid_width * grid_height * (2 if dual else 1)
        if count > grids.get(levels, (0, 0))[0]:
            grids[levels] = (count, mode)
    blocks = []
    for group, ranges in enumerate(WEIGHT_GROUP_RANGES):
        for weight_range in range(ranges):
            count, mode = grids.get(LEVELS[weight_range], (0, 0))
            if count <= 16 * group:
                raise ValueError(f"astc{width}x{height} has no grid of {16 * group + 1} weights at range {weight_range}")
            found = 0
            while found < per_range:
                value = rng.getrandbits(128) & ~0x1FFFF | mode | rng.choice(gen_vectors.LDR_ENDPOINT_MODES[:4]) << 13
                block = value.to_bytes(16, "little")
                if not astc.decode_config(value, width, height).error:
                    blocks.append(block)
                    found += 1
    return blocks


def blocks_for(rng, code, count):
    """Directed blocks from the bench generators, then random ones."""
    blocks = []
    if formats.is_astc(code):
        width, height = formats.astc_footprint(code)
        if (width, height) == (12, 12):
            blocks += astc_weight_group_blocks(rng, code)
        for kind in gen_vectors.ASTC_KINDS + gen_vectors.ASTC_ERRORS:
            try:
                blocks.append(gen_vectors.astc_kind_block(rng, width, height, kind))
            except (ValueError, IndexError):
                continue
        for _ in range(count):
            kind = rng.choice(gen_vectors.ASTC_KINDS[:5])
            try:
                blocks.append(gen_vectors.astc_kind_block(rng, width, height, kind))
            except (ValueError, IndexError):
                continue
    elif code <= formats.BC7:
        blocks += [block for _, block in gen_vectors.bc_blocks(rng, code)]
    elif code <= formats.EAC_RG11_SNORM:
        blocks += [block for _, block in gen_vectors.etc_blocks(rng, code)]
    blocks += [gen_vectors.random_bytes(rng, 16) for _ in range(count)]
    return [block + gen_vectors.random_bytes(rng, 16 - len(block)) for block in blocks]


def tile_for(rng, code):
    if formats.is_astc(code):
        tiles = gen_vectors.astc_tiles(code)
        return rng.choice(tiles) if rng.random() < 0.9 else rng.randrange(16)
    return rng.randrange(16)


def make_vectors(rng, count):
    codes = sorted(formats.NAMES) + [17, 31, 46, 63]
    vectors = []
    for code in codes:
        for word in blocks_for(rng, code, count):
            vectors.append((rng.choice((0, 0, 0, 1, 3)), code, tile_for(rng, code), rng.randrange(64),
                            rng.randrange(8), word))
    rng.shuffle(vectors)
    return vectors


# BUILD AND RUN

def build(build_dir, jobs):
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs), "-Wno-fatal",
               "-Wno-UNUSEDPARAM", "--top-module", "front_tb", "-Mdir", str(build_dir / "obj"),
               "-o", "front_tb"] + [str(source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return build_dir / "obj" / "front_tb"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--count", type=int, default=24, help="random blocks per format code")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=os.environ.get("FRONT_BUILD", "build/unit/front"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--ring-load", action="store_true", help="load the microcode over the access port")
    parser.add_argument("--corrupt", type=int, default=-1, metavar="WORD",
                        help="flip bit 0 of one microcode word, to see the bench fail")
    arguments = parser.parse_args(argv)

    build_dir = Path(arguments.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)

    image = microcode.build_image()
    if arguments.corrupt >= 0:
        image[arguments.corrupt] ^= 1 << 7
    microcode.write_hex(image, build_dir / "ucode.hex")

    vectors = make_vectors(rng, arguments.count)
    with open(build_dir / "vectors.txt", "w") as handle:
        for gap, code, tile, slot, identifier, word in vectors:
            handle.write(f"{gap} {code:x} {tile:x} {slot:x} {identifier:x} {int.from_bytes(word, 'little'):032x}\n")

    binary = build(build_dir, arguments.jobs)
    plusargs = [f"+vectors={build_dir / 'vectors.txt'}", f"+ucode={build_dir / 'ucode.hex'}",
                f"+output={build_dir / 'bundles.txt'}"]
    if arguments.ring_load:
        plusargs.append("+ring_load")
    log = subprocess.run([str(binary)] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (build_dir / "simulation.log").write_text(log.stdout)

    lines = (build_dir / "bundles.txt").read_text().split("\n")
    sizes = lines[0].split()
    field_bits = sum(width for _, width in FIELDS)
    partition_bits = sum(width for _, width in PARTITION)
    if int(sizes[1]) != field_bits or int(sizes[2]) != partition_bits:
        print(f"bundle sizes {sizes[1:]} differ from the bench's {field_bits}, {partition_bits}")
        return 1
    bundles = [line.split() for line in lines[1:] if line.startswith(("F", "P"))]
    fields = [unpack(int(line[2], 16), FIELDS) for line in bundles if line[0] == "F"]
    partitions = [unpack(int(line[2], 16), PARTITION) for line in bundles if line[0] == "P"]
    timing = [int(line[1]) for line in bundles if line[0] == "F"]

    failures = {}
    passes = {}
    problems = [line for line in log.stdout.splitlines() if "%Error" in line or "Assertion" in line][:5]
    if log.returncode:
        problems.append(f"simulation exited with {log.returncode}")
    if any(line.startswith("R") and line.split()[1] != "0" for line in lines):
        problems.append("microcode read back over the access port differs")
    if len(fields) != len(vectors) or len(partitions) != len(vectors):
        problems.append(f"{len(vectors)} blocks in, {len(fields)} d07 and {len(partitions)} d08 bundles out")
    for index, (vector, got_fields, got_partition) in enumerate(zip(vectors, fields, partitions)):
        gap, code, tile, slot, identifier, word = vector
        name = family_of(code)
        misses = compare(expected_bundle(code, tile, slot, identifier, word), got_fields, got_partition)
        if misses:
            failures[name] = failures.get(name, 0) + 1
            if failures[name] <= 3:
                problems.append(f"{formats.NAMES.get(code, code)} block {index} "
                                f"{int.from_bytes(word, 'little'):032x} tile {tile}: " + "; ".join(misses[:6]))
        else:
            passes[name] = passes.get(name, 0) + 1

    for problem in problems:
        print(problem)
    for name in FAMILY:
        if name in passes or name in failures:
            print(f"{name:5s} {passes.get(name, 0):4d} passed {failures.get(name, 0):4d} failed")
    if timing:
        print(f"first d07 bundle in cycle {timing[0]}")
    total_fail = sum(failures.values()) + (1 if problems and not failures else 0)
    print(f"{sum(passes.values())} passed, {total_fail} failed")
    return 1 if total_fail or problems else 0


if __name__ == "__main__":
    sys.exit(main())
