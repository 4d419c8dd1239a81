import fnmatch
import math
import sys
import tomllib

import openroad

# TARGETS
# Floorplan and scan targets of each level, as the specification sets them.
TARGETS = {
    "ingress_port": {
        "aspect": 2.0,
        "utilization": 0.53,
        "routing": ("M1", "M6"),
        "supply_pin_layer": "M6",
        "scan_chains": 24,
        "scan_ports": 24,
        "edges": {"ing_*": "south", "lnk_*": "north", "cfg_*": "north", "clk_*": "north",
                  "rst_*": "north", "scan_*": "north"},
    },
    "corner_turn": {
        "aspect": 1.0,
        "utilization": 0.53,
        "routing": ("M1", "M7"),
        "supply_pin_layer": "M9",
        "scan_chains": 24,
        "scan_ports": 24 + 4 * 24,
        "edges": {"ing?_*": "south", "egr?_*": "north", "axi_*": "west", "clk_*": "west",
                  "rst*": "west", "div_sync": "west", "scan_*": "west"},
    },
}
ASPECT_TOLERANCE = 0.03
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Which edge of its outline a macro's pins end up on, from the edge they
# have in the master (R0).
TURNS = {
    "R0": {"west": "west", "east": "east"},
    "MX": {"west": "west", "east": "east"},
    "MY": {"west": "east", "east": "west"},
    "R180": {"west": "east", "east": "west"},
}

results = []


