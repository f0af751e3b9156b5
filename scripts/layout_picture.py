# Layout picture for the README: cells coloured by threshold voltage, macros, M7 straps
# and the M7 host bands, drawn by KLayout from a DEF of the database.
import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
source = os.environ["PICTURE_DEF"]
target = os.environ["PICTURE_PNG"]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    + [platform + "/lef/fakeregfile_128x64.lef", platform + "/lef/fakeregfile_64x64.lef"]
)
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
# Supply wires get their own layers (M7.SPNET), apart from signal routing.
lefdef.special_routing_suffix = ".SPNET"
lefdef.special_routing_datatype = 10

view = pya.LayoutView()
view.load_layout(source, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYER STYLE
style = {
    "SLVTN.OBS": ("#d62728", 1),
    "LVTN.OBS": ("#1f77b4", 1),
    "RVTN.OBS": ("#2ca02c", 1),
    "M4.OBS": ("#7f7f7f", 0),
    "M7.SPNET": ("#ff9900", 0),
    "M7.BLK": ("#ffcc00", 5),
}
# With PICTURE_ROUTING=1 the signal routing of M2 to M7 is drawn too, in light stipples.
if os.environ.get("PICTURE_ROUTING", "0") == "1":
    style.update({
        "M2": ("#c7c7c7", 1),
        "M3": ("#aec7e8", 1),
        "M4": ("#98df8a", 1),
        "M5": ("#ffbb78", 1),
        "M6": ("#c5b0d5", 1),
        "M7": ("#8c564b", 1),
    })
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0]
    properties.visible = name in style
    if name in style:
        colour, dither = style[name]
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = dither
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(target, 480, 760)
