# klayout -zz -r flow/image.py -rd def_file=DEF -rd png=PNG [-rd routed=1]
import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

routed = globals().get("routed", "0") == "1"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + \
    [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] + \
    [platform + "/lef/fakeram_256x128.lef", platform + "/lef/fakeram7_256x32.lef"]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE : 235/0"
config.produce_labels = False
config.produce_obstructions = True
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE : 236/0"
config.layer_map = db.LayerMap.from_string("\n".join([
    "OUTLINE : 235/0",
    "BLOCKAGE : 236/0",
    "M4.OBS : 41/0",
    "M4.PIN : 40/251",
    "M9.PIN : 91/251",
    "M5.PIN : 50/251",
    "M6.PIN : 60/251",
    "M9 : 90/0",
] + (["M%d : %d/0" % (level, level * 10) for level in range(2, 9)] if routed else [])))

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.clear_layers()

# layer, datatype, colour, dither pattern (0 solid, 1 hollow, 2 and up hatched)
styles = [
    (40, 251, 0xff3030, 0),
    (50, 251, 0xff3030, 0),
    (60, 251, 0xff3030, 0),
    (41, 0, 0x5070c0, 0),
    (90, 0, 0x00b0b0, 3),
    (236, 0, 0xe0a000, 9),
    (235, 0, 0x9a9a9a, 1),
]
# signal metals under the pins, lower layers lighter
# a routed picture leaves out the cell outlines, which would cover the wires
if routed:
    wires = [(20, 0x9090d0), (30, 0x70b070), (40, 0x6080c0), (50, 0xd0a050), (60, 0xb070c0), (70, 0x40a0a0), (80, 0xa0a0a0)]
    styles = [(layer, 0, colour, 0 if layer < 80 else 1) for layer, colour in wires] + [style for style in styles if style[0] != 235]
for layer, datatype, colour, dither in styles:
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d@1" % (layer, datatype)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1100)
