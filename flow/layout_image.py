import pya

# Cell and macro outlines, cells coloured by threshold voltage, and the signal pins. The supply grid is left out.
SHOWN = {"OUTLINE", "LVTN.OBS", "RVTN.OBS", "SLVTN.OBS", "M3.PIN", "M4.PIN", "M5.PIN"}
COLOURS = {"LVTN.OBS": 0x3070ff, "RVTN.OBS": 0x40c040, "SLVTN.OBS": 0xff4040}

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = layout.get_info(properties.layer_index()).name
    properties.visible = name in SHOWN
    if name in COLOURS:
        properties.fill_color = COLOURS[name]
        properties.frame_color = COLOURS[name]
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier()
view.zoom_fit()
box = view.box()
width = 1000
view.save_image(image, width, int(width * box.height() / box.width()))
