#!/usr/bin/env python3
# ============================================================================
# cut_scan_chain.py : deliberate test bug, one scan chain cut
# ============================================================================
import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: cut_scan_chain.py NETLIST [OUT]")
source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) == 3 else source

text = open(source).read()
connections = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
if not connections:
    sys.exit(f"cut_scan_chain.py: no scan data pin in {source}")

# The middle register of the file loses its scan input
cut = connections[len(connections) // 2]
text = text[:cut.start()] + ".SCD(1'b0)" + text[cut.end():]
open(target, "w").write(text)
print(f"cut_scan_chain.py: {target}: scan input {cut.group(1).strip()} of "
      f"{len(connections)} replaced by 1'b0")
