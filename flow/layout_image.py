# Picture of the streamed layout: routing layers M2 to M7
import re
import pya

colors = {2: 0x4c72b0, 3: 0xdd8452, 4: 0x55a868, 5: 0xc44e52, 6: 0x8172b3, 7: 0x222222}

view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell layers and M1 are solid at this scale and hide the routing.
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    found = re.search(r"\bM([2-7]) drawing$", props.name)
    props.visible = found is not None
    if found:
        color = colors[int(found.group(1))]
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 1
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(png, int(width), int(height))
