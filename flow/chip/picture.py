# usage: $PYTHON_EXE picture.py BOXES PNG
# draws partitions, the memory, fixed cells and placed cells from boxes.tcl's list
import sys

import klayout.db as db
import klayout.lay as lay

boxes, png = sys.argv[1], sys.argv[2]
colours = {"die": 0x000000, "partition": 0x4070c0, "memory": 0xc04040, "cell": 0x40a040,
           "fixed": 0xe08000, "tap": 0xc0c0c0, "trunk": 0xd000d0, "wire": 0xd000d0}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("chip")
layer = {kind: layout.layer(index, 0) for index, kind in enumerate(colours, start=1)}
labels = layout.layer(99, 0)
with open(boxes) as listing:
    for line in listing:
        kind, x0, y0, x1, y1, name = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            top.shapes(layer[kind]).insert(db.DPath([db.DPoint(box.left, box.bottom),
                                                     db.DPoint(box.right, box.bottom),
                                                     db.DPoint(box.right, box.top),
                                                     db.DPoint(box.left, box.top),
                                                     db.DPoint(box.left, box.bottom)], 0.5))
            continue
        if kind == "tap":
            continue
        if kind == "wire":
            top.shapes(layer[kind]).insert(db.DPath([db.DPoint(float(x0), float(y0)),
                                                     db.DPoint(float(x1), float(y1))], 0.8))
            continue
        if kind == "trunk":
            box = box.enlarged(1.0, 1.0)
        top.shapes(layer[kind]).insert(box)
        if kind in ("partition", "memory"):
            top.shapes(labels).insert(db.DText(name, db.DTrans(box.center())))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "6")
view.show_layout(layout, False)
for kind, index in layer.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(colours).index(kind) + 1}/0"
    props.fill_color = colours[kind]
    props.frame_color = colours[kind]
    props.dither_pattern = 0 if kind in ("cell", "fixed", "trunk", "wire") else 2
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = "99/0"
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 560)
