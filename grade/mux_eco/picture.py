# Picture of the area that release 2.1's ECO changed, drawn by klayout -zz with -rd lyt=,
# def_file=, mux= (the mux cell's instance name), tap= and root= (net names) and png=.
# The tap net's wires are orange (the trunk with its new segment and the landing it took
# over), the root net's wires green, the mux cell red, other cells blue and macros grey.
import pya

technology = pya.Technology.create_technology("flow")
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = 1
options.lefdef_config.net_property_name = 2

view = pya.LayoutView()
view.load_layout(def_file, options, "flow")
layout = view.active_cellview().layout()
top = layout.top_cell()

macro_layer = layout.layer(1000, 0)
cell_layer = layout.layer(1001, 0)
mux_layer = layout.layer(1002, 0)
found_mux = False
for instance in top.each_inst():
    if instance.cell.name.startswith(("VIA", "FILLER", "DECAP", "TAP")):
        continue
    name = str(instance.property(1) or "")
    if instance.cell.name.startswith("fake"):
        top.shapes(macro_layer).insert(instance.bbox())
    elif name == mux:
        top.shapes(mux_layer).insert(instance.bbox())
        found_mux = True
    else:
        top.shapes(cell_layer).insert(instance.bbox())
if not found_mux:
    raise SystemExit(f"picture: no instance {mux}")

tap_layer = layout.layer(1003, 0)
root_layer = layout.layer(1004, 0)
area = pya.Box()
for metal in range(1, 8):
    index = layout.find_layer(metal * 10 if metal > 1 else 19, 0)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        net = str(shape.property(2) or "")
        if net == tap:
            top.shapes(tap_layer).insert(shape)
            area += shape.bbox()
        elif net == root:
            top.shapes(root_layer).insert(shape)
if area.empty():
    raise SystemExit(f"picture: no wire of {tap}")

view.clear_layers()
for source, frame, fill, dither in [
    ("1001/0", 0x3060a0, 0xb8cce8, 0),
    ("1000/0", 0x303030, 0x909090, 0),
    ("1004/0", 0x00a000, 0x00a000, 0),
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
margin = 4000
window = area.enlarged(pya.Vector(margin, margin))
view.zoom_box(pya.DBox(window) * layout.dbu)
width = 1400
view.save_image(png, width, int(width * window.height() / window.width()))
print(f"picture: {tap} and {root} around the mux {mux}")
