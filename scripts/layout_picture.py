# ============================================================================
#  layout_picture.py    Small picture of the final layout
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds = os.environ.get("PICTURE_GDS", "")
png = os.environ.get("PICTURE_PNG", "runs/layout.png")
layers = os.environ.get("PICTURE_LYP", "")

if not os.path.isfile(gds):
    print(f"layout_picture: no GDS '{gds}', not drawn")
    sys.exit(1)

view = lay.LayoutView()
view.load_layout(gds, True)
if layers and os.path.isfile(layers):
    view.load_layer_props(layers)
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()

# The die is 1.5 times as tall as it is wide
view.save_image(png, 560, 840)
print(f"layout_picture: {gds} drawn to {png}")
