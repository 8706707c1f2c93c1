import pya

COLORS = [0xE6194B, 0x3CB44B, 0x4363D8, 0xF58231, 0x911EB4, 0x46F0F0, 0xF032E6, 0xBCF60C,
          0x008080, 0x9A6324, 0x800000, 0xAAFFC3, 0x808000, 0x000075, 0xFFD8B1, 0xE6BEFF]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("qsmp")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = len(layers) + 1
    return layout.layer(layers[name], 0, name)


centres = {}
with open(boxes) as dump:  # noqa: F821, set by klayout -rd
    for line in dump:
        fields = line.split()
        name = fields[1] if fields[0] == "cell" else fields[0]
        values = [float(v) for v in fields[-4:]]
        top.shapes(layer(name)).insert(pya.DBox(*values))
        if fields[0] == "cell":
            total = centres.setdefault(name, [0.0, 0.0, 0])
            total[0] += (values[0] + values[2]) / 2
            total[1] += (values[1] + values[3]) / 2
            total[2] += 1

# Each unit is labelled at the centre of its cells.
for name, (x, y, count) in centres.items():
    top.shapes(layer("label")).insert(pya.DText(name, x / count, y / count))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "1")
view.set_config("default-text-size", "3")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()

units = sorted(n for n in layers if n not in ("die", "macro", "pin", "label"))
for name, number in sorted(layers.items(), key=lambda item: item[1]):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    if name == "die":
        node.frame_color, node.fill_color, node.dither_pattern = 0x000000, 0xFFFFFF, 1
    elif name == "macro":
        node.frame_color, node.fill_color, node.dither_pattern = 0x202020, 0x808080, 0
    elif name == "label":
        node.frame_color, node.fill_color, node.dither_pattern = 0x000000, 0x000000, 1
    elif name == "pin":
        node.frame_color, node.fill_color, node.dither_pattern = 0x000000, 0x000000, 0
    else:
        color = COLORS[units.index(name) % len(COLORS)]
        node.frame_color, node.fill_color, node.dither_pattern = color, color, 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 520)  # noqa: F821
