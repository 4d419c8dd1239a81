#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from sim_common import BROKEN, MISS, PASS, broken, compile_and_run, design_files, mutate

PHASES = ["rst_n", "rst_core_n", "rst_half_n", "rst_qtr_n"]
SIGNALS = 24

# MUTANTS
# Each removes the reset of one control register from a copy of one RTL file.
MUTANTS = {
    "axi_address_held": (
        "rtl/axi_lite_slave.sv",
        "      address_held <= 1'b0;\n      data_held <= 1'b0;\n",
        "      data_held <= 1'b0;\n",
    ),
    "skid_out_valid": (
        "rtl/skid_buffer.sv",
        "      out_valid <= 1'b0;\n      skid_valid <= 1'b0;\n",
        "      skid_valid <= 1'b0;\n",
    ),
}

LINE_FORMS = {
    "early": re.compile(r"EARLY (\d+) of (\d+) samples before the rst_n depth had an unknown output$"),
    "ready": re.compile(r"READY after (\S+) in (\d+) clk_qtr cycles$"),
    "not_ready": re.compile(r"NOT READY .*"),
    "phase": re.compile(r"PHASE (\S+) samples (\d+)$"),
    "signal": re.compile(r"SIGNAL (.+) unknown in (\d+) of (\d+) samples$"),
    "unknown": re.compile(r"UNKNOWN (.+) at (\S+) ns in phase (\S+)$"),
    "level": re.compile(r"LEVEL (?!errors).*"),
    "totals": re.compile(r"LEVEL errors (\d+), ready misses (\d+)$"),
    "verdict": re.compile(r"FOUR-STATE (PASS|FAIL)$"),
    "finish": re.compile(r".*\$finish called at \d+ \(1ps\)$"),
}


def parse(lines):
    found = {name: [] for name in LINE_FORMS}
    for line in lines:
        for name, form in LINE_FORMS.items():
            match = form.match(line)
            if match:
                found[name].append(match)
                break
        else:
            broken(f"unparsed line from the run: {line}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/corner_turn.json")
    parser.add_argument("--bench", default="tb/sim_four_state_tb.sv")
    parser.add_argument("--sram-model", default="tb/fakeram_256x128.sv")
    parser.add_argument("--build", default="build/sim/four_state")
    parser.add_argument("--mutant", choices=sorted(MUTANTS))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    files = design_files(args.design)
    if args.mutant:
        build = build / args.mutant
        files = mutate(files, build, MUTANTS[args.mutant])
    lines = compile_and_run("sim_four_state_tb", [args.sram_model] + files + [args.bench], build, args.timeout)
    found = parse(lines)

    # COMPLETENESS
    phases = {match.group(1): int(match.group(2)) for match in found["phase"]}
    if [match.group(1) for match in found["phase"]] != PHASES:
        broken(f"phases {list(phases)} instead of {PHASES}")
    if any(count == 0 for count in phases.values()):
        broken(f"a phase took no samples: {phases}")
    if len(found["signal"]) != SIGNALS or len(found["totals"]) != 1 or len(found["verdict"]) != 1 \
            or len(found["early"]) != 1 or len(found["finish"]) != 1:
        broken("the run's summary is incomplete")

    # VERDICT
    early_unknown, early_samples = (int(value) for value in found["early"][0].groups())
    print(f"four-state: {early_unknown} of {early_samples} samples before the rst_n depth had an unknown output")
    for match in found["unknown"]:
        print(f"four-state: {match.group(1)} first unknown at {match.group(2)} ns after {match.group(3)}")
    for line in lines:
        if line.startswith(("LEVEL ", "NOT READY", "READY")):
            print(f"four-state: {line}")
    unknown = {match.group(1): int(match.group(2)) for match in found["signal"] if int(match.group(2))}
    samples = int(found["signal"][0].group(3))
    level_errors, ready_misses = (int(value) for value in found["totals"][0].groups())
    passed = not unknown and level_errors == 0 and ready_misses == 0
    if passed != (found["verdict"][0].group(1) == "PASS"):
        broken("the bench's verdict disagrees with its own counts")

    phase_text = ", ".join(f"{name} {count}" for name, count in phases.items())
    if passed:
        print(f"four-state: PASS, {SIGNALS} control groups known in all {samples} samples ({phase_text})")
        return PASS
    for name, count in unknown.items():
        print(f"four-state: MISS {name} unknown in {count} of {samples} samples")
    print(f"four-state: FAIL, {len(unknown)} groups unknown, {level_errors} level errors, "
          f"{ready_misses} ready misses")
    return MISS


if __name__ == "__main__":
    sys.exit(main())
