#!/usr/bin/env bash
# Fail-log arbiter at the smallest queue depth
set -uo pipefail
cd "$(dirname "$0")/.."

# A patched copy of rtl/ may stand in for it, as in a fault run
rtl_dir=${1:-rtl}
out=${OUT:-build/checks/queue_depth}
depth=2
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "queue depth: $*"
  echo "QUEUE DEPTH FAIL"
  exit 1
}

# Check tools and inputs
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -n "$period_ns" ] || fail "cannot read the clk_core period from design.json"
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
[ -d "$sram_dir" ] || fail "no SRAM models in $sram_dir"

bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "cannot read the bench files from design.json"
sram_files="$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sram_files="$sram_files $sram_dir/$macro.v"
done
for file in $bench_files $sram_files tests/cases/sg13g2_slgcp_1.v; do
  [ -f "$file" ] || fail "missing $file"
done

# Copy the RTL and set the depth in the copy
rm -rf "$out/rtl" "$out/obj"
mkdir -p "$out/rtl"
cp -r "$rtl_dir"/. "$out/rtl/" || fail "cannot copy $rtl_dir"
top=$out/rtl/lathe_rcu.sv
[ -f "$top" ] || fail "no lathe_rcu.sv in $rtl_dir"
sed -i -E "s/(parameter[[:space:]]+int[[:space:]]+FAIL_QUEUE_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" "$top"
grep -qE "parameter[[:space:]]+int[[:space:]]+FAIL_QUEUE_DEPTH[[:space:]]*=[[:space:]]*$depth\b" "$top" \
  || fail "no FAIL_QUEUE_DEPTH parameter to set in $top"
echo "queue depth: FAIL_QUEUE_DEPTH set to $depth in a copy of $rtl_dir"

rtl_files=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$out/rtl") || fail "cannot read design.json"
for file in $rtl_files; do
  [ -f "$file" ] || fail "missing $file"
done

# Build as the bench is built for sign-off
# The C++ is compiled without optimization, since the bench's largest function takes minutes to
# compile at -O1 and the run itself lasts about a second.
start=$(date +%s)
echo "queue depth: building the testbench with Verilator"
verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module lathe_rcu_tb -Mdir "$out/obj" -o queue_depth_sim \
  tests/cases/sg13g2_slgcp_1.v $sram_files $rtl_files $bench_files \
  >"$out/build.log" 2>&1 || { tail -30 "$out/build.log"; fail "Verilator build failed (see $out/build.log)"; }
echo "queue depth: built in $(( $(date +%s) - start )) s"

# Run
echo "queue depth: running test=lone_site, log in $out/run.log"
"$out/obj/queue_depth_sim" +test=lone_site +period_ns="$period_ns" >"$out/run.log" 2>&1
status=$?
grep -E 'ERROR|phase|in shift order|DROP_COUNT|BENCH' "$out/run.log"
echo "queue depth: $(( $(date +%s) - start )) s in all"

[ $status -eq 0 ] || fail "the simulation exited with status $status"
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/run.log" | tail -1)
[ -n "$verdict" ] || fail "the bench ended without a verdict"
[ "$verdict" = "BENCH PASS" ] || fail "the bench failed at a queue depth of $depth"
echo "QUEUE DEPTH PASS"
