# Lumut-FH picture of the routed block from its GDS
#
# klayout -zz -rd gds=FILE -rd png=FILE -r flow/routed_picture.py
# Draws the macros' outlines and the signal metals M2 to M7, with M8 and M9
# (the grid) left out so that the routing shows.

import pya

# GDS layer, colour, fill transparency in the picture
LAYERS = [
    ((100, 0), 0x000000, False),  # boundary of the block and the macros
    ((20, 0), 0x6fa8dc, True),    # M2
    ((30, 0), 0x93c47d, True),    # M3
    ((40, 0), 0xf6b26b, True),    # M4
    ((50, 0), 0xe06666, True),    # M5
    ((60, 0), 0x8e7cc3, True),    # M6
    ((70, 0), 0x333333, True),    # M7
]

view = pya.LayoutView()
view.load_layout(gds, True)
view.clear_layers()
layout = view.active_cellview().layout()
for (layer, datatype), colour, filled in LAYERS:
    info = pya.LayerInfo(layer, datatype)
    if layout.find_layer(info) is None:
        raise SystemExit(f"routed_picture: layer {layer}/{datatype} is not in {gds}")
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if filled else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 1114)
print(f"routed_picture: wrote {png}")
