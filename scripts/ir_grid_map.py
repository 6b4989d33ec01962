#!/usr/bin/env python3
"""Node voltages of the supply grid over hardened blocks: their M6 pins and M7 to M9.

Sign-off's ir check writes the current of every grid segment (NET.current.csv)
but the voltage of cell pins only (NET.voltage.csv). This script rebuilds the
upper grid from the DEF, loads it with sign-off's currents and solves it for
the node voltages, which are drawn as a PNG for each rail, one panel a layer,
with the blocks' outlines.

Sign-off feeds a hardened block's whole supply current into its pin shapes on
the block's vertical centre line, one point on each pin shape. The rebuilt
grid does the same: the block's current, read from the segments that meet the
centre line, enters there, and the centre points of one block and net are
tied together, as one pin. The top's own M6 and all below it are left out:
the top's cells are loads at the M6-M7 vias outside the blocks, each with the
current that sign-off gives that via. Resistances are the sign-off run's own
(ir/NET.tcl). The rebuilt grid is an approximation: each strap is one line of
nodes, each via array one resistor of the cut resistance over its cuts. The
script prints the rebuilt drop at each block beside sign-off's own figure for
it, and the M7 straps that take most of the block's current.

With --grid-def the grid comes from another DEF (a new grid on the same
floorplan) while the loads stay those of the sign-off run, each top load moved
to the nearest M7 node of its net: a first estimate of a grid change.
"""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_map import ramp, write_png, write_text  # noqa: E402

LAYERS = ("M6", "M7", "M8", "M9")
VERTICAL = {"M7", "M9"}
CUTS = {"V6": ("M6", "M7"), "V7": ("M7", "M8"), "V8": ("M8", "M9")}


def def_statements(path, section):
    """Statements (token lists) of one DEF section."""
    statements, words, inside = [], [], False
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if not inside:
                inside = tokens[0] == section
                continue
            if tokens[:2] == ["END", section]:
                break
            words.extend(tokens)
            if tokens[-1] == ";":
                statements.append(words)
                words = []
    return statements


def read_def(path, net):
    """Units, die, components, via definitions and the net's special wiring."""
    units = die = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["COMPONENTS"]:
                break
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")

    vias = {}
    for words in def_statements(path, "VIAS"):
        name = words[1]
        if "LAYERS" in words:
            at = words.index("LAYERS")
            cut = words[at + 2]
            rows, columns = 1, 1
            if "ROWCOL" in words:
                at = words.index("ROWCOL")
                rows, columns = int(words[at + 1]), int(words[at + 2])
            vias[name] = (cut, rows * columns)
        else:
            cuts = [words[k + 1] for k, word in enumerate(words) if word == "RECT" and words[k + 1].startswith("V")]
            if cuts:
                vias[name] = (cuts[0], len(cuts))

    components = []
    for words in def_statements(path, "COMPONENTS"):
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            components.append((words[1], words[2], float(words[at + 2]), float(words[at + 3]), words[at + 5]))

    wires, points = [], []
    for words in def_statements(path, "SPECIALNETS"):
        if words[1] != net:
            continue
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words):
                layer, width = words[index + 1], float(words[index + 2])
                cursor = index + 3
                corners = []
                via = None
                while cursor < len(words) and words[cursor] not in ("NEW", ";"):
                    if words[cursor] == "(":
                        x, y = words[cursor + 1], words[cursor + 2]
                        last = corners[-1] if corners else (None, None)
                        corners.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                        cursor = words.index(")", cursor) + 1
                        continue
                    if words[cursor] == "+":
                        cursor += 2 if words[cursor + 1] in ("SHAPE", "STYLE", "MASK") else 1
                        continue
                    via = words[cursor]
                    cursor += 1
                if via is not None and corners:
                    points.append((via, corners[-1][0], corners[-1][1]))
                if width > 0 and len(corners) >= 2:
                    for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
                        wires.append((layer, x0, y0, x1, y1, width))
                index = cursor
            else:
                index += 1
    return units, die, components, vias, wires, points


def read_lef_pins(path, macro, net):
    """Size and the net's pin rectangles (layer, x0, y0, x1, y1) of a macro, in um."""
    size, rects = None, []
    inside_macro = inside_pin = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside_macro = words[1] == macro
            elif inside_macro and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif inside_macro and words[0] == "PIN":
                inside_pin = words[1] == net
            elif inside_macro and inside_pin and words[0] == "LAYER":
                layer = words[1]
            elif inside_macro and inside_pin and words[0] == "RECT":
                rects.append((layer, *map(float, words[1:5])))
            elif inside_macro and words[:2] == ["END", net]:
                inside_pin = False
            elif words[:2] == ["END", macro]:
                inside_macro = False
    if size is None or not rects:
        raise ValueError(f"{path}: no SIZE or no {net} pin rectangles for {macro}")
    return size, rects


