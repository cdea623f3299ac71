#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name (log: $out/$name.log)"
  fi
}

run_step() {
  local name=$1
  shift
  echo "ci: running $name"
  "$@" > "$out/$name.log" 2>&1
  record "$name" $?
}

# The flow to global placement takes longest, so it starts first and runs
# beside the simulation checks on its own cores.
echo "ci: running flow (synthesis to global placement)"
make ci-flow NUM_CORES=8 > "$out/flow.log" 2>&1 &
flow_pid=$!

# Model and cases
run_step model python3 model/test_model.py
run_step cases python3 model/make_cases.py --check

# Four-state reset simulation
run_step fourstate scripts/sim_fourstate.sh "$out/fourstate"

# Function checks of the sign-off command
run_step signoff_function taskset -c 8-14 signoff run signoff/ofmt.toml \
  --only lock,design,bench,coverage,mutants --out "$out/signoff_function"
grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF|^figures" "$out/signoff_function.log" || true

wait "$flow_pid"
record flow $?
tail -5 "$out/flow.log"

# Early sign-off of the placed database, and the floorplan targets
placed=$(make -s print-placed)
run_step signoff_early signoff run signoff/ofmt.toml --early "$placed" --out "$out/signoff_early"
grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" "$out/signoff_early.log" || true
run_step floorplan make check-floorplan
tail -15 "$out/floorplan.log"

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
