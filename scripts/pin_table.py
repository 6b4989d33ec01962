#!/usr/bin/env python3
"""Signal pins of a routed DEF by edge, as reStructuredText tables for the integration notes."""

import argparse
import re
import sys

EDGES = (
    ("west", "x = 0", "south to north"),
    ("north", "y = die height", "west to east"),
    ("east", "x = die width", "south to north"),
    ("south", "y = 0", "west to east"),
)


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_pins(path):
    units = None
    die = None
    section = None
    statement = []
    statements = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:2] == ["UNITS", "DISTANCE"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        fail(f"{path}:{number}: DIEAREA is not a rectangle")
                    die = numbers
                elif words[0] == "PINS":
                    section = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if words[-1] == ";":
                statements.append((number, statement))
                statement = []
        else:
            fail(f"{path}: no complete PINS section")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA before PINS")
    if statement:
        fail(f"{path}: unterminated pin statement at the end of PINS")
    if len(statements) != section:
        fail(f"{path}: PINS announces {section} pins, {len(statements)} found")

    pins = []
    supplies = 0
    for number, words in statements:
        if words[0] != "-":
            fail(f"{path}:{number}: not a pin statement: {' '.join(words[:4])}")
        name = words[1]
        if "SPECIAL" in words:
            supplies += 1
            continue
        text = " ".join(words)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if len(layers) != 1 or len(places) != 1:
            fail(f"{path}:{number}: pin {name} has {len(layers)} shapes and {len(places)} placements, one of each expected")
        layer, *box = layers[0]
        x, y, orientation = places[0]
        if orientation != "N":
            fail(f"{path}:{number}: pin {name} in orientation {orientation}")
        x0, y0, x1, y1 = (int(value) for value in box)
        pins.append({
            "name": name,
            "layer": layer,
            "x": int(x) / units,
            "y": int(y) / units,
            "box": ((int(x) + x0) / units, (int(y) + y0) / units, (int(x) + x1) / units, (int(y) + y1) / units),
        })
    return [value / units for value in die], pins, supplies


def edge_of(pin, die):
    die_x0, die_y0, die_x1, die_y1 = die
    x0, y0, x1, y1 = pin["box"]
    touching = []
    if x0 == die_x0:
        touching.append("west")
    if x1 == die_x1:
        touching.append("east")
    if y0 == die_y0:
        touching.append("south")
    if y1 == die_y1:
        touching.append("north")
    if len(touching) != 1:
        fail(f"pin {pin['name']} at ({pin['x']:.3f}, {pin['y']:.3f}) touches {len(touching)} die edges")
    return touching[0]


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def runs(names):
    """Consecutive bits of one bus, in the order given, become one part-select."""
    parts = []
    index = 0
    while index < len(names):
        bus, first = split_name(names[index])
        last = first
        step = 0
        while first is not None and index + 1 < len(names):
            next_bus, bit = split_name(names[index + 1])
            if next_bus != bus or bit is None or abs(bit - last) != 1 or (step and bit - last != step):
                break
            step = bit - last
            last = bit
            index += 1
        if first is None:
            parts.append(f"``{bus}``")
        elif first == last:
            parts.append(f"``{bus}[{first}]``")
        else:
            parts.append(f"``{bus}[{first}:{last}]``")
        index += 1
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--gap", type=float, default=10.0, help="a wider gap along the edge starts a new row (um)")
    parser.add_argument("-o", "--output")
    arguments = parser.parse_args()

    die, pins, supplies = read_pins(arguments.def_file)
    if not pins:
        fail(f"{arguments.def_file}: no signal pins")
    by_edge = {edge: [] for edge, _, _ in EDGES}
    for pin in pins:
        by_edge[edge_of(pin, die)].append(pin)

    lines = []
    for edge, place, direction in EDGES:
        along = "y" if edge in ("west", "east") else "x"
        row_pins = sorted(by_edge[edge], key=lambda pin: pin[along])
        if not row_pins:
            continue
        groups = [[row_pins[0]]]
        for pin in row_pins[1:]:
            if pin[along] - groups[-1][-1][along] > arguments.gap:
                groups.append([])
            groups[-1].append(pin)
        lines += [
            f".. list-table:: {edge.capitalize()} edge ({place}), {direction}",
            "   :header-rows: 1",
            "   :widths: 58 8 8 13 13",
            "",
            "   * - pins in order",
            "     - count",
            "     - layer",
            f"     - from {along} (um)",
            f"     - to {along} (um)",
        ]
        for group in groups:
            layers = sorted({pin["layer"] for pin in group})
            lines += [
                f"   * - {', '.join(runs([pin['name'] for pin in group]))}",
                f"     - {len(group)}",
                f"     - {', '.join(layers)}",
                f"     - {group[0][along]:.3f}",
                f"     - {group[-1][along]:.3f}",
            ]
        lines.append("")

    text = "\n".join(lines)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    counts = ", ".join(f"{edge} {len(by_edge[edge])}" for edge, _, _ in EDGES)
    print(f"{len(pins)} signal pins ({counts}), {supplies} supply pins left out", file=sys.stderr)


if __name__ == "__main__":
    main()
