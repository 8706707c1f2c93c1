import re

import pya

# UNITS
# Legend order follows the data from west to east.
UNITS = [
    ("u_adc_in", "u_adc_in", 0x17BECF),
    ("lane0", "lane 0", 0x1F77B4),
    ("lane1", "lane 1", 0xFF7F0E),
    ("lane2", "lane 2", 0x2CA02C),
    ("lane3", "lane 3", 0xD62728),
    ("u_mf_ted", "u_mf_ted", 0x9467BD),
    ("u_loop", "u_loop", 0x8C564B),
    ("u_quant", "u_quant", 0xE377C2),
    ("u_clkgen", "u_clkgen", 0xFFD700),
    ("u_xfer", "u_xfer", 0xBCBD22),
    ("u_health", "u_health", 0xFF9896),
    ("u_extract", "u_extract", 0xAEC7E8),
    ("u_east", "u_east", 0x98DF8A),
    ("u_hist", "u_hist", 0xFFBB78),
    ("u_entropy", "u_entropy", 0xC5B0D5),
    ("u_ring", "u_ring", 0x393B79),
    ("ports", "u_*_port", 0x637939),
    ("other", "top, buffers", 0xC7C7C7),
]
PORT_UNITS = ("u_core_port", "u_div2_port", "u_div4_port")

# PINS
# Name pattern, legend text, side label, colour. Clock and reset pins come
# first so that they keep their own colour.
PINS = [
    (r"clk_.*|rst_.*", "clock, reset pins", None, 0x000000),
    (r"adc_.*", "ADC pins", "ADC", 0x08519C),
    (r"east_.*", "east pins", "east", 0xA50F15),
    (r"ring_.*", "ring pins", "ring", 0x006D2C),
    (r"scan_(mode|en|in).*", "scan pins", "scan in", 0x54278F),
    (r"scan_out.*", None, "scan out", 0x54278F),
]

SPARE_RIM = 1.2     # spare group marks reach this far past the group, um
TICK = 3.0          # pin mark length outside the die, um
TICK_WIDTH = 0.4    # so that a lone pin shows
CLOCK_WIDTH = 0.8
TEXT = 4.0          # legend text height, um
MARGIN = 10.0
PIXELS = 1200

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("qsmp_picture")
layers = {}


def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return top.shapes(layers[name])


def text(string, x, y, height, rotate=False, anchor="left"):
    generator = pya.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height / generator.dheight())
    bbox = region.bbox()
    dx = {"left": -bbox.left, "centre": -bbox.center().x}[anchor]
    region.move(dx, -bbox.center().y)
    angle = 90 if rotate else 0
    move = pya.ICplxTrans(1.0, angle, False, round(x / layout.dbu), round(y / layout.dbu))
    shapes("text").insert(region.transformed(move))


# READ THE DUMP
cells = {}
pins = []
macros = []
spares = {}
with open(boxes) as dump:  # noqa: F821, set by klayout -rd
    for line in dump:
        fields = line.split()
        values = pya.DBox(*[float(value) for value in fields[-4:]])
        if fields[0] == "die":
            die = values
        elif fields[0] == "macro":
            macros.append(values)
        elif fields[0] == "cell":
            name = fields[1]
            if name in PORT_UNITS:
                name = "ports"
            elif name in ("top", "added"):
                name = "other"
            cells.setdefault(name, []).append(values)
        elif fields[0] == "spare":
            group = spares.setdefault(fields[1], values)
            spares[fields[1]] = group + values
        elif fields[0] == "pin":
            pins.append((fields[1], fields[2], values))

known = {key for key, _, _ in UNITS}
unknown = sorted(set(cells) - known)
if unknown:
    raise RuntimeError(f"layout_picture: no colour for units {unknown}")

# CELLS AND MACROS
for key, _, _ in UNITS:
    for cell in cells.get(key, []):
        shapes(key).insert(cell)

for macro in macros:
    shapes("macro").insert(macro)

for group in spares.values():
    shapes("spare").insert(group.enlarged(SPARE_RIM, SPARE_RIM))

shapes("die").insert(pya.DPath([die.p1, pya.DPoint(die.left, die.top), die.p2,
                                pya.DPoint(die.right, die.bottom), die.p1], 0.25))

# PIN MARKS
# A tick leaves the die at each pin. Each group gets one label beside the
# middle of its ticks.
# Clock and reset ticks are drawn last, over their neighbours at the ring
# and scan pins.
for group in reversed(range(len(PINS))):
    shapes(f"pin{group}")

