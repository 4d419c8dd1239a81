import os
import re

import openroad

from settings import load


def environment_list(name):
    return os.environ.get(name, "").split()


def level():
    return os.environ["LEVEL"], os.environ["LEVEL_DIR"], load(os.environ["SETTINGS"])


def read_views(tech):
    openroad.Design(tech).evalTclString("suppress_message STA 1212")
    tech.readLef(os.environ["TECH_LEF"])
    for lef in environment_list("CELL_LEFS") + [os.environ["SRAM_LEF"]] + environment_list("MACRO_LEFS"):
        tech.readLef(lef)
    for lib in environment_list("SLOW_LIBS") + environment_list("MACRO_LIBS_SLOW"):
        tech.readLiberty(lib)


# The Tech object must outlive the design that it serves.
kept = []


def open_netlist(netlist, top):
    tech = openroad.Tech()
    kept.append(tech)
    read_views(tech)
    design = openroad.Design(tech)
    design.readVerilog(netlist)
    design.link(top)
    return design


def open_database(path):
    tech = openroad.Tech()
    kept.append(tech)
    design = openroad.Design(tech)
    design.readDb(path)
    return design


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def microns(design, value):
    return design.micronToDBU(value)


def snap_down(value, step, origin=0):
    return origin + (value - origin) // step * step


def snap_up(value, step, origin=0):
    return origin + -(-(value - origin) // step) * step
