#!/usr/bin/env bash
# Floorplan check against damaged copies
set -u

placed=$1
floorplan=$2
work=$3
mkdir -p "$work"
missed=0

# Each fault: the damage script and the check that must report it
for fault in "flip_macro:macro u_exp0 orientation" "pin_north:pins on the south edge"; do
  name=${fault%%:*}
  expected=${fault#*:}
  copy=$work/$name.odb
  echo "Fault $name: damaging a copy of $placed"
  cp "$placed" "$copy"
  if ! FAULT_ODB=$copy openroad -no_init -exit "tests/faults/$name.tcl" > "$work/$name.damage.log" 2>&1; then
    echo "Fault $name: the damage script failed, see $work/$name.damage.log"
    missed=1
    continue
  fi
  ODB=$copy FLOORPLAN_DB=$floorplan openroad -no_init -exit scripts/check_floorplan.tcl > "$work/$name.check.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL $expected" "$work/$name.check.log"; then
    echo "Fault $name: caught ($(grep "^FAIL $expected" "$work/$name.check.log" | head -1))"
  else
    echo "Fault $name: NOT caught (exit $status), see $work/$name.check.log"
    missed=1
  fi
done

if [ $missed -ne 0 ]; then
  echo "Floorplan faults: FAILED"
  exit 1
fi
echo "Floorplan faults: every fault caught"
