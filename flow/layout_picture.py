# klayout -zz -rd boxes=FILE.txt -rd image=FILE.png -r flow/layout_picture.py, on the dump of flow/layout_picture.tcl
import re
import pya

width = 1600
oversampling = 3

units = {
    "u_bank_sched": ("bank_sched", 0x3f73b5),
    "u_lock_table": ("lock_table", 0xf28e2b),
    "u_req_decode": ("req_decode", 0x4ea24a),
    "u_rsp_path": ("rsp_path", 0xd6393c),
    "u_apb_regs": ("apb_regs", 0x9b5fc0),
    "u_datapath.u_rd_path": ("datapath.rd_path", 0x2bb5c0),
    "u_datapath.u_atomic_unit": ("datapath.atomic_unit", 0xe8c21a),
    "u_datapath.u_wr_path": ("datapath.wr_path", 0xa0664a),
}
neutrals = {
    "logic": ("other logic", 0xdedede),
    "flow": ("buffers, hold, tie, spare", 0xbdbdbd),
    "clock": ("clock tree", 0x808080),
}
background = 0xffffff
margin_tone = 0xf2f2f2
macro_fill = 0x46505c
strap_tone = 0x3050a0
strap_alpha = 0.15
pin_tone = 0xc0282c
text_dark = 0x202020

flow_names = re.compile(r"(place|rebuffer|load_slew|input|output|wire|clone|split|spare_|scan_out_)")
clock_names = re.compile(r"(clkbuf|clkload|delaybuf|macro_clock_buffer)")


def levels(name):
    # hierarchy separators are the dots that no backslash escapes
    return [part.replace("\\", "") for part in re.split(r"(?<!\\)\.", name)]


def cell_class(name, master):
    if master.startswith(("TIEHI", "TIELO")) or name.startswith("hold") or master.startswith("HB"):
        return "flow"
    if clock_names.match(name):
        return "clock"
    path = levels(name)
    if len(path) > 1:
        for depth in (2, 1):
            key = ".".join(path[:depth])
            if key in units:
                return key
        return "logic"
    if flow_names.match(name) or master.startswith("BUF"):
        return "flow"
    return "logic"


def short_macro_name(name, macros_of_unit):
    path = levels(name)
    label = path[0].removeprefix("u_")
    if macros_of_unit[path[0]] > 1:
        label += "".join(re.findall(r"\[\d+\]", "".join(path[1:3])))
    return label


# interface prefix: sw_req_, phy_, apb_
def interface(name):
    words = name.split("_")
    prefix = words[0]
    for word in words[1:]:
        if len(prefix) >= 3:
            break
        prefix += "_" + word
    return prefix + "_"


def blend(color, tone, alpha):
    channels = [((color >> shift) & 0xff) * (1 - alpha) + ((tone >> shift) & 0xff) * alpha for shift in (16, 8, 0)]
    return (round(channels[0]) << 16) | (round(channels[1]) << 8) | round(channels[2])


# the dump
block = source = ""
cells, macros, pins, straps = [], [], [], []
with open(boxes) as listing:
    for line in listing:
        if line.startswith("#"):
            continue
        kind, *fields = line.split()
        if kind == "block":
            block = fields[0]
        elif kind == "source":
            source = fields[0]
        elif kind == "die":
            die = pya.DBox(*map(float, fields))
        elif kind == "core":
            core = pya.DBox(*map(float, fields))
        elif kind in ("cell", "macro"):
            (cells if kind == "cell" else macros).append((fields[0], fields[1], pya.DBox(*map(float, fields[2:]))))
        elif kind == "pin":
            pins.append((fields[0], pya.DBox(*map(float, fields[1:]))))
        elif kind == "strap":
            straps.append(pya.DBox(*map(float, fields[2:])))

