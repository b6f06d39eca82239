# Joins the parasitics of the top and of its tile copies across each tile pin, for flat timing.
# Run as: python3 flow/checks/join_spef.py TOP_SPEF TILE_SPEF TILE_INSTANCE_PATTERN OUT_DIR
# Writes OUT_DIR/tile_inner.spef (the tile's nets without those on its ports, to be read with -path for each
# copy) and OUT_DIR/top_joined.spef (the top's nets, where every net that meets a tile pin also carries the
# tile's port net of that copy, joined at the pin). Coupling capacitance of a tile's port net is grounded at
# its own node, as the timer does when it reads coupling without keeping it.

import re
import sys
from pathlib import Path


def fail(message):
    raise SystemExit(f"join_spef: {message}")


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()

    def read(self):
        try:
            lines = Path(self.path).read_text().splitlines()
        except OSError as error:
            fail(f"cannot read {self.path}: {error}")
        section = "header"
        net = None
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("*D_NET"):
                parts = text.split()
                if len(parts) != 3:
                    fail(f"{self.path}:{number}: cannot read '{text}'")
                net = {"name": parts[1], "total": float(parts[2]), "conn": [], "cap": [], "res": []}
                section = "net"
                continue
            if section == "header":
                if text == "*NAME_MAP":
                    section = "names"
                else:
                    self.header.append(line)
                continue
            if section == "names":
                if text == "*PORTS":
                    section = "ports"
                    continue
                match = re.fullmatch(r"\*(\d+)\s+(\S+)", text)
                if not match:
                    fail(f"{self.path}:{number}: cannot read the name map line '{text}'")
                self.names[match.group(1)] = match.group(2)
                continue
            if section == "ports":
                self.ports.append(line)
                continue
            if text in ("*CONN", "*CAP", "*RES"):
                part = text[1:].lower()
                continue
            if text == "*END":
                self.nets.append(net)
                net = None
                section = "between"
                continue
            if net is None:
                fail(f"{self.path}:{number}: '{text}' lies outside a net")
            net[part].append(text)
        if net is not None:
            fail(f"{self.path}: the last net has no *END")
        if not self.nets:
            fail(f"{self.path}: no nets")

    def name(self, token):
        """The plain name of a mapped token such as *123, else the token itself."""
        if token.startswith("*") and token[1:] in self.names:
            return self.names[token[1:]]
        return token


def split_node(token):
    """NET_OR_INSTANCE:SUFFIX into its two parts; a port node has no colon."""
    if ":" in token:
        head, _, tail = token.rpartition(":")
        return head, tail
    return token, None


