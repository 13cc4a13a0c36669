import re
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

# Cells are coloured by the unit in their name, macros are grey with their
# keep-out outlined, and pins are black ticks on the die edge.
UNIT_COLOURS = [
    (r"u_req\b", (230, 25, 75)),
    (r"u_ring\b", (128, 128, 0)),
    (r"u_seq\b", (60, 180, 75)),
    (r"u_extract\b", (0, 130, 200)),
    (r"u_part\b", (245, 130, 48)),
    (r"u_unquant\b", (145, 30, 180)),
    (r"g_lane|u_lane", (70, 200, 220)),
    (r"u_fill\b", (240, 50, 230)),
    (r"u_bank\b", (170, 110, 40)),
]
OTHER = (200, 200, 200)
MACRO = (110, 110, 110)
KEEPOUT = (40, 40, 40)
BACKGROUND = (255, 255, 255)
SCALE = 4                     # pixels per um


def colour_of(name):
    for pattern, colour in UNIT_COLOURS:
        if re.match(pattern, name):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                    + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: layout_image.py ODB PNG")
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * SCALE) + 1
    height = int(die.dy() / dbu * SCALE) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, outline=False):
        x1 = max(0, int(box.xMin() / dbu * SCALE))
        x2 = min(width - 1, int(box.xMax() / dbu * SCALE))
        y1 = max(0, int(box.yMin() / dbu * SCALE))
        y2 = min(height - 1, int(box.yMax() / dbu * SCALE))
        for y in range(y1, y2 + 1):
            row = (height - 1 - y) * width
            for x in range(x1, x2 + 1):
                if outline and x1 < x < x2 and y1 < y < y2:
                    continue
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        fill(inst.getBBox(), colour_of(inst.getName()))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        fill(box, MACRO)
        halo = inst.getHalo()
        if halo is not None:
            keepout = odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                                    box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
            fill(keepout, KEEPOUT, outline=True)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            fill(pin.getBBox(), (0, 0, 0))

    write_png(sys.argv[2], width, height, pixels)


main()
