#!/usr/bin/env python3
"""Read-back of a level's timing views: the port tables of scripts/port_timing.tcl from the
views session against those of the flat session, corner by corner.

A requirement is the difference of a data delay and a clock latency, so its error is taken as a
share of the two delays together (the flat table's last column); a clock-to-output is a share of
itself. Any port whose difference exceeds the limit fails, as does a port that is timed in one
table only, or a line that cannot be read.
"""

import argparse
import sys

CHECKS = ("setup", "hold", "output_max", "output_min")
NOT_TIMED = ("untimed", "unclocked")


def read_table(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in CHECKS:
                raise SystemExit(f"port compare: {path}:{number}: unread line {line.rstrip()!r}")
            port, check, value, delays = fields
            if value in NOT_TIMED:
                rows[port, check] = (value, None)
                continue
            try:
                rows[port, check] = (float(value), float(delays))
            except ValueError:
                raise SystemExit(f"port compare: {path}:{number}: unread line {line.rstrip()!r}")
    if not rows:
        raise SystemExit(f"port compare: {path} holds no port")
    return rows


def compare(corner, flat_path, views_path, limit):
    flat = read_table(flat_path)
    views = read_table(views_path)
    faults = []
    worst = {check: None for check in CHECKS}
    left_out = {}
    for key in sorted(set(flat) | set(views)):
        port, check = key
        if key not in flat or key not in views:
            faults.append(f"{corner} {port} {check}: only in the {'flat' if key in flat else 'views'} table")
            continue
        (reference, delays), (value, _) = flat[key], views[key]
        if reference in NOT_TIMED or value in NOT_TIMED:
            if reference != value:
                faults.append(f"{corner} {port} {check}: flat {reference}, views {value}")
            else:
                left_out[reference] = left_out.get(reference, 0) + 1
            continue
        if delays <= 0:
            faults.append(f"{corner} {port} {check}: flat delays of {delays} ps")
            continue
        difference = value - reference
        share = 100 * abs(difference) / delays
        row = (share, port, reference, value, difference, delays)
        if worst[check] is None or share > worst[check][0]:
            worst[check] = row
        if share > limit:
            faults.append(f"{corner} {port} {check}: flat {reference:.2f} ps, views {value:.2f} ps, "
                          f"{difference:+.2f} ps of {delays:.1f} ps = {share:.2f}%")
    return worst, left_out, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limit", type=float, default=2.0, help="largest difference, percent")
    parser.add_argument("pairs", nargs="+", metavar="CORNER:FLAT:VIEWS")
    args = parser.parse_args()

    faults = []
    print(f"{'corner':8} {'check':11} {'worst port':18} {'flat ps':>9} {'views ps':>9} {'diff ps':>8} "
          f"{'of ps':>7} {'diff %':>7}")
    overall = None
    for pair in args.pairs:
        parts = pair.split(":")
        if len(parts) != 3:
            raise SystemExit(f"port compare: {pair!r} is not CORNER:FLAT:VIEWS")
        corner, flat_path, views_path = parts
        worst, left_out, found = compare(corner, flat_path, views_path, args.limit)
        faults += found
        for check in CHECKS:
            row = worst[check]
            if row is None:
                print(f"{corner:8} {check:11} {'no port timed':18}")
                faults.append(f"{corner} {check}: no port timed")
                continue
            share, port, reference, value, difference, delays = row
            print(f"{corner:8} {check:11} {port:18} {reference:9.2f} {value:9.2f} {difference:+8.2f} "
                  f"{delays:7.1f} {share:7.2f}")
            if overall is None or share > overall[0]:
                overall = (share, corner, port, check)
        for kind, count in sorted(left_out.items()):
            print(f"{corner:8} {kind} in both: {count} port checks")

    for fault in faults:
        print(f"FAIL {fault}")
    if overall:
        print(f"worst difference {overall[0]:.2f}% ({overall[1]}, {overall[2]} {overall[3]}), limit {args.limit:g}%")
    print(f"read-back: {'failed, ' + str(len(faults)) + ' faults' if faults else 'passed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
