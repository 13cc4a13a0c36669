#!/usr/bin/env python3
"""Runs each measurement script on inputs it must pass or fail, and checks its exit code."""
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts" / "measure"
INPUTS = Path(__file__).resolve().parent / "inputs"

PASSED = 0
MISSED = 1
UNREADABLE = 2


# LATENCY DUMPS
# Each block is (format code, id, acceptance edge, edge of its last fill write or
# None). Signals for edge k change at time 10k and the clock rises at 10k + 5.
def write_vcd(path, blocks, edges, signals=("fill_valid", "fill_last", "fill_id")):
    declarations = [("clk", 1, "!"), ("l1_blk_valid", 1, '"'), ("l1_blk_ready", 1, "#"), ("l1_blk_format", 6, "$"),
                    ("l1_blk_id", 3, "%"), ("fill_valid", 1, "&"), ("fill_last", 1, "'"), ("fill_id", 3, "(")]
    declarations = [entry for entry in declarations if entry[0] in signals or not entry[0].startswith("fill")]
    lines = ["$comment written by tests/measure/run_failures.py $end", "$timescale 1ps $end",
             "$scope module latency_tb $end", "$scope module dut $end"]
    for name, width, code in declarations:
        suffix = f" [{width - 1}:0]" if width > 1 else ""
        lines.append(f"$var wire {width} {code} {name}{suffix} $end")
    lines += ["$upscope $end", "$upscope $end", "$enddefinitions $end"]
    codes = {name: (width, code) for name, width, code in declarations}

    def value(name, number):
        width, code = codes[name]
        return f"{number}{code}" if width == 1 else f"b{number:0{width}b} {code}"

    for edge in range(edges):
        lines.append(f"#{10 * edge}")
        lines.append(value("clk", 0))
        accept = next((block for block in blocks if block[2] == edge), None)
        fill = next((block for block in blocks if block[3] == edge), None)
        lines.append(value("l1_blk_valid", 1 if accept else 0))
        lines.append(value("l1_blk_ready", 1 if accept else 0))
        lines.append(value("l1_blk_format", accept[0] if accept else 0))
        lines.append(value("l1_blk_id", accept[1] if accept else 0))
        for name in ("fill_valid", "fill_last"):
            if name in codes:
                lines.append(value(name, 1 if fill else 0))
        if "fill_id" in codes:
            lines.append(value("fill_id", fill[1] if fill else 0))
        lines.append(f"#{10 * edge + 5}")
        lines.append(value("clk", 1))
    Path(path).write_text("\n".join(lines) + "\n")


