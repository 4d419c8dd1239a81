#!/usr/bin/env bash
# Builds both levels to GDS and their views, runs the sign-off command on each
# level and the own checks, and prints where each result stands.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff-logs
results=()

step() {
  local name="$1"
  shift
  local log="build/signoff-logs/$name.log"
  echo "signoff: $name"
  if "$@" >"$log" 2>&1; then
    results+=("$name|PASS|$log")
  else
    results+=("$name|FAIL|$log")
  fi
}

# A sign-off run stands as its verdict line: PASS, OPEN (every miss pending) or FAIL.
verdict() {
  local name="$1" config="$2"
  shift 2
  local log="build/signoff-logs/$name.log"
  echo "signoff: $name"
  signoff run "$config" --out "build/signoff/$name" "$@" >"$log" 2>&1
  local line
  line=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$log" | tail -n 1)
  case "$line" in
    "SIGNOFF PASS"*) results+=("$name|PASS|$log") ;;
    "SIGNOFF OPEN"*) results+=("$name|OPEN|$log") ;;
    *) results+=("$name|FAIL|$log") ;;
  esac
}

# BUILD
step build_ingress_port make final-ingress_port views-ingress_port
step build_corner_turn make final-corner_turn views-corner_turn

# SIGN-OFF COMMAND
verdict ingress_port signoff/ingress_port.toml
verdict corner_turn signoff/corner_turn.toml

# OWN CHECKS
step flat_timing make flat-timing
step clock_tree make clock-tree
step sta_failing_cases make sta-cases
step four_state make four-state
step clock_phase make clock-phase
step utilization make utilization
step vt_mix make vt-mix
step idle_power make idle-power \
  POWER_DB_ingress_port=build/ingress_port/final.odb POWER_SPEF_ingress_port=build/ingress_port/final.spef \
  POWER_DB_corner_turn=build/corner_turn/final.odb POWER_SPEF_corner_turn=build/corner_turn/final.spef
step sim_failing_cases make sim-checks-failing
step scan_shift_ingress_port make scan-shift-ingress_port SCAN_STAGE=final
step scan_shift_corner_turn make scan-shift-corner_turn SCAN_STAGE=final

echo
printf '%-26s %-5s %s\n' check result log
failed=0
for entry in "${results[@]}"; do
  IFS='|' read -r name result log <<<"$entry"
  printf '%-26s %-5s %s\n' "$name" "$result" "$log"
  [ "$result" = PASS ] || failed=$((failed + 1))
done
echo "signoff: $failed of ${#results[@]} not passed"
[ "$failed" -eq 0 ]
