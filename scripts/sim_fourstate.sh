#!/usr/bin/env bash
# ============================================================================
# sim_fourstate.sh : four-state reset simulation in Icarus
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
out=${1:-build/fourstate}
mkdir -p "$out"

sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -o "$out/fourstate.vvp" -s ofmt_fourstate_tb \
  tests/fourstate/ofmt_fourstate_tb.v \
  sim/asap7_cells.v sim/fakeram_256x128.v sim/fakeram7_256x32.v \
  $sources

vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"

# The verdict line must be present, or the run did not complete
if grep -q "^FOURSTATE PASS" "$out/fourstate.log"; then
  exit 0
fi
echo "fourstate: no pass line" >&2
exit 1
