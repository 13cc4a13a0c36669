#!/usr/bin/env python3
"""Pin density, cell density and router markers of a placed or routed block, by bin."""
import argparse
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

import numpy as np

BIN_UM = 5.0
MARKER = re.compile(r"^violation type: (.+)$")
BOUNDS = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")


def fail(message):
    print("density_map: " + message, file=sys.stderr)
    sys.exit(2)


def unit_of(name):
    head = name.split(".")[0].split("/")[0]
    head = re.sub(r"\\", "", head)
    return head if head.startswith(("u_", "g_")) else "top"


def read_block(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def read_markers(path):
    if not Path(path).is_file():
        fail("no router report " + str(path))
    markers = []
    kind = None
    for line in Path(path).read_text().splitlines():
        match = MARKER.match(line.strip())
        if match:
            kind = match.group(1)
            continue
        match = BOUNDS.search(line)
        if "bbox" in line and not match:
            fail(f"unparsed marker line in {path}: {line}")
        if match:
            if kind is None:
                fail(f"marker bounds without a type in {path}: {line}")
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
            kind = None
    return markers


# PNG
def write_png(path, grid, scale):
    """Grey to red heat map, one square of scale pixels a bin, north up."""
    peak = grid.max() if grid.max() > 0 else 1.0
    level = np.clip(grid / peak, 0.0, 1.0)[::-1]
    red = (255 * np.clip(level * 2, 0, 1)).astype(np.uint8)
    green = (255 * np.clip(1 - abs(level - 0.5) * 2, 0, 1) * (level > 0)).astype(np.uint8)
    blue = (255 * np.clip(1 - level * 2, 0, 1) * (level > 0)).astype(np.uint8)
    rgb = np.stack([red, green, blue], axis=-1)
    rgb = np.repeat(np.repeat(rgb, scale, axis=0), scale, axis=1)
    height, width = rgb.shape[:2]
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--markers", help="router report (5_route_drc.rpt) to count by bin")
    parser.add_argument("--out", required=True, help="prefix of the PNG and text files")
    parser.add_argument("--bin", type=float, default=BIN_UM)
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    if not Path(args.odb).is_file():
        fail("no database " + args.odb)
    block, dbu = read_block(args.odb)
    die = block.getDieArea()
    x_bins = int(np.ceil(die.dx() / dbu / args.bin))
    y_bins = int(np.ceil(die.dy() / dbu / args.bin))
    pins = np.zeros((y_bins, x_bins))
    area = np.zeros((y_bins, x_bins))
    units = {}

    # PINS AND CELLS
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        column = min(int(x / args.bin), x_bins - 1)
        row = min(int(y / args.bin), y_bins - 1)
        signal = sum(1 for iterm in inst.getITerms()
                     if not iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is not None)
        pins[row, column] += signal
        area[row, column] += box.getDX() * box.getDY() / dbu / dbu
        units.setdefault((row, column), Counter())[unit_of(inst.getName())] += signal
        cells += 1
    if cells == 0:
        fail("no placed cells in " + args.odb)

    bin_area = args.bin * args.bin
    pin_density = pins / bin_area
    cell_density = area / bin_area
    write_png(args.out + "_pins.png", pin_density, 8)
    write_png(args.out + "_cells.png", cell_density, 8)

    lines = [f"database {args.odb}", f"bin {args.bin} um, {x_bins} x {y_bins} bins, {cells} cells",
             f"pins per um2: mean {pin_density[pins > 0].mean():.2f}, max {pin_density.max():.2f}",
             f"cell density: mean {cell_density[area > 0].mean():.3f}, max {cell_density.max():.3f}"]

    # GLOBAL ROUTING USAGE
    # A guide holds one track of one layer along its length, so guide length
    # times the pitch over the bin's area is the share of tracks in use.
    usage = {}
    for net in block.getNets():
        for guide in net.getGuides():
            layer = guide.getLayer()
            box = guide.getBox()
            x = (box.xMin() + box.xMax()) / 2 / dbu
            y = (box.yMin() + box.yMax()) / 2 / dbu
            if layer.getName() not in usage:
                usage[layer.getName()] = (np.zeros((y_bins, x_bins)), layer.getPitch() / dbu)
            grid, pitch = usage[layer.getName()]
            grid[min(int(y / args.bin), y_bins - 1), min(int(x / args.bin), x_bins - 1)] += max(box.dx(), box.dy()) / dbu
    if usage:
        layers = sorted(usage)
        for name in layers:
            grid, pitch = usage[name]
            usage[name] = grid * pitch / bin_area
        total = sum(usage[name] for name in layers) / len(layers)
        write_png(args.out + "_routing.png", total, 8)
        lines.append("global routing usage by layer, mean, 95th percentile and max over bins with cells: "
                     + ", ".join(f"{name} {usage[name][pins > 0].mean():.2f}/"
                                 f"{np.percentile(usage[name][pins > 0], 95):.2f}/{usage[name].max():.2f}"
                                 for name in layers))
        crowded = int(((usage.get("M2", total) > 0.8) & (pins > 0)).sum())
        lines.append(f"bins with M2 usage over 0.8: {crowded} of {int((pins > 0).sum())}")

    # ROUTER MARKERS
    markers = np.zeros((y_bins, x_bins))
    if args.markers:
        found = read_markers(args.markers)
        if not found:
            fail("no markers read from " + args.markers)
        kinds = Counter()
        for kind, layer, x, y in found:
            markers[min(int(y / args.bin), y_bins - 1), min(int(x / args.bin), x_bins - 1)] += 1
            kinds[(kind, layer)] += 1
        write_png(args.out + "_markers.png", markers, 8)
        lines.append(f"markers {len(found)}: " + ", ".join(f"{kind} {layer} {count}"
                                                         for (kind, layer), count in kinds.most_common(8)))
        marked = markers.flatten()
        compared = [("pins", pin_density), ("cell density", cell_density)]
        if usage:
            compared.append(("global routing usage", total))
        for label, grid in compared:
            if grid.std() > 0 and marked.std() > 0:
                lines.append(f"correlation of {label} and markers by bin: "
                             f"{np.corrcoef(grid.flatten(), marked)[0, 1]:.3f}")

    # DENSEST BINS
    ranked = [("pins", pin_density)]
    if usage:
        ranked.append(("global routing usage", total))
    for label, grid in ranked:
        lines.append(f"densest bins by {label} (x0 y0 um, pins/um2, cell density, routing usage, markers,"
                     " units by pins)")
        for flat in np.argsort(grid, axis=None)[::-1][:args.top]:
            row, column = divmod(int(flat), x_bins)
            share = units.get((row, column), Counter())
            count_all = sum(share.values()) or 1
            names = ", ".join(f"{name} {100 * count / count_all:.0f}%" for name, count in share.most_common(3))
            used = total[row, column] if usage else 0.0
            lines.append(f"  {column * args.bin:6.1f} {row * args.bin:6.1f}  {pin_density[row, column]:5.2f}"
                         f"  {cell_density[row, column]:5.3f}  {used:5.2f}  {int(markers[row, column]):4d}  {names}")

    # BY UNIT
    by_unit = Counter()
    for share in units.values():
        by_unit.update(share)
    lines.append("pins by unit: " + ", ".join(f"{name} {count}" for name, count in by_unit.most_common(12)))
    Path(args.out + ".txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
