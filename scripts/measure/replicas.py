#!/usr/bin/env python3
"""Replicated and cloned registers with their fanout in the synthesized netlist and the placed database."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import measure_tools as tools

# A replica is an RTL register whose name ends in _rep with or without a copy
# number. A copy made in a generate loop is told apart by the loop index
# (g_replica[2].d08_control_rep).
REPLICA = re.compile(r"_rep\d*$")
TRAILING_BITS = re.compile(r"((?:\[\d+\])*)$")
INDEXED = re.compile(r"^\w+\[\d+\]$")
BIT = re.compile(r"\[\d+\]$")
FIGURES = ("fanout_before", "loads_before", "fanout_after", "loads_after")


def flops(listing):
    found = {}
    for cell in listing["cells"]:
        if cell["fanout"] is not None:
            found[tools.register_name(cell["name"])] = cell
    if not found:
        raise tools.Unreadable(f"{listing['input']} has no flip-flops")
    return found


def replica_copy(name, replicas):
    """Splits a netlist name into (group, copy, bit) if it names an RTL replica.

    Instance names are dropped and generate blocks kept, so that the net of a port
    in the parent names the same copy as the register inside the child.
    """
    bits = TRAILING_BITS.search(name).group(1)
    segments = name[:len(name) - len(bits)].split(".")
    found = [index for index, segment in enumerate(segments) if segment in replicas]
    if not found:
        return None
    index = found[-1]
    scopes = [segment for segment in segments[:index] if INDEXED.match(segment)]
    copy = ".".join(scopes + [segments[index]])
    group = ".".join([re.sub(r"\[\d+\]$", "[*]", scope) for scope in scopes]
                     + [REPLICA.sub("", segments[index])])
    bit = ".".join(segments[index + 1:]) + bits
    return group, copy, bit or "[0]"


def replica_flops(listing, before, replicas):
    """Flip-flop of every replica bit, found by its own name or by the net it drives."""
    owners = defaultdict(dict)
    for name in before:
        parts = replica_copy(name, replicas)
        if parts:
            group, copy, bit = parts
            owners[(group, copy)][bit] = name
    for net in listing["nets"]:
        parts = replica_copy(tools.plain_name(net["name"]), replicas)
        if not parts:
            continue
        group, copy, bit = parts
        driver = tools.register_name(net["driver"]) if net["driver_kind"] == "flop" else None
        # A flip-flop's own name outranks a net that leads to it.
        owners[(group, copy)].setdefault(bit, driver)
    return owners


def figures(cell):
    return (cell["fanout"], cell["loads"]) if cell else (None, None)


def largest(values):
    values = [value for value in values if value is not None]
    return max(values) if values else None


def replica_rows(owners, before, after):
    """One row a copy, one a group for all its copies together, one a bit for the detail file."""
    groups = defaultdict(dict)
    for (group, copy), bits in owners.items():
        groups[group][copy] = bits
    rows = []
    detail = []
    problems = {"shared": [], "no_flop": [], "lost": []}
    for group in sorted(groups):
        copies = groups[group]
        users = defaultdict(set)
        for copy, bits in copies.items():
            for bit, flop in bits.items():
                if flop:
                    users[(bit, flop)].add(copy)
        total_before = defaultdict(int)
        total_after = defaultdict(int)
        counted = set()
        distinct = set()
        flopped_bits = {bit for bit, flop in users}
        for copy in sorted(copies):
            bits = copies[copy]
            entry = {"group": group, "copy": copy, "bits": len(bits), "flops": 0, "shared": 0, "other": 0,
                     "no_flop": 0, "lost": 0}
            # Synthesis may merge a bit with an equal register elsewhere, whose name
            # its flip-flop then takes.
            names = Counter(BIT.sub("", flop) for flop in bits.values() if flop)
            usual = names.most_common(1)[0][0] if names else None
            values = defaultdict(list)
            for bit in sorted(bits):
                flop = bits[bit]
                note = ""
                if flop is None and bit in flopped_bits:
                    entry["no_flop"] += 1
                    note = "driven by no flip-flop, unlike another copy"
                elif flop is None:
                    note = "driven by no flip-flop in any copy"
                elif len(users[(bit, flop)]) > 1:
                    entry["shared"] += 1
                    note = "shared with " + ", ".join(sorted(users[(bit, flop)] - {copy}))
                elif BIT.sub("", flop) != usual:
                    entry["other"] += 1
                    note = "merged with another register"
                if flop is not None:
                    entry["flops"] += 1
                fanout_before, loads_before = figures(before.get(flop))
                fanout_after, loads_after = figures(after.get(flop))
                if flop is not None and flop not in after and loads_before:
                    entry["lost"] += 1
                    note = note or "missing after placement"
                for field, value in zip(FIGURES, (fanout_before, loads_before, fanout_after, loads_after)):
                    values[field].append(value)
                if flop is not None and (bit, flop) not in counted:
                    counted.add((bit, flop))
                    distinct.add(flop)
                    total_before[bit] += loads_before or 0
                    total_after[bit] += loads_after or 0
                detail.append([group, copy, bit, flop or "-", fanout_before, loads_before, fanout_after,
                               loads_after, note])
            for field in FIGURES:
                entry[field] = largest(values[field])
            rows.append(entry)
            for problem in problems:
                if entry[problem]:
                    problems[problem].append(f"{copy} ({entry[problem]} of {entry['bits']} bits)")
        rows.append({"group": group, "copy": "all copies", "bits": len(set().union(*copies.values())),
                     "flops": len(distinct), "shared": None, "other": None, "no_flop": None, "lost": None,
                     "fanout_before": None, "loads_before": largest(total_before.values()),
                     "fanout_after": None, "loads_after": largest(total_after.values())})
    return rows, detail, problems


def clone_rows(before, after):
    """Timing repair may clone a flip-flop. A clone shares the D and CLK nets of
    its original and has a name the synthesized netlist lacks."""
    by_inputs = defaultdict(list)
    for name, cell in after.items():
        if name in before:
            by_inputs[cell["inputs"]].append(name)
    rows = []
    originals = set()
    for name in sorted(set(after) - set(before)):
        matches = by_inputs.get(after[name]["inputs"], [])
        original = matches[0] if len(matches) == 1 else None
        group = BIT.sub("", original) if original else "(no original found)"
        rows.append([group, name, "clone", None, None, *figures(after[name])])
        if original and original not in originals:
            originals.add(original)
            rows.append([group, original, "original", *figures(before[original]), *figures(after[original])])
    return rows


def show(value):
    return "-" if value is None else str(value)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    before_source = parser.add_mutually_exclusive_group(required=True)
    before_source.add_argument("--before", help="synthesized netlist (.v) or its database (.odb)")
    before_source.add_argument("--before-cells", help="cell listing of the synthesized netlist")
    after_source = parser.add_mutually_exclusive_group(required=True)
    after_source.add_argument("--after", help="placed or routed database (.odb)")
    after_source.add_argument("--after-cells", help="cell listing of the placed database")
    parser.add_argument("--rtl", nargs="*", help="RTL files that name the replicas (default: rtl/*.sv)")
    parser.add_argument("--top", default="txd")
    parser.add_argument("--work", default="build/measure")
    arguments = parser.parse_args(argv)

    try:
        work = tools.work_folder(arguments.work)
        rtl = arguments.rtl if arguments.rtl is not None else sorted((tools.ROOT / "rtl").glob("*.sv"))
        replicas = {name for name in tools.rtl_registers(rtl) if REPLICA.search(name)}
        before_listing = tools.dump_cells(arguments.before, work, arguments.top) if arguments.before else \
            tools.read_cells(arguments.before_cells)
        after_listing = tools.dump_cells(arguments.after, work, arguments.top) if arguments.after else \
            tools.read_cells(arguments.after_cells)
        before = flops(before_listing)
        after = flops(after_listing)
    except tools.Unreadable as error:
        return tools.unreadable("replicas", error)

    owners = replica_flops(before_listing, before, replicas)
    rows, detail, problems = replica_rows(owners, before, after)
    clones = clone_rows(before, after)

    detail_path = Path(work) / "replicas.tsv"
    with open(detail_path, "w") as output:
        output.write("\t".join(["group", "register", "bit", "flip_flop", *FIGURES, "note"]) + "\n")
        for entry in detail:
            output.write("\t".join(show(value) for value in entry) + "\n")
        for entry in clones:
            output.write("\t".join(show(value) for value in [entry[0], entry[1], "-", entry[1], *entry[3:], entry[2]])
                         + "\n")

    print(f"before: {before_listing['input']}")
    print(f"after:  {after_listing['input']}")
    if rows:
        tools.table(["group", "copy", "bits", "flops", "shared", "other", "no_flop", "lost", *FIGURES],
                    [[entry["group"], entry["copy"], entry["bits"], entry["flops"]]
                     + [show(entry[field]) for field in ("shared", "other", "no_flop", "lost", *FIGURES)]
                     for entry in rows],
                    ["<", "<"] + [">"] * 10)
    if clones:
        tools.table(["original", "flip_flop", "kind", *FIGURES], [[entry[0], entry[1], entry[2]]
                    + [show(value) for value in entry[3:]] for entry in clones], ["<", "<", "<", ">", ">", ">", ">"])
    print("figures are the largest of any bit; loads count through buffers and inverters;"
          " the all-copies row sums the distinct flip-flops of a bit, which is what one register would drive")
    print(f"every bit: {detail_path}")

    misses = []
    found = {copy.split(".")[-1] for group, copy in owners}
    if not replicas:
        misses.append("no _rep register in the RTL")
    absent = sorted(replicas - found)
    if absent:
        misses.append("RTL replicas not in the synthesized netlist: " + ", ".join(absent))
    if problems["shared"]:
        misses.append("copies merged in synthesis, one flip-flop for several copies: "
                      + ", ".join(problems["shared"]))
    if problems["no_flop"]:
        misses.append("copy bits driven by no flip-flop: " + ", ".join(problems["no_flop"]))
    if problems["lost"]:
        misses.append("loaded replicas missing after placement: " + ", ".join(problems["lost"]))
    copies = [entry for entry in rows if entry["copy"] != "all copies"]
    replica_bits = sum(entry["flops"] for entry in copies)
    clone_bits = sum(1 for entry in clones if entry[2] == "clone")
    summary = "; ".join(misses) if misses else \
        f"{replica_bits} replica bits in {len(copies)} copies of {len(rows) - len(copies)} registers," \
        f" {clone_bits} cloned bits"
    return tools.finish("replicas", not misses, summary)


if __name__ == "__main__":
    sys.exit(main())
