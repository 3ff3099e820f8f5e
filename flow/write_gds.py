# ============================================================================
# write_gds.py    Final DEF and cell layouts merged into one GDS
# ============================================================================

# Run as: klayout -zz -r flow/write_gds.py -rd tech=... -rd def_file=... \
#   -rd lefs="..." -rd cells="..." -rd top=... -rd out=... -rd allow_empty=REGEX

import re
import sys

import pya

lef_files = lefs.split()
cell_files = cells.split()
empty_allowed = re.compile(allow_empty)

# ----------------------------------------------------------------------------
# DEF with absolute LEF paths
# ----------------------------------------------------------------------------

# LEF paths in a technology file count from the DEF's folder, and a DEF
# read with a wrong one loses its vias with only a warning, so every LEF is
# named by its absolute path
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cell_files:
    layout.read(path)

# ----------------------------------------------------------------------------
# Top cell alone, checked
# ----------------------------------------------------------------------------

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print(f"empty cell {cell.name} (a macro without layout)")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("ERROR: no via cells, the DEF lost its LEF")
    errors += 1

# Without time stamps, two writes of one layout give the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print(f"Wrote {out}: {sum(1 for _ in merged.each_cell())} cells, {vias} via cells, {errors} errors")
sys.exit(1 if errors else 0)
