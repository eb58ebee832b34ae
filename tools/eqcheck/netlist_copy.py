#!/usr/bin/env python3
# Netlist copy for the proof

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--box", action="append", default=[])
parser.add_argument("--swap", nargs=2, metavar=("FROM", "TO"))
arguments = parser.parse_args()

with open(arguments.source) as handle:
    text = handle.read()

# Find the top module
start = re.search(rf"^module {re.escape(arguments.top)}\b", text, flags=re.M).start()
end = text.index("endmodule", start)
module = text[start:end]

# Remove the scan outputs
for port in arguments.remove_port:
    name = re.escape(port)
    module, listed = re.subn(rf"(?<=[(,])\s*{name}\s*,", "", module, count=1)
    if not listed:
        module, listed = re.subn(rf",\s*{name}\s*\)", ")", module, count=1)
    module, declared = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{name}\s*;", rf"wire\1 {port};", module, count=1)
    if not (listed and declared):
        raise SystemExit(f"copy: port {port} is not an output of {arguments.top}")
    print(f"copy: removed the output {port}")


# Keep the partitions' scan pins
# The RTL runs chains 0 to 15 through every partition, so the stitched links between partitions
# stand in both designs and are left as they are.
for box in arguments.box:
    count = len(re.findall(rf"^\s*{re.escape(box)}\s+\S+\s*\(", module, flags=re.M))
    if count == 0:
        raise SystemExit(f"copy: no instance of {box}")
    print(f"copy: {count} instances of {box}, compared at their pins")

# Drop the tap cells
module, taps = re.subn(r"^\s*TAPCELL\w*\s+\S+\s*\(\s*\)\s*;\n", "", module, flags=re.M)
print(f"copy: dropped {taps} tap cells")

# Swap one gate on request
if arguments.swap:
    old, new = arguments.swap
    module, swapped = re.subn(rf"^(\s*){re.escape(old)}(\s)", rf"\g<1>{new}\g<2>", module, count=1, flags=re.M)
    if not swapped:
        raise SystemExit(f"copy: no {old} to swap")
    print(f"copy: swapped the first {old} for {new}")

with open(arguments.target, "w") as handle:
    handle.write(text[:start] + module + text[end:])
