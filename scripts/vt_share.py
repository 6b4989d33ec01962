#!/usr/bin/env python3
"""Threshold mix of one level's cells, read from its DEF, against the SLVT limit.

Taps, fill and decap are set aside, and so are the macros and hardened blocks
named with --macro. Any other component that is not an ASAP7 cell of a known
threshold fails the check, as does a COMPONENTS section whose statements do not
add up to its count.
"""

import argparse
import re
import sys

SLVT_LIMIT_PCT = 35.0
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def components(path):
    """The declared count and the (instance, master) pairs of the COMPONENTS section."""
    declared = None
    found = []
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "COMPONENTS":
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise ValueError(f"unreadable line: {line.strip()}")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise ValueError(f"statement without ';' before END COMPONENTS: {' '.join(statement)[:80]}")
                return declared, found
            statement.extend(words)
            if statement[-1] == ";":
                if len(statement) < 3 or statement[0] != "-":
                    raise ValueError(f"unreadable statement: {' '.join(statement)[:80]}")
                found.append((statement[1], statement[2]))
                statement = []
    if declared is None:
        raise ValueError("no COMPONENTS section")
    raise ValueError("no END COMPONENTS")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--level", default="", help="name printed with the figures")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro or hardened block")
    arguments = parser.parse_args()
    level = arguments.level or arguments.def_file

    try:
        declared, found = components(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL {level}: {arguments.def_file}: {error}")
        return 1
    if len(found) != declared:
        print(f"FAIL {level}: {len(found)} components read, {declared} declared")
        return 1

    counts = {name: 0 for name in THRESHOLDS.values()}
    physical = 0
    macros = {}
    unknown = {}
    for _, master in found:
        if master in arguments.macro:
            macros[master] = macros.get(master, 0) + 1
            continue
        match = re.fullmatch(r"(\w+?)_ASAP7_75t_(SL|L|R)", master)
        if not match:
            unknown[master] = unknown.get(master, 0) + 1
        elif match[1].startswith(PHYSICAL):
            physical += 1
        else:
            counts[THRESHOLDS[match[2]]] += 1
    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
        print(f"FAIL {level}: masters of no known threshold, nor named as macros: {listed}")
        return 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL {level}: no standard cells")
        return 1

    aside = ", ".join(f"{count} {name}" for name, count in sorted(macros.items())) or "no macros"
    print(f"{level}: {cells} cells; {physical} taps, fill and decap and {aside} set aside")
    for name, count in counts.items():
        print(f"  {name:5} {count:8d} {100.0 * count / cells:6.1f}%")
    share = 100.0 * counts["SLVT"] / cells
    met = share <= SLVT_LIMIT_PCT
    print(f"{'PASS' if met else 'FAIL'} {level}: SLVT share {share:.1f}% of cells, limit {SLVT_LIMIT_PCT:.0f}%")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
