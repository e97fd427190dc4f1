"""Draw the placed cells of a DEF coloured by unit, with the macros, the pins by interface and a legend."""

import argparse
import collections
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF files")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--table", help="also write each unit's cells, area, centre and spread to this file")
args = parser.parse_args()

# units, in drawing order, with legend text and colour
UNITS = [
    ("lane0", "lane 0", "#1f77b4"),
    ("lane1", "lane 1", "#17becf"),
    ("lane2", "lane 2", "#2ca02c"),
    ("lane3", "lane 3", "#9467bd"),
    ("crossbar", "crossbar", "#d62728"),
    ("bank", "field banks", "#ff7f0e"),
    ("buffer", "trajectory buffer", "#e6b800"),
    ("layer", "layer unit", "#e377c2"),
    ("egress", "egress", "#8c564b"),
    ("ingest", "ingest", "#303030"),
    ("ring", "ring node, config sync", "#a8d800"),
    ("bist", "memory BIST", "#ff00ff"),
    ("spare", "spare cells", "#000080"),
    ("other", "clock tree, repair buffers", "#c4c4c4"),
]

PIN_GROUPS = [
    ("input", "input stream", "#0040ff", re.compile(r"in_t")),
    ("output", "output stream", "#e00000", re.compile(r"out_t")),
    ("ring", "ring", "#00a000", re.compile(r"ring_(in|out)_")),
    ("test", "test", "#ff8c00", re.compile(r"scan_|test_mode")),
    ("clock", "clock, reset", "#8000c0", re.compile(r"(ring_)?(clk|rst_n)$")),
]

NAMED_UNITS = [
    (re.compile(r"lane\[(\d)\]\."), None),
    (re.compile(r"u_crossbar\."), "crossbar"),
    (re.compile(r"bank\[\d\]\."), "bank"),
    (re.compile(r"u_buffer\."), "buffer"),
    (re.compile(r"u_layer\."), "layer"),
    (re.compile(r"u_egress\."), "egress"),
    (re.compile(r"u_ingest\."), "ingest"),
    (re.compile(r"u_(ring|sync)\."), "ring"),
    (re.compile(r"u_bist\."), "bist"),
    (re.compile(r"spare_\d+_"), "spare"),
    (re.compile(r"u_(core|ring)_reset\."), "other"),
]
OTHER_CELLS = re.compile(
    r"(clkbuf|clkload|macro_clock_buffer|rebuffer|hold|load_slew|input|output|scan_out_buffer)[_\d]")
PHYSICAL_CELLS = re.compile(r"(FILLER|DECAP|TAPCELL)")
MACRO_LABEL = re.compile(r"(bank|macro)\[(\d+)\]")

# pins left out of the vote: clock and scan, which join registers of every unit
SKIPPED_PINS = {"CLK", "SE", "SI", "clk"}
MAX_NET_PINS = 40

DEF_ORIENT = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
              "FN": (2, True), "FS": (0, True), "FW": (1, True), "FE": (3, True)}

# cell sizes
sizes = {}
macros = set()
for lef in args.lef:
    name = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                macros.add(name)
            elif name and words[:2] == ["END", name]:
                name = None


def statements(stream, end):
    text = []
    for line in stream:
        if line.startswith(end):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def unescape(name):
    return name.replace("\\", "")


# placement, pins and nets of the DEF
components = {}
pins = []
blockages = []
nets = []
with open(args.def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] == "COMPONENTS":
            for item in statements(stream, "END COMPONENTS"):
                place = next(i for i, word in enumerate(item) if word in ("PLACED", "FIXED"))
                position = (int(item[place + 2]), int(item[place + 3]))
                components[unescape(item[1])] = (item[2], *position, item[place + 5])
        elif words[0] == "PINS":
            for item in statements(stream, "END PINS"):
                if "LAYER" not in item or "SPECIAL" in item:
                    continue
                layer = item.index("LAYER")
                place = next(i for i, word in enumerate(item) if word in ("PLACED", "FIXED"))
                shape = db.Box(*(int(item[layer + i]) for i in (3, 4, 7, 8)))
                move = db.Trans(*DEF_ORIENT[item[place + 5]], int(item[place + 2]), int(item[place + 3]))
                pins.append((item[1], shape.transformed(move)))
        elif words[0] == "BLOCKAGES":
            for item in statements(stream, "END BLOCKAGES"):
                # hard placement blockages only: the notch; soft ones keep a strip of rows sparse
                if item[1] == "PLACEMENT" and "SOFT" not in item and "PARTIAL" not in item:
                    rect = item.index("RECT")
                    blockages.append(db.Box(*(int(item[rect + i]) for i in (2, 3, 6, 7))))
        elif words[0] == "NETS":
            header = False
            for line in stream:
                if line.startswith("END NETS"):
                    break
                words = line.split()
                if words[:1] == ["-"]:
                    nets.append([])
                    header = True
                    words = words[2:]
                if header:
                    for i, word in enumerate(words):
                        if word in ("+", ";"):
                            header = False
                            break
                        if word == "(" and words[i + 1] != "PIN":
                            nets[-1].append((unescape(words[i + 1]), words[i + 2]))

