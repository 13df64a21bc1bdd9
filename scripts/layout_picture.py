# ==========================================================================
# layout_picture.py: unit map of a placed slice as PNG
# ==========================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

dump_file, image_file = sys.argv[1], sys.argv[2]
wire_file = sys.argv[3] if len(sys.argv) > 3 else None

# Unit colours
unit_colors = {
    "g_lane[0]":      0x1f77b4,
    "g_lane[1]":      0x17becf,
    "g_lane[2]":      0x2ca02c,
    "g_lane[3]":      0x98df8a,
    "u_hpf0":         0xd62728,
    "u_hpf1":         0xff9896,
    "u_pass_control": 0x9467bd,
    "u_config_regs":  0x8c564b,
    "u_column_sum":   0xe377c2,
    "u_delay_select": 0xbcbd22,
    "u_ahb_slave":    0xff7f0e,
    "clock_buf_4":    0x1f77b4,
    "clock_buf_8":    0x08306b,
    "clock_buf_16":   0x000000,
    "clock_gate":     0x2ca02c,
    "spare":          0xd62728,
    "spare_used":     0x000000,
    "wire":           0x1f77b4,
    "sram_diode":     0xd62728,
    "diode":          0x1f77b4,
}
other_colors = {
    "other":    0xc8c8c8,
    "blockage": 0x404040,
    "soft":     0x606060,
    "macro":    0xf0e68c,
    "pin":      0x000000,
    "die":      0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rxbf_slice")
layer_of = {}


def layer(name):
    if name not in layer_of:
        layer_of[name] = layout.layer(len(layer_of) + 1, 0, name)
    return layer_of[name]


# Shapes
for line in open(dump_file):
    kind, unit, x1, y1, x2, y2 = line.split()
    box = db.Box(int(x1), int(y1), int(x2), int(y2))
    if kind == "die":
        width = 3000
        edges = [
            db.Box(box.left, box.bottom, box.right, box.bottom + width),
            db.Box(box.left, box.top - width, box.right, box.top),
            db.Box(box.left, box.bottom, box.left + width, box.top),
            db.Box(box.right - width, box.bottom, box.right, box.top),
        ]
        for edge in edges:
            top.shapes(layer("die")).insert(edge)
    elif kind == "cell":
        name = unit if unit in unit_colors or unit == "macro" else "other"
        if name == "spare_used":
            # A few cells in a large core, drawn larger to be seen
            box = box.enlarged(6000, 6000)
        top.shapes(layer(name)).insert(box)
    else:
        top.shapes(layer(kind)).insert(box)

# Routed wires of chosen nets, widened to show at the picture's scale
if wire_file:
    for line in open(wire_file):
        x1, y1, x2, y2 = (int(value) for value in line.split()[1:])
        top.shapes(layer("wire")).insert(db.Box(min(x1, x2) - 1500, min(y1, y2) - 1500,
                                                max(x1, x2) + 1500, max(y1, y2) + 1500))

# Drawing
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
palette = dict(other_colors)
palette.update(unit_colors)
names = {index: name for name, index in layer_of.items()}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = names.get(node.layer_index(), "other")
    color = palette.get(name, other_colors["other"])
    node.fill_color = color
    node.frame_color = 0x000000 if name in ("macro", "die") else color
    node.dither_pattern = 5 if name in ("blockage", "soft") else 0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# PICTURE_WINDOW="x1 y1 x2 y2" in um shows that part of the slice alone
if os.environ.get("PICTURE_WINDOW"):
    x1, y1, x2, y2 = (float(value) for value in os.environ["PICTURE_WINDOW"].split())
    view.zoom_box(db.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()
view.save_image(image_file, 1400, 900)
