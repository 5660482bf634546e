# Picture of the area that the ECO changed, drawn by klayout -zz with -rd
# lyt=, def_file=, nets= (a file of rerouted net names) and png=. New cells
# are red, the wires of rerouted nets orange, other cells blue and macros grey.
import pya

technology = pya.Technology.create_technology("flow")
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = 1
options.lefdef_config.net_property_name = 2

# Name prefixes of the new cells, the SWAPS change's unless -rd prefixes= gives others
new_cells = tuple(globals().get("prefixes", "eco_swaps_ u_map.swap_count").split())

with open(nets) as listing:
    rerouted = set(listing.read().split())
if not rerouted:
    raise SystemExit("picture_eco: no rerouted nets listed")

view = pya.LayoutView()
view.load_layout(def_file, options, "flow")
layout = view.active_cellview().layout()
top = layout.top_cell()

# Cells by kind, and the area of the new ones
macro_layer = layout.layer(1000, 0)
cell_layer = layout.layer(1001, 0)
new_layer = layout.layer(1002, 0)
area = pya.Box()
for instance in top.each_inst():
    if instance.cell.name.startswith(("VIA", "FILLER", "DECAP", "TAP")):
        continue
    name = str(instance.property(1) or "")
    if instance.cell.name.startswith("fake"):
        top.shapes(macro_layer).insert(instance.bbox())
    elif name.startswith(new_cells):
        top.shapes(new_layer).insert(instance.bbox())
        area += instance.bbox()
    else:
        top.shapes(cell_layer).insert(instance.bbox())
if area.empty():
    raise SystemExit("picture_eco: no ECO cell in the layout")

# Wires of the rerouted nets
wire_layer = layout.layer(1003, 0)
found = set()
for metal in range(1, 8):
    index = layout.find_layer(metal * 10 if metal > 1 else 19, 0)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        net = str(shape.property(2) or "")
        if net in rerouted:
            top.shapes(wire_layer).insert(shape)
            found.add(net)
print(f"picture_eco: wires of {len(found)} of {len(rerouted)} rerouted nets drawn")

view.clear_layers()
for source, frame, fill, dither in [
    ("1001/0", 0x3060a0, 0xb8cce8, 0),
    ("1000/0", 0x303030, 0x909090, 0),
    ("1003/0", 0xe07000, 0xe07000, 0),
    ("1002/0", 0xc00000, 0xf04040, 0),
]:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.max_hier_levels = 1
margin = 8000
window = area.enlarged(pya.Vector(margin, margin))
view.zoom_box(pya.DBox(window) * layout.dbu)
width = 1400
view.save_image(png, width, int(width * window.height() / window.width()))