# units from the instance names
unit = {}
for name, (master, *_) in components.items():
    if PHYSICAL_CELLS.match(master) or name.startswith("PHY_"):
        continue
    unit[name] = None
    for pattern, label in NAMED_UNITS:
        match = pattern.match(name)
        if match:
            unit[name] = label or "lane" + match.group(1)
            break
anchors = {name for name, label in unit.items() if label}
generated = [name for name, label in unit.items() if not label]

# cells with generated names
# Registers, clock gates and macros keep their RTL path, so they carry the unit. A cell with a generated name takes
# the unit that most of the named cells on its nets belong to, clock, scan and nets of more than 40 pins left out;
# a cell with none takes the majority of its already assigned neighbours, round by round, and a cell still left
# (tie-offs, a lone buffer) takes the unit of the nearest assigned cell. Repair buffers and the clock tree are
# assigned as well, so that a unit's logic behind a buffer is found, but are drawn as other.
neighbours = collections.defaultdict(list)
for net in nets:
    if len(net) > MAX_NET_PINS:
        continue
    members = [name for name, pin in net if name in unit and pin not in SKIPPED_PINS]
    for name in members:
        neighbours[name].extend(other for other in members if other != name)

source = {}
pending = generated
step = "nets"
while pending:
    votes = {}
    for name in pending:
        count = collections.Counter(unit[other] for other in neighbours[name] if unit[other])
        if count:
            votes[name] = count.most_common(1)[0][0]
    if not votes:
        break
    for name, label in votes.items():
        unit[name] = label
        source[name] = step
    pending = [name for name in pending if name not in votes]
    step = "neighbours"

if pending:
    assigned = [name for name in unit if unit[name]]
    centres = numpy.array([components[name][1:3] for name in assigned], dtype=float)
    for name in pending:
        distance = ((centres - numpy.array(components[name][1:3], dtype=float)) ** 2).sum(axis=1)
        unit[name] = unit[assigned[int(distance.argmin())]]
        source[name] = "nearest"

for name in unit:
    if OTHER_CELLS.match(name) and name not in anchors:
        unit[name] = "other"
        source.pop(name, None)

# drawing
layout = db.Layout()
layout.dbu = 1 / scale
top = layout.create_cell(design)
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = len(layers)
    return layout.layer(layers[key], 0)


um = scale
for key, *_ in UNITS:
    layer(("unit", key))

