#!/usr/bin/env python3
"""Moves the output delay tables of a block timing model so that each gives the flat arrival at the SDC's output load."""
import argparse
import re
import sys

LOAD = re.compile(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]\s*$")
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
ATTRIBUTE = re.compile(r"^\s*(direction|capacitance)\s*:\s*([^;]+);\s*$")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\((\w+)\)\s*\{\s*$")
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')


class Unreadable(Exception):
    pass


def sdc_load(path):
    loads = []
    for line in open(path):
        if line.lstrip().startswith("set_load"):
            match = LOAD.match(line)
            if not match:
                raise Unreadable(f"{path}: set_load form not read: {line.strip()}")
            loads.append(float(match.group(1)))
    if len(loads) != 1:
        raise Unreadable(f"{path}: expected one set_load on all outputs, found {len(loads)}")
    return loads[0]


def interpolate(index, values, load):
    if len(index) < 2 or len(index) != len(values):
        raise Unreadable("output table is not one-dimensional over load")
    at = 1
    while at < len(index) - 1 and index[at] < load:
        at += 1
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def anchor(lines, load):
    """Returns the new lines and the number of tables moved, with the largest move in ps."""
    pin = direction = capacitance = index = table = None
    moved, largest = 0, 0.0
    result = []
    for line in lines:
        if match := PIN.match(line):
            pin, direction, capacitance = match.group(1), None, None
        elif (match := ATTRIBUTE.match(line)) and pin:
            if match.group(1) == "direction":
                direction = match.group(2).strip()
            else:
                capacitance = float(match.group(2))
        elif match := TABLE.match(line):
            table, index = match.group(1), None
            if direction == "output" and match.group(2) == "scalar":
                raise Unreadable(f"{pin}: {table} is a scalar, not a table over load")
        elif (match := INDEX.match(line)) and table:
            index = [float(value) for value in match.group(1).replace(",", " ").split()]
        elif (match := VALUES.match(line)) and table and direction == "output":
            if capacitance is None or index is None:
                raise Unreadable(f"{pin}: {table} has no pin capacitance or no load index")
            values = [float(value) for value in match.group(2).replace(",", " ").split()]

            # The tables start from the pin's own capacitance, and the flat arrival
            # was annotated at that plus the SDC's load.
            shift = interpolate(index, values, capacitance + load) - interpolate(index, values, capacitance)
            line = match.group(1) + ",".join(f"{value - shift:.5f}" for value in values) + match.group(3)
            moved += 1
            largest = max(largest, shift)
            table = None
        result.append(line)
    return result, moved, largest


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    try:
        load = sdc_load(arguments.sdc)
        with open(arguments.liberty) as source:
            lines, moved, largest = anchor(source.read().splitlines(keepends=True), load)
    except (OSError, ValueError, Unreadable) as error:
        print(f"anchor_outputs: FAIL, {error}")
        return 1
    if not moved:
        print(f"anchor_outputs: FAIL, no output delay table in {arguments.liberty}")
        return 1
    with open(arguments.out, "w") as target:
        target.writelines(lines)
    print(f"anchor_outputs: {moved} output delay tables moved to {load:g} fF beyond the pin capacitance, "
          f"largest move {largest:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
