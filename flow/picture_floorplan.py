"""Floorplan picture of the top from its DEF: tiles, SRAMs, cells by unit and pin groups."""

import argparse
import os
import re
import sys
from collections import defaultdict, deque

import pya

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"picture_floorplan: {message}")


# units, first match wins
UNITS = [
    ("group loader", r"u_group_loader\.", 0x2f6fd0),
    ("triangle loader", r"u_prism_path\.u_loader\.", 0x20b8c8),
    ("pyramid walker", r"u_prism_path\.u_walker\.", 0xd62728),
    ("frustum culler", r"u_prism_path\.u_culler\.", 0xff9020),
    ("tile bus", r"u_tile_bus\.", 0x2ca02c),
    ("mask merge", r"u_mask_merge\.", 0x9a5fd0),
    ("candidate output", r"u_cand_output\.", 0xe060c0),
    ("registers and control", r"u_(regs|control)\.", 0x8c564b),
    ("clock tree", r"clkbuf|clkload", 0x303030),
    ("repair and port buffers", r"(hold|load_slew|rebuffer|max_length|wire|input|output)\d", 0xc4c4c4),
]
NAMED_UNITS = UNITS[:8]
OTHER_COLOUR = 0xa8a040

SRAM_ROLES = {
    r"u_prism_path\.u_store_low\.u_macro": "pyramid store low",
    r"u_prism_path\.u_store_high\.u_macro": "pyramid store high",
    r"u_group_loader\.u_bounds\.u_macro": "group bounds",
    r"u_group_loader\.u_staging\.u_macro": "ray staging",
    r"u_mask_merge\.u_fifo_mask\.u_macro": "candidate masks",
    r"u_mask_merge\.u_fifo_id\.u_macro": "candidate IDs",
}
TILE_MASTER = "dsc_tile"
TILE_NAME = re.compile(r"gen_tile\\?\[(\d+)\\?\]\.u_tile$")

PIN_GROUPS = [
    ("rays", r"ray_", 0x1060c0),
    ("triangles", r"tri_", 0x008a70),
    ("candidates", r"cand_", 0xc02080),
    ("AXI4-Lite", r"s_axi_|axi_phase$", 0x6a3db0),
    ("clock", r"clk$", 0xd02020),
    ("reset", r"rst_n$", 0xa06000),
    ("scan", r"scan_", 0x707070),
]

# cell sizes and classes
sizes = {}
classes = {}
for lef in arguments.lef:
    if not os.path.isfile(lef):
        fail(f"missing LEF {lef}")
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None

# DEF statements
if not os.path.isfile(arguments.def_file):
    fail(f"missing DEF {arguments.def_file}")
