# Layout picture of a routed level

import pya

layout_view = pya.LayoutView()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("text-visible", "false")
layout_view.load_layout(gds, 0)
layout_view.max_hier()

# Draw each metal layer in a colour of its own, upper layers on top, so
# that the picture shows where each layer carries the wiring
colours = {19: 0x4060c0, 20: 0x40a0a0, 30: 0x60b040, 40: 0xc0a020,
           50: 0xd06020, 60: 0xc02060, 70: 0x8030c0, 80: 0x606060, 90: 0x303030}
layout = layout_view.active_cellview().layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in colours or info.datatype != 0:
        continue
    layer = pya.LayerPropertiesNode()
    layer.source_layer = info.layer
    layer.source_datatype = 0
    layer.fill_color = colours[info.layer]
    layer.frame_color = colours[info.layer]
    layer.dither_pattern = 0
    layer.transparent = True
    layout_view.insert_layer(layout_view.end_layers(), layer)

layout_view.zoom_fit()
width = int(size)
cell_box = layout_view.active_cellview().cell.bbox()
height = int(width * cell_box.height() / cell_box.width())
layout_view.save_image(png, width, height)
print("picture: wrote {0} ({1} x {2})".format(png, width, height))
