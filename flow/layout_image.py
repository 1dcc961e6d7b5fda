# klayout -zz -rd boxes=FILE -rd image=FILE.png -r flow/layout_image.py
import pya

styles = {
    "die": (0xffffff, 0x404040, 1),
    "core": (0xffffff, 0x808080, 1),
    "mesh": (0xe8e8f4, 0xc8c8e0, 1),
    "cell": (0x9ec5e8, 0x9ec5e8, 0),
    "flop": (0x3b78b0, 0x3b78b0, 0),
    "tap": (0xa0a0a0, 0xa0a0a0, 0),
    "spare": (0xe0502a, 0xe0502a, 0),
    "macro": (0x7a9a5a, 0x304020, 0),
    "pin": (0xd02020, 0xd02020, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
for number, kind in enumerate(styles):
    layers[kind] = layout.layer(number + 1, 0)
with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in corners)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "placed"
for kind, (fill, frame, pattern) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(styles).index(kind) + 1}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 840)
