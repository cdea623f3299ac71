#!/usr/bin/env bash
# ============================================================================
# scan_select_proof.sh : proof that scan flops take D in mode func
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
netlist=${1:?usage: scripts/scan_select_proof.sh NETLIST [OUTPUT_DIR]}
out=${2:-build/scan_select_proof}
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
  echo "scan_select_proof: FAIL, $netlist_name"
  exit 1
}

[ -r "$netlist" ] || fail "$netlist_name cannot be read"
mkdir -p "$out"
rm -f "$out"/{masters.txt,liberty_*.ys,liberty_*.log,scan_models.v,proof.ys,proof.log,proof.err}

# ============================================================================
# Scan flops in the netlist
# ============================================================================

sed -n 's/^ *\(SDF[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\) .*/\1/p' "$netlist" | sort | uniq -c > "$out/masters.txt"
scan_count=$(awk '{ total += $1 } END { print total + 0 }' "$out/masters.txt")
[ "$scan_count" -gt 0 ] || fail "no scan flop instances in $netlist_name"

libs=""
for lib in ${LIBS:-$flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*}; do
  case $(basename "$lib") in
    asap7sc7p5t_*) libs="$libs $lib" ;;
  esac
done
[ -n "$libs" ] || fail "no ASAP7 Liberty files"

# ============================================================================
# Liberty function with SE low
# ============================================================================

# Each proof runs one clock edge from a free initial state with SI free, once
# for each value of D. The ff group stores IQN and QN follows it, so QN after
# the edge must be the inverse of D.
for master in $(awk '{ print $2 }' "$out/masters.txt"); do
  source_lib=""
  for lib in $libs; do
    if zgrep -q "cell (${master})" "$lib"; then
      source_lib=$lib
      break
    fi
  done
  [ -n "$source_lib" ] || fail "$master has no Liberty model"

  cat > "$out/liberty_$master.ys" <<EOF
read_liberty -ignore_miss_func $source_lib
hierarchy -check -top $master
sat -seq 2 -set-at 1 SE 0 -set-at 1 D 0 -prove-skip 1 -prove QN 1 -verify
sat -seq 2 -set-at 1 SE 0 -set-at 1 D 1 -prove-skip 1 -prove QN 0 -verify
EOF
  yosys -s "$out/liberty_$master.ys" > "$out/liberty_$master.log" 2>&1 \
    || fail "$master does not store D with SE low, see $out_name/liberty_$master.log"
  [ "$(grep -c 'SAT proof finished - no model found: SUCCESS' "$out/liberty_$master.log")" -eq 2 ] \
    || fail "$master Liberty proof incomplete, see $out_name/liberty_$master.log"
done

# ============================================================================
# SE pins with scan_en and test_mode low
# ============================================================================

# Every scan flop is replaced by a model that asserts its SE pin low and
# leaves QN free. Sequential cells and macros are cut out, so their outputs
# are free as well and the proof holds for any state of the block.
for master in $(awk '{ print $2 }' "$out/masters.txt"); do
  cat <<EOF
module $master (CLK, D, SE, SI, QN);
  input CLK;
  input D;
  input SE;
  input SI;
  output QN;
  always @* assert (!SE);
endmodule

EOF
done > "$out/scan_models.v"

{
  for lib in $libs; do
    echo "read_liberty -lib $lib"
  done
  for lib in $libs; do
    case $(basename "$lib") in
      *_SEQ_*|*_FAKE.lib) ;;
      *) echo "read_liberty -ignore_miss_func $lib" ;;
    esac
  done
  echo "read_verilog -lib sim/fakeram_256x128.v sim/fakeram7_256x32.v"
  echo "read_verilog -formal -overwrite $out/scan_models.v"
  echo "read_verilog $netlist"
  echo "hierarchy -check -top ofmt"
  echo "select -assert-count $scan_count $(awk '{ printf "t:%s ", $2 }' "$out/masters.txt")"
  echo "proc"
  echo "flatten -noscopeinfo"
  echo "chformal -lower"
  echo "stat"
  echo "delete t:* t:\$* %d"
  echo "select -assert-none t:* t:\$* %d"
  echo "select -assert-count $scan_count t:\$assert"
  echo "sat -prove-asserts -set scan_en 0 -set test_mode 0 -verify -show-public"
} > "$out/proof.ys"

# A counterexample lists every public signal, and the scan flops with SE
# high in it are named from that table.
timeout 1200 yosys -s "$out/proof.ys" > "$out/proof.log" 2> "$out/proof.err" || {
  head -5 "$out/proof.err"
  sed -n 's/^ *\\\(.*\)\.SE  *1  *1  *1$/scan flop \1 has SE high/p' "$out/proof.log" | head -10 || true
  fail "SE proof, see $out_name/proof.log and proof.err"
}

# The solver must report the proof, or it was never run
grep -q 'SAT proof finished - no model found: SUCCESS' "$out/proof.log" \
  || fail "no proof result in $out_name/proof.log"
asserts=$(grep -c "^Import proof for assert: .* when 1'1\.$" "$out/proof.log" || true)
[ "$asserts" -eq "$scan_count" ] \
  || fail "$asserts SE assertions proven for $scan_count scan flops"
echo "scan_select_proof: PASS, $scan_count scan flops take D in mode func"
