#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

from sim_common import BROKEN, MISS, PASS, ROOT, broken, design_files

# The partition's netlist stands in for u_port0 in the top's RTL, and the
# activity of its nets is read onto the partition's database. The top's netlist
# runs with the partitions' RTL.
BENCH_TOP = "sim_power_tb"
SCOPES = {
    "ingress_port": f"{BENCH_TOP}/bench/dut/u_port0",
    "corner_turn": f"{BENCH_TOP}/bench/dut",
}
PARTITIONS = 4
BENCH_FILES = ["tb/corner_turn_tb_pkg.sv", "tb/ingress_driver.sv", "tb/egress_checker.sv",
               "tb/corner_turn_tb.sv", "tb/sim_power_tb.sv"]
SRAM_MODEL = "tb/fakeram_256x128.sv"

# The kit's clock gates have a state table that Yosys does not read, so their
# model is written here: a latch open while CLK is low, then an AND.
GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def run(command, log, env=None, timeout=None):
    try:
        result = subprocess.run(command, cwd=ROOT, env=env, timeout=timeout, stdout=open(log, "w"),
                                stderr=subprocess.STDOUT)
    except subprocess.TimeoutExpired:
        broken(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        broken(f"{command[0]} exited {result.returncode}, see {log}")


def environment(name):
    value = os.environ.get(name)
    if not value:
        broken(f"{name} is not set; run through scripts/sim_checks.mk")
    return value


# NETLIST AND CELL MODELS
def write_netlist(database, netlist, threads):
    env = dict(os.environ, STAGE="netlist", DATABASE=str(database), NETLIST=str(netlist), NUM_THREADS=str(threads))
    run(["openroad", "-no_splash", "-exit", "scripts/idle_power.tcl"], netlist.with_suffix(".log"), env)


def write_models(libraries, models):
    commands = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}" for lib in libraries)
    run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {models}"], models.with_suffix(".log"),
        dict(os.environ, TMPDIR="/tmp"))
    gates = set()
    for lib in libraries:
        text = subprocess.run(["zcat", "-f", lib], capture_output=True, text=True).stdout
        gates.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+)", text))
    if not gates:
        broken("no clock gate cells in the typical libraries")
    with open(models, "a") as file:
        for name in sorted(gates):
            file.write(GATE_MODEL.format(name=name))


# SIMULATIONS
def replace_once(text, old, new, source):
    if text.count(old) != 1:
        broken(f"{source} holds '{old.strip()}' {text.count(old)} times, not once")
    return text.replace(old, new)


def sources(level, netlist, build_dir):
    if level == "corner_turn":
        files = [ROOT / name for name in design_files("designs/ingress_port.json")]
        return [ROOT / SRAM_MODEL, netlist] + files + [ROOT / name for name in BENCH_FILES]

    # u_port0 of a copy of the top's RTL takes the netlist, renamed so that the other ports keep the RTL.
    renamed = build_dir / "ingress_port_netlist.v"
    renamed.write_text(replace_once(netlist.read_text(), "module ingress_port (", "module ingress_port_netlist (",
                                    netlist))
    top = build_dir / "corner_turn.sv"
    top.write_text(replace_once((ROOT / "rtl/corner_turn.sv").read_text(), "  ingress_port u_port0 (",
                                "  ingress_port_netlist u_port0 (", "rtl/corner_turn.sv"))
    files = [top if name == "rtl/corner_turn.sv" else ROOT / name for name in design_files("designs/corner_turn.json")]
    return [ROOT / SRAM_MODEL, renamed] + files + [ROOT / name for name in BENCH_FILES]


# The netlist gives some 200 MB of C++, which is compiled without optimization
# to keep the build near a quarter of an hour on two jobs.
def build(models, files, build_dir, threads):
    obj = build_dir / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", BENCH_TOP,
               "--trace-saif", "--trace-underscore", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTITOP", "-Wno-ZERODLY",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--output-split", "20000",
               "--build-jobs", str(threads), "--Mdir", str(obj), "-o", BENCH_TOP]
    run(command + [str(models)] + [str(name) for name in files], build_dir / "build.log")
    return obj / BENCH_TOP


