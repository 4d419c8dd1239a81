import collections
import fnmatch
import math
import os
import re

import odb

from odb_design import level, open_database

name, folder, settings = level()
scan = settings["scan"]
design = open_database(os.path.join(folder, "place_global.odb"))
block = design.getBlock()
die = block.getDieArea()


def fail(message):
    raise SystemExit(f"scan_stitch: {message}")


def is_flop(inst):
    return inst.getMaster().getName().startswith(("SDF", "DFF"))


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# CLOCK ROOTS
# Each tree starts where the functional SDC defines its clock: a port, or
# the output of the buffer after a divider flop.
with open(os.environ["SDC_FILE"]) as file:
    sdc = file.read().replace("\\\n", " ")
roots = {}
for line in sdc.splitlines():
    words = line.split()
    if not words or words[0] not in ("create_clock", "create_generated_clock"):
        continue
    target = re.search(r"\[get_(ports|pins)\s+\{?([^\]}]+)\}?\]\s*$", line)
    if "-name" not in words or target is None:
        fail(f"cannot read the clock name and source of: {line.strip()}")
    clock = words[words.index("-name") + 1]
    for item in target.group(2).split():
        roots[item if target.group(1) == "ports" else tuple(item.rsplit("/", 1))] = clock
if not roots:
    fail(f"{os.environ['SDC_FILE']} defines no clock")

# CLOCK TREES
# A flop's clock is traced back through buffers, inverters, clock gates and
# the scan muxes to its root. Mux inputs that end on clk_scan or scan_mode
# reach no functional root and drop out.
traced = {}


def trace(net, depth=0):
    if net.getId() in traced:
        return traced[net.getId()]
    if depth > 16:
        fail(f"clock net {net.getName()} is more than 16 cells from a port")
    found = set()
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT" and bterm.getName() in roots:
            found.add(roots[bterm.getName()])
    driver = driver_of(net)
    if driver is not None and not found:
        inst = driver.getInst()
        master = inst.getMaster()
        key = (inst.getName(), driver.getMTerm().getName())
        if key in roots:
            found.add(roots[key])
        elif master.getName().startswith("ICG"):
            found |= trace(inst.findITerm("CLK").getNet(), depth + 1)
        elif not master.isBlock() and not is_flop(inst):
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    found |= trace(iterm.getNet(), depth + 1)
    traced[net.getId()] = found
    return found


flops = [inst for inst in block.getInsts() if is_flop(inst)]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
if plain:
    fail(f"{len(plain)} flops have no scan twin, first {plain[:5]}")
tree_of = {}
for inst in flops:
    clock_net = inst.findITerm("CLK").getNet()
    clocks = trace(clock_net) if clock_net is not None else set()
    if len(clocks) != 1:
        fail(f"{inst.getName()} is clocked by {sorted(clocks) or 'no clock'}")
    tree_of[inst.getName()] = next(iter(clocks))

# SYNCHRONIZERS
# A first stage is stitched directly ahead of its second stage, so that its
# output reaches that flop alone and never ends a chain.
def loads_through_buffers(net, depth=0):
    flops_found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_flop(inst) and iterm.getMTerm().getName() == "D":
            flops_found.append(inst)
        elif depth < 4 and inst.getMaster().getName().startswith(("BUF", "INV")):
            output = inst.findITerm("Y").getNet()
            if output is not None:
                flops_found += loads_through_buffers(output, depth + 1)
    return flops_found


pattern = scan["synchronizer_first_stage"]
follower = {}
for inst in flops:
    if not fnmatch.fnmatchcase(inst.getName(), pattern):
        continue
    seconds = loads_through_buffers(inst.findITerm("QN").getNet())
    if len(seconds) != 1:
        fail(f"synchronizer {inst.getName()} drives {len(seconds)} flops, expected its second stage alone")
    if tree_of[seconds[0].getName()] != tree_of[inst.getName()]:
        fail(f"synchronizer {inst.getName()} and its second stage are on different trees")
    follower[inst.getName()] = seconds[0]

# UNITS
# A unit is a flop, or a synchronizer's two stages, placed where its last
# flop is.
units = collections.defaultdict(list)
paired = {second.getName() for second in follower.values()}
for inst in flops:
    if inst.getName() in paired:
        continue
    members = [inst] + ([follower[inst.getName()]] if inst.getName() in follower else [])
    units[tree_of[inst.getName()]].append((centre(members[-1]), members))