spans = {}
pin_layers = {}
for name, layer, pin in pins:
    group = next(index for index, entry in enumerate(PINS) if re.fullmatch(entry[0], name))
    centre = pin.center()
    half = (CLOCK_WIDTH if group == 0 else TICK_WIDTH) / 2
    if pin.left <= die.left:
        side, tick = "west", pya.DBox(die.left - TICK, centre.y - half, die.left, centre.y + half)
    elif pin.right >= die.right:
        side, tick = "east", pya.DBox(die.right, centre.y - half, die.right + TICK, centre.y + half)
    elif pin.bottom <= die.bottom:
        side, tick = "south", pya.DBox(centre.x - half, die.bottom - TICK, centre.x + half, die.bottom)
    else:
        side, tick = "north", pya.DBox(centre.x - half, die.top, centre.x + half, die.top + TICK)
    shapes(f"pin{group}").insert(tick)
    pin_layers.setdefault(group, set()).add(layer)
    along = centre.y if side in ("west", "east") else centre.x
    low, high = spans.get((group, side), (along, along))
    spans[(group, side)] = (min(low, along), max(high, along))

gap = TICK + 1.0 + TEXT / 2
for (group, side), (low, high) in spans.items():
    label = PINS[group][2]
    if label is None:
        continue
    middle = (low + high) / 2
    if side == "west":
        text(label, die.left - gap, middle, TEXT, rotate=True, anchor="centre")
    elif side == "east":
        text(label, die.right + gap, middle, TEXT, rotate=True, anchor="centre")
    elif side == "south":
        text(label, middle, die.bottom - gap, TEXT, anchor="centre")
    else:
        text(label, middle, die.top + gap, TEXT, anchor="centre")

# LEGEND
# Columns of six or seven under the die, each as wide as its longest label, with the
# spare width shared out between them.
entries = [(key, label) for key, label, _ in UNITS]
entries.append(("macro", "SRAM macro"))
if spares:
    entries.append(("spare", f"spare group ({len(spares)})"))
for group, entry in enumerate(PINS):
    if entry[1] and group in pin_layers:
        layers_used = ", ".join(sorted(pin_layers[group]))
        label = entry[1] if group == 0 else f"{entry[1]}, {layers_used}"
        entries.append((f"pin{group}", label))
rows = 7 if spares else 6
columns = [entries[start:start + rows] for start in range(0, len(entries), rows)]

generator = pya.TextGenerator.default_generator()
character = TEXT / generator.dheight() * generator.dwidth()
swatch = TEXT * 2.2
widths = [swatch + character * max(len(label) for _, label in column) for column in columns]
left = die.left - MARGIN + 2.0
spare = (die.width() + 2 * MARGIN - 4.0 - sum(widths)) / (len(columns) - 1)
if spare < TEXT:
    raise RuntimeError("layout_picture: legend wider than the picture")

pitch = TEXT * 1.6
top_row = die.bottom - MARGIN - TEXT
x = left
for column, width in zip(columns, widths):
    for row, (key, label) in enumerate(column):
        y = top_row - row * pitch
        shapes(key).insert(pya.DBox(x, y - TEXT / 2, x + TEXT * 1.5, y + TEXT / 2))
        text(label, x + swatch, y, TEXT)
    x += width + spare

caption = top_row - rows * pitch - TEXT / 2
text(f"die {die.width():.2f} x {die.height():.2f} um, M8 and M9 supply mesh not drawn", left, caption, TEXT)
if spares:
    caption -= pitch
    text(f"spare groups drawn {SPARE_RIM:.1f} um larger on every side", left, caption, TEXT)
world = pya.DBox(die.left - MARGIN, caption - TEXT * 1.5, die.right + MARGIN, die.top + MARGIN)

# DRAWING
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()

colours = {key: colour for key, _, colour in UNITS}
colours.update({f"pin{group}": entry[3] for group, entry in enumerate(PINS)})
for name, layer in layers.items():
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
    node.dither_pattern = 0
    if name == "macro":
        node.frame_color, node.fill_color, node.width = 0x000000, 0xFFFFFF, 2
    elif name == "spare":
        node.frame_color, node.fill_color, node.width = 0x000000, 0xFF00FF, 1
    elif name in ("die", "text"):
        node.frame_color, node.fill_color = 0x000000, 0x000000
    else:
        node.frame_color, node.fill_color = colours[name], colours[name]
    view.insert_layer(view.end_layers(), node)

view.max_hier()
height = round(PIXELS * world.height() / world.width())
view.save_image_with_options(picture, PIXELS, height, 0, 3, 0, world, False)  # noqa: F821
