# ============================================================================
# spef_stitch.py : one flat SPEF of the top and its partition copies
# ============================================================================
#
# Usage: python3 spef_stitch.py --top-spef T.spef --partition-spef P.spef
#          --top-def T.def --partition-def P.def --lef L.lef ...
#          --out FLAT.spef --boundary PINS.txt

import argparse
import functools
import os
import re
import sys
from collections import defaultdict

PARTITION_CELL = "match_partition"
JUNCTION_BASE = 10_000_000
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
MAPPED = re.compile(r"\*(\d+)")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
class Spef:
    def __init__(self, path):
        self.header = []
        self.name_map = {}
        self.ports = []
        self.nets = []
        section = "header"
        net = None
        part = None
        with open(path) as spef:
            for line in spef:
                text = line.rstrip("\n")
                if text.startswith("*NAME_MAP"):
                    section = "map"
                    continue
                if text.startswith("*PORTS"):
                    section = "ports"
                    continue
                if text.startswith("*D_NET"):
                    fields = text.split()
                    net = {"name": fields[1], "total": float(fields[2]),
                           "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                    section = "net"
                    continue
                if section == "header":
                    self.header.append(text)
                elif section == "map":
                    if text.strip():
                        key, name = text.split(None, 1)
                        self.name_map[key] = name.strip()
                elif section == "ports":
                    if text.strip():
                        self.ports.append(text)
                elif section == "net":
                    if text.startswith("*CONN"):
                        part = "conn"
                    elif text.startswith("*CAP"):
                        part = "cap"
                    elif text.startswith("*RES"):
                        part = "res"
                    elif text.startswith("*END"):
                        section = "between"
                    elif text.strip():
                        fields = text.split()
                        net[part].append(fields if part == "conn" else fields[1:])
        if not self.nets:
            sys.exit(f"spef_stitch: no nets in {path}")

    def expand(self, name):
        return self.name_map.get(name, name)

    def largest_key(self):
        return max(int(key[1:]) for key in self.name_map)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = "O" if fields[1].upper() == "OUTPUT" else "I"
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return directions


# Nets of one instance pin and no wire, with the cell of that instance
@functools.cache
def read_def_floating(path):
    masters = {}
    floating = []
    section = None
    entry = []
    with open(path) as def_file:
        for line in def_file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(fields) > 1:
                section = fields[0]
                continue
            if fields[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and fields[0] == "-":
                masters[fields[1]] = fields[2]
            elif section == "NETS":
                entry.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(entry)
                    entry = []
                    pins = CONNECTION.findall(text.split("+", 1)[0])
                    routed = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)", text)
                    if len(pins) == 1 and not routed and pins[0][0] != "PIN":
                        floating.append((text.split()[1], pins[0], masters.get(pins[0][0])))
    return floating


# DEF escapes brackets inside names, SPEF also dots and dollars
def def_to_spef(name):
    return re.sub(r"(?<!\\)([.$])", r"\\\1", name)


def plain(name):
    return name.replace("\\", "")


def node_net(node):
    return node.rpartition(":")[0] or node


# The node of a coupling cap that lies on the net itself comes first
def own_first(fields, net):
    pins = {conn[1] for conn in net["conn"]}
    first, second = fields[0], fields[1]
    if node_net(first) != net["name"] and first not in pins:
        first, second = second, first
    return first, second


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------
def write_net(out, name, total, conn, cap, res):
    out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
    for fields in conn:
        out.write(" ".join(fields) + "\n")
    if cap:
        out.write("*CAP\n")
        for index, fields in enumerate(cap, 1):
            out.write(f"{index} {' '.join(fields)}\n")
    if res:
        out.write("*RES\n")
        for index, fields in enumerate(res, 1):
            out.write(f"{index} {' '.join(fields)}\n")
    out.write("*END\n")


# Single-pin nets of the DEF that the extraction left out, without wire
def floating_nets(out, spef, def_path, directions, prefix=""):
    annotated = {plain(spef.expand(net["name"])) for net in spef.nets}
    added = 0
    for name, (instance, pin), master in read_def_floating(def_path):
        if plain(name) in annotated:
            continue
        if (master, pin) not in directions:
            sys.exit(f"spef_stitch: no LEF pin {master}/{pin} for net {name}")
        node = f"{prefix}{def_to_spef(instance)}:{pin}"
        conn = [["*I", node, directions[(master, pin)], "*D", master]]
        write_net(out, prefix + def_to_spef(name), 0.0, conn, [[node, "0"]], [])
        added += 1
    return added


# ----------------------------------------------------------------------------
# Top nets
# ----------------------------------------------------------------------------
# A partition pin becomes an inner node of its top net, and the partition's
# port net behind it joins the top net with its nodes renamed into the copy.
# Coupling caps of the port net turn into ground caps on its own nodes, which
# is how the timer counts every coupling cap without crosstalk analysis.
def port_part(port_net, shift, net_name, junction, offset):
    port = next(fields[1] for fields in port_net["conn"] if fields[0] == "*P")

    def rename(node):
        if node == port:
            return junction
        owner, _, suffix = node.rpartition(":")
        if owner == port_net["name"]:
            return f"{net_name}:{offset + int(suffix)}"
        if MAPPED.fullmatch(owner):
            return f"{shift(owner)}:{suffix}"
        sys.exit(f"spef_stitch: node {node} of port net {port}")

    conn = [["*I", rename(fields[1])] + fields[2:] for fields in port_net["conn"] if fields[0] == "*I"]
    ground = defaultdict(float)
    for fields in port_net["cap"]:
        own = own_first(fields, port_net)[0] if len(fields) == 3 else fields[0]
        ground[rename(own)] += float(fields[-1])
    res = [[rename(fields[0]), rename(fields[1]), fields[2]] for fields in port_net["res"]]
    return conn, ground, res


# Timer path name of a SPEF pin node: escaped brackets stay, dots and
# dollars lose their escape, and the pin follows a slash
def timer_name(spef_node):
    owner, _, pin = spef_node.rpartition(":")
    return re.sub(r"\\([.$])", r"\1", owner) + "/" + pin


def write_top(out, top, port_of, shifts, expand, boundary):
    junctions = {}
    for net in top.nets:
        count = 0
        for fields in net["conn"]:
            if fields[0] == "*I" and fields[1].rpartition(":")[0] in shifts:
                count += 1
                junctions[fields[1]] = f"{net['name']}:{JUNCTION_BASE * count}"
    expected = len(shifts) * len(port_of)
    if len(junctions) != expected:
        sys.exit(f"spef_stitch: {len(junctions)} partition pins on top nets, {expected} expected")

    for net in top.nets:
        conn = []
        ground = defaultdict(float)
        coupling = []
        res = [[junctions.get(a, a), junctions.get(b, b), r] for a, b, r in net["res"]]
        total = net["total"]
        for fields in net["cap"]:
            nodes = [junctions.get(node, node) for node in fields[:-1]]
            if len(nodes) == 1:
                ground[nodes[0]] += float(fields[-1])
            else:
                coupling.append(nodes + [fields[-1]])
        for fields in net["conn"]:
            owner, _, pin = fields[1].rpartition(":")
            if fields[0] != "*I" or owner not in shifts:
                conn.append(fields)
                continue
            if pin not in port_of:
                sys.exit(f"spef_stitch: partition has no port net for {pin}")
            junction = junctions[fields[1]]
            offset = int(junction.rpartition(":")[2])
            part_conn, part_ground, part_res = port_part(port_of[pin], shifts[owner], net["name"], junction, offset)
            conn += part_conn
            inner = [timer_name(expand(entry[1])) for entry in part_conn]
            boundary.append([re.sub(r"\\([.$])", r"\1", top.expand(owner)), pin, fields[2]] + inner)
            for node, value in part_ground.items():
                ground[node] += value
            res += part_res
            total += port_of[pin]["total"]
        cap = [[node, f"{value:.6g}"] for node, value in ground.items()] + coupling
        write_net(out, net["name"], total, conn, cap, res)


# ----------------------------------------------------------------------------
# Partition copies
# ----------------------------------------------------------------------------
# Copy k takes the partition's name map keys moved up by base times k + 1.
# Coupling caps to a port net turn into ground caps, as on the top.
def write_partition_copy(out, partition, port_nets, port_pins, shift):
    for net in partition.nets:
        if net["name"] in port_nets:
            continue
        cap = []
        for fields in net["cap"]:
            if len(fields) == 3:
                own, other = own_first(fields, net)
                if node_net(other) in port_nets or other in port_pins:
                    cap.append([own, fields[2]])
                    continue
            cap.append(fields)
        conn = [[MAPPED.sub(lambda m: shift(m.group(0)), field) for field in fields] for fields in net["conn"]]
        cap = [[MAPPED.sub(lambda m: shift(m.group(0)), field) for field in fields] for fields in cap]
        res = [[MAPPED.sub(lambda m: shift(m.group(0)), field) for field in fields] for fields in net["res"]]
        write_net(out, shift(net["name"]), net["total"], conn, cap, res)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--boundary", required=True)
    args = parser.parse_args()

    for path in [args.top_spef, args.partition_spef, args.top_def, args.partition_def] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"spef_stitch: missing input {path}")

    directions = read_lef_directions(args.lef)
    top = Spef(args.top_spef)
    partition = Spef(args.partition_spef)

    port_of = {}
    for net in partition.nets:
        ports = [fields[1] for fields in net["conn"] if fields[0] == "*P"]
        if len(ports) > 1:
            sys.exit(f"spef_stitch: port net {net['name']} joins {ports}")
        if ports:
            port_of[ports[0]] = net
    port_nets = {net["name"] for net in port_of.values()}
    port_pins = set(port_of)

    # Partition copies by their instance key in the top's name map
    copies = sorted({fields[1].rpartition(":")[0] for net in top.nets for fields in net["conn"]
                     if fields[0] == "*I" and PARTITION_CELL in fields[3:]},
                    key=lambda key: top.expand(key))
    if not copies:
        sys.exit(f"spef_stitch: no instance of {PARTITION_CELL} on the top's nets")
    step = 10 ** len(str(max(top.largest_key(), partition.largest_key())))
    shifts = {}
    for index, key in enumerate(copies):
        base = step * (index + 1)
        shifts[key] = lambda name, base=base: f"*{base + int(name[1:])}"

    # Full SPEF name of a node or pin whose owner sits in a partition copy
    full_names = {}
    for key in copies:
        instance = top.expand(key)
        for inner, name in partition.name_map.items():
            full_names[shifts[key](inner)] = f"{instance}/{name}"

    def expand(node):
        owner, _, suffix = node.rpartition(":")
        return f"{full_names.get(owner, owner)}:{suffix}"

    boundary = []
    with open(args.out, "w") as out:
        out.write("\n".join(top.header).rstrip() + "\n\n*NAME_MAP\n")
        for key, name in top.name_map.items():
            out.write(f"{key} {name}\n")
        for key, name in full_names.items():
            out.write(f"{key} {name}\n")
        out.write("\n*PORTS\n")
        for line in top.ports:
            out.write(line + "\n")

        write_top(out, top, port_of, shifts, expand, boundary)
        top_added = floating_nets(out, top, args.top_def, directions)
        inner_added = 0
        for key in copies:
            write_partition_copy(out, partition, port_nets, port_pins, shifts[key])
            inner_added += floating_nets(out, partition, args.partition_def, directions, top.expand(key) + "/")

    # Partition pins with the partition's own pins on their port net
    with open(args.boundary, "w") as out:
        for fields in sorted(boundary):
            out.write(" ".join(fields) + "\n")

    print(f"spef_stitch: {len(copies)} partition copies, {len(copies) * len(port_of)} partition pins "
          f"stitched into top nets, {top_added} top and {inner_added} partition nets without wire added")


if __name__ == "__main__":
    main()
