# picture of a level from its GDS:
# klayout -zz -r scripts/layout_picture.py -rd gds=X.gds -rd picture=X.png
import os
import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 860)
