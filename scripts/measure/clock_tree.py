#!/usr/bin/env python3
"""Clock arrival at every register and SRAM, by clock and by clock gate, on a database after the clock tree."""
import argparse
import os
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

import measure_tools as tools

UNIT_SCALE = {"ps": 1.0, "ns": 1000.0}
FLOW_RC = tools.ROOT / "flow" / "setrc.tcl"
PLATFORM_RC = "platforms/asap7/setRC.tcl"
UNGATED = "ungated"
UNREACHED = "-"
LISTED_UNCLOCKED = 5


def number(path, line_number, text):
    try:
        return float(text)
    except ValueError:
        raise tools.Unreadable(f"{path}:{line_number}: not a number: {text!r}") from None


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise tools.Unreadable(f"no such clock tree report: {path}")
    report = {"clocks": {}, "sinks": [], "gates": defaultdict(set), "unclocked": [], "scale": None, "header": []}
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if ended:
            raise tools.Unreadable(f"{path}:{line_number}: text after the end line")
        if kind == "end" and len(fields) == 1:
            ended = True
        elif kind == "clock" and len(fields) == 4:
            report["clocks"][fields[1]] = {"period": number(path, line_number, fields[2]), "sources": fields[3],
                                           "buffers": None, "inverters": None, "loads": None}
        elif kind == "tree" and len(fields) == 5 and fields[1] in report["clocks"]:
            clock = report["clocks"][fields[1]]
            clock["buffers"] = int(number(path, line_number, fields[2]))
            clock["inverters"] = int(number(path, line_number, fields[3]))
            clock["loads"] = int(number(path, line_number, fields[4]))
        elif kind == "gate" and len(fields) == 4 and fields[1] in report["clocks"]:
            report["gates"][(fields[1], tools.plain_name(fields[2]))].add(fields[3])
        elif kind in ("register", "sram") and len(fields) == 8 and fields[1] in report["clocks"] \
                and fields[2] in ("rise", "fall"):
            report["sinks"].append({
                "kind": kind,
                "clock": fields[1],
                "edge": fields[2],
                "branch": tools.plain_name(fields[3]),
                "depth": None if fields[4] == UNREACHED else int(number(path, line_number, fields[4])),
                "early": number(path, line_number, fields[5]),
                "late": number(path, line_number, fields[6]),
                "pin": fields[7],
            })
        elif kind == "unclocked" and len(fields) == 2:
            report["unclocked"].append(fields[1])
        elif re.match(r"time_unit \S+$", line):
            unit = line.split()[1]
            if unit not in UNIT_SCALE:
                raise tools.Unreadable(f"{path}:{line_number}: time unit {unit} not known")
            report["scale"] = UNIT_SCALE[unit]
        elif re.match(r"(database|parasitics) \S", line):
            report["header"].append(line)
        else:
            raise tools.Unreadable(f"{path}:{line_number}: line not understood: {line[:80]!r}")
    if not ended:
        raise tools.Unreadable(f"{path}: no end line, so the report is cut short")
    if report["scale"] is None:
        raise tools.Unreadable(f"{path}: no time unit")
    if not report["clocks"]:
        raise tools.Unreadable(f"{path}: no clock in the constraints")
    if any(clock["buffers"] is None for clock in report["clocks"].values()):
        raise tools.Unreadable(f"{path}: a clock has no tree line")
    if not any(sink["kind"] == "register" for sink in report["sinks"]) and not report["unclocked"]:
        raise tools.Unreadable(f"{path}: no register clock pin")
    return report


def run_timing(arguments, work):
    design = Path(arguments.design)
    if not design.is_file():
        raise tools.Unreadable(f"no such database: {design}")
    if not Path(arguments.sdc).is_file():
        raise tools.Unreadable(f"no such SDC: {arguments.sdc}")
    if arguments.spef and not Path(arguments.spef).is_file():
        raise tools.Unreadable(f"no such SPEF: {arguments.spef}")
    report = work / (design.name + ".clock_tree.rpt")
    if report.exists():
        report.unlink()
    environment = {
        "MEASURE_INPUT": design.resolve(),
        "MEASURE_REPORT": report,
        "MEASURE_SDC": Path(arguments.sdc).resolve(),
        "MEASURE_SPEF": Path(arguments.spef).resolve() if arguments.spef else "",
        "MEASURE_RC": FLOW_RC if FLOW_RC.is_file() else Path(os.environ.get("FLOW_HOME", "")) / PLATFORM_RC,
    }
    # The flow leaves scan_en free, but functional timing holds it at 0.
    tools.run_openroad(tools.HERE / "clock_tree.tcl", environment, work / (design.name + ".clock_tree.log"),
                       drop=("TXD_SCAN_EN_FREE",))
    return report


def percentile(ordered, share):
    position = share * (len(ordered) - 1)
    lower = int(position)
    upper = min(lower + 1, len(ordered) - 1)
    return ordered[lower] + (ordered[upper] - ordered[lower]) * (position - lower)


