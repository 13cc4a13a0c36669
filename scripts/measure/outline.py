#!/usr/bin/env python3
"""Die and core outline, utilization and aspect of a floorplan database."""
import argparse
import sys
from pathlib import Path

import measure_tools as tools

UTILIZATION_PCT = 54.0
ASPECT = 1.2

# The outline was fixed at RTL freeze (commit 8c0f401) at 54% and 1.2:1. Since
# then it is held exactly, and the utilization is reported against the 54%
# that fixed it, because RTL changes after freeze move it.
FROZEN_DIE = (222.48, 185.76)
FROZEN_CORE = (2.16, 2.16, 220.32, 183.60)
OUTLINE_TOLERANCE = 0.001

# The floorplan snapped the core width to 0.432 um and the height to 2.16 um, so
# on a core of about 218 um by 181 um the aspect moves by up to 0.01.
ASPECT_TOLERANCE = 0.02

# Fill and decap are left out, taps are counted, as in the sign-off figure.
LEFT_OUT = {"CORE_SPACER"}


def measure(listing):
    if listing["core"] is None or listing["die"] is None:
        raise tools.Unreadable(f"{listing['input']} has no die or core area (a netlist, not a database)")
    die_width = listing["die"][2] - listing["die"][0]
    die_height = listing["die"][3] - listing["die"][1]
    width = listing["core"][2] - listing["core"][0]
    height = listing["core"][3] - listing["core"][1]
    if min(width, height, die_width, die_height) <= 0:
        raise tools.Unreadable(f"{listing['input']} has an empty die or core area")
    cell_area = 0.0
    macro_area = 0.0
    for cell in listing["cells"]:
        if cell["class"] in LEFT_OUT:
            continue
        if cell["class"] == "BLOCK":
            macro_area += cell["area"]
        else:
            cell_area += cell["area"]
    return {
        "die_width": die_width,
        "die_height": die_height,
        "die_area": die_width * die_height,
        "width": width,
        "height": height,
        "core_area": width * height,
        "cells": cell_area,
        "macros": macro_area,
        "utilization": 100.0 * (cell_area + macro_area) / (width * height),
        "aspect": width / height,
        "die_aspect": die_width / die_height,
    }


QUANTITIES = [
    ("die width (um)", "die_width", "{:.3f}"),
    ("die height (um)", "die_height", "{:.3f}"),
    ("die area (um2)", "die_area", "{:.1f}"),
    ("core width (um)", "width", "{:.3f}"),
    ("core height (um)", "height", "{:.3f}"),
    ("core area (um2)", "core_area", "{:.1f}"),
    ("standard cells (um2)", "cells", "{:.1f}"),
    ("macros (um2)", "macros", "{:.1f}"),
    ("utilization (%)", "utilization", "{:.2f}"),
    ("core aspect (w/h)", "aspect", "{:.4f}"),
    ("die aspect (w/h)", "die_aspect", "{:.4f}"),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="floorplan database (.odb), which the targets apply to")
    source.add_argument("--cells", help="cell listing written by db_cells.tcl")
    parser.add_argument("--later", help="a later database of the same outline, reported for comparison")
    parser.add_argument("--work", default="build/measure")
    arguments = parser.parse_args(argv)

    try:
        work = arguments.work
        if arguments.design:
            listing = tools.dump_cells(arguments.design, work)
        else:
            listing = tools.read_cells(arguments.cells)
        judged = measure(listing)
        later = measure(tools.dump_cells(arguments.later, work)) if arguments.later else None
    except tools.Unreadable as error:
        return tools.unreadable("outline", error)

    columns = [(Path(listing["input"]).name, judged, listing["input"])]
    if later:
        columns.append((Path(arguments.later).name, later, arguments.later))
    print(f"judged: {listing['input']}")
    if later:
        print(f"later:  {arguments.later}")
    rows = [[quantity] + [form.format(figures[key]) for label, figures, source in columns]
            for quantity, key, form in QUANTITIES]
    tools.table(["quantity"] + [label for label, figures, source in columns], rows, ["<"] + [">"] * len(columns))

    misses = []
    die = listing["die"]
    if abs(die[2] - die[0] - FROZEN_DIE[0]) > OUTLINE_TOLERANCE or abs(die[3] - die[1] - FROZEN_DIE[1]) > OUTLINE_TOLERANCE:
        misses.append(f"die {judged['die_width']:.3f} x {judged['die_height']:.3f} um is not the frozen "
                      f"{FROZEN_DIE[0]} x {FROZEN_DIE[1]} um")
    if any(abs(found - frozen) > OUTLINE_TOLERANCE for found, frozen in zip(listing["core"], FROZEN_CORE)):
        misses.append("core " + " ".join(f"{value:.3f}" for value in listing["core"]) + " is not the frozen "
                      + " ".join(f"{value:.2f}" for value in FROZEN_CORE))
    if abs(judged["aspect"] - ASPECT) > ASPECT_TOLERANCE:
        misses.append(f"aspect {judged['aspect']:.3f} outside {ASPECT} +/- {ASPECT_TOLERANCE}")
    if later and (abs(later["width"] - judged["width"]) > 1e-3 or abs(later["height"] - judged["height"]) > 1e-3):
        misses.append("the later database has another core outline")
    print(f"utilization {judged['utilization']:.2f}%, {judged['utilization'] - UTILIZATION_PCT:+.2f} points "
          f"from the {UTILIZATION_PCT:.0f}% at which the outline was fixed (not judged since freeze)")
    summary = "; ".join(misses) if misses else (
        f"frozen outline {FROZEN_DIE[0]} x {FROZEN_DIE[1]} um,"
        f" aspect {judged['aspect']:.3f} (target {ASPECT} +/- {ASPECT_TOLERANCE}),"
        f" utilization {judged['utilization']:.2f}%")
    return tools.finish("outline", not misses, summary)


if __name__ == "__main__":
    sys.exit(main())
