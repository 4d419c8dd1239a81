import argparse
import pathlib
import sys

import openroad

PASS = 0
MISS = 1
BROKEN = 2

# Macros that each level must hold, so that a database of the wrong level or
# without its macros is never measured.
MACROS = {
    "ingress_port": {"fakeram_256x128": 4},
    "corner_turn": {"fakeram_256x128": 16, "ingress_port": 4},
}


def broken(message):
    print(f"utilization: BROKEN {message}")
    sys.exit(BROKEN)


def physical_only(master):
    # Fill and decap cells go in after placement and are not part of the utilization.
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--min", type=float, required=True, help="lowest utilization, percent")
    parser.add_argument("--max", type=float, required=True, help="highest utilization, percent")
    args = parser.parse_args()

    if not pathlib.Path(args.database).is_file():
        broken(f"no database {args.database}")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    if block is None:
        broken(f"{args.database} holds no design")
    level = block.getName()
    if level not in MACROS:
        broken(f"block {level} is neither level")

    # AREAS
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu**2
    if core_area <= 0:
        broken("the core area is empty")
    cells = 0
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    skipped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu**2
        if master.isBlock():
            macros[master.getName()] = macros.get(master.getName(), 0) + 1
            macro_area += area
        elif physical_only(master):
            skipped += 1
        else:
            cells += 1
            cell_area += area
    if macros != MACROS[level]:
        broken(f"{level} holds macros {macros}, expected {MACROS[level]}")
    if cells == 0:
        broken("no standard cells")

    # FIGURES
    utilization = 100.0 * (cell_area + macro_area) / core_area
    logic_only = 100.0 * cell_area / (core_area - macro_area)
    print(f"utilization: {level} core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {core_area:.0f} um2")
    print(f"utilization: {cells} cells with taps, {cell_area:.1f} um2; macros {macros}, {macro_area:.1f} um2; "
          f"{skipped} fill and decap cells left out")
    print(f"utilization: {logic_only:.1f}% of the core outside the macros (for information)")
    if args.min <= utilization <= args.max:
        print(f"utilization: PASS {utilization:.2f}% of the core, cells and macros, within {args.min}% to {args.max}%")
        return PASS
    print(f"utilization: FAIL {utilization:.2f}% of the core, cells and macros, outside {args.min}% to {args.max}%")
    return MISS


if __name__ == "__main__":
    sys.exit(main())
