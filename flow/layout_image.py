import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

# UNITS AND COLOURS
# Longer prefixes first, so the lanes are not taken for their modulation bank.
units = [
    ("u_axis_in", "axis_in", 0x8c5a2b),
    ("u_ana_lattice", "ana_lattice", 0x1f5fd0),
    ("u_ana_mod.u_lanes", "ana_mod lanes", 0x00b0c8),
    ("u_ana_mod", "ana_mod", 0x86b8f0),
    ("u_eq", "eq", 0x8a3fc0),
    ("u_regroup", "regroup", 0xe060c0),
    ("u_syn_mod.u_lanes", "syn_mod lanes", 0xd42020),
    ("u_syn_mod", "syn_mod", 0xff9a30),
    ("u_syn_lattice", "syn_lattice", 0xc8b400),
    ("u_axis_out", "axis_out", 0x603010),
    ("u_latcoef", "latcoef", 0x2ca02c),
    ("u_cfg", "cfg", 0x90e070),
    ("u_tap", "tap", 0x004040),
    ("u_mbist", "mbist", 0xf0d8a0),
    ("u_clkrst", "clkrst", 0x000000),
]
grey = 0xc4c4c4
clock_grey = 0x808080
spare_colour = 0xe6ff00
strap_colour = 0xececf4
macro_fill = 0xf4f4f4
ink = 0x202020

register_type = re.compile(r"sg13g2_(s?df|dl[hl])")
skipped_type = re.compile(r"sg13g2_(fill|decap|antenna)")
data_pins = {"D", "Q", "Q_N"}
fanout_limit = 48  # only clocks before CTS are larger


def unit_of(name):
    for number, (prefix, _, _) in enumerate(units):
        if name.startswith(prefix + "."):
            return number
    return None


# MACRO SIZES AND OUTPUTS FROM LEF
sizes = {}
outputs = defaultdict(set)
for lef in lef_files:
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro:
                outputs[macro].add(pin)

# DEF
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
dbu_per_micron = 1000
die = None
cells = {}
macros = {}
straps = []
nets = []
clock_nets = set()

with open(def_file) as stream:
    section = None
    statement = ""
    for line in stream:
        if section is None:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu_per_micron = int(words[3])
            elif words[0] == "DIEAREA":
                coordinates = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = coordinates[0::2], coordinates[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue

        if line.startswith("END "):
            section = None
            continue

        # components, one statement may span lines
        if section == "COMPONENTS":
            statement += line
            if ";" not in line:
                continue
            found = placed.match(statement)
            statement = ""
            if not found:
                continue
            name, cell_type, x, y, orientation = found.groups()
            if skipped_type.match(cell_type):
                continue
            if cell_type not in sizes:
                sys.exit(f"layout_image: no LEF size for {cell_type} ({name})")
            width, height = sizes[cell_type]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x), int(y)
            box = (x, y, x + round(width * dbu_per_micron), y + round(height * dbu_per_micron))
            if cell_type.startswith("sg13g2_"):
                cells[name] = (cell_type, box)
            else:
                macros[name] = (cell_type, box)

        # power stripes only, the followpins and vias would cover the rows
        elif section == "SPECIALNETS":
            if "SHAPE STRIPE" not in line:
                continue
            words = line.split()
            width = words[2] if words[0] == "NEW" else words[3]
            width = int(width) if width.isdigit() else 0
            points = point.findall(line)
            if width == 0 or len(points) != 2:
                continue
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            half = width // 2
            straps.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

        # nets, connections only
        elif section == "NETS":
            text = line.lstrip()
            if text.startswith("-"):
                nets.append(connection.findall(text.split("+")[0]))
                collecting = "+" not in text and ";" not in text
            elif text.startswith("(") and collecting:
                nets[-1].extend(connection.findall(text.split("+")[0]))
                collecting = "+" not in text and ";" not in text
            elif not text.startswith("+"):
                continue
            else:
                collecting = False
            if "USE CLOCK" in text:
                clock_nets.add(len(nets) - 1)

if die is None or not cells or not nets:
    sys.exit(f"layout_image: no die area, components or nets in {def_file}")

# CELL ROLES
# Registers and macros take the unit of their instance name, the clock tree stays grey.
seed = {}
for name, (cell_type, _) in cells.items():
    if register_type.match(cell_type):
        seed[name] = unit_of(name)
for name in macros:
    seed[name] = unit_of(name)

clock_cells = set()
for index in clock_nets:
    for instance, pin in nets[index]:
        if instance in cells and instance not in seed:
            clock_cells.add(instance)
for name, (cell_type, _) in cells.items():
    if "lgcp" in cell_type or name.startswith(("clkbuf", "clkload", "clkleaf")):
        clock_cells.add(name)

# RESET AND SCAN FAN-OUT
# Buffer trees that reach only the reset and scan pins of registers are left grey, otherwise the
# reset tree would take the colour of the reset synchronizer.
def type_of(instance):
    return cells[instance][0] if instance in cells else macros[instance][0] if instance in macros else None


fanout_cells = set()
fanout_nets = set()
driven = defaultdict(list)
for index, pins in enumerate(nets):
    for instance, pin in pins:
        if pin in outputs[type_of(instance)]:
            driven[instance].append(index)
