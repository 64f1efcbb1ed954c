"""Draws the placement by unit as a small PNG, from the boxes that
scripts/layout_boxes.tcl writes.
klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd png=FILE [-rd pixels=900]"""
import pya

COLOURS = {
    "macro": 0x404040, "u_window": 0x1f77b4, "u_collect": 0x17becf, "u_pt_in": 0x9edae5,
    "u_proj": 0xff7f0e, "u_band": 0x8c564b, "u_assoc": 0xe377c2, "u_neq": 0xd62728,
    "u_regs": 0x2ca02c, "u_cfg_port": 0x98df8a, "other": 0xc7c7c7,
}
ENGINE_COLOURS = [0x9467bd, 0xc5b0d5, 0x7b4173, 0xa55194, 0xce6dbd, 0xde9ed6]

pixels = int(globals().get("pixels", 900))
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("subotica_icp")
layers = {}
die = None
for line in open(boxes):
    unit, *numbers = line.split()
    x0, y0, x1, y1 = (round(float(value) * 1000) for value in numbers)
    if unit == "die":
        die = pya.Box(x0, y0, x1, y1)
        continue
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0, unit)
    top.shapes(layers[unit]).insert(pya.Box(x0, y0, x1, y1))
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(pya.Path([pya.Point(die.left, die.bottom), pya.Point(die.left, die.top),
                                     pya.Point(die.right, die.top), pya.Point(die.right, die.bottom),
                                     pya.Point(die.left, die.bottom)], 400))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.clear_layers()
for unit, index in list(layers.items()) + [("die", outline)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    if unit.startswith("g_engine"):
        colour = ENGINE_COLOURS[int(unit.split("[")[1].rstrip("]")) % len(ENGINE_COLOURS)]
    else:
        colour = COLOURS.get(unit, 0x000000)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.name = unit
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, pixels, int(pixels * die.height() / die.width()))
