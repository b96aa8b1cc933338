"""Picture of a routed layout from its GDS: the upper metal, one colour a layer."""

import argparse

import pya

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# The cells' own layers and the M1 and M2 rails hide the wiring at this
# scale, so only M3 to M7 are drawn (GDS layers 30 to 70, datatype 0).
colours = {30: 0x3060ff, 40: 0xff4040, 50: 0x30c030, 60: 0xe0c000, 70: 0xc040c0}

view = pya.LayoutView()
view.load_layout(arguments.gds, True)
view.clear_layers()
for layer, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
bbox = view.active_cellview().cell.dbbox()
height = max(200, int(arguments.width * bbox.height() / bbox.width()))
view.save_image(arguments.png, arguments.width, height)
print(f"wrote {arguments.png}")
