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

# The flows to global placement take longest, so they start first and run
# beside the simulation checks on their own cores, the 900 MHz grade after
# the 800 MHz one.
echo "ci: running flow (synthesis to global placement, 800 and 900 MHz)"
{ make ci-flow NUM_CORES=8 > "$out/flow.log" 2>&1; echo $? > "$out/flow.status"
  make ci-flow GRADE=900 NUM_CORES=8 > "$out/flow_900.log" 2>&1; echo $? > "$out/flow_900.status"
} &
flow_pid=$!

# Model, cases and the grade's design file
run_step model python3 model/test_model.py
run_step cases python3 model/make_cases.py --check
run_step grade_design python3 scripts/grade_design.py 900 --check

# Four-state reset simulation
run_step fourstate scripts/sim_fourstate.sh "$out/fourstate"

# Function checks of the sign-off command
run_step signoff_function taskset -c 8-14 signoff run signoff/ofmt.toml \
  --only lock,design,bench,coverage,mutants --out "$out/signoff_function"
grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF|^figures" "$out/signoff_function.log" || true

# The bench again at the 900 MHz grade's clk period. Coverage and mutants
# run for the 800 MHz grade only, since both grades share RTL and bench.
run_step signoff_function_900 taskset -c 8-14 signoff run signoff/ofmt_900.toml \
  --only design,bench --out "$out/signoff_function_900"
grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF|^figures" "$out/signoff_function_900.log" || true

# Early sign-off of each grade's placed database, and the floorplan targets
wait "$flow_pid"
for grade in 800 900; do
  suffix=""; [ $grade = 800 ] || suffix="_$grade"
  status=$(cat "$out/flow$suffix.status" 2>/dev/null || echo 1)
  record flow$suffix "$status"
  tail -5 "$out/flow$suffix.log"
  placed=$(make -s print-placed GRADE=$grade)
  run_step signoff_early$suffix signoff run signoff/ofmt$suffix.toml --early "$placed" \
    --out "$out/signoff_early$suffix"
  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" "$out/signoff_early$suffix.log" || true
  run_step floorplan$suffix make check-floorplan GRADE=$grade
  tail -15 "$out/floorplan$suffix.log"
done

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
