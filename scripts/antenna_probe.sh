#!/usr/bin/env bash
# Strict antenna probe of a GDS
set -euo pipefail

mkdir -p "$3"
gds=$(realpath "$1")
odb=$(realpath "$2")
out=$(realpath "$3")

# Derive the stricter deck from the kit's antenna deck. Unlike the kit's deck it counts no driver
# that joins a net only through a higher metal, so it also sees the wires inside the SRAMs up to
# their first gate. The derived deck stays in the build folder.
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck'|" "$deck/antenna.drc" > "$out/strict.drc"
if cmp -s "$deck/antenna.drc" "$out/strict.drc"; then
  echo "antenna probe: the deck was not changed, so the kit's deck no longer matches" >&2
  exit 2
fi

# Run the deck on the whole block
echo "antenna probe: running the strict deck on $gds"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=lathe_rcu -rd report="$out/antenna.lyrdb" > "$out/strict.log" 2>&1

# List the gate markers over the ratio and the pins that they lead to. No marker leaves an empty list.
python3 "$(dirname "$0")/antenna_markers.py" "$out/antenna.lyrdb" > "$out/markers.txt"
markers=$(grep -c . "$out/markers.txt" || true)
echo "antenna probe: $markers gate markers over the cumulative metal ratio without a diode"
if [ "$markers" -eq 0 ]; then
  echo "# No gate over the ratio in $gds" > "$out/antenna_pins.txt"
  exit 0
fi
sort -k3 -g -r "$out/markers.txt" | head -5 | sed 's/^/antenna probe: gate at /'
"${PYTHON_EXE:-python3}" "$(dirname "$0")/antenna_gate_pins.py" "$gds" "$out/markers.txt" > "$out/gate_pins.txt"
if ! ANTENNA_SOURCE=$(basename "$(dirname "$(dirname "$gds")")")/$(basename "$gds") ANTENNA_ODB=$odb \
  ANTENNA_GATE_PINS=$out/gate_pins.txt ANTENNA_PINS_OUT=$out/antenna_pins.txt \
  openroad -no_init -exit "$(dirname "$0")/../flow/scripts/antenna_pins.tcl"; then
  echo "antenna probe: the gate markers could not all be traced to a pin" >&2
  exit 3
fi
echo "antenna probe: pins of those gates in $out/antenna_pins.txt"
exit 1