def main():
    if len(sys.argv) != 5:
        fail("usage: join_spef.py TOP_SPEF TILE_SPEF TILE_INSTANCE_PATTERN OUT_DIR")
    top = Spef(sys.argv[1])
    tile = Spef(sys.argv[2])
    instance_pattern = re.compile(sys.argv[3])
    out_dir = Path(sys.argv[4])
    out_dir.mkdir(parents=True, exist_ok=True)

    # Tile nets on a port, by port name
    port_nets = {}
    for net in tile.nets:
        ports = [line.split()[1] for line in net["conn"] if line.startswith("*P ")]
        for port in ports:
            if port in port_nets:
                fail(f"{tile.path}: port {port} is on two nets")
            port_nets[port] = net

    # Tile copies as the top names them
    copies = {index: name for index, name in top.names.items() if instance_pattern.fullmatch(name)}
    if not copies:
        fail(f"no instance of {top.path} matches {sys.argv[3]}")

    # Inner nets of the tile
    with open(out_dir / "tile_inner.spef", "w") as out:
        out.write("\n".join(tile.header) + "\n\n*NAME_MAP\n")
        for index, name in tile.names.items():
            out.write(f"*{index} {name}\n")
        out.write("\n*PORTS\n" + "\n".join(tile.ports) + "\n\n")
        kept = 0
        for net in tile.nets:
            if any(line.startswith("*P ") for line in net["conn"]):
                continue
            write_net(out, net["name"], net["total"], net["conn"], net["cap"], net["res"])
            kept += 1

    # Top nets, joined at each tile pin
    joined_pins = 0
    joined_nets = 0
    joined = set()
    pins_without_net = []
    with open(out_dir / "top_joined.spef", "w") as out:
        out.write("\n".join(top.header) + "\n\n*NAME_MAP\n")
        for index, name in top.names.items():
            out.write(f"*{index} {name}\n")
        out.write("\n*PORTS\n" + "\n".join(top.ports) + "\n\n")
        for net in top.nets:
            tile_pins = []
            for line in net["conn"]:
                fields = line.split()
                if fields[0] != "*I":
                    continue
                instance, pin = split_node(fields[1])
                if instance.startswith("*") and instance[1:] in copies:
                    tile_pins.append((line, fields[1], copies[instance[1:]], pin))
            if not tile_pins:
                write_net(out, net["name"], net["total"], net["conn"], net["cap"], net["res"])
                continue

            joined_nets += 1
            conn = [line for line in net["conn"] if line not in {pin[0] for pin in tile_pins}]
            cap = list(net["cap"])
            res = list(net["res"])
            total = net["total"]
            fresh = [900000]

            def new_node():
                fresh[0] += 1
                return f"{net['name']}:{fresh[0]}"

            for _, top_node, copy, port in tile_pins:
                # The pin becomes an inner node of the joined net
                junction = new_node()
                cap = [rename(line, {top_node: junction}) for line in cap]
                res = [rename(line, {top_node: junction}) for line in res]
                inner = port_nets.get(port)
                if inner is None:
                    pins_without_net.append(f"{copy}/{port}")
                    continue
                joined_pins += 1
                joined.add((copy, port))
                total += inner["total"]
                nodes = {}

                def node(token):
                    if token in nodes:
                        return nodes[token]
                    head, tail = split_node(token)
                    if tail is None:
                        if token != port:
                            return None
                        nodes[token] = junction
                    elif head == inner["name"]:
                        nodes[token] = new_node()
                    elif head.startswith("*") and head[1:] in tile.names:
                        nodes[token] = f"{copy}/{tile.names[head[1:]]}:{tail}"
                    else:
                        return None
                    return nodes[token]

                for line in inner["conn"]:
                    fields = line.split()
                    if fields[0] == "*P":
                        continue
                    if fields[0] != "*I":
                        fail(f"{tile.path}: cannot read the connection '{line}' of {port}")
                    fields[1] = node(fields[1])
                    conn.append(" ".join(fields))
                for line in inner["cap"]:
                    fields = line.split()
                    if len(fields) == 3:
                        own = node(fields[1])
                        if own is None:
                            fail(f"{tile.path}: cannot place the capacitance '{line}' of {port}")
                        cap.append(f"0 {own} {fields[2]}")
                    elif len(fields) == 4:
                        own = owned(fields[1], fields[2], inner, port)
                        cap.append(f"0 {node(own)} {fields[3]}")
                    else:
                        fail(f"{tile.path}: cannot read the capacitance '{line}' of {port}")
                for line in inner["res"]:
                    fields = line.split()
                    if len(fields) != 4:
                        fail(f"{tile.path}: cannot read the resistance '{line}' of {port}")
                    ends = [node(fields[1]), node(fields[2])]
                    if None in ends:
                        fail(f"{tile.path}: the resistance '{line}' of {port} leaves the net")
                    res.append(f"0 {ends[0]} {ends[1]} {fields[3]}")
            write_net(out, net["name"], total, conn, cap, res)

        # A tile port that the top leaves open keeps its own net inside that copy
        open_ports = []
        for copy in sorted(copies.values()):
            for port, inner in sorted(port_nets.items()):
                if (copy, port) in joined:
                    continue
                open_ports.append(f"{copy}/{port}")
                name = f"{copy}/{inner['name'] if not inner['name'].startswith('*') else tile.name(inner['name'])}"
                write_net(out, name, inner["total"], *copy_net(inner, port, copy, name, tile))

    print(f"tile inner nets {kept}, top nets {len(top.nets)}, of which {joined_nets} meet a tile pin; "
          f"{joined_pins} tile pins joined, {len(pins_without_net)} without a net inside the tile")
    for pin in pins_without_net:
        print(f"  tile pin without a net inside: {pin}")
    print(f"{len(open_ports)} tile ports open at the top keep their own nets: {' '.join(open_ports)}")


def copy_net(inner, port, copy, name, tile):
    """A tile port net of one copy under its hierarchical name, with its port as an inner node."""
    def node(token):
        head, tail = split_node(token)
        if tail is None:
            return f"{name}:900001"
        if head == inner["name"]:
            return f"{name}:{tail}"
        return f"{copy}/{tile.name(head)}:{tail}"

    conn = []
    for line in inner["conn"]:
        fields = line.split()
        if fields[0] == "*P":
            continue
        fields[1] = node(fields[1])
        conn.append(" ".join(fields))
    cap = []
    for line in inner["cap"]:
        fields = line.split()
        if len(fields) == 3:
            cap.append(f"0 {node(fields[1])} {fields[2]}")
        else:
            cap.append(f"0 {node(owned(fields[1], fields[2], inner, port))} {fields[3]}")
    res = [f"0 {node(line.split()[1])} {node(line.split()[2])} {line.split()[3]}" for line in inner["res"]]
    return conn, cap, res


def owned(first, second, net, port):
    """The node of a coupling capacitance that belongs to the tile's port net itself."""
    pins = {line.split()[1] for line in net["conn"]}
    for token in (first, second):
        head, tail = split_node(token)
        if token == port or token in pins or (tail is not None and head == net["name"]):
            return token
    fail(f"no node of {port} in the coupling capacitance {first} {second}")


def rename(line, mapping):
    return " ".join(mapping.get(field, field) for field in line.split())


def write_net(out, name, total, conn, cap, res):
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    out.write("\n".join(conn) + "\n")
    if cap:
        out.write("*CAP\n")
        for number, line in enumerate(cap, 1):
            out.write(f"{number} {line.split(maxsplit=1)[1]}\n")
    if res:
        out.write("*RES\n")
        for number, line in enumerate(res, 1):
            out.write(f"{number} {line.split(maxsplit=1)[1]}\n")
    out.write("*END\n\n")


if __name__ == "__main__":
    main()
