#!/usr/bin/env python3
"""Pin point of each marked gate: where its wires up to Metal3 leave the SRAM that holds it."""
import sys

import klayout.db as db

gds, markers = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

# SRAM instances of the top cell, by their boxes in um
srams = []
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        srams.append(instance.dbbox())

for line in open(markers):
    if not line.strip():
        continue
    x, y, ratio = line.split()
    x, y = float(x), float(y)
    inside = [box for box in srams if box.contains(db.DPoint(x, y))]
    if not inside:
        print(f"{x} {y} {ratio} none none")
        continue
    sram = inside[0]

    # Trace the gate's net from poly to Metal3 in a window around it
    window = db.DBox(x - 150, y - 150, x + 150, y + 150)
    clip = layout.cell(layout.clip(top.cell_index(), window.to_itype(dbu)))
    netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, clip, []))
    layers = {}
    for name, number in [("activ", 1), ("poly", 5), ("cont", 6), ("m1", 8), ("v1", 19),
                         ("m2", 10), ("v2", 29), ("m3", 30)]:
        layers[name] = netlist.make_layer(layout.layer(number, 0), name)
    diffusion = layers["activ"] - layers["poly"]
    netlist.register(diffusion, "diffusion")
    stack = [layers["poly"], layers["cont"], layers["m1"], layers["v1"], layers["m2"], layers["v2"], layers["m3"]]
    for lower, upper in zip(stack, stack[1:]):
        netlist.connect(lower, upper)
    netlist.connect(diffusion, layers["cont"])
    for layer in stack + [diffusion]:
        netlist.connect(layer)
    netlist.extract_netlist()
    net = netlist.probe_net(layers["poly"], db.DPoint(x, y))
    if net is None:
        raise SystemExit(f"antenna gate pins: no net at the gate at {x} {y}")

    # Find where its Metal2 or Metal3 crosses the SRAM's south or north edge, where the pins are
    points = []
    for name in ("m2", "m3"):
        shapes = netlist.shapes_of_net(net, layers[name], True)
        for edge in (sram.bottom, sram.top - 0.3):
            band = db.DBox(sram.left, edge, sram.right, edge + 0.3).to_itype(dbu)
            for polygon in (shapes & db.Region(band)).each():
                centre = polygon.bbox().to_dtype(dbu).center()
                points.append(f"{centre.x:.3f},{centre.y:.3f}")
    if not points:
        print(f"{x} {y} {ratio} none none")
        continue
    for point in sorted(set(points)):
        print(f"{x} {y} {ratio} {point.replace(',', ' ')}")
