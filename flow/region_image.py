import pya

# Boxes in um by region, one layer each, drawn filled on black.
COLOURS = {"die": 0x303030, "vault": 0xc03030, "sram": 0x40c0e0, "strip": 0xf0a020, "link": 0x3070ff,
           "clock": 0xf0f040, "other": 0x909090}
ORDER = ["die", "vault", "sram", "other", "strip", "link", "clock"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("regions")
indices = {name: layout.layer(number, 0) for number, name in enumerate(ORDER, 1)}
with open(boxes) as handle:
    for line in handle:
        region, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        shape = pya.DBox(x0, y0, x1, y1)
        if region == "die":
            top.shapes(indices[region]).insert(pya.DPolygon(shape))
        else:
            top.shapes(indices[region]).insert(shape)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name in ORDER:
    properties = pya.LayerPropertiesNode()
    properties.source_layer = ORDER.index(name) + 1
    properties.source_datatype = 0
    properties.fill_color = COLOURS[name]
    properties.frame_color = 0x000000 if name in ("vault", "sram") else COLOURS[name]
    properties.dither_pattern = 0
    properties.width = 2 if name in ("vault", "sram") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = view.box()
width = 800
view.save_image(image, width, int(width * box.height() / box.width()))
