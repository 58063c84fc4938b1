#!/usr/bin/env python3
# ============================================================================
# drop_spef_net.py : deliberate test bug, one net's parasitics removed
# ============================================================================
# Copies a SPEF file without the D_NET section of one net, so that the net's
# driver is left without parasitics.
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_spef_net.py SPEF NET OUT")
source, net, target = sys.argv[1], sys.argv[2], sys.argv[3]

lines = open(source).read().split("\n")

# The net's name in the SPEF: itself, or its *NAME_MAP index
names = {net}
for line in lines:
    fields = line.split()
    if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit() and fields[1] == net:
        names.add(fields[0])
    if line.startswith("*D_NET"):
        break

kept = []
inside = False
dropped = 0
for line in lines:
    fields = line.split()
    if line.startswith("*D_NET") and len(fields) > 1 and fields[1] in names:
        inside = True
        dropped += 1
        continue
    if inside:
        if line.startswith("*END"):
            inside = False
        continue
    kept.append(line)

if dropped != 1:
    sys.exit(f"drop_spef_net.py: {dropped} D_NET sections of {net} found, expected 1")
open(target, "w").write("\n".join(kept))
print(f"drop_spef_net.py: D_NET of {net} left out of {target}")
