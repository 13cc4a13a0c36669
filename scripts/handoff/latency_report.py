#!/usr/bin/env python3
"""Latency report of the hand-off: decode latency per format code, hit latency, tile and quad rates."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "measure"))
import latency  # noqa: E402
import measure_tools as tools  # noqa: E402

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$", re.M)

# Limits of the specification, by figure
LIMITS = {
    "decode_cycles": ("at most", 16),
    "max_hit_latency": ("at most", 6),
    "tile_cycles": ("at most", 4),
    "quad_cycles": ("at most", 1),
}


def command_of(log):
    command = log.with_name(log.name + ".cmd")
    if not command.is_file():
        raise tools.Unreadable(f"no command file beside {log}")
    return command.read_text().strip()


def figures(log):
    return {name: float(value) for name, value in FIGURE.findall(log.read_text(errors="replace"))}


def bench_figures(folder, label):
    """Workload figures and the largest hit latency over every run in one bench folder."""
    if not folder.is_dir():
        raise tools.Unreadable(f"no bench folder {folder}")
    logs = sorted(folder.glob("run.*.log"))
    workloads = [log for log in logs if "test=workload" in log.name]
    if not workloads:
        raise tools.Unreadable(f"{folder}: no workload run")
    rows = []
    for log in workloads:
        found = figures(log)
        for name in ("tile_cycles", "quad_cycles"):
            if name not in found:
                raise tools.Unreadable(f"{log}: no FIGURE {name}")
            rows.append((name, found[name], label, log, command_of(log)))
    hits = []
    for log in logs:
        found = figures(log)
        if "max_hit_latency" not in found:
            raise tools.Unreadable(f"{log}: no FIGURE max_hit_latency")
        hits.append((found["max_hit_latency"], log))
    value, log = max(hits, key=lambda hit: hit[0])
    rows.append(("max_hit_latency", value, f"{label}, largest of {len(hits)} runs", log, command_of(log)))
    return rows


def decode_latency(work, threads):
    """Runs the project's decode latency driver and returns (code, family, cycles) for every block."""
    work = tools.work_folder(work)
    if not latency.MICROCODE.is_file():
        raise tools.Unreadable(f"no microcode image {latency.MICROCODE} (make ucode writes it)")
    vcd = latency.simulate(latency.build(work, threads), work)
    samples, _ = latency.read_vcd(vcd)
    blocks = latency.measure(samples)
    if not blocks:
        raise tools.Unreadable("no block was accepted on the L1 port")
    return [(code, latency.family(code), cycles) for code, block_id, edge, cycles in blocks]


def judge(name, value):
    rule, limit = LIMITS[name]
    return "met" if value <= limit else "missed"


def write_report(path, decode, rows, signoff):
    lines = ["Latency report", "==============", ""]
    lines += ["Decode latency", "--------------", ""]
    lines += ["Cycles from a block accepted on the L1 port to the last fill write of its tile, by format code, "
              "from ``scripts/measure/latency.py`` (Verilator, RTL of this checkout with the SRAM simulation "
              "models, one miss per code). The specification's limit is 16 cycles, the same for every code.", ""]
    lines += ["====== ============ ======", "code   family       cycles", "====== ============ ======"]
    for code, family, cycles in decode:
        lines.append(f"{code!s:<6} {family:<12} {cycles if cycles is not None else 'none'!s:>6}")
    lines += ["====== ============ ======", ""]
    lines += ["Bench figures", "-------------", ""]
    lines += [f"``FIGURE`` lines of the testbench in the sign-off run at ``{signoff}``.", ""]
    for name, value, label, log, command in rows:
        rule, limit = LIMITS[name]
        lines.append(f"- ``{name}`` {value:g} ({label}, limit {rule} {limit:g}, {judge(name, value)}): "
                     f"``{log.name}``, command ``{command}``")
    lines.append("")
    Path(path).write_text("\n".join(lines))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="output folder of a whole sign-off run")
    parser.add_argument("--work", default="build/handoff/latency")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    signoff = Path(arguments.signoff)
    try:
        rows = bench_figures(signoff / "bench", "RTL bench")
        rows += bench_figures(signoff / "gatesim" / "final", "final netlist")
        decode = decode_latency(arguments.work, arguments.threads)
    except (tools.Unreadable, OSError) as error:
        return tools.unreadable("latency report", error)

    write_report(arguments.out, decode, rows, signoff)
    measured = {cycles for code, family, cycles in decode}
    misses = []
    if None in measured:
        misses.append("a block had no last fill write")
    elif len(measured) > 1:
        misses.append(f"decode latency differs between codes: {sorted(measured)}")
    elif max(measured) > LIMITS["decode_cycles"][1]:
        misses.append(f"decode latency {max(measured)} cycles")
    misses += [f"{name} {value:g} ({log.name})" for name, value, label, log, command in rows
               if judge(name, value) == "missed"]
    print(Path(arguments.out).read_text())
    summary = "; ".join(misses) if misses else \
        f"decode {measured.pop()} cycles for {len(decode)} codes, bench figures within limits"
    return tools.finish("latency report", not misses, summary)


if __name__ == "__main__":
    sys.exit(main())
