import fnmatch
import functools
import os

import odb

from odb_design import level, natural_key, open_database

name, folder, settings = level()
design = open_database(os.path.join(folder, "floorplan_macros.odb"))
block = design.getBlock()
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return round(value * dbu)


@functools.cache
def macros_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: natural_key(inst.getName()))


def centre_x(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2


# SPANS
# Each rule names the stretch of its edge that its pins share.
def span_of(rule, index):
    kind = rule.get("span", "core")
    if kind == "core":
        horizontal = rule["edge"] in ("south", "north")
        return (core.xMin(), core.xMax()) if horizontal else (core.yMin(), core.yMax())
    if kind == "between_srams":
        srams = macros_of("fakeram_256x128")
        west = max(inst.getBBox().xMax() for inst in srams if centre_x(inst) < core.xCenter())
        east = min(inst.getBBox().xMin() for inst in srams if centre_x(inst) > core.xCenter())
        return west, east
    if kind == "partition":
        box = macros_of("ingress_port")[index].getBBox()
        return box.xMin(), box.xMax()
    if kind == "slice":
        width = core.dx() // 4
        return core.xMin() + index * width, core.xMin() + (index + 1) * width
    if kind == "above_partitions":
        bottom = max(inst.getBBox().yMax() for inst in macros_of("ingress_port")) + um(rule.get("offset_um", 0))
        return bottom, core.yMax()
    raise SystemExit(f"pins: unknown span {kind}")


def tracks(layer, low, high):
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "VERTICAL":
        positions = grid.getGridX()
    else:
        positions = grid.getGridY()
    return [position for position in positions if low <= position <= high]


# A pin of a partition's port that the top port drives straight down, if the
# macro has one of that name.
def partner_position(rule, index, port):
    if "partner" not in rule:
        return None
    inst = macros_of("ingress_port")[index]
    iterm = inst.findITerm(port.replace(rule["partner"][0].format(index=index), rule["partner"][1], 1))
    if iterm is None:
        return None
    box = iterm.getBBox()
    if rule["edge"] in ("south", "north"):
        return (box.xMin() + box.xMax()) // 2
    return (box.yMin() + box.yMax()) // 2


def pin_box(layer, edge, position):
    width = layer.getWidth()
    length = max(um(0.24), -(-layer.getArea() * dbu * dbu // width) if layer.getArea() else 0)
    half = width // 2
    if edge == "south":
        return position - half, die.yMin(), position + half, die.yMin() + length
    if edge == "north":
        return position - half, die.yMax() - length, position + half, die.yMax()
    if edge == "west":
        return die.xMin(), position - half, die.xMin() + length, position + half
    return die.xMax() - length, position - half, die.xMax(), position + half


def place_pins(rule, ports, low, high, index):
    layer = tech.findLayer(rule["layer"])
    free = tracks(layer, low, high)
    if len(free) < len(ports):
        raise SystemExit(f"pins: {len(ports)} pins of {rule['ports']} need more than {len(free)} tracks")
    # Pins are spread over the span, or packed from its low end at a fixed
    # number of tracks apart.
    step = rule.get("spacing_tracks", len(free) / len(ports))
    if step * (len(ports) - 1) >= len(free):
        raise SystemExit(f"pins: {len(ports)} pins of {rule['ports']} at {step} tracks do not fit")
    used = set()
    for order, port in enumerate(ports):
        choice = int(order * step) if "spacing_tracks" in rule else int((order + 0.5) * step)
        partner = partner_position(rule, index, port.getName())
        if partner is not None:
            choice = min(range(len(free)), key=lambda track: abs(free[track] - partner))
        while choice in used:
            choice += 1
        if choice >= len(free):
            raise SystemExit(f"pins: no free track left for {port.getName()}")
        used.add(choice)
        pin = odb.dbBPin_create(port)
        odb.dbBox_create(pin, layer, *pin_box(layer, rule["edge"], free[choice]))
        pin.setPlacementStatus("FIRM")


# PLACEMENT
ports = {port.getName(): port for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")}
placed = set()
for rule in settings["pins"]:
    indexed = "{index}" in " ".join(rule["ports"])
    for index in range(4 if indexed else 1):
        patterns = [pattern.format(index=index) for pattern in rule["ports"]]
        chosen = []
        for pattern in patterns:
            chosen += sorted((name for name in ports if fnmatch.fnmatchcase(name, pattern) and name not in placed),
                             key=natural_key)
        if not chosen:
            raise SystemExit(f"pins: no port matches {patterns}")
        low, high = span_of(rule, index)
        place_pins(rule, [ports[name] for name in chosen], low, high, index)
        placed.update(chosen)
        print(f"pins: {len(chosen)} of {patterns} on the {rule['edge']} edge")

missing = sorted(set(ports) - placed, key=natural_key)
if missing:
    raise SystemExit(f"pins: no rule places {missing[:10]}")

design.writeDb(os.path.join(folder, "floorplan_pins.odb"))
