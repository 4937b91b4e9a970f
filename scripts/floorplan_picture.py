import math

import pya

# UNITS
# dump name, colour, key text
UNITS = [
    ("intake", 0x1f3c9c, "intake"),
    ("syndrome_a", 0x3f8fe0, "syndrome A"),
    ("syndrome_b", 0x86c6f0, "syndrome B"),
    ("solver", 0xd23c3c, "solver"),
    ("chien", 0xf09a28, "Chien"),
    ("outcome", 0xb84aa8, "outcome"),
    ("count", 0x2f9e50, "counts"),
    ("stats", 0xa6cf3a, "histogram, intervals, event counters"),
    ("capture", 0x25b3b0, "capture"),
    ("axi", 0xe3c820, "AXI port and registers"),
    ("clock", 0x202020, "clock tree"),
    ("other", 0xb0b0b0, "other"),
]
COLOURS = {unit: colour for unit, colour, _ in UNITS}

# symbol indices of each count memory
INDEX_RANGES = {"u_low": "0-255", "u_high": "256-511", "u_top": "512-543"}

TEXT_SIZE = 3.2
MACRO_TEXT_SIZE = 2.7
CHARACTER_WIDTH = 0.8


def role(name):
    parts = name.split(".")
    if parts[0].startswith("u_counts_"):
        return ["counts " + parts[0][-1].upper(), INDEX_RANGES[parts[1]]]
    if parts[0] == "u_capture":
        return ["capture " + parts[1][-1].upper()]
    return [parts[0].removeprefix("u_")]


# DUMP
# The dump, image and width are given with klayout -rd.
die = core = clock = None
macros = []
cells = []
spares = []
pins = []
for line in open(dump):
    kind, *fields = line.split()
    if kind == "die":
        die = pya.DBox(*map(float, fields))
    elif kind == "core":
        core = pya.DBox(*map(float, fields))
    elif kind == "macro":
        macros.append((fields[0], pya.DBox(*map(float, fields[1:]))))
    elif kind == "cell" and fields[0] != "tap":
        cells.append((fields[0], pya.DBox(*map(float, fields[1:]))))
    elif kind == "pin":
        pins.append((fields[0], fields[1], pya.DBox(*map(float, fields[2:]))))
    elif kind == "clock":
        clock = pya.DBox(*map(float, fields)).center()
    elif kind == "spare":
        spares.append(pya.DBox(*map(float, fields[1:])))

# LAYERS
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")  # stroke font, scaled and rotated with the text
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")

# Text is drawn in the view's text colour. The label layer is white, so that the dot that marks each text
# origin in the layer colour is not seen.
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
shapes = {}


def add_layer(name, fill, frame, width=1, hollow=False):
    number = len(shapes) + 1
    shapes[name] = top.shapes(layout.layer(number, 0))
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.width = width
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)


# later layers on top
add_layer("core", 0, 0xc8c8c8, hollow=True)
for unit, colour, _ in UNITS:
    add_layer(unit, colour, colour)
add_layer("macro", 0xf2f2f2, 0x404040, width=2)
add_layer("die", 0, 0x000000, width=2, hollow=True)
add_layer("spare", 0, 0xe0006c, width=3, hollow=True)
add_layer("marks", 0x505050, 0x505050)
add_layer("labels", 0xffffff, 0xffffff, width=2)


def label(text, x, y, rotated=False, size=TEXT_SIZE, align="center"):
    horizontal = {"left": pya.HAlign.HAlignLeft, "center": pya.HAlign.HAlignCenter,
                  "right": pya.HAlign.HAlignRight}[align]
    rotation = pya.DTrans.R90 if rotated else pya.DTrans.R0
    shape = pya.DText(text, pya.DTrans(rotation, pya.DVector(x, y)), size, -1)
    shape.halign = horizontal
    shape.valign = pya.VAlign.VAlignCenter
    shapes["labels"].insert(shape)


def arrow(x, y, direction, length=6.0):
    dx, dy = {"east": (1, 0), "west": (-1, 0), "north": (0, 1), "south": (0, -1)}[direction]
    head = 2.2
    shaft = 0.5
    tip = pya.DPoint(x + dx * length / 2, y + dy * length / 2)
    base = pya.DPoint(x - dx * length / 2, y - dy * length / 2)
    neck = pya.DPoint(tip.x - dx * head, tip.y - dy * head)
    points = [
        base + pya.DVector(-dy * shaft, dx * shaft),
        neck + pya.DVector(-dy * shaft, dx * shaft),
        neck + pya.DVector(-dy * head, dx * head),
        tip,
        neck + pya.DVector(dy * head, -dx * head),
        neck + pya.DVector(dy * shaft, -dx * shaft),
        base + pya.DVector(dy * shaft, -dx * shaft),
    ]
    shapes["marks"].insert(pya.DPolygon(points))