def place(rect, origin, size, orient):
    """A macro rectangle in the top's coordinates."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        raise ValueError(f"orientation {orient} not handled")
    return x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]


def read_ohms(path):
    """Sheet and cut resistances of the sign-off run (ir/NET.tcl)."""
    with open(path) as handle:
        for line in handle:
            if line.startswith("set ::so::ohms"):
                values = re.findall(r'"([^"]*)"', line)
                return {values[k]: float(values[k + 1]) for k in range(0, len(values) - 1, 2)}
    raise ValueError(f"{path}: no resistance table")


def read_sources(path, net):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    try:
        return [(layer, float(x), float(y)) for layer, x, y in table["power"]["sources"][net]]
    except KeyError as error:
        raise ValueError(f"{path}: no power.sources.{net}") from error


def read_currents(path):
    """Sign-off's segments: layers, node places and currents."""
    layers0, layers1, numbers = [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7 or header[-1] != "Current":
            raise ValueError(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != 7:
                raise ValueError(f"{path}: line {reader.line_num} unreadable")
            if row[0] not in LAYERS and row[3] not in LAYERS:
                continue
            layers0.append(row[0])
            layers1.append(row[3])
            numbers.append((float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])))
    return numpy.array(layers0), numpy.array(layers1), numpy.array(numbers).reshape(-1, 5)


def block_pin_voltages(path, blocks):
    found = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["Instance"] in blocks:
                found[row["Instance"]] = float(row["Voltage"])
    return found


class Grid:
    """Straps as lines of nodes, vias and taps as resistors between them."""

    def __init__(self):
        self.places = []
        self.layers = []
        self.index = {}
        self.straps = {}
        self.edges = []

    def node(self, layer, strap, position, x, y):
        key = (layer, strap, round(position, 4))
        if key not in self.index:
            self.index[key] = len(self.places)
            self.places.append((x, y))
            self.layers.append(layer)
            self.straps.setdefault((layer, strap), []).append((position, self.index[key]))
        return self.index[key]

    def free_node(self, x, y, layer):
        self.places.append((x, y))
        self.layers.append(layer)
        return len(self.places) - 1

    def join(self, a, b, ohms):
        self.edges.append((a, b, ohms))


