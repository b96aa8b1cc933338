"""Picture of a placed or globally routed DEF: cell outlines, regions,
chosen instances and congestion."""

import argparse
import re

import pya

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--highlight", action="append", default=[],
                    help="regular expression of instance names, drawn in red")
parser.add_argument("--congestion", help="congestion report of the global router")
parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                    help="part of the die to draw, in microns")
arguments = parser.parse_args()

# layout
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = arguments.lef
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = True
config.region_layer = "REGIONS"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.instance_property_name = "name"
for switch in ("produce_routing", "produce_special_routing", "produce_via_geometry",
               "produce_pins", "produce_lef_pins", "produce_obstructions",
               "produce_blockages", "produce_labels", "produce_lef_labels"):
    setattr(config, switch, False)

view = pya.LayoutView()
view.load_layout(arguments.def_file, options, True)
cellview = view.cellview(0)
layout = cellview.layout()
top = cellview.cell

# highlighted instances
highlight = layout.layer(pya.LayerInfo("HIGHLIGHT"))
patterns = [re.compile(pattern) for pattern in arguments.highlight]
count = 0
if patterns:
    for instance in top.each_inst():
        name = instance.property("name")
        if name is not None and any(pattern.match(str(name)) for pattern in patterns):
            top.shapes(highlight).insert(instance.bbox())
            count += 1
    print(f"highlighted instances: {count}")

# congestion
congestion = layout.layer(pya.LayerInfo("CONGESTION"))
edges = 0
if arguments.congestion:
    box = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(arguments.congestion) as report:
        for line in report:
            found = box.search(line)
            if found:
                x0, y0, x1, y1 = (float(value) for value in found.groups())
                top.shapes(congestion).insert(pya.DBox(x0, y0, x1, y1))
                edges += 1
    print(f"congested gcells: {edges}")

# styles
view.add_missing_layers()
styles = {
    "OUTLINE": (0x5f6f8f, 0x000000, 1),
    "PLACEMENT_BLK": (0x707070, 0x202020, 9),
    "REGIONS": (0x00c0ff, 0x003050, 1),
    "HIGHLIGHT": (0xff3030, 0xff3030, 0),
    "CONGESTION": (0xffd000, 0xffd000, 0),
}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = layout.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
    if name in styles:
        frame, fill, pattern = styles[name]
        properties.visible = True
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
    else:
        properties.visible = False
    iterator.next()

view.set_config("background-color", "#ffffff")
view.max_hier()
bbox = top.dbbox()
if arguments.window:
    bbox = pya.DBox(*arguments.window)
    view.zoom_box(bbox)
else:
    view.zoom_fit()
height = max(200, int(arguments.width * bbox.height() / bbox.width()))
view.save_image(arguments.png, arguments.width, height)
print(f"wrote {arguments.png}")
