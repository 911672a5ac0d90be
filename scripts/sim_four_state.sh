#!/usr/bin/env bash
# Four-state simulation after reset
set -uo pipefail
cd "$(dirname "$0")/.."

# A patched copy of rtl/ may stand in for it, as in a fault run
rtl_dir=${1:-rtl}
out=${OUT:-build/checks/four_state}
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "four-state: $*"
  echo "FOUR-STATE FAIL"
  exit 1
}

# Check tools and inputs
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
[ -d "$sram_dir" ] || fail "no SRAM models in $sram_dir"

rtl_files=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$rtl_dir") || fail "cannot read design.json"

sram_files="$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sram_files="$sram_files $sram_dir/$macro.v"
done
for file in $rtl_files $sram_files; do
  [ -f "$file" ] || fail "missing $file"
done

# Compile
mkdir -p "$out"
echo "four-state: compiling $(echo $rtl_files | wc -w) RTL files from $rtl_dir with Icarus"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -o "$out/four_state.vvp" -s four_state_tb -I tests/cases \
  tests/cases/four_state_tb.sv tests/cases/sg13g2_slgcp_1.v $rtl_files $sram_files \
  >"$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "compilation failed"; }

# Run
echo "four-state: running, log in $out/run.log"
vvp -n "$out/four_state.vvp" >"$out/run.log" 2>&1
status=$?
grep -v '^VCD' "$out/run.log"
echo "four-state: $(( $(date +%s) - start )) s"

[ $status -eq 0 ] || fail "vvp exited with status $status"
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$out/run.log" | tail -1)
[ -n "$verdict" ] || fail "the bench ended without a verdict"
[ "$verdict" = "FOUR-STATE PASS" ] || exit 1
