"""Layout picture of a DEF"""

# Run as: klayout -zz -rd def_file=X.def -rd png_file=X.png [-rd width=400] -r scripts/layout_picture.py
# or with -rd gds_file=X.gds in place of def_file, which draws the hardened blocks' own layout
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_64x256.lef",
]
extra_lefs = [name for name in globals().get("extra_lef", "").split(",") if name]

# Read the DEF with the kit's abstracts
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lef_names] + extra_lefs
options.lefdef_config.read_lef_with_def = False

# Draw it to fit the picture
picture_width = int(globals().get("width", "400"))
view = pya.LayoutView()
if globals().get("gds_file"):
    view.load_layout(gds_file, True)
else:
    view.load_layout(def_file, options, True)
view.max_hier()

# Hide the upper metals
# The supply straps on M6 to M9 cover the whole block, so only the layers below them are drawn.
hidden_from = int(globals().get("hide_from_layer", "1000"))
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer >= hidden_from:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
picture_height = int(picture_width * box.height() / box.width())
view.save_image(png_file, picture_width, picture_height)
print(f"picture: {png_file} {picture_width} x {picture_height}")
