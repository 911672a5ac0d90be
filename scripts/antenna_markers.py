#!/usr/bin/env python3
"""Gate markers of the strict antenna deck: x, y and the worst cumulative ratio, one gate a line."""
import re
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
worst = {}
for item in root.iter("item"):
    category = item.find("category").text.strip("'")
    if not re.fullmatch(r"Ant\.[a-i](_\w+)?", category):
        raise SystemExit(f"antenna markers: unknown category {category}")
    values = [value.text for value in item.find("values")]
    shape = values[0]
    if not shape.startswith("polygon:") and not shape.startswith("box:"):
        raise SystemExit(f"antenna markers: unread marker {shape}")
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", shape.split(":", 1)[1])]
    xs = numbers[0::2]
    ys = numbers[1::2]
    centre = (round((min(xs) + max(xs)) / 2, 3), round((min(ys) + max(ys)) / 2, 3))
    ratios = [float(v.split()[-1]) for v in values[1:] if "sum_m1_" in v]
    ratio = max(ratios) if ratios else float("nan")
    if centre not in worst or ratio > worst[centre]:
        worst[centre] = ratio

for (x, y), ratio in sorted(worst.items()):
    print(f"{x} {y} {ratio:.1f}")