# CLOCK GROUPS
# The flops behind one clock gate, or on one root net, hang on one branch of
# the tree and see the clock within a few ps of each other. Between branches
# the tree leaves 30 to 60 ps, and a shift path from one branch to another
# then needs hold buffers: in run C10, 11,642 of the partition's 14,969 hold
# buffers sat in front of scan inputs. A chain therefore takes a group's
# flops one after another and changes branch once a group.
def group_of(item):
    net = item[1][-1].findITerm("CLK").getNet()
    return net.getName()

# CHAINS PER TREE
# Each tree gets the chains that its flops need at the longest length, and
# the remaining chains go one at a time to the tree with the longest chains.
chains = scan["chains"]
max_length = scan["max_length"]
sizes = {tree: sum(len(members) for _, members in items) for tree, items in units.items()}
shares = {tree: math.ceil(size / max_length) for tree, size in sizes.items()}
if sum(shares.values()) > chains:
    fail(f"{sum(sizes.values())} flops need {sum(shares.values())} chains of {max_length}, only {chains} are set")
for _ in range(chains - sum(shares.values())):
    longest = max(shares, key=lambda tree: (sizes[tree] / shares[tree], tree))
    shares[longest] += 1

# SCAN PORTS
ports = []
for index in range(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"no scan_in[{index}] or scan_out[{index}] port")
    ports.append((index, scan_in, scan_out))


def pin_point(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"{bterm.getName()} has no pin shape")
    return ((boxes[0].xMin() + boxes[0].xMax()) / 2, (boxes[0].yMin() + boxes[0].yMax()) / 2)


# The chains run away from the edge that holds the scan pins and back, so
# that both ends lie near their pins. Along that edge is the coordinate u,
# and away from it v.
first_pin = pin_point(ports[0][1])
gaps = {"west": first_pin[0] - die.xMin(), "east": die.xMax() - first_pin[0],
        "south": first_pin[1] - die.yMin(), "north": die.yMax() - first_pin[1]}
edge = min(gaps, key=gaps.get)


def along(point):
    x, y = point
    return {"north": (x, die.yMax() - y), "south": (x, y - die.yMin()),
            "west": (y, x - die.xMin()), "east": (y, die.xMax() - x)}[edge]