def build(def_file, net, macro, lef, ohms, sources):
    units, die, components, vias, wires, points = read_def(def_file, net)
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    grid = Grid()

    # straps on M7 to M9, and the blocks' pin shapes
    straps = []
    for layer, x0, y0, x1, y1, width in wires:
        if layer not in LAYERS or layer == "M6":
            continue
        x0, y0, x1, y1, width = x0 * scale, y0 * scale, x1 * scale, y1 * scale, width * scale
        vertical = abs(x0 - x1) < 1e-9
        if vertical != (layer in VERTICAL) and not (x0 == x1 and y0 == y1):
            continue
        straps.append((layer, vertical, x0, y0, x1, y1, width, None))
    size, rects = read_lef_pins(lef, macro, net)
    blocks = [(name, (x * scale, y * scale), orient) for name, master, x, y, orient in components if master == macro]
    outlines = {}
    for name, origin, orient in blocks:
        outlines[name] = place((0, 0, *size), origin, size, orient)
        for layer, *rect in rects:
            if layer not in LAYERS:
                continue
            x0, y0, x1, y1 = place(rect, origin, size, orient)
            if layer in VERTICAL:
                straps.append((layer, True, (x0 + x1) / 2, y0, (x0 + x1) / 2, y1, x1 - x0, name))
            else:
                straps.append((layer, False, x0, (y0 + y1) / 2, x1, (y0 + y1) / 2, y1 - y0, name))

    by_line, by_layer = {}, {}
    for number, strap in enumerate(straps):
        layer, vertical, x0, y0 = strap[:4]
        centre = round(x0 if vertical else y0, 4)
        by_line.setdefault((layer, centre), []).append(number)
        by_layer.setdefault(layer, []).append(number)

    def find(layer, x, y):
        vertical = layer in VERTICAL
        centre = round(x if vertical else y, 4)
        along = y if vertical else x
        for number in by_line.get((layer, centre), ()):
            _, _, x0, y0, x1, y1, _, _ = straps[number]
            low, high = (min(y0, y1), max(y0, y1)) if vertical else (min(x0, x1), max(x0, x1))
            if low - 1e-6 <= along <= high + 1e-6:
                return number
        # a via cut short by a strap's end sits off the other strap's centre line
        for number in by_layer.get(layer, ()):
            _, _, x0, y0, x1, y1, width, _ = straps[number]
            across, low, high = (x0, min(y0, y1), max(y0, y1)) if vertical else (y0, min(x0, x1), max(x0, x1))
            if abs((x if vertical else y) - across) <= width / 2 and low - 1e-6 <= along <= high + 1e-6:
                return number
        return None

    def on(number, x, y):
        layer, vertical = straps[number][:2]
        return grid.node(layer, number, y if vertical else x, x, y)

    # vias
    missed = 0
    for name, x, y in points:
        if name not in vias or vias[name][0] not in CUTS:
            continue
        cut, count = vias[name]
        lower, upper = CUTS[cut]
        x, y = x * scale, y * scale
        below, above = find(lower, x, y), find(upper, x, y)
        if below is None and lower == "M6" and above is not None:
            on(above, x, y)
            continue
        if below is None or above is None:
            missed += 1
            continue
        grid.join(on(below, x, y), on(above, x, y), ohms[cut] / count)

    # feed points of the blocks on their vertical centre lines, tied as one pin
    feeds = {}
    for name, origin, orient in blocks:
        x0, y0, x1, y1 = outlines[name]
        centre = (x0 + x1) / 2
        pin = grid.free_node(centre, (y0 + y1) / 2, "pin")
        feeds[name] = pin
        for number, strap in enumerate(straps):
            if strap[7] == name and not strap[1]:
                grid.join(pin, on(number, centre, strap[3]), 1e-6)

    # sources
    fixed = []
    for layer, x, y in sources:
        number = find(layer, x, y)
        if number is None:
            raise ValueError(f"source {layer} ({x}, {y}) lies on no {net} strap")
        fixed.append(on(number, x, y))

    # strap segments between their nodes
    for (layer, number), nodes in grid.straps.items():
        width = straps[number][6]
        nodes.sort()
        for (p0, a), (p1, b) in zip(nodes, nodes[1:]):
            grid.join(a, b, ohms[layer] * (p1 - p0) / width)
    return grid, die, outlines, feeds, sorted(set(fixed)), missed, straps


def loads(grid, straps, outlines, feeds, layers0, layers1, numbers):
    """Currents drawn at each node: blocks at their feed pins, top cells at M6-M7 vias."""
    drawn = numpy.zeros(len(grid.places))
    x0, y0, x1, y1, amps = numbers.T
    summary = {}
    for name, (bx0, by0, bx1, by1) in outlines.items():
        centre = (bx0 + bx1) / 2
        same = (layers0 == "M6") & (layers1 == "M6") & (y0 > by0) & (y0 < by1)
        touching = same & ((numpy.abs(x0 - centre) < 1e-3) | (numpy.abs(x1 - centre) < 1e-3))
        drawn[feeds[name]] = amps[touching].sum()
        summary[name] = amps[touching].sum()

    # top cells: M6-M7 vias outside the blocks, each load moved to the nearest M7 node
    vias = (layers0 == "M6") & (layers1 == "M7")
    inside = numpy.zeros(len(x0), bool)
    for bx0, by0, bx1, by1 in outlines.values():
        inside |= (x0 > bx0) & (x0 < bx1) & (y0 > by0) & (y0 < by1)
    top = vias & ~inside
    places = numpy.array(grid.places)
    m7 = numpy.flatnonzero(numpy.array(grid.layers) == "M7")
    for start in range(0, int(top.sum()), 2000):
        chosen = numpy.flatnonzero(top)[start:start + 2000]
        gaps = (places[m7, 0][None, :] - x0[chosen, None]) ** 2 + (places[m7, 1][None, :] - y0[chosen, None]) ** 2
        numpy.add.at(drawn, m7[gaps.argmin(axis=1)], amps[chosen])
    summary["top"] = amps[top].sum()
    return drawn, summary


