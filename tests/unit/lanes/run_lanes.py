#!/usr/bin/env python3
"""Whole-block runs at two, four and eight lanes, with block returns back to back."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

from txd_model import formats  # noqa: E402
import gen_vectors  # noqa: E402
from gen_vectors import (DRAIN, END, GAP, QUADS_OF_TILE, RSP_MODE, SUPPORTED, UNSUPPORTED, Run,  # noqa: E402
                         any_block, astc_tiles)

MODELS = ["rtl/models/fakeram7_128x64.sv", "rtl/models/fakeram7_64x28.sv", "rtl/models/fakeram_256x64.sv",
          "tests/models/ICGx1_ASAP7_75t_L.sv"]
BENCH = ["tb/txd_tb_l1.sv", "tb/txd_tb_filter.sv", "tb/txd_tb_ring.sv", "tests/unit/lanes/txd_lanes_tb.sv"]


# VECTORS
# The L1 model raises l1_blk_valid one cycle after its latency has run, so a
# latency of 3 offers the block 4 cycles after the miss transfer, and 0 in the
# cycle after it.
L1_LATENCY = 3


def finish(run, folder):
    run.op(DRAIN)
    run.op(END)
    path = folder / f"{run.name}.hex"
    path.write_text("\n".join(run.memory + run.filter) + "\n")
    return path


def lone(folder):
    """One request for one new BC1 tile, its block returned 4 cycles after the miss."""
    run = Run("lone", 1, 0x001234)
    run.l1_mode(L1_LATENCY, L1_LATENCY, 100, True)
    run.op(RSP_MODE, arg=100)
    block = run.new_word(gen_vectors.bc1_block(run.rng))
    run.request(block, 0, 0, formats.BC1)
    run.check()
    return finish(run, folder)


def burst(folder):
    """The four aligned quads of three new BC1 tiles on three sets, offered back to back,
    each block returned 4 cycles after its miss."""
    run = Run("burst", 2, 0x001234)
    run.l1_mode(L1_LATENCY, L1_LATENCY, 100, True)
    run.op(RSP_MODE, arg=100)
    blocks = [run.new_word(gen_vectors.bc1_block(run.rng)) for _ in range(3)]
    for block in blocks:
        run.tile(block, 0, formats.BC1)
    assert run.low == 3 and run.high == 3
    run.check()
    return finish(run, folder)


def reset_return(folder):
    """One request for a new BC1 tile, whose block the bench follows with a core reset
    (+reset_after_block), so that the request is dropped; then, after a pause that
    outlasts the reset, that tile again and two new ones, each alone."""
    run = Run("reset_return", 3, 0x001234)
    run.l1_mode(L1_LATENCY, L1_LATENCY, 100, True)
    run.op(RSP_MODE, arg=100)
    first = run.new_word(gen_vectors.bc1_block(run.rng))
    run.request(first, 0, 0, formats.BC1)
    run.op(GAP, arg=60)
    run.cache.reset()
    run.request(first, 0, 5, formats.BC1)
    run.op(GAP, arg=40)
    for _ in range(2):
        block = run.new_word(gen_vectors.bc1_block(run.rng))
        run.request(block, 0, 0, formats.BC1)
        run.op(GAP, arg=40)
    return finish(run, folder)


def tile_of(rng, code):
    if formats.is_astc(code):
        return rng.choice(astc_tiles(code))
    if code in formats.HALF_FORMATS:
        return rng.randrange(2)
    return 0


def random_run(folder, seed):
    """New tiles of every format among hits and set conflicts. The L1 offers most blocks
    in the cycle after their miss, in any order, so the block port sees returns back to
    back."""
    run = Run("random", seed, 0x020000)
    rng = run.rng
    # L1 latency range and flt_rsp_ready percentage of each section
    sections = ((0, 0, 100), (0, 0, 90), (0, 3, 100), (0, 0, 100), (0, 0, 75), (0, 6, 100), (0, 0, 100), (0, 1, 95))
    recent = []
    for low, high, ready in sections:
        run.l1_mode(low, high, 100, False)
        run.op(RSP_MODE, arg=ready)
        for _ in range(150):
            choice = rng.randrange(10)
            if choice < 5 or not recent:
                code = rng.choice(SUPPORTED + UNSUPPORTED[:2])
                # about one new word in four shares its low address bits with the last one
                address = None
                if recent and rng.randrange(4) == 0:
                    address = recent[-1][0] + 0x1000
                    while (0, address) in run.words:
                        address += 0x1000
                block = run.new_word(any_block(rng, code), address)
                tile = tile_of(rng, code)
                run.tile(block, tile, code, quads=rng.choice((QUADS_OF_TILE, QUADS_OF_TILE, (0, 5, 10))))
                recent = (recent + [(block, tile, code)])[-12:]
            elif choice < 9:
                block, tile, code = rng.choice(recent)
                run.request(block, tile, rng.randrange(16), code)
            else:
                run.op(GAP, arg=rng.randrange(1, 6))
        run.check()
    return finish(run, folder)


# BUILD AND RUN

def build(lanes, out, jobs):
    files = json.loads((ROOT / "design.json").read_text())["files"]
    obj = out / f"lanes{lanes}"
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-j", str(jobs),
               "-Wno-fatal", "--top-module", "txd_lanes_tb", f"-GLANES={lanes}",
               "--Mdir", str(obj), "-o", "txd_lanes_tb"] + files + MODELS + BENCH
    log = out / f"lanes{lanes}.build.log"
    with open(log, "w") as handle:
        built = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    binary = obj / "txd_lanes_tb"
    if built.returncode != 0 or not binary.exists():
        print(f"FAIL lanes{lanes} build (see {log})")
        return None
    return binary


def block_to_response(output):
    """Cycles from the block transfer to the response of the lone misses, as (min, max, count)."""
    found = re.search(r"^FIGURE block_to_response min (\S+) max (\S+) requests (\d+)$", output, re.MULTILINE)
    if not found or found.group(3) == "0":
        return None
    return int(found.group(1)), int(found.group(2)), int(found.group(3))


def judge(output, returncode, name):
    lines = output.splitlines()
    problems = [line for line in lines if line.startswith("FAIL") or "%Error" in line
                or "Assertion failed" in line]
    if returncode != 0:
        problems.append(f"simulation exited with {returncode}")
    if "LANES PASS" not in lines:
        problems.append("no LANES PASS line")
    waits = block_to_response(output)
    if waits is None and name == "lone":
        problems.append("no lone miss had its block to response time measured")
    if waits is not None and waits[0] != waits[1]:
        problems.append(f"block to response took {waits[0]} to {waits[1]} cycles over {waits[2]} lone misses")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build/unit/lanes")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args(argv)

    out = Path(arguments.build).resolve()
    out.mkdir(parents=True, exist_ok=True)
    vectors = {"lone": lone(out), "burst": burst(out), "random": random_run(out, arguments.seed),
               "reset_return": reset_return(out)}

    # Two-lane runs with the assertions off show the port behaviour alone. The
    # reset_return vectors run with a core reset of one cycle (long) and of less
    # than one (short) right after their first block transfer.
    runs = [(2, "burst", False, ""), (2, "random", False, "")]
    runs += [(lanes, name, True, "") for lanes in (2, 4, 8) for name in ("lone", "burst", "random")]
    runs += [(lanes, "reset_return", True, pulse) for lanes in (2, 4, 8) for pulse in ("long", "short")]

    start = time.monotonic()
    binaries = {lanes: build(lanes, out, arguments.jobs) for lanes in (2, 4, 8)}
    passed = 0
    failed = 0
    waits = {lanes: [] for lanes in (2, 4, 8)}
    for lanes, name, assertions, pulse in runs:
        label = f"lanes{lanes} {name}{' ' + pulse if pulse else ''} assertions {'on' if assertions else 'off'}"
        if binaries[lanes] is None:
            failed += 1
            print(f"FAIL {label}: no build")
            continue
        command = [str(binaries[lanes]), f"+vectors={vectors[name]}", f"+seed={arguments.seed}"]
        if not assertions:
            command.append("+assertions_off")
        if name in ("burst", "random"):
            command.append("+full_rate")
        if pulse:
            command.append(f"+reset_after_block={pulse}")
        try:
            ran = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
            output, returncode = ran.stdout + ran.stderr, ran.returncode
        except subprocess.TimeoutExpired as expired:
            output, returncode = (expired.stdout or b"").decode(), -1
        log = out / f"lanes{lanes}_{name}{'_' + pulse if pulse else ''}_{'on' if assertions else 'off'}.log"
        log.write_text(output)
        problems = judge(output, returncode, name)
        measured = block_to_response(output)
        if measured is not None:
            waits[lanes].append(measured)
        figures = " ".join(line.split(" ", 1)[1] for line in output.splitlines() if line.startswith("FIGURE"))
        if problems:
            failed += 1
            print(f"FAIL {label} (log in {log})")
            for problem in problems[:4]:
                print(f"  {problem}")
        else:
            passed += 1
            print(f"pass {label}: {figures}")

    # Every run at one lane count must give the same block to response time.
    for lanes, figures in waits.items():
        if not figures:
            continue
        low = min(figure[0] for figure in figures)
        high = max(figure[1] for figure in figures)
        count = sum(figure[2] for figure in figures)
        if low != high:
            failed += 1
            print(f"FAIL lanes{lanes} block to response: {low} to {high} cycles over {count} lone misses")
        else:
            passed += 1
            print(f"pass lanes{lanes} block to response: {low} cycles over {count} lone misses")
    print(f"{passed} passed, {failed} failed in {time.monotonic() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