# ORDER
# A tree's units are cut into stripes of equal count across the edge. Each
# stripe is split in two lanes: the chain goes out along the first lane and
# back along the second, in short serpentine rows.
def serpentine(items, outward):
    if not items:
        return []
    us = [along(point)[0] for point, _ in items]
    vs = [along(point)[1] for point, _ in items]
    width = max(us) - min(us) + 1
    height = max(vs) - min(vs) + 1
    row_height = max(math.sqrt(width * height / len(items)) * 2, 1)
    rows = collections.defaultdict(list)
    for item, v in zip(items, vs):
        rows[int((v - min(vs)) // row_height)].append(item)
    ordered = []
    for number, key in enumerate(sorted(rows, reverse=not outward)):
        ordered += sorted(rows[key], key=lambda item: along(item[0])[0], reverse=number % 2 == 1)
    return ordered


def mean(values):
    values = list(values)
    return sum(values) / len(values)


# A tree's groups are taken in order of their centres along the edge, each
# group's flops in short serpentine rows, and that sequence is cut into
# stripes of equal count. A stripe's pieces of groups are then dealt in turn,
# in order of distance from the edge, to the outward and the return lane.
planned = []
for tree in sorted(units):
    groups = collections.defaultdict(list)
    for item in units[tree]:
        groups[group_of(item)].append(item)
    order = sorted(groups, key=lambda net: (mean(along(point)[0] for point, _ in groups[net]),
                                            mean(along(point)[1] for point, _ in groups[net]), net))
    sequence = [(net, item) for net in order for item in serpentine(groups[net], True)]
    count = shares[tree]
    stripes = [[] for _ in range(count)]
    done = 0
    for net, item in sequence:
        stripes[min(count - 1, done * count // sizes[tree])].append((net, item))
        done += len(item[1])
    for members in stripes:
        pieces = collections.defaultdict(list)
        for net, item in members:
            pieces[net].append(item)
        by_distance = sorted(pieces.values(), key=lambda piece: mean(along(point)[1] for point, _ in piece))
        out = [item for piece in by_distance[0::2] for item in serpentine(piece, True)]
        back = [item for piece in reversed(by_distance[1::2]) for item in serpentine(piece, False)]
        centre_u = mean(along(point)[0] for _, (point, _) in members)
        planned.append({"tree": tree, "lanes": (out, back), "u": centre_u})

# Chains and port pairs are matched in order along the edge. A chain goes out
# along the lane nearer its scan_in pin.
planned.sort(key=lambda chain: chain["u"])
ports.sort(key=lambda port: (along(pin_point(port[1]))[0] + along(pin_point(port[2]))[0]) / 2)
for chain, (index, scan_in, scan_out) in zip(planned, ports):
    out, back = chain["lanes"]
    if along(pin_point(scan_in))[0] > along(pin_point(scan_out))[0]:
        out, back = back, out
    chain["index"] = index
    chain["ports"] = (scan_in, scan_out)
    chain["flops"] = [inst for _, members in out + back for inst in members]

# STITCH
# SI of every scan flop leaves the D net it shared since the swap. scan_out
# keeps the port buffer that synthesis gave it, now fed by the last flop in
# place of the tie cell.
ties = set()
for chain in planned:
    scan_in, scan_out = chain["ports"]
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet_create(block, scan_in.getName())
        scan_in.connect(net)
    if any(iterm.isInputSignal() for iterm in net.getITerms()):
        fail(f"{scan_in.getName()} already has loads")
    for inst in chain["flops"]:
        serial_in = inst.findITerm("SI")
        serial_in.disconnect()
        serial_in.connect(net)
        net = inst.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{inst.getName()}_scan")
            inst.findITerm("QN").connect(net)

    out_net = scan_out.getNet()
    driver = driver_of(out_net) if out_net is not None else None
    if driver is None:
        fail(f"{scan_out.getName()} has no driver")
    inst = driver.getInst()
    if inst.getMaster().getName().startswith("TIE"):
        ties.add(inst)
        scan_out.disconnect()
        scan_out.connect(net)
    else:
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        tie = driver_of(inputs[0].getNet()) if len(inputs) == 1 and inputs[0].getNet() is not None else None
        if tie is None or not tie.getInst().getMaster().getName().startswith("TIE"):
            fail(f"{scan_out.getName()} is driven by {inst.getName()}, not by a tied buffer")
        ties.add(tie.getInst())
        inputs[0].disconnect()
        inputs[0].connect(net)

# Tie cells that served scan_out alone are removed, with their nets.
removed = 0
for tie in ties:
    nets = [iterm.getNet() for iterm in tie.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if any(net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()) for net in nets):
        continue
    odb.dbInst_destroy(tie)
    for net in nets:
        odb.dbNet_destroy(net)
    removed += 1

enable = block.findBTerm("scan_enable").getNet()
unenabled = [inst.getName() for inst in flops if inst.findITerm("SE").getNet() != enable]
if unenabled:
    fail(f"{len(unenabled)} scan flops are not on scan_enable, first {unenabled[:5]}")

# REPORT
# Lengths count flops. Wire is the sum of the Manhattan steps between pins
# and flops along the chain.
def wire(chain):
    points = [pin_point(chain["ports"][0])] + [centre(inst) for inst in chain["flops"]] + [pin_point(chain["ports"][1])]
    steps = zip(points, points[1:])
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in steps) / block.getDbUnitsPerMicron()


planned.sort(key=lambda chain: chain["index"])
with open(os.path.join(folder, "scan_chains.txt"), "w") as report:
    report.write(f"{'chain':>5}  {'tree':9}  {'length':>6}  {'wire_um':>8}  {'branch_changes':>14}  "
                 "first flop -> last flop\n")
    for chain in planned:
        nets = [inst.findITerm("CLK").getNet().getId() for inst in chain["flops"]]
        changes = sum(a != b for a, b in zip(nets, nets[1:]))
        report.write(f"{chain['index']:5d}  {chain['tree']:9}  {len(chain['flops']):6d}  {wire(chain):8.0f}  "
                     f"{changes:14d}  {chain['flops'][0].getName()} -> {chain['flops'][-1].getName()}\n")
    for tree in sorted(sizes):
        lengths = [len(chain["flops"]) for chain in planned if chain["tree"] == tree]
        report.write(f"tree {tree}: {sizes[tree]} flops, {len(lengths)} chains of {min(lengths)} to {max(lengths)}\n")
    report.write(f"scan pins on the {edge} edge, {len(follower)} synchronizers, {removed} tie cells removed\n")
print(open(os.path.join(folder, "scan_chains.txt")).read(), end="")

design.writeDb(os.path.join(folder, "place_scan.odb"))
