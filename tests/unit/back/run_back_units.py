#!/usr/bin/env python3
"""Unit tests of the decode back end against the reference model's step functions."""

import argparse
import os
import random
import re
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

from txd_model import astc, bc6h  # noqa: E402

import back_blocks  # noqa: E402

RTL = os.path.join(ROOT, "rtl")

ISE_LEVELS = (2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32, 40, 48, 64, 80, 96, 128, 160, 192, 256)


# VECTORS

def colour_vectors(rng):
    """Every value of every colour range (6 to 256 levels)."""
    lines = []
    for index, levels in enumerate(ISE_LEVELS):
        if levels < 6:
            continue
        for value in range(levels):
            lines.append(f"{index:x} {value:x} {astc.unquantize_colour(value, levels):x}")
    return lines


def weight_vectors(rng):
    """Every value of every weight range (2 to 32 levels)."""
    lines = []
    for index, levels in enumerate(astc.WEIGHT_LEVELS):
        for value in range(levels):
            lines.append(f"{index:x} {value:x} {astc.unquantize_weight(value, levels):x}")
    return lines


def pack_rgba(colour):
    return colour[0] | colour[1] << 8 | colour[2] << 16 | colour[3] << 24


def cem_vectors(rng):
    """Random values for every mode, plus the extremes of each value."""
    lines = []
    for mode in range(16):
        cases = [[rng.randrange(256) for _ in range(8)] for _ in range(3000)]
        cases += [[rng.choice((0, 1, 127, 128, 254, 255)) for _ in range(8)] for _ in range(500)]
        for values in cases:
            packed = sum(value << (8 * i) for i, value in enumerate(values))
            endpoints = astc.decode_endpoints(mode, values)
            if endpoints is None:
                lines.append(f"{mode:x} {packed:016x} 1 0 0")
            else:
                lines.append(f"{mode:x} {packed:016x} 0 {pack_rgba(endpoints[0]):08x} {pack_rgba(endpoints[1]):08x}")
    return lines


BC6H_PRECISIONS = (6, 7, 8, 9, 10, 11, 12, 16)


def bc6h_vectors(rng):
    """Every precision, signed and unsigned, with the range ends and random values."""
    lines = []
    for signed in (0, 1):
        for precision in BC6H_PRECISIONS:
            if signed:
                low, high = -(1 << (precision - 1)), (1 << (precision - 1)) - 1
            else:
                low, high = 0, (1 << precision) - 1
            values = set(range(low, min(low + 4, high + 1))) | set(range(max(high - 3, low), high + 1))
            values |= {0, 1, -1 if signed else 2, high - 1, low + 1}
            values |= {rng.randint(low, high) for _ in range(2000)}
            for value in sorted(values):
                result = bc6h.unquantize(value, precision, bool(signed))
                lines.append(f"{signed:x} {precision:x} {value & 0xFFFF:04x} {result & 0x1FFFF:05x}")
    return lines


def half_finish(value, signed):
    return bc6h.finish_unquantize(value, signed)


CONVERT_KINDS = {"zero": 0, "byte": 1, "top_byte": 2, "half_unsigned": 3, "half_signed": 4}


def convert_vectors(rng):
    """Each output kind on random lane results, with the zero flag now and then."""
    lines = []
    for kind, code in CONVERT_KINDS.items():
        for _ in range(4000):
            if kind == "half_unsigned":
                values = [rng.randrange(0x10000) for _ in range(4)]
            elif kind == "half_signed":
                values = [rng.choice((rng.randint(-0x7FFF, 0x7FFF), rng.randint(-40, 40))) for _ in range(4)]
            elif kind == "byte":
                values = [rng.randint(-128, 255) for _ in range(4)]
            else:
                values = [rng.randrange(0x10000) for _ in range(4)]
            zero = 1 if rng.random() < 0.1 else 0
            if zero or kind == "zero":
                texel = 0
            elif kind == "byte":
                texel = pack_rgba([value & 0xFF for value in values])
            elif kind == "top_byte":
                texel = pack_rgba([value >> 8 & 0xFF for value in values])
            else:
                signed = kind == "half_signed"
                texel = bc6h.HALF_ONE << 48
                for channel in range(3):
                    texel |= half_finish(values[channel], signed) << (16 * channel)
            packed = sum((value & 0x1FFFF) << (17 * i) for i, value in enumerate(values))
            lines.append(f"{code:x} {packed:017x} {zero:x} {texel:016x}")
    return lines


