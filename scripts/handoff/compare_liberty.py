#!/usr/bin/env python3
"""Compares a block timing model's port arcs with the flat timing of the routed block at the same corner."""
import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

KINDS = {
    "setup": ("setup_rising", ("rise_constraint", "fall_constraint")),
    "hold": ("hold_rising", ("rise_constraint", "fall_constraint")),
    "clock_to_output": ("rising_edge", ("cell_rise", "cell_fall")),
}


class Unreadable(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Unreadable(f"unparsed Liberty text near: {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, symbol, continuation, word = match.groups()
        if comment or continuation:
            continue
        yield string[1:-1] if string else symbol or word


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise Unreadable("Liberty text ends inside a group")
        position += 1
        return stream[position - 1]

    def peek():
        if position >= len(stream):
            raise Unreadable("Liberty text ends inside a group")
        return stream[position]

    def arguments_until_close():
        found = []
        while (item := take()) != ")":
            if item != ",":
                found.append(item)
        return found

    def group_body(group):
        while (word := take()) != "}":
            following = take()
            if following == ":":
                value = []
                while peek() not in (";", "}"):
                    value.append(take())
                if peek() == ";":
                    take()
                group.attributes[word] = " ".join(value)
            elif following == "(":
                arguments = arguments_until_close()
                if peek() == "{":
                    take()
                    group.groups.append(group_body(Group(word, arguments)))
                else:
                    if peek() == ";":
                        take()
                    group.complex[word].append(arguments)
            else:
                raise Unreadable(f"unexpected Liberty token after {word!r}: {following!r}")
        return group

    libraries = []
    while position < len(stream):
        kind = take()
        if take() != "(":
            raise Unreadable(f"Liberty file does not open with a group: {kind!r}")
        names = arguments_until_close()
        if take() != "{":
            raise Unreadable(f"group {kind} has no body")
        libraries.append(group_body(Group(kind, names)))
    if len(libraries) != 1 or libraries[0].kind != "library":
        raise Unreadable("expected exactly one library group")
    return libraries[0]


def numbers(entries):
    """The numbers of a complex attribute, given as its list of argument lists."""
    return [float(value) for arguments in entries for argument in arguments
            for value in argument.replace(",", " ").split()]


def unit_scale(library):
    time_unit = library.attributes.get("time_unit", "")
    match = re.match(r"^1(ps|ns)$", time_unit)
    if not match:
        raise Unreadable(f"time_unit {time_unit!r} is not read")
    load_unit = library.complex.get("capacitive_load_unit")
    if not load_unit or len(load_unit[0]) != 2 or load_unit[0][1].lower() not in ("ff", "pf"):
        raise Unreadable(f"capacitive_load_unit {load_unit} is not read")
    to_ps = 1.0 if match.group(1) == "ps" else 1000.0
    to_ff = float(load_unit[0][0]) * (1.0 if load_unit[0][1].lower() == "ff" else 1000.0)
    return to_ps, to_ff


def table_value(table, templates, load_ff, to_ff):
    values = numbers(table.complex.get("values", []))
    if not values:
        raise Unreadable(f"table {table.kind} has no values")
    if len(values) == 1:
        return values[0]
    index = numbers(table.complex.get("index_1", []))
    if not index:
        template = templates.get(table.names[0] if table.names else "")
        if template is None:
            raise Unreadable(f"table {table.kind} names no known template")
        if template.attributes.get("variable_1") != "total_output_net_capacitance":
            raise Unreadable(f"template {template.names[0]} is not indexed by load")
        index = numbers(template.complex.get("index_1", []))
    if len(index) != len(values):
        raise Unreadable(f"table {table.kind} is not one-dimensional over load")
    index = [value * to_ff for value in index]
    at = min(max(bisect.bisect_left(index, load_ff), 1), len(index) - 1)
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load_ff - low) / (high - low)


def model_arcs(path, load_ff):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    library = parse(text)
    to_ps, to_ff = unit_scale(library)
    templates = {group.names[0]: group for group in library.find("lu_table_template") if group.names}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: expected one cell, found {len(cells)}")
    arcs = {}
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))
    for pin in pins:
        # A timer adds the pin's own capacitance, which is the block's wire
        # and pins on that net, to the top's load, and the output tables
        # count both.
        load = load_ff
        if pin.attributes.get("direction") == "output":
            if "capacitance" not in pin.attributes:
                raise Unreadable(f"{pin.names[0]}: output pin has no capacitance")
            load += float(pin.attributes["capacitance"]) * to_ff
        for timing in pin.find("timing"):
            related = timing.attributes.get("related_pin")
            timing_type = timing.attributes.get("timing_type", "combinational")
            for kind, (wanted_type, tables) in KINDS.items():
                if timing_type != wanted_type:
                    continue
                values = [table_value(table, templates, load, to_ff) * to_ps
                          for name in tables for table in timing.find(name)]
                if not values:
                    raise Unreadable(f"{pin.names[0]}: {timing_type} arc from {related} has no table")
                key = (pin.names[0], kind, related)
                arcs[key] = max(values + ([arcs[key]] if key in arcs else []))
    return arcs


