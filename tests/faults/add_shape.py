import sys

import klayout.db as db

if len(sys.argv) != 9:
    sys.exit("usage: add_shape.py IN.gds OUT.gds LAYER DATATYPE LEFT BOTTOM RIGHT TOP (um)")
source, target, layer, datatype = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
box = db.DBox(*(float(value) for value in sys.argv[5:9]))

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
index = layout.layer(layer, datatype)
near = db.Region(top.begin_shapes_rec(index)).interacting(db.Region(box.enlarged(0.03, 0.03).to_itype(layout.dbu)))
for polygon in near.each():
    print(f"within 30 nm: {polygon.to_dtype(layout.dbu)}")
top.shapes(index).insert(box)
layout.write(target)
print(f"added {layer}/{datatype} {box} to {top.name} in {target}")