def cases(work, netlist, placed, tree, tree_spef, sdc):
    script = {name: [sys.executable, str(SCRIPTS / f"{name}.py")] for name in
              ("stage_balance", "latency", "replicas", "vt_share", "outline", "reset_xcheck", "clock_tree")}
    names = ["--rtl", str(INPUTS / "stage_names.txt")]
    listed = []

    def case(label, command, expected):
        listed.append((label, command, expected))

    # STAGE BALANCE
    case("stage balanced", script["stage_balance"] + ["--report", str(INPUTS / "stage_balanced.rpt")] + names, PASSED)
    case("stage spread 97.8 ps", script["stage_balance"] + ["--report", str(INPUTS / "stage_spread.rpt")] + names,
         MISSED)
    case("stage unconstrained", script["stage_balance"] + ["--report", str(INPUTS / "stage_unconstrained.rpt")]
         + names, MISSED)
    case("stage missing from database", script["stage_balance"] + ["--report", str(INPUTS / "stage_balanced.rpt"),
         "--rtl", str(INPUTS / "stage_names_more.txt")], MISSED)
    case("fill registers not in d12", script["stage_balance"] + ["--report", str(INPUTS / "stage_balanced.rpt"),
         "--rtl", str(INPUTS / "stage_names_fill.txt")], MISSED)
    case("fill registers in d12", script["stage_balance"] + ["--report", str(INPUTS / "stage_fill.rpt"),
         "--rtl", str(INPUTS / "stage_names_fill.txt")], PASSED)
    case("stage report cut short", script["stage_balance"] + ["--report", str(INPUTS / "stage_cut_short.rpt")]
         + names, UNREADABLE)
    case("stage report garbled", script["stage_balance"] + ["--report", str(INPUTS / "stage_garbled.rpt")] + names,
         UNREADABLE)
    case("stage report missing", script["stage_balance"] + ["--report", str(INPUTS / "no_such.rpt")] + names,
         UNREADABLE)

    # LATENCY
    dumps = {
        "latency_fixed": ([(0, 1, 2, 18), (39, 2, 24, 40)], 50, None),
        "latency_unequal": ([(0, 1, 2, 18), (39, 2, 24, 41)], 50, None),
        "latency_long": ([(0, 1, 2, 19), (39, 2, 24, 41)], 50, None),
        "latency_no_fill": ([(0, 1, 2, 18), (39, 2, 24, None)], 50, None),
        "latency_no_fill_last": ([(0, 1, 2, 18)], 30, ("fill_valid", "fill_id")),
    }
    for name, (blocks, edges, signals) in dumps.items():
        if signals:
            write_vcd(work / f"{name}.vcd", blocks, edges, signals)
        else:
            write_vcd(work / f"{name}.vcd", blocks, edges)
    expected = {"latency_fixed": PASSED, "latency_unequal": MISSED, "latency_long": MISSED,
                "latency_no_fill": MISSED, "latency_no_fill_last": UNREADABLE}
    for name, code in expected.items():
        case(name.replace("_", " "), script["latency"] + ["--vcd", str(work / f"{name}.vcd"), "--work", str(work)],
             code)

    # REPLICAS
    before = ["--before-cells", str(INPUTS / "replicas_before.tsv")]
    replica_names = ["--rtl", str(INPUTS / "replica_names.txt"), "--work", str(work)]
    case("replicas kept", script["replicas"] + before + ["--after-cells", str(INPUTS / "replicas_after.tsv")]
         + replica_names, PASSED)
    case("replica lost in placement", script["replicas"] + before
         + ["--after-cells", str(INPUTS / "replicas_after_lost.tsv")] + replica_names, MISSED)
    case("renamed replica lost in placement", script["replicas"] + before
         + ["--after-cells", str(INPUTS / "replicas_after_lost_lane.tsv")] + replica_names, MISSED)
    case("replica not synthesized", script["replicas"] + before
         + ["--after-cells", str(INPUTS / "replicas_after.tsv"), "--work", str(work),
            "--rtl", str(INPUTS / "replica_names_more.txt")], MISSED)
    case("replica copies merged", script["replicas"]
         + ["--before-cells", str(INPUTS / "replicas_before_merged.tsv"),
            "--after-cells", str(INPUTS / "replicas_after_merged.tsv")] + replica_names, MISSED)
    case("no replica synthesized", script["replicas"]
         + ["--before-cells", str(INPUTS / "replicas_before_none.tsv"),
            "--after-cells", str(INPUTS / "replicas_after.tsv")] + replica_names, MISSED)

    # VT SHARE
    case("SLVT 30%", script["vt_share"] + ["--cells", str(INPUTS / "vt_within.tsv")], PASSED)
    case("SLVT 40%", script["vt_share"] + ["--cells", str(INPUTS / "vt_over.tsv")], MISSED)
    case("unknown Vt flavour", script["vt_share"] + ["--cells", str(INPUTS / "vt_unknown_flavour.tsv")], UNREADABLE)
    case("cell listing cut short", script["vt_share"] + ["--cells", str(INPUTS / "vt_cut_short.tsv")], UNREADABLE)

    # OUTLINE
    case("frozen outline", script["outline"] + ["--cells", str(INPUTS / "outline_frozen.tsv")], PASSED)
    case("outline before freeze", script["outline"] + ["--cells", str(INPUTS / "outline_on_target.tsv")], MISSED)
    case("outline before freeze, utilization 56%", script["outline"]
         + ["--cells", str(INPUTS / "outline_utilization.tsv")], MISSED)
    case("die one grid wider", script["outline"] + ["--cells", str(INPUTS / "outline_die_moved.tsv")], MISSED)
    case("aspect 1.0", script["outline"] + ["--cells", str(INPUTS / "outline_aspect.tsv")], MISSED)
    case("no core area", script["outline"] + ["--cells", str(INPUTS / "outline_no_core.tsv")], UNREADABLE)

    # RESET X CHECK
    case("no unknown output", script["reset_xcheck"] + ["--log", str(INPUTS / "xcheck_clean.log"),
         "--work", str(work)], PASSED)
    case("unknown outputs", script["reset_xcheck"] + ["--log", str(INPUTS / "xcheck_unknown.log"),
         "--work", str(work)], MISSED)
    case("simulation cut short", script["reset_xcheck"] + ["--log", str(INPUTS / "xcheck_cut_short.log"),
         "--work", str(work)], UNREADABLE)
    if netlist:
        case("core reset cut", script["reset_xcheck"] + ["--netlist", netlist, "--cut-reset", "rst_n",
             "--work", str(work)], MISSED)

    # CLOCK TREE
    # A database that was not given fails its case as unreadable.
    clock_tree = script["clock_tree"] + ["--sdc", sdc, "--work", str(work)]
    if placed:
        case("placed database without a tree", clock_tree + ["--design", placed], MISSED)
    else:
        case("placed database without a tree", None, MISSED)
    # The skew limit is set apart from the tree's own skew, so that one database shows both verdicts.
    if tree:
        tree_clock = clock_tree + ["--design", tree] + (["--spef", tree_spef] if tree_spef else [])
        case("database after the tree, skew limit 1,000 ps", tree_clock + ["--skew-limit", "1000"], PASSED)
        case("database after the tree, skew limit 1 ps", tree_clock + ["--skew-limit", "1"], MISSED)
    else:
        case("database after the tree, skew limit 1,000 ps", None, PASSED)
        case("database after the tree, skew limit 1 ps", None, MISSED)

    # DENSITY MAP
    density = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", str(SCRIPTS / "density_map.py")]
    marker = "violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (10.0, 20.0) - (10.1, 20.1) on Layer M2\n"
    (work / "markers.rpt").write_text(marker)
    (work / "markers_garbled.rpt").write_text(marker + "violation type: Short\n\tbbox = (10.0, 20.0) on M2\n")
    if placed:
        case("density map with one marker", density + [placed, "--markers", str(work / "markers.rpt"),
             "--out", str(work / "density")], PASSED)
        case("density map, marker line garbled", density + [placed, "--markers", str(work / "markers_garbled.rpt"),
             "--out", str(work / "density")], UNREADABLE)
    else:
        case("density map with one marker", None, PASSED)
        case("density map, marker line garbled", None, UNREADABLE)
    case("density map, no database", density + [str(work / "no_such.odb"), "--out", str(work / "density")],
         UNREADABLE)
    return listed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/measure/failures")
    parser.add_argument("--netlist", help="synthesized netlist, to simulate a design whose core reset is cut")
    parser.add_argument("--placed", help="placed database, on which the clock tree check must fail")
    parser.add_argument("--tree", help="database after the clock tree, on which the clock tree check must pass")
    parser.add_argument("--tree-spef", help="parasitics of that database, if it is routed")
    parser.add_argument("--sdc", default="constraints/func/txd.sdc", help="constraints of both databases")
    parser.add_argument("--verbose", action="store_true", help="print each script's output")
    arguments = parser.parse_args(argv)

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    wrong = 0
    rows = []
    for label, command, expected in cases(work, arguments.netlist, arguments.placed, arguments.tree,
                                          arguments.tree_spef, arguments.sdc):
        if command is None:
            wrong += 1
            rows.append((label, expected, UNREADABLE, "WRONG", "no database given"))
            continue
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()[-80:]
        correct = result.returncode == expected
        wrong += not correct
        rows.append((label, expected, result.returncode, "ok" if correct else "WRONG", verdict))
        if arguments.verbose or not correct:
            print(result.stdout + result.stderr)
    width = max(len(row[0]) for row in rows)
    print(f"{'case':{width}s}  expected  exit  check  last line")
    for label, expected, code, mark, verdict in rows:
        print(f"{label:{width}s}  {expected:8d}  {code:4d}  {mark:5s}  {verdict}")
    print(f"run_failures: {len(rows) - wrong} of {len(rows)} cases gave the expected exit code")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
