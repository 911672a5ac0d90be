#!/usr/bin/env bash
# Own sign-off scripts on their bad inputs
set -uo pipefail
cd "$(dirname "$0")/../../.."

faults=tests/faults/own
out=build/checks/faults
bist_netlist=${BIST_NETLIST:-build/lathe_rcu/results/1_2_yosys.v}
scan_netlist=${SCAN_NETLIST:-build/signoff/lathe_rcu/layout/final.v}
caught=0
missed=0

miss() {
  echo "fault $1: MISSED, $2"
  missed=$((missed + 1))
}

# Run a check that must fail on its bad input and print the symptom
expect_failure() {
  local name=$1 symptom=$2
  shift 2
  echo "fault $name: $*"
  if "$@" >"$out/$name.log" 2>&1; then
    miss "$name" "the check passed (see $out/$name.log)"
  elif grep -qE "$symptom" "$out/$name.log"; then
    echo "fault $name: caught: $(grep -m1 -E "$symptom" "$out/$name.log")"
    caught=$((caught + 1))
  else
    miss "$name" "the check failed without the symptom '$symptom' (see $out/$name.log)"
  fi
}

rm -rf "$out"
mkdir -p "$out"

# Ring chain data without reset
mkdir -p "$out/four_state"
cp -r rtl "$out/four_state/rtl"
if (cd "$out/four_state" && patch -s -p1 --no-backup-if-mismatch) <"$faults/ring_chain_no_reset.patch"; then
  OUT=$out/four_state/sim expect_failure four_state "X or Z .* on ring_out" \
    scripts/sim_four_state.sh "$out/four_state/rtl"
else
  miss four_state "the patch does not apply to rtl/"
fi

# Fail-log arbiter request without the arriving entry
mkdir -p "$out/queue_depth"
cp -r rtl "$out/queue_depth/rtl"
if (cd "$out/queue_depth" && patch -s -p1 --no-backup-if-mismatch) <"$faults/arbiter_request.patch"; then
  OUT=$out/queue_depth/sim expect_failure queue_depth "of site [0-9]+ is pattern .* expected shift|failing shifts of site [0-9]+ reached egress" \
    scripts/sim_queue_depth.sh "$out/queue_depth/rtl"
else
  miss queue_depth "the patch does not apply to rtl/"
fi

# Stuck read bit in one macro
mkdir -p "$out/bist"
if python3 "$faults/tie_macro_bit.py" "$bist_netlist" "$out/bist/netlist.v" u_log1h B_DOUT 7; then
  OUT=$out/bist/sim expect_failure bist "macro 10 u_log1h FAIL" \
    scripts/sim_bist_netlist.sh "$out/bist/netlist.v"
else
  miss bist "no faulty copy of $bist_netlist"
fi

# One scan chain cut
mkdir -p "$out/scan"
if [ -f "$scan_netlist" ] && python3 "$faults/cut_scan_chain.py" "$scan_netlist" "$out/scan/netlist.v"; then
  OUT=$out/scan/sim expect_failure scan "chain [0-9]+: missing or broken" \
    scripts/sim_scan.sh "$out/scan/netlist.v"
else
  miss scan "no stitched netlist to cut ($scan_netlist)"
fi

# One grid segment over the current limit
expect_failure current_density "Metal2 .* over 70%" \
  scripts/check_current_density.py "$faults/ir_over_limit" --shapes "$faults/ir_over_limit/grid_shapes.tsv" \
  --out "$out/current_density"

echo "own faults: $caught caught, $missed missed"
if [ $missed -eq 0 ]; then
  echo "OWN FAULTS PASS"
else
  echo "OWN FAULTS FAIL"
  exit 1
fi