def record(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def side_of(box, outline):
    centre = (box[0] + box[2]) / 2
    return "west" if centre - outline[0] < outline[2] - centre else "east"


def pins_box(shapes):
    return (min(shape[0] for shape in shapes), min(shape[1] for shape in shapes),
            max(shape[2] for shape in shapes), max(shape[3] for shape in shapes))


def edge_of(box, die):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def main(settings_path, database_path):
    with open(settings_path, "rb") as file:
        settings = tomllib.load(file)
    level = settings["level"]
    target = TARGETS[level]

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(database_path)
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"check_floorplan: {database_path} holds no design")
    dbu = block.getDbUnitsPerMicron()
    die_rect = block.getDieArea()
    core_rect = block.getCoreArea()
    die = (die_rect.xMin(), die_rect.yMin(), die_rect.xMax(), die_rect.yMax())
    core = (core_rect.xMin(), core_rect.yMin(), core_rect.xMax(), core_rect.yMax())

    # SETTINGS AGAINST TARGETS
    record(settings["floorplan"]["utilization"] == target["utilization"], "settings utilization",
           f"{settings['floorplan']['utilization']} against {target['utilization']}")
    if "aspect" in settings["floorplan"]:
        record(settings["floorplan"]["aspect"] == target["aspect"], "settings aspect",
               f"{settings['floorplan']['aspect']} against {target['aspect']}")
    layers = (settings["routing"]["min_layer"], settings["routing"]["max_layer"])
    record(layers == target["routing"], "settings routing layers", f"{layers} against {target['routing']}")
    record(settings["pdn"]["supply_pin_layer"] == target["supply_pin_layer"], "settings supply pin layer",
           f"{settings['pdn']['supply_pin_layer']} against {target['supply_pin_layer']}")
    record(settings["macros"]["halo_um"] > 0, "settings keep-out", f"halo {settings['macros']['halo_um']} um")
    chains = settings.get("scan", {}).get("chains")
    record(chains == target["scan_chains"], "settings scan chains", f"{chains} against {target['scan_chains']}")

    for rule in settings["pins"]:
        for pattern in rule["ports"]:
            probe = pattern.format(index=0).replace("*", "x")
            wanted = [edge for glob, edge in target["edges"].items() if fnmatch.fnmatchcase(probe, glob)]
            record(bool(wanted) and rule["edge"] == wanted[0], "settings pin side",
                   f"{pattern} on the {rule['edge']} edge, target {wanted[0] if wanted else 'none'}")

    sram = tech.getDB().findMaster("fakeram_256x128")
    master_shapes = []
    for mterm in sram.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for port in mterm.getMPins():
            for geometry in port.getGeometry():
                master_shapes.append((geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()))
    master_side = side_of(pins_box(master_shapes), (0, 0, sram.getWidth(), sram.getHeight()))
    for column, facing in (("west_orient", "east"), ("east_orient", "west")):
        orient = settings["macros"][column]
        turned = TURNS.get(orient, {}).get(master_side)
        record(turned == facing, "settings sram orientation",
               f"{column} {orient} puts the pins on the {turned} side, target {facing}")

    # OUTLINE AND UTILIZATION
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    aspect = height / width
    record(abs(aspect - target["aspect"]) <= ASPECT_TOLERANCE * target["aspect"], "outline aspect",
           f"core {width:.2f} x {height:.2f} um, height over width {aspect:.3f}, target {target['aspect']}")
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight()
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    record(utilization >= target["utilization"] - 0.01, "utilization",
           f"{100 * utilization:.1f}% placed, start target {100 * target['utilization']:.0f}%")

    # KEEP-OUTS AND SRAM ORIENTATION
    halo = round(settings["macros"]["halo_um"] * dbu)
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    centre_x = (core[0] + core[2]) / 2
    for inst in srams:
        outline = inst.getBBox()
        box = (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
        intruders = []
        for cell in cells:
            cell_box = cell.getBBox()
            if (cell_box.xMin() < box[2] + halo and box[0] - halo < cell_box.xMax()
                    and cell_box.yMin() < box[3] + halo and box[1] - halo < cell_box.yMax()):
                intruders.append(cell.getName())
        record(not intruders, "keep-out", f"{inst.getName()}: {len(intruders)} cells inside its halo {intruders[:3]}")

        shapes = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            shapes.append((pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax()))
        pins = side_of(pins_box(shapes), box)
        if level == "ingress_port":
            facing = "east" if (box[0] + box[2]) / 2 < centre_x else "west"
        else:
            partner = min((other for other in srams if other is not inst and other.getBBox().yMin() == box[1]),
                          key=lambda other: abs(other.getBBox().xMin() - box[0]))
            facing = "east" if partner.getBBox().xMin() > box[0] else "west"
        record(pins == facing, "sram orientation", f"{inst.getName()} {inst.getOrient()} has its pins on the {pins} side, target {facing}")

    # PINS AND LAYERS
    highest = LAYER_ORDER.index(target["routing"][1])
    wrong_side = []
    too_high = []
    scan_ports = 0
    supply_layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers.update(box.getTechLayer().getName() for box in boxes)
            continue
        if fnmatch.fnmatchcase(name, "scan_in*"):
            scan_ports += 1
        if not boxes:
            wrong_side.append(f"{name} unplaced")
            continue
        box = boxes[0]
        edge = edge_of((box.xMin(), box.yMin(), box.xMax(), box.yMax()), die)
        wanted = [side for glob, side in target["edges"].items() if fnmatch.fnmatchcase(name, glob)]
        if not wanted or edge != wanted[0]:
            wrong_side.append(f"{name} on {edge}")
        if LAYER_ORDER.index(box.getTechLayer().getName()) > highest:
            too_high.append(f"{name} on {box.getTechLayer().getName()}")
    record(not wrong_side, "pin sides", f"{len(wrong_side)} pins off their interface's edge {wrong_side[:5]}")
    record(not too_high, "pin layers", f"{len(too_high)} pins above {target['routing'][1]} {too_high[:5]}")
    record(supply_layers == {target["supply_pin_layer"]}, "supply pin layer",
           f"{sorted(supply_layers)}, target {target['supply_pin_layer']}")

    # SCAN
    flops = sum(1 for inst in cells if inst.getMaster().getName().startswith(("DFF", "SDF")))
    record(scan_ports == target["scan_ports"], "scan ports", f"{scan_ports} scan inputs, target {target['scan_ports']}")
    longest = math.ceil(flops / target["scan_chains"])
    limit = settings.get("scan", {}).get("max_length")
    if limit is not None:
        record(longest <= limit, "scan chain length", f"{flops} flops give chains of {longest}, limit {limit}")

    passed = sum(results)
    failed = len(results) - passed
    print(f"check_floorplan: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_floorplan.py SETTINGS.toml PLACED.odb")
    sys.exit(main(sys.argv[1], sys.argv[2]))
