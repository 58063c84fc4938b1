#!/usr/bin/env python3
# ============================================================================
# mutate_netlist.py : deliberate test bug, one gate's function changed
# ============================================================================
import re
import sys

# Gates with the same pin names and another function
SWAPS = {
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_and2_1": "sg13g2_or2_1",
    "sg13g2_or2_1": "sg13g2_and2_1",
}

if len(sys.argv) != 3:
    sys.exit("usage: mutate_netlist.py NETLIST OUT")
source, target = sys.argv[1:]

text = open(source).read()
pattern = re.compile(r"^(\s*)(" + "|".join(SWAPS) + r")(\s+)(\S+)", re.M)
found = list(pattern.finditer(text))
if not found:
    sys.exit(f"mutate_netlist.py: no gate of {', '.join(SWAPS)} in {source}")

# The middle gate of the file changes its function
gate = found[len(found) // 2]
text = text[:gate.start(2)] + SWAPS[gate.group(2)] + text[gate.end(2):]
open(target, "w").write(text)
print(f"mutate_netlist.py: {target}: {gate.group(4)} changed from {gate.group(2)} "
      f"to {SWAPS[gate.group(2)]}")
