#!/usr/bin/env python3
"""Scan flush of the txd netlist: each chain must return its pattern after exactly its length, with its inversion."""
import argparse
import os
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

import scan_netlist

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BENCH = HERE / "scan_flush_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tests" / "models" / "ICGx1_ASAP7_75t_L.sv"
MACRO_MODELS = sorted((ROOT / "rtl" / "models").glob("*.sv"))
CHAINS = 8
RING_DOMAIN = "ring_clk"
SEEDS = [0x1D3, 0x2A5, 0x3C9, 0x4E1, 0x5B7, 0x66B, 0x78D, 0x0F5]
ROTATIONS = ["0011", "0110", "1100", "1001"]

# A zero-delay clock tree reaches some flip-flops several events after
# others, so the kit's flip-flops would take their neighbour's new value.
# Their output buffer gets this delay (ns) in the scratch copy of the models.
FLOP_DELAY = "0.02"


class Failure(Exception):
    pass


def run(command, log, timeout, environment=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                env=environment)
    return result.returncode, Path(log).read_text(errors="replace")


def tail(text, count=6):
    return "\n  ".join(text.splitlines()[-count:])


# NETLIST
def netlist_from(arguments, work):
    if arguments.netlist:
        path = Path(arguments.netlist)
        if not path.is_file():
            raise Failure(f"no such netlist: {path}")
        return path, "given"
    if not arguments.odb:
        raise Failure("neither --netlist nor --odb names a file")
    odb = Path(arguments.odb)
    if not odb.is_file():
        raise Failure(f"no such database: {odb}")
    target = work / "netlist.v"
    environment = dict(os.environ, SCAN_ODB=str(odb.resolve()), SCAN_NETLIST_OUT=str(target))
    command = ["openroad", "-no_splash", "-exit", "-threads", str(arguments.threads), str(HERE / "write_netlist.tcl")]
    code, text = run(command, work / "write_netlist.log", 1800, environment)
    if code != 0 or not target.is_file() or "[ERROR" in text:
        raise Failure(f"openroad could not write the netlist from {odb}:\n  {tail(text)}")
    return target, f"written from {odb}"


def directions():
    sources = sorted(scan_netlist.kit_folder().glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise Failure(f"no ASAP7 cell models in {scan_netlist.kit_folder()}")
    outputs = {}
    for name, pins in scan_netlist.cell_directions(sources + MACRO_MODELS + [CLOCK_GATE_MODEL]).items():
        outputs[name] = pins
        if name.endswith("_ASAP7_75t_R"):
            for flavour in ("L", "SL", "SRAM"):
                outputs[name[:-1] + flavour] = pins
    return outputs


def trace(path):
    netlist = scan_netlist.read_netlist(path)
    if netlist.top != "txd":
        raise Failure(f"{path}: top module is {netlist.top}, not txd")
    scan_netlist.connect(netlist, directions())
    chains, general = scan_netlist.trace_chains(netlist, CHAINS)
    return netlist, chains, general


# CELL MODELS
def cell_models(netlist, work):
    """The kit's models of the cells in use, renamed for each threshold flavour, with delayed flip-flop outputs."""
    used = {instance.master for instance in netlist.instances}
    own = {name for name in scan_netlist.cell_directions([CLOCK_GATE_MODEL])}
    macros = {name for name in scan_netlist.cell_directions(MACRO_MODELS)}
    primitives = {}
    kit = {}
    for source in sorted(scan_netlist.kit_folder().glob("asap7sc7p5t_*_RVT_*.v")):
        text = source.read_text(errors="replace")
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.DOTALL | re.MULTILINE):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.DOTALL | re.MULTILINE):
            kit[match.group(1)] = match.group(0)
    blocks = ["`timescale 1ns/10ps"] + list(primitives.values())
    missing = []
    for master in sorted(used - own - macros):
        match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if not match or match.group(1) not in kit:
            missing.append(master)
            continue
        text = re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{match.group(2)}", kit[match.group(1)])
        if re.match(r"^(S?DFF|SDF)", master):
            text, count = re.subn(r"\bbuf\s*\((QN?),", rf"buf #({FLOP_DELAY}) (\1,", text)
            if count != 1:
                raise Failure(f"can't find the output buffer in the kit's model of {master}")
        blocks.append(text)
    if missing:
        raise Failure("no model for cells: " + ", ".join(missing))
    target = work / "cells.v"
    target.write_text("\n\n".join(blocks) + "\n")
    return target


# STIMULUS
def pattern(chain, cycles):
    """Rotations of 0011 in groups of four, the rotation drawn from a 9-bit LFSR seeded for the chain."""
    state = SEEDS[chain]
    bits = []
    while len(bits) < cycles:
        choice = state & 3
        for _ in range(2):
            feedback = ((state >> 8) ^ (state >> 4)) & 1
            state = ((state << 1) | feedback) & 0x1FF
        bits.extend(ROTATIONS[choice])
    return "".join(bits[:cycles])