# FLAT TIMING
def flat_arcs(path):
    try:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not rows or set(rows[0]) != {"port", "kind", "clock", "value_ps", "sram"}:
        raise Unreadable(f"{path}: not a flat arc table")
    arcs, minimum, sram = {}, {}, {}
    for row in rows:
        key = (row["port"], row["kind"], row["clock"])
        value = float(row["value_ps"])
        if row["kind"] == "clock_to_output_min":
            minimum[(row["port"], "clock_to_output", row["clock"])] = value
            continue
        if row["kind"] not in KINDS:
            raise Unreadable(f"{path}: unknown arc kind {row['kind']}")
        arcs[key] = value
        sram[key] = row["sram"] == "1"
    return arcs, minimum, sram


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--load-ff", type=float, default=5.0,
                        help="load on each output port in the flat timing, beyond the model pin's own capacitance")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    arguments = parser.parse_args(argv)

    try:
        model = model_arcs(arguments.liberty, arguments.load_ff)
        flat, minimum, sram = flat_arcs(arguments.flat)
    except (Unreadable, ValueError) as error:
        print(f"compare_liberty {arguments.corner}: FAIL, {error}")
        return 1

    misses = []
    groups = defaultdict(lambda: {"count": 0, "worst": None, "estimate": False, "low": None})
    for key in sorted(set(model) | set(flat)):
        port, kind, clock = key
        if key not in model:
            misses.append(f"{port} {kind} from {clock}: in the flat timing ({flat[key]:.1f} ps), not in the model")
            continue
        if key not in flat:
            misses.append(f"{port} {kind} from {clock}: in the model ({model[key]:.1f} ps), not in the flat timing")
            continue
        difference = model[key] - flat[key]
        entry = groups[(group_of(port), kind, clock)]
        entry["count"] += 1
        entry["estimate"] |= sram[key]
        if key in minimum and (entry["low"] is None or minimum[key] < entry["low"]):
            entry["low"] = minimum[key]
        if entry["worst"] is None or abs(difference) > abs(entry["worst"][0]):
            entry["worst"] = (difference, port, model[key], flat[key])
        if abs(difference) > arguments.tolerance_ps:
            misses.append(f"{port} {kind} from {clock}: model {model[key]:.1f} ps, flat {flat[key]:.1f} ps")

    print(f"corner {arguments.corner}: {len(model)} model arcs, {len(flat)} flat arcs, "
          f"tolerance {arguments.tolerance_ps:g} ps, outputs at {arguments.load_ff:g} fF beyond their pin capacitance")
    # flat_min_ps is the earliest clock-to-output of the group, which the model does not hold
    print(f"{'group':<16} {'kind':<16} {'clock':<9} {'bits':>4} {'model_ps':>9} {'flat_ps':>9} "
          f"{'diff_ps':>8} {'flat_min_ps':>11}  worst bit")
    worst = 0.0
    for (group, kind, clock), entry in sorted(groups.items()):
        difference, port, model_value, flat_value = entry["worst"]
        low = entry["low"]
        worst = max(worst, abs(difference))
        note = " (estimate, SRAM typical view)" if entry["estimate"] else ""
        low_text = f"{low:.1f}" if low is not None else "-"
        print(f"{group:<16} {kind:<16} {clock:<9} {entry['count']:>4} {model_value:>9.1f} {flat_value:>9.1f} "
              f"{difference:>8.1f} {low_text:>11}  {port}{note}")
    print(f"worst difference {worst:.1f} ps")

    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        print(f"compare_liberty {arguments.corner}: FAIL, {len(misses)} arcs off")
        return 1
    print(f"compare_liberty {arguments.corner}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
