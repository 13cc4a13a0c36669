#!/usr/bin/env python3
"""Scales the delays of an SDF file by the set_timing_derate factors of an SDC, early on the minimum and late on the maximum."""
import argparse
import fnmatch
import itertools
import re
import sys

DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay)"
                    r"(?:\s+\[get_lib_cells\s+\{([^}]*)\}\])?\s*$")
TRIPLE = re.compile(r"\(\s*(-?[\d.eE+-]+)?\s*:\s*(-?[\d.eE+-]+)?\s*:\s*(-?[\d.eE+-]+)?\s*\)")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)')
IOPATH = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s")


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


# OpenSTA takes the unconditional IOPATH on paths where flat timing takes the
# fastest or slowest condition of the cell, so that entry is given both.
def widen(lines):
    """Gives each unconditional IOPATH the smallest minimum and largest maximum of the conditional ones on its pins."""
    lows, highs = {}, {}
    plain = []
    conditional = False
    for position, line in enumerate(lines):
        if "(COND" in line:
            conditional = True
        match = IOPATH.search(line)
        if not match:
            continue
        if conditional:
            for edge, (low, typical, high) in enumerate(TRIPLE.findall(line)):
                key = (match.groups(), edge)
                if low:
                    lows[key] = min(float(low), lows.get(key, float(low)))
                if high:
                    highs[key] = max(float(high), highs.get(key, float(high)))
        else:
            plain.append((position, match.groups()))
        conditional = False

    widened = 0
    for position, pins in plain:
        edges = itertools.count()

        def replace(match):
            edge = next(edges)
            low, typical, high = match.groups()
            if low and (pins, edge) in lows:
                low = f"{min(float(low), lows[(pins, edge)]):.6g}"
            if high and (pins, edge) in highs:
                high = f"{max(float(high), highs[(pins, edge)]):.6g}"
            return f"({low or ''}:{typical or ''}:{high or ''})"
        widened_line = TRIPLE.sub(replace, lines[position])
        if widened_line != lines[position]:
            lines[position] = widened_line
            widened += 1
    return widened


def cells(source, counts):
    """The lines of the SDF, with the delays of each cell widened before they are given out."""
    block = []
    for line in source:
        if line.lstrip().startswith("(CELL") and not line.lstrip().startswith("(CELLTYPE"):
            counts["widened"] += widen(block)
            yield from block
            block = []
        block.append(line)
    counts["widened"] += widen(block)
    yield from block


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

    counts = {"net": 0, "cell": 0, "special": 0, "check": 0, "widened": 0, "hold": 0}
    section = None
    cell_factors = (factors[("early", "cell_delay")], factors[("late", "cell_delay")])
    special = False
    with open(arguments.sdf) as source, open(arguments.out, "w") as target:
        for line in cells(source, counts):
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
                # OpenSTA reads a hold check from the triple's maximum, where
                # flat timing takes the minimum (the early slews), so the
                # minimum is given for both.
                if stripped.startswith("(HOLD"):
                    line = TRIPLE.sub(lambda match: f"({match.group(1)}:{match.group(2) or ''}:{match.group(1)})"
                                      if match.group(1) else match.group(0), line)
                    counts["hold"] += 1
                counts["check"] += 1
            target.write(line)

    if not counts["net"] or not counts["cell"]:
        print(f"derate_sdf: FAIL, no interconnect or cell delay scaled in {arguments.sdf}")
        return 1
    if by_cell and not counts["special"]:
        print(f"derate_sdf: FAIL, no cell of {', '.join(pattern for pattern, side, value in by_cell)} in {arguments.sdf}")
        return 1
    print(f"derate_sdf: {counts['net']} interconnect, {counts['cell']} cell and {counts['special']} SRAM delays "
          f"scaled, {counts['widened']} unconditional delays widened, {counts['check']} checks kept, "
          f"{counts['hold']} of them hold checks set to their minimum")
    return 0


if __name__ == "__main__":
    sys.exit(main())