design = None
units_per_micron = None
die = None
components = {}
pins = {}
nets = []
section = None
statement = []
with open(arguments.def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units_per_micron = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        if words[0] == "-":
            statement = []
        statement.extend(words)
        if words[-1] != ";":
            continue

        if section == "COMPONENTS":
            name, master = statement[1], statement[2]
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED"):
                    x, y = float(statement[index + 2]), float(statement[index + 3])
                    components[name] = (master, x, y, statement[index + 5])
        elif section == "PINS":
            name = statement[1]
            use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED") and use not in ("POWER", "GROUND"):
                    pins[name] = (float(statement[index + 2]), float(statement[index + 3]))
        elif section == "NETS":
            members = []
            index = 2
            while index < len(statement) and statement[index] not in ("+", ";"):
                if statement[index] == "(" and statement[index + 1] != "PIN":
                    members.append(statement[index + 1])
                index += 1
            nets.append(members)
        statement = []

if design is None or units_per_micron is None or die is None:
    fail("no DESIGN, UNITS or DIEAREA in the DEF")
if not components or not pins or not nets:
    fail("the DEF has no placed components, pins or nets")
missing = sorted({master for master, *_ in components.values() if master not in sizes})
if missing:
    fail(f"no LEF macro for {', '.join(missing[:5])}")

# blocks and cells
tiles = {}
srams = {}
cells = {}
for name, (master, *_) in components.items():
    kind = classes.get(master, "")
    if master == TILE_MASTER:
        found = TILE_NAME.match(name)
        if not found:
            fail(f"tile instance {name} has no index")
        tiles[name] = found.group(1)
    elif kind.startswith("BLOCK"):
        roles = [role for pattern, role in SRAM_ROLES.items() if re.fullmatch(pattern, name)]
        if not roles:
            fail(f"block {name} ({master}) has no role")
        srams[name] = roles[0]
    elif not kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
        cells[name] = None
if not tiles:
    fail("no tile instances")
for pattern, role in SRAM_ROLES.items():
    if role not in srams.values():
        fail(f"no SRAM for {role} ({pattern})")

unit_of = {}
for name in cells:
    for label, pattern, _ in UNITS:
        if re.match(pattern, name):
            unit_of[name] = label
            break
for label, pattern, _ in UNITS:
    if label not in unit_of.values():
        fail(f"unit {label} ({pattern}) matches no cell")

# logic by connection
# Synthesis flattens the top, so only registers and the instantiated clock
# gates and SRAM wrappers keep their unit's name. Other logic takes the unit
# of the nearest named cell through its nets. Nets of more than 24 pins (clock, reset and
# enable trees) pass no unit on, and buffers pass it on but keep their colour.
neighbours = defaultdict(list)
for members in nets:
    if len(members) <= 24:
        for member in members:
            neighbours[member].append(members)
named = {label for label, *_ in NAMED_UNITS}
reached = {name: label for name, label in unit_of.items() if label in named}
queue = deque(reached)
while queue:
    name = queue.popleft()
    for members in neighbours[name]:
        for member in members:
            if member in cells and member not in reached:
                reached[member] = reached[name]
                queue.append(member)
for name in cells:
    if name not in unit_of:
        unit_of[name] = reached.get(name, "other")

# drawing
layout = pya.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("floorplan")
styles = []


def layer(name, frame, fill, dither=0):
    index = layout.layer(pya.LayerInfo(len(styles) + 1, 0, name))
    styles.append((index, frame, fill, dither))
    return index


def box(x0, y0, x1, y1):
    return pya.Box(round(x0 * units_per_micron), round(y0 * units_per_micron),
                   round(x1 * units_per_micron), round(y1 * units_per_micron))


def placed_box(name):
    master, x, y, orientation = components[name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units_per_micron, y / units_per_micron, x / units_per_micron + width, y / units_per_micron + height


text_generator = pya.TextGenerator.default_generator()


def text(shapes, string, x, y, size, rotate=False, anchor="centre"):
    """Text SIZE microns high at (x, y), a line for each newline."""
    region = pya.Region()
    lines = string.split("\n")
    for row, line in enumerate(lines):
        glyphs = text_generator.text(line, layout.dbu, size / text_generator.dheight())
        width = glyphs.bbox().width()
        offset = {"left": 0, "centre": -width // 2, "right": -width}[anchor]
        pitch = round(1.25 * size * units_per_micron)
        shift = round((len(lines) - 1) / 2 * pitch - row * pitch - size * units_per_micron / 2)
        region += glyphs.moved(offset, shift)
    if rotate:
        region.transform(pya.Trans(pya.Trans.R90))
    region.move(round(x * units_per_micron), round(y * units_per_micron))
    shapes.insert(region)


def fitted_label(shapes, string, x0, y0, x1, y1, largest):
    """Largest text up to LARGEST microns that fits the box, on one or two lines, either way."""
    words = string.split()
    choices = [string] + [" ".join(words[:cut]) + "\n" + " ".join(words[cut:]) for cut in range(1, len(words))]
    best = None
    for choice in choices:
        lines = choice.split("\n")
        columns = max(len(line) for line in lines)
        for rotate in (False, True):
            along, across = (y1 - y0, x1 - x0) if rotate else (x1 - x0, y1 - y0)
            size = min(largest, 0.85 * along / (columns * 0.75), 0.8 * across / (1.25 * len(lines)))
            if best is None or size > best[0]:
                best = (size, choice, rotate)
    size, choice, rotate = best
    text(shapes, choice, (x0 + x1) / 2, (y0 + y1) / 2, size, rotate)


die_layer = layer("die", 0x000000, 0xffffff, 1)
tile_layer = layer("tiles", 0x4a5a70, 0xe4eaf2)
sram_layer = layer("srams", 0x7a5520, 0xf2dcae)
unit_layers = {"other": layer("other", OTHER_COLOUR, OTHER_COLOUR)}
for label, _, colour in reversed(UNITS):
    unit_layers[label] = layer(label, colour, colour)
ink = layer("text", 0x000000, 0x000000)

die_x0, die_y0, die_x1, die_y1 = (value / units_per_micron for value in die)
top.shapes(die_layer).insert(box(die_x0, die_y0, die_x1, die_y1))

for name, index in tiles.items():
    x0, y0, x1, y1 = placed_box(name)
    top.shapes(tile_layer).insert(box(x0, y0, x1, y1))
    text(top.shapes(ink), f"tile {index}", (x0 + x1) / 2, (y0 + y1) / 2, 9)

# spine between the tile rows
tile_boxes = [placed_box(name) for name in tiles]
rows = sorted({y0 for _, y0, _, _ in tile_boxes})
if len(rows) == 2:
    spine_low = max(y1 for _, y0, _, y1 in tile_boxes if y0 == rows[0])
    spine_high = min(y0 for _, y0, _, _ in tile_boxes if y0 == rows[1])
    array_x0 = min(x0 for x0, *_ in tile_boxes)
    array_x1 = max(x1 for _, _, x1, _ in tile_boxes)
    text(top.shapes(ink), "spine", (array_x0 + array_x1) / 2, (spine_low + spine_high) / 2,
         min(6.0, 0.7 * (spine_high - spine_low)))

for name, role in srams.items():
    x0, y0, x1, y1 = placed_box(name)
    top.shapes(sram_layer).insert(box(x0, y0, x1, y1))
    fitted_label(top.shapes(ink), role, x0, y0, x1, y1, 5)

for name in cells:
    top.shapes(unit_layers[unit_of[name]]).insert(box(*placed_box(name)))

# pin groups
sides = defaultdict(list)
for name, (x, y) in pins.items():
    groups = [group for group in PIN_GROUPS if re.match(group[1], name)]
    if not groups:
        fail(f"pin {name} is in no pin group")
    x, y = x / units_per_micron, y / units_per_micron
    distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
    side = min(distances, key=distances.get)
    along = y if side in ("west", "east") else x
    sides[side].append((groups[0], along, name))
for label, pattern, _ in PIN_GROUPS:
    if not any(group[0] == label for members in sides.values() for group, *_ in members):
        fail(f"pin group {label} ({pattern}) matches no pin")

tick_length = 3.0
lane_pitch = 3.5
text_size = 6.0
pin_layers = {label: layer(f"pins {label}", colour, colour) for label, _, colour in PIN_GROUPS}
margins = {"west": 0.0, "east": 0.0, "south": 0.0, "north": 0.0}
for side, members in sides.items():
    # Groups that share a stretch of the edge get lanes of their own.
    extents = defaultdict(list)
    for group, along, name in members:
        extents[group].append((along, name))
    lanes = []
    for group, positions in sorted(extents.items(), key=lambda item: min(item[1])):
        low, high = min(positions)[0], max(positions)[0]
        lane = 0
        while any(other_lane == lane and low <= other_high and other_low <= high
                  for other_lane, other_low, other_high in lanes):
            lane += 1
        lanes.append((lane, low, high))
        extents[group] = (lane, positions)
    lane_count = 1 + max(lane for lane, *_ in lanes)

    # ticks
    outward = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}[side]
    edge = {"west": die_x0, "east": die_x1, "south": die_y0, "north": die_y1}[side]
    vertical = side in ("west", "east")
    for group, (lane, positions) in extents.items():
        shapes = top.shapes(pin_layers[group[0]])
        near = 0.5 + lane * lane_pitch
        far = near + tick_length
        for along, _ in positions:
            sign = outward[0] if vertical else outward[1]
            across0, across1 = sorted((edge + sign * near, edge + sign * far))
            if vertical:
                shapes.insert(box(across0, along - 0.25, across1, along + 0.25))
            else:
                shapes.insert(box(along - 0.25, across0, along + 0.25, across1))

    # Labels go outside the lanes, at the median pin of each group, and a
    # label that would overlap one before it moves one row further out.
    placed = []
    base = 0.5 + lane_count * lane_pitch + 1.0
    low_end, high_end = (die_y0, die_y1) if vertical else (die_x0, die_x1)
    for group, (lane, positions) in sorted(extents.items(), key=lambda item: -len(item[1][1])):
        label = group[0]
        half = len(label) * 0.75 * text_size / 2 + 1.5
        median = sorted(along for along, _ in positions)[len(positions) // 2]
        centre = min(max(median, low_end + half), high_end - half)
        row = 0
        while any(other_row == row and centre - half < other_high and other_low < centre + half
                  for other_row, other_low, other_high in placed):
            row += 1
        placed.append((row, centre - half, centre + half))
        across = base + row * 1.4 * text_size + text_size / 2
        sign = outward[0] if vertical else outward[1]
        if vertical:
            text(top.shapes(pin_layers[group[0]]), label, edge + sign * across, centre, text_size, rotate=True)
        else:
            text(top.shapes(pin_layers[group[0]]), label, centre, edge + sign * across, text_size)
        margins[side] = max(margins[side], across + text_size)

# legend
entries = [(label, unit_layers[label]) for label, *_ in UNITS]
if "other" in unit_of.values():
    entries.append(("other cells", unit_layers["other"]))
columns = 4
column_width = (die_x1 - die_x0) / columns
legend_size = 5.5
row_pitch = 2.0 * legend_size
legend_top = die_y0 - margins["south"] - 6.0
for position, (label, index) in enumerate(entries):
    row, column = divmod(position, columns)
    x = die_x0 + column * column_width
    y = legend_top - row * row_pitch - legend_size
    top.shapes(index).insert(box(x, y - legend_size / 2, x + legend_size * 1.4, y + legend_size / 2))
    text(top.shapes(ink), label, x + legend_size * 2.2, y, legend_size, anchor="left")

# die size
row = len(entries) // columns
caption = f"{design} {die_x1 - die_x0:.1f} x {die_y1 - die_y0:.1f} um"
text(top.shapes(ink), caption, die_x1, legend_top - row * row_pitch - legend_size, legend_size, anchor="right")
legend_bottom = legend_top - (row + 1) * row_pitch

# picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, frame, fill, dither in styles:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

target = pya.DBox(die_x0 - margins["west"] - 3, legend_bottom - 3,
                  die_x1 + margins["east"] + 3, die_y1 + margins["north"] + 3)
height = round(arguments.width * target.height() / target.width())
view.save_image_with_options(arguments.png, arguments.width, height, 0, 3, 0, target, False)

counts = defaultdict(int)
for label in unit_of.values():
    counts[label] += 1
for label, count in sorted(counts.items(), key=lambda item: -item[1]):
    print(f"{label:26s} {count:7d}")
print(f"wrote {arguments.png}")
