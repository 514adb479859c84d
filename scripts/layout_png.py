"""Small PNG of the layout, for the README and runs/: klayout -zz -r scripts/layout_png.py -rd input=FILE -rd output=PNG.

FILE is a GDS, or a DEF read with the platform's and the SRAMs' LEF views.
"""
import glob
import os

import pya

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")
source = input  # noqa: F821 (set by -rd)
target = output  # noqa: F821

options = pya.LoadLayoutOptions()
if source.endswith(".def"):
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_2048x39", "fakeram_256x64", "fakeregfile_128x64")]
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()

# Cells, macros and the keep-out; the supply mesh would hide everything else
shown = {"OUTLINE": "#404040", "PLACEMENT_BLK": "#ff8000", "M1": "#3060c0", "M4.BLK": "#a0a0a0",
         "M1.BLK": "#a0a0a0"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source_name if hasattr(props, "source_name") else ""
    info = view.cellview(props.cellview()).layout().get_info(props.layer_index()) if props.layer_index() >= 0 else None
    key = info.name if info is not None and info.name else ""
    props.visible = key in shown
    if key in shown:
        props.fill_color = int(shown[key][1:], 16)
        props.frame_color = int(shown[key][1:], 16)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(target, 900, 460)
print("wrote", target)
