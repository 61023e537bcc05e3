# Layout picture
#
# Run as: klayout -zz -r flow/layout_image.py -rd in_gds=GDS -rd out_png=PNG

import os

import pya

width = 1000

# Open the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(in_gds, False)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()

# Draw the design at its own aspect ratio
box = view.active_cellview().cell.dbbox()
height = round(width * box.height() / box.width())
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(out_png, width, height)
print(f"layout_image: wrote {out_png}, {width} x {height} px")
