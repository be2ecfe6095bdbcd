"""Stream the final DEF to GDS with the kit's cell layouts (run under KLayout's Python)."""
import glob
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", "fakeram7_256x34.lef")]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts
# The DEF gives each cell only its pins and outline. The abstracts are
# emptied and the kit's layouts read over them. The SRAM has no layout in
# the kit and stays a black box.
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
kit_cells = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in kit_cells:
        cell.clear()
for path in cell_gds:
    layout.read(path)

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = []
for cell in layout.each_cell():
    if cell.name in kit_cells and cell.is_empty():
        missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(set(missing))))
    sys.exit(1)

layout.write(gds_file)
print("wrote %s, top cell %s" % (gds_file, top.name))
