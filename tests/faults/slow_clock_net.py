#!/usr/bin/env python3
# ============================================================================
# slow_clock_net.py : deliberate test bug, one net's capacitance multiplied
# ============================================================================
# Copies a SPEF file and multiplies every capacitance of one net (its *CAP
# section and its total) by a factor, so that the clock that the net carries
# arrives late at every register behind it.
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: slow_clock_net.py SPEF NET FACTOR OUT")
source, net, factor, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

lines = open(source).read().split("\n")

# The net's name in the SPEF: itself, or its *NAME_MAP index
names = {net}
for line in lines:
    fields = line.split()
    if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit() and fields[1] == net:
        names.add(fields[0])
    if line.startswith("*PORTS") or line.startswith("*D_NET"):
        break

inside = None
changed = 0
for number, line in enumerate(lines):
    fields = line.split()
    if line.startswith("*D_NET"):
        inside = "net" if fields[1] in names else None
        if inside:
            fields[2] = f"{float(fields[2]) * factor:g}"
            lines[number] = " ".join(fields)
        continue
    if line.startswith("*END"):
        inside = None
        continue
    if inside and line.startswith("*CAP"):
        inside = "cap"
        continue
    if inside and line.startswith("*RES"):
        inside = "net"
        continue
    if inside == "cap" and len(fields) in (3, 4) and fields[0].isdigit():
        fields[-1] = f"{float(fields[-1]) * factor:g}"
        lines[number] = " ".join(fields)
        changed += 1

if changed == 0:
    sys.exit(f"slow_clock_net.py: no capacitance of net {net} in {source}")
open(target, "w").write("\n".join(lines))
print(f"slow_clock_net.py: {target}: {changed} capacitances of net {net} multiplied by {factor:g}")
