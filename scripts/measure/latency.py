#!/usr/bin/env python3
"""Decode latency of every format family, from block acceptance to the last fill write, in an RTL simulation."""
import argparse
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import measure_tools as tools

LIMIT_CYCLES = 16
TESTS = tools.ROOT / "tests" / "measure"
CLOCK_GATE = tools.ROOT / "tests" / "models" / "ICGx1_ASAP7_75t_L.sv"
MICROCODE = tools.ROOT / "tests" / "cases" / "ucode.hex"
TOP_SCOPE = "latency_tb.dut"

# Fill registers, read at the top level first and in the fill unit if the top
# names its wires otherwise.
FILL_SCOPES = ("latency_tb.dut", "latency_tb.dut.u_fill")
FILL_SIGNALS = ("fill_valid", "fill_last", "fill_id")
ACCEPT_SIGNALS = ("l1_blk_valid", "l1_blk_ready", "l1_blk_format", "l1_blk_id")

FAMILIES = {0: "BC1", 1: "BC2", 2: "BC3", 3: "BC4", 4: "BC4", 5: "BC5", 6: "BC5", 7: "BC6H", 8: "BC6H",
            9: "BC7", 10: "ETC2", 11: "ETC2", 12: "ETC2", 13: "EAC", 14: "EAC", 15: "EAC", 16: "EAC"}


def family(code):
    if code >= 32 and (code & 15) < 14:
        return "ASTC sRGB" if code & 16 else "ASTC"
    return FAMILIES.get(code, "unsupported")


def build(work, threads):
    sources, unlisted = tools.rtl_sources()
    if unlisted:
        print("read although design.json leaves them out: " + ", ".join(path.name for path in unlisted))
    sources += [CLOCK_GATE, TESTS / "latency_trace.vlt", TESTS / "latency_tb.sv"]
    for source in sources:
        if not source.is_file():
            raise tools.Unreadable(f"no such source: {source}")
    objects = work / "latency_obj"
    command = ["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "--timescale", "1ns/1ps",
               "-j", str(threads), "--top-module", "latency_tb", "-Mdir", str(objects),
               "-I" + str(tools.ROOT / "rtl"), "-y", str(tools.ROOT / "rtl")]
    command += [str(source) for source in sources]
    log = work / "latency_build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-6:]
        raise tools.Unreadable(f"verilator could not build the driver (log {log}):\n  " + "\n  ".join(tail))
    return objects / "Vlatency_tb"


def simulate(binary, work):
    vcd = work / "latency.vcd"
    if vcd.exists():
        vcd.unlink()
    log = work / "latency_run.log"
    # The driver reads the microcode image by its path in the project.
    with open(log, "w") as output:
        result = subprocess.run([str(binary), f"+vcd={vcd}"], cwd=tools.ROOT, stdout=output,
                                stderr=subprocess.STDOUT, timeout=600)
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if "%Error" in line or "Assertion failed" in line]
    if errors:
        raise tools.Unreadable(f"the simulation reported errors (log {log}): {errors[0]}")
    if result.returncode != 0 or "latency_tb: done" not in text:
        tail = text.splitlines()[-6:]
        raise tools.Unreadable(f"the driver did not finish (log {log}):\n  " + "\n  ".join(tail))
    return vcd


