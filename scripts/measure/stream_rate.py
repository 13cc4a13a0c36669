#!/usr/bin/env python3
"""New-tile stream rate against the L1 latency, and the wait from block return to response, in the top-level bench."""
import argparse
import json
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import measure_tools as tools
from latency import family

MONITOR = tools.ROOT / "tests" / "measure" / "stream_monitor_tb.sv"
CLOCK_GATE = tools.ROOT / "tests" / "models" / "ICGx1_ASAP7_75t_L.sv"
MEASURE_RUNS = ["+test=stream_l1", "+test=miss_wait"]
RUN_SECONDS = 120

# Steady state leaves out the first tiles, while the miss queue fills, and the last ones.
MIN_TILES = 64
SKIP_FIRST = 16
SKIP_LAST = 8


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def build(work, threads):
    design = json.loads((tools.ROOT / "design.json").read_text())
    bench = design["bench"]
    sources = sorted((tools.ROOT / "rtl" / "models").glob("*.sv")) + [CLOCK_GATE]
    sources += [tools.ROOT / name for name in design["files"] + bench["files"]] + [MONITOR]
    for source in sources:
        if not source.is_file():
            raise tools.Unreadable(f"no such source: {source}")

    # The sign-off command's bench build, with the monitor as the top
    objects = work / "obj"
    command = ["verilator", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", str(objects), "--cc", "--main", "--exe",
               "--prefix", "Vbench", "--top-module", "stream_monitor_tb", "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
               "--output-split-cfuncs", "1000",
               "-I" + str(tools.ROOT / "tb"), "-I" + str(tools.ROOT / "rtl"), "-I" + str(tools.ROOT)]
    command += [str(source) for source in sources]
    compile_command = ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", "-j", str(threads),
                       "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    log = work / "build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=tools.ROOT, stdout=output, stderr=subprocess.STDOUT)
        if result.returncode == 0:
            result = subprocess.run(compile_command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-6:]
        raise tools.Unreadable(f"the monitor could not be built (log {log}):\n  " + "\n  ".join(tail))
    period = design["clocks"][0]["period_ns"]
    return objects / "bench", bench["plusargs"], period


