#!/usr/bin/env python3
"""Runs the scan flush on broken copies of the netlist, each of which it must reject."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts" / "scan"
sys.path.insert(0, str(SCRIPTS))

import scan_flush  # noqa: E402

# Chains to break and how
SWAPPED = 2
CUT = 5
UNSELECTED = 7
ROW = re.compile(r"^(\d+)\s+\S+\s+\d+\s+\d+\s+(yes|no)\s+.*?\s(pass|FAIL)\s")


def statement_span(text, line):
    start = 0
    for _ in range(line - 1):
        start = text.index("\n", start) + 1
    return start, text.index(";", start) + 1


def replace_pin(text, instance, pin, new=None):
    """Returns the text with one pin of an instance reconnected, and the pin's old connection."""
    start, end = statement_span(text, instance.line)
    statement = text[start:end]
    match = re.search(rf"\.{pin}\(([^()]*)\)", statement)
    if not match:
        raise RuntimeError(f"no pin {pin} on {instance.name} at line {instance.line}")
    old = match.group(1)
    if new is None:
        return text, old
    statement = statement[:match.start(1)] + new + statement[match.end(1):]
    return text[:start] + statement + text[end:], old


def break_chains(source, target, chains):
    """Swaps two SI connections on one chain, cuts one SI on another and unselects one SE on a third."""
    text = source.read_text()
    edits = []
    swapped = chains[SWAPPED].flops
    middle = len(swapped) // 2
    first, second = swapped[middle], swapped[middle + 1]
    _, first_input = replace_pin(text, first, "SI")
    _, second_input = replace_pin(text, second, "SI")
    edits.append((first, "SI", second_input))
    edits.append((second, "SI", first_input))
    edits.append((chains[CUT].flops[len(chains[CUT].flops) // 2], "SI", "1'b0"))
    edits.append((chains[UNSELECTED].flops[len(chains[UNSELECTED].flops) // 2], "SE", "1'b0"))
    # Later lines first, so the line numbers of the earlier edits still hold
    for instance, pin, new in sorted(edits, key=lambda edit: -edit[0].line):
        text, _ = replace_pin(text, instance, pin, new)
    target.write_text(text)
    return [(instance.name, pin, new) for instance, pin, new in edits]


def flush(arguments, work, *extra):
    command = [sys.executable, str(SCRIPTS / "scan_flush.py"), "--work", str(work), "--threads",
               str(arguments.threads)] + list(extra)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout.rstrip())
    return result.returncode, result.stdout


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist")
    parser.add_argument("--odb")
    parser.add_argument("--work", default="build/scan/failures")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args(argv)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    results = []

    def expect(name, condition, detail):
        results.append(condition)
        print(f"{'pass' if condition else 'MISS'}: {name}: {detail}")

    # MISSING AND UNREADABLE NETLISTS
    print("== missing netlist")
    code, _ = flush(arguments, work / "missing", "--netlist", str(work / "no_such_netlist.v"))
    expect("missing netlist", code == 2, f"exit code {code}, 2 wanted")

    try:
        intact, origin = scan_flush.netlist_from(arguments, work)
        print(f"netlist: {intact} ({origin})")
        _, chains, _ = scan_flush.trace(intact)
    except Exception as error:
        print(f"scan_flush_failures: ERROR, can't read the intact netlist: {error}")
        return 2

    print("== unreadable line")
    garbled = work / "garbled.v"
    text = intact.read_text()
    garbled.write_text(text.replace("endmodule", "  always @(posedge clk) scan_flag = 1'b1;\nendmodule", 1))
    code, output = flush(arguments, work / "garbled", "--netlist", str(garbled))
    expect("unreadable line", code == 2 and "can't read" in output, f"exit code {code}, 2 wanted")

    # BROKEN CHAINS
    print("== broken chains")
    broken = work / "broken.v"
    for name, pin, new in break_chains(intact, broken, chains):
        print(f"edit: {name} {pin} now {new}")
    code, output = flush(arguments, work / "broken", "--netlist", str(broken), "--reference", str(intact))
    expect("broken chains exit code", code == 1, f"exit code {code}, 1 wanted")
    verdicts = {}
    for line in output.splitlines():
        match = ROW.match(line)
        if match:
            verdicts[int(match.group(1))] = match.group(3)
    for index in range(scan_flush.CHAINS):
        wanted = "FAIL" if index in (SWAPPED, CUT, UNSELECTED) else "pass"
        expect(f"chain {index}", verdicts.get(index) == wanted, f"{verdicts.get(index, 'no row')}, {wanted} wanted")
    expect("orphan flip-flops reported", "on no chain" in output, "a problem line for flip-flops on no chain")

    missed = results.count(False)
    print(f"scan_flush_failures: {len(results) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
