"""Base layer fill of a metal-only change at the top.

klayout -b -r base_fill.py -rd in_file=CHANGED -rd base_file=BASE -rd out_file=OUT -rd design=jpe_top

CHANGED is the changed top filled on the metal layers only (fill.py with
no_activ). The Activ and GatPoly fill of the base's filled top is copied
into it unchanged, flat in the top cell, so that the changed GDS keeps the
base layers of the base. Fails when CHANGED already has such fill or BASE
has none.
"""
import sys

import pya

FRONT_END_FILL = [(1, 22), (5, 22)]  # Activ and GatPoly fill

changed = pya.Layout()
changed.read(in_file)
base = pya.Layout()
base.read(base_file)
top = changed.cell(design)
base_top = base.cell(design)
if top is None or base_top is None:
    print(f"[ERROR] {design} missing in {in_file} or {base_file}")
    sys.exit(1)

copied = 0
for layer, datatype in FRONT_END_FILL:
    target = changed.layer(layer, datatype)
    if not top.begin_shapes_rec(target).at_end():
        print(f"[ERROR] {in_file} already has fill on {layer}/{datatype}")
        sys.exit(1)
    source = base.layer(layer, datatype)
    region = pya.Region(base_top.begin_shapes_rec(source))
    if region.is_empty():
        print(f"[ERROR] {base_file} has no fill on {layer}/{datatype}")
        sys.exit(1)
    top.shapes(target).insert(region)
    copied += region.count()
    print(f"{layer}/{datatype}: {region.count()} fill shapes taken from the base")

changed.write(out_file)
print(f"base fill: {copied} shapes on Activ and GatPoly copied to {out_file}")
