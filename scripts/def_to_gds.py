# ----------------------------------------------------------------------
# def_to_gds.py
# Routed DEF to GDS with the cells' layouts
# ----------------------------------------------------------------------

import os
import sys

import klayout.db as db

# Settings come as -rd name=value: def_file, gds_file, technology (the
# platform's .lyt), lef_files and cell_gds_files (space-separated)
settings = globals()
def_file = settings["def_file"]
gds_file = settings["gds_file"]
lef_files = settings["lef_files"].split()
cell_gds_files = settings["cell_gds_files"].split()

technology_file = settings["technology"]
kit_technology = db.Technology()
kit_technology.load(technology_file)
options = kit_technology.load_layout_options
config = options.lefdef_config

# Cells come from their own layouts. The fakeram SRAMs ship none, so
# their cells stay empty and are listed below.
cell_layouts = []
for path in cell_gds_files:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0

design = db.Layout()
design.read(def_file, options)

# Report cells that kept only their LEF view
cell_names = set()
for layout in cell_layouts:
    cell_names.update(layout.cell(index).name for index in range(layout.cells()))
top = design.top_cell()
placed = {design.cell(instance.cell_index).name for instance in top.each_inst()}
abstract = sorted(name for name in placed - cell_names if not name.startswith("VIA_"))
print("top cell %s, %d instances" % (top.name, top.child_instances()))
print("from LEF only: %s" % (", ".join(abstract) if abstract else "none"))

# Without timestamps the same DEF always gives the same bytes
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
design.write(gds_file, save_options)
print("wrote %s" % gds_file)
sys.exit(0)