# page geometry
margin_left, margin_right, margin_top, margin_bottom = 160, 24, 48, 212
char_width = 13.5
scale = (width - margin_left - margin_right) / die.width()
height = round(margin_top + margin_bottom + die.height() * scale)
pixel = 1 / scale
page = pya.DBox(die.left - margin_left * pixel, die.bottom - margin_bottom * pixel,
                die.right + margin_right * pixel, die.top + margin_top * pixel)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(block)
styles = []


def layer(fill, frame=None, pattern=0, line=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, fill if frame is None else frame, pattern, line))
    return top.shapes(index)


def text(shapes, string, x, y, halign=0, valign=0):
    label = pya.DText(string, pya.DTrans(x, y))
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def region(boxes):
    return pya.Region([box.to_itype(layout.dbu) for box in boxes])


# cells by class
counts = {key: 0 for key in list(neutrals) + list(units)}
members = {key: [] for key in counts}
for name, master, box in cells:
    key = cell_class(name, master)
    counts[key] += 1
    members[key].append(box)
colors = {key: value[1] for key, value in list(neutrals.items()) + list(units.items())}

# drawing layers, bottom first
# the viewer has no alpha, so over each surface the straps are drawn again in the blended colour
straps_region = region(straps).merged()
surfaces = [(region([die]) - region([core]), margin_tone, 0x303030, 2), (region([core]), background, 0xa0a0a0, 1)]
surfaces += [(region(members[key]), colors[key], colors[key], 1) for key in counts]
for shapes, fill, frame, line in surfaces:
    layer(fill, frame, 0, line).insert(shapes)
for shapes, fill, _, _ in surfaces:
    layer(blend(fill, strap_tone, strap_alpha), None, 0, 0).insert(shapes & straps_region)
macro_shapes = layer(macro_fill, 0x20262e, 0, 1)
macro_labels = layer(0xffffff, None, 0, 0)
pin_shapes = layer(pin_tone, None, 0, 0)
bracket_shapes = layer(0x505050, None, 0, 0)
labels = layer(text_dark, None, 0, 0)

# macros
# labels run along the long side in a stroke font, since the bitmap font does not turn; the stroke
# font advances about four fifths of its size, and its thin strokes are drawn twice a little apart
macros_of_unit = {}
for name, _, _ in macros:
    macros_of_unit[levels(name)[0]] = macros_of_unit.get(levels(name)[0], 0) + 1
for name, _, box in macros:
    macro_shapes.insert(box)
    string = short_macro_name(name, macros_of_unit)
    upright = box.height() >= box.width()
    length = max(box.height(), box.width())
    lines = [string]
    if length / len(string) < 12 * pixel:
        lines = re.split(r"(?=\[)", string, maxsplit=1)
    size = min(15 * pixel, length / max(map(len, lines)))
    for number, line in enumerate(lines):
        offset = (number - (len(lines) - 1) / 2) * 1.9 * size
        for shift in (0, 0.4 * pixel):
            x, y = (box.center().x + offset + shift, box.center().y + shift) if upright else \
                (box.center().x + shift, box.center().y - offset + shift)
            label = pya.DText(line, pya.DTrans(1 if upright else 0, False, x, y))
            label.halign = 1
            label.valign = 1
            label.font = 2
            label.size = size
            macro_labels.insert(label)

# port ticks
tick = 8 * pixel
edges = {"south": [], "north": [], "west": [], "east": []}
for name, box in pins:
    distances = {"south": box.bottom - die.bottom, "north": die.top - box.top,
                 "west": box.left - die.left, "east": die.right - box.right}
    edge = min(distances, key=distances.get)
    along = box.center().x if edge in ("south", "north") else box.center().y
    edges[edge].append((along, name))
    half = pixel / 2
    if edge == "south":
        pin_shapes.insert(pya.DBox(along - half, die.bottom - tick, along + half, die.bottom))
    elif edge == "north":
        pin_shapes.insert(pya.DBox(along - half, die.top, along + half, die.top + tick))
    elif edge == "west":
        pin_shapes.insert(pya.DBox(die.left - tick, along - half, die.left, along + half))
    else:
        pin_shapes.insert(pya.DBox(die.right, along - half, die.right + tick, along + half))

