# Kept wires that touch a pin in a region of the router's first passes
# holding none of the pin's access points (see "REGIONS OF THE FIRST PASSES"
# in flow/eco_common.tcl, which runs this with `openroad -python`).
#
# The router, at the start of a region, gives a pin that a kept wire brings
# in every access point of the pin's class (the cell's pin access index)
# that lies inside the region, and stops with DRT-1231 if there is none.
# OpenROAD's Tcl gives only a pin's preferred point; its Python gives the
# whole table of a master pin's classes only as a pointer to a C++ vector of
# vectors, which this script reads with ctypes (the standard library's
# layout of three pointers per vector). It checks that reading: the
# preferred point of every pin on a wired net must be found in its class,
# or it stops.
#
# Environment: ECO_ACCESS_DB (database to read), ECO_ACCESS_OUT (report to
# write: pin, net, wire point, the class's points, region grid offset).
# Exit status 0 when the report is written, whatever it holds.

import ctypes
import os
import sys

import odb

OFFSETS = (0, -2, -5)
REGION = 7


def region_edges(lines, offset):
    """Every seventh grid line from the offset on, with both ends."""
    edges = [lines[0]]
    index = (REGION + offset) % REGION
    while index < len(lines):
        if index > 0:
            edges.append(lines[index])
        index += REGION
    if edges[-1] != lines[-1]:
        edges.append(lines[-1])
    return edges


def region_spans(edges, value):
    """Indexes of the regions whose closed span holds the coordinate."""
    spans = []
    for index in range(len(edges) - 1):
        if edges[index] <= value <= edges[index + 1]:
            spans.append(index)
        elif edges[index] > value:
            break
    return spans


def read_vector(address):
    word = ctypes.c_uint64
    start = word.from_address(address).value
    finish = word.from_address(address + 8).value
    return start, finish


# The tables that getPinAccess returns are copies with no destructor in
# the wrapper; they are kept until the end so that SWIG does not warn of
# each one, and the script ends with os._exit for the same reason.
TABLES = []


def pin_classes(mpin):
    """The master pin's access points per class, as C++ addresses."""
    table = mpin.getPinAccess()
    TABLES.append(table)
    start, finish = read_vector(int(table))
    classes = []
    for entry in range(start, finish, 24):
        first, last = read_vector(entry)
        classes.append([ctypes.c_uint64.from_address(item).value
                        for item in range(first, last, 8)])
    return classes


def wire_points(decoder, wire):
    points = set()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            points.add((point[0], point[1]))
    return points


def main():
    db_path = os.environ["ECO_ACCESS_DB"]
    out_path = os.environ["ECO_ACCESS_OUT"]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()

    points_of = {int(ap.this): tuple(ap.getPoint()) for ap in block.getAccessPoints()}
    grid = block.getGCellGrid()
    die = block.getDieArea()
    grid_x = list(grid.getGridX()) + [die.xMax()]
    grid_y = list(grid.getGridY()) + [die.yMax()]
    grids = [(offset, region_edges(grid_x, offset), region_edges(grid_y, offset))
             for offset in OFFSETS]

    classes_of = {}
    preferred = 0
    found = []
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        points = wire_points(decoder, net.getWire())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not inst.isCore():
                continue
            origin_x, origin_y = inst.getLocation()
            index = inst.getPinAccessIdx()
            members = set()
            for mpin in iterm.getMTerm().getMPins():
                key = int(mpin.this)
                if key not in classes_of:
                    classes_of[key] = pin_classes(mpin)
                classes = classes_of[key]
                if index < len(classes):
                    members.update(classes[index])
            for ap in iterm.getPrefAccessPoints():
                preferred += 1
                if int(ap.this) not in members:
                    sys.exit("eco_access_regions: the preferred point of %s/%s is not in its class %d; "
                             "the pin access table was not read right"
                             % (inst.getName(), iterm.getMTerm().getName(), index))
            box = iterm.getBBox()
            touched = sorted(p for p in points
                             if box.xMin() <= p[0] <= box.xMax()
                             and box.yMin() <= p[1] <= box.yMax())
            if not touched:
                continue
            aps = sorted((origin_x + points_of[a][0], origin_y + points_of[a][1]) for a in members)
            for x, y in touched:
                bad = None
                for offset, edges_x, edges_y in grids:
                    for span_x in region_spans(edges_x, x):
                        for span_y in region_spans(edges_y, y):
                            inside = any(edges_x[span_x] <= ax <= edges_x[span_x + 1]
                                         and edges_y[span_y] <= ay <= edges_y[span_y + 1]
                                         for ax, ay in aps)
                            if not inside:
                                bad = offset
                if bad is not None:
                    found.append((inst.getName() + "/" + iterm.getMTerm().getName(),
                                  net.getName(), "%d %d" % (x, y),
                                  " ".join("%d,%d" % ap for ap in aps), str(bad)))
                    break
    with open(out_path, "w") as out:
        out.write("# pin\tnet\twire point touching it\tits class's access points\tregion grid offset without one\n")
        for row in found:
            out.write("\t".join(row) + "\n")
    print("eco_access_regions: %d pins touched by a kept wire in a region without any of their points; "
          "%d preferred points found in their classes" % (len(found), preferred))


main()
sys.stdout.flush()
sys.stderr.flush()
os._exit(0)
