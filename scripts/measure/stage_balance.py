#!/usr/bin/env python3
"""Worst setup path of each decode stage at the slow corner, and their spread."""
import argparse
import os
import re
import sys
from pathlib import Path

import measure_tools as tools

SPREAD_SHARE = 0.10           # of the clock period

# Registers of the decode pipeline that carry no dNN_ prefix. The fill write
# registers are the fill unit's output ports, loaded by the output conversion of
# cycle 12+q, so they close stage d12.
FILL_REGISTERS = ("fill_valid", "fill_slot", "fill_quad", "fill_data", "fill_last", "fill_id")
FILL_STAGE = "12"
FILL_INSTANCE = "u_fill"

# Synthesis names a flip-flop after the output port that it drives, so a stage
# register behind "assign port = dNN_name;" reaches the netlist as inst.port.
PORT_ALIAS = re.compile(r"^\s*assign\s+(\w+)\s*(?:\[[^\]]*\]\s*)?=\s*d(\d\d)_\w+\s*;", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)

# Instances of the decode units, whose other registers are reported apart
DECODE_UNITS = ("u_seq", "u_extract", "u_part", "u_unquant", "u_lane", "u_fill")

STAGE_LINE = re.compile(
    r"stage (d\d\d|ungrouped) registers (\d+) slack (-?[0-9.]+) arrival (-?[0-9.]+) endpoint (\S+) startpoint (\S+)$")
UNCONSTRAINED_LINE = re.compile(r"stage (d\d\d|ungrouped) registers (\d+) unconstrained$")
UNIT_SCALE = {"ps": 1.0, "ns": 1000.0}
FLOW_RC = tools.ROOT / "flow" / "setrc.tcl"
PLATFORM_RC = "platforms/asap7/setRC.tcl"


def instance_pattern(instance, port):
    return rf"(?:^|\.){re.escape(instance)}\.{re.escape(port)}(?:[\[$]|$)"


def rtl_stages(paths):
    """Stages named in the RTL, and a pattern for each register the netlist names otherwise."""
    stages = set()
    names = tools.rtl_registers(paths)
    for name in names:
        match = re.match(r"d(\d\d)_", name)
        if match:
            stages.add(match.group(1))
    aliases = []
    fill = [name for name in FILL_REGISTERS if name in names]
    if fill:
        stages.add(FILL_STAGE)
        aliases += [(instance_pattern(FILL_INSTANCE, name), FILL_STAGE) for name in fill]

    texts = [Path(path).read_text() for path in paths]
    for text in texts:
        module = MODULE.search(text)
        ports = PORT_ALIAS.findall(text)
        if not module or not ports:
            continue
        instance = re.compile(rf"^\s*{module.group(1)}\b\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", re.MULTILINE)
        for instances in {match for other in texts for match in instance.findall(other)}:
            aliases += [(instance_pattern(instances, port), stage) for port, stage in ports]
    if not stages:
        raise tools.Unreadable("no dNN_ register found in the RTL")
    return stages, list(dict.fromkeys(aliases))


def store(report, label, figures):
    if label == "ungrouped":
        report["ungrouped"] = figures
    else:
        report["stages"][label[1:]] = figures


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise tools.Unreadable(f"no such timing report: {path}")
    report = {"stages": {}, "ungrouped": None, "period": None, "scale": None, "header": []}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if ended:
            raise tools.Unreadable(f"{path}:{number}: text after the end line")
        stage = STAGE_LINE.match(line)
        unconstrained = UNCONSTRAINED_LINE.match(line)
        if stage:
            store(report, stage.group(1), {
                "registers": int(stage.group(2)),
                "slack": float(stage.group(3)),
                "arrival": float(stage.group(4)),
                "endpoint": stage.group(5),
                "startpoint": stage.group(6),
            })
        elif unconstrained:
            store(report, unconstrained.group(1), {"registers": int(unconstrained.group(2)), "slack": None})
        elif line == "end":
            ended = True
        elif re.match(r"period \S+ [0-9.]+$", line):
            report["period"] = float(line.split()[2])
        elif re.match(r"time_unit \S+$", line):
            unit = line.split()[1]
            if unit not in UNIT_SCALE:
                raise tools.Unreadable(f"{path}:{number}: time unit {unit} not known")
            report["scale"] = UNIT_SCALE[unit]
        elif re.match(r"(database|parasitics|clocks) \S", line):
            report["header"].append(line)
        else:
            raise tools.Unreadable(f"{path}:{number}: line not understood: {line[:80]!r}")
    if not ended:
        raise tools.Unreadable(f"{path}: no end line, so the report is cut short")
    if report["period"] is None or report["scale"] is None:
        raise tools.Unreadable(f"{path}: no clock period or time unit")
    return report


