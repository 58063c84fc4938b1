#!/usr/bin/env python3
# ============================================================================
# equiv_job.py : eqcheck job file and scan-free netlist copy
# ============================================================================
import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"equiv_job.py: {message}")


def real_file(path):
    resolved = os.path.realpath(path)
    if not os.path.isfile(resolved) or os.path.getsize(resolved) == 0:
        fail(f"missing or empty input {path}")
    return resolved


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def listed(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


# The scan outputs carry the chain's last flop in the netlist and a tie in
# the RTL, so they are turned into internal wires of the top module.
def remove_outputs(text, top, ports):
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        fail(f"module {top} not found in the netlist")
    end = text.find("endmodule", match.end())
    if end < 0:
        fail(f"module {top} has no endmodule")
    header, body = match.group(1), text[match.end():end]

    names = [name.strip() for name in header.split(",")]
    for port in ports:
        if port not in names:
            fail(f"port {port} not found in the header of {top}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};", body)
        if count != 1:
            fail(f"output {port} is declared {count} times in {top}")

    module = text[match.start():match.start(1)].rstrip("(").rstrip()
    header = ",\n    ".join(names)
    return text[:match.start()] + f"{module} ({header});" + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Writes an eqcheck job for a netlist against an RTL reference.")
    parser.add_argument("--work", required=True, help="working folder of the check, inputs go to its in/")
    parser.add_argument("--reference", required=True, help="reference written by gatesyn ref, in WORK/in")
    parser.add_argument("--netlist", required=True, help="netlist to prove, copied to WORK/in")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, repeated")
    parser.add_argument("--clock", action="append", default=[], help="clock input, repeated")
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1 held input, repeated")
    parser.add_argument("--remove-output", action="append", default=[], help="output left out of the netlist copy")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget-s", type=int, required=True)
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    if os.path.realpath(work) != work:
        fail(f"{work} passes through a symbolic link; give the real path")
    inputs = os.path.join(work, "in")
    if not arguments.clock:
        fail("no clock given")
    if not arguments.lib:
        fail("no Liberty file given")

    # Reference and its boxes
    reference = real_file(arguments.reference)
    boxes = real_file(reference + ".boxes")
    if os.path.dirname(reference) != inputs:
        fail(f"the reference must lie in {inputs}")

    # Netlist copy
    netlist = real_file(arguments.netlist)
    with open(netlist) as source:
        text = source.read()
    if arguments.remove_output:
        text = remove_outputs(text, arguments.top, arguments.remove_output)
    candidate = os.path.join(inputs, "candidate.v")
    with open(candidate, "w") as target:
        target.write(text)

    # Held inputs
    constants = []
    for item in arguments.constant:
        name, _, value = item.partition("=")
        if not name or value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        key = name if re.fullmatch(r"\w+", name) else quoted(name)
        constants.append(f"{key}: {value}")

    libraries = [real_file(path) for path in arguments.lib]
    relative = lambda path: os.path.relpath(path, work)
    lines = [
        "input_paths:",
        f"  - {listed([relative(reference), relative(boxes)])}",
        f"  - {listed([relative(candidate), relative(boxes)])}",
        f"verilog_design1_top: {quoted(arguments.top)}",
        f"verilog_design2_top: {quoted(arguments.top)}",
        f"liberty_files: {listed(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(arguments.clock)}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")
    lines += [
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget_s}",
    ]

    os.makedirs(os.path.join(work, "out"), exist_ok=True)
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"equiv_job.py: {job}")


if __name__ == "__main__":
    main()
