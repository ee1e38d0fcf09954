# ============================================================================
# layout_picture.py : small PNG of a routed level from its GDS
# ============================================================================
# klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE -rd width=N
#   [-rd layers="GDS LAYER NUMBERS"]
# Stands in for layout_picture.tcl where the timer's GUI cannot write images.

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(gds, 0)
view.max_hier()

# Signal metals only by default: the supply mesh above, and fill, wells and
# implants below, would hide the floorplan.
try:
    shown = {int(number) for number in layers.split()}
except NameError:
    shown = {30, 40, 50}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.cellview(index).layout().top_cell().dbbox()
view.zoom_box(box)
pixels_x = int(width)
pixels_y = max(1, int(round(pixels_x * box.height() / box.width())))
view.save_image(png, pixels_x, pixels_y)
