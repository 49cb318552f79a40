import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pin_names = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-color", "#9fb3cc")
view.set_config("min-inst-label-size", "100000")
view.set_config("show-properties", "false")

# outlines of cells and macros, pins and the M7 supply straps
colors = {"OUTLINE": 0x5a78a0, "M5.PIN": 0xd02020, "M7": 0x30a050}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source_name if props.source_name else ""
    info = view.cellview(0).layout().get_info(props.layer_index()) if props.layer_index() >= 0 else None
    key = info.name if info is not None else name
    props.visible = key in colors
    if key in colors:
        props.fill_color = colors[key]
        props.frame_color = colors[key]
        props.dither_pattern = 1 if key == "OUTLINE" else 0
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(out, int(width), int(height))
