#!/usr/bin/env python3
"""Write a copy of a flat netlist with its first sg13g2_buf_1 turned into a latch (sg13g2_dlhq_1)."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()
pattern = re.compile(r"sg13g2_buf_1 (\S+) \(\.A\(([^()]*)\),\s*\.X\(([^()]*)\)\);")
match = pattern.search(text)
if match is None:
    sys.exit(f"{source}: no sg13g2_buf_1 instance")
latch = f"sg13g2_dlhq_1 {match.group(1)} (.D({match.group(2)}),\n    .GATE(1'b1),\n    .Q({match.group(3)}));"
with open(target, "w") as output:
    output.write(text[:match.start()] + latch + text[match.end():])
print(f"{target}: {match.group(1).strip()} is a latch")
