import pya

# GDS layer, colour: M2 to M7 carry the signals, M8 and M9 the supply mesh,
# which is drawn faint so that the routing shows through.
METALS = [(20, 0x4363D8), (30, 0x3CB44B), (40, 0xE6194B), (50, 0xF58231),
          (60, 0x911EB4), (70, 0x008080), (80, 0xC0C0C0), (90, 0xA0A0A0)]
BOUNDARY = 235

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)  # noqa: F821, set by klayout -rd
view.clear_layers()

for number, color in METALS:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.frame_color, node.fill_color = color, color
    node.dither_pattern = 1 if number >= 80 else 0
    view.insert_layer(view.end_layers(), node)

node = pya.LayerPropertiesNode()
node.source = f"{BOUNDARY}/0@{index + 1}"
node.frame_color, node.fill_color, node.dither_pattern = 0x000000, 0x000000, 1
view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 520)  # noqa: F821
