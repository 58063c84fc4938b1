#!/usr/bin/env python3
# ============================================================================
# trace_scan_chains.py : scan paths traced through routed netlists
# ============================================================================
import argparse
import itertools
import re
import sys


def stop(message):
    sys.exit(f"trace_scan_chains.py: {message}")


class Broken(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
LIBERTY_TOKEN = re.compile(r'"([^"]*)"|([{}();:,])|([^\s{}();:,"]+)')


def liberty_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [(match.group(1) is not None, match.group(0) if match.group(1) is None else match.group(1))
              for match in LIBERTY_TOKEN.finditer(text)]
    position = 0

    # Group: {"name", "arguments", "attributes", "groups"}
    def group(name, arguments):
        nonlocal position
        node = {"name": name, "arguments": arguments, "attributes": {}, "groups": []}
        while position < len(tokens):
            quoted, word = tokens[position]
            if not quoted and word == "}":
                position += 1
                return node
            position += 1
            quoted_next, following = tokens[position]
            if not quoted_next and following == ":":
                node["attributes"][word] = tokens[position + 1][1]
                position += 2
                if tokens[position][1] == ";":
                    position += 1
            elif not quoted_next and following == "(":
                position += 1
                arguments = []
                while tokens[position][1] != ")" or tokens[position][0]:
                    if tokens[position][1] != "," or tokens[position][0]:
                        arguments.append(tokens[position][1])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position][1] == "{":
                    position += 1
                    node["groups"].append(group(word, arguments))
                elif position < len(tokens) and tokens[position][1] == ";":
                    position += 1
            else:
                stop(f"{path}: unparsed Liberty near '{word} {following}'")
        return node

    return group("file", [])


# Boolean functions: ! and ' invert, ^ binds before & * and juxtaposition,
# which bind before + |
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            stop(f"unparsed function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return lambda values: any(term(values) for term in terms)

    def both():
        factors = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return lambda values: all(factor(values) for factor in factors)

    def exclusive():
        first = unary()
        while peek() == "^":
            take()
            second = unary()
            first = (lambda a, b: lambda values: a(values) != b(values))(first, second)
        return first

    def unary():
        token = take()
        if token == "!":
            inner = unary()
            node = lambda values: not inner(values)
        elif token == "(":
            node = either()
            if take() != ")":
                stop(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = (lambda constant: lambda values: constant)(token == "1")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = (lambda name: lambda values: values[name])(token)
        else:
            stop(f"unparsed function '{text}'")
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: not inner(values))(node)
        return node

    result = either()
    if peek() is not None:
        stop(f"unparsed function '{text}'")
    names = sorted(set(token for token in tokens if token and re.match(r"[A-Za-z_]", token)))
    return result, names


# Each cell: pin directions, and how its outputs follow its inputs in shift
def liberty_cells(path):
    cells = {}
    library = liberty_groups(path)
    for library_group in library["groups"]:
        for cell in library_group["groups"]:
            if cell["name"] != "cell":
                continue
            pins = {}
            register = None
            scan_in = scan_enable = None
            for child in cell["groups"]:
                if child["name"] in ("pin", "bus", "bundle"):
                    pins[child["arguments"][0]] = child["attributes"]
                elif child["name"] == "ff":
                    register = (child["arguments"], child["attributes"])
                elif child["name"] == "test_cell":
                    for pin in child["groups"]:
                        kind = pin["attributes"].get("signal_type")
                        if kind == "test_scan_in":
                            scan_in = pin["arguments"][0]
                        elif kind == "test_scan_enable":
                            scan_enable = pin["arguments"][0]
            cells[cell["arguments"][0]] = {"pins": pins, "register": register,
                                           "scan_in": scan_in, "scan_enable": scan_enable}
    if not cells:
        stop(f"{path}: no cells")
    return cells


# Stage of a cell output on a scan path: ("buffer", input), ("inverter",
# input) or ("register", scan input, inverts in, inverts out). None if the
# output is no such stage.
def cell_stage(cell, output):
    function_text = cell["pins"][output].get("function")
    if function_text is None:
        return None
    function, names = parse_function(function_text)
    register = cell["register"]

    if register:
        state, inverse = register[0][0], register[0][1]
        if set(names) - {state, inverse}:
            return None
        out_true = function({state: True, inverse: False})
        out_false = function({state: False, inverse: True})
        if out_true == out_false:
            return None
        if not (cell["scan_in"] and cell["scan_enable"] and "next_state" in register[1]):
            return None
        next_state, inputs = parse_function(register[1]["next_state"])
        others = [name for name in inputs if name not in (cell["scan_in"], cell["scan_enable"])]
        seen = set()
        for values in itertools.product((False, True), repeat=len(others) + 1):
            assignment = dict(zip(others, values[1:]))
            assignment[cell["scan_enable"]] = True
            assignment[cell["scan_in"]] = values[0]
            seen.add(next_state(assignment) == values[0])
        if len(seen) != 1:
            return None
        return ("register", cell["scan_in"], not seen.pop(), not out_true)

    if len(names) != 1:
        return None
    low = function({names[0]: False})
    high = function({names[0]: True})
    if low == high:
        return None
    return ("buffer" if high else "inverter", names[0])


# ============================================================================
# Verilog netlists
# ============================================================================
VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def verilog_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1) is not None:
            yield ("name", match.group(1))
        elif match.group(2) is not None:
            yield ("name", match.group(2))
        elif match.group(3) is not None:
            yield ("constant", match.group(3))
        elif match.group(4) is not None:
            yield ("number", match.group(4))
        else:
            yield ("symbol", match.group(5))


