import os

import odb

from odb_design import level, natural_key, open_database, snap_down

name, folder, settings = level()
macros = settings["macros"]
design = open_database(os.path.join(folder, "floorplan_outline.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
grid_x = round(macros["grid_um"][0] * dbu)
grid_y = round(macros["grid_um"][1] * dbu)


def um(value):
    return round(value * dbu)


def instances_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: natural_key(inst.getName()))


# Places the instance with its outline's lower left corner at (x, y), snapped
# down to the macro grid, and fixes it.
def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    x = snap_down(x, grid_x)
    y = snap_down(y, grid_y)
    inst.setLocation(x - box.xMin(), y - box.yMin())
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"macros: {inst.getName()} {orient} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})"
          f" to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")


srams = instances_of("fakeram_256x128")
sram_width = srams[0].getMaster().getWidth()
sram_height = srams[0].getMaster().getHeight()

# PARTITION
# Two SRAMs stacked in a column on each of the west and east edges, centred
# in height, with their pins turned towards the logic in the middle.
if settings["kind"] == "partition":
    if len(srams) != 4:
        raise SystemExit(f"macros: expected 4 SRAMs, found {len(srams)}")
    gap = um(macros["sram_gap_um"])
    stack = 2 * sram_height + gap
    bottom = core.yMin() + (core.dy() - stack) // 2
    columns = [
        (core.xMin(), macros["west_orient"]),
        (core.xMax() - sram_width, macros["east_orient"]),
    ]
    for index, inst in enumerate(srams):
        x, orient = columns[index // 2]
        y = bottom + (index % 2) * (sram_height + gap)
        if index % 2:
            y = snap_down(y + grid_y - 1, grid_y)
        place(inst, x, y, orient)

# TOP
# The partitions sit in a row on the south edge, port 0 at the west. The
# X-port slices share the north edge in port order, and each holds two pairs
# of SRAMs whose pins face each other across the pair's channel.
else:
    partitions = instances_of("ingress_port")
    if len(partitions) != 4 or len(srams) != 16:
        raise SystemExit(f"macros: expected 4 partitions and 16 SRAMs, found {len(partitions)} and {len(srams)}")
    partition_width = partitions[0].getMaster().getWidth()
    channel = min(um(macros["partition_channel_um"]), (core.dx() - 4 * partition_width) // 3)
    channel = snap_down(channel, grid_x)
    row_bottom = core.yMin() + um(macros.get("partition_offset_um", 0.0))
    for index, inst in enumerate(partitions):
        place(inst, core.xMin() + index * (partition_width + channel), row_bottom, "R0")

    # Channels between partitions carry routing alone.
    partition_top = row_bottom + partitions[0].getMaster().getHeight()
    for index in range(3):
        left = partitions[index].getBBox().xMax()
        right = partitions[index + 1].getBBox().xMin()
        if right > left:
            odb.dbBlockage_create(block, left, row_bottom, right, partition_top)

    slice_width = core.dx() // 4
    pair_channel = um(macros["pair_channel_um"])
    pair_width = 2 * sram_width + pair_channel
    top = core.yMax() - sram_height
    for index, inst in enumerate(srams):
        port, member = divmod(index, 4)
        pair, side = divmod(member, 2)
        half_left = core.xMin() + port * slice_width + pair * slice_width // 2
        left = half_left + (slice_width // 2 - pair_width) // 2
        if side == 0:
            place(inst, left, top, macros["west_orient"])
        else:
            place(inst, left + sram_width + pair_channel + grid_x - 1, top, macros["east_orient"])

design.writeDb(os.path.join(folder, "floorplan_macros.odb"))
