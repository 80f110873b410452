import sys

import pya

# LAYER MAP
# Each routing layer has a drawing, a pin and a label datatype in the kit's
# map. Only layers that have all three are read.
drawing = {}
pin = {}
label = {}
with open(layer_map) as table:
    for line in table:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = fields
        key = (int(number), int(datatype))
        if name == "NAME" and purposes.endswith("/PIN"):
            label[purposes[:-4]] = key
        elif "NET" in purposes.split(","):
            drawing[name] = key
        elif purposes == "PIN,LEFPIN":
            pin[name] = key
routing = [name for name in drawing if name in pin and name in label]
if not routing:
    print(f"[ERROR] no routing layer with pin and label datatypes in {layer_map}")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(design)
if top is None:
    print(f"[ERROR] {gds_file} has no cell {design}")
    sys.exit(1)


def layer_index(key):
    index = layout.find_layer(pya.LayerInfo(*key))
    return None if index is None or index < 0 else index


# PINS AND LABELS
# Coordinates are in database units. A pin shape takes the name of every
# label that lies on it, and a shape without a label is written as "-".
lines = [f"dbu {layout.dbu}"]
for name in routing:
    shapes = []
    index = layer_index(pin[name])
    if index is not None:
        for shape in top.shapes(index).each(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths):
            shapes.append([shape.bbox(), []])
    index = layer_index(label[name])
    if index is not None:
        for shape in top.shapes(index).each(pya.Shapes.STexts):
            text = shape.text
            point = pya.Point(text.x, text.y)
            owners = [entry for entry in shapes if entry[0].contains(point)]
            for entry in owners:
                entry[1].append(text.string)
            if not owners:
                lines.append(f"label {text.string} {name} {text.x} {text.y}")
    for box, names in shapes:
        for owner in names or ["-"]:
            lines.append(f"pin {owner} {name} {box.left} {box.bottom} {box.right} {box.top}")

# DRAWN EXTENT
# The extent of every routing layer's drawing, cells and partitions included
for name in routing:
    index = layer_index(drawing[name])
    if index is None:
        continue
    box = top.bbox_per_layer(index)
    if box.empty():
        continue
    lines.append(f"drawn {name} {box.left} {box.bottom} {box.right} {box.top}")

with open(out_file, "w") as result:
    result.write("\n".join(lines) + "\n")
print(f"[INFO] {out_file}: {sum(1 for line in lines if line.startswith('pin '))} pin shapes")
