#!/usr/bin/env python3
"""Supply bumps of the engine as sign-off power sources, from the routed DEF.

VDD and VSS bumps alternate on a square grid centred on the die. Every top
strap of a bump's net under its pad gets source points along the pad, since a
single point per bump reads the drop of a pin rather than of a pad.
"""

import argparse
import re
import sys


def read_def(path, layer):
    """Die box in microns, and the strap centre lines of each supply net on the layer."""
    units = None
    die = None
    straps = {}
    net = None
    in_special = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1] == "DISTANCE":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special:
                statement.extend(words)
                if words[-1] == ";":
                    collect(statement, layer, straps)
                    statement = []
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    scaled = {}
    for name, lines in straps.items():
        scaled[name] = [tuple(value / units for value in line) for line in lines]
    return tuple(value / units for value in die), scaled


def collect(words, layer, straps):
    """Adds the wires of one special net statement that lie on the layer."""
    name = words[1]
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words) and words[index + 1] == layer:
            width = float(words[index + 2])
            points = []
            cursor = index + 3
            while cursor < len(words) and words[cursor] not in ("NEW", ";"):
                if words[cursor] == "(":
                    points.append(words[cursor + 1:cursor + 3])
                    cursor += 4
                else:
                    cursor += 1
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                straps.setdefault(name, []).append((float(x0), float(y0), float(x1), float(y1), width))
            index = cursor
        else:
            index += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--points", type=int, default=4, help="source points along each strap under a pad")
    parser.add_argument("-o", "--output")
    arguments = parser.parse_args()

    die, straps = read_def(arguments.def_file, arguments.layer)
    for name in ("VDD", "VSS"):
        if not straps.get(name):
            sys.exit(f"{arguments.def_file}: no {name} straps on {arguments.layer}")
    x0, y0, x1, y1 = die
    columns = round((x1 - x0) / arguments.pitch)
    rows = round((y1 - y0) / arguments.pitch)
    first_x = x0 + (x1 - x0 - (columns - 1) * arguments.pitch) / 2
    first_y = y0 + (y1 - y0 - (rows - 1) * arguments.pitch) / 2
    half = arguments.pad / 2

    sources = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = first_x + column * arguments.pitch
            y = first_y + row * arguments.pitch
            under = []
            for sx0, sy0, sx1, sy1, width in straps[net]:
                vertical = sx0 == sx1
                centre = sx0 if vertical else sy0
                across = x if vertical else y
                along_low, along_high = (min(sy0, sy1), max(sy0, sy1)) if vertical else (min(sx0, sx1), max(sx0, sx1))
                along = y if vertical else x
                if abs(centre - across) <= half - width / 2 and along_low <= along - half and along + half <= along_high:
                    under.append((vertical, centre))
            if not under:
                sys.exit(f"bump {net} at ({x:.3f}, {y:.3f}) has no {net} strap on {arguments.layer} under its pad")
            bumps[net] += 1
            step = arguments.pad / arguments.points
            for vertical, centre in under:
                for k in range(arguments.points):
                    offset = -half + step * (k + 0.5)
                    point = (centre, y + offset) if vertical else (x + offset, centre)
                    sources[net].append(point)

    lines = [f"# generated by scripts/bumps.py from {arguments.def_file}: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps,",
             f"# {arguments.pitch:g} um checkerboard, {arguments.pad:g} um pads, points on the {arguments.layer} straps under each pad",
             "[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{arguments.layer}", {x:.3f}, {y:.3f}],' for x, y in sources[net])
        lines.append("]")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"{bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, {len(sources['VDD'])} and {len(sources['VSS'])} source points",
          file=sys.stderr)


if __name__ == "__main__":
    main()
