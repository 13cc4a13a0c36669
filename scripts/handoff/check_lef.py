#!/usr/bin/env python3
"""Checks the block's abstract LEF: signal pins on their edges and routing layers, supplies on M8 and M9, obstructions up to M7."""
import argparse
import re
import sys
from collections import Counter, defaultdict

SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M8", "M9"}
OBSTRUCTION_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"}

# Pin edges of the floorplan, by port name prefix
EDGES = [
    ("l1_", "west"),
    ("flt_", "east"),
    ("ring_", "north"),
    ("clk", "north"),
    ("rst_n", "north"),
    ("scan_", "south"),
]


class Unreadable(Exception):
    pass


def read_lef(path, macro_name):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    match = re.search(rf"^MACRO {re.escape(macro_name)}\s*$(.*?)^END {re.escape(macro_name)}\s*$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no MACRO {macro_name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: MACRO {macro_name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", pin_body, re.M)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": shapes(pin_body),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = shapes(obstruction.group(1)) if obstruction else []
    return width, height, pins, obstructions


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
            if len(numbers) != 4 or layer is None:
                raise Unreadable(f"unparsed shape: {line.strip()}")
            found.append((layer, *numbers))
        elif words[0] == "POLYGON":
            raise Unreadable(f"polygon shapes are not read: {line.strip()}")
    return found


def edge_of(shape, width, height, margin=0.001):
    layer, x0, y0, x1, y1 = shape
    edges = []
    if min(x0, x1) <= margin:
        edges.append("west")
    if max(x0, x1) >= width - margin:
        edges.append("east")
    if min(y0, y1) <= margin:
        edges.append("south")
    if max(y0, y1) >= height - margin:
        edges.append("north")
    return edges


def expected_edge(name):
    for prefix, edge in EDGES:
        if name.startswith(prefix):
            return edge
    return None


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", default="txd")
    arguments = parser.parse_args(argv)

    try:
        width, height, pins, obstructions = read_lef(arguments.lef, arguments.macro)
    except Unreadable as error:
        print(f"check_lef: FAIL, {error}")
        return 1

    misses = []
    table = defaultdict(Counter)
    supplies = {}
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            misses.append(f"{name} has no shape")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = (pin["use"], sorted(layers), len(pin["shapes"]))
            if not layers <= SUPPLY_LAYERS:
                misses.append(f"supply pin {name} on {', '.join(sorted(layers - SUPPLY_LAYERS))}")
            continue
        if not layers <= SIGNAL_LAYERS:
            misses.append(f"signal pin {name} on {', '.join(sorted(layers - SIGNAL_LAYERS))}")
        edges = {edge for shape in pin["shapes"] for edge in edge_of(shape, width, height)}
        wanted = expected_edge(name)
        if wanted is None:
            misses.append(f"signal pin {name} has no edge in the floorplan")
        elif wanted not in edges:
            misses.append(f"{name} is on {', '.join(sorted(edges)) or 'no edge'}, not {wanted}")
        table[(wanted or "-", bus(name), pin["direction"])][",".join(sorted(layers))] += 1

    obstruction_layers = {shape[0] for shape in obstructions}
    if not obstructions:
        misses.append("no obstruction")
    if obstruction_layers - OBSTRUCTION_LAYERS:
        misses.append(f"obstructions on {', '.join(sorted(obstruction_layers - OBSTRUCTION_LAYERS))}")
    if not supplies:
        misses.append("no supply pin")

    print(f"macro {arguments.macro}: {width:.3f} x {height:.3f} um, {len(pins)} pins")
    print(f"{'edge':<6} {'port':<16} {'dir':<7} {'bits':>5}  layers")
    for (edge, name, direction), layers in sorted(table.items()):
        count = sum(layers.values())
        spread = ", ".join(f"{layer} {number}" for layer, number in sorted(layers.items()))
        print(f"{edge:<6} {name:<16} {direction:<7} {count:>5}  {spread}")
    for name, (use, layers, count) in sorted(supplies.items()):
        print(f"supply {name} ({use.lower()}): {count} shapes on {', '.join(layers)}")
    print(f"obstructions: {len(obstructions)} shapes on {', '.join(sorted(obstruction_layers))}")

    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        print(f"check_lef: FAIL, {len(misses)} misses")
        return 1
    print("check_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
