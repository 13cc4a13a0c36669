#!/usr/bin/env python3
"""Replicated and cloned registers with their fanout in the synthesized netlist and the placed database."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import measure_tools as tools

# A replica ends in _rep with or without a copy number; a copy made in a
# generate loop takes its number from the loop (g_replica[2].d08_control_rep).
REPLICA = re.compile(r"_rep\d*(?=$|\[|\.)")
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


def merged_replicas(paths, before):
    """Replica registers of the RTL with no flip-flop of that name in the synthesized netlist."""
    replicas = {name for name in tools.rtl_registers(paths) if REPLICA.search(name)}
    missing = set()
    for name in replicas:
        pattern = re.compile(rf"(?:^|[.\]]){re.escape(name)}(?:$|[\[.])")
        if not any(pattern.search(flop) for flop in before):
            missing.add(name)
    return replicas, missing


def register_of(bit_name):
    return BIT.sub("", bit_name)


def row(group, name, kind, before, after):
    return {
        "group": group,
        "register": name,
        "kind": kind,
        "fanout_before": before["fanout"] if before else None,
        "loads_before": before["loads"] if before else None,
        "fanout_after": after["fanout"] if after else None,
        "loads_after": after["loads"] if after else None,
    }


def collect(before, after):
    """One row a register bit."""
    rows = []
    for name in sorted(before):
        if REPLICA.search(name):
            rows.append(row(register_of(REPLICA.sub("", name)), name, "replica", before[name], after.get(name)))

    # Timing repair may clone a flip-flop. A clone shares the D and CLK nets of
    # its original and has a name the synthesized netlist lacks.
    by_inputs = defaultdict(list)
    for name, cell in after.items():
        if name in before:
            by_inputs[cell["inputs"]].append(name)
    originals = set()
    for name in sorted(set(after) - set(before)):
        matches = by_inputs.get(after[name]["inputs"], [])
        original = matches[0] if len(matches) == 1 else None
        group = register_of(original) if original else "(no original found)"
        rows.append(row(group, name, "clone", None, after[name]))
        if original and original not in originals:
            originals.add(original)
            rows.append(row(group, original, "original", before[original], after[original]))
    return rows


def summarize(rows):
    """One line a register: its bits, and the largest figure of a bit."""
    registers = {}
    for entry in rows:
        key = (entry["group"], register_of(entry["register"]), entry["kind"])
        summary = registers.setdefault(key, {"bits": 0, "lost": 0, "removed": 0})
        summary["bits"] += 1
        # A bit that drove nothing may be swept away by the flow.
        if entry["kind"] != "clone" and entry["fanout_after"] is None:
            if entry["loads_before"]:
                summary["lost"] += 1
            else:
                summary["removed"] += 1
        for field in FIGURES:
            if entry[field] is not None:
                summary[field] = max(summary.get(field, entry[field]), entry[field])
    return registers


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
        before_listing = tools.dump_cells(arguments.before, work, arguments.top) if arguments.before else \
            tools.read_cells(arguments.before_cells)
        after_listing = tools.dump_cells(arguments.after, work, arguments.top) if arguments.after else \
            tools.read_cells(arguments.after_cells)
        before = flops(before_listing)
        after = flops(after_listing)
        rtl = arguments.rtl if arguments.rtl is not None else sorted((tools.ROOT / "rtl").glob("*.sv"))
        rtl_replicas, merged = merged_replicas(rtl, before)
    except tools.Unreadable as error:
        return tools.unreadable("replicas", error)

    rows = collect(before, after)
    detail = Path(work) / "replicas.tsv"
    with open(detail, "w") as output:
        output.write("\t".join(["group", "register", "kind", *FIGURES]) + "\n")
        for entry in rows:
            output.write("\t".join(show(entry[field]) for field in ["group", "register", "kind", *FIGURES]) + "\n")

    print(f"before: {before_listing['input']}")
    print(f"after:  {after_listing['input']}")
    registers = summarize(rows)
    table_rows = []
    for (group, register, kind), summary in sorted(registers.items()):
        table_rows.append([register, kind, group, summary["bits"], summary["removed"]]
                          + [show(summary.get(field)) for field in FIGURES])
    if table_rows:
        tools.table(["register", "kind", "group", "bits", "removed", *FIGURES], table_rows,
                    ["<", "<", "<", ">", ">", ">", ">", ">", ">"])
    print("figures are the largest of any bit; loads count through buffers and inverters;"
          " removed bits drove nothing before placement")
    print(f"every bit: {detail}")

    misses = []
    replica_bits = sum(1 for entry in rows if entry["kind"] == "replica")
    clone_bits = sum(1 for entry in rows if entry["kind"] == "clone")
    if not rtl_replicas:
        misses.append("no _rep register in the RTL")
    if merged:
        misses.append("RTL replicas with no flip-flop in the synthesized netlist: " + ", ".join(sorted(merged)))
    if replica_bits == 0:
        misses.append("no _rep register in the synthesized netlist")
    lost = [register for (group, register, kind), summary in registers.items() if summary["lost"]]
    if lost:
        misses.append("loaded replicas missing after placement: " + ", ".join(sorted(lost)))
    replicas = sum(1 for key in registers if key[2] == "replica")
    summary = "; ".join(misses) if misses else \
        f"{replica_bits} replica bits in {replicas} registers, {clone_bits} cloned bits"
    return tools.finish("replicas", not misses, summary)


if __name__ == "__main__":
    sys.exit(main())
