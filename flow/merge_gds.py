# GDS of the final DEF with the cells' layout, run as: klayout -zz -rd def_file=DEF -rd gds_file=GDS -rd top=TOP -rd allow_empty=REGEX -r merge_gds.py
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The platform's .lyt names its LEF relative to the DEF's folder, and a DEF read from anywhere else
# loses its vias with only a warning, so the LEF files are given here with full paths.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
cell_lefs = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
macro_lefs = [f"{name}.lef" for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64")]
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in ["asap7_tech_1x_201209.lef"] + cell_lefs + macro_lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: the DEF has no cell {top}")

# Cells from the LEF give way to their layout; the vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"merge_gds: {cell.name} has no layout and stays empty")
        else:
            print(f"merge_gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"merge_gds: ERROR {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(f"merge_gds: {errors} errors, {gds_file} not written")
merged.write(gds_file)
print(f"merge_gds: wrote {gds_file} with {merged.cells()} cells")
