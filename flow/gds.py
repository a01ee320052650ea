import os

import pya

# Variables from klayout -rd: def_file, gds_file, top, tech_file, lef_files and
# cell_gds_files (both separated by spaces).
lefs = lef_files.split()
cell_gds = cell_gds_files.split()

# The reader looks for LEF files from the DEF's folder, so they are given
# relative to it. From anywhere else the signal vias are lost with only a
# warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
def_dir = os.path.dirname(os.path.abspath(def_file))
options.lefdef_config.lef_files = [os.path.relpath(os.path.abspath(lef), def_dir) for lef in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit("gds: the DEF holds no cell %s" % top)

# Cells come from the DEF as outlines and pins of their LEF abstracts. They
# are emptied, and the cell layouts fill them by name. Vias made from the
# DEF and LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA")]
used = {layout.cell(instance.cell_index).name for instance in top_cell.each_inst()}
missing = sorted(set(empty) & used)
if missing:
    raise SystemExit("gds: no layout for %s" % ", ".join(missing[:20]))

for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()
# Without timestamps the same layout always gives the same file, so the
# hand-off manifest can hold the GDS's checksum.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print("gds: wrote %s with %d cells" % (gds_file, layout.cells()))
