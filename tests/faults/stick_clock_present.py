#!/usr/bin/env python3
# ============================================================================
# stick_clock_present.py : deliberate test bug, a clock never reported lost
# ============================================================================
# Copies the top's netlist with the data input of one channel's
# clock-present register tied to 1, so that the channel's clock-activity
# detector never reports a stopped clock.
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: stick_clock_present.py NETLIST CHANNEL OUT")
source, channel, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]

text = open(source).read()
name = re.escape(f"g_detector[{channel}].u_detector.clock_present")
cells = list(re.finditer(r"^\s*\S+\s+(\\\S*" + name + r"\S*)\s*\((.*?)\);", text, re.M | re.S))
if len(cells) != 1:
    sys.exit(f"stick_clock_present.py: {len(cells)} clock-present registers of channel {channel} in {source}")
cell = cells[0]
body = cell.group(2)
pin = re.search(r"\.D\(([^()]*)\)", body)
if not pin:
    sys.exit(f"stick_clock_present.py: {cell.group(1)} has no D pin")
start = cell.start(2) + pin.start()
end = cell.start(2) + pin.end()
text = text[:start] + ".D(1'b1)" + text[end:]
open(target, "w").write(text)
print(f"stick_clock_present.py: {target}: D of {cell.group(1)} ({pin.group(1).strip()}) tied to 1'b1")
