import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
kinds = {"die": 0, "cell": 1, "tap": 2, "macro": 3, "pin": 4}
layers = {kind: layout.layer(number, 0) for kind, number in kinds.items()}

# Pins are drawn at least four pixels wide, so that a pin of a few tens of
# nanometres still shows at the picture's scale.
boxes = {kind: [] for kind in kinds}
with open(shapes) as file:
    for line in file:
        kind, x0, y0, x1, y1 = line.split()
        boxes[kind].append(pya.Box(int(x0), int(y0), int(x1), int(y1)))
die = boxes["die"][0]
grow = int(2 * max(die.width(), die.height()) / int(width))
for kind, items in boxes.items():
    region = pya.Region()
    for box in items:
        if kind == "pin":
            box = box.enlarged(max(0, grow - box.width() // 2), max(0, grow - box.height() // 2))
        region.insert(box)
    if kind != "die":
        region.merge()
    top.shapes(layers[kind]).insert(region)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# standard cells grey-blue, taps light, macros and blocks orange, pins red
colors = {"die": 0x000000, "cell": 0x4f74a8, "tap": 0xb8c8dc, "macro": 0xe08a2c, "pin": 0xd01010}
view.clear_layers()
for kind in ["die", "tap", "cell", "macro", "pin"]:
    props = pya.LayerProperties()
    props.source = "%d/0@1" % kinds[kind]
    props.fill_color = colors[kind]
    props.frame_color = colors[kind] if kind != "macro" else 0x7a4008
    props.dither_pattern = 1 if kind == "die" else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_box(pya.DBox(die.left * 0.001, die.bottom * 0.001, die.right * 0.001, die.top * 0.001).enlarged(2, 2))
height = int(int(width) * die.height() / die.width()) + 20
view.save_image(out, int(width), height)
