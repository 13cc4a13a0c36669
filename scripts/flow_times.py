#!/usr/bin/env python3
"""Print run time, peak memory and threads of each flow stage from a run's logs.

With --memory, a file of samples of the machine's memory (scripts/memory_sampler.sh:
epoch seconds, available MB, swap used MB on each line) adds the least available
memory and the most swap in use during each stage. A stage runs from its log's
last change less its elapsed time; the samples taken in that window, widened by
the sampling interval of 30 seconds at each end, count for it, and a stage with
none is an error.

A stage that failed is an error, save the ECO's routing with kept wires when
the routing with every net laid anew (5_2_route_eco_relay) followed it: that
row is marked 'stopped'. The relay has no row when it did not run."""

import argparse
import pathlib
import re
import sys

# STAGES IN FLOW ORDER
STAGES = [
    "1_1_yosys_canonicalize",
    "1_2_yosys",
    "1_synth",
    "2_1_floorplan",
    "2_2_floorplan_macro",
    "2_3_floorplan_tapcell",
    "2_4_floorplan_pdn",
    "3_1_place_gp_skip_io",
    "3_2_place_iop",
    "3_3_place_gp",
    "3_4_place_resized",
    "3_5_place_dp",
    "4_1_cts",
    "5_1_grt",
    "5_2_route",
    "5_2_route_rc",
    "5_2_route_eco",
    "5_2_route_eco_route",
    "5_2_route_eco_relay",
    "5_2_route_eco_figures",
    "5_4_route_swap",
    "6_1_fill",
    "6_report",
    "6_1_merge",
]

TIME_LINE = re.compile(
    r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\. .*Peak memory: (\d+)KB\.$"
)
THREAD_LINE = re.compile(r"Using (\d+) thread\(s\)")
SAMPLE_SECONDS = 30


# A stage whose failure the flow answers by running another
RELAID = {"5_2_route_eco_route": "5_2_route_eco_relay"}
# A stage that runs only after such a failure
OPTIONAL = set(RELAID.values())


def read_log(path):
    """Elapsed seconds, peak kB, threads and the failure line (None if it passed)."""
    elapsed = None
    peak_kb = None
    threads = None
    failure = None
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith(("Command exited with non-zero status", "Command terminated by signal")):
            failure = line.strip()
        if line.startswith("Elapsed time:"):
            match = TIME_LINE.match(line.strip())
            if not match:
                raise ValueError(f"unparsed time line: {line.strip()}")
            hours, minutes, seconds, memory = match.groups()
            elapsed = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
            peak_kb = int(memory)
        elif threads is None:
            match = THREAD_LINE.search(line)
            if match:
                threads = int(match.group(1))
    if elapsed is None:
        raise ValueError("no time line")
    return elapsed, peak_kb, threads, failure


def read_samples(path):
    samples = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not all(field.isdigit() for field in fields):
            raise ValueError(f"{path}:{number}: unparsed memory sample: {line!r}")
        samples.append(tuple(int(field) for field in fields))
    if not samples:
        raise ValueError(f"{path}: no memory sample")
    return samples


def clock(seconds):
    seconds = round(seconds)
    return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=pathlib.Path, help="log folder of one run")
    parser.add_argument("--first", choices=STAGES, help="first stage to list (default: the first)")
    parser.add_argument("--last", choices=STAGES, help="last stage to list (default: the last one logged)")
    parser.add_argument("--memory", type=pathlib.Path, help="memory samples of the machine during the run")
    args = parser.parse_args()

    if not args.logs.is_dir():
        sys.exit(f"error: no log folder {args.logs}")

    # A run that stopped early is listed up to its last logged stage.
    if args.last:
        last = STAGES.index(args.last)
    else:
        logged = [index for index, stage in enumerate(STAGES) if (args.logs / f"{stage}.log").exists()]
        if not logged:
            sys.exit(f"error: no stage log in {args.logs}")
        last = max(logged)
    first = STAGES.index(args.first) if args.first else 0
    if first > last:
        sys.exit(f"error: {STAGES[first]} comes after {STAGES[last]}")

    rows = []
    errors = []
    for stage in STAGES[first : last + 1]:
        path = args.logs / f"{stage}.log"
        if not path.exists():
            if stage not in OPTIONAL:
                errors.append(f"{stage}: no log")
            continue
        try:
            elapsed, peak_kb, threads, failure = read_log(path)
        except ValueError as error:
            errors.append(f"{stage}: {error}")
            continue
        if failure:
            relay = RELAID.get(stage)
            if relay is None or not (args.logs / f"{relay}.log").exists():
                errors.append(f"{stage}: stage failed: {failure}")
                continue
        rows.append((stage, elapsed, peak_kb, threads, path.stat().st_mtime, failure))

    samples = []
    if args.memory:
        try:
            samples = read_samples(args.memory)
        except (OSError, ValueError) as error:
            sys.exit(f"error: {error}")

    header = f"{'stage':<24} {'elapsed':>9} {'peak MB':>8} {'threads':>7}"
    if args.memory:
        header += f" {'least free MB':>13} {'swap MB':>7}"
    print(header)
    for stage, elapsed, peak_kb, threads, end, failure in rows:
        thread_text = str(threads) if threads is not None else "-"
        line = f"{stage:<24} {clock(elapsed):>9} {peak_kb // 1024:>8} {thread_text:>7}"
        if args.memory:
            window = [sample for sample in samples if end - elapsed - SAMPLE_SECONDS <= sample[0] <= end + SAMPLE_SECONDS]
            if not window:
                errors.append(f"{stage}: no memory sample between its start and end")
                line += f" {'-':>13} {'-':>7}"
            else:
                line += f" {min(s[1] for s in window):>13} {max(s[2] for s in window):>7}"
        if failure:
            line += "  stopped"
        print(line)
    if rows:
        total = sum(row[1] for row in rows)
        peak = max(row[2] for row in rows)
        line = f"{'total':<24} {clock(total):>9} {peak // 1024:>8}"
        if args.memory and samples:
            start = min(row[4] - row[1] for row in rows)
            end = max(row[4] for row in rows)
            window = [sample for sample in samples if start <= sample[0] <= end]
            if window:
                line += f" {'':>7} {min(s[1] for s in window):>13} {max(s[2] for s in window):>7}"
        print(line)
    for error in errors:
        print(f"error: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
