"""Read-back of the GDS against the LEF abstract: one top cell of the macro's name and size, every pin shape of the
abstract drawn on its layer in the layout, and each signal pin labelled with its name."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("layer_map", help="the kit's KLayout technology file")
args = parser.parse_args()

# Drawing, pin and label layers of the kit's metals
with open(args.layer_map) as file:
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'(M\d(?:\.PIN|\.LABEL)?) : (\d+)/(\d+)'", file.read())}

# Macro name, size and pin rectangles of the abstract
macro = None
size = None
pins = {}
with open(args.lef) as file:
    pin = layer = None
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins.setdefault((pin, layer), []).append([float(word) for word in words[1:5]])

failures = []
if macro is None or size is None or not pins:
    sys.exit(f"check_gds: no macro, size or pins in {args.lef}")

layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [macro]:
    failures.append(f"top cells {tops}, the abstract names {macro}")
    top = layout.top_cells()[0]
else:
    top = layout.cell(macro)

outline = top.dbbox()
if (round(outline.left, 3), round(outline.bottom, 3), round(outline.right, 3), round(outline.top, 3)) != \
        (0.0, 0.0, size[0], size[1]):
    failures.append(f"layout extent {outline}, abstract size {size[0]} by {size[1]}")

# Each pin rectangle must lie on metal of its layer, drawn or pin shape, and a signal pin must carry its name as a
# label there. The router's wires stop short of the block edge, so the outer end of an edge pin is a pin shape only.
def region(name):
    index = layout.find_layer(*layers[name]) if name in layers else None
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)).merged()


metal = {}
labels = {}
missing = 0
unlabelled = 0
for (pin, layer), rectangles in sorted(pins.items()):
    if layer not in layers:
        failures.append(f"pin {pin} on {layer}, which the kit's layer map lacks")
        continue
    if layer not in metal:
        metal[layer] = (region(layer) + region(f"{layer}.PIN")).merged()
        labels[layer] = {}
        index = layout.find_layer(*layers[f"{layer}.LABEL"]) if f"{layer}.LABEL" in layers else None
        if index is not None:
            texts = top.begin_shapes_rec(index)
            while not texts.at_end():
                if texts.shape().is_text():
                    point = texts.shape().text.trans.disp
                    labels[layer].setdefault(texts.shape().text_string, []).append(
                        texts.trans() * db.Point(point.x, point.y))
                texts.next()
    abstract = db.Region()
    for left, bottom, right, top_edge in rectangles:
        abstract.insert(db.DBox(left, bottom, right, top_edge).to_itype(layout.dbu))
    if not (abstract - metal[layer]).is_empty():
        missing += 1
        if missing <= 5:
            failures.append(f"pin {pin} on {layer} is not drawn in the layout")
    if pin not in ("VDD", "VSS"):
        points = labels[layer].get(pin, [])
        if not any(abstract.interacting(db.Region(db.Box(point, point).enlarged(1, 1))).count() for point in points):
            unlabelled += 1
            if unlabelled <= 5:
                failures.append(f"pin {pin} on {layer} has no label of its name in the layout")

shapes = sum(len(rectangles) for rectangles in pins.values())
print(f"gds: top cell {top.name}, extent {outline.width():.3f} by {outline.height():.3f} um, "
      f"{shapes} shapes of {len(pins)} pin layers checked, {missing} not drawn, {unlabelled} unlabelled")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("PASS gds")
