#!/usr/bin/env python3
# Macro read bit tied low
# deliberate test bug: a copy of the netlist with one read-data bit of one SRAM
# macro cut from the macro and held at 0

import re
import sys

netlist, copy = sys.argv[1], sys.argv[2]
instance = sys.argv[3] if len(sys.argv) > 3 else "u_log1h"
port = sys.argv[4] if len(sys.argv) > 4 else "B_DOUT"
bit = int(sys.argv[5]) if len(sys.argv) > 5 else 7

text = open(netlist).read()

# Find the macro instance by its RTL instance name
head = re.search(r"RM_IHPSG13_\w+\s+\\?" + re.escape(instance) + r"[./]u_macro\s*\(", text)
if not head:
    sys.exit(f"tie_macro_bit: no macro instance {instance} in {netlist}")
end = text.index(");", head.end())
body = text[head.end():end]

# Take the port's bit list, most significant bit first
connection = re.search(r"\." + port + r"\s*\(\s*\{(.*?)\}\s*\)", body, re.S)
if not connection:
    sys.exit(f"tie_macro_bit: {instance} has no bit list on {port}")
items = re.findall(r"\\\S+|[^\s,{}]+", connection.group(1))
if bit >= len(items):
    sys.exit(f"tie_macro_bit: {port} of {instance} has {len(items)} bits")
net = items[len(items) - 1 - bit]

# Move the pin to an open net and drive the old net low
items[len(items) - 1 - bit] = "fault_open_bit"
new_connection = "." + port + "({ " + " , ".join(i.strip() for i in items) + " })"
body = body[:connection.start()] + new_connection + body[connection.end():]
text = text[:head.end()] + body + text[end:]
module_end = text.index("endmodule", head.end())
text = (text[:module_end] + f"  wire fault_open_bit;\n  assign {net.strip()} = 1'b0;\n" + text[module_end:])

open(copy, "w").write(text)
print(f"tie_macro_bit: {instance} {port}[{bit}] ({net.strip()}) tied to 0 in {copy}")
