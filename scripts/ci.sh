#!/usr/bin/env bash
# Runs the integration checks side by side and prints one closing line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
threads="${NUM_THREADS:-4}"

declare -A pids
start() {
  local name="$1"
  shift
  ( "$@" ) >"build/ci/$name.log" 2>&1 &
  pids[$name]=$!
}

# FUNCTION AND FLOW, SIDE BY SIDE
start function signoff run signoff/corner_turn.toml -j 8 --only lock,design,bench,mutants,coverage --out build/ci/signoff-function
start partition_lock signoff run signoff/ingress_port.toml --only lock,design --out build/ci/signoff-partition
start flow make -j2 ci-flow synth-corner_turn NUM_THREADS="$threads"
start reset_and_phase make four-state clock-phase

passed=0
failed=0
for name in "${!pids[@]}"; do
  if wait "${pids[$name]}"; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
done

# EARLY SIGN-OFF ON EACH LEVEL, SIDE BY SIDE
pids=()
start early_ingress_port signoff run signoff/ingress_port.toml --early build/ingress_port/place.odb --out build/ci/early-ingress_port
start early_corner_turn signoff run signoff/corner_turn.toml -D partition_views=build/ingress_port/abstract --early build/corner_turn/synth.v --out build/ci/early-corner_turn
for name in early_ingress_port early_corner_turn; do
  if wait "${pids[$name]}"; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
done

# PLANTED FAULTS
# After the flow, since the check copies the project with its build folder.
if signoff run signoff/corner_turn.toml -j 8 --only faults --out build/ci/faults >build/ci/faults.log 2>&1; then
  echo "ci: faults passed"
  passed=$((passed + 1))
else
  echo "ci: faults FAILED, last lines of build/ci/faults.log:"
  tail -n 30 build/ci/faults.log
  failed=$((failed + 1))
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
