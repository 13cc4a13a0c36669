import os
import re
import sys

import odb

# TARGETS
# The outline was fixed at RTL freeze (commit 8c0f401) at 54% and 1.2:1 and is
# held exactly since. The utilization is printed against the 54% that fixed it.
UTILIZATION = 54.0            # percent, synthesized cells and macros over the core
FROZEN_DIE = (222.48, 185.76)
FROZEN_CORE = (2.16, 2.16, 220.32, 183.60)
OUTLINE_TOLERANCE = 0.001     # um
ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
HALO = 2.16                   # um around every SRAM
BANK_CHANNEL = (13.0, 15.0)   # um between the bank columns
EAST_STRIP = (18.0, 22.0)     # um from the banks to the core's east edge
CLOCK_SPREAD = 0.1            # share of the die width around the north middle
CHAINS = 8
RING_CHAIN = 7
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"

PIN_SIDES = [
    (r"l1_.*", "west"),
    (r"flt_.*", "east"),
    (r"ring_(in|out)_.*", "north"),
    (r"(clk|rst_n|ring_clk|ring_rst_n)", "north"),
    (r"scan_.*", "south"),
]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")
    return condition


def config_value(config, name):
    match = re.search(rf"^export\s+{name}\s*[:?]?=\s*(.*)$", config, re.MULTILINE)
    return match.group(1).strip() if match else None


# The flow's settings stand in flow/config.mk and the stage files it includes.
def read_config(path):
    text = open(path).read()
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))

    def inline(match):
        return read_config(os.path.join(root, match.group(1)))

    return re.sub(r"^include\s+\$\(TXD_ROOT\)/(\S+)\s*$", inline, text, flags=re.MULTILINE)


def um(value, dbu):
    return value / dbu


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def side_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def cell_area(block, scan_twins=False):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        if scan_twins:
            match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master.getName())
            if match:
                master = block.getDb().findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        area += master.getWidth() * master.getHeight()
    return area


def macro_area(block):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros(block))


# The core is sized on the synthesized netlist, with every flip-flop counted
# as its scan twin. Placement then adds buffers, so the placed cells are held
# to the placement density over the area that the macros leave free.
def check_size(synth, block, config, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    utilization = 100.0 * (cell_area(synth, scan_twins=True) + macro_area(synth)) / core_area
    aspect = core.dx() / core.dy()
    density = float(config_value(config, "PLACE_DENSITY"))
    placed = cell_area(block) / (core_area - macro_area(block))
    die = block.getDieArea()
    print(f"core {um(core.dx(), dbu):.2f} x {um(core.dy(), dbu):.2f} um, utilization {utilization:.2f}% "
          f"({utilization - UTILIZATION:+.2f} points from the {UTILIZATION:.0f}% that fixed the outline), "
          f"aspect {aspect:.3f}, placed cells {100 * placed:.1f}% of the free area")
    check(abs(um(die.dx(), dbu) - FROZEN_DIE[0]) <= OUTLINE_TOLERANCE
          and abs(um(die.dy(), dbu) - FROZEN_DIE[1]) <= OUTLINE_TOLERANCE,
          f"die {um(die.dx(), dbu):.3f} x {um(die.dy(), dbu):.3f} um is not the frozen {FROZEN_DIE[0]} x {FROZEN_DIE[1]} um")
    found = (um(core.xMin(), dbu), um(core.yMin(), dbu), um(core.xMax(), dbu), um(core.yMax(), dbu))
    check(all(abs(value - frozen) <= OUTLINE_TOLERANCE for value, frozen in zip(found, FROZEN_CORE)),
          "core " + " ".join(f"{value:.3f}" for value in found) + " is not the frozen one")
    check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"aspect {aspect:.3f} is not {ASPECT}")
    check(placed <= density, f"placed cells fill {100 * placed:.1f}% of the free area, over PLACE_DENSITY {density}")


def check_macros(block, dbu):
    core = block.getCoreArea()
    found = {inst.getName(): inst for inst in macros(block)}
    banks = {}
    for name, inst in found.items():
        match = re.search(r"u_bank(\d)", name)
        if inst.getMaster().getName() == "fakeram_256x64" and match:
            banks[int(match.group(1))] = inst
    ucode = [inst for inst in found.values() if inst.getMaster().getName() == "fakeram7_128x64"]
    tags = [inst for inst in found.values() if inst.getMaster().getName() == "fakeram7_64x28"]
    if not check(sorted(banks) == [0, 1, 2, 3] and len(ucode) == 1 and len(tags) == 1,
                 "macros: expected u_bank0 to u_bank3, one microcode and one tag SRAM"):
        return

    for inst in found.values():
        halo = inst.getHalo()
        check(halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) >= round(HALO * dbu),
              f"{inst.getName()}: keep-out under {HALO} um")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()}: not fixed")

    # Pins face the channel: the west column mirrored, the east one not.
    for bank, inst in banks.items():
        expected = "MY" if bank % 2 == 0 else "R0"
        check(inst.getOrient() == expected, f"{inst.getName()}: orientation {inst.getOrient()}, not {expected}")
    west = banks[0].getBBox()
    east = banks[1].getBBox()
    channel = um(east.xMin() - west.xMax(), dbu)
    strip = um(core.xMax() - east.xMax(), dbu)
    print(f"bank channel {channel:.2f} um, east strip {strip:.2f} um")
    check(BANK_CHANNEL[0] <= channel <= BANK_CHANNEL[1], f"bank channel {channel:.2f} um")
    check(EAST_STRIP[0] <= strip <= EAST_STRIP[1], f"east strip {strip:.2f} um")
    check(banks[2].getBBox().xMin() == west.xMin() and banks[3].getBBox().xMin() == east.xMin(),
          "banks: columns not aligned")
    check(banks[2].getBBox().yMin() > west.yMax() and banks[3].getBBox().yMin() > east.yMax(),
          "banks: banks 2 and 3 not north of banks 0 and 1")

    box = ucode[0].getBBox()
    check(ucode[0].getOrient() == "MY", f"{ucode[0].getName()}: pins not facing east")
    check(box.xMin() == core.xMin() and box.yMax() >= core.yMax() - round(HALO * dbu),
          f"{ucode[0].getName()}: not in the north-west corner")
    box = tags[0].getBBox()
    check(tags[0].getOrient() == "R0", f"{tags[0].getName()}: pins not facing west")
    check(box.xMin() >= east.xMax(), f"{tags[0].getName()}: not in the east strip")


