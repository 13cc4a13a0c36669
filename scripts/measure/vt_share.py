#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a database or netlist."""
import argparse
import re
import sys
from collections import Counter

import measure_tools as tools

LIMIT_PCT = 32.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

# Taps, fill and decap are not counted, as in the sign-off cell count.
PHYSICAL_CLASSES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"}


def measure(listing):
    counts = Counter()
    for cell in listing["cells"]:
        if cell["class"] == "BLOCK" or cell["class"] in PHYSICAL_CLASSES:
            continue
        match = FLAVOUR_SUFFIX.search(cell["master"])
        if not match:
            raise tools.Unreadable(f"cell {cell['name']} of master {cell['master']} has no ASAP7 Vt suffix")
        counts[FLAVOURS[match.group(1)]] += 1
    return counts


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="database (.odb) or mapped netlist (.v)")
    source.add_argument("--cells", help="cell listing written by db_cells.tcl")
    parser.add_argument("--top", default="txd")
    parser.add_argument("--work", default="build/measure")
    arguments = parser.parse_args(argv)

    try:
        if arguments.design:
            listing = tools.dump_cells(arguments.design, arguments.work, arguments.top)
        else:
            listing = tools.read_cells(arguments.cells)
        counts = measure(listing)
    except tools.Unreadable as error:
        return tools.unreadable("vt_share", error)

    total = sum(counts.values())
    if total == 0:
        return tools.unreadable("vt_share", "no standard cells to count")
    print(f"source: {listing['input']}")
    rows = []
    for flavour in ("SLVT", "LVT", "RVT", "SRAM"):
        rows.append([flavour, counts[flavour], f"{100.0 * counts[flavour] / total:.1f}"])
    rows.append(["all", total, "100.0"])
    tools.table(["Vt", "cells", "share_pct"], rows, ["<", ">", ">"])
    share = 100.0 * counts["SLVT"] / total
    return tools.finish("vt_share", share <= LIMIT_PCT,
                        f"SLVT {share:.1f}% of {total} cells, limit {LIMIT_PCT:.0f}%"
                        " (taps, fill, decap and macros not counted)")


if __name__ == "__main__":
    sys.exit(main())