cell_count = collections.Counter()
cell_places = collections.defaultdict(list)
macro_boxes = []
for name, (master, x, y, orient) in components.items():
    width, height = (round(size * um) for size in sizes[master])
    if orient not in ("N", "S", "FN", "FS"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if master in macros:
        macro_boxes.append((name, box))
    elif name in unit:
        top.shapes(layer(("unit", unit[name]))).insert(box)
        cell_count[unit[name]] += 1
        cell_places[unit[name]].append((box.center().x / um, box.center().y / um, width * height / um / um))

outline = db.Region(die) - db.Region(blockages)
top.shapes(layer("outline")).insert(outline)
top.shapes(layer("notch")).insert(db.Region(blockages))

font = db.TextGenerator.default_generator()


def text(key, string, x, y, height, rotate=False):
    region = font.text(string, layout.dbu, height / um / 0.7)
    if rotate:
        region.transform(db.Trans(1, False, 0, 0))
    top.shapes(layer(key)).insert(region.moved(round(x), round(y)))


for name, box in macro_boxes:
    top.shapes(layer("macro")).insert(box)
    match = MACRO_LABEL.search(name)
    label = ("bank" if match.group(1) == "bank" else "buffer") + "[" + match.group(2) + "]"
    label_height = min(box.width() * 0.28, 4.2 * um)
    text("label", label, box.center().x + label_height / 2, box.center().y - len(label) * 0.42 * label_height,
         label_height, rotate=True)

# pins as ticks out of the edge they sit on
tick_length = 4.5 * um
tick_width = 0.8 * um


def inside(point):
    return die.contains(point) and not any(box.contains(point) for box in blockages)


for name, shape in pins:
    group = next((key for key, _, _, pattern in PIN_GROUPS if pattern.match(name)), None)
    if group is None:
        sys.exit(f"pin {name} belongs to no interface")
    centre = shape.center()
    axis = (1, 0) if shape.width() >= shape.height() else (0, 1)
    for sign in (1, -1):
        probe = db.Point(centre.x + sign * axis[0] * um, centre.y + sign * axis[1] * um)
        if not inside(probe):
            break
    end = db.Point(centre.x + sign * axis[0] * tick_length, centre.y + sign * axis[1] * tick_length)
    tick = db.Box(centre, end).enlarged(round(tick_width / 2) * axis[1], round(tick_width / 2) * axis[0])
    top.shapes(layer(("pin", group))).insert(tick)

# legend in the notch, which is the neighbouring block's, or east of the die
panel = blockages[0] if blockages else db.Box(die.right, die.bottom, die.right + 140 * um, die.top)
text_height = 2.9 * um
row = 5.2 * um
left = panel.left + 8 * um
right = panel.center().x + 6 * um
y = panel.top - 8 * um - text_height


def entry(key, label, x, y, swatch):
    top.shapes(layer(key)).insert(swatch.moved(round(x), round(y)))
    text("legend", label, x + text_height * 2.2, y, text_height)


text("legend", design + " placement, cells by unit", left, y, text_height * 1.2)
y -= row * 1.5
square = db.Box(0, 0, round(text_height), round(text_height))
for index, (key, label, _) in enumerate(UNITS):
    entry(("unit", key), label, left, y - index * row, square)

text("legend", "pins", right, y, text_height)
line = db.Box(0, round(text_height * 0.3), round(text_height * 1.4), round(text_height * 0.7))
for index, (key, label, _, _) in enumerate(PIN_GROUPS):
    entry(("pin", key), label, right, y - (index + 1) * row, line)
entry("macro", "SRAM macro", right, y - (len(PIN_GROUPS) + 2) * row, square.enlarged(round(text_height * 0.2), 0))

# layer colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
style = {("unit", key): (colour, colour, 0) for key, _, colour in UNITS}
style.update({("pin", key): (colour, colour, 0) for key, _, colour, _ in PIN_GROUPS})
style.update({
    "macro": ("#dde3ea", "#44546a", 0),
    "label": ("#1b2a3a", "#1b2a3a", 0),
    "legend": ("#000000", "#000000", 0),
    "outline": (None, "#404040", 1),
    "notch": (None, "#a0a0a0", 1),
})
for key, number in layers.items():
    fill, frame, pattern = style[key]
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color = int(frame[1:], 16)
    if fill:
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = pattern
    else:
        node.dither_pattern = 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)

frame = (die + panel).enlarged(round(6 * um), round(6 * um))
area = db.DBox(frame.left / um, frame.bottom / um, frame.right / um, frame.top / um)
height = round(args.width * area.height() / area.width())
view.max_hier()
view.zoom_box(area)
view.save_image_with_options(args.out, args.width, height, 0, 3, 0, area, False)

# mark the picture as generated
with open(args.out, "rb") as stream:
    image = stream.read()
note = b"Comment\0generated by flow/placement.py from " + args.def_file.encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(args.out, "wb") as stream:
    stream.write(image[:33] + chunk + image[33:])

for key, label, _ in UNITS:
    print(f"{label:28} {cell_count[key]:7d}")

# Each unit's spread is the radius around its area-weighted centre that holds 80% of its cell area; a unit in one
# compact area of density d has a spread near sqrt(0.8 * area / (pi * d)).
if args.table:
    with open(args.table, "w") as stream:
        stream.write(f"# generated by flow/placement.py from {args.def_file}\n")
        stream.write("unit,cells,area_um2,centre_x_um,centre_y_um,spread80_um\n")
        for key, label, _ in UNITS:
            places = numpy.array(cell_places[key], dtype=float).reshape(-1, 3)
            if not len(places):
                stream.write(f"{key},0,0,,,\n")
                continue
            area = places[:, 2].sum()
            centre = (places[:, :2] * places[:, 2:]).sum(axis=0) / area
            distance = numpy.hypot(places[:, 0] - centre[0], places[:, 1] - centre[1])
            order = distance.argsort()
            held = numpy.cumsum(places[order, 2])
            spread = distance[order][int(numpy.searchsorted(held, 0.8 * area))]
            stream.write(f"{key},{len(places)},{area:.1f},{centre[0]:.1f},{centre[1]:.1f},{spread:.1f}\n")
how = collections.Counter(source.values())
print(f"{len(anchors)} named cells; logic cells with generated names assigned by",
      ", ".join(f"{step} {how[step]}" for step in ("nets", "neighbours", "nearest")))
print(f"pins {len(pins)}, macros {len(macro_boxes)}, image {args.width} x {height}")
