import sys

import pya

layout = pya.Layout()
layout.read(in_file)
top = layout.cell(design)
if top is None or [cell.name for cell in layout.top_cells()] != [design]:
    print(f"[ERROR] {in_file} does not have {design} as its only top cell")
    sys.exit(1)
dbu = layout.dbu

def um(value):
    return int(round(value / dbu))

# AREA
# The kit's macros fill on one raster for the whole die, which leaves most of
# the narrow gaps between the partitions' routed wires empty, and Metal2 and
# Metal3 then read under the kit's global density. Each gap is filled here
# again with fillers of the kit's minimum width, on origins of its own, in
# tiles and inside the same 3 um margin as the kit's fill.
boundary = pya.Region(top.shapes(layout.layer(189, 4)))
if boundary.count() != 1:
    print(f"[ERROR] {design} has {boundary.count()} shapes on prBoundary, one expected")
    sys.exit(1)
inner = boundary.sized(-um(3.0))
die = boundary.bbox()
tile = um(250.0)
tiles = []
for x in range(die.left, die.right, tile):
    for y in range(die.bottom, die.top, tile):
        tiles.append(pya.Box(x, y, min(x + tile, die.right), min(y + tile, die.top)))

def shapes(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_touching(index, box.enlarged(um(2.0), um(2.0))))

# FILLERS
# Each filler sits centred in a footprint 0.42 um larger in each direction.
# Footprints never overlap, so fillers stay 0.42 um apart, and a footprint
# keeps 0.21 um from the keep-out below, so fillers stay 0.42 um from other
# metal and 1 um from TRANS. Bars 2.5, 2 and 1.5 um wide go first, because a
# gap too narrow for two 1 um bars still takes one wider bar; with 1 um bars
# alone Metal2 read 34.95% against the kit's 35%. Bars along the layer's
# routing direction go before bars across it, since the gaps between wires
# are slots, and each later size fills what the ones before left, on origins
# of its own. A size that finds no room is removed again.
width = 1.0
inset = 0.21
trans = (26, 0)
no_metal_fill = (160, 0)
status = 0
for name, layer, vertical in (("Metal2", 10, True), ("Metal3", 30, False)):
    fillers = []
    sizes = [(across, length, along) for across in (2.5, 2.0, 1.5)
             for length, along in ((4.58, True), (4.58, False), (2.42, True), (2.42, False))]
    sizes += [(width, length, along) for length, along in ((4.58, True), (4.58, False), (2.42, True), (2.42, False), (1.0, True))]
    for across, length, along in sizes:
        x, y = (across, length) if along == vertical else (length, across)
        cell = layout.create_cell(f"{name}_gap_filler_{int(round(x * 100))}x{int(round(y * 100))}")
        cell.shapes(layout.layer(layer, 22)).insert(pya.Box(um(inset), um(inset), um(inset + x), um(inset + y)))
        fillers.append((cell, pya.Box(0, 0, um(x + 2 * inset), um(y + 2 * inset))))
    for box in tiles:
        metal = pya.Region()
        for datatype in (0, 2, 22, 24):
            metal += shapes(layer, datatype, box)
        keep_out = metal.sized(um(inset))
        keep_out += shapes(*trans, box).sized(um(1.0 - inset))
        keep_out += shapes(layer, 23, box) + shapes(*no_metal_fill, box)
        free = (inner & pya.Region(box)) - keep_out
        for cell, footprint in fillers:
            left = pya.Region()
            untouched = pya.Region()
            top.fill_region(free, cell.cell_index(), footprint, None, left, pya.Vector(0, 0), untouched)
            free = left + untouched
    area = 0.0
    for cell, footprint in fillers:
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        area += placed * cell.bbox().width() * cell.bbox().height() * dbu * dbu
        print(f"[INFO] {cell.name}: {placed} placed")
        if placed == 0:
            layout.delete_cell(cell.cell_index())
    print(f"[INFO] {name}: {area / 1e6:.4f} mm2 of gap fill")
    if area == 0:
        status = 1

if status:
    print("[ERROR] no gap filler placed")
    sys.exit(status)
layout.write(out_file)
print(f"[INFO] {out_file} written")
