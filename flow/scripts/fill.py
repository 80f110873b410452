import os
import sys

import pya

# The kit's fill macros read the active cell view, so the layout is named on
# klayout's command line as well as in in_file.
view = pya.CellView.active()
if not view.is_valid() or os.path.realpath(view.filename()) != os.path.realpath(in_file):
    print(f"[ERROR] {in_file} is not the layout loaded on the command line")
    sys.exit(1)
layout = view.layout()
top = layout.cell(design)
if top is None or [cell.name for cell in layout.top_cells()] != [design]:
    print(f"[ERROR] {in_file} does not have {design} as its only top cell")
    sys.exit(1)

# TEMPORARY SHAPES
# The macros fill only inside a seal ring. A block has none, so a ring on
# EdgeSeal and keep-outs on the front-end nofill layers are drawn for the run
# and removed before writing. The input must hold none of its own.
edge_seal = layout.layer(39, 0)
activ_nofill = layout.layer(1, 23)
poly_nofill = layout.layer(5, 23)
for index in (edge_seal, activ_nofill, poly_nofill):
    if not top.begin_shapes_rec(index).at_end():
        print(f"[ERROR] {in_file} already has shapes on {layout.get_info(index)}")
        sys.exit(1)

# Fill stops 3 um inside the die, so that metal just outside it keeps the
# largest of the kit's fill spacings (TM1Fil.c) wherever the block is placed.
boundary = pya.Region(top.shapes(layout.layer(189, 4)))
if boundary.count() != 1:
    print(f"[ERROR] {design} has {boundary.count()} shapes on prBoundary, one expected")
    sys.exit(1)
margin = int(round(3.0 / layout.dbu))
top.shapes(edge_seal).insert(boundary - boundary.sized(-margin))

# No device layer may lie over a cell, so Activ and GatPoly fill is kept off
# every instance, partitions included.
outlines = pya.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
outlines.merge()
top.shapes(activ_nofill).insert(outlines)
top.shapes(poly_nofill).insert(outlines)

# KIT FILL MACROS
# The Activ and GatPoly step runs flat and sizes every contact and gate of the
# die before it is clipped to the free area. It took 23 minutes and 15 GB on
# the top, so no_activ is offered to leave it out.
macros = os.path.join(os.environ["KLAYOUT_PATH"], "tech", "macros")
areas = ["Metal", "TopMetal"] if "no_activ" in globals() else ["ActGatP", "Metal", "TopMetal"]
cells_before = {cell.cell_index() for cell in layout.each_cell()}

# METAL FILL SPACING
# In batch mode the Metal macro keeps its default spacing (1.5 and 2.0 um),
# which left Metal2 to Metal5 under the kit's density over the routed
# channels. With a main window (klayout -z) it asks for the spacing in a
# dialog, which is answered here with the kit's minimum for every layer.
application = pya.Application.instance()
if application.main_window() is None:
    print("[ERROR] no main window: run klayout with -z, so that the metal fill spacing can be set")
    sys.exit(1)
answered = []

def answer_spacing():
    dialog = pya.QApplication.activeModalWidget()
    if dialog is None or dialog.windowTitle != "Metal Fill Distances":
        return
    value = lambda member: member() if callable(member) else member
    form = value(dialog.layout)
    fields = [value(form.itemAt(index).widget) for index in range(value(form.count))]
    fields = [field for field in fields if isinstance(field, pya.QLineEdit)]
    for field in fields:
        field.text = str(fill_spacing)
    answered.append(len(fields))
    dialog.accept()

fill_spacing = 0.42
timer = pya.QTimer()
timer.timeout = answer_spacing
timer.start(200)
for area in areas:
    print(f"[INFO] fill {area}")
    pya.Macro(os.path.join(macros, f"sg13g2_filler_{area}.lym")).run()
timer.stop()
if answered != [5]:
    print(f"[ERROR] the metal fill spacing dialog was answered {answered}, expected once with five layers")
    sys.exit(1)
print(f"[INFO] metal fill spacing {fill_spacing} um on Metal1 to Metal5")

for index in (edge_seal, activ_nofill, poly_nofill):
    top.shapes(index).clear()

# RESULT CHECKS
status = 0
if [cell.name for cell in layout.top_cells()] != [design]:
    print(f"[ERROR] top cells after fill: {[cell.name for cell in layout.top_cells()]}")
    status = 1
for index in (edge_seal, activ_nofill, poly_nofill):
    if not top.begin_shapes_rec(index).at_end():
        print(f"[ERROR] shapes left on {layout.get_info(index)}")
        status = 1
for cell in layout.each_cell():
    if cell.cell_index() in cells_before:
        continue
    parents = [layout.cell(index).name for index in cell.each_parent_cell()]
    if parents != [design]:
        print(f"[ERROR] fill cell {cell.name} is placed in {parents}")
        status = 1
    count = sum(parent.child_inst().size() for parent in cell.each_parent_inst())
    print(f"[INFO] {cell.name}: {count} placed")
if status:
    sys.exit(status)

layout.write(out_file)
print(f"[INFO] {out_file}: {sum(1 for cell in layout.each_cell())} cells")
application.exit(0)
