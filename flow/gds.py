import os
import re
import sys

import pya

level = os.environ["LEVEL"]
level_dir = os.environ["LEVEL_DIR"]
platform_dir = os.environ["PLATFORM_DIR"]

# TECHNOLOGY
# The platform's layer map and DEF options, with the LEF files given by
# absolute path. The .lyt names them relative to the DEF, and a DEF read from
# another folder would otherwise lose its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split(), os.environ["SRAM_LEF"],
        *os.environ.get("MACRO_LEFS", "").split()]
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]

layout = pya.Layout()
layout.read(os.path.join(level_dir, "final.def"), options)
top = layout.cell(level)
if top is None:
    sys.exit(f"gds: no cell {level} in final.def")

# CELL VIEWS
# Every cell below the top is emptied and filled again from the kit's GDS.
# The SRAM has no GDS in the kit and stays an empty cell.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds_files = [os.path.join(platform_dir, "gds", name) for name in
             ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds",
              "asap7sc7p5t_28_SL_220121a.gds")]
gds_files += os.environ.get("MACRO_GDS", "").split()
for path in gds_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(level)
merged_top.copy_tree(top)

allowed_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fakeram.*"))
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

merged.write(os.path.join(level_dir, "final.gds"))
print(f"gds: {level_dir}/final.gds written with {merged.cells()} cells")