def read_vcd(path):
    """Values of the watched signals just before each rising edge of the core clock."""
    path = Path(path)
    if not path.is_file():
        raise tools.Unreadable(f"no such dump: {path}")
    wanted = {f"{TOP_SCOPE}.clk": "clk"}
    for name in ACCEPT_SIGNALS:
        wanted[f"{TOP_SCOPE}.{name}"] = name
    fill_names = {f"{scope}.{name}": (scope, name) for scope in FILL_SCOPES for name in FILL_SIGNALS}

    codes = defaultdict(list)
    scope = []
    fill_found = defaultdict(dict)
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                full = ".".join(scope + [words[4]])
                if full in wanted:
                    codes[words[3]].append(wanted[full])
                elif full in fill_names:
                    fill_scope, name = fill_names[full]
                    fill_found[fill_scope][name] = words[3]
            elif words[0] == "$enddefinitions":
                break
        fill_scope = next((name for name in FILL_SCOPES if len(fill_found[name]) == len(FILL_SIGNALS)), None)
        if fill_scope is None:
            raise tools.Unreadable(f"{path}: no {', '.join(FILL_SIGNALS)} in {' or '.join(FILL_SCOPES)}")
        for name, code in fill_found[fill_scope].items():
            codes[code].append(name)
        missing = set(wanted.values()) - {name for names in codes.values() for name in names}
        if missing:
            raise tools.Unreadable(f"{path}: signals not in the dump: {', '.join(sorted(missing))}")

        state = {name: None for names in codes.values() for name in names}
        samples = []
        before = dict(state)
        clock_rose = False
        for line in vcd:
            if line[0] == "#":
                if clock_rose:
                    samples.append(before)
                before = dict(state)
                clock_rose = False
                continue
            if line[0] in "01xzXZ":
                value, code = line[0], line[1:].strip()
            elif line[0] in "bB":
                bits, code = line[1:].split()
                value = bits
            else:
                continue
            for name in codes.get(code, ()):
                if name == "clk" and state["clk"] == "0" and value == "1":
                    clock_rose = True
                state[name] = value
        if clock_rose:
            samples.append(before)
    if not samples:
        raise tools.Unreadable(f"{path}: no rising edge of clk")
    return samples, fill_scope


def as_int(value):
    if value is None or any(bit not in "01" for bit in value):
        return None
    return int(value, 2)


def measure(samples):
    accepted = []
    fills = []
    for edge, sample in enumerate(samples):
        if sample["l1_blk_valid"] == "1" and sample["l1_blk_ready"] == "1":
            accepted.append((edge, as_int(sample["l1_blk_format"]), as_int(sample["l1_blk_id"])))
        if sample["fill_valid"] == "1" and sample["fill_last"] == "1":
            fills.append((edge, as_int(sample["fill_id"])))
    blocks = []
    used = set()
    for edge, code, block_id in accepted:
        match = next((fill for fill in fills if fill[0] > edge and fill[1] == block_id and fill not in used), None)
        if match:
            used.add(match)
        blocks.append((code, block_id, edge, match[0] - edge if match else None))
    return blocks


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", help="judge an existing dump instead of building and running the driver")
    parser.add_argument("--work", default="build/measure")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args(argv)

    try:
        if arguments.vcd:
            vcd = arguments.vcd
        else:
            work = tools.work_folder(arguments.work)
            if not MICROCODE.is_file():
                raise tools.Unreadable(f"no microcode image {MICROCODE} (make ucode writes it)")
            vcd = simulate(build(work, arguments.threads), work)
        samples, fill_scope = read_vcd(vcd)
    except (tools.Unreadable, subprocess.TimeoutExpired) as error:
        return tools.unreadable("latency", error)

    blocks = measure(samples)
    print(f"source: {vcd}, fill registers in {fill_scope}")
    if not blocks:
        return tools.unreadable("latency", "no block was accepted on the L1 port")

    by_family = defaultdict(list)
    for code, block_id, edge, cycles in blocks:
        by_family[family(code) if code is not None else "unknown"].append((code, cycles))
    rows = []
    for name, entries in sorted(by_family.items()):
        measured = [cycles for code, cycles in entries if cycles is not None]
        codes = sorted({code for code, cycles in entries if code is not None})
        rows.append([name, len(entries), f"{codes[0]}..{codes[-1]}" if codes else "-",
                     min(measured) if measured else "-", max(measured) if measured else "-",
                     len(entries) - len(measured)])
    tools.table(["family", "blocks", "codes", "min_cycles", "max_cycles", "no_fill"], rows,
                ["<", ">", "<", ">", ">", ">"])

    misses = []
    unfilled = [code for code, block_id, edge, cycles in blocks if cycles is None]
    if unfilled:
        misses.append("no last fill write for format code " + ", ".join(str(code) for code in unfilled))
    measured = {cycles for code, block_id, edge, cycles in blocks if cycles is not None}
    if len(measured) > 1:
        misses.append(f"latency differs between formats: {sorted(measured)} cycles")
    if measured and max(measured) > LIMIT_CYCLES:
        misses.append(f"{max(measured)} cycles, over the limit of {LIMIT_CYCLES}")
    summary = "; ".join(misses) if misses else \
        f"{measured.pop()} cycles for all {len(blocks)} blocks, limit {LIMIT_CYCLES}"
    return tools.finish("latency", not misses, summary)


if __name__ == "__main__":
    sys.exit(main())
