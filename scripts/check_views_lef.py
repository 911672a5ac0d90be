#!/usr/bin/env python3
# Abstract LEF check

import re
import sys

TOLERANCE = 0.01
TAP_WIDTH = 20.0
TAP_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"
TAP_SHARES = {"VDD": [0.05, 0.25, 0.45, 0.65, 0.85], "VSS": [0.15, 0.35, 0.55, 0.75, 0.95]}


def read_ports(path):
    """Ports of the interface guide's table, in its order: (name, direction, width)."""
    with open(path) as file:
        text = file.read()
    section = re.search(r"^Ports\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n)", text, re.M | re.S)
    if not section:
        sys.exit("FAIL: no Ports section in " + path)
    rows = []
    for line in section.group(1).splitlines():
        cell = re.match(r"\s+(\* )?- (.*)$", line)
        if not cell:
            continue
        if cell.group(1):
            rows.append([])
        if rows:
            rows[-1].append(cell.group(2).strip())
    ports = []
    for row in rows[1:]:
        name = re.fullmatch(r"``(\w+)``", row[0])
        if not name or row[1] not in ("in", "out") or not row[2].isdigit():
            sys.exit(f"FAIL: unparsed port row {row[:3]} in {path}")
        ports.append((name.group(1), row[1], int(row[2])))
    if not ports:
        sys.exit("FAIL: no ports read from " + path)
    return ports


def read_lef(path):
    """Size, pins {name: {direction, use, rects}} and every layer named, of the one macro."""
    with open(path) as file:
        lines = [line.split("#")[0].strip() for line in file]
    size = None
    pins = {}
    layers = []
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "rects": []})
        elif keyword == "END" and pin is not None and len(words) == 2 and words[1] in pins:
            pin = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
            layers.append(layer)
        elif keyword == "RECT":
            if pin is not None:
                pin["rects"].append((layer, *map(float, words[1:5])))
        elif keyword in ("POLYGON", "VIA", "PATH") and pin is not None:
            sys.exit(f"FAIL: {path}:{number}: {keyword} in a pin is not read by this check")
    if size is None:
        sys.exit("FAIL: no SIZE in " + path)
    return size, pins, layers


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_views_lef.py LEF INTERFACE_GUIDE")
    lef_path, guide_path = sys.argv[1:]
    (width, height), pins, layers = read_lef(lef_path)
    ports = read_ports(guide_path)
    failures = []
    print(f"LEF check: {lef_path}, die {width:.2f} by {height:.2f} um, {len(pins)} pins")

    # Check the supply taps on the north edge
    for net, shares in TAP_SHARES.items():
        pin = pins.get(net)
        if pin is None:
            failures.append(f"no {net} pin")
            continue
        rects = sorted(pin["rects"], key=lambda rect: rect[1])
        centres = [(rect[1] + rect[3]) / 2 for rect in rects]
        expected = [share * width for share in shares]
        if len(rects) != len(shares):
            failures.append(f"{net} has {len(rects)} shapes, not {len(shares)}")
        for rect, centre, target in zip(rects, centres, expected):
            layer, left, bottom, right, top = rect
            place = f"{net} tap at x {centre:.3f} um"
            if layer != TAP_LAYER:
                failures.append(f"{place} is on {layer}, not {TAP_LAYER}")
            if abs(top - height) > TOLERANCE:
                failures.append(f"{place} ends at y {top:.3f} um, not on the north edge")
            if abs(right - left - TAP_WIDTH) > TOLERANCE:
                failures.append(f"{place} is {right - left:.3f} um wide, not {TAP_WIDTH:.0f}")
            if abs(centre - target) > TOLERANCE:
                failures.append(f"{place} is off {target:.3f} um ({100 * target / width:.0f}% of the width)")
        if pin["use"] not in ("POWER", "GROUND"):
            failures.append(f"{net} has USE {pin['use']}")
        print(f"LEF check: {net} taps at " + ", ".join(f"{100 * centre / width:.2f}%" for centre in centres))
    others = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND") and name not in TAP_SHARES]
    if others:
        failures.append("other supply pins: " + " ".join(others))

    # Check every signal pin on the south edge, west to east in the order of the guide
    expected = []
    for name, direction, bits in ports:
        for bit in range(bits):
            label = name if bits == 1 else f"{name}[{bit}]"
            expected.append((label, "INPUT" if direction == "in" else "OUTPUT"))
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    placed = []
    for name, pin in signals.items():
        if not pin["rects"]:
            failures.append(f"{name} has no shape")
            continue
        for layer, left, bottom, right, top in pin["rects"]:
            if abs(bottom) > TOLERANCE:
                failures.append(f"{name} has a shape at y {bottom:.3f} um, off the south edge")
        placed.append((min(rect[1] for rect in pin["rects"]), name))
    order = [name for _, name in sorted(placed)]
    names = [name for name, _ in expected]
    missing = sorted(set(names) - set(signals))
    extra = sorted(set(signals) - set(names))
    if missing:
        failures.append(f"{len(missing)} ports of the guide have no pin, such as {missing[0]}")
    if extra:
        failures.append(f"{len(extra)} pins are not in the guide, such as {extra[0]}")
    if not missing and not extra:
        for position, (found, wanted) in enumerate(zip(order, names)):
            if found != wanted:
                failures.append(f"pin {position} from the west is {found}, the guide puts {wanted} there")
                break
    for name, direction in expected:
        if name in signals and signals[name]["direction"] != direction:
            failures.append(f"{name} is {signals[name]['direction']}, the guide has {direction}")
    print(f"LEF check: {len(placed)} signal pins, {len(names)} port bits in the guide, "
          f"west {order[0] if order else '-'}, east {order[-1] if order else '-'}")

    # Check that nothing is drawn on the top layer
    if FORBIDDEN_LAYER in layers:
        failures.append(f"{layers.count(FORBIDDEN_LAYER)} shapes or obstructions on {FORBIDDEN_LAYER}")
    print(f"LEF check: layers used " + ", ".join(sorted(set(layers))))

    for failure in failures:
        print("FAIL LEF check: " + failure)
    if failures:
        print(f"LEF check: FAILED with {len(failures)} problems")
        sys.exit(1)
    print("LEF check: passed")


if __name__ == "__main__":
    main()
