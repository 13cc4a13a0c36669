#!/usr/bin/env python3
"""Runs the hand-off scripts on the built views and on copies with one fault each, which they must catch."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COMPARE = ROOT / "scripts" / "handoff" / "compare_liberty.py"
CHECK_LEF = ROOT / "scripts" / "handoff" / "check_lef.py"
LATENCY = ROOT / "scripts" / "handoff" / "latency_report.py"
DERATE = ROOT / "scripts" / "handoff" / "derate_sdf.py"
ANCHOR = ROOT / "scripts" / "handoff" / "anchor_outputs.py"


def run(command):
    result = subprocess.run([sys.executable] + [str(word) for word in command], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def shift_first_setup(text, shift_ps):
    """Moves the first setup arc of the model, rise and fall, by shift_ps and returns the new text and the pin's name."""
    # Both edges move, since the comparison takes the larger of the two.
    setup = re.compile(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("(-?[\d.]+)"\);\s*\}'
                       r'\s*fall_constraint\(scalar\) \{\s*values\("(-?[\d.]+)"\)')
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        match = setup.search(text, pin.end())
        following = text.find('pin("', pin.end())
        if match and (following < 0 or match.start() < following):
            rise = f"{float(match.group(1)) + shift_ps:.5f}"
            fall = f"{float(match.group(2)) + shift_ps:.5f}"
            text = text[:match.start(1)] + rise + text[match.end(1):match.start(2)] + fall + text[match.end(2):]
            return text, pin.group(1)
    raise SystemExit("no setup arc found in the model")


def zero_largest_output_capacitance(text):
    """Sets the largest output pin capacitance of the model to zero and returns the new text and the pin's name."""
    found = re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction : output;\s*capacitance : ([\d.]+);', text)
    largest = max(found, key=lambda match: float(match.group(2)), default=None)
    if largest is None:
        raise SystemExit("no output pin with a capacitance found in the model")
    start, end = largest.span(2)
    return text[:start] + "0.00000" + text[end:], largest.group(1)


def move_supply_pin(text):
    """Puts the first supply pin's shapes on M7 and returns the new text and the pin's name."""
    pin = re.search(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S)
    while pin and not re.search(r"USE (POWER|GROUND)", pin.group(2)):
        pin = re.compile(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", re.M | re.S).search(text, pin.end())
    if not pin:
        raise SystemExit("no supply pin found in the abstract")
    body = re.sub(r"LAYER M[89] ", "LAYER M7 ", pin.group(2))
    return text[:pin.start(2)] + body + text[pin.end(2):], pin.group(1)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args(argv)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    results = []
    compare = [COMPARE, "--flat", arguments.flat, "--corner", "SS", "--tolerance-ps", arguments.tolerance_ps]

    # The model as built may miss elsewhere, so only the pin that the test
    # changes must be clean before the change and named after it.
    text, pin = shift_first_setup(Path(arguments.liberty).read_text(), 3 * arguments.tolerance_ps)
    miss = re.compile(rf"^\s+{re.escape(pin)} setup from ", re.M)
    status, output = run(compare + ["--liberty", arguments.liberty])
    clean = "compare_liberty SS:" in output and miss.search(output) is None
    results.append((f"model as built keeps the setup arc of {pin} within tolerance", clean, output))

    changed = work / "txd_SS_changed_arc.lib"
    changed.write_text(text)
    status, output = run(compare + ["--liberty", changed])
    caught = status != 0 and miss.search(output) is not None
    results.append((f"model with the setup arc of {pin} moved by {3 * arguments.tolerance_ps:g} ps fails on it",
                    caught, output))

    # The output tables start from the pin's own capacitance, so a model
    # that loses it reads its clock-to-output at too small a load.
    text, pin = zero_largest_output_capacitance(Path(arguments.liberty).read_text())
    miss = re.compile(rf"^\s+{re.escape(pin)} clock_to_output from ", re.M)
    status, output = run(compare + ["--liberty", arguments.liberty])
    clean = "compare_liberty SS:" in output and miss.search(output) is None
    results.append((f"model as built keeps the clock-to-output arc of {pin} within tolerance", clean, output))

    zeroed = work / "txd_SS_no_pin_capacitance.lib"
    zeroed.write_text(text)
    status, output = run(compare + ["--liberty", zeroed])
    caught = status != 0 and miss.search(output) is not None
    results.append((f"model with no capacitance on {pin} fails on its clock-to-output arc", caught, output))

    # A flat table that can't be read is a failure, not a pass
    broken = work / "flat_SS_no_sram_column.tsv"
    broken.write_text("\n".join(line.rsplit("\t", 1)[0] for line in Path(arguments.flat).read_text().splitlines()))
    status, output = run(compare + ["--liberty", arguments.liberty, "--flat", broken])
    results.append(("flat table without its sram column fails as unreadable",
                    status != 0 and "not a flat arc table" in output, output))

    status, output = run([CHECK_LEF, arguments.lef])
    results.append(("abstract as built passes", status == 0, output))

    text, pin = move_supply_pin(Path(arguments.lef).read_text())
    moved = work / "txd_supply_on_m7.lef"
    moved.write_text(text)
    status, output = run([CHECK_LEF, moved])
    caught = status != 0 and f"supply pin {pin} on M7" in output
    results.append((f"abstract with supply pin {pin} on M7 fails on it", caught, output))

    # A sign-off folder without bench runs gives no latency report
    empty = work / "empty_signoff"
    empty.mkdir(exist_ok=True)
    status, output = run([LATENCY, "--signoff", empty, "--work", work / "latency", "--out", work / "latency.rst"])
    results.append(("latency report without bench runs fails as unreadable",
                    status != 0 and "can't measure" in output, output))

    # An SDC whose derate has a form the scaler does not read stops it
    sdc = work / "odd_derate.sdc"
    sdc.write_text("set_timing_derate -late 1.05 -cell_delay [get_cells u_bank*]\n")
    status, output = run([DERATE, "--sdc", sdc, "--sdf", "/dev/null", "--out", work / "odd.sdf"])
    results.append(("derate scaler on an unread derate form fails", status != 0 and "not read" in output, output))

    # Output tables are moved by the SDC's load, so an SDC without one stops the move
    sdc = work / "no_load.sdc"
    sdc.write_text("set_load 5 [get_ports flt_rsp_data*]\n")
    status, output = run([ANCHOR, "--sdc", sdc, "--liberty", arguments.liberty, "--out", work / "anchored.lib"])
    results.append(("output table move on an SDC without a load on all outputs fails",
                    status != 0 and "not read" in output, output))

    for name, passed, output in results:
        print(f"{'ok  ' if passed else 'MISS'} {name}")
        if not passed:
            print("\n".join("     " + line for line in output.splitlines()[-12:]))
    failed = sum(not passed for name, passed, output in results)
    print(f"handoff failures: {'PASS' if not failed else 'FAIL'} {len(results) - failed} of {len(results)} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