# interface labels
# a lone port (a clock or a reset) sits among the groups, so its name goes further out on a leader
for edge, marks in edges.items():
    groups = {}
    for along, name in marks:
        groups.setdefault(interface(name), []).append((along, name))
    lone_ports = [group[0][0] for group in groups.values() if len(group) == 1]
    for prefix, group in groups.items():
        low = min(along for along, _ in group)
        high = max(along for along, _ in group)
        lone = len(group) == 1
        label = group[0][1].replace("\\", "") if lone else prefix
        gap = tick + 4 * pixel
        if edge in ("south", "north"):
            sign = -1 if edge == "south" else 1
            base = die.bottom if edge == "south" else die.top
            y = base + sign * gap
            if lone:
                end = base + sign * (gap + 38 * pixel)
                bracket_shapes.insert(pya.DBox(low - pixel / 2, min(y, end), low + pixel / 2, max(y, end)))
                text(labels, label, low + 5 * pixel, end, 0, 1)
                continue
            bracket_shapes.insert(pya.DBox(low, y, high, y + sign * 2 * pixel))
            center = (low + high) / 2
            half = (len(label) * char_width / 2 + 6) * pixel
            for port in lone_ports:
                if abs(center - port) < half:
                    center = port - half
            text(labels, label, center, y + sign * 6 * pixel, 1, 0 if edge == "south" else 2)
        else:
            sign = -1 if edge == "west" else 1
            base = die.left if edge == "west" else die.right
            x = base + sign * gap
            if not lone:
                bracket_shapes.insert(pya.DBox(x, low, x + sign * 2 * pixel, high))
            text(labels, label, x + sign * 6 * pixel, (low + high) / 2, 2 if edge == "west" else 0, 1)

# title
title = (f"{block} routed: die {die.width():.3f} x {die.height():.3f} um, {len(cells):,} cells, "
         f"{len(macros)} register files ({source})")
text(labels, title, page.left + 16 * pixel, page.top - 20 * pixel, 0, 1)

# legend
row_height = 24 * pixel
swatch = 14 * pixel
legend_top = die.bottom - 72 * pixel
swatches = []
sections = [
    [(units[key][0], colors[key], counts[key]) for key in units],
    [(neutrals[key][0], colors[key], counts[key]) for key in neutrals]
    + [("register-file macro", macro_fill, len(macros)), ("VDD and VSS, M5 to M9", blend(background, strap_tone, strap_alpha), None),
       ("port", pin_tone, len(pins))],
]
y = legend_top
for entries, columns in zip(sections, (4, 3)):
    widths = [0] * columns
    for position, (label, _, count) in enumerate(entries):
        string = label if count is None else f"{label} ({count:,})"
        widths[position % columns] = max(widths[position % columns], (len(string) * char_width + 60) * pixel)
    for position, (label, color, count) in enumerate(entries):
        x = page.left + 16 * pixel + sum(widths[:position % columns])
        top_edge = y - (position // columns) * row_height
        box = pya.DBox(x, top_edge - swatch, x + swatch, top_edge)
        layer(color, color, 0, 0).insert(box)
        swatches.append(box)
        text(labels, label if count is None else f"{label} ({count:,})", x + swatch + 8 * pixel, top_edge - swatch / 2, 0, 1)
    y -= ((len(entries) + columns - 1) // columns) * row_height + 8 * pixel
layer(0xffffff, 0x606060, 1, 1).insert(region(swatches))
note = "unit colours mark registers and clock gates, the only cells that keep hierarchical names; no signal wires"
text(labels, note, page.left + 16 * pixel, y - 8 * pixel, 0, 1)

# render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", "3")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = block
for shapes_index, fill, frame, pattern, line in styles:
    info = layout.get_info(shapes_index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.save_image_with_options(image, width, height, 0, oversampling, 1 / oversampling, page, False)