def read_verilog(path, modules):
    tokens = list(verilog_tokens(path))
    position = 0
    first = None

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            stop(f"{path}: expected '{value}', found '{tokens[position][1]}'")
        position += 1

    def name():
        nonlocal position
        kind, value = tokens[position]
        if kind != "name":
            stop(f"{path}: expected a name, found '{value}'")
        position += 1
        return value

    def number():
        nonlocal position
        kind, value = tokens[position]
        if kind != "number":
            stop(f"{path}: expected a number, found '{value}'")
        position += 1
        return int(value)

    # Expression: list of (name, index or range or None) and constants
    def expression():
        nonlocal position
        if tokens[position][1] == "{":
            position += 1
            parts = expression()
            while tokens[position][1] == ",":
                position += 1
                parts += expression()
            expect("}")
            return parts
        if tokens[position][0] == "constant":
            position += 1
            return [("constant", tokens[position - 1][1])]
        net = name()
        if tokens[position][1] == "[":
            position += 1
            high = number()
            low = high
            if tokens[position][1] == ":":
                position += 1
                low = number()
            expect("]")
            return [("net", net, (high, low))]
        return [("net", net, None)]

    while position < len(tokens):
        expect("module")
        module = Module(name())
        first = first or module.name
        if module.name in modules:
            stop(f"{path}: module {module.name} defined twice")
        modules[module.name] = module
        expect("(")
        while tokens[position][1] != ")":
            if tokens[position][1] != ",":
                module.ports.append(name())
            else:
                position += 1
        expect(")")
        expect(";")

        while True:
            keyword = tokens[position][1]
            if keyword == "endmodule":
                position += 1
                break
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position][1] == "[":
                    position += 1
                    high = number()
                    expect(":")
                    low = number()
                    expect("]")
                    span = (high, low)
                while True:
                    declared = name()
                    if span:
                        module.ranges[declared] = span
                    if keyword != "wire":
                        module.direction[declared] = keyword
                    if tokens[position][1] == ";":
                        position += 1
                        break
                    expect(",")
                continue
            if keyword == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                module.assigns.append((left, right))
                continue

            cell = name()
            instance = name()
            expect("(")
            pins = {}
            while tokens[position][1] != ")":
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(".")
                pin = name()
                expect("(")
                pins[pin] = expression() if tokens[position][1] != ")" else []
                expect(")")
            expect(")")
            expect(";")
            if instance in module.instances:
                stop(f"{path}: instance {instance} placed twice in {module.name}")
            module.instances[instance] = (cell, pins)
    if first is None:
        stop(f"{path}: no module")
    return first


