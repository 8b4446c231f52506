# ----------------------------------------------------------------------------
# top_image.py                                Layout pictures for runs/
# ----------------------------------------------------------------------------
import pya

# stage: place (cells, macros and fences) or route (signal wires by layer)
routed = globals().get("stage", "place") == "route"

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_regions = True
lefdef.region_layer = "REGIONS"
lefdef.produce_placement_blockages = False
lefdef.produce_via_geometry = False
lefdef.produce_pins = False
lefdef.produce_obstructions = True
lefdef.produce_routing = routed
lefdef.produce_special_routing = False

# Flattened, so that the view draws no instance frames
layout = pya.Layout()
layout.read(source, options)
layout.flatten(layout.top_cell().cell_index(), -1, True)

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()

# Placed: die outline, standard cells by their M1, macros by their M4
# obstruction, and fences. Routed: signal wires by layer over the outline
# and the macros, with supply straps left out so that they hide no wire.
if routed:
    styles = {
        "OUTLINE": ("#000000", 1),
        "M4":      ("#9a9a9a", 1),
        "M2":      ("#1f4e9c", 1),
        "M3":      ("#2e8b57", 1),
        "M5":      ("#c07a00", 1),
        "M6":      ("#b03060", 1),
        "M7":      ("#6a3d9a", 1),
    }
else:
    styles = {
        "OUTLINE": ("#000000", 1),
        "M1":      ("#1f4e9c", 0),
        "M4":      ("#7a7a7a", 1),
        "REGIONS": ("#d0302f", 1),
    }
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name if info.name else str(info.layer)
    key = name if name in styles and info.datatype == 0 else None
    if key is None:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}"
    props.fill_color = int(styles[key][0][1:], 16)
    props.frame_color = props.fill_color
    props.dither_pattern = styles[key][1]
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(out, *((1600, 900) if routed else (1200, 700)))
