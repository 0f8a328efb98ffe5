#!/usr/bin/env python3
# ---------------------------------------------------------------
# flat_merge.py : top and lanes joined into one flat netlist and SPEF
# ---------------------------------------------------------------
import argparse
import re
import sys


def fail(text):
    sys.exit(f"flat_merge: FAIL {text}")


# ===============================================================
# Netlist
# ===============================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    return TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))


def raw(token):
    """An identifier without its escape, as the name it stands for."""
    return token[1:] if token.startswith("\\") else token


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # port names in header order
        self.directions = {}     # port -> input/output/inout
        self.ranges = {}         # port -> (msb, lsb), or absent for a scalar
        self.wires = []          # declaration statements as text
        self.instances = []      # (master, name, [(pin, [net, ...])])


def parse_expression(tokens, at):
    """Nets of one connection, most significant first; a net is a name
    with its bit, such as 'bist_addr[3]', or a constant."""
    nets = []
    if tokens[at] == "{":
        at += 1
        while tokens[at] != "}":
            if tokens[at] == ",":
                at += 1
                continue
            found, at = parse_expression(tokens, at)
            nets.extend(found)
        return nets, at + 1
    if tokens[at] == ")":
        return nets, at
    name = raw(tokens[at])
    at += 1
    if at + 2 < len(tokens) and tokens[at] == "[" and tokens[at + 2] == "]":
        name += f"[{tokens[at + 1]}]"
        at += 3
    elif tokens[at] == "[":
        fail(f"part select of {name} is not read")
    nets.append(name)
    return nets, at


def parse_netlist(path):
    with open(path) as stream:
        tokens = tokens_of(stream.read())
    modules = {}
    at = 0
    while at < len(tokens):
        if tokens[at] != "module":
            fail(f"{path}: 'module' expected, found '{tokens[at]}'")
        module = Module(raw(tokens[at + 1]))
        at += 2
        if tokens[at] == "(":
            at += 1
            while tokens[at] != ")":
                if tokens[at] != ",":
                    module.ports.append(raw(tokens[at]))
                at += 1
            at += 1
        if tokens[at] != ";":
            fail(f"{path}: ';' expected after the header of {module.name}")
        at += 1
        while tokens[at] != "endmodule":
            end = tokens.index(";", at)
            statement = tokens[at:end]
            at = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                bits = None
                names = statement[1:]
                if names[0] == "[":
                    bits = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name != ",":
                        module.directions[raw(name)] = keyword
                        if bits:
                            module.ranges[raw(name)] = bits
            elif keyword == "wire":
                module.wires.append(statement)
            elif keyword == "assign":
                fail(f"{path}: assign statements are not read")
            else:
                master, name = raw(statement[0]), raw(statement[1])
                if statement[2] != "(":
                    fail(f"{path}: instance {name} of {master} not understood")
                connections = []
                position = 3
                while statement[position] != ")":
                    if statement[position] == ",":
                        position += 1
                        continue
                    if statement[position] != ".":
                        fail(f"{path}: instance {name} connects by position")
                    pin = raw(statement[position + 1])
                    nets, position = parse_expression(statement, position + 3)
                    connections.append((pin, nets))
                    position += 1
                module.instances.append((master, name, connections))
        modules[module.name] = module
        at += 1
    return modules