def run_timing(arguments, work, aliases):
    design = Path(arguments.design)
    if not design.is_file():
        raise tools.Unreadable(f"no such database: {design}")
    if not Path(arguments.sdc).is_file():
        raise tools.Unreadable(f"no such SDC: {arguments.sdc}")
    if arguments.spef and not Path(arguments.spef).is_file():
        raise tools.Unreadable(f"no such SPEF: {arguments.spef}")
    report = work / (design.name + ".stages.rpt")
    if report.exists():
        report.unlink()
    environment = {
        "MEASURE_INPUT": design.resolve(),
        "MEASURE_REPORT": report,
        "MEASURE_CLOCK": arguments.clock,
        "MEASURE_SDC": Path(arguments.sdc).resolve(),
        "MEASURE_SPEF": Path(arguments.spef).resolve() if arguments.spef else "",
        "MEASURE_RC": FLOW_RC if FLOW_RC.is_file() else Path(os.environ.get("FLOW_HOME", "")) / PLATFORM_RC,
        "MEASURE_STAGE_ALIASES": " ".join(f"{{{pattern}}} {stage}" for pattern, stage in aliases),
        "MEASURE_DECODE_UNITS": " ".join(DECODE_UNITS),
    }
    # The flow leaves the test pins free, but functional timing holds them at 0.
    tools.run_openroad(tools.HERE / "stage_timing.tcl", environment, work / (design.name + ".stages.log"),
                       drop=("TXD_TEST_PINS_FREE",))
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="placed or routed database (.odb)")
    source.add_argument("--report", help="report written by stage_timing.tcl")
    parser.add_argument("--spef", help="parasitics of a routed database; placement estimates otherwise")
    parser.add_argument("--sdc", default="constraints/func/txd.sdc")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--rtl", nargs="*", help="RTL files that name the stages (default: rtl/*.sv)")
    parser.add_argument("--work", default="build/measure")
    arguments = parser.parse_args(argv)

    try:
        rtl = arguments.rtl
        if rtl is None:
            rtl = sorted((tools.ROOT / "rtl").glob("*.sv"))
        expected, aliases = rtl_stages(rtl)
        report_path = arguments.report or run_timing(arguments, tools.work_folder(arguments.work), aliases)
        report = read_report(report_path)
    except tools.Unreadable as error:
        return tools.unreadable("stage_balance", error)

    scale = report["scale"]
    for line in report["header"]:
        print(line)
    rows = []
    labelled = [(f"d{stage}", figures) for stage, figures in sorted(report["stages"].items())]
    if report["ungrouped"]:
        labelled.append(("ungrouped", report["ungrouped"]))
    for label, figures in labelled:
        if figures["slack"] is None:
            rows.append([label, figures["registers"], "-", "-", "unconstrained", "-"])
            continue
        rows.append([label, figures["registers"], f"{figures['endpoint']}", f"{figures['startpoint']}",
                     f"{figures['slack'] * scale:.1f}", f"{figures['arrival'] * scale:.1f}"])
    tools.table(["stage", "regs", "endpoint", "startpoint", "slack_ps", "arrival_ps"], rows,
                ["<", ">", "<", "<", ">", ">"])

    misses = []
    missing = sorted(expected - set(report["stages"]))
    if missing:
        misses.append("no register in the database for RTL stage " + ", ".join(f"d{stage}" for stage in missing))
    unconstrained = sorted(stage for stage, figures in report["stages"].items() if figures["slack"] is None)
    if unconstrained:
        misses.append("no constrained path into " + ", ".join(f"d{stage}" for stage in unconstrained))
    timed = {stage: figures for stage, figures in report["stages"].items() if figures["slack"] is not None}
    if len(timed) < 2:
        return tools.unreadable("stage_balance", f"{len(timed)} timed stage(s), so there is no spread to measure")

    limit = SPREAD_SHARE * report["period"] * scale
    best = max(timed, key=lambda stage: timed[stage]["slack"])
    worst = min(timed, key=lambda stage: timed[stage]["slack"])
    spread = (timed[best]["slack"] - timed[worst]["slack"]) * scale
    print(f"spread {spread:.1f} ps between d{worst} (worst) and d{best} (best), limit {limit:.1f} ps")
    ungrouped = report["ungrouped"]
    if ungrouped:
        print(f"ungrouped: {ungrouped['registers']} registers of the decode units that no stage name or alias"
              " reaches, left out of the spread")
        if ungrouped["slack"] is not None and ungrouped["slack"] < timed[worst]["slack"]:
            print(f"note: the worst ungrouped path, {ungrouped['slack'] * scale:.1f} ps,"
                  f" is below every stage's worst")
    if spread > limit:
        misses.append(f"spread {spread:.1f} ps over the limit of {limit:.1f} ps")
    summary = "; ".join(misses) if misses else \
        f"spread {spread:.1f} ps within {limit:.1f} ps over {len(timed)} stages"
    return tools.finish("stage_balance", not misses, summary)


if __name__ == "__main__":
    sys.exit(main())
