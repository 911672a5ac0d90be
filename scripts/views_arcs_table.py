#!/usr/bin/env python3
# Liberty views against the block's own port timing

import sys

KINDS = {
    "setup": ("setup", max),
    "hold": ("hold", max),
    "output_max": ("clock to output, max", max),
    "output_min": ("clock to output, min", min),
}


def read_values(path):
    """{(arc, kind, pin): value} from one session's table, setup and hold without the SDC's uncertainty."""
    values = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 6:
                    sys.exit(f"FAIL: {path}:{number}: unparsed line")
                arc, kind, pin, _clock, _corner, value = fields[:6]
                if value == "none":
                    values[(arc, kind, pin)] = None
                elif kind in ("setup", "hold") and len(fields) > 6:
                    values[(arc, kind, pin)] = float(value) - float(fields[6])
                else:
                    values[(arc, kind, pin)] = float(value)
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if not values:
        sys.exit(f"FAIL: {path} is empty")
    return values


def main():
    folder, corners = sys.argv[1], sys.argv[2:]
    header = ["Arc", "Corner", "Pin", "Model (ns)", "Block (ns)", "Difference (ns)",
              "Block as modelled (ns)", "Largest difference on the bus (ns)"]
    rows = []
    notes = []
    faithful = 0.0
    failures = 0
    for corner in corners:
        block = read_values(f"{folder}/block_{corner}.tsv")
        modelled = read_values(f"{folder}/modelled_{corner}.tsv")
        model = read_values(f"{folder}/model_{corner}.tsv")
        arcs = []
        for arc, kind, pin in block:
            if (arc, kind) not in arcs:
                arcs.append((arc, kind))
        for arc, kind in arcs:
            label, worst = KINDS[kind]
            pins = [key for key in block if key[:2] == (arc, kind)]
            missing = [key[2] for key in pins if key not in model or key not in modelled
                       or (block[key] is None) != (model[key] is None)
                       or (block[key] is None) != (modelled[key] is None)]
            if missing:
                print(f"FAIL: {arc} {label} at {corner}: the model and the block disagree on a path at {missing[0]}")
                failures += 1
                continue
            unused = [key for key in pins if block[key] is None]
            pins = [key for key in pins if block[key] is not None]
            if not pins:
                print(f"FAIL: {arc} {label} at {corner} has no path")
                failures += 1
                continue
            if unused:
                notes.append(f"{arc} {label} at {corner}: {len(unused)} pins without a path in the block "
                             f"and the model, such as {unused[0][2]}")
            chosen = worst(pins, key=lambda key: block[key])
            differences = [model[key] - block[key] for key in pins]
            largest = max(differences, key=abs)
            faithful = max(faithful, max(abs(model[key] - modelled[key]) for key in pins))
            rows.append([f"{arc} {label}", corner, chosen[2], f"{model[chosen]:.3f}", f"{block[chosen]:.3f}",
                         f"{model[chosen] - block[chosen]:+.3f}", f"{modelled[chosen]:.3f}",
                         f"{largest:+.3f} ({len(pins)} pins)" if len(pins) > 1 else ""])

    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header, ["-" * width for width in widths]] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    for note in notes:
        print(note)
    print("Model: the corner's Liberty view, clock propagated from its clk_core pin, 20 fF on the outputs.")
    print("Block: the view netlist and func SDC on sign-off's extraction of the corner, counted from the")
    print("arrival at the clk_core pin, at the worst pin of the port. Setup and hold leave out the SDC's")
    print("clock uncertainty. As modelled: the same on the views' SPEF without driving cell and derates.")
    print(f"Largest difference between the model and the block as modelled, over every pin: {faithful:.3f} ns")
    if failures:
        print(f"Views arcs: FAILED, {failures} arcs without a value")
        sys.exit(1)


if __name__ == "__main__":
    main()