def port_bits(module, port):
    """Bit names of a port, most significant first, as a concatenation
    lists them."""
    if port not in module.ranges:
        return [port]
    msb, lsb = module.ranges[port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def net_text(name, buses):
    """A net as Verilog names it: a bit of a bus port stays a bit select."""
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", name)
    if match and match.group(1) in buses:
        return name
    if re.fullmatch(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+", name):
        return name
    return escaped(name).rstrip() + " "


# ===============================================================
# SPEF
# ===============================================================
class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}          # '*12' -> name
        self.nets = []           # [name token, total, conn, caps, res]
        self.c_scale = None
        self.r_scale = None
        self.read()

    def read(self):
        units = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}
        section = "header"
        net = None
        with open(self.path) as stream:
            for line in stream:
                text = line.strip()
                if not text:
                    continue
                if section == "header":
                    match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", text)
                    if match:
                        self.c_scale = float(match.group(1)) * units[match.group(2).upper()]
                    match = re.match(r"\*R_UNIT\s+(\S+)\s+(\S+)", text)
                    if match:
                        self.r_scale = float(match.group(1)) * units[match.group(2).upper()]
                    if text == "*NAME_MAP":
                        section = "map"
                        continue
                    self.header.append(text)
                    continue
                if text in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                    continue
                if text.startswith("*D_NET"):
                    words = text.split()
                    net = [words[1], float(words[2]), [], [], []]
                    self.nets.append(net)
                    section = "net"
                    continue
                if section == "map":
                    key, name = text.split(None, 1)
                    self.names[key] = name
                    continue
                if section == "ports":
                    continue
                if section == "net":
                    if text in ("*CONN", "*CAP", "*RES"):
                        part = {"*CONN": 2, "*CAP": 3, "*RES": 4}[text]
                        continue
                    if text == "*END":
                        section = "between"
                        continue
                    net[part].append(text.split())
                    continue
                if section == "between":
                    fail(f"{self.path}: '{text}' outside a net")
        if self.c_scale is None or self.r_scale is None:
            fail(f"{self.path}: no *C_UNIT or *R_UNIT in the header")
        if not self.nets:
            fail(f"{self.path}: no *D_NET")

    def name(self, token):
        return self.names.get(token, token)


