#!/usr/bin/env python3
# Grid and via current density
import argparse
import csv
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

SCALE = 1.25
LIMIT_RATIO = 0.70
BIN_UM = 10.0
TOLERANCE_UM = 0.005


def fail(text):
    print(f"current density: {text}")
    print("CURRENT DENSITY FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Current density of the supply grid against the technology LEF")
parser.add_argument("run", nargs="?", default="build/signoff/lathe_rcu",
                    help="sign-off output folder, with ir/NET.current.csv and layout/final.odb")
parser.add_argument("--shapes", help="grid shapes already written from the database, in place of the odb")
parser.add_argument("--lef", default="/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
parser.add_argument("--out", default="build/checks/current_density")
args = parser.parse_args()

# Read the limits from the technology LEF
# A routing layer's limit is in mA per um of width, a cut layer's in mA per cut.
if not os.path.isfile(args.lef):
    fail(f"no technology LEF {args.lef}")
limits = {}
layer_type = {}
layer = None
for line in open(args.lef):
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer = words[1]
    elif layer and len(words) >= 2 and words[0] == "TYPE":
        layer_type[layer] = words[1].rstrip(";")
    elif layer and words[:1] == ["DCCURRENTDENSITY"]:
        if len(words) < 3 or words[1] != "AVERAGE" or not re.fullmatch(r"[0-9.eE+-]+", words[2]):
            fail(f"cannot read the limit of {layer}: {line.strip()}")
        limits[layer] = float(words[2])
    elif layer and words[:2] == ["END", layer]:
        layer = None
if not limits:
    fail(f"no DCCURRENTDENSITY in {args.lef}")
print("current density: LEF limits " + ", ".join(f"{name} {value:g} mA{'/um' if layer_type.get(name) == 'ROUTING' else '/cut'}"
                                          for name, value in limits.items()))

# Find the IR run's current files
current_files = sorted(glob.glob(os.path.join(args.run, "ir", "*.current.csv")))
if not current_files:
    fail(f"no IR output: {args.run}/ir/*.current.csv does not exist, so there is nothing to judge")

# Write the grid shapes from the routed database
SHAPES_TCL = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set out [open $::env(CHECK_SHAPES) w]
proc um {box units} {
  return [format "%.4f\t%.4f\t%.4f\t%.4f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} { continue }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "wire\t$name\t[[$box getTechLayer] getName]\t[um $box $units]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut [$layer getName]
        } else {
          puts $out [format "wire\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $name [$layer getName] \
            [expr {($x + [$shape xMin]) / $units}] [expr {($y + [$shape yMin]) / $units}] \
            [expr {($x + [$shape xMax]) / $units}] [expr {($y + [$shape yMax]) / $units}]]
        }
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      puts $out "via\t$name\t$cut\t[um $box $units]\t$bottom\t$top\t$cuts"
    }
  }
  # The block's own supply pins are grid metal too, where the IR run feeds the grid
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "wire\t$name\t[[$box getTechLayer] getName]\t[um $box $units]"
      }
    }
  }
  foreach iterm [$net getITerms] {
    puts $out "pin\t$name\t[[$iterm getInst] getName]\t[um [$iterm getBBox] $units]"
  }
}
close $out
"""

if args.shapes:
    shapes_file = args.shapes
    if not os.path.isfile(shapes_file):
        fail(f"no shapes file {shapes_file}")
else:
    odb = os.path.join(args.run, "layout", "final.odb")
    if not os.path.isfile(odb):
        fail(f"no routed database {odb} beside the IR output")
    os.makedirs(args.out, exist_ok=True)
    shapes_file = os.path.join(args.out, "grid_shapes.tsv")
    script = os.path.join(args.out, "grid_shapes.tcl")
    open(script, "w").write(SHAPES_TCL)
    print(f"current density: writing the grid shapes of {odb}")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            env=dict(os.environ, CHECK_ODB=odb, CHECK_SHAPES=shapes_file),
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(shapes_file):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("OpenROAD could not write the grid shapes")

# Index the shapes by net, layer and place
wires = defaultdict(lambda: defaultdict(list))
vias = defaultdict(lambda: defaultdict(list))
pins = defaultdict(lambda: defaultdict(list))


def add(index, key, box, item):
    left, bottom = box[0] - TOLERANCE_UM, box[1] - TOLERANCE_UM
    right, top = box[2] + TOLERANCE_UM, box[3] + TOLERANCE_UM
    for column in range(int(left // BIN_UM), int(right // BIN_UM) + 1):
        for row in range(int(bottom // BIN_UM), int(top // BIN_UM) + 1):
            index[key][(column, row)].append(item)


def near(index, key, x, y):
    return index[key].get((int(x // BIN_UM), int(y // BIN_UM)), [])


def overlapping(index, key, box):
    found = {}
    for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
        for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
            for item in index[key].get((column, row), []):
                shape = item[0]
                if (shape[0] - TOLERANCE_UM <= box[2] and box[0] <= shape[2] + TOLERANCE_UM
                        and shape[1] - TOLERANCE_UM <= box[3] and box[1] <= shape[3] + TOLERANCE_UM):
                    found[id(item)] = item
    return list(found.values())


def across(box, dx, dy):
    if abs(dy) <= TOLERANCE_UM < abs(dx):
        return box[3] - box[1]
    if abs(dx) <= TOLERANCE_UM < abs(dy):
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def inside(box, x, y):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


for number, line in enumerate(open(shapes_file), 1):
    fields = line.rstrip("\n").split("\t")
    try:
        if fields[0] == "wire":
            box = tuple(map(float, fields[3:7]))
            add(wires, (fields[1], fields[2]), box, box)
        elif fields[0] == "via":
            box = tuple(map(float, fields[3:7]))
            item = (box, fields[2], int(fields[9]))
            add(vias, (fields[1], fields[7], fields[8]), box, item)
            add(vias, (fields[1], fields[8], fields[7]), box, item)
        elif fields[0] == "pin":
            box = tuple(map(float, fields[3:7]))
            add(pins, fields[1], box, box)
        else:
            raise ValueError
    except (ValueError, IndexError):
        fail(f"{shapes_file}:{number}: cannot read '{line.strip()}'")

# Judge every segment
worst = {}
over = []
left_out = defaultdict(int)
for path in current_files:
    net = os.path.basename(path)[:-len(".current.csv")]
    rows = 0
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                      "Node1 Y location", "Current"]:
            fail(f"{path}: unknown header {header}")
        for row in reader:
            rows += 1
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = (row[0], float(row[1]), float(row[2]), row[3],
                                                           float(row[4]), float(row[5]), abs(float(row[6])))
            except (ValueError, IndexError):
                fail(f"{path}:{rows + 1}: cannot read {row}")
            milliamperes = amperes * 1000.0 * SCALE

            # Wire: both ends on one shape, as wide as the widest such shape across the current
            if layer0 == layer1:
                shapes = [box for box in near(wires, (net, layer0), x0, y0)
                          if inside(box, x0, y0) and inside(box, x1, y1)]
                if shapes:
                    width = max(across(box, x1 - x0, y1 - y0) for box in shapes)
                    key, limit, load = layer0, limits.get(layer0), milliamperes / width
                    where = f"{x0:.2f} {y0:.2f} to {x1:.2f} {y1:.2f}, {width:g} um wide"
                elif any(inside(box, x, y) for x, y in ((x0, y0), (x1, y1))
                         for box in near(pins, net, x, y)):
                    left_out["connections inside cell and macro pins"] += 1
                    continue
                else:
                    fail(f"{path}:{rows + 1}: {layer0} segment {x0} {y0} to {x1} {y1} lies on no {net} shape")

            # Via: a via between the two layers in the rectangle that the two nodes span
            else:
                span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                shapes = overlapping(vias, (net, layer0, layer1), span)
                if not shapes:
                    fail(f"{path}:{rows + 1}: no {layer0} to {layer1} via of {net} at {x0} {y0} or {x1} {y1}")
                cut_layer = shapes[0][1]
                cuts = min(item[2] for item in shapes)
                key, limit, load = cut_layer, limits.get(cut_layer), milliamperes / cuts
                where = f"{x1:.2f} {y1:.2f}, {cuts} cut{'s' if cuts > 1 else ''}"

            if limit is None:
                fail(f"the LEF gives no limit for {key}")
            ratio = load / limit
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, net, where, amperes)
            if ratio > LIMIT_RATIO:
                over.append((ratio, key, net, where, amperes))
    print(f"current density: {path}: {rows} segments")

for reason, count in left_out.items():
    print(f"current density: {count} {reason} left out, since they are not grid metal")

# Report the worst segment of each layer
order = list(limits)
print(f"current density: worst segment of each layer at {SCALE} times the IR run's current")
print(f"  {'layer':10} {'ratio':>7}  {'net':5} {'current':>10}  place")
for key in sorted(worst, key=order.index):
    ratio, net, where, amperes = worst[key]
    print(f"  {key:10} {ratio:7.1%}  {net:5} {amperes * 1000:8.3f} mA  {where}")
if not worst:
    fail("no segment was judged")

for ratio, key, net, where, amperes in sorted(over, reverse=True)[:20]:
    print(f"current density: {key} {net} {where}: {ratio:.1%} of the limit, over {LIMIT_RATIO:.0%}")
if over:
    print(f"current density: {len(over)} segments over {LIMIT_RATIO:.0%} of the LEF limit")
    print("CURRENT DENSITY FAIL")
    sys.exit(1)
print("CURRENT DENSITY PASS")