def bits(module, parts):
    result = []
    for part in parts:
        if part[0] == "constant":
            width, value = part[1].split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                result += [f"constant:{part[1]}"] * int(width)
            else:
                number = int(digits, base)
                result += [f"constant:{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            continue
        _, net, span = part
        if span is None and net in module.ranges:
            span = module.ranges[net]
        if span is None:
            result.append(net)
        else:
            high, low = span
            step = -1 if high >= low else 1
            result += [f"{net}[{bit}]" for bit in range(high, low + step, step)]
    return result


def port_bits(module, port):
    return bits(module, [("net", port, None)])


# ============================================================================
# Tracing
# ============================================================================
class Tracer:
    def __init__(self, cells, modules):
        self.cells = cells
        self.modules = modules
        self.paths = {}
        self.drivers = {}

    # Every driver of each net: (instance, pin) or ("port", bit)
    def index(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        unknown = {}
        for port, direction in module.direction.items():
            if direction == "input":
                for bit in port_bits(module, port):
                    drivers.setdefault(bit, []).append(("port", bit))
        for target, source in module.assigns:
            left, right = bits(module, target), bits(module, source)
            if len(left) != len(right):
                stop(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for lhs, rhs in zip(left, right):
                drivers.setdefault(lhs, []).append(("assign", rhs))
        for instance, (cell, pins) in module.instances.items():
            for pin, parts in pins.items():
                connected = bits(module, parts)
                if cell in self.modules:
                    child = self.modules[cell]
                    if child.direction.get(pin) != "output":
                        continue
                    pin_bits = port_bits(child, pin)
                    if len(pin_bits) != len(connected):
                        stop(f"{module.name}: {instance}.{pin} has {len(connected)} bits, "
                             f"{cell} gives {len(pin_bits)}")
                    for net, inner in zip(connected, pin_bits):
                        drivers.setdefault(net, []).append((instance, inner))
                elif cell in self.cells:
                    if self.cells[cell]["pins"].get(pin, {}).get("direction") != "output":
                        continue
                    for net in connected:
                        drivers.setdefault(net, []).append((instance, pin))
                else:
                    for net in connected:
                        unknown.setdefault(net, []).append(f"{cell} {instance}.{pin}")
        self.drivers[module.name] = (drivers, unknown)
        return drivers, unknown

    def connection(self, module, instance, pin):
        cell, pins = module.instances[instance]
        if cell in self.modules:
            base = re.sub(r"\[\d+\]$", "", pin)
            connected = bits(module, pins.get(base, []))
            inner = port_bits(self.modules[cell], base)
            if len(connected) != len(inner):
                raise Broken(f"{module.name}: {instance}.{base} not fully connected")
            return connected[inner.index(pin)]
        connected = bits(module, pins.get(pin, []))
        if len(connected) != 1:
            raise Broken(f"{module.name}: {instance}.{pin} has {len(connected)} bits")
        return connected[0]

    # Stages from the input port bit to the output port bit, in shift order:
    # ("register", name, inverts in), ("inverter", name) and ("buffer", name)
    def trace(self, module_name, output_bit):
        key = (module_name, output_bit)
        if key in self.paths:
            return self.paths[key]
        module = self.modules[module_name]
        drivers, unknown = self.index(module)
        stages = []
        visited = set()
        net = output_bit
        while True:
            if net.startswith("constant:"):
                raise Broken(f"{module_name}: scan path to {output_bit} tied to {net[9:]}")
            if net in visited:
                raise Broken(f"{module_name}: scan path to {output_bit} loops at {net}")
            visited.add(net)
            if net in unknown:
                raise Broken(f"{module_name}: net {net} on the scan path to {output_bit} reaches "
                             f"{', '.join(unknown[net])}, a cell without a Liberty model")
            found = drivers.get(net, [])
            if len(found) != 1:
                raise Broken(f"{module_name}: net {net} on the scan path to {output_bit} has {len(found)} drivers")
            instance, pin = found[0]
            if instance == "port":
                start = pin
                break
            if instance == "assign":
                net = pin
                continue
            cell, _ = module.instances[instance]
            if cell in self.modules:
                inner_start, inner_stages = self.trace(cell, pin)
                stages += [(kind, f"{instance}/{name}", *rest) for kind, name, *rest in reversed(inner_stages)]
                net = self.connection(module, instance, inner_start)
                continue
            stage = cell_stage(self.cells[cell], pin)
            if stage is None:
                raise Broken(f"{module_name}: {instance} ({cell}) drives net {net} on the scan path to "
                             f"{output_bit} and is neither a buffer, an inverter nor a scan register")
            if stage[0] == "register":
                _, scan_pin, inverts_in, inverts_out = stage
                if inverts_out:
                    stages.append(("inverter", f"{instance}.{pin}"))
                stages.append(("register", instance, inverts_in))
                net = self.connection(module, instance, scan_pin)
            else:
                stages.append((stage[0], instance))
                net = self.connection(module, instance, stage[1])
        result = (start, list(reversed(stages)))
        self.paths[key] = result
        return result


# ============================================================================
# Chains of the top module
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="prefix of chains.txt and order.txt")
    parser.add_argument("netlists", nargs="+", help="top module's netlist first")
    arguments = parser.parse_args()
    prefix = arguments.out

    cells = {}
    for liberty in arguments.liberty:
        cells.update(liberty_cells(liberty))
    modules = {}
    top = None
    for netlist in arguments.netlists:
        first = read_verilog(netlist, modules)
        top = top or first
    tracer = Tracer(cells, modules)
    module = modules[top]
    if module.direction.get("scan_out") != "output" or module.direction.get("scan_in") != "input":
        stop(f"{top} has no scan_in and scan_out ports")
    outputs = sorted((int(re.search(r"(\d+)\]$", bit).group(1)), bit) for bit in port_bits(module, "scan_out"))

    with open(f"{prefix}chains.txt", "w") as summary, open(f"{prefix}order.txt", "w") as order:
        summary.write("# chain scan_in registers inverting left_at_0 buffers\n")
        order.write("# chain position instance\n")
        for chain, output in outputs:
            try:
                start, stages = tracer.trace(top, output)
                match = re.fullmatch(r"scan_in\[(\d+)\]", start)
                if not match:
                    raise Broken(f"{top}: scan path to {output} starts at {start}, not at scan_in")
            except Broken as problem:
                summary.write(f"{chain} broken {problem}\n")
                continue

            # Polarity of each register after a shift of ones
            inverted = False
            registers = inverting = left_at_0 = buffers = 0
            for stage in stages:
                if stage[0] == "inverter":
                    inverted = not inverted
                    inverting += 1
                elif stage[0] == "buffer":
                    buffers += 1
                else:
                    if stage[2]:
                        inverted = not inverted
                        inverting += 1
                    order.write(f"{chain} {registers} {stage[1]}\n")
                    registers += 1
                    left_at_0 += inverted
            summary.write(f"{chain} {match.group(1)} {registers} {inverting} {left_at_0} {buffers}\n")


if __name__ == "__main__":
    main()
