#!/usr/bin/env bash
# Scan shift through every chain
set -uo pipefail
cd "$(dirname "$0")/.."

# The chains exist only from placement on, so the default is the final netlist of sign-off
netlist=${1:-build/signoff/lathe_rcu/layout/final.v}
out=${OUT:-build/checks/scan}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
liberty=$pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=$pdk/sg13g2_sram/verilog

fail() {
  echo "scan: $*"
  echo "SCAN FAIL"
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

# Count flops and scan flops
flops=$(grep -cE '^\s*sg13g2_s?df\w+\s' "$netlist")
scan_flops=$(grep -cE '^\s*sg13g2_sdf\w+\s' "$netlist")
echo "scan: $netlist has $flops flops, $scan_flops of them scan flops"
[ "$scan_flops" -gt 0 ] || fail "no scan flop in $netlist, so it has no chains"

# Write cell models from Liberty, without delays
# read_liberty leaves out the clock gate, whose model comes from tests/cases.
start=$(date +%s)
echo "scan: cell models from $liberty"
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  >/dev/null 2>&1 || fail "yosys could not write the cell models (see $out/cells.log)"

# Build
echo "scan: building with Verilator"
verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --top-module scan_tb -Mdir "$out/obj" -o scan_sim \
  tests/cases/scan_tb.sv tests/cases/sg13g2_slgcp_1.v "$out/cells.v" $sram_files "$netlist" \
  >"$out/build.log" 2>&1 || { tail -30 "$out/build.log"; fail "Verilator build failed (see $out/build.log)"; }
echo "scan: built in $(( $(date +%s) - start )) s"

# Run
echo "scan: running, log in $out/run.log"
"$out/obj/scan_sim" +flops="$flops" >"$out/run.log" 2>&1
status=$?
cat "$out/run.log"
echo "scan: $(( $(date +%s) - start )) s in all"

[ $status -eq 0 ] || fail "the simulation exited with status $status"
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$out/run.log" | tail -1)
[ -n "$verdict" ] || fail "the bench ended without a verdict"
[ "$verdict" = "SCAN PASS" ] || exit 1
