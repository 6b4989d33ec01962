# picture of a level from its GDS:
# klayout -zz -r scripts/layout_picture.py -rd gds=X.gds -rd picture=X.png [-rd above=N]
# with above=N, GDS layers numbered above N (the supply-only M8 and M9 of the
# top, say) are left out, so that the cells and signal wires show
import os
import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
if "above" in globals():
    limit = int(above)
    layers = view.begin_layers()
    while not layers.at_end():
        props = layers.current()
        if props.source_layer > limit:
            props.visible = False
            view.set_layer_properties(layers, props)
        layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 860)
