#!/usr/bin/env bash
# Memory BIST on a netlist
set -uo pipefail
cd "$(dirname "$0")/.."

# The synthesized netlist until the final one exists
netlist=${1:-build/lathe_rcu/results/1_2_yosys.v}
out=${OUT:-build/checks/bist}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
liberty=$pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=$pdk/sg13g2_sram/verilog

fail() {
  echo "bist: $*"
  echo "BIST FAIL"
  exit 1
}

# Check tools and inputs
for tool in verilator yosys python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$liberty" ] || fail "no Liberty file $liberty"
sram_files="$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sram_files="$sram_files $sram_dir/$macro.v"
done
for file in $sram_files; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# Write cell models from Liberty, without delays
# read_liberty leaves out the clock gate, whose model comes from tests/cases.
start=$(date +%s)
echo "bist: cell models from $liberty"
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  >/dev/null 2>&1 || fail "yosys could not write the cell models (see $out/cells.log)"

# Build
echo "bist: building $netlist with Verilator"
verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --top-module bist_netlist_tb -Itests/cases -Mdir "$out/obj" -o bist_sim \
  tests/cases/bist_netlist_tb.sv tests/cases/sg13g2_slgcp_1.v "$out/cells.v" $sram_files "$netlist" \
  >"$out/build.log" 2>&1 || { tail -30 "$out/build.log"; fail "Verilator build failed (see $out/build.log)"; }
echo "bist: built in $(( $(date +%s) - start )) s"

# Run
echo "bist: running, log in $out/run.log"
"$out/obj/bist_sim" >"$out/run.log" 2>&1
status=$?
cat "$out/run.log"
echo "bist: $(( $(date +%s) - start )) s in all"

[ $status -eq 0 ] || fail "the simulation exited with status $status"
verdict=$(grep -E '^BIST (PASS|FAIL)$' "$out/run.log" | tail -1)
[ -n "$verdict" ] || fail "the bench ended without a verdict"
[ "$verdict" = "BIST PASS" ] || exit 1
