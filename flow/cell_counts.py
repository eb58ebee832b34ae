"""Cell counts of a synthesized netlist"""

import re
import sys
from collections import Counter

netlist = open(sys.argv[1]).read()
cells = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist, re.MULTILINE)
counts = Counter(cells)
flavours = Counter()
registers = 0
for name, count in counts.items():
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    if match:
        flavours[match.group(1)] += count
        if re.match(r"(DFF|SDF|DH|DL)", name):
            registers += count
standard = sum(flavours.values())
others = {name: count for name, count in counts.items() if not name.endswith(("_SL", "_L", "_R")) and name != "module"}

print(f"standard cells {standard}")
print(f"registers {registers}")
for tag, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    share = 100.0 * flavours[tag] / standard if standard else 0.0
    print(f"{label} {flavours[tag]} ({share:.1f}%)")
for name, count in sorted(others.items()):
    print(f"block {name} {count}")
if standard and flavours["SL"] > 0.35 * standard:
    print("SLVT share over 35%")
    sys.exit(1)
