# klayout -zz -rd gds=FILE.gds -rd image=FILE.png -r flow/routed_image.py
import pya

# signal layers of the platform's layer map, lowest first; the supply mesh on M8 and M9 would hide them
metals = {
    "M2": (20, 0x8fb8de), "M3": (30, 0x7ac27a), "M4": (40, 0xe0b050), "M5": (50, 0xd07070),
    "M6": (60, 0x9a7ac8), "M7": (70, 0x50a0a0),
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
view.max_hier()
view.clear_layers()
for name, (number, color) in metals.items():
    layer = layout.find_layer(number, 0)
    if layer is None:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(image, 1600, 820)
