import math
import re
import sys

from openroad import Design, Tech

# SIZES (um)
UTILIZATION = 0.54
ASPECT = 1.2                  # core width to height
MARGIN = 2.16                 # die edge to core edge
GRID_X = 0.432                # 8 sites of 0.054, 9 M5 tracks of 0.048
GRID_Y = 2.16                 # 8 rows of 0.27, 45 M4 tracks of 0.048
HALO = 2.16                   # keep-out around every SRAM

# The outline was fixed at RTL freeze (commit 8c0f401) from the sizing below,
# so later RTL changes keep it and move the utilization instead.
FROZEN_CORE = (218.16, 181.44)
EAST_STRIP = 20.0             # quad port registers, tags, miss keys, output registers
BANK_CHANNEL = 14.0           # between the two bank columns, facing all bank pins
BANK_ROW_GAP = 2.16

UCODE = "fakeram7_128x64"
TAGS = "fakeram7_64x28"
BANK = "fakeram_256x64"

# Every flip-flop is swapped for its scan twin right after the core is made,
# so the core is sized for the twin.
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


# The design needs its Tech alive for the whole run.
TECH = Tech()


def load(path):
    design = Design(TECH)
    design.readDb(path)
    return design


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def size(synth_odb, env_file):
    design = load(synth_odb)
    block = design.getBlock()
    db = design.getDb()
    dbu = block.getDbUnitsPerMicron()

    cell_area = 0.0
    flop_growth = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area_um2(master, dbu)
            continue
        cell_area += area_um2(master, dbu)
        match = SCAN_TWIN.match(master.getName())
        if match:
            twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
            flop_growth += area_um2(twin, dbu) - area_um2(master, dbu)

    core_area = (cell_area + flop_growth + macro_area) / UTILIZATION
    sized_width = snap_near(math.sqrt(core_area * ASPECT), GRID_X)
    sized_height = snap_near(sized_width / ASPECT, GRID_Y)
    width, height = FROZEN_CORE

    rows = [
        ("synthesized cells", cell_area),
        ("scan flip-flop growth", flop_growth),
        ("macros", macro_area),
        ("core at 54%", core_area),
        ("core width at 54%", sized_width),
        ("core height at 54%", sized_height),
        ("frozen core width", width),
        ("frozen core height", height),
        ("utilization", 100.0 * (cell_area + flop_growth + macro_area) / (width * height)),
        ("aspect", width / height),
    ]
    for label, value in rows:
        print(f"{label:24s} {value:12.2f}")

    die = (0.0, 0.0, width + 2 * MARGIN, height + 2 * MARGIN)
    core = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)
    with open(env_file, "w") as env:
        env.write('DIE_AREA="{:.3f} {:.3f} {:.3f} {:.3f}"\n'.format(*die))
        env.write('CORE_AREA="{:.3f} {:.3f} {:.3f} {:.3f}"\n'.format(*core))


def macros_by_master(block, name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == name]
    return sorted(found, key=lambda inst: inst.getName())


def place_macro(inst, x, y, orient, dbu):
    inst.setOrient(orient)
    inst.setLocation(int(round(x * dbu)), int(round(y * dbu)))
    inst.setPlacementStatus("FIRM")
    halo = int(round(HALO * dbu))
    inst.setHalo(halo, halo, halo, halo, False)
    box = inst.getBBox()
    print(f"{inst.getName():24s} {inst.getMaster().getName():18s} {orient:3s}"
          f" {box.xMin() / dbu:9.3f} {box.yMin() / dbu:9.3f} {box.xMax() / dbu:9.3f} {box.yMax() / dbu:9.3f}")


def pin_names(block, pattern):
    return [bterm.getName() for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())]


def constrain_pins(design, block, pattern, edge, low, high):
    names = pin_names(block, pattern)
    if not names:
        raise SystemExit(f"no port matches {pattern}")
    listing = " ".join("{" + name + "}" for name in names)
    design.evalTclString(f"set_io_pin_constraint -pin_names {{{listing}}} -region {edge}:{low:.3f}-{high:.3f}")
    print(f"{pattern:24s} {len(names):4d} pins on {edge} {low:9.3f} to {high:9.3f}")


