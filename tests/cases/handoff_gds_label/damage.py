"""Damaged layout: the label of the pixel input pin s_axis_tvalid removed."""

import sys

import klayout.db as db

source, damaged = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
removed = 0
for index in layout.layer_indexes():
    labels = [shape for shape in top.shapes(index).each(db.Shapes.STexts) if shape.text_string == "s_axis_tvalid"]
    for shape in labels:
        top.shapes(index).erase(shape)
        removed += 1
if not removed:
    sys.exit(f"no label s_axis_tvalid in {source}")
layout.write(damaged)
