import math
import os
import re

from odb_design import level, open_netlist, snap_up

name, folder, settings = level()
floorplan = settings["floorplan"]
macros = settings["macros"]
design = open_netlist(os.path.join(folder, "synth.v"), name)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def area_of(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# AREA
# Each flop is counted at the area of the scan flop that replaces it in the
# next step, so that the level starts at its utilization with full scan.
FLOP = re.compile(r"DFF(?P<edge>[HL])QNx(?P<drive>[123])_ASAP7_75t_(?P<vt>L|R|SL)")
database = block.getDataBase()
cell_area = 0.0
macro_area = 0.0
blocks = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += area_of(master)
        blocks.setdefault(master.getName(), master)
        continue
    match = FLOP.fullmatch(master.getName())
    if match is not None:
        master = database.findMaster(f"SDF{match['edge']}x{match['drive']}_ASAP7_75t_{match['vt']}")
    cell_area += area_of(master)
core_area = (cell_area + macro_area) / floorplan["utilization"]

# OUTLINE
# The core is sized to the starting utilization and the shape of the level,
# then grown where the macro arrangement needs more room.
grid_x, grid_y = macros["grid_um"]
sram = blocks["fakeram_256x128"]
sram_width = sram.getWidth() / dbu
sram_height = sram.getHeight() / dbu
if settings["kind"] == "partition":
    width = math.sqrt(core_area / floorplan["aspect"])
    height = width * floorplan["aspect"]
    least_height = 2 * sram_height + macros["sram_gap_um"] + 2 * grid_y
    if height < least_height:
        print(f"floorplan: height {height:.2f} um is raised to {least_height:.2f} um for the SRAM columns")
        height = least_height
        width = height / floorplan["aspect"]
else:
    partition = blocks["ingress_port"]
    partition_width = partition.getWidth() / dbu
    partition_height = partition.getHeight() / dbu
    width = height = math.sqrt(core_area)
    least_width = 4 * partition_width
    least_height = partition_height + macros.get("partition_offset_um", 0.0) + sram_height + floorplan["least_band_um"]
    if width < least_width:
        print(f"floorplan: width {width:.2f} um is raised to {least_width:.2f} um for the partition row")
        width = least_width
    if height < least_height:
        print(f"floorplan: height {height:.2f} um is raised to {least_height:.2f} um for the partitions and slices")
        height = least_height

width = snap_up(width, grid_x)
height = snap_up(height, grid_y)
margin = floorplan["core_margin_um"]
die = (0, 0, width + 2 * margin, height + 2 * margin)
core = (margin, margin, width + margin, height + margin)
design.evalTclString(
    "initialize_floorplan -site asap7sc7p5t"
    f" -die_area {{{' '.join(f'{value:.3f}' for value in die)}}}"
    f" -core_area {{{' '.join(f'{value:.3f}' for value in core)}}}"
)
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

utilization = (cell_area + macro_area) / (width * height)
with open(os.path.join(folder, "floorplan_outline.txt"), "w") as report:
    report.write(f"cell_area_um2 {cell_area:.1f}\n")
    report.write(f"macro_area_um2 {macro_area:.1f}\n")
    report.write(f"core_um {width:.3f} x {height:.3f}\n")
    report.write(f"die_um {die[2]:.3f} x {die[3]:.3f}\n")
    report.write(f"utilization_pct {100 * utilization:.1f}\n")
print(open(os.path.join(folder, "floorplan_outline.txt")).read(), end="")

design.writeDb(os.path.join(folder, "floorplan_outline.odb"))
