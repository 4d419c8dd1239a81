import collections
import os
import re

import odb

from odb_design import level, open_database

name, folder, settings = level()
path = os.path.join(folder, "floorplan_outline.odb")
design = open_database(path)
block = design.getBlock()
database = block.getDataBase()

# SCAN TWINS
# Rising-edge flops become SDFH and falling-edge flops SDFL, at the same
# drive and threshold voltage. A flop without a twin stops the stage.
FLOP = re.compile(r"DFF(?P<edge>[HL])QNx(?P<drive>[123])_ASAP7_75t_(?P<vt>L|R|SL)")


def twin_of(master):
    match = FLOP.fullmatch(master.getName())
    if match is None:
        return None
    twin = database.findMaster(f"SDF{match['edge']}x{match['drive']}_ASAP7_75t_{match['vt']}")
    if twin is None:
        raise SystemExit(f"scan_swap: no scan twin in the kit for {master.getName()}")
    return twin


enable_port = block.findBTerm("scan_enable")
if enable_port is None:
    raise SystemExit("scan_swap: the design has no scan_enable port")
enable = enable_port.getNet()
if enable is None:
    enable = odb.dbNet_create(block, "scan_enable")
    enable_port.connect(enable)

# SWAP
# swapMaster refuses a master with more pins (ODB-0045), so each flop is
# rebuilt under its own name, which keeps the register names of the netlist.
# Until the chains are stitched, SI shares the D net, so that the flop
# captures the same data whatever SE is.
swapped = collections.Counter()
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if not master.getName().startswith("DFF"):
        continue
    twin = twin_of(master)
    if twin is None:
        raise SystemExit(f"scan_swap: {inst.getName()} is a {master.getName()}, which has no scan twin")
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    missing = [pin for pin, net in nets.items() if net is None]
    if missing:
        raise SystemExit(f"scan_swap: {inst.getName()} has no net on {' '.join(missing)}")
    placed = inst.isPlaced()
    location = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    inst_name = inst.getName()

    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, twin, inst_name)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(enable)
    scan.findITerm("SI").connect(nets["D"])
    if placed:
        scan.setOrient(orient)
        scan.setLocation(*location)
        scan.setPlacementStatus(status)
    swapped[(master.getName(), twin.getName())] += 1

left = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
if left:
    raise SystemExit(f"scan_swap: {len(left)} flops were not swapped, first {left[:5]}")
if not swapped:
    raise SystemExit("scan_swap: the design has no flop")

# REPORT
with open(os.path.join(folder, "floorplan_scan.txt"), "w") as report:
    for (old, new), count in sorted(swapped.items()):
        report.write(f"{old:24s} -> {new:22s} {count:6d}\n")
    report.write(f"scan flops {sum(swapped.values())}\n")
print(open(os.path.join(folder, "floorplan_scan.txt")).read(), end="")

design.writeDb(path)
