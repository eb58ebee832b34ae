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


def width(connection):
    """Bits of a pin connection, a concatenation or a slice of a bus"""
    connection = connection.strip()
    if connection.startswith("{"):
        return connection.count(",") + 1
    match = re.search(r"\[(\d+):(\d+)\]$", connection)
    if match:
        return abs(int(match.group(1)) - int(match.group(2))) + 1
    return 1


# Tie the partitions' scan pins
# The RTL ties scan_in of each partition to 0 and leaves scan_out open, so the copy does too.
for box in arguments.box:
    count = 0

    def unstitch(instance):
        global count
        body = instance.group(0)
        body = re.sub(r"\.scan_in\(([^()]*)\)", lambda pin: f".scan_in({width(pin.group(1))}'b0)", body)
        body = re.sub(r"\.scan_out\([^()]*\)", ".scan_out()", body)
        count += 1
        return body

    module = re.sub(rf"^\s*{re.escape(box)}\s+\S+\s*\(.*?\);", unstitch, module, flags=re.M | re.S)
    print(f"copy: {count} instances of {box} with scan pins as in the RTL")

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
