#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift simulation through every scan chain
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
netlist=${1:?usage: scripts/scan_shift.sh NETLIST [OUTPUT_DIR]}
out=${2:-build/scan_shift}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp

# Paths in messages from the repository root, as given or resolved
root=$(pwd -P)
netlist_name=${netlist#"$PWD"/}
netlist_name=${netlist_name#"$root"/}
out_name=${out#"$PWD"/}
out_name=${out_name#"$root"/}

fail() {
  echo "FAIL: $*"
  echo "scan_shift: FAIL, $netlist_name"
  exit 1
}

[ -r "$netlist" ] || fail "$netlist_name cannot be read"
mkdir -p "$out"
rm -f "$out"/{chains.vh,masters.txt,physical.v,cells.v,scan.vvp,scan.log}

# Chains
python3 tests/scan/trace_chains.py "$netlist" "$out/chains.vh" \
  --masters "$out/masters.txt" --physical "$out/physical.v" || fail "chain trace of $netlist_name"

# Cell models
# Any corner's Liberty gives the same functions. Clock gates and macros are
# modelled in tests/scan and sim, and are not taken from Liberty.
libs=""
for lib in ${LIBS:-$flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*}; do
  case $(basename "$lib") in
    asap7sc7p5t_*) libs="$libs $lib" ;;
  esac
done
[ -n "$libs" ] || fail "no ASAP7 Liberty files"
{
  for lib in $libs; do
    echo "read_liberty -ignore_miss_func $lib"
  done
  echo "select -none"
  grep -v -e '^ICG' -e '^fakeram' "$out/masters.txt" | sed 's/^/select -add /'
  echo "write_verilog -noattr -selected $out/cells.v"
} > "$out/cells.ys"
yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1 || fail "cell models, see $out_name/cells.log"
if grep -q "did not match any module" "$out/cells.log"; then
  grep "did not match any module" "$out/cells.log"
  fail "cells without a Liberty model"
fi

# Simulation
iverilog -g2012 -o "$out/scan.vvp" -s ofmt_scan_tb -I "$out" \
  tests/scan/ofmt_scan_tb.sv "$netlist" "$out/cells.v" "$out/physical.v" \
  tests/scan/asap7_icg.v sim/fakeram_256x128.v sim/fakeram7_256x32.v \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile, see $out_name/compile.log"; }
timeout 3600 vvp -n "$out/scan.vvp" > "$out/scan.log" 2>&1 || true
grep -v 'finish called' "$out/scan.log" || true

# The pass line must be present, or the run did not complete
grep -q "^SCAN SHIFT PASS" "$out/scan.log" || fail "no pass line in $out_name/scan.log"
echo "scan_shift: PASS, $netlist_name"
