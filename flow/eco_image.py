import pya

# The vault as flow/layout_image.py draws it, with a ring around each cell that the ECO added (yellow) and around
# the place of each cell that it removed (cyan).
SHOWN = {"OUTLINE", "LVTN.OBS", "RVTN.OBS", "SLVTN.OBS"}
COLOURS = {"LVTN.OBS": 0x3070ff, "RVTN.OBS": 0x40c040, "SLVTN.OBS": 0xff4040}
MARKS = {"added": (1000, 0, 0xffff00), "removed": (1001, 0, 0x00ffff)}

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# MARKS
# Each cell gets a wide ring for the whole block and a thin one for the close-up. The database's units are those of
# the DEF, 1000 to the micron.
scale = 1000.0 * layout.dbu
count = {name: 0 for name in MARKS}
marked = pya.Box()
rings = {"wide": (1.5, 0.75, 0), "thin": (0.12, 0.06, 10)}
with open(marks) as handle:
    for line in handle:
        kind, *box = line.split()
        x1, y1, x2, y2 = (int(round(float(value) / scale)) for value in box)
        for outer_um, inner_um, offset in rings.values():
            outer = int(round(outer_um / layout.dbu))
            inner = int(round(inner_um / layout.dbu))
            ring = pya.Region(pya.Box(x1 - outer, y1 - outer, x2 + outer, y2 + outer))
            ring -= pya.Region(pya.Box(x1 - inner, y1 - inner, x2 + inner, y2 + inner))
            layer = layout.layer(MARKS[kind][0] + offset, MARKS[kind][1])
            top.shapes(layer).insert(ring)
        marked += pya.Box(x1, y1, x2, y2)
        count[kind] += 1
if not count["added"]:
    raise SystemExit("eco_image: no added cell to mark")

layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    info = layout.get_info(properties.layer_index())
    properties.visible = info.name in SHOWN
    if info.name in COLOURS:
        properties.fill_color = COLOURS[info.name]
        properties.frame_color = COLOURS[info.name]
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()
ring_layers = {}
for name, (_, _, offset) in rings.items():
    for kind, (number, datatype, colour) in MARKS.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number + offset}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.visible = name == "wide"
        ring_layers.setdefault(name, []).append(view.insert_layer(view.end_layers(), properties))

view.max_hier()
view.zoom_fit()
box = view.box()
width = 1000
view.save_image(image, width, int(width * box.height() / box.width()))

# A second picture shows the marked cells up close, 8 um around them.
margin = int(round(8.0 / layout.dbu))
for name, nodes in ring_layers.items():
    for node in nodes:
        node.visible = name == "thin"
view.zoom_box(marked.enlarged(margin, margin).to_dtype(layout.dbu))
zoom = image.replace(".png", "_zoom.png")
view.save_image(zoom, 800, 800)
print(f"eco_image: {count['added']} added and {count['removed']} removed cells marked in {image} and {zoom}")
