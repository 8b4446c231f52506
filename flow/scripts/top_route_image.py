# ----------------------------------------------------------------------------
# top_route_image.py                          Routed-layout picture for runs/
# ----------------------------------------------------------------------------
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = False
lefdef.produce_via_geometry = False
lefdef.produce_pins = False
lefdef.produce_obstructions = True
lefdef.produce_routing = True
lefdef.produce_special_routing = False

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

# Signal routing by layer over the die outline and the macros' M4
# obstruction. Supply straps are left out, so that they hide no wire.
styles = {
    "OUTLINE": ("#000000", 1),
    "M4":      ("#9a9a9a", 1),
    "M2":      ("#1f4e9c", 1),
    "M3":      ("#2e8b57", 1),
    "M5":      ("#c07a00", 1),
    "M6":      ("#b03060", 1),
    "M7":      ("#6a3d9a", 1),
}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name if info.name else str(info.layer)
    if name not in styles or info.datatype != 0:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}"
    props.fill_color = int(styles[name][0][1:], 16)
    props.frame_color = props.fill_color
    props.dither_pattern = styles[name][1]
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(out, 1600, 900)
