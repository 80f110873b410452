import sys

import pya

# LAYERS AND LEF
# The LEF files and the layer map are given with whole paths. Paths in the
# kit's .lyt count from the DEF's folder, and a GDS streamed with a wrong one
# silently loses its vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# The platform's .lyt tags wires and patches with their net name but leaves the
# vias bare. Net names are left out, so that a router's min-area patch and the
# via pads that complete it stay one shape to a tool that merges by property.
options.lefdef_config.net_property_name = None

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# Every cell that the DEF placed is emptied and filled from its own GDS. A cell
# met again in a later file (the cells inside a partition) replaces the
# earlier copy rather than doubling its shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge)

# Only the design's own tree is written.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# The SRAM layouts hold a few bit-cell frames (BITKIT) that are empty by design.
empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
empty = [name for name in empty if "_BITKIT_" not in name]
for name in empty:
    print(f"[ERROR] cell {name} has no layout")

result.write(out_file)
print(f"[INFO] {out_file}: {result.cells()} cells")
sys.exit(1 if empty else 0)
