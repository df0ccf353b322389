# ============================================================================
# gds.py : GDS of the final DEF with the kit's cell layouts
# ============================================================================

# klayout -zz -r flow/scripts/gds.py -rd def_file=DEF -rd gds_file=GDS -rd lyt_file=LYT -rd lef_files="LEF.." \
#     -rd cell_gds_files="GDS.." -rd empty_cells="PATTERN.."

import fnmatch
import sys

import pya

technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options

# The technology's LEF paths count from the DEF's folder, so they are replaced by the absolute ones given
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False

# Cells come in as empty FOREIGN cells and take their layouts from the kit's GDS
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cell()

for cell_gds in cell_gds_files.split():
    layout.read(cell_gds)

# Cells of the kit's libraries that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

# Macros that have an abstract and no layout may stay empty
allowed = empty_cells.split() if "empty_cells" in globals() else []
empty = [layout.cell(index).name for index in design.each_child_cell()
         if layout.cell(index).is_empty() and not any(fnmatch.fnmatch(layout.cell(index).name, pattern) for pattern in allowed)]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {empty[0]}")

# No time stamps, so that a rebuild from the same layout writes the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"gds: wrote {gds_file} with {layout.cells()} cells")