def solve(grid, drawn, fixed, tolerance=1e-12, limit=50000):
    """Drop at every node for the currents drawn, zero at the sources (conjugate gradients)."""
    count = len(grid.places)
    edges = numpy.array(grid.edges)
    a, b = edges[:, 0].astype(int), edges[:, 1].astype(int)
    conductance = 1.0 / numpy.maximum(edges[:, 2], 1e-9)
    free = numpy.ones(count, bool)
    free[fixed] = False
    diagonal = numpy.zeros(count)
    numpy.add.at(diagonal, a, conductance)
    numpy.add.at(diagonal, b, conductance)
    diagonal[~free] = 1.0

    def apply(values):
        values = numpy.where(free, values, 0.0)
        out = numpy.zeros(count)
        flow = conductance * (values[a] - values[b])
        numpy.add.at(out, a, flow)
        numpy.add.at(out, b, -flow)
        return numpy.where(free, out, values)

    right = numpy.where(free, drawn, 0.0)
    drop = numpy.zeros(count)
    residual = right - apply(drop)
    step = residual / diagonal
    direction = step.copy()
    product = residual @ step
    scale = numpy.abs(right).max()
    for _ in range(limit):
        image = apply(direction)
        alpha = product / (direction @ image)
        drop += alpha * direction
        residual -= alpha * image
        if numpy.abs(residual).max() < tolerance * scale:
            break
        step = residual / diagonal
        new = residual @ step
        direction = step + (new / product) * direction
        product = new
    else:
        raise RuntimeError("the grid solve did not converge")
    return drop, a, b, conductance


