#!/usr/bin/env python3
# ============================================================================
# cell_classes.py : placed standard cells of a level by class
# ============================================================================
"""Usage: cell_classes.py FINAL_DEF SYNTH_NETLIST [ECO_NETLIST]

With ECO_NETLIST, the registers that it holds and SYNTH_NETLIST does not
count as ECO logic: an ECO's new registers keep their RTL names."""

import re
import sys
from collections import Counter
from pathlib import Path

KIT_PREFIX = "sg13g2_"
FILL = re.compile(r"sg13g2_fill_\d+")
DECAP = re.compile(r"sg13g2_decap_\d+")
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")

# Classes in the order they are tried
# A cell takes the first class that it matches, so drop_flags_hold_ stands
# ahead of drop_flags_. repair_tie_fanout names each tie copy after the cell
# that it feeds (u_store.u_ref0.u_macro_3923, rebuffer1_4760), so tie cells
# go by master.
CLASSES = (
    ("eco_hold",      "ECO hold buffers",           "drop_flags.tcl",                         "name",  r"drop_flags_hold_.*"),
    ("eco_logic",     "ECO logic",                  "drop_flags.tcl",                         "name",  r"drop_flags_.*"),
    ("tie",           "tie cells",                  "repair_tie_fanout",                      "tie",   None),
    ("synthesis",     "synthesized logic",          "synthesized netlist",                    "synth", None),
    ("clock_tree",    "clock tree",                 "clock_tree_synthesis",                   "name",  r"clkbuf_.*|clone_\d+_.*"),
    ("clock_balance", "clock drives, pads, trunks", "clock_balance.tcl, macro_clock.tcl",     "name",
     r"(root_drive|root_pad|tree_drive|part_drive|part_pad|part_branch|leg_pad|leg_trim"
     r"|scan_clk_north|scan_clk_east)_.*|macro_clock_pad\d*"),
    ("clock_select",  "clock mux select buffers",   "eco.tcl",                                "name",  r"select_buffer_.*"),
    ("hold",          "hold buffers",               "repair_timing -hold, eco.tcl",           "name",  r"hold\d+|shift_hold_pad\d*"),
    ("timing_repair", "timing repair",              "timing-driven placement, repair_timing", "name",  r"rebuffer\d+|remap\d+"),
    ("design_repair", "design repair buffers",      "repair_design",                          "name",
     r"fanout\d+|load_slew\d+|max_cap\d+|wire\d+"),
    ("port",          "port buffers",               "buffer_ports, port_buffers.tcl",         "name",  r"input\d+|output\d+|port_buffer_.*"),
    ("scan_out",      "scan output buffers",        "scan_stitch.tcl",                        "name",  r"scan_out_buffer_\d+"),
    ("antenna",       "antenna repair diodes",      "repair_antennas",                        "name",  r"ANTENNA_\d+"),
    ("partition_pin", "partition pin diodes",       "diodes.tcl",                             "name",  r"partition_diode_\d+"),
)


def fail(message):
    print(f"cell_classes: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing input {path}")
    return path.read_text(errors="replace")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_components(path):
    text = read_text(path)
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not found:
        fail(f"{path}: no COMPONENTS section")
    declared = int(found.group(1))
    components = []
    for statement in found.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed component '{' '.join(words)}'")
        # DEF escapes brackets in names, the netlist does not
        name = re.sub(r"\\(.)", r"\1", words[1])
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        components.append((name, words[2], status))
    if len(components) != declared:
        fail(f"{path}: COMPONENTS declares {declared} cells, {len(components)} read")
    return components


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read_text(path), flags=re.S)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, a flat netlist has one")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    cells = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in keywords:
            continue
        cells[name[1:] if name.startswith("\\") else name] = master
    if not cells:
        fail(f"{path}: no cell instances")
    return cells


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
def_path, netlist_path = Path(sys.argv[1]), Path(sys.argv[2])
components = read_components(def_path)
synthesized = read_netlist(netlist_path)
eco_registers = set()
if len(sys.argv) == 4:
    eco_registers = {name for name in read_netlist(Path(sys.argv[3])) if "$_" in name} - set(synthesized)

left_out = Counter()
left_out_masters = Counter()
unplaced = []
unknown = []
counts = Counter()
scan_swapped = 0
matchers = [(key, kind, re.compile(pattern) if pattern else None) for key, _, _, kind, pattern in CLASSES]

for name, master, status in components:
    if FILL.fullmatch(master):
        left_out["fill"] += 1
        continue
    if DECAP.fullmatch(master):
        left_out["decap"] += 1
        continue
    if not master.startswith(KIT_PREFIX):
        left_out["macro or partition"] += 1
        left_out_masters[master] += 1
        continue
    if status == "UNPLACED":
        unplaced.append(f"{name} {master}")
        continue
    if name in eco_registers:
        counts["eco_logic"] += 1
        continue
    for key, kind, pattern in matchers:
        if kind == "name" and pattern.fullmatch(name) \
                or kind == "tie" and master in TIE_MASTERS \
                or kind == "synth" and name in synthesized:
            counts[key] += 1
            if key == "synthesis" and SCAN_FLOP.fullmatch(master) and not SCAN_FLOP.fullmatch(synthesized[name]):
                scan_swapped += 1
            break
    else:
        unknown.append(f"{name} {master}")

if unplaced:
    for line in unplaced:
        print(f"UNPLACED {line}", file=sys.stderr)
    fail(f"{def_path}: unplaced standard cells: {len(unplaced)}")
if unknown:
    for line in unknown:
        print(f"UNCLASSIFIED {line}", file=sys.stderr)
    fail(f"{def_path}: standard cells of no known class: {len(unknown)}")

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
placed = sum(counts.values())
synthesized_cells = sum(1 for master in synthesized.values() if master.startswith(KIT_PREFIX))

print(f"{def_path}: {placed} placed standard cells, from {synthesized_cells} in {netlist_path}")
print()
print(f"{'class':<28} {'made by':<40} {'cells':>7}")
for key, label, source, _, _ in CLASSES:
    print(f"{label:<28} {source:<40} {counts[key]:>7}")
print(f"{'total':<28} {'':<40} {placed:>7}")
print()
print(f"Synthesized cells kept under their own name: {counts['synthesis']} of {synthesized_cells}, "
      f"{scan_swapped} of them flip-flops swapped to scan flip-flops.")
macros = ", ".join(f"{count} {master}" for master, count in sorted(left_out_masters.items()))
print(f"Left out: {left_out['fill']} fill, {left_out['decap']} decap, "
      f"{left_out['macro or partition']} macro or partition ({macros or 'none'}).")
