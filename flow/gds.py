# ===========================================================================
# gds.py : stream a routed DEF out with the kit's cell layouts
# ===========================================================================
# klayout -zz -rd tech=LYT -rd lefs="..." -rd gds="..." -rd design=DEF
#         -rd top=NAME -rd out=GDS [-rd blackboxes="..."] -r flow/gds.py
# The DEF's cells are read as LEF abstracts, emptied and filled from the
# kit's GDS, so every standard cell stays an instance in the output. A
# macro is read as an empty cell (with a warning) and filled from its own
# GDS, or stays empty where blackboxes names it. The
# output carries no time stamps, so that a stream of the same DEF is the
# same file.

import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)

for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for stream in gds.split():
    layout.read(stream)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)

empty_allowed = set(globals().get("blackboxes", "").split())

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.name in empty_allowed:
        print(f"[INFO] cell {cell.name} left empty as a black box")
    elif cell.is_empty():
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(out, save_options)
print(f"[INFO] wrote {out} with {output.cells()} cells")
sys.exit(1 if errors else 0)