buffers = [name for name, (cell_type, _) in cells.items() if re.match(r"sg13g2_(buf|inv|tie)", cell_type)]
changed = True
while changed:
    changed = False
    for index, pins in enumerate(nets):
        if index in fanout_nets or index in clock_nets:
            continue
        sinks = [(instance, pin) for instance, pin in pins if pin not in outputs[type_of(instance)]]
        if sinks and all(instance in fanout_cells or (instance in seed and instance in cells and pin not in data_pins)
                         for instance, pin in sinks):
            fanout_nets.add(index)
            changed = True
    for name in buffers:
        if name not in fanout_cells and driven[name] and all(index in fanout_nets for index in driven[name]):
            fanout_cells.add(name)
            changed = True

# NEIGHBOURS THROUGH SIGNAL NETS
# A register only counts through its data pins, so the scan chain does not pull cells into a unit.
neighbours = defaultdict(list)
for index, pins in enumerate(nets):
    if index in clock_nets or index in fanout_nets or len(pins) > fanout_limit:
        continue
    members = []
    for instance, pin in pins:
        if instance == "PIN" or instance in clock_cells or instance in fanout_cells:
            continue
        if instance in seed and instance in cells and pin not in data_pins:
            continue
        if instance in cells or instance in seed:
            members.append(instance)
    for member in members:
        for other in members:
            if other != member:
                neighbours[member].append(other)

# UNIT OF EACH COMBINATIONAL CELL
# Breadth first from the registers: a cell takes the majority unit of the already assigned cells
# around it, so every cell goes with its nearest registers.
unit = {name: number for name, number in seed.items() if number is not None}
frontier = list(unit)
while frontier:
    candidates = set()
    for name in frontier:
        for other in neighbours[name]:
            if other not in unit and other not in seed and other in cells:
                candidates.add(other)
    assigned = {}
    for name in candidates:
        votes = Counter(unit[other] for other in neighbours[name] if other in unit)
        assigned[name] = votes.most_common(1)[0][0]
    unit.update(assigned)
    frontier = list(assigned)

# LAYOUT
layout = db.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("picture")
styles = []


def new_layer(colour, frame=None, width=1, dither=0):
    number = len(styles) + 1
    styles.append((number, colour, colour if frame is None else frame, width, dither))
    return top.shapes(layout.layer(number, 0))


macro_layer = new_layer(macro_fill, ink, 2)
strap_layer = new_layer(strap_colour)
grey_layer = new_layer(grey)
clock_layer = new_layer(clock_grey)
spare_layer = new_layer(spare_colour, ink, 1)
unit_layers = [new_layer(colour) for _, _, colour in units]
outline_layer = new_layer(ink, ink, 2, 1)
text_layer = new_layer(ink)

die_box = db.Box(*die)
outline_layer.insert(die_box)
for box in straps:
    strap_layer.insert(db.Box(*box))
for name, (cell_type, box) in cells.items():
    if name.startswith("spare_"):
        spare_layer.insert(db.Box(*box))
    elif name in clock_cells:
        clock_layer.insert(db.Box(*box))
    elif name in unit and name not in fanout_cells:
        unit_layers[unit[name]].insert(db.Box(*box))
    else:
        grey_layer.insert(db.Box(*box))

# text as polygons, so it scales with the picture
font = db.TextGenerator.default_generator()
letter_height = font.text("X", layout.dbu).bbox().height()

# macros, labelled with the name of their wrapper
for name, (_, box) in macros.items():
    box = db.Box(*box)
    macro_layer.insert(box)
    label = [part for part in name.split(".") if part.startswith("u_") and part != "u_macro"][-1][2:]
    vertical = box.height() > box.width()
    long_side, short_side = sorted((box.width(), box.height()), reverse=True)
    plain = font.text(label, layout.dbu).bbox()
    region = font.text(label, layout.dbu, min(0.4 * short_side / plain.height(), 0.85 * long_side / plain.width()))
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    text_layer.insert(region.moved(box.center() - region.bbox().center()))

# legend to the right of the die
entries = [(label, layer) for (_, label, _), layer in zip(units, unit_layers)]
entries += [("no unit", grey_layer), ("clock tree", clock_layer), ("spare cells", spare_layer), ("macro", macro_layer)]
size = die_box.height() // 48
left = die_box.right + 2 * size
legend_right = left
y = die_box.top - 2 * size
for label, layer in entries:
    layer.insert(db.Box(left, y - size // 5, left + 3 * size // 2, y + 6 * size // 5))
    region = font.text(label, layout.dbu, size / letter_height).moved(left + 2 * size, y)
    text_layer.insert(region)
    legend_right = max(legend_right, region.bbox().right)
    y -= 2 * size

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, colour, frame, width, dither in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = colour
    props.frame_color = frame
    props.width = width
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()

margin = die_box.height() / 60
frame = db.DBox(die_box.left - margin, die_box.bottom - margin, legend_right + margin, die_box.top + margin) * layout.dbu
image_width = 1600
image_height = min(1000, round(image_width * frame.height() / frame.width()))
view.save_image_with_options(png_file, image_width, image_height, 0, 1, 0, frame, False)
