#!/usr/bin/env python3
# ============================================================================
# shift_liberty_arc.py : deliberate test bug, one constraint arc shifted
# ============================================================================
# Copies a Liberty file and adds a time to every value of one pin's timing
# group of the given type (setup_rising, hold_rising and so on), so that the
# view asks more or less of that pin than the layout does.
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: shift_liberty_arc.py LIB PIN TIMING_TYPE NANOSECONDS OUT")
source, pin, timing_type, shift, target = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5]

lines = open(source).read().split("\n")
pin_header = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{')


def shifted(match):
    return ",".join(f"{float(value) + shift:.5f}" for value in match.group(1).split(","))


in_pin = False
in_group = False
depth = 0
group_lines = []
changed = 0
output = []
for line in lines:
    if not in_pin and pin_header.match(line):
        in_pin, depth = True, 0
    if in_pin:
        depth += line.count("{") - line.count("}")
        if re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            in_group, group_lines = True, []
        if in_group:
            group_lines.append(line)
            if depth == 1:
                in_group = False
                if any(re.search(r"timing_type\s*:\s*" + timing_type + r"\s*;", text) for text in group_lines):
                    for text in group_lines:
                        if '"' in text and re.search(r'"[-0-9.,e]+"', text):
                            text = re.sub(r'"([-0-9.,e]+)"', lambda m: '"' + shifted(m) + '"', text)
                            changed += 1
                        output.append(text)
                else:
                    output.extend(group_lines)
            if depth <= 0:
                in_pin = False
            continue
        if depth <= 0:
            in_pin = False
    output.append(line)

if changed == 0:
    sys.exit(f"shift_liberty_arc: no {timing_type} values under pin {pin} in {source}")
open(target, "w").write("\n".join(output))
print(f"shift_liberty_arc: {changed} table rows of {pin} {timing_type} shifted by {shift} ns")