def simulate(binary, window, saif, build_dir, timeout):
    log = build_dir / f"run_{window}.log"
    command = [str(binary), "+verilator+rand+reset+2", "+test=workload", "+period_ns=0.9765625",
               f"+window={window}", f"+saif={saif}"]
    run(command, log, timeout=timeout)
    text = log.read_text()
    match = re.search(r"POWER WINDOW (\S+) (\S+) ns, bench errors (\d+), beats (\d+)", text)
    if match is None:
        broken(f"the {window} run printed no activity window, see {log}")
    start, end = float(match.group(1)), float(match.group(2))
    errors, beats = int(match.group(3)), int(match.group(4))
    if "BENCH ERROR" in text or "BENCH FAIL" in text or errors:
        broken(f"the {window} run reported bench errors, see {log}")
    if window == "idle" and beats:
        broken(f"{beats} egress beats in the idle run, see {log}")
    if window == "workload" and not beats:
        broken(f"no egress beat in the workload run, see {log}")
    print(f"idle-power: {window} window {start:.1f} to {end:.1f} ns, {beats} egress beats, no bench error")
    return start, end


def window_saif(raw, saif, start_ns, end_ns):
    """Verilator counts toggles and high time from $dumpvars on, but gives the whole
    run as DURATION and lumps the time before it into T0, so both are cut to the
    window. It also writes every package as a top instance, which OpenSTA does not
    read, so only the bench's own tree is kept."""
    duration = round((end_ns - start_ns) * 1000)
    before = round(start_ns * 1000)
    header = []
    kept = []
    depth = 0
    keep = False
    trees = 0
    with open(raw) as file:
        for line in file:
            opening = line.lstrip().startswith("(INSTANCE ")
            if depth == 1 and opening:
                keep = line.split()[1] == BENCH_TOP
                trees += keep
            if depth == 0 or (depth == 1 and not opening and not keep):
                header.append(line)
            elif keep:
                kept.append(re.sub(r"\(T0 (\d+)\)", lambda match: f"(T0 {max(0, int(match.group(1)) - before)})",
                                   line))
            depth += line.count("(") - line.count(")")
            if depth == 1:
                keep = False
    if depth != 0 or trees != 1:
        broken(f"{raw} does not close, or has {trees} trees named {BENCH_TOP}")
    text = "".join(header[:-1] + kept + header[-1:])
    if "(TIMESCALE 1ps)" not in text:
        broken(f"{raw} is not in picoseconds")
    text, count = re.subn(r"\(DURATION \d+\)", f"(DURATION {duration})", text)
    if count != 1:
        broken(f"{raw} has {count} DURATION entries")
    saif.write_text(text)


# POWER
def report_power(level_args, saif, scope, report_dir, threads):
    report_dir.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, STAGE="power", SAIF=str(saif), SCOPE=scope, REPORT_DIR=str(report_dir),
               NUM_THREADS=str(threads), **level_args)
    run(["openroad", "-no_splash", "-exit", "scripts/idle_power.tcl"], report_dir / "power.log", env)
    power = json.loads((report_dir / "power.json").read_text())
    annotation = (report_dir / "annotation.txt").read_text()
    return power, annotation


def standard_cell_power(power):
    groups = {name.lower(): values["total"] for name, values in power.items() if isinstance(values, dict)}
    for group in ("total", "sequential", "combinational", "clock", "macro", "pad"):
        if group not in groups:
            broken(f"the power report has no {group} group: {sorted(groups)}")
    return groups["total"] - groups["macro"] - groups["pad"], groups


