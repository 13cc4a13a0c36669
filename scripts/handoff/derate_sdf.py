#!/usr/bin/env python3
"""Scales the delays of an SDF file by the set_timing_derate factors of an SDC, early on the minimum and late on the maximum."""
import argparse
import fnmatch
import re
import sys

DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay)"
                    r"(?:\s+\[get_lib_cells\s+\{([^}]*)\}\])?\s*$")
TRIPLE = re.compile(r"\(\s*(-?[\d.eE+-]+)?\s*:\s*(-?[\d.eE+-]+)?\s*:\s*(-?[\d.eE+-]+)?\s*\)")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)')


class Unreadable(Exception):
    pass


def read_derates(path):
    """Global factors by (side, kind), and factors by library cell pattern for cell delays."""
    factors = {}
    by_cell = []
    for number, line in enumerate(open(path), 1):
        if not line.lstrip().startswith("set_timing_derate"):
            continue
        match = DERATE.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: set_timing_derate form not read: {line.strip()}")
        side, value, kind, cells = match.groups()
        if cells is None:
            factors[(side, kind)] = float(value)
        elif kind == "cell_delay":
            for pattern in cells.split():
                by_cell.append((pattern.split("/")[-1], side, float(value)))
        else:
            raise Unreadable(f"{path}:{number}: a net derate on cells is not read")
    for key in [(side, kind) for side in ("early", "late") for kind in ("cell_delay", "net_delay")]:
        if key not in factors:
            raise Unreadable(f"{path}: no global {key[0]} {key[1]} derate")
    return factors, by_cell


def scale(text, early, late):
    def replace(match):
        low, typical, high = match.groups()
        low = f"{float(low) * early:.6g}" if low else ""
        high = f"{float(high) * late:.6g}" if high else ""
        return f"({low}:{typical or ''}:{high})"
    return TRIPLE.sub(replace, text)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    try:
        factors, by_cell = read_derates(arguments.sdc)
    except (OSError, Unreadable) as error:
        print(f"derate_sdf: FAIL, {error}")
        return 1

    counts = {"net": 0, "cell": 0, "special": 0, "check": 0}
    section = None
    cell_factors = (factors[("early", "cell_delay")], factors[("late", "cell_delay")])
    special = False
    with open(arguments.sdf) as source, open(arguments.out, "w") as target:
        for line in source:
            stripped = line.lstrip()
            if stripped.startswith("(CELLTYPE"):
                cell = CELLTYPE.match(line).group(1)
                early = next((value for pattern, side, value in by_cell
                              if side == "early" and fnmatch.fnmatchcase(cell, pattern)), None)
                late = next((value for pattern, side, value in by_cell
                             if side == "late" and fnmatch.fnmatchcase(cell, pattern)), None)
                special = early is not None or late is not None
                cell_factors = (early or factors[("early", "cell_delay")], late or factors[("late", "cell_delay")])
                section = None
            elif stripped.startswith("(DELAY"):
                section = "delay"
            elif stripped.startswith("(TIMINGCHECK"):
                section = "check"
            if section == "delay" and stripped.startswith("(INTERCONNECT"):
                line = scale(line, factors[("early", "net_delay")], factors[("late", "net_delay")])
                counts["net"] += 1
            elif section == "delay" and "IOPATH" in stripped:
                line = scale(line, *cell_factors)
                counts["special" if special else "cell"] += 1
            elif section == "check" and TRIPLE.search(line):
                counts["check"] += 1
            target.write(line)

    if not counts["net"] or not counts["cell"]:
        print(f"derate_sdf: FAIL, no interconnect or cell delay scaled in {arguments.sdf}")
        return 1
    if by_cell and not counts["special"]:
        print(f"derate_sdf: FAIL, no cell of {', '.join(pattern for pattern, side, value in by_cell)} in {arguments.sdf}")
        return 1
    print(f"derate_sdf: {counts['net']} interconnect, {counts['cell']} cell and {counts['special']} SRAM delays "
          f"scaled, {counts['check']} checks kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