# CELLS AND MACROS
shapes["die"].insert(die)
shapes["core"].insert(core)

# Before clock tree synthesis the clock cells are only the divider and its gate, so each clock cell is
# drawn at least 1.5 um wide to be seen.
for unit, box in cells:
    if unit == "clock":
        box = box.enlarged(max(0, 1.5 - box.width()) / 2, max(0, 1.5 - box.height()) / 2)
    shapes[unit if unit in COLOURS else "other"].insert(box)

for name, box in macros:
    shapes["macro"].insert(box)
    lines = role(name)
    rotated = box.height() > box.width()
    length = max(box.height(), box.width()) - 3.0
    size = min(MACRO_TEXT_SIZE, length / (CHARACTER_WIDTH * max(len(text) for text in lines)))
    spacing = size * 1.4
    for index, text in enumerate(lines):
        offset = (index - (len(lines) - 1) / 2) * spacing
        if rotated:
            label(text, box.center().x + offset, box.center().y, rotated=True, size=size)
        else:
            label(text, box.center().x, box.center().y - offset, size=size)

# SPARE GROUPS
# A group is a few microns wide, so it is drawn as a frame 1.5 um outside its cells.
for box in spares:
    shapes["spare"].insert(box.enlarged(1.5, 1.5))

# PIN EDGES
# Pins are drawn as ticks outside the die, coloured by interface.
interfaces = [
    ("rec_", "intake", "records in", "west", "east"),
    ("out_", "outcome", "outcomes out", "east", "east"),
    ("s_axi_", "axi", "AXI4-Lite", "north", None),
    ("scan_", "marks", "scan", "south", None),
]
tick = 2.0
for prefix, layer, text, side, flow in interfaces:
    positions = []
    for name, pin_side, box in pins:
        if not name.startswith(prefix):
            continue
        center = box.center()
        if pin_side == "west":
            shapes[layer].insert(pya.DBox(die.left - tick, center.y - 0.3, die.left, center.y + 0.3))
            positions.append(center.y)
        elif pin_side == "east":
            shapes[layer].insert(pya.DBox(die.right, center.y - 0.3, die.right + tick, center.y + 0.3))
            positions.append(center.y)
        elif pin_side == "north":
            shapes[layer].insert(pya.DBox(center.x - 0.3, die.top, center.x + 0.3, die.top + tick))
            positions.append(center.x)
        else:
            shapes[layer].insert(pya.DBox(center.x - 0.3, die.bottom - tick, center.x + 0.3, die.bottom))
            positions.append(center.x)
    middle = (min(positions) + max(positions)) / 2
    if side == "west":
        label(text, die.left - tick - 3.0, middle, rotated=True)
        arrow(die.left - tick - 9.0, middle, flow)
    elif side == "east":
        label(text, die.right + tick + 3.0, middle, rotated=True)
        arrow(die.right + tick + 9.0, middle, flow)
    elif side == "north":
        label(text, middle, die.top + tick + 3.0)
    else:
        label(text, middle, die.bottom - tick - 3.0)

# CLOCK ENTRY
for name, pin_side, box in pins:
    if name in ("clk", "rst_n", "aclk_sync"):
        center = box.center()
        shapes["clock"].insert(pya.DBox(center.x - 0.3, die.top, center.x + 0.3, die.top + tick))
arrow(clock.x, die.top + tick + 4.0, "south")
label("clk", clock.x - 3.0, die.top + tick + 4.0, align="right")

# KEY
# Entries flow left to right below the die on a grid of six columns, a long entry taking several.
left = die.left - 14.0
right = die.right + 14.0
columns = 6
column_width = (right - left) / columns
swatch = 3.2
column = 0
y = die.bottom - 14.0
entries = [(unit, text) for unit, _, text in UNITS] + [("macro", "memory"), ("spare", "spare group")]
for unit, text in entries:
    span = math.ceil((swatch + 4.0 + len(text) * CHARACTER_WIDTH * TEXT_SIZE) / column_width)
    if column + span > columns:
        column = 0
        y -= 6.0
    x = left + column * column_width
    shapes[unit].insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    label(text, x + swatch + 1.5, y, align="left")
    column += span

# IMAGE
title = f"fse, die {die.width():.1f} x {die.height():.1f} um"
label(title, left, die.top + tick + 4.0, align="left")
frame = pya.DBox(left - 2.0, y - 6.0, right + 2.0, die.top + tick + 9.0)
pixels_wide = int(width)
pixels_high = round(pixels_wide * frame.height() / frame.width())
view.max_hier()
view.save_image_with_options(image, pixels_wide, pixels_high, 0, 2, 0, frame, False)
print(f"floorplan picture: wrote {image}")
