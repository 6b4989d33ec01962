#!/usr/bin/env python3
"""Cycles a header of the bench's header-rate workloads over seeds, as a table."""

import argparse
import concurrent.futures
import os
import re
import statistics
import subprocess
import sys

GOAL = 1.5

# test, figure, held to the goal
WORKLOADS = [
    ("throughput", "header_interval_cycles", True),
    ("throughput_bucket3", "header_interval_cycles", True),
    ("throughput_same_key", "header_interval_cycles", True),
    ("throughput_occupancy", "header_interval_cycles", True),
    ("throughput_twelve", "twelve_entries_header_interval_cycles", False),
    ("throughput_same_tag_any", "same_tag_any_header_interval_cycles", False),
    ("throughput_unexpected", "unexpected_header_interval_cycles", False),
]

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")


def seed_list(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds.extend(range(int(first), int(last) + 1))
        else:
            seeds.append(int(part))
    return seeds


def log_name(out, test, seed):
    return os.path.join(out, f"{test}.{seed}.log")


def run_one(bench, out, test, seed):
    with open(log_name(out, test, seed), "w") as log:
        subprocess.run([bench, f"+test={test}", f"+seed={seed}", "+period_ns=1.111"],
                       stdout=log, stderr=subprocess.STDOUT, check=False)


def read_log(path, figure):
    """Figure value and pass flag of one log; the value is None when absent or unreadable."""
    value = None
    passed = False
    last = ""
    with open(path, errors="replace") as log:
        for line in log:
            match = FIGURE.match(line)
            if match and match.group(1) == figure:
                try:
                    value = float(match.group(2))
                except ValueError:
                    value = None
            if line.startswith("BENCH "):
                last = line.strip()
    passed = last == "BENCH PASS"
    if value is not None and value <= 0.0:
        value = None
    return value, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--bench", help="bench binary to run")
    source.add_argument("--logs", help="folder of logs from an earlier run, read instead of running")
    parser.add_argument("--out", required=True, help="folder for the logs and table.rst")
    parser.add_argument("--seeds", default="1-8")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--workloads", help="tests to run, with commas between them; default: every workload")
    args = parser.parse_args()

    seeds = seed_list(args.seeds)
    workloads = WORKLOADS
    if args.workloads:
        names = args.workloads.split(",")
        workloads = [workload for workload in WORKLOADS if workload[0] in names]
        unknown = set(names) - {workload[0] for workload in workloads}
        if unknown:
            print(f"FAIL unknown workloads: {', '.join(sorted(unknown))}")
            return 1
    os.makedirs(args.out, exist_ok=True)
    logs = args.logs or args.out
    if args.bench:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(run_one, args.bench, args.out, test, seed)
                    for test, _, _ in workloads for seed in seeds]
            for job in jobs:
                job.result()

    problems = []
    rows = []
    for test, figure, held in workloads:
        values = []
        for seed in seeds:
            path = log_name(logs, test, seed)
            if not os.path.exists(path):
                problems.append(f"{test} seed {seed}: no log {path}")
                continue
            value, passed = read_log(path, figure)
            if value is None:
                problems.append(f"{test} seed {seed}: no figure {figure} in {path}")
            else:
                values.append(value)
            if not passed:
                problems.append(f"{test} seed {seed}: run did not pass ({path})")
        first = None
        if seeds and seeds[0] == 1 and os.path.exists(log_name(logs, test, 1)):
            first, _ = read_log(log_name(logs, test, 1), figure)
        over = sum(1 for value in values if value > GOAL)
        if values:
            mean = statistics.mean(values)
            worst = max(values)
            # nearest rank
            ordered = sorted(values)
            high = ordered[max(0, -(-99 * len(ordered) // 100) - 1)]
        else:
            mean = worst = high = None
        if held and worst is not None and worst > GOAL:
            problems.append(f"{test}: worst {worst:.3f} cycles a header against the goal of {GOAL}")
        rows.append((test, figure, held, first, mean, high, worst, over, len(values)))

    def show(value):
        return "missing" if value is None else f"{value:.3f}"

    lines = [
        "Header interval by workload",
        "===========================",
        "",
        f"Cycles a header, seeds {args.seeds}, made by scripts/throughput_table.py from the logs in this folder.",
        f"Held workloads print header_interval_cycles and are held to at most {GOAL}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - workload",
        "     - figure",
        "     - held",
        "     - seed 1 (sign-off)",
        "     - mean",
        "     - 99th percentile",
        "     - worst",
        f"     - seeds over {GOAL}",
        "     - seeds with a figure",
    ]
    for test, figure, held, first, mean, high, worst, over, count in rows:
        lines += [
            f"   * - ``+test={test}``",
            f"     - ``{figure}``",
            f"     - {'yes' if held else 'no'}",
            f"     - {show(first)}",
            f"     - {show(mean)}",
            f"     - {show(high)}",
            f"     - {show(worst)}",
            f"     - {over}",
            f"     - {count} of {len(seeds)}",
        ]
    if problems:
        lines += ["", "Problems:", ""] + [f"- {problem}" for problem in problems]
    with open(os.path.join(args.out, "table.rst"), "w") as table:
        table.write("\n".join(lines) + "\n")

    for test, figure, held, first, mean, high, worst, over, count in rows:
        print(f"{test:26s} seed 1 {show(first):>8s}  mean {show(mean):>8s}  99% {show(high):>8s}  worst {show(worst):>8s}"
              f"  over {GOAL} {over:4d}  {count}/{len(seeds)}")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