def place(floorplan_odb, macro_odb):
    design = load(floorplan_odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    x0 = core.xMin() / dbu
    y0 = core.yMin() / dbu
    width = core.dx() / dbu
    height = core.dy() / dbu

    ucode = macros_by_master(block, UCODE)
    tags = macros_by_master(block, TAGS)
    banks = macros_by_master(block, BANK)
    if len(ucode) != 1 or len(tags) != 1 or len(banks) != 4:
        raise SystemExit(f"expected 1 {UCODE}, 1 {TAGS} and 4 {BANK}, found {len(ucode)}, {len(tags)} and {len(banks)}")

    # BANKS
    # Bank k holds texels with k = 2*(y mod 2) + (x mod 2), so bank k sits in
    # column k mod 2 and row k div 2 of the block. The west column is mirrored so
    # that all pins face the channel between the columns.
    bank_width = banks[0].getMaster().getWidth() / dbu
    bank_height = banks[0].getMaster().getHeight() / dbu
    east_edge = snap_down(width - EAST_STRIP, GRID_X)
    column_x = [
        snap_near(east_edge - 2 * bank_width - BANK_CHANNEL, GRID_X),
        snap_near(east_edge - bank_width, GRID_X),
    ]
    block_height = 2 * bank_height + BANK_ROW_GAP
    row_y = [snap_near(height / 2 - block_height / 2, GRID_Y)]
    row_y.append(snap_near(row_y[0] + bank_height + BANK_ROW_GAP, GRID_Y))
    number = re.compile(r"u_bank(\d)")
    for inst in banks:
        bank = int(number.search(inst.getName()).group(1))
        orient = "MY" if bank % 2 == 0 else "R0"
        place_macro(inst, x0 + column_x[bank % 2], y0 + row_y[bank // 2], orient, dbu)
    bank_bottom = row_y[0]
    bank_top = row_y[1] + bank_height

    # TAGS
    # The tag SRAM stands in the east strip just north of the banks, with its
    # pins toward the compare logic above the east bank column.
    tag_y = snap_near(bank_top + 2 * HALO, GRID_Y)
    place_macro(tags[0], x0 + east_edge, y0 + tag_y, "R0", dbu)

    # MICROCODE
    # North-west corner under the ring pins, pins east toward the extractor.
    ucode_height = ucode[0].getMaster().getHeight() / dbu
    ucode_width = ucode[0].getMaster().getWidth() / dbu
    ucode_y = snap_down(height - ucode_height, GRID_Y)
    place_macro(ucode[0], x0, y0 + ucode_y, "MY", dbu)

    # PINS
    # Regions are in die coordinates. The quad port is centred on the banks, the
    # L1 ports stay below the microcode SRAM, and the clocks and resets sit at
    # the middle of the north edge.
    die_width = block.getDieArea().dx() / dbu
    middle = die_width / 2
    constrain_pins(design, block, r"l1_.*", "left", y0, y0 + ucode_y - HALO)
    constrain_pins(design, block, r"flt_.*", "right", y0 + bank_bottom, y0 + bank_top)
    constrain_pins(design, block, r"ring_(in|out)_.*", "top", x0, x0 + ucode_width + 2 * EAST_STRIP)
    constrain_pins(design, block, r"(clk|rst_n|ring_clk|ring_rst_n)", "top", middle - 5.0, middle + 5.0)
    constrain_pins(design, block, r"scan_(en|mode)", "bottom", middle - 5.0, middle + 5.0)

    # Chain k has its pins in slot k of eight along the south edge, chain 7 (the
    # ring domain) at the west end below the ring node.
    slot = width / 8
    for chain in range(8):
        position = (chain + 1) % 8
        low = x0 + position * slot + 1.0
        constrain_pins(design, block, rf"scan_(in|out)\[{chain}\]", "bottom", low, low + slot - 2.0)

    design.writeDb(macro_odb)


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("size", "place"):
        raise SystemExit("usage: floorplan.py size SYNTH_ODB ENV_FILE | place FLOORPLAN_ODB MACRO_ODB")
    if sys.argv[1] == "size":
        size(sys.argv[2], sys.argv[3])
    else:
        place(sys.argv[2], sys.argv[3])
