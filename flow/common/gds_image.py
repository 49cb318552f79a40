import re

import pya

# Only the routing metals are drawn, in strong colours of their own; wells,
# devices and cell outlines would cover the wires at this scale.
colours = {"M2": 0x4060d0, "M3": 0xd04040, "M4": 0x30a030, "M5": 0xe09020,
           "M6": 0x9040c0, "M7": 0x20a0a0, "M8": 0x808080, "M9": 0x404040}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(layers)
hidden = set(hide.split(",")) if "hide" in globals() else set()
metal = re.compile(r"\b(M[2-9]) drawing$")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    match = metal.search(props.name)
    props.visible = bool(match) and match.group(1) not in hidden
    if match:
        props.dither_pattern = 0
        props.fill_color = colours[match.group(1)]
        props.frame_color = colours[match.group(1)]
    view.set_layer_properties(layer, props)
    layer.next()
view.max_hier()
view.zoom_fit()
width = int(width)
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