def check_keepouts(block, dbu):
    keepouts = []
    for inst in macros(block):
        box = inst.getBBox()
        margin = round(HALO * dbu) - 1
        keepouts.append((inst.getName(), box.xMin() - margin, box.yMin() - margin,
                         box.xMax() + margin, box.yMax() + margin))
    for name, x1, y1, x2, y2 in keepouts:
        rows = [row.getName() for row in block.getRows()
                if row.getBBox().xMin() < x2 and row.getBBox().xMax() > x1
                and row.getBBox().yMin() < y2 and row.getBBox().yMax() > y1]
        check(not rows, f"{name}: {len(rows)} rows enter its keep-out, such as {rows[:2]}")
    cells = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x1, y1, x2, y2 in keepouts:
            if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
                cells += 1
    # Global placement may still spread cells over a keep-out. Legalization
    # moves them out, because no row enters one.
    print(f"{cells} cells over keep-outs before legalization")


def check_pins(block, dbu):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        expected = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if not check(expected is not None, f"pin {name}: no side given"):
            continue
        check(side_of(box, die) == expected, f"pin {name}: on the {side_of(box, die)} side, not {expected}")
        if re.fullmatch(r"(clk|rst_n|ring_clk|ring_rst_n)", name):
            centre = (box.xMin() + box.xMax()) / 2
            check(abs(centre - middle) <= CLOCK_SPREAD * die.dx(), f"pin {name}: not in the middle of the north edge")


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def next_stage(net):
    """Scan loads of a net, through buffers and inverters that repair may add."""
    flops = []
    ports = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and term.getMTerm().getName() == "SI":
            flops.append(inst)
        elif re.match(r"(BUF|INV|HB)", master):
            output = inst.findITerm("Y")
            if output is not None and output.getNet() is not None:
                more_flops, more_ports = next_stage(output.getNet())
                flops += more_flops
                ports += more_ports
    ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return flops, ports


def check_chains(block):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQ")]
    check(not plain, f"scan: {len(plain)} flip-flops without a scan twin, such as {plain[:3]}")
    seen = set()
    for chain in range(CHAINS):
        domain = "ring_clk" if chain == RING_CHAIN else "clk"
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        count = 0
        tail = None
        end = None
        while net is not None:
            flops, ports = next_stage(net)
            if ports:
                end = ports
            if not flops:
                break
            if not check(len(flops) == 1, f"chain {chain}: branches after {tail.getName() if tail else 'scan_in'}"):
                break
            tail = flops[0]
            if not check(tail.getName() not in seen, f"chain {chain}: loops at {tail.getName()}"):
                break
            seen.add(tail.getName())
            count += 1
            check(clock_port(tail.findITerm("CLK")) == domain, f"chain {chain}: {tail.getName()} not in {domain}")
            net = tail.findITerm("QN").getNet()
        print(f"chain {chain}: {count} flip-flops in {domain}")
        check(count > 0, f"chain {chain}: empty")
        check(end is not None and f"scan_out[{chain}]" in end, f"chain {chain}: does not end at scan_out[{chain}]")
        if tail is not None:
            check("sync_stage1" not in tail.getName(), f"chain {chain}: ends on the synchronizer stage {tail.getName()}")
    missing = scan_flops - seen
    check(not missing, f"scan: {len(missing)} flip-flops on no chain, such as {sorted(missing)[:3]}")


def check_layers(block, config):
    tech_layers = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
    check(config_value(config, "MAX_ROUTING_LAYER") == SIGNAL_TOP, f"flow: MAX_ROUTING_LAYER is not {SIGNAL_TOP}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    check(layer == SUPPLY_PIN_LAYER, f"supply pin {bterm.getName()} on {layer}")
                else:
                    check(tech_layers[layer] <= tech_layers[SIGNAL_TOP], f"pin {bterm.getName()} on {layer}")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if not check(net is not None, f"supply net {name} missing"):
            continue
        layers = set()
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    layers.add(box.getTechLayer().getName())
        check(SUPPLY_LAYERS <= layers, f"supply net {name}: no straps on {sorted(SUPPLY_LAYERS - layers)}")
        pins = [box.getTechLayer().getName() for bterm in net.getBTerms()
                for pin in bterm.getBPins() for box in pin.getBoxes()]
        check(pins and set(pins) == {SUPPLY_PIN_LAYER}, f"supply net {name}: block pins on {sorted(set(pins))}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes():
            layer = shape.getTechLayer().getName()
            check(tech_layers[layer] <= tech_layers[SIGNAL_TOP], f"net {net.getName()} routed on {layer}")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_floorplan.py SYNTH_ODB PLACED_ODB FLOW_CONFIG")
    synth = load(sys.argv[1])
    block = load(sys.argv[2])
    dbu = block.getDbUnitsPerMicron()
    config = read_config(sys.argv[3])

    check_size(synth, block, config, dbu)
    check_macros(block, dbu)
    check_keepouts(block, dbu)
    check_pins(block, dbu)
    check_chains(block)
    check_layers(block, config)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} items")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
