#!/usr/bin/env python3
"""Pictures of the static drop on each supply rail, from sign-off's voltage files.

Sign-off's ir check writes ir/NET.voltage.csv, one row for each cell pin on
the net with its place and voltage. Each rail given by --rail NET=VOLTS is
drawn as a PNG of the die in squares of --pitch, each coloured by the largest drop of the pins
inside it, from blue (none) to red (the rail's largest drop). Squares without a
pin are grey. The drop is not judged here: sign-off holds it to its limit.
"""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

COLUMNS = ("Instance", "X location", "Y location", "Voltage")

# glyphs five rows tall and three columns wide (five for m), rows top down
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "-": "000000111000000", ":": "000010000010000", "%": "101001010100101", "(": "010100100100010",
    ")": "010001001001010", "_": "000000000000111", "/": "001001010100100",
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011", "D": "110101101101110",
    "E": "111100110100111", "F": "111100110100100", "G": "011100101101011", "H": "101101111101101",
    "I": "111010010010111", "J": "001001001101010", "K": "101101110101101", "L": "100100100100111",
    "M": "101111111101101", "N": "110101101101101", "O": "010101101101010", "P": "110101110100100",
    "Q": "010101101110011", "R": "110101110101101", "S": "011100010001110", "T": "111010010010010",
    "U": "101101101101111", "V": "101101101101010", "W": "101101111111101", "X": "101101010101101",
    "Y": "101101010010010", "Z": "111001010100111", "m": "0000000000110101010110101",
}


def read_voltages(path):
    """Arrays of x and y in um and voltage in V, and the instance names, of every row."""
    xs, ys, volts, names = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
            raise ValueError(f"header {reader.fieldnames} lacks one of {COLUMNS}")
        for row in reader:
            try:
                values = [float(row[column]) for column in COLUMNS[1:]]
            except (TypeError, ValueError):
                values = []
            if len(values) != 3 or not numpy.isfinite(values).all():
                raise ValueError(f"line {reader.line_num}: unreadable row {row}")
            xs.append(values[0])
            ys.append(values[1])
            volts.append(values[2])
            names.append(row["Instance"])
    if not volts:
        raise ValueError("no rows")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts), names


def die_area(path):
    """The die box in um from a DEF's UNITS and DIEAREA."""
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", line)]
                if units is None or len(numbers) < 4:
                    raise ValueError(f"unreadable DIEAREA: {line.strip()}")
                return (min(numbers[0::2]) / units, min(numbers[1::2]) / units,
                        max(numbers[0::2]) / units, max(numbers[1::2]) / units)
    raise ValueError("no UNITS or DIEAREA")


def ramp(values):
    """Blue, cyan, green, yellow, red for values from 0 to 1."""
    stops = numpy.array([[40, 60, 200], [0, 190, 230], [40, 200, 60], [250, 220, 0], [220, 30, 30]], float)
    position = numpy.clip(values, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


def write_text(image, text, x, y, scale, colour=(0, 0, 0)):
    for character in text:
        glyph = GLYPHS.get(character, GLYPHS.get(character.upper(), GLYPHS[" "]))
        width = len(glyph) // 5
        for bit, on in enumerate(glyph):
            if on == "1":
                row, column = divmod(bit, width)
                top = y + row * scale
                left = x + column * scale
                image[top:top + scale, left:left + scale] = colour
        x += (width + 1) * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(net, nominal, xs, ys, drops, die, pitch, path):
    x0, y0, x1, y1 = die
    outside = (xs < x0) | (xs > x1) | (ys < y0) | (ys > y1)
    if outside.any():
        raise ValueError(f"{int(outside.sum())} pins outside the die {die}")
    across = max(1, int(numpy.ceil((x1 - x0) / pitch)))
    up = max(1, int(numpy.ceil((y1 - y0) / pitch)))
    columns = numpy.minimum(((xs - x0) / pitch).astype(int), across - 1)
    rows = numpy.minimum(((y1 - ys) / pitch).astype(int), up - 1)
    worst = numpy.full((up, across), -1.0)
    numpy.maximum.at(worst, (rows, columns), drops)

    # each square of the pitch as a block of pixels, about 800 across
    zoom = max(1, 800 // across)
    worst = worst.repeat(zoom, axis=0).repeat(zoom, axis=1)
    height, width = worst.shape

    scale = drops.max() or 1.0
    margin, bar, text = 12, 24, 3
    image = numpy.full((height + 2 * margin + 40, width + 3 * margin + bar + 80, 3), 255, numpy.uint8)
    field = numpy.where((worst >= 0)[..., None], ramp(worst / scale), numpy.uint8(150))
    image[margin:margin + height, margin:margin + width] = field

    # scale bar, largest drop at the top
    left = 2 * margin + width
    levels = numpy.linspace(1, 0, height)[:, None].repeat(bar, axis=1)
    image[margin:margin + height, left:left + bar] = ramp(levels)
    write_text(image, f"{1e3 * scale:.2f} mV", left + bar + 4, margin, text)
    write_text(image, "0 mV", left + bar + 4, margin + height - 5 * text, text)
    write_text(image, f"{net} STATIC DROP, WORST {1e3 * drops.max():.2f} mV ({100 * drops.max() / nominal:.2f}%)",
               margin, margin + height + 12, text)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("ir_folder", type=Path, help="sign-off's ir folder")
    parser.add_argument("--rail", action="append", required=True, metavar="NET=VOLTS",
                        help="a supply net and its voltage at the corner of the analysis; 0 for ground")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die outline")
    parser.add_argument("--pitch", type=float, default=1.0, help="side in um of the squares whose worst drop is drawn")
    parser.add_argument("-o", "--output", type=Path, required=True, help="folder of the pictures")
    arguments = parser.parse_args()

    try:
        die = die_area(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.def_file}: {error}")
        return 1
    rails = {}
    for entry in arguments.rail:
        net, _, volts = entry.partition("=")
        try:
            rails[net] = float(volts)
        except ValueError:
            print(f"FAIL --rail {entry}: no voltage")
            return 1
    supply = max(rails.values())
    if supply <= 0:
        print("FAIL --rail: no rail above ground")
        return 1

    found = {path.name[:-len(".voltage.csv")]: path for path in arguments.ir_folder.glob("*.voltage.csv")}
    failed = 0
    for net in sorted(set(found) - set(rails)):
        print(f"FAIL {found[net]}: a voltage file of no rail named with --rail")
        failed += 1
    arguments.output.mkdir(parents=True, exist_ok=True)
    for net, nominal in rails.items():
        if net not in found:
            print(f"FAIL {net}: no {net}.voltage.csv in {arguments.ir_folder}")
            failed += 1
            continue
        try:
            xs, ys, volts, names = read_voltages(found[net])
            drops = numpy.abs(volts - nominal)
            if drops.max() > 0.25 * supply:
                raise ValueError(f"drop of {1e3 * drops.max():.1f} mV, past a quarter of the supply: is {nominal} V the rail's voltage?")
            picture = arguments.output / f"ir_{net}.png"
            draw(net, supply, xs, ys, drops, die, arguments.pitch, picture)
        except (OSError, ValueError) as error:
            print(f"FAIL {found[net]}: {error}")
            failed += 1
            continue
        at = int(drops.argmax())
        print(f"{net}: {len(volts)} pins, worst drop {1e3 * drops[at]:.3f} mV ({100 * drops[at] / supply:.3f}% of "
              f"{supply:g} V) at {names[at]} ({xs[at]:.2f}, {ys[at]:.2f}), mean {1e3 * drops.mean():.3f} mV: {picture}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
