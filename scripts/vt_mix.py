import argparse
import pathlib
import sys

import openroad

PASS = 0
MISS = 1
BROKEN = 2

VT_SUFFIXES = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


def broken(message):
    print(f"vt-mix: BROKEN {message}")
    sys.exit(BROKEN)


def flavour(name):
    for suffix, vt in VT_SUFFIXES.items():
        if name.endswith(suffix):
            return vt
    return None


def counted(master):
    # Instances as flow/place.tcl counts them: no macros and no taps. Fill and
    # decap cells, which come after placement, are left out as well.
    name = master.getName()
    return not (master.isBlock() or name.startswith(("TAPCELL", "FILLER", "DECAP"))
                or master.getType() == "CORE_SPACER")


def open_block(path):
    if not pathlib.Path(path).is_file():
        broken(f"no database {path}")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        broken(f"{path} holds no design")
    return tech, design, block


def swap_to_slvt(tech, design, block, share, output):
    """Write a copy of the database with every n-th counted cell on its SLVT master."""
    database = tech.getDB()
    step = max(1, round(1.0 / share))
    swapped = 0
    for index, inst in enumerate(inst for inst in block.getInsts() if counted(inst.getMaster())):
        name = inst.getMaster().getName()
        if index % step or flavour(name) == "SLVT":
            continue
        stem = name.rsplit("_", 1)[0]
        master = database.findMaster(f"{stem}_SL")
        if master is None:
            broken(f"no SLVT master for {name}")
        if not inst.swapMaster(master):
            broken(f"{inst.getName()} could not take {master.getName()}")
        swapped += 1
    design.writeDb(output)
    print(f"vt-mix: {swapped} cells moved to SLVT, written to {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--max-slvt", type=float, required=True, help="highest SLVT share, percent of instances")
    parser.add_argument("--swap-share", type=float, help="write a copy with this share of cells on SLVT and stop")
    parser.add_argument("--output", help="database written by --swap-share")
    args = parser.parse_args()

    tech, design, block = open_block(args.database)
    if args.swap_share is not None:
        if not args.output or not 0 < args.swap_share <= 1:
            broken("--swap-share needs a share in (0, 1] and --output")
        swap_to_slvt(tech, design, block, args.swap_share, args.output)
        return PASS

    # COUNT
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not counted(master):
            continue
        vt = flavour(master.getName())
        if vt is None:
            broken(f"{inst.getName()} is on {master.getName()}, whose threshold is not known")
        counts[vt] += 1
    total = sum(counts.values())
    if total == 0:
        broken("no standard cells")

    share = 100.0 * counts["SLVT"] / total
    mix = ", ".join(f"{vt} {count} ({100.0 * count / total:.1f}%)" for vt, count in counts.items())
    print(f"vt-mix: {block.getName()} {total} instances: {mix}")
    if share <= args.max_slvt:
        print(f"vt-mix: PASS SLVT on {share:.2f}% of instances, limit {args.max_slvt}%")
        return PASS
    print(f"vt-mix: FAIL SLVT on {share:.2f}% of instances, limit {args.max_slvt}%")
    return MISS


if __name__ == "__main__":
    sys.exit(main())
