import collections
import fnmatch
import sys
import tomllib

import odb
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
        "scan_max_length": 1000,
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
        "scan_max_length": 1000,
        "edges": {"ing?_*": "south", "egr?_*": "north", "axi_*": "west", "clk_*": "west",
                  "rst*": "west", "div_sync": "west", "scan_*": "west"},
    },
}
ASPECT_TOLERANCE = 0.03
SYNCHRONIZER_FIRST_STAGE = "*.first_stage_reg"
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


# SCAN CHAINS
# Chains are traced from each own scan_in pin through SI pins, buffers and
# inverters to a scan_out pin. Clock trees are told apart by the ports and
# flops that their clock pins trace back to.
def sample(names):
    return f", first {', '.join(names[:3])}" if names else ""


def is_flop(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDF"))


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def scan_loads(net, seen=None):
    seen = set() if seen is None else seen
    if net is None or net.getId() in seen:
        return [], []
    seen.add(net.getId())
    serial_inputs = [iterm.getInst() for iterm in net.getITerms()
                     if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI"]
    ports = [bterm.getName() for bterm in net.getBTerms()
             if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_repeater(inst):
            outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
            more_inputs, more_ports = scan_loads(outputs[0] if outputs else None, seen)
            serial_inputs += more_inputs
            ports += more_ports
    return serial_inputs, ports


def trace_chain(block, index):
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port is not None else None
    flops = []
    seen = set()
    while True:
        serial_inputs, ports = scan_loads(net)
        if len(serial_inputs) + len(ports) != 1:
            ending = "forks" if serial_inputs or ports else "stops"
            return flops, None, f"{ending} after {flops[-1].getName() if flops else 'its scan_in'}"
        if ports:
            return flops, ports[0], None
        inst = serial_inputs[0]
        if inst.getId() in seen:
            return flops, None, f"loops at {inst.getName()}"
        seen.add(inst.getId())
        flops.append(inst)
        net = inst.findITerm("QN").getNet()


def clock_sources(net, memo, depth=0):
    if net is None:
        return frozenset()
    if net.getId() in memo:
        return memo[net.getId()]
    sources = {bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"}
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if driver is not None and depth < 16:
        inst = driver.getInst()
        if is_flop(inst) or inst.getMaster().isBlock():
            sources.add(inst.getName())
        elif inst.getMaster().getName().startswith("ICG"):
            sources |= clock_sources(inst.findITerm("CLK").getNet(), memo, depth + 1)
        else:
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    sources |= clock_sources(iterm.getNet(), memo, depth + 1)
    memo[net.getId()] = frozenset(sources)
    return memo[net.getId()]


def tree_name(sources):
    kept = sorted(source for source in sources if source not in ("clk_scan", "scan_mode"))
    return "+".join(kept) or "none"


def find_chains(block, target):
    chains = []
    for index in range(target["scan_chains"]):
        flops, port, problem = trace_chain(block, index)
        if problem is None and port != f"scan_out[{index}]":
            problem = f"ends on {port}"
        chains.append({"index": index, "flops": flops, "problem": problem})
    return chains


def check_chains(block, target):
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    record(not plain, "scan flops", f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops{sample(plain)}")

    chains = find_chains(block, target)
    whole = [chain for chain in chains if chain["problem"] is None]
    broken = [f"{chain['index']} {chain['problem']}" for chain in chains if chain["problem"] is not None]
    record(len(whole) == target["scan_chains"], "scan chain count",
           f"{len(whole)} chains from scan_in to scan_out, target {target['scan_chains']}{sample(broken)}")

    placed = collections.Counter(inst.getName() for chain in whole for inst in chain["flops"])
    missing = [inst.getName() for inst in flops if placed[inst.getName()] != 1]
    record(not missing, "scan chain coverage",
           f"{len(flops) - len(missing)} of {len(flops)} flops on exactly one whole chain{sample(missing)}")

    longest = max(chains, key=lambda chain: len(chain["flops"]))
    record(len(longest["flops"]) <= target["scan_max_length"], "scan chain length",
           f"longest chain {longest['index']} has {len(longest['flops'])} flops, limit {target['scan_max_length']}")

    memo = {}
    mixed = []
    lengths = collections.defaultdict(list)
    for chain in chains:
        trees = {tree_name(clock_sources(inst.findITerm("CLK").getNet(), memo)) for inst in chain["flops"]}
        if len(trees) > 1:
            mixed.append(f"{chain['index']}: {' and '.join(sorted(trees))}")
        elif trees:
            lengths[trees.pop()].append(len(chain["flops"]))
    record(not mixed, "scan chain trees", f"{len(mixed)} chains cross clock trees{sample(mixed)}")
    for tree, values in sorted(lengths.items()):
        print(f"  tree {tree}: {len(values)} chains of {min(values)} to {max(values)} flops")

    ends = [f"{chain['index']} on {chain['flops'][-1].getName()}" for chain in chains if chain["flops"]
            and fnmatch.fnmatchcase(chain["flops"][-1].getName(), SYNCHRONIZER_FIRST_STAGE)]
    record(not ends, "scan chain ends", f"{len(ends)} chains end on a synchronizer's first stage{sample(ends)}")


# MUTANT
# A copy of the placed database with one fault for each chain check: a flop
# turned back into a plain flop, two flops of different trees traded between
# chains, two chains joined into one, and a chain whose last flop is named as
# a synchronizer's first stage.
def mutate(database_path, level, mutant_path):
    target = TARGETS[level]
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(database_path)
    block = design.getBlock()
    database = block.getDataBase()
    chains = find_chains(block, target)
    if any(chain["problem"] for chain in chains):
        raise SystemExit("check_floorplan: the database to mutate has broken chains")
    memo = {}

    def tree(inst):
        return tree_name(clock_sources(inst.findITerm("CLK").getNet(), memo))

    def serial_net(inst):
        return inst.findITerm("SI").getNet()

    def move(iterm, net):
        iterm.disconnect()
        iterm.connect(net)

    # A plain flop in the middle of chain 0.
    victim = chains[0]["flops"][10]
    nets = {pin: victim.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    victim_name = victim.getName()
    location = victim.getLocation()
    plain = database.findMaster(victim.getMaster().getName().replace("SDFH", "DFFHQN"))
    odb.dbInst_destroy(victim)
    victim = odb.dbInst_create(block, plain, victim_name)
    victim.setLocation(*location)
    victim.setPlacementStatus("PLACED")
    for pin, net in nets.items():
        victim.findITerm(pin).connect(net)

    # A flop traded between chain 1 and a chain of another tree.
    first = chains[1]
    other = next(chain for chain in chains[2:-3] if tree(chain["flops"][0]) != tree(first["flops"][0]))
    a, b = first["flops"][5], other["flops"][5]
    a_next, b_next = first["flops"][6], other["flops"][6]
    a_in, b_in = serial_net(a), serial_net(b)
    move(a.findITerm("SI"), b_in)
    move(b.findITerm("SI"), a_in)
    move(a_next.findITerm("SI"), b.findITerm("QN").getNet())
    move(b_next.findITerm("SI"), a.findITerm("QN").getNet())

    # The last two chains joined into one longer than the limit.
    tail, head = chains[-2], chains[-1]
    joint = tail["flops"][-1].findITerm("QN").getNet()
    port = block.findBTerm(f"scan_out[{tail['index']}]")
    if port.getNet() == joint:
        port.disconnect()
    else:
        stage = next(iterm for iterm in port.getNet().getITerms() if iterm.isOutputSignal()).getInst()
        while True:
            stage_input = next(iterm for iterm in stage.getITerms() if iterm.isInputSignal())
            if stage_input.getNet() == joint:
                stage_input.disconnect()
                break
            stage = next(iterm for iterm in stage_input.getNet().getITerms() if iterm.isOutputSignal()).getInst()
    move(head["flops"][0].findITerm("SI"), joint)

    # A chain that ends on a synchronizer's first stage.
    chains[-3]["flops"][-1].rename(SYNCHRONIZER_FIRST_STAGE.replace("*", "mutant_sync"))

    design.writeDb(mutant_path)
    print(f"check_floorplan: mutant written to {mutant_path}")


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
    max_length = settings.get("scan", {}).get("max_length")
    record(max_length is not None and max_length <= target["scan_max_length"], "settings scan chain length",
           f"{max_length} against {target['scan_max_length']}")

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
    record(scan_ports == target["scan_ports"], "scan ports", f"{scan_ports} scan inputs, target {target['scan_ports']}")
    check_chains(block, target)

    passed = sum(results)
    failed = len(results) - passed
    print(f"check_floorplan: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "--mutate":
        sys.exit(mutate(sys.argv[2], sys.argv[3], sys.argv[4]))
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_floorplan.py SETTINGS.toml PLACED.odb | --mutate PLACED.odb LEVEL MUTANT.odb")
    sys.exit(main(sys.argv[1], sys.argv[2]))
