#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from sim_common import MISS, PASS, broken, compile_and_run, design_files, mutate

PHASES = ["rst_n", "after shift"]

# MUTANTS
# Each changes the divider in a copy of rtl/clock_divider.sv.
MUTANTS = {
    "half_inverted": (
        "rtl/clock_divider.sv",
        "  assign half_divided = ~count[0];\n",
        "  assign half_divided = count[0];\n",
    ),
    "sync_phase": (
        "rtl/clock_divider.sv",
        "      count <= 2'd2;\n",
        "      count <= 2'd1;\n",
    ),
    "falling_edge": (
        "rtl/clock_divider.sv",
        "  always_ff @(posedge clk_core_tree) begin\n    sync_sampled <= div_sync;\n",
        "  always_ff @(negedge clk_core_tree) begin\n    sync_sampled <= div_sync;\n",
    ),
    "sync_stops": (
        "rtl/clock_divider.sv",
        "    sync_sampled <= div_sync;\n",
        "    sync_sampled <= div_sync | sync_sampled;\n",
    ),
}

LINE_FORMS = {
    "phase": re.compile(r"PHASE (.+) clk_half edges (\d+), clk_qtr edges (\d+), core samples (\d+), "
                        r"div_sync pulses (\d+), misses (\d+)$"),
    "miss": re.compile(r"MISS (.+) at (\S+) ns in phase (.+)$"),
    "verdict": re.compile(r"CLOCK-PHASE (PASS|FAIL)$"),
    "finish": re.compile(r".*\$finish called at \d+ \(1ps\)$"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/corner_turn.json")
    parser.add_argument("--bench", default="tb/sim_clock_phase_tb.sv")
    parser.add_argument("--sram-model", default="tb/fakeram_256x128.sv")
    parser.add_argument("--build", default="build/sim/clock_phase")
    parser.add_argument("--mutant", choices=sorted(MUTANTS))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    files = design_files(args.design)
    if "rtl/clock_divider.sv" not in files:
        broken(f"{args.design} has no rtl/clock_divider.sv")
    if args.mutant:
        build = build / args.mutant
        files = mutate(files, build, MUTANTS[args.mutant])
    lines = compile_and_run("sim_clock_phase_tb", [args.sram_model] + files + [args.bench], build, args.timeout)

    found = {name: [] for name in LINE_FORMS}
    for line in lines:
        for name, form in LINE_FORMS.items():
            match = form.match(line)
            if match:
                found[name].append(match)
                break
        else:
            broken(f"unparsed line from the run: {line}")

    # COMPLETENESS
    if [match.group(1) for match in found["phase"]] != PHASES:
        broken(f"phases {[match.group(1) for match in found['phase']]} instead of {PHASES}")
    if len(found["verdict"]) != 1 or len(found["finish"]) != 1:
        broken("the run's summary is incomplete")

    # VERDICT
    misses = 0
    for match in found["phase"]:
        name, half, qtr, samples, pulses, phase_misses = match.groups()
        print(f"clock-phase: {name}: {half} clk_half and {qtr} clk_qtr rising edges, "
              f"{samples} core edges against div_sync's phase, {pulses} div_sync pulses at that phase, "
              f"{phase_misses} misses")
        if int(half) == 0 or int(qtr) == 0 or int(samples) == 0:
            misses += 1
            print(f"clock-phase: MISS no divided edge or phase sample in phase {name}")
        misses += int(phase_misses)
    for match in found["miss"]:
        print(f"clock-phase: MISS {match.group(1)} at {match.group(2)} ns ({match.group(3)})")
    if (misses == 0) != (found["verdict"][0].group(1) == "PASS"):
        broken("the bench's verdict disagrees with its own counts")
    if misses:
        print(f"clock-phase: FAIL, {misses} misses")
        return MISS
    print("clock-phase: PASS, every divided rising edge on a clk_core rising edge at div_sync's phase")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
