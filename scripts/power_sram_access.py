#!/usr/bin/env python3
# SRAM access power
import argparse
import itertools
import os
import re
import sys
from collections import defaultdict


def fail(text):
    print(f"sram access power: {text}")
    print("SRAM ACCESS POWER FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser(description="SRAM access power from a sign-off run's workload activity and the macro Liberty")
parser.add_argument("run", nargs="?", default="build/signoff/lathe_rcu",
                    help="sign-off output folder, with activity/activity.tcl, power/instances.tsv and layout/final.v")
parser.add_argument("--lib-dir", default="/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib")
parser.add_argument("--corner", default="typ_1p20V_25C")
parser.add_argument("--tsv", help="also write the access table here")
args = parser.parse_args()

# Read the workload activity
# Each entry is the toggle density in transitions a second and the duty (share of time high).
activity_file = os.path.join(args.run, "activity", "activity.tcl")
if not os.path.isfile(activity_file):
    fail(f"no activity file {activity_file}")
activity = {}
for line in open(activity_file):
    match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
    if match:
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
print(f"sram access power: {len(activity)} pins in {activity_file}")

# Find the macro instances and their power in the run
instances_file = os.path.join(args.run, "power", "instances.tsv")
if not os.path.isfile(instances_file):
    fail(f"no instance power {instances_file}")
libraries = {}
macros = []
for line in open(instances_file):
    fields = line.rstrip("\n").split("\t")
    if len(fields) < 6 or fields[0] == "instance":
        continue
    path = os.path.join(args.lib_dir, f"{fields[1]}_{args.corner}.lib")
    if fields[1] in libraries or os.path.isfile(path):
        libraries[fields[1]] = path
        macros.append((fields[0], fields[1], *map(float, fields[2:6])))
if not macros:
    fail(f"no instance in {instances_file} has a Liberty file in {args.lib_dir} at {args.corner}")
print(f"sram access power: {len(macros)} macro instances of {len(libraries)} macros")


# Read each macro's internal power
# Every table must be scalar, an energy per transition in pJ.
def internal_power(path):
    text = open(path).read()
    unit = re.search(r'internal_power\s+unit\s*:\s*"([^"]*)"', text)
    if not unit or not unit.group(1).startswith("1e-12"):
        fail(f"{path}: internal power is not in pJ")
    found = []
    pin = None
    pattern = (r'\b(?:pin|bus)\s*\(\s*([^)]*?)\s*\)'
               r'|internal_power\s*\(\s*\)\s*\{(.*?)fall_power\s*\("scalar"\)\s*\{\s*values\s*\(\s*"?([^)"]*)"?\s*\)')
    for match in re.finditer(pattern, text, re.S):
        if match.group(1) is not None:
            pin = match.group(1)
            continue
        body = match.group(2)
        rise = re.search(r'rise_power\s*\("scalar"\)\s*\{\s*values\s*\(\s*"?([^)"]*)"?\s*\)', body)
        if not rise:
            fail(f"{path}: pin {pin} has an internal power table that is not scalar")
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        found.append((pin, when.group(1) if when else None, float(rise.group(1)), float(match.group(3))))
    if not found or len(found) != len(re.findall(r'internal_power\s*\(\s*\)', text)):
        fail(f"{path}: not every internal power table is scalar")
    return found


powers = {cell: internal_power(path) for cell, path in libraries.items()}


def bits(pattern):
    match = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', pattern)
    if not match:
        return [pattern]
    high, low = int(match.group(2)), int(match.group(3))
    return [f"{match.group(1)}[{index}]" for index in range(min(low, high), max(low, high) + 1)]


# Find the signal on each scalar pin of the macros
# Pins on one net, or on nets that buffers copy from one net, are one signal, so a condition such as
# MEN & WEN is judged on that signal once.
netlist = os.path.join(args.run, "layout", "final.v")
if not os.path.isfile(netlist):
    fail(f"no netlist {netlist}")
names = {name for name, *_ in macros}
nets = defaultdict(dict)
copied_from = {}
statement = re.compile(r'^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);', re.S | re.M)
for match in statement.finditer(open(netlist).read()):
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^(){}]*?)\)', body)}
    if cell in libraries and name in names:
        nets[name] = pins
    elif re.fullmatch(r'sg13g2_(buf_\d+|dlygate\w*)', cell) and "A" in pins and "X" in pins:
        copied_from[pins["X"]] = pins["A"]
missing = names - set(nets)
if missing:
    fail(f"{netlist} does not connect {', '.join(sorted(missing))}")


