# overview of the routed engine from its DEF, with the lane drawn from its own DEF into each copy:
# klayout -zz -r scripts/overview_picture.py -rd def=TOP.def -rd block_def=LANE.def \
#   -rd lef=LANE.lef -rd picture=X.png
# fill, decap and tap cells are left out of the density; clock leaf nets are left out too,
# because they hide the cells below them
import glob
import os
import re

import pya

BIN = 5.4
DENSITY_STEPS = [0.10, 0.25, 0.40, 0.55, 0.70]
DENSITY_COLOURS = [0xf2f2f2, 0xdcdcdc, 0xbdbdbd, 0x969696, 0x737373, 0x525252]
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAP)")
TRUNK = re.compile(r"^(clk|clock_root|clock_trunk_\w+|clock_h_\w+)$")
BRANCH = re.compile(r"^(clock_\w+|clknet_(?!leaf)\w+)$")
STRAP_LAYERS = ("M8", "M9")

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")
block_lefs = lef.split()


def read_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "CLASS" and name and words[1] == "BLOCK":
                    blocks.add(name)
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


def outline(x, y, orient, size):
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


def read_def(path, straps=False):
    """Die, placed instances, clock wires and, if asked, the M8 and M9 straps of a DEF, in um."""
    design = {"die": None, "units": 1000.0, "instances": [], "clock": [], "trunk": [], "straps": []}
    section = None
    net = None
    net_lines = []

    def finish_net():
        if net is None:
            return
        kind = "trunk" if TRUNK.match(net) else "clock"
        design[kind].extend(segments(" ".join(net_lines), design["units"]))

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / design["units"] for value in re.findall(r"-?\d+", line)]
                design["die"] = pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                net = None
                net_lines = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS":
                    finish_net()
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    design["instances"].append((words[1], words[2],
                                                int(match.group(1)) / design["units"],
                                                int(match.group(2)) / design["units"],
                                                match.group(3)))
            elif section == "NETS":
                if words[0] == "-":
                    finish_net()
                    net = words[1] if TRUNK.match(words[1]) or BRANCH.match(words[1]) else None
                    net_lines = [line]
                elif net is not None:
                    net_lines.append(line)
            elif section == "SPECIALNETS" and straps:
                match = re.search(r"(M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if match and match.group(1) in STRAP_LAYERS:
                    width = int(match.group(2)) / design["units"]
                    x0, y0, x1, y1 = (int(match.group(index)) / design["units"] for index in range(3, 7))
                    design["straps"].append(pya.DBox(min(x0, x1) - width / 2 if x0 == x1 else min(x0, x1),
                                                     min(y0, y1) - width / 2 if y0 == y1 else min(y0, y1),
                                                     max(x0, x1) + width / 2 if x0 == x1 else max(x0, x1),
                                                     max(y0, y1) + width / 2 if y0 == y1 else max(y0, y1)))
    return design


def segments(text, units):
    """Straight wire segments of a routed net."""
    found = []
    for part in re.split(r"\bNEW\b|\+ ROUTED", text):
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
        if len(points) < 2 or "RECT" in part:
            continue
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            found.append((last[0] / units, last[1] / units, point[0] / units, point[1] / units))
            last = point
    return found


sizes, macro_masters = read_sizes(glob.glob(f"{platform}/lef/*.lef"))
block_sizes, block_masters = read_sizes(block_lefs)
sizes.update(block_sizes)
top = read_def(globals()["def"], straps=True)
block = read_def(block_def) if "block_def" in globals() else None

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("overview")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def add_box(name, box):
    cell.shapes(layer(name)).insert(box)


def add_wire(name, segment, width):
    x0, y0, x1, y1 = segment
    path = pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], width, width / 2, width / 2)
    cell.shapes(layer(name)).insert(path)


def add_text(name, text, x, y, height, centre=True, vertical=False):
    generator = pya.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, height)
    box = region.bbox()
    anchor = box.center() if centre else box.p1
    region.transform(pya.Trans(pya.Vector(-anchor.x, -anchor.y)))
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    region.transform(pya.Trans(pya.Vector(int(round(x / layout.dbu)), int(round(y / layout.dbu)))))
    cell.shapes(layer(name)).insert(region)
    return region.bbox().width() * layout.dbu