def draw(net, supply, grid, drop, die, outlines, sources, path, scale_mv=None):
    """One panel a layer, segments coloured by their mean drop, block outlines in black."""
    x0, y0, x1, y1 = die
    zoom = 0.8
    width = int((x1 - x0) * zoom) + 1
    height = int((y1 - y0) * zoom) + 1
    margin, bar, text = 10, 20, 2
    top = drop.max() if scale_mv is None else scale_mv / 1e3
    panels = {}
    places = numpy.array(grid.places)
    layers = numpy.array(grid.layers)
    for layer in LAYERS:
        panel = numpy.full((height, width, 3), 235, numpy.uint8)
        for (strap_layer, _), nodes in grid.straps.items():
            if strap_layer != layer:
                continue
            nodes = sorted(nodes)
            for (_, a), (_, b) in zip(nodes, nodes[1:]):
                (ax, ay), (bx, by) = places[a], places[b]
                steps = max(2, int(max(abs(bx - ax), abs(by - ay)) * zoom) + 1)
                t = numpy.linspace(0, 1, steps)
                columns = numpy.clip(((ax + (bx - ax) * t - x0) * zoom).astype(int), 0, width - 1)
                rows = numpy.clip(((y1 - (ay + (by - ay) * t)) * zoom).astype(int), 0, height - 1)
                colour = ramp((drop[a] + (drop[b] - drop[a]) * t) / top)
                panel[rows, columns] = colour
                if layer == "M6":
                    panel[numpy.clip(rows + 1, 0, height - 1), columns] = colour
        for bx0, by0, bx1, by1 in outlines.values():
            left, right = int((bx0 - x0) * zoom), min(width - 1, int((bx1 - x0) * zoom))
            upper, lower = int((y1 - by1) * zoom), min(height - 1, int((y1 - by0) * zoom))
            panel[upper, left:right + 1] = 0
            panel[lower, left:right + 1] = 0
            panel[upper:lower + 1, left] = 0
            panel[upper:lower + 1, right] = 0
        if layer == "M9":
            for _, sx, sy in sources:
                column, row = int((sx - x0) * zoom), int((y1 - sy) * zoom)
                panel[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = (255, 255, 255)
        worst = drop[layers == layer].max() if (layers == layer).any() else 0.0
        panels[layer] = (panel, worst)

    label = 7 * text + 4
    image = numpy.full((2 * (height + label) + 3 * margin + 7 * text, 2 * width + 4 * margin + bar + 60, 3), 255,
                       numpy.uint8)
    for number, layer in enumerate(LAYERS):
        column, row = number % 2, number // 2
        left = margin + column * (width + margin)
        upper = margin + row * (height + label + margin)
        panel, worst = panels[layer]
        image[upper + label:upper + label + height, left:left + width] = panel
        name = "M6 BLOCK PINS" if layer == "M6" else layer
        write_text(image, f"{name}: WORST {1e3 * worst:.2f} mV", left, upper, text)
    left = 3 * margin + 2 * width
    span = 2 * height + label
    levels = numpy.linspace(1, 0, span)[:, None].repeat(bar, axis=1)
    image[margin + label:margin + label + span, left:left + bar] = ramp(levels)
    write_text(image, f"{1e3 * top:.1f} mV", left + bar + 3, margin + label, text)
    write_text(image, "0 mV", left + bar + 3, margin + label + span - 5 * text, text)
    write_text(image, f"{net} GRID DROP REBUILT FROM SIGN-OFF CURRENTS, WORST {1e3 * drop.max():.2f} mV ({100 * drop.max() / supply:.2f}%)",
               margin, image.shape[0] - 6 * text - 2, text)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("ir_folder", type=Path, help="sign-off's ir folder, with NET.current.csv, NET.voltage.csv and NET.tcl")
    parser.add_argument("--rail", action="append", required=True, metavar="NET=VOLTS",
                        help="a supply net and its voltage at the corner of the analysis; 0 for ground")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that sign-off judged")
    parser.add_argument("--grid-def", help="a DEF with another grid on the same floorplan, to estimate")
    parser.add_argument("--sources", required=True, help="TOML with [power] sources.NET, as given to sign-off")
    parser.add_argument("--lef", required=True, help="LEF of the hardened block")
    parser.add_argument("--macro", required=True, help="the hardened block's LEF name")
    parser.add_argument("--scale-mv", type=float, help="drop at the top of the colour scale (default: the worst)")
    parser.add_argument("-o", "--output", type=Path, help="folder of the pictures")
    parser.add_argument("--name", default="ir_grid_{net}.png", help="picture names, {net} standing for the rail in lower case")
    arguments = parser.parse_args()

    rails = {}
    for entry in arguments.rail:
        net, _, volts = entry.partition("=")
        try:
            rails[net] = float(volts)
        except ValueError:
            print(f"FAIL --rail {entry}: no voltage")
            return 1
    supply = max(rails.values())
    failed = 0
    for net, nominal in rails.items():
        folder = arguments.ir_folder
        try:
            ohms = read_ohms(folder / f"{net}.tcl")
            sources = read_sources(arguments.sources, net)
            geometry = arguments.grid_def or arguments.def_file
            grid, die, outlines, feeds, fixed, missed, straps = build(geometry, net, arguments.macro, arguments.lef,
                                                                      ohms, sources)
            layers0, layers1, numbers = read_currents(folder / f"{net}.current.csv")
            drawn, summary = loads(grid, straps, outlines, feeds, layers0, layers1, numbers)
            drop, a, b, conductance = solve(grid, drawn, fixed)
            pins = block_pin_voltages(folder / f"{net}.voltage.csv", set(outlines))
            for name in sorted(outlines):
                if name not in pins:
                    raise ValueError(f"{name} has no row in {net}.voltage.csv")
                if drawn[feeds[name]] <= 0:
                    raise ValueError(f"no current of {name} enters its pins on its centre line")
        except (OSError, ValueError, KeyError, RuntimeError) as error:
            print(f"FAIL {net}: {error}")
            failed += 1
            continue
        if missed:
            print(f"{net}: {missed} vias on M6 to M9 met no strap of the net and are left out")
        print(f"{net}: {len(grid.places)} nodes, {len(grid.edges)} resistors, {len(fixed)} source nodes, "
              f"loads {1e3 * sum(summary.values()):.2f} mA (top cells {1e3 * summary['top']:.2f} mA)")
        places = numpy.array(grid.places)
        layers = numpy.array(grid.layers)
        flow = conductance * numpy.abs(drop[a] - drop[b])
        for name in sorted(outlines):
            pin = feeds[name]
            seen = abs(pins[name] - nominal)
            bx0, by0, bx1, by1 = outlines[name]
            vias = (layers[a] == "M6") & (layers[b] == "M7") & (places[a, 0] > bx0) & (places[a, 0] < bx1) \
                & (places[a, 1] > by0) & (places[a, 1] < by1)
            into_m7 = {}
            for k in numpy.flatnonzero(vias):
                column = round(places[b[k], 0], 3)
                into_m7[column] = into_m7.get(column, 0.0) + flow[k]
            strongest = sorted(into_m7.items(), key=lambda item: -item[1])[:3]
            share = ", ".join(f"x={column:.2f} {1e3 * amps:.2f} mA" for column, amps in strongest)
            print(f"  {name}: {1e3 * drawn[pin]:.2f} mA at x={places[pin][0]:.3f}; rebuilt drop {1e3 * drop[pin]:.2f} mV, "
                  f"sign-off {1e3 * seen:.2f} mV; M7 straps taking most: {share}")
        for layer in LAYERS:
            chosen = layers == layer
            if chosen.any():
                at = numpy.flatnonzero(chosen)[drop[chosen].argmax()]
                print(f"  worst {layer} node {1e3 * drop[at]:.2f} mV at ({places[at][0]:.2f}, {places[at][1]:.2f})")
        if arguments.output:
            arguments.output.mkdir(parents=True, exist_ok=True)
            picture = arguments.output / arguments.name.format(net=net.lower())
            draw(net, supply, grid, drop, die, outlines, sources, picture, arguments.scale_mv)
            print(f"  {picture}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