def signal(instance, pin):
    net = nets[instance].get(pin)
    if net is None:
        return f"{instance}/{pin}"
    while net in copied_from:
        net = copied_from[net]
    return net


# Evaluate a condition over the pins' nets
# Signals on different nets are taken as independent.
def probability(when, instance):
    if when is None:
        return 1.0
    if "|" in when or "^" in when:
        fail(f"cannot judge the condition '{when}'")
    terms = [(term.strip().lstrip("!").strip(), term.strip().startswith("!"))
             for term in when.replace("(", "").replace(")", "").split("&")]
    signals = {}
    for pin, _ in terms:
        signals.setdefault(signal(instance, pin), pin)
    order = list(signals)
    total = 0.0
    for values in itertools.product((0, 1), repeat=len(order)):
        chance = 1.0
        for net, value in zip(order, values):
            duty = activity.get(f"{instance}.{signals[net]}", (0.0, 0.0))[1]
            chance *= duty if value else 1.0 - duty
        level = dict(zip(order, values))
        if all(level[signal(instance, pin)] != inverted for pin, inverted in terms):
            total += chance
    return total


# Work out each port's accesses and each instance's internal power
rows = []
results = []
for instance, cell, internal_w, switching_w, leakage_w, total_w in sorted(macros):
    internal = 0.0
    for pattern, when, rise, fall in powers[cell]:
        for pin in bits(pattern):
            density = activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]
            chance = probability(when, instance)
            # Charge each transition the mean of the rise and fall energies
            internal += (rise + fall) / 2 * 1e-12 * chance * density
            if pin.endswith("_CLK") and "BIST" not in pin and when and rise + fall > 0 and chance > 0:
                port = pin[:-len("_CLK")]
                kinds = [kind for kind, enable in (("write", "WEN"), ("read", "REN"))
                         if f"!{port}_{enable}" not in when.replace(" ", "")]
                cycles = density / 2
                if chance * (rise + fall) * cycles * 1e-9 > 1e-4:
                    rows.append((instance, port, "+".join(kinds), chance, rise + fall, chance * (rise + fall) * cycles * 1e-9))
    results.append((instance, cell, internal * 1e3, internal_w * 1e3, (switching_w + leakage_w) * 1e3))
    print(f"sram access power: {instance} done")

# Report the accesses
print(f"sram access power: accesses at {args.corner}, Liberty energy of each access on its port clock")
print(f"  {'instance':18} {'port':4} {'access':11} {'per cycle':>9} {'pJ':>8} {'mW':>7}")
for instance, port, kind, chance, energy, milliwatts in rows:
    print(f"  {instance:18} {port:4} {kind:11} {chance:9.4f} {energy:8.3f} {milliwatts:7.3f}")
print(f"  {'all accesses':46} {sum(row[5] for row in rows):7.3f}")
if args.tsv:
    with open(args.tsv, "w") as table:
        table.write("instance\tport\taccess\tper_cycle\tenergy_pj\tpower_mw\n")
        for row in rows:
            table.write("\t".join([row[0], row[1], row[2], f"{row[3]:.5f}", f"{row[4]:.4f}", f"{row[5]:.4f}"]) + "\n")

# Compare each instance with the run's own figure
# A run that already has power.macro_mw settings may carry them in instances.tsv, so the gap is then
# not the missing part. Compare the total with that run's macro_power_mw instead.
print("sram access power: internal power of each instance, all pins, against the run's instances.tsv (mW)")
print(f"  {'instance':18} {'expected':>13} {'in the run':>10} {'missing':>8}")
gaps = defaultdict(list)
for instance, cell, internal, in_run, other in results:
    gaps[cell].append(internal - in_run)
    print(f"  {instance:18} {internal:13.3f} {in_run:10.3f} {internal - in_run:8.3f}")
macro_run = sum(result[3] + result[4] for result in results)
macro_full = sum(result[2] + result[4] for result in results)
print(f"  {'all macros, with switching and leakage':34} {macro_full:8.3f} mW against {macro_run:.3f} mW in the run")

# Propose the adder for each macro
# The run adds power.macro_mw to every instance of the macro, so the mean gap keeps the total.
print("sram access power: [power] settings that add the missing part (mean gap of the macro's instances)")
for cell, values in sorted(gaps.items()):
    print(f"  macro_mw.{cell} = {sum(values) / len(values):.3f}    # {len(values)} instances, worst {max(values):.3f}")
print(f"sram access power: {sum(sum(values) for values in gaps.values()):.3f} mW missing from the run's macro power")
print("SRAM ACCESS POWER DONE")