# cells of the level and of each placed block, binned into density
die = top["die"]
columns = int(die.width() // BIN) + 1
rows = int(die.height() // BIN) + 1
area = [[0.0] * columns for _ in range(rows)]
macros = []
blocks = []


def bin_cells(instances, dx, dy):
    for name, master, x, y, orient in instances:
        size = sizes.get(master)
        if size is None:
            raise SystemExit(f"no LEF size for {master} ({name})")
        box = outline(x + dx, y + dy, orient, size)
        if master in block_masters:
            blocks.append((name, box))
            if block is not None:
                bin_cells(block["instances"], box.left, box.bottom)
            continue
        if master in macro_masters:
            macros.append((name, master, box))
            continue
        if LEFT_OUT.match(master) or LEFT_OUT.match(name):
            continue
        column = min(int((box.center().x - die.left) // BIN), columns - 1)
        row = min(int((box.center().y - die.bottom) // BIN), rows - 1)
        area[row][column] += box.area()


bin_cells(top["instances"], 0, 0)

for strap in top["straps"]:
    add_box("straps", strap)

shading = [pya.Region() for _ in DENSITY_COLOURS]
for row in range(rows):
    for column in range(columns):
        density = area[row][column] / (BIN * BIN)
        step = sum(density >= limit for limit in DENSITY_STEPS)
        if step == 0 and density == 0:
            continue
        x = die.left + column * BIN
        y = die.bottom + row * BIN
        shading[step].insert(pya.DBox(x, y, min(x + BIN, die.right), min(y + BIN, die.top)).to_itype(layout.dbu))
for step, region in enumerate(shading):
    cell.shapes(layer(f"density{step}")).insert(region.merged())

for name, master, box in macros:
    add_box("macros", box)

if block is not None:
    for name, box in blocks:
        for segment in block["clock"] + block["trunk"]:
            x0, y0, x1, y1 = segment
            add_wire("block_clock", (x0 + box.left, y0 + box.bottom, x1 + box.left, y1 + box.bottom), 0.5)

for segment in top["clock"]:
    add_wire("clock", segment, 0.9)
for segment in top["trunk"]:
    add_wire("trunk", segment, 2.4)

add_box("die", die)
for name, box in blocks:
    add_box("blocks", box)

# labels
LANE_PLACES = {"u_lane0": "SW", "u_lane1": "SE", "u_lane2": "NW", "u_lane3": "NE"}
for name, box in blocks:
    label = f"{name} ({LANE_PLACES[name]})" if name in LANE_PLACES else name
    add_text("labels", label, box.center().x, box.center().y + 8, 9.0)
for name, master, box in macros:
    short = master.replace("fakeram7_", "").replace("fakeram_", "").replace("fakeregfile_", "rf ")
    if box.width() > box.height():
        add_text("macro_labels", short, box.center().x, box.center().y, 4.5)
    else:
        add_text("macro_labels", short, box.center().x, box.center().y, 4.5, vertical=True)

core_left = min(box.left for _name, box in blocks)
core_right = max(box.right for _name, box in blocks)
core_top = max(box.top for _name, box in blocks)
add_text("labels", "west strip: header dispatch", (die.left + core_left) / 2, (die.center().y + core_top) / 2, 6.5,
         vertical=True)
add_text("labels", "north strip: host dispatch, claims unit, APB, spine registers", die.left + 4, die.top - 14, 6.0,
         centre=False)
# the east strip's label goes between its lower pair of memories
lower_pair = [box for _name, _master, box in macros if box.left > core_right and box.top < die.center().y]
east_y = sum(box.center().y for box in lower_pair) / len(lower_pair)
for line, text in enumerate(["east strip:", "descriptors,", "completion unit"]):
    add_text("labels", text, (core_right + die.right) / 2, east_y + 9 - 9 * line, 6.5)

# legend below the die
legend_y = die.bottom - 16
entries = [("density1", "cell area 10-25%"), ("density3", "40-55%"), ("density5", "over 70%"),
           ("macros", "SRAM macros"), ("trunk", "clock trunk and H"), ("clock", "top clock tree"),
           ("block_clock", "lane clock tree"), ("straps", "M8, M9 supply")]
x = die.left
for name, text in entries:
    add_box(name, pya.DBox(x, legend_y - 3.5, x + 9, legend_y + 3.5))
    x += 12 + add_text("labels", text, x + 12, legend_y - 3.2, 6.0, centre=False) + 12

STYLES = [
    ("labels", 0x000000, 0x000000, 0, 1),
    ("macro_labels", 0x1f3b66, 0x1f3b66, 0, 1),
    ("trunk", 0xd62728, 0xd62728, 0, 1),
    ("clock", 0xf28e2b, 0xf28e2b, 0, 1),
    ("blocks", 0x000000, 0xffffff, 1, 2),
    ("die", 0x404040, 0xffffff, 1, 1),
    ("block_clock", 0xf7c59f, 0xf7c59f, 0, 1),
    ("macros", 0x2f5597, 0xaec7e8, 0, 1),
] + [(f"density{step}", colour, colour, 0, 0) for step, colour in reversed(list(enumerate(DENSITY_COLOURS)))] + [
    ("straps", 0xe8e2f2, 0xe8e2f2, 0, 0),
]

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for name, frame, fill, hollow, width in reversed(STYLES):
    if name not in layers:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = 1 if hollow else 0
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(die.left - 6, legend_y - 10, die.right + 6, die.top + 6))
view.save_image(picture, 1000, int(1000 * (die.height() + 32) / (die.width() + 12)))
