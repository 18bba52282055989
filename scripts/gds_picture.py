# ----------------------------------------------------------------------
# gds_picture.py
# Picture of a routed level from its GDS
# ----------------------------------------------------------------------

# Run as: klayout -zz -rd gds=FILE -rd png=FILE -rd width=PX -rd height=PX
#         -rd hidden=LAYER,LAYER -r scripts/gds_picture.py

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.load_layout(gds, 0)
view.max_hier()

# The supply straps on M8 and M9, the pad layers and the outline cover
# the die
hidden_layers = [int(layer) for layer in hidden.split(",") if layer]
node = view.begin_layers()
while not node.at_end():
    if node.current().source_layer in hidden_layers:
        node.current().visible = False
    node.next()

view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"{png}: {gds}")