def simulate(binary, runs, period, work):
    logs = []
    for plusargs in runs:
        log = work / f"run.{run_name(plusargs)}.log"
        command = [str(binary), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
        with open(log, "w") as output:
            subprocess.run(command, cwd=tools.ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        logs.append(log)
    return logs


def read_log(path):
    """MEASURE lines of a run that passed."""
    path = Path(path)
    if not path.is_file():
        raise tools.Unreadable(f"no such log: {path}")
    lines = path.read_text(errors="replace").splitlines()
    failures = [line for line in lines if line.startswith("FAIL") or "%Error" in line or "BENCH FAIL" in line]
    if failures:
        raise tools.Unreadable(f"{path}: the run failed: {failures[0]}")
    if "BENCH PASS" not in lines:
        raise tools.Unreadable(f"{path}: no BENCH PASS, so the run was cut short")
    events = [line.split()[1:] for line in lines if line.startswith("MEASURE ")]
    if not events or events[-1][0] != "end":
        raise tools.Unreadable(f"{path}: no end line from the monitor")
    name = next((line.split()[1] for line in lines if line.startswith("test ")), path.stem)
    return name, events


def stream_rows(name, events):
    responses = defaultdict(list)
    latencies = defaultdict(list)
    for event in events:
        if event[0] == "response":
            responses[(int(event[2]), int(event[3]))].append(int(event[1]))
        elif event[0] == "l1":
            latencies[(int(event[2]), int(event[3]))].append(int(event[1]))
    rows = []
    for setting, cycles in responses.items():
        if len(cycles) % 4 or len(cycles) // 4 < MIN_TILES:
            raise tools.Unreadable(f"{name}: {len(cycles)} responses at L1 setting {setting}, "
                                   f"not {MIN_TILES} or more whole tiles")
        seen = latencies.get(setting)
        if not seen:
            raise tools.Unreadable(f"{name}: no L1 return at setting {setting}")
        if min(seen) != max(seen):
            raise tools.Unreadable(f"{name}: L1 latency at setting {setting} varies from {min(seen)} to {max(seen)}")

        # the cycle of each tile's last quad
        last = cycles[3::4]
        first_tile = SKIP_FIRST - 1
        last_tile = len(last) - 1 - SKIP_LAST
        steady = (last[last_tile] - last[first_tile]) / (last_tile - first_tile)
        window = last[first_tile:last_tile + 1]
        steps = [later - earlier for earlier, later in zip(window, window[1:])]
        whole = (cycles[-1] - cycles[0] + 1) * 4 / len(cycles)
        rows.append([seen[0], setting[0], len(last), last_tile - first_tile, f"{steady:.3f}", f"{whole:.3f}",
                     min(steps), max(steps)])
    return sorted(rows)


def wait_rows(samples):
    by_family = defaultdict(list)
    for code, tile, cycles in samples:
        by_family[family(code)].append((code, tile, cycles))
    rows = []
    for name, entries in sorted(by_family.items()):
        codes = sorted({code for code, tile, cycles in entries})
        tiles = {tile for code, tile, cycles in entries}
        waits = [cycles for code, tile, cycles in entries]
        rows.append([name, len(codes), f"{codes[0]}..{codes[-1]}", len(tiles), len(entries), min(waits), max(waits)])
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", nargs="+", help="judge existing monitor logs instead of building and running")
    parser.add_argument("--work", default="build/measure/stream")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args(argv)

    try:
        if arguments.log:
            logs = arguments.log
        else:
            work = tools.work_folder(arguments.work).resolve()
            binary, bench_runs, period = build(work, arguments.threads)
            logs = simulate(binary, MEASURE_RUNS + bench_runs, period, work)
        runs = [read_log(log) for log in logs]

        rows = []
        samples = []
        counts = {}
        for name, events in runs:
            if name == "stream_l1":
                rows = stream_rows(name, events)
            waits = [(int(event[2]), int(event[3]), int(event[1])) for event in events if event[0] == "wait"]
            samples += waits
            counts[name] = counts.get(name, 0) + len(waits)
        if not rows:
            raise tools.Unreadable("no stream_l1 run among the logs, so there is no stream figure")
        if not counts.get("miss_wait"):
            raise tools.Unreadable("no wait figure from a miss_wait run")
    except (tools.Unreadable, subprocess.TimeoutExpired) as error:
        return tools.unreadable("stream_rate", error)

    print("New-tile stream, four quads a tile, flt_rsp_ready high (L1 latency from the miss transfer to the first"
          " cycle of l1_blk_valid)")
    tools.table(["l1_latency", "l1_setting", "tiles", "steady_tiles", "cycles_per_tile", "whole_stream",
                 "min_step", "max_step"], rows, [">"] * 8)
    print()
    print("Wait from the block transfer to the response, for a miss accepted alone with flt_rsp_ready high")
    tools.table(["family", "codes", "range", "tiles", "requests", "min_cycles", "max_cycles"], wait_rows(samples),
                ["<", ">", "<", ">", ">", ">", ">"])
    print("requests by run: " + ", ".join(f"{name} {count}" for name, count in counts.items()))

    waits = sorted({cycles for code, tile, cycles in samples})
    if len(waits) > 1:
        return tools.finish("stream_rate", False, f"the wait differs between requests: {waits} cycles")
    rates = ", ".join(f"{row[4]} at {row[0]}" for row in rows)
    return tools.finish("stream_rate", True,
                        f"cycles per tile {rates}; wait {waits[0]} cycles on all {len(samples)} requests")


if __name__ == "__main__":
    sys.exit(main())
