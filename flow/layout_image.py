# Picture of the streamed layout: routing layers M2 to M7
import re
import pya

view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Cell layers and M1 are solid at this scale and hide the routing.
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = re.search(r"\bM[2-7] drawing$", props.name) is not None
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(png, int(width), int(height))