def spef_name(name):
    """A raw name as SPEF writes it in the name map."""
    return re.sub(r"([\[\].])", r"\\\1", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ===============================================================
# Join
# ===============================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--spef-out", required=True)
    parser.add_argument("--boundary-out", required=True)
    arguments = parser.parse_args()

    top_modules = parse_netlist(arguments.top_netlist)
    lane_modules = parse_netlist(arguments.lane_netlist)
    if len(top_modules) != 1 or len(lane_modules) != 1:
        fail("each netlist must hold one module")
    top = next(iter(top_modules.values()))
    lane = next(iter(lane_modules.values()))

    # Lane instances and the top's net on every bit of their pins
    lane_instances = [(name, connections) for master, name, connections in top.instances
                      if master == lane.name]
    if len(lane_instances) != arguments.lanes:
        fail(f"{top.name} holds {len(lane_instances)} instances of {lane.name}, {arguments.lanes} expected")
    outside = {}    # (instance, port bit) -> top net
    for instance, connections in lane_instances:
        for pin, nets in connections:
            if pin not in lane.directions:
                fail(f"{instance} connects {pin}, which {lane.name} lacks")
            bits = port_bits(lane, pin)
            if nets and len(nets) != len(bits):
                fail(f"{instance}/{pin} connects {len(nets)} nets to {len(bits)} bits")
            for bit, net in zip(bits, nets):
                outside[(instance, bit)] = net

    lane_ports = {bit for port in lane.ports for bit in port_bits(lane, port)}

    def lane_net(instance, net):
        if net in lane_ports:
            if (instance, net) in outside:
                return outside[(instance, net)]
            return f"{instance}/{net}"
        if re.fullmatch(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+", net):
            return net
        return f"{instance}/{net}"

    # ---------------------------------------------------------------
    # Flat netlist
    # ---------------------------------------------------------------
    lane_names = {name for name, _ in lane_instances}
    with open(arguments.netlist_out, "w") as out:
        out.write(f"module {top.name} ({', '.join(escaped(port).rstrip() for port in top.ports)});\n")
        for port in top.ports:
            bits = top.ranges.get(port)
            width = f" [{bits[0]}:{bits[1]}]" if bits else ""
            out.write(f" {top.directions[port]}{width} {escaped(port).rstrip()};\n")
        for statement in top.wires:
            out.write(" " + " ".join(statement) + " ;\n")
        declared = set()
        for instance, _ in lane_instances:
            for statement in lane.wires:
                for token in statement[1:]:
                    if token in ("[", "]", ":", ",") or token.isdigit():
                        continue
                    name = lane_net(instance, raw(token))
                    if name not in declared and name.startswith(instance + "/"):
                        declared.add(name)
                        out.write(f" wire {escaped(name).rstrip()} ;\n")
            for bit in sorted(lane_ports):
                if (instance, bit) not in outside:
                    name = f"{instance}/{bit}"
                    if name not in declared:
                        declared.add(name)
                        out.write(f" wire {escaped(name).rstrip()} ;\n")
        for master, name, connections in top.instances:
            if name in lane_names:
                continue
            pins = ", ".join(f".{pin}({' '.join(net_text(net, top.ranges) for net in nets)})" if len(nets) <= 1
                             else f".{pin}({{{', '.join(net_text(net, top.ranges) for net in nets)}}})"
                             for pin, nets in connections)
            out.write(f" {master} {escaped(name)}({pins});\n")
        for instance, _ in lane_instances:
            for master, name, connections in lane.instances:
                pins = []
                for pin, nets in connections:
                    mapped = [net_text(lane_net(instance, net), top.ranges) for net in nets]
                    pins.append(f".{pin}({mapped[0] if len(mapped) == 1 else '{' + ', '.join(mapped) + '}' if mapped else ''})")
                out.write(f" {master} {escaped(instance + '/' + name)}({', '.join(pins)});\n")
        out.write("endmodule\n")

    # ---------------------------------------------------------------
    # Flat SPEF
    # ---------------------------------------------------------------
    top_spef = Spef(arguments.top_spef)
    lane_spef = Spef(arguments.lane_spef)
    names = {}      # name -> new key
    def key_of(name):
        if name not in names:
            names[name] = f"*{len(names) + 1}"
        return names[name]

    lane_keys = {unescape(top_spef.names[key]): key for key in top_spef.names
                 if unescape(top_spef.names[key]) in lane_names}
    if len(lane_keys) != len(lane_names):
        fail(f"{arguments.top_spef} names {len(lane_keys)} of the {len(lane_names)} lane instances")
    lane_of_key = {key: name for name, key in lane_keys.items()}
    top_nets = {net[0] for net in top_spef.nets}

    # A lane pin becomes an inner node of the top's net through it, and
    # the lane's nodes of that port follow from a base number of their own
    junction = {}     # (instance, port bit) -> node token in the flat net
    joined = {}       # top net token -> [(instance, port bit)]
    for net in top_spef.nets:
        for entry in net[2]:
            if entry[0] == "*I":
                owner, _, pin = entry[1].partition(":")
                if owner in lane_of_key:
                    joined.setdefault(net[0], []).append((lane_of_key[owner], pin))

    flat_of_top = {}
    for net in top_spef.nets:
        flat_of_top[net[0]] = key_of(top_spef.name(net[0]))
    node_base = {}
    for token, pins in joined.items():
        for count, (instance, pin) in enumerate(pins):
            base = 1000000 * (count + 1)
            node_base[(instance, pin)] = (flat_of_top[token], base)
            junction[(instance, pin)] = f"{flat_of_top[token]}:{base + 999999}"

    lane_port_nets = {}   # lane net token -> port bit
    for net in lane_spef.nets:
        name = unescape(lane_spef.name(net[0]))
        if name in lane_ports:
            lane_port_nets[net[0]] = name

    def top_node(token):
        owner, colon, rest = token.partition(":")
        if owner in lane_of_key:
            found = junction.get((lane_of_key[owner], rest))
            if found is None:
                fail(f"{arguments.top_spef}: {lane_of_key[owner]}:{rest} is on no net")
            return found
        if not colon:
            return token if not token.startswith("*") else key_of(top_spef.name(token))
        if owner in top_nets:
            return f"{flat_of_top[owner]}:{rest}"
        return f"{key_of(top_spef.name(owner))}:{rest}"

    def lane_node(instance, token):
        owner, colon, rest = token.partition(":")
        if not colon:
            port = unescape(lane_spef.name(token))
            if port in lane_ports:
                if (instance, port) in junction:
                    return junction[(instance, port)]
                return f"{key_of(spef_name(instance) + '/' + spef_name(port))}:999999"
            fail(f"{arguments.lane_spef}: node {token} is neither a pin nor a port")
        if owner in lane_port_nets:
            port = lane_port_nets[owner]
            if (instance, port) in node_base:
                flat_key, base = node_base[(instance, port)]
                return f"{flat_key}:{base + int(rest)}"
            return f"{key_of(spef_name(instance) + '/' + spef_name(port))}:{rest}"
        return f"{key_of(spef_name(instance) + '/' + lane_spef.name(owner))}:{rest}"

    nets = {}      # flat key -> [total, conn, caps, res]
    def add(key, total, conn, caps, res):
        found = nets.setdefault(key, [0.0, [], [], []])
        found[0] += total
        found[1].extend(conn)
        found[2].extend(caps)
        found[3].extend(res)

    for net in top_spef.nets:
        scale_c, scale_r = top_spef.c_scale, top_spef.r_scale
        conn = [[entry[0], top_node(entry[1])] + entry[2:] for entry in net[2]
                if not (entry[0] == "*I" and entry[1].partition(":")[0] in lane_of_key)]
        caps = [[top_node(node) for node in entry[1:-1]] + [f"{float(entry[-1]) * scale_c:.6g}"]
                for entry in net[3]]
        res = [[top_node(entry[1]), top_node(entry[2]), f"{float(entry[3]) * scale_r:.6g}"] for entry in net[4]]
        add(flat_of_top[net[0]], net[1] * scale_c, conn, caps, res)

    for instance, _ in lane_instances:
        scale_c, scale_r = lane_spef.c_scale, lane_spef.r_scale
        for net in lane_spef.nets:
            if net[0] in lane_port_nets:
                port = lane_port_nets[net[0]]
                if (instance, port) in node_base:
                    key = node_base[(instance, port)][0]
                else:
                    key = key_of(spef_name(instance) + "/" + spef_name(port))
            else:
                key = key_of(spef_name(instance) + "/" + lane_spef.name(net[0]))
            conn = [["*I" if entry[0] == "*P" else entry[0], lane_node(instance, entry[1])] + entry[2:]
                    for entry in net[2] if entry[0] != "*P"]
            caps = [[lane_node(instance, node) for node in entry[1:-1]] + [f"{float(entry[-1]) * scale_c:.6g}"]
                    for entry in net[3]]
            res = [[lane_node(instance, entry[1]), lane_node(instance, entry[2]),
                    f"{float(entry[3]) * scale_r:.6g}"] for entry in net[4]]
            add(key, net[1] * scale_c, conn, caps, res)

    with open(arguments.spef_out, "w") as out:
        for line in top_spef.header:
            if line.startswith("*C_UNIT"):
                line = "*C_UNIT 1 PF"
            elif line.startswith("*R_UNIT"):
                line = "*R_UNIT 1 OHM"
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for name, key in names.items():
            out.write(f"{key} {name}\n")
        out.write("\n")
        for key, (total, conn, caps, res) in nets.items():
            out.write(f"*D_NET {key} {total:.6g}\n*CONN\n")
            for entry in conn:
                out.write(" ".join(entry) + "\n")
            out.write("*CAP\n")
            for number, entry in enumerate(caps, 1):
                out.write(f"{number} {' '.join(entry)}\n")
            out.write("*RES\n")
            for number, entry in enumerate(res, 1):
                out.write(f"{number} {' '.join(entry)}\n")
            out.write("*END\n\n")

    with open(arguments.boundary_out, "w") as out:
        for (instance, bit), net in sorted(outside.items()):
            out.write(f"{instance} {bit} {lane.directions[bit.split('[')[0]]} {net}\n")
    print(f"flat_merge: {len(lane_instances)} lanes of {lane.name} joined into {top.name}, "
          f"{len(nets)} nets, {len(junction)} pin junctions")


if __name__ == "__main__":
    main()
