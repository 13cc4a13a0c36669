import json
import os
import re
import subprocess
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

# Exit codes: a missed target and an input that could not be read both fail.
MISSED = 1
UNREADABLE = 2


class Unreadable(Exception):
    pass


def rtl_sources():
    """The design's files in compile order, with the simulation models of the SRAMs.

    A package in rtl/ that design.json leaves out is read after the listed
    packages, and modules it leaves out are found by name in rtl/.
    """
    listed = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    packages = [path for path in listed if path.name.endswith("_pkg.sv")]
    unlisted = [path for path in sorted((ROOT / "rtl").glob("*_pkg.sv")) if path not in listed]
    modules = [path for path in listed if path not in packages]
    models = sorted((ROOT / "rtl" / "models").glob("*.sv"))
    return packages + unlisted + modules + models, unlisted


# A register is the target of a nonblocking assignment that starts a statement.
RTL_REGISTER = re.compile(r"(?:^|\bbegin\b|\belse\b|;)\s*([A-Za-z_]\w*)\s*(?:(?:\[[^\]]*\]|\.\w+)\s*)*<=",
                          re.MULTILINE)


def rtl_registers(paths):
    names = set()
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise Unreadable(f"no such RTL file: {path}")
        names.update(match.group(1) for match in RTL_REGISTER.finditer(path.read_text()))
    return names


def work_folder(path):
    folder = Path(path)
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def run_openroad(script, environment, log_path, drop=()):
    if "FLOW_HOME" not in os.environ:
        raise Unreadable("FLOW_HOME is not set, so the ASAP7 platform can't be found")
    command = ["openroad", "-no_splash", "-exit", str(script)]
    merged = {key: value for key, value in os.environ.items() if key not in drop}
    merged.update({key: str(value) for key, value in environment.items()})
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=merged, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log_path).read_text(errors="replace").splitlines()[-5:]
        raise Unreadable(f"openroad failed on {script.name} (log {log_path}):\n  " + "\n  ".join(tail))


def dump_cells(design, work, top="txd"):
    """Writes the cell listing of a database or netlist and returns it parsed."""
    design = Path(design)
    if not design.is_file():
        raise Unreadable(f"no such database or netlist: {design}")
    work = work_folder(work)
    dump = work / (design.name + ".cells.tsv")
    log = work / (design.name + ".cells.log")
    run_openroad(HERE / "db_cells.tcl",
                 {"MEASURE_INPUT": design.resolve(), "MEASURE_DUMP": dump, "MEASURE_TOP": top}, log)
    return read_cells(dump)


# What drives a replica net, seen through buffers and inverters
NET_DRIVERS = ("flop", "logic", "port", "none")


def read_cells(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no such cell listing: {path}")
    listing = {"input": None, "die": None, "core": None, "cells": [], "nets": [], "path": str(path)}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if ended:
            raise Unreadable(f"{path}:{number}: text after the end line")
        if kind == "end" and len(fields) == 1:
            ended = True
        elif kind == "input" and len(fields) == 2:
            listing["input"] = fields[1]
        elif kind in ("die", "core") and fields[1:] == ["none"]:
            listing[kind] = None
        elif kind in ("die", "core") and len(fields) == 5:
            listing[kind] = tuple(number_field(path, number, value) for value in fields[1:])
        elif kind == "cell" and len(fields) == 9:
            name, master, cell_class, width, height, fanout, loads, inputs = fields[1:]
            listing["cells"].append({
                "name": name,
                "master": master,
                "class": cell_class,
                "area": number_field(path, number, width) * number_field(path, number, height),
                "fanout": None if fanout == "-" else int(number_field(path, number, fanout)),
                "loads": None if loads == "-" else int(number_field(path, number, loads)),
                "inputs": None if inputs == "-" else inputs,
            })
        elif kind == "net" and len(fields) == 4 and fields[2] in NET_DRIVERS:
            listing["nets"].append({"name": fields[1], "driver_kind": fields[2], "driver": fields[3]})
        else:
            raise Unreadable(f"{path}:{number}: line not understood: {line[:80]!r}")
    if not ended:
        raise Unreadable(f"{path}: no end line, so the listing is cut short")
    if listing["input"] is None:
        raise Unreadable(f"{path}: no input line")
    if not listing["cells"]:
        raise Unreadable(f"{path}: no cells")
    return listing


def number_field(path, number, text):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}:{number}: not a number: {text!r}") from None


def plain_name(name):
    return name.replace("\\", "")


# A flip-flop's name in the netlist ends with the bit and the cell Yosys first
# mapped it to, for example u_seq.d01_mode_q[3]$_SDFF_PN0_.
YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_name(name):
    return YOSYS_SUFFIX.sub("", plain_name(name))


def table(headers, rows, aligns=None):
    text = [[str(cell) for cell in row] for row in rows]
    widths = [len(header) for header in headers]
    for row in text:
        for column, cell in enumerate(row):
            widths[column] = max(widths[column], len(cell))
    aligns = aligns or ["<"] * len(headers)
    lines = ["  ".join(f"{header:{align}{width}}" for header, align, width in zip(headers, aligns, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in text:
        lines.append("  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(row, aligns, widths)))
    print("\n".join(line.rstrip() for line in lines))


def finish(name, passed, summary):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {summary}")
    return 0 if passed else MISSED


def unreadable(name, error):
    print(f"{name}: FAIL can't measure: {error}")
    return UNREADABLE
