#!/usr/bin/env python3
# ============================================================================
# swap_channel_pins.py : deliberate test bug, two channels' pins exchanged
# ============================================================================
# Copies a DEF and exchanges the placed locations of two channels' west-edge
# pins (ch_clkA with ch_clkB, adcA_* with adcB_* of the same name), so that
# the west edge no longer runs in channel order.
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: swap_channel_pins.py DEF CHANNEL_A CHANNEL_B OUT")
source, first, second, target = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]

lines = open(source).read().split("\n")
pin_start = re.compile(r"^\s*- (\S+) \+ NET ")
placed = re.compile(r"^(\s*\+ PLACED )(\( -?\d+ -?\d+ \) \S+)( ;.*)$")


def channel_key(name):
    for channel, other in ((first, second), (second, first)):
        if name == f"ch_clk{channel}":
            return channel, "ch_clk"
        if name.startswith(f"adc{channel}_"):
            return channel, name[len(f"adc{channel}"):]
    return None


# Placed line of each pin of the two channels
locations = {}
inside_pins = False
current = None
for number, line in enumerate(lines):
    if line.startswith("PINS "):
        inside_pins = True
    elif line.startswith("END PINS"):
        break
    if not inside_pins:
        continue
    match = pin_start.match(line)
    if match:
        current = channel_key(match.group(1))
    match = placed.match(line)
    if match and current:
        locations[current] = (number, match.group(2))
        current = None

pairs = sorted({key for _, key in locations})
swapped = 0
for key in pairs:
    if (first, key) not in locations or (second, key) not in locations:
        sys.exit(f"swap_channel_pins.py: pin {key} missing on one channel")
    line_a, where_a = locations[(first, key)]
    line_b, where_b = locations[(second, key)]
    lines[line_a] = placed.sub(lambda m: m.group(1) + where_b + m.group(3), lines[line_a])
    lines[line_b] = placed.sub(lambda m: m.group(1) + where_a + m.group(3), lines[line_b])
    swapped += 1

if swapped == 0:
    sys.exit("swap_channel_pins.py: no pins of the two channels found")
open(target, "w").write("\n".join(lines))
print(f"swap_channel_pins.py: {swapped} pin pairs of channels {first} and {second} exchanged")
