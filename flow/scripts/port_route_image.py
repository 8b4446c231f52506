# ----------------------------------------------------------------------------
# flow/scripts/port_route_image.py          Routed partition picture for runs/
# ----------------------------------------------------------------------------
import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()

# Boundary, then the routing layers from M2 up, M5 with the supply straps
styles = [
    ((100, 0), "#000000", 1),
    ((20, 0),  "#9ecae1", 0),
    ((30, 0),  "#41ab5d", 0),
    ((40, 0),  "#fd8d3c", 0),
    ((50, 0),  "#cb181d", 0),
]
for (layer, datatype), colour, pattern in styles:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = props.fill_color
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(out, 500, 1400)
