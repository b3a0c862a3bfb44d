import os
import sys

import pya

# usage: layout_image.py LAYOUT.gds|LAYOUT.def OUT.png [WIDTH]
source, target = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = pya.LoadLayoutOptions()
if source.endswith(".def"):
    technology = pya.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R")]
    lefs += [os.path.join(platform, "lef", f"{name}.lef")
             for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(source, options, True)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# supply straps above M6, the cells' outlines and the macros' blockages hide the signal
# wiring, so they are left out of the picture
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current().dup()
    if any(layer.source.startswith(f"{number}/") for number in ("80", "85", "90", "95", "98", "100", "235")):
        layer.visible = False
    else:
        layer.dither_pattern = 0
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(target, width, height)
print(f"wrote {target} ({width} x {height})")