def annotated_share(annotation):
    """Pins whose activity came from the simulation, out of every pin counted."""
    counts = {}
    for line in annotation.splitlines():
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if match is None:
            broken(f"unparsed line in the activity annotation report: {line}")
        counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts or sum(counts.values()) == 0:
        broken(f"the activity annotation report has no SAIF count: {counts}")
    return counts["saif"], sum(counts.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(SCOPES), default="ingress_port")
    parser.add_argument("--database", required=True, help="the level's placed or routed database")
    parser.add_argument("--spef", default="", help="parasitics; without, estimated from placement")
    parser.add_argument("--macro-lib", action="append", default=[], help="typical Liberty of a hardened partition")
    parser.add_argument("--partition-result", help="the partition's result.json, for the top's flat figure")
    parser.add_argument("--max-ratio", type=float, required=True, help="idle over load, percent")
    parser.add_argument("--build", default="build/sim/idle_power")
    parser.add_argument("--workload-activity", help="a SAIF of an earlier workload run, instead of a new one")
    parser.add_argument("--idle-activity", help="a SAIF for the idle side, instead of the idle run")
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="lowest share of pins with simulated activity, percent")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            broken(f"{tool} is not on PATH")
    database = pathlib.Path(args.database).resolve()
    if not database.is_file():
        broken(f"no database {database}")
    for path in args.macro_lib + [args.partition_result or "", args.spef]:
        if path and not pathlib.Path(path).is_file():
            broken(f"no file {path}")
    if args.level == "corner_turn" and not (args.macro_lib and args.partition_result):
        broken("the top needs the partition's Liberty and result")
    build_dir = pathlib.Path(args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    libraries = environment("TYPICAL_LIBS").split()
    environment("PLATFORM_DIR")

    # SIMULATIONS ON THE LEVEL'S NETLIST
    given = {"workload": args.workload_activity, "idle": args.idle_activity}
    saifs = {}
    for name, path in given.items():
        if path:
            saifs[name] = pathlib.Path(path).resolve()
            if not saifs[name].is_file():
                broken(f"no activity file {path}")
            print(f"idle-power: {name} activity taken from {saifs[name]}")
    if len(saifs) < 2:
        netlist = build_dir / f"{args.level}.v"
        models = build_dir / "cell_models.v"
        write_netlist(database, netlist, args.threads)
        write_models([lib for lib in libraries if "fakeram" not in lib], models)
        binary = build(models, sources(args.level, netlist, build_dir), build_dir, args.threads)
    for window in ("workload", "idle"):
        if window in saifs:
            continue
        raw = build_dir / f"{window}_raw.saif"
        start, end = simulate(binary, window, raw, build_dir, args.timeout)
        saifs[window] = build_dir / f"{window}.saif"
        window_saif(raw, saifs[window], start, end)

    # STANDARD-CELL POWER ON THE DATABASE
    level_args = {"DATABASE": str(database), "SPEF": args.spef, "SDC": f"constraints/{args.level}.func.sdc",
                  "MACRO_LIBS": " ".join(str(pathlib.Path(lib).resolve()) for lib in args.macro_lib)}
    results = {}
    for name, saif in saifs.items():
        power, annotation = report_power(level_args, saif, SCOPES[args.level], build_dir / f"power_{name}",
                                         args.threads)
        cells, groups = standard_cell_power(power)
        annotated, pins = annotated_share(annotation)
        share = 100.0 * annotated / pins
        results[name] = 1000 * cells
        print(f"idle-power: {name}: standard cells {1000 * cells:.3f} mW (sequential {1000 * groups['sequential']:.3f}, "
              f"combinational {1000 * groups['combinational']:.3f}, clock {1000 * groups['clock']:.3f}); "
              f"macros {1000 * groups['macro']:.3f} mW left out")
        print(f"idle-power: {name}: simulated activity on {annotated} of {pins} pins ({share:.1f}%)")
        if share < args.min_annotated:
            broken(f"activity from the {name} run reached {share:.1f}% of the pins, below {args.min_annotated}%")
    if results["workload"] <= 0:
        broken("no standard-cell power under the workload")
    (build_dir / "result.json").write_text(json.dumps({"level": args.level, "database": str(database),
                                                       "workload_mw": results["workload"],
                                                       "idle_mw": results["idle"]}, indent=2) + "\n")
    parasitics = f"parasitics from {args.spef}" if args.spef else "parasitics estimated from placement, not extracted"
    print(f"idle-power: {database}, {parasitics}")

    # FLAT FIGURE OF THE TOP
    # Every partition is taken at the power of u_port0, whose netlist was simulated
    # under the same workload on all four ports.
    ratio = 100.0 * results["idle"] / results["workload"]
    if args.level == "corner_turn":
        partition = json.loads(pathlib.Path(args.partition_result).read_text())
        if partition.get("level") != "ingress_port":
            broken(f"{args.partition_result} is not a partition result")
        print(f"idle-power: top's own cells {ratio:.2f}% idle over load")
        workload = results["workload"] + PARTITIONS * partition["workload_mw"]
        idle = results["idle"] + PARTITIONS * partition["idle_mw"]
        ratio = 100.0 * idle / workload
        print(f"idle-power: flat, top and {PARTITIONS} partitions of {partition['database']}: "
              f"{idle:.3f} mW idle, {workload:.3f} mW under the workload")

    if ratio <= args.max_ratio:
        print(f"idle-power: PASS idle standard-cell power {ratio:.2f}% of the workload's, limit {args.max_ratio}%")
        return PASS
    print(f"idle-power: FAIL idle standard-cell power {ratio:.2f}% of the workload's, limit {args.max_ratio}%")
    return MISS


if __name__ == "__main__":
    sys.exit(main())