def spread(values):
    ordered = sorted(values)
    return {
        "min": ordered[0],
        "p10": percentile(ordered, 0.10),
        "median": percentile(ordered, 0.50),
        "mean": statistics.fmean(ordered),
        "p90": percentile(ordered, 0.90),
        "max": ordered[-1],
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="database after the clock tree (.odb)")
    source.add_argument("--report", help="report written by clock_tree.tcl")
    parser.add_argument("--spef", help="parasitics of a routed database; placement estimates otherwise")
    parser.add_argument("--sdc", default="constraints/func/txd.sdc")
    parser.add_argument("--work", default="build/measure")
    parser.add_argument("--skew-limit", type=float, default=31.0,
                        help="largest skew of the clk registers at SS (ps), from the specification")
    arguments = parser.parse_args(argv)

    try:
        report_path = arguments.report or run_timing(arguments, tools.work_folder(arguments.work))
        report = read_report(report_path)
    except tools.Unreadable as error:
        return tools.unreadable("clock_tree", error)

    # The latency of a pin lies midway between its early and late arrival.
    scale = report["scale"]
    for sink in report["sinks"]:
        sink["latency"] = (sink["early"] + sink["late"]) / 2 * scale
    registers = defaultdict(list)
    srams = []
    for sink in report["sinks"]:
        (registers[sink["clock"]] if sink["kind"] == "register" else srams).append(sink)

    for line in report["header"]:
        print(line)

    # ARRIVAL BY CLOCK
    means = {}
    rows = []
    for name, clock in report["clocks"].items():
        sinks = registers[name]
        if not sinks:
            rows.append([name, clock["sources"], 0, "-", "-", "-", "-", "-", "-", "-"])
            continue
        figures = spread(sink["latency"] for sink in sinks)
        means[name] = figures["mean"]
        rows.append([name, clock["sources"], len(sinks)]
                    + [f"{figures[key]:.1f}" for key in ("min", "p10", "median", "mean", "p90", "max")]
                    + [f"{figures['max'] - figures['min']:.1f}"])
    print()
    print("clock arrival at register clock pins (ps, midway between early and late)")
    tools.table(["clock", "source", "registers", "min", "p10", "median", "mean", "p90", "max", "skew"], rows,
                ["<", "<"] + [">"] * 8)
    falling = sum(1 for sink in report["sinks"] if sink["kind"] == "register" and sink["edge"] == "fall")
    if falling:
        print(f"note: {falling} registers take the falling clock edge, measured from that edge")

    # TREE CELLS
    rows = []
    for name, clock in report["clocks"].items():
        depths = [sink["depth"] for sink in registers[name] if sink["depth"] is not None]
        copies = sum(len(gates) for (gate_clock, branch), gates in report["gates"].items() if gate_clock == name)
        rows.append([name, clock["buffers"], clock["inverters"], clock["loads"], copies,
                     min(depths) if depths else "-", max(depths) if depths else "-"])
    print()
    print("tree cells (loads are buffers or inverters whose output drives nothing; depth counts the buffers and"
          " inverters between the source and a register)")
    tools.table(["clock", "buffers", "inverters", "loads", "gate_copies", "depth_min", "depth_max"], rows,
                ["<", ">", ">", ">", ">", ">", ">"])

    # ARRIVAL BY BRANCH
    branches = defaultdict(list)
    for name in report["clocks"]:
        for sink in registers[name]:
            branches[(name, sink["branch"])].append(sink["latency"])
    order = {UNGATED: 0, UNREACHED: 2}
    rows = []
    for name, branch in sorted(branches, key=lambda key: (key[0], order.get(key[1], 1), key[1])):
        values = branches[(name, branch)]
        figures = spread(values)
        label = "through other logic" if branch == UNREACHED else branch
        copies = len(report["gates"].get((name, branch), ())) or "-"
        rows.append([name, label, copies, len(values), f"{figures['min']:.1f}", f"{figures['median']:.1f}",
                     f"{figures['max']:.1f}"])
    print()
    print("clock arrival by branch (ps); a gated branch holds every copy of its clock gate")
    tools.table(["clock", "branch", "copies", "registers", "min", "median", "max"], rows,
                ["<", "<", ">", ">", ">", ">", ">"])

    # SRAM CLOCK PINS
    rows = []
    for sink in sorted(srams, key=lambda sink: sink["pin"]):
        offset = f"{sink['latency'] - means[sink['clock']]:+.1f}" if sink["clock"] in means else "-"
        rows.append([sink["pin"], sink["clock"], "-" if sink["depth"] is None else sink["depth"],
                     f"{sink['latency']:.1f}", offset])
    print()
    print("SRAM clock pins (ps); the offset is from the mean of the clock's registers")
    tools.table(["pin", "clock", "depth", "arrival", "offset"], rows, ["<", "<", ">", ">", ">"])

    # VERDICT
    misses = []
    for name, clock in report["clocks"].items():
        if not registers[name]:
            misses.append(f"no register on {name}")
        elif clock["buffers"] + clock["inverters"] == 0:
            misses.append(f"no clock tree on {name}: no buffer or inverter between {clock['sources']}"
                          f" and its {len(registers[name])} registers")
    if report["unclocked"]:
        listed = ", ".join(report["unclocked"][:LISTED_UNCLOCKED])
        more = len(report["unclocked"]) - LISTED_UNCLOCKED
        misses.append(f"{len(report['unclocked'])} register clock pins with no clock arrival ({listed}"
                      + (f" and {more} more)" if more > 0 else ")"))
    if registers["clk"]:
        latencies = [sink["latency"] for sink in registers["clk"]]
        skew = max(latencies) - min(latencies)
        if skew > arguments.skew_limit:
            misses.append(f"clk skew {skew:.1f} ps against {arguments.skew_limit:.1f} ps")
    if misses:
        return tools.finish("clock_tree", False, "; ".join(misses))
    summary = []
    for name, clock in report["clocks"].items():
        latencies = [sink["latency"] for sink in registers[name]]
        depths = [sink["depth"] for sink in registers[name] if sink["depth"] is not None]
        summary.append(f"{name} {len(latencies)} registers, mean {means[name]:.1f} ps,"
                       f" skew {max(latencies) - min(latencies):.1f} ps,"
                       f" {clock['buffers'] + clock['inverters']} tree cells,"
                       f" depth {max(depths) if depths else '-'}")
    return tools.finish("clock_tree", True, "; ".join(summary))


if __name__ == "__main__":
    sys.exit(main())
