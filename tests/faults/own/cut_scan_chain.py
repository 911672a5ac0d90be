#!/usr/bin/env python3
# Scan chain cut
# deliberate test bug: a copy of a stitched netlist with the scan data input of
# one flop in the middle of a chain tied to 0

import re
import sys

netlist, copy = sys.argv[1], sys.argv[2]
text = open(netlist).read()

# List the scan flops fed by another flop rather than by a scan_in port
pins = [match for match in re.finditer(r"(sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\((?:(?!\);).)*?\.SCD\()\s*([^)]*?)\s*\)", text, re.S)
        if not match.group(3).startswith("scan_in") and not match.group(3).startswith("1'b")]
if not pins:
    sys.exit(f"cut_scan_chain: no scan flop inside a chain in {netlist}")

# Cut the chain at the middle one
pin = pins[len(pins) // 2]
text = text[:pin.end(1)] + "1'b0" + text[pin.end(3):]
open(copy, "w").write(text)
print(f"cut_scan_chain: SCD of {pin.group(2).strip()} (from {pin.group(3).strip()}) tied to 0 in {copy}")
