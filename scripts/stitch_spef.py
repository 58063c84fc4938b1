#!/usr/bin/env python3
# ============================================================================
# stitch_spef.py : one flat SPEF from the top and its partition copies
# ============================================================================
# The result is read into a design linked flat, where a partition copy's
# instances and nets are named INSTANCE/NAME and a net that crosses the
# boundary is one net named after its top-level net. Each partition port net
# is merged into the top net that reaches that copy's pin: the pin on the
# top side and the port on the partition side become one internal node.
# OUT_PINS names that net for every partition pin, since the flat design has
# no hierarchical pins left to find it by.
import re
import sys
from collections import OrderedDict

if len(sys.argv) < 6:
    sys.exit("usage: stitch_spef.py TOP_SPEF PARTITION_SPEF OUT_SPEF OUT_PINS INSTANCE...")
top_path, partition_path, out_path, pins_path = sys.argv[1:5]
instances = sys.argv[5:]

SECTIONS = {"*CONN", "*CAP", "*RES"}


def fail(message):
    sys.exit(f"stitch_spef: {message}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_node(token, delimiter):
    # The last delimiter that is not escaped splits owner from pin or subnode
    for position in range(len(token) - 1, 0, -1):
        if token[position] == delimiter and token[position - 1] != "\\":
            return token[:position], token[position + 1:]
    return token, None


# Triples (min:typ:max) are not taken
def number_like(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def parse(path):
    spef = {"path": path, "header": [], "settings": {}, "names": OrderedDict(), "ports": [], "nets": []}
    section = "header"
    net = None
    part = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            where = f"{path}:{number}"
            if section == "header":
                if keyword == "*NAME_MAP":
                    section = "names"
                    continue
                if keyword == "*PORTS":
                    section = "ports"
                    continue
                if not keyword.startswith("*"):
                    fail(f"{where}: unparsed header line '{line.rstrip()}'")
                spef["header"].append(line.rstrip("\n"))
                spef["settings"][keyword] = fields[1:]
                continue
            if keyword == "*PORTS":
                section = "ports"
                continue
            if keyword == "*D_NET":
                if len(fields) != 3 or not number_like(fields[2]):
                    fail(f"{where}: unparsed '{line.rstrip()}'")
                net = {"name": fields[1], "total": fields[2], "conn": [], "cap": [], "res": []}
                spef["nets"].append(net)
                section = "net"
                part = None
                continue
            if section == "names":
                if len(fields) != 2 or not keyword.startswith("*"):
                    fail(f"{where}: unparsed name map line '{line.rstrip()}'")
                spef["names"][keyword] = fields[1]
                continue
            if section == "ports":
                spef["ports"].append(fields)
                continue
            if section != "net":
                fail(f"{where}: unparsed line '{line.rstrip()}'")
            if keyword in SECTIONS:
                part = keyword
                continue
            if keyword == "*END":
                section = "between"
                net = None
                continue
            if part == "*CONN" and keyword in ("*P", "*I") and len(fields) >= 3:
                net["conn"].append(fields)
            elif part == "*CAP" and len(fields) in (3, 4) and number_like(fields[-1]):
                net["cap"].append(fields[1:])
            elif part == "*RES" and len(fields) == 4 and number_like(fields[-1]):
                net["res"].append(fields[1:])
            else:
                fail(f"{where}: unparsed line in {net['name']} '{line.rstrip()}'")
    if section != "between":
        fail(f"{path}: ends inside a net or without nets")
    return spef


top = parse(top_path)
partition = parse(partition_path)

# Units and name syntax
for keyword in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT"):
    if top["settings"].get(keyword) != partition["settings"].get(keyword):
        fail(f"{keyword} differs: top {top['settings'].get(keyword)}, partition {partition['settings'].get(keyword)}")
scales = {}
for keyword, units in (("*C_UNIT", {"FF": 1e-15, "PF": 1e-12}), ("*R_UNIT", {"OHM": 1.0, "KOHM": 1e3})):
    values = []
    for spef in (top, partition):
        setting = spef["settings"].get(keyword)
        if not setting or len(setting) != 2 or setting[1].upper() not in units:
            fail(f"{spef['path']}: unreadable {keyword} {setting}")
        values.append(float(setting[0]) * units[setting[1].upper()])
    scales[keyword] = values[1] / values[0]
    if scales[keyword] != 1.0:
        print(f"stitch_spef: partition {keyword} scaled by {scales[keyword]:g} to the top's", file=sys.stderr)
divider = top["settings"]["*DIVIDER"][0]
delimiter = top["settings"]["*DELIMITER"][0]


def scaled(value, scale):
    return value if scale == 1.0 else f"{float(value) * scale:g}"


def resolve(spef, token):
    return spef["names"].get(token, token) if token.startswith("*") else token


# Top: partition instances, highest subnode of every net
instance_token = {}
for token, name in top["names"].items():
    if plain(name) in instances:
        instance_token[token] = plain(name)
missing = set(instances) - set(instance_token.values())
if missing:
    fail(f"{top_path}: no partition instance {' '.join(sorted(missing))} in the name map")
prefixes = {instance: top["names"][token] + divider for token, instance in instance_token.items()}


def highest_subnode(net):
    highest = 0
    for fields in net["cap"] + net["res"]:
        for token in fields[:-1]:
            owner, suffix = split_node(token, delimiter)
            if owner == net["name"] and suffix is not None and suffix.isdigit():
                highest = max(highest, int(suffix))
    return highest


next_subnode = {}
joins = {}
for net in top["nets"]:
    next_subnode[net["name"]] = highest_subnode(net) + 1
    for fields in net["conn"]:
        owner, pin = split_node(fields[1], delimiter)
        if fields[0] == "*I" and owner in instance_token:
            joins[(instance_token[owner], plain(pin))] = (net["name"], next_subnode[net["name"]])
            next_subnode[net["name"]] += 1

# Partition: port nets and the top net each copy's port joins
port_net = {}
partition_instances = set()
for net in partition["nets"]:
    for fields in net["conn"]:
        if fields[0] == "*P":
            port = plain(resolve(partition, fields[1]))
            if port in port_net.values():
                fail(f"{partition_path}: port {port} on two nets")
            port_net[net["name"]] = port
        else:
            partition_instances.add(split_node(fields[1], delimiter)[0])
ports = {plain(fields[0]) for fields in partition["ports"]}
if ports != set(port_net.values()):
    fail(f"{partition_path}: *PORTS and the ports on nets differ: {sorted(ports ^ set(port_net.values()))}")

# Name map of the result: the top's indices, then one block per copy
def index(token):
    return int(token[1:])


top_highest = max([index(token) for token in top["names"]] + [0])
block = max([index(token) for token in partition["names"]] + [0]) + 1
names = OrderedDict(top["names"])
copy_base = {}
for number, instance in enumerate(instances):
    copy_base[instance] = top_highest + 1 + number * block
    for token, name in partition["names"].items():
        if token in port_net:
            continue
        names[f"*{copy_base[instance] + index(token)}"] = prefixes[instance] + name


def copy_token(instance, token):
    if token.startswith("*"):
        return f"*{copy_base[instance] + index(token)}"
    return prefixes[instance] + token


# Where each copy's port nets go: merged into a top net, or kept alone
placement = {}
unjoined = []
for instance in instances:
    for net in partition["nets"]:
        if net["name"] not in port_net:
            continue
        highest = highest_subnode(net)
        port = port_net[net["name"]]
        if (instance, port) in joins:
            target, join = joins[(instance, port)]
            placement[(instance, net["name"])] = (target, next_subnode[target], join)
            next_subnode[target] += highest + 1
        else:
            # A port the top leaves open stays a net of its own
            own = copy_token(instance, net["name"])
            if own.startswith("*"):
                names[own] = prefixes[instance] + resolve(partition, net["name"])
            placement[(instance, net["name"])] = (own, 0, highest + 1)
            unjoined.append(f"{instance}/{port}")
port_place = {}
for (instance, net_name), (target, offset, join) in placement.items():
    port_place[(instance, port_net[net_name])] = (target, join)


def rename_partition(instance, token):
    owner, suffix = split_node(token, delimiter)
    if suffix is None:
        port = plain(resolve(partition, token))
        if (instance, port) not in port_place:
            fail(f"{partition_path}: node {token} is neither a port nor an instance pin")
        target, join = port_place[(instance, port)]
        return f"{target}{delimiter}{join}"
    if owner in port_net and owner not in partition_instances and suffix.isdigit():
        target, offset, join = placement[(instance, owner)]
        return f"{target}{delimiter}{offset + int(suffix)}"
    return f"{copy_token(instance, owner)}{delimiter}{suffix}"


def rename_top(token):
    owner, suffix = split_node(token, delimiter)
    if suffix is not None and owner in instance_token:
        target, join = joins[(instance_token[owner], plain(suffix))]
        return f"{target}{delimiter}{join}"
    return token


# Nets of the result
merged = OrderedDict()
for net in top["nets"]:
    merged[net["name"]] = {
        "total": float(net["total"]),
        "conn": [[fields[0], rename_top(fields[1])] + fields[2:] for fields in net["conn"]
                 if not (fields[0] == "*I" and split_node(fields[1], delimiter)[0] in instance_token)],
        "ground": OrderedDict(),
        "coupling": [],
        "res": [],
    }
    for fields in net["cap"]:
        if len(fields) == 2:
            node = rename_top(fields[0])
            merged[net["name"]]["ground"][node] = merged[net["name"]]["ground"].get(node, 0.0) + float(fields[1])
        else:
            merged[net["name"]]["coupling"].append([rename_top(fields[0]), rename_top(fields[1]), fields[2]])
    for fields in net["res"]:
        merged[net["name"]]["res"].append([rename_top(fields[0]), rename_top(fields[1]), fields[2]])

capacitance = scales["*C_UNIT"]
resistance = scales["*R_UNIT"]
for instance in instances:
    for net in partition["nets"]:
        if (instance, net["name"]) in placement:
            target = placement[(instance, net["name"])][0]
        else:
            target = copy_token(instance, net["name"])
        if target not in merged:
            merged[target] = {"total": 0.0, "conn": [], "ground": OrderedDict(), "coupling": [], "res": []}
        entry = merged[target]
        entry["total"] += float(net["total"]) * capacitance
        for fields in net["conn"]:
            if fields[0] == "*I":
                entry["conn"].append(["*I", rename_partition(instance, fields[1])] + fields[2:])
        for fields in net["cap"]:
            if len(fields) == 2:
                node = rename_partition(instance, fields[0])
                entry["ground"][node] = entry["ground"].get(node, 0.0) + float(scaled(fields[1], capacitance))
            else:
                entry["coupling"].append([rename_partition(instance, fields[0]), rename_partition(instance, fields[1]),
                                          scaled(fields[2], capacitance)])
        for fields in net["res"]:
            entry["res"].append([rename_partition(instance, fields[0]), rename_partition(instance, fields[1]),
                                 scaled(fields[2], resistance)])

# Every partition pin on the top side must have met its port
for key in joins:
    if key not in port_place:
        fail(f"{top_path}: {key[0]}/{key[1]} has no port net in {partition_path}")

with open(out_path, "w") as out:
    for line in top["header"]:
        out.write(line + "\n")
    out.write("\n*NAME_MAP\n")
    for token, name in names.items():
        out.write(f"{token} {name}\n")
    out.write("\n*PORTS\n")
    for fields in top["ports"]:
        out.write(" ".join(fields) + "\n")
    for name, entry in merged.items():
        out.write(f"\n*D_NET {name} {entry['total']:g}\n*CONN\n")
        for fields in entry["conn"]:
            out.write(" ".join(fields) + "\n")
        out.write("*CAP\n")
        number = 0
        for node, value in entry["ground"].items():
            number += 1
            out.write(f"{number} {node} {value:g}\n")
        for fields in entry["coupling"]:
            number += 1
            out.write(f"{number} {' '.join(fields)}\n")
        out.write("*RES\n")
        for number, fields in enumerate(entry["res"], 1):
            out.write(f"{number} {' '.join(fields)}\n")
        out.write("*END\n")

with open(pins_path, "w") as out:
    for (instance, port), (target, join) in sorted(port_place.items()):
        out.write(f"{instance}/{port} {plain(names.get(target, target))}\n")

print(f"stitch_spef: {len(merged)} nets, {len(joins)} partition pins joined, "
      f"{len(unjoined)} ports left open at the top: {' '.join(unjoined) or 'none'}")
