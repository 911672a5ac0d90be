#!/bin/bash
# Faults for the view checks
# Usage: scripts/check_views_faults.sh VIEWS_DIR OUT_DIR

set -u
views=$1
out=$2
mkdir -p "$out"
failures=0

# Run a check on a damaged copy: it must fail and print the expected reason
expect_failure() {
  local name=$1 reason=$2
  shift 2
  local log=$out/$name.log
  echo "Views fault $name: running $*"
  if "$@" > "$log" 2>&1; then
    echo "FAIL views fault $name: the check passed (log $log)"
    failures=$((failures + 1))
  elif grep -q -- "$reason" "$log"; then
    echo "Views fault $name: caught, $(grep -m1 -- "$reason" "$log")"
  else
    echo "FAIL views fault $name: the check failed without '$reason' (log $log)"
    tail -5 "$log"
    failures=$((failures + 1))
  fi
}

# Make a damaged copy and stop if the damage did not take
damage() {
  local source=$1 target=$2
  shift 2
  sed "$@" "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "FAIL views fault: sed $* changed nothing in $source"
    exit 1
  fi
}

# Misspell a port in the functional SDC
mkdir -p "$out/misspelt_port"
damage "$views/lathe_rcu_func.sdc" "$out/misspelt_port/lathe_rcu_func.sdc" -e 's/get_ports egr_ready/get_ports egr_redy/'
expect_failure misspelt_port "FAIL func sdc:.*egr_redy" \
  make --no-print-directory views-check VIEWS_DIR="$views" VIEWS_MODES=func VIEWS_SDC_DIR="$out/misspelt_port" \
  VIEWS_WORK="$out/misspelt_port"

# Drop the output delays of the flags
mkdir -p "$out/unconstrained_flags"
damage "$views/lathe_rcu_func.sdc" "$out/unconstrained_flags/lathe_rcu_func.sdc" -e '/^set_output_delay.*\$flag_outputs$/d'
expect_failure unconstrained_flags "FAIL func check_setup" \
  make --no-print-directory views-check VIEWS_DIR="$views" VIEWS_MODES=func VIEWS_SDC_DIR="$out/unconstrained_flags" \
  VIEWS_WORK="$out/unconstrained_flags"

# Swap two ring inputs in the LEF
damage "$views/lathe_rcu.lef" "$out/swapped_pins.lef" -e 's/ring_shift/ring_swap/g' -e 's/ring_capture/ring_shift/g' \
  -e 's/ring_swap/ring_capture/g'
expect_failure swapped_pins "FAIL LEF check: pin .* from the west is" \
  make --no-print-directory views-lef-check VIEWS_LEF="$out/swapped_pins.lef"

# Move the VSS taps to Metal5
damage "$views/lathe_rcu.lef" "$out/vss_on_metal5.lef" -e '/PIN VSS/,/END VSS/s/LAYER TopMetal1/LAYER Metal5/'
expect_failure vss_on_metal5 "FAIL LEF check: VSS tap .* is on Metal5" \
  make --no-print-directory views-lef-check VIEWS_LEF="$out/vss_on_metal5.lef"

# Put the Metal5 obstruction on TopMetal2
damage "$views/lathe_rcu.lef" "$out/topmetal2.lef" -e '/^  OBS/,/^  END/s/LAYER Metal5 ;/LAYER TopMetal2 ;/'
expect_failure topmetal2 "FAIL LEF check: .* on TopMetal2" \
  make --no-print-directory views-lef-check VIEWS_LEF="$out/topmetal2.lef"

if [ "$failures" -ne 0 ]; then
  echo "Views faults: FAILED, $failures faults not caught"
  exit 1
fi
echo "Views faults: all 5 caught"
