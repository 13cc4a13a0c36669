#!/usr/bin/env python3
"""Utilization and aspect of the core outline."""
import argparse
import sys

import measure_tools as tools

UTILIZATION_PCT = 54.0
ASPECT = 1.2

# The floorplan snaps the core width to 0.432 um and the height to 2.16 um, so on a
# core of about 160 um by 133 um the aspect moves by up to 0.01 and the
# utilization by up to 0.5 points. Taps add about 0.5 points more.
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.02

# Fill and decap are left out, taps are counted, as in the sign-off figure.
LEFT_OUT = {"CORE_SPACER"}


def measure(listing):
    if listing["core"] is None:
        raise tools.Unreadable(f"{listing['input']} has no core area (a netlist, not a database)")
    x0, y0, x1, y1 = listing["core"]
    width = x1 - x0
    height = y1 - y0
    if width <= 0 or height <= 0:
        raise tools.Unreadable(f"{listing['input']} has an empty core area")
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
        "width": width,
        "height": height,
        "cells": cell_area,
        "macros": macro_area,
        "utilization": 100.0 * (cell_area + macro_area) / (width * height),
        "aspect": width / height,
    }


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

    headers = ["database", "core_w_um", "core_h_um", "cells_um2", "macros_um2", "util_pct", "aspect"]
    rows = []
    for label, figures, source in (("judged", judged, listing["input"]),
                                   ("later", later, arguments.later)):
        if figures is None:
            continue
        rows.append([label, f"{figures['width']:.3f}", f"{figures['height']:.3f}", f"{figures['cells']:.1f}",
                     f"{figures['macros']:.1f}", f"{figures['utilization']:.2f}", f"{figures['aspect']:.4f}"])
        print(f"{label}: {source}")
    tools.table(headers, rows, ["<"] + [">"] * 6)

    misses = []
    if abs(judged["utilization"] - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        misses.append(f"utilization {judged['utilization']:.2f}% outside {UTILIZATION_PCT:.0f} "
                      f"+/- {UTILIZATION_TOLERANCE:.1f} points")
    if abs(judged["aspect"] - ASPECT) > ASPECT_TOLERANCE:
        misses.append(f"aspect {judged['aspect']:.3f} outside {ASPECT} +/- {ASPECT_TOLERANCE}")
    if later and (abs(later["width"] - judged["width"]) > 1e-3 or abs(later["height"] - judged["height"]) > 1e-3):
        misses.append("the later database has another core outline")
    summary = "; ".join(misses) if misses else (
        f"utilization {judged['utilization']:.2f}% (target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE:.1f}),"
        f" aspect {judged['aspect']:.3f} (target {ASPECT} +/- {ASPECT_TOLERANCE})")
    return tools.finish("outline", not misses, summary)


if __name__ == "__main__":
    sys.exit(main())