def back_vectors(per_format):
    return lambda rng: back_blocks.block_lines(rng.randrange(1 << 30), per_format)


# TESTS
# name: (harness top, RTL files, vector generator, Verilator options)
BACK_RTL = [
    "txd_pkg.sv", "txd_decode_pkg.sv", "txd_lane_pkg.sv", "txd_clock_gate.sv",
    "txd_unquant.sv", "txd_unquant_bc6h.sv", "txd_unquant_cem.sv", "txd_unquant_colour.sv",
    "txd_unquant_eac.sv", "txd_unquant_etc2.sv", "txd_unquant_grid.sv", "txd_unquant_weight.sv",
    "txd_lane.sv", "txd_fill.sv", "txd_fill_convert.sv",
]
CELL_MODELS = [os.path.join(ROOT, "tests", "models", "ICGx1_ASAP7_75t_L.sv")]

TESTS = {
    "unquant_colour": ("tb_unquant_colour", ["txd_unquant_colour.sv"], colour_vectors, []),
    "unquant_weight": ("tb_unquant_weight", ["txd_unquant_weight.sv"], weight_vectors, []),
    "unquant_cem": ("tb_unquant_cem", ["txd_unquant_cem.sv"], cem_vectors, []),
    "unquant_bc6h": ("tb_unquant_bc6h", ["txd_unquant_bc6h.sv"], bc6h_vectors, []),
    "fill_convert": ("tb_fill_convert", ["txd_lane_pkg.sv", "txd_fill_convert.sv"], convert_vectors, []),
    "back_lanes4": ("tb_back", BACK_RTL, back_vectors(60), ["-GLANES=4"]),
    "back_lanes2": ("tb_back", BACK_RTL, back_vectors(12), ["-GLANES=2"]),
    "back_lanes8": ("tb_back", BACK_RTL, back_vectors(12), ["-GLANES=8"]),
}

RESULT = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def run_test(name, work, seed, rtl):
    top, rtl_files, generate, options = TESTS[name]
    test_dir = os.path.join(work, name)
    os.makedirs(test_dir, exist_ok=True)
    vectors = os.path.join(test_dir, "vectors.txt")
    with open(vectors, "w") as handle:
        handle.write("\n".join(generate(random.Random(seed))) + "\n")

    sources = [os.path.join(rtl, path) for path in rtl_files] + [os.path.join(HERE, top + ".sv")]
    if "txd_clock_gate.sv" in rtl_files:
        sources += CELL_MODELS
    build = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "--top-module", top,
             "--Mdir", os.path.join(test_dir, "obj"), "-o", top] + options + sources
    built = subprocess.run(build, capture_output=True, text=True)
    if built.returncode != 0:
        print(f"{name}: build failed\n{built.stdout[-2000:]}{built.stderr[-2000:]}")
        return None
    ran = subprocess.run([os.path.join(test_dir, "obj", top), f"+vectors={vectors}", f"+seed={seed}"],
                         capture_output=True, text=True)
    output = ran.stdout + ran.stderr
    match = RESULT.search(output)
    if ran.returncode != 0 or not match:
        print(f"{name}: run failed\n{output[-2000:]}")
        return None
    for line in output.splitlines():
        if line.startswith("MISMATCH"):
            print(f"{name}: {line}")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", help="folder for vectors and builds (default: a temporary folder)")
    parser.add_argument("--only", nargs="*", choices=sorted(TESTS), help="tests to run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=RTL, help="RTL folder (default: the repository's)")
    arguments = parser.parse_args()

    work = arguments.work or tempfile.mkdtemp(prefix="txd_back_units_")
    names = arguments.only or list(TESTS)
    passed_tests = 0
    failed_tests = 0
    for name in names:
        result = run_test(name, work, arguments.seed, arguments.rtl)
        if result is None or result[1] or not result[0]:
            failed_tests += 1
            verdict = "FAIL"
        else:
            passed_tests += 1
            verdict = "PASS"
        counts = "no result" if result is None else f"{result[0]} cases passed, {result[1]} failed"
        print(f"{verdict} {name}: {counts}")
    print(f"{passed_tests} passed, {failed_tests} failed")
    return 1 if failed_tests else 0


if __name__ == "__main__":
    sys.exit(main())