def simulate(netlist_path, netlist, chains, expected, work, arguments):
    ring_mask = 0
    for chain in chains:
        if chain.domains and chain.domains[-1] == RING_DOMAIN:
            ring_mask |= 1 << chain.index
    # Each domain shifts long enough to fill its longest chain twice.
    lengths = {False: [1], True: [1]}
    for chain in chains:
        lengths[bool(ring_mask >> chain.index & 1)] += [chain.length, expected[chain.index][0]]
    ring_cycles = 2 * max(lengths[True]) + 16
    cycles = max(2 * max(lengths[False]) + 16, ring_cycles)
    patterns = [pattern(index, cycles) for index in range(CHAINS)]
    stimulus = work / "stimulus.txt"
    with open(stimulus, "w") as output:
        for cycle in range(cycles):
            output.write("".join(patterns[index][cycle] for index in reversed(range(CHAINS))) + "\n")

    image = work / "flush.vvp"
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", str(image), "-s", "scan_flush_tb",
               str(cell_models(netlist, work)), str(CLOCK_GATE_MODEL)] + [str(model) for model in MACRO_MODELS]
    command += [str(netlist_path), str(BENCH)]
    started = time.time()
    code, text = run(command, work / "compile.log", 1800)
    if code != 0:
        raise Failure(f"Icarus could not compile the netlist (log {work / 'compile.log'}):\n  {tail(text)}")
    compiled = time.time() - started

    responses = work / "responses.txt"
    if responses.exists():
        responses.unlink()
    command = ["vvp", "-n", str(image), f"+cycles={cycles}", f"+ring_cycles={ring_cycles}",
               f"+ring_chains={ring_mask:02x}", f"+stimulus={stimulus}", f"+responses={responses}"]
    code, text = run(command, work / "simulation.log", arguments.timeout)
    simulated = time.time() - started - compiled
    if code != 0 or "scan_flush_tb: done" not in text or not responses.is_file():
        raise Failure(f"the simulation did not finish (log {work / 'simulation.log'}):\n  {tail(text)}")

    outputs = {index: ["x"] * (ring_cycles if ring_mask >> index & 1 else cycles) for index in range(CHAINS)}
    finished = False
    for line in responses.read_text().splitlines():
        fields = line.split()
        if fields[0] == "done":
            finished = True
            continue
        if len(fields) != 3 or fields[0] not in ("clk", RING_DOMAIN) or len(fields[2]) != CHAINS:
            raise Failure(f"unreadable response line: {line}")
        ring = fields[0] == RING_DOMAIN
        cycle = int(fields[1])
        for index in range(CHAINS):
            if bool(ring_mask >> index & 1) == ring:
                outputs[index][cycle] = fields[2][CHAINS - 1 - index].lower()
    if not finished:
        raise Failure("the response file has no end line")
    patterns = [sent[:len(outputs[index])] for index, sent in enumerate(patterns)]
    return cycles, patterns, {index: "".join(bits) for index, bits in outputs.items()}, compiled, simulated


# JUDGEMENT
def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def arrival(output, stimulus, cycles):
    """The first delay and polarity at which the output repeats the stimulus to the end of the run."""
    window = max(8, cycles // 8)
    for delay in range(0, cycles - window + 1):
        seen = output[delay:]
        sent = stimulus[:cycles - delay]
        if seen == sent:
            return delay, False
        if seen == invert(sent):
            return delay, True
    return None, None


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level netlist to simulate")
    parser.add_argument("--odb", help="database to write the netlist from when --netlist is not given")
    parser.add_argument("--reference", help="netlist whose chain lengths are expected, if not the simulated one")
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    arguments = parser.parse_args(argv)

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        path, origin = netlist_from(arguments, work)
        print(f"netlist: {path} ({origin})")
        started = time.time()
        netlist, chains, general = trace(path)
        print(f"traced {len(netlist.instances)} cells in {time.time() - started:.0f} s")
        expected = {chain.index: (chain.length, chain.inverted) for chain in chains}
        if arguments.reference:
            _, reference, _ = trace(arguments.reference)
            expected = {chain.index: (chain.length, chain.inverted) for chain in reference}
            print(f"expected lengths from {arguments.reference}")
            for chain, other in zip(chains, reference):
                if other.problems:
                    raise Failure(f"the reference's chain {other.index} is broken: {other.problems[0]}")
                if (chain.length, chain.inverted) != expected[chain.index]:
                    chain.problems.append(f"traced {chain.length} flip-flops, the reference has {other.length}")
        cycles, patterns, outputs, compiled, simulated = simulate(path, netlist, chains, expected, work, arguments)
        print(f"Icarus: compile {compiled:.0f} s, {cycles} clk cycles of shift in {simulated:.0f} s")
    except (Failure, scan_netlist.Unreadable, subprocess.TimeoutExpired, OSError) as error:
        print(f"scan_flush: ERROR, {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("scan_flush: ERROR, the script crashed")
        return 2

    rows = []
    failed = 0
    for chain in chains:
        length, inverted = expected[chain.index]
        output = outputs[chain.index]
        sent = patterns[chain.index]
        shifts = len(output)
        want = sent[:shifts - length]
        flushed = length < shifts and output[length:] == (invert(want) if inverted else want)
        delay, polarity = arrival(output, sent, shifts)
        seen = "-" if delay is None else f"{delay}{' inverted' if polarity else ''}"
        unknown = output[length:].count("x")
        note = "; ".join(chain.problems[:2] + ([f"{unknown} unknown bits"] if unknown else []))
        passed = flushed and not chain.problems
        failed += not passed
        domain = "/".join(sorted(set(chain.domains))) or "-"
        rows.append([chain.index, domain, length, chain.inversions, "yes" if inverted else "no", seen,
                     "pass" if passed else "FAIL", note or "-"])
    table(["chain", "domain", "flops", "inverters", "inverted", "arrives", "result", "note"], rows)
    for problem in general:
        print(f"problem: {problem}")
    total = sum(chain.length for chain in chains)
    if failed or general:
        print(f"scan_flush: FAIL, {failed} of {CHAINS} chains fail, {len(general)} other problems")
        return 1
    print(f"scan_flush: PASS, {CHAINS} chains of {total} flip-flops flush")
    return 0


if __name__ == "__main__":
    sys.exit(main())
