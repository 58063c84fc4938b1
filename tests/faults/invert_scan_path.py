#!/usr/bin/env python3
# ============================================================================
# invert_scan_path.py : deliberate test bug, one inverter in a scan path
# ============================================================================
import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: invert_scan_path.py NETLIST [OUT]")
source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) == 3 else source

text = open(source).read()
connections = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
if not connections:
    sys.exit(f"invert_scan_path.py: no scan data pin in {source}")
header = re.search(r"^module [^;]*;\n", text, flags=re.M)
end = text.find("endmodule", header.end() if header else 0)
if not header or end < 0:
    sys.exit(f"invert_scan_path.py: no module in {source}")

# The middle register of the file reads its scan input through an inverter
cut = connections[len(connections) // 2]
if not header.end() < cut.start() < end:
    sys.exit(f"invert_scan_path.py: the middle scan data pin of {source} is outside its first module")
net = cut.group(1).strip()
inverter = (f" sg13g2_inv_1 scan_fault_inverter (.A({net} ),\n"
            f"    .Y(scan_fault_inverted));\n")
text = (text[:header.end()] + " wire scan_fault_inverted;\n" + text[header.end():cut.start()]
        + ".SCD(scan_fault_inverted)" + text[cut.end():end] + inverter + text[end:])
open(target, "w").write(text)
print(f"invert_scan_path.py: {target}: scan input {net} of {len(connections)} inverted")
