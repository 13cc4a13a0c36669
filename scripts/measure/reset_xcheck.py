#!/usr/bin/env python3
"""Four-state simulation in Icarus: no control output of txd is unknown once both resets have acted."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import measure_tools as tools

TESTS = tools.ROOT / "tests" / "measure"
BENCH = TESTS / "reset_xcheck_tb.sv"
CLOCK_GATE = tools.ROOT / "tests" / "models" / "ICGx1_ASAP7_75t_L.sv"
DONE = re.compile(r"reset_xcheck_tb: done, (\d+) checks, (\d+) unknown")
VIOLATION = re.compile(r"XCHECK (\d+) (\S+) (\S+)$")
COUNT = re.compile(r"XCOUNT (\S+) (\d+)$")
SIGNALS = ["l1_miss_valid", "l1_blk_ready", "flt_req_ready", "flt_rsp_valid", "ring_out_valid", "ring_out_head"]
FLAVOURS = ["R", "L", "SL"]


def run(command, log, timeout=1800):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode, Path(log).read_text(errors="replace")


def cut_reset(source, target, port, top="txd"):
    """Copies a Verilog file with the named reset port tied inactive wherever the top module uses it."""
    text = Path(source).read_text()
    match = re.search(rf"\bmodule\s+{top}\b.*?\bendmodule\b", text, re.DOTALL)
    if not match:
        raise tools.Unreadable(f"no module {top} in {source}")
    body, count = re.subn(rf"\(\s*\\?{port}\s*\)", "(1'b1)", match.group(0))
    body, more = re.subn(rf"(=\s*){port}\s*;", r"\g<1>1'b1;", body)
    if count + more == 0:
        raise tools.Unreadable(f"{port} drives nothing in module {top} of {source}, so it can't be cut")
    Path(target).write_text(text[:match.start()] + body + text[match.end():])
    return count + more


def kit_models(work):
    """One file of the kit's cell models, each module once for every Vt flavour."""
    folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        raise tools.Unreadable(f"no ASAP7 cell models in {folder}")
    primitives = {}
    modules = []
    for source in sources:
        text = source.read_text(errors="replace")
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.DOTALL | re.MULTILINE):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.DOTALL | re.MULTILINE)
    if not modules:
        raise tools.Unreadable(f"no cell modules found in {folder}")
    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    for flavour in FLAVOURS:
        for module in modules:
            lines.append(re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", module))
    target = work / "asap7_cells.v"
    target.write_text("\n\n".join(lines) + "\n")
    return target


def compile_rtl(work, cut):
    sources, unlisted = tools.rtl_sources()
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        return None, "error: no such RTL file: " + ", ".join(missing)
    if cut:
        top = next(source for source in sources if source.name == "txd.sv")
        copy = work / "txd_cut.sv"
        cut_reset(top, copy, cut)
        sources = [copy if source == top else source for source in sources]
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", str(work / "rtl.vvp"), "-s", "reset_xcheck_tb",
               "-I", str(tools.ROOT / "rtl"), "-y", str(tools.ROOT / "rtl"), "-Y", ".sv"]
    command += [str(source) for source in sources] + [str(CLOCK_GATE), str(BENCH)]
    code, text = run(command, work / "rtl_compile.log")
    return (work / "rtl.vvp") if code == 0 else None, text


def compile_netlist(work, netlist, cut):
    netlist = Path(netlist)
    if not netlist.is_file():
        raise tools.Unreadable(f"no such netlist: {netlist}")
    copy = work / "netlist.v"
    if cut:
        cut_reset(netlist, copy, cut)
    else:
        shutil.copyfile(netlist, copy)
    models = sorted((tools.ROOT / "rtl" / "models").glob("*.sv"))
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", str(work / "netlist.vvp"), "-s", "reset_xcheck_tb",
               str(kit_models(work))] + [str(model) for model in models] + [str(copy), str(BENCH)]
    code, text = run(command, work / "netlist_compile.log")
    if code != 0:
        tail = text.splitlines()[-6:]
        raise tools.Unreadable(f"Icarus can't read the netlist either (log {work / 'netlist_compile.log'}):\n  "
                               + "\n  ".join(tail))
    return work / "netlist.vvp"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="synthesized netlist, used when Icarus can't read the RTL")
    parser.add_argument("--force-netlist", action="store_true", help="simulate the netlist even if the RTL reads")
    parser.add_argument("--cut-reset", metavar="PORT", help="tie this reset port inactive inside txd")
    parser.add_argument("--log", help="judge the output of an earlier simulation")
    parser.add_argument("--work", default="build/measure")
    arguments = parser.parse_args(argv)

    source = "log"
    try:
        if arguments.log:
            log = Path(arguments.log)
            if not log.is_file():
                raise tools.Unreadable(f"no such log: {log}")
            text = log.read_text(errors="replace")
        else:
            folder = "reset_xcheck_cut" if arguments.cut_reset else "reset_xcheck"
            work = tools.work_folder(Path(arguments.work) / folder)
            image = None
            if not arguments.force_netlist:
                image, compile_text = compile_rtl(work, arguments.cut_reset)
                source = "RTL"
                if image is None:
                    errors = [line for line in compile_text.splitlines() if "error" in line or "sorry" in line]
                    print(f"Icarus can't read the RTL ({len(errors)} errors, first: {errors[0] if errors else '?'}),"
                          " so the synthesized netlist is simulated with the kit's cell models")
            if image is None:
                if not arguments.netlist:
                    raise tools.Unreadable("no netlist given for the fallback (--netlist)")
                image = compile_netlist(work, arguments.netlist, arguments.cut_reset)
                source = f"netlist {arguments.netlist}"
            code, text = run(["vvp", "-n", str(image)], work / "simulation.log", timeout=3600)
            if code != 0:
                raise tools.Unreadable(f"vvp stopped with code {code} (log {work / 'simulation.log'})")
        done = DONE.search(text)
        if not done:
            raise tools.Unreadable("the simulation did not reach its end line")
    except (tools.Unreadable, subprocess.TimeoutExpired) as error:
        return tools.unreadable("reset_xcheck", error)

    first = {}
    counts = {name: 0 for name in SIGNALS}
    for line in text.splitlines():
        violation = VIOLATION.match(line.strip())
        count = COUNT.match(line.strip())
        name = violation.group(2) if violation else count.group(1) if count else None
        if name is not None and name not in counts:
            return tools.unreadable("reset_xcheck", f"unknown signal in the log: {name}")
        if violation:
            first.setdefault(name, (int(violation.group(1)), violation.group(3)))
        elif count:
            counts[name] = int(count.group(2))
    checks, unknown = int(done.group(1)), int(done.group(2))
    print(f"source: {source}" + (f", {arguments.cut_reset} cut" if arguments.cut_reset else ""))
    rows = []
    for name in SIGNALS:
        time, value = first.get(name, (None, None))
        rows.append([name, counts[name], "-" if time is None else f"{time / 1000.0:.3f}", value or "-"])
    tools.table(["output", "unknown", "first_ns", "value"], rows, ["<", ">", ">", "<"])
    if checks == 0:
        return tools.unreadable("reset_xcheck", "no output was checked")
    return tools.finish("reset_xcheck", unknown == 0,
                        f"{unknown} unknown samples of {checks}, from the last cycles of reset to 300 cycles after")


if __name__ == "__main__":
    sys.exit(main())
