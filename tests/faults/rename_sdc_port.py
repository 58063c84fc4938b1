#!/usr/bin/env python3
# ============================================================================
# rename_sdc_port.py : deliberate test bug, one port renamed in an SDC
# ============================================================================
# Copies a written SDC and renames one port wherever get_ports names it, so
# that a reader of the copy meets a port that the netlist lacks.
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: rename_sdc_port.py SDC PORT NEW_NAME OUT")
source, port, new_name, target = sys.argv[1:]

text = open(source).read()
pattern = re.compile(r"get_ports \{" + re.escape(port) + r"\}")
text, changed = pattern.subn("get_ports {" + new_name + "}", text)
if changed == 0:
    sys.exit(f"rename_sdc_port: no 'get_ports {{{port}}}' in {source}")

open(target, "w").write(text)
print(f"rename_sdc_port: {port} renamed {new_name} in {changed} places")
