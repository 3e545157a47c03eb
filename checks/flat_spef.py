# ===========================================================================
# flat_spef.py : one SPEF for the top and its tile instances
# ===========================================================================
import argparse
import os
import re
import sys

UNITS = {
    "FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6,
    "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6,
}

# Tile nodes of a boundary net are renumbered into the top net's own nodes,
# part m from (m + 1) * NODE_STRIDE on. OpenSTA grounds a coupling capacitor
# only at a node named after the net being read, and drops it elsewhere.
NODE_STRIDE = 1000000


class SpefError(Exception):
    pass


def note(text):
    print(f"NOTE   {text}", flush=True)


def figure(name, value):
    print(f"FIGURE {name:<36} {value}", flush=True)


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------
# Header, name map and ports at once, then the nets one at a time
class Spef:
    def __init__(self, path):
        self.path = path
        self.file = open(path)
        self.line_number = 0
        self.header = []
        self.keywords = {}
        self.names = {}
        self.ports = []
        self.pending = None

        section = "header"
        for line in self.lines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "names"
            elif fields[0] == "*PORTS":
                section = "ports"
            elif fields[0] == "*D_NET":
                self.pending = line
                break
            elif section == "header":
                self.header.append(line)
                self.keywords[fields[0]] = fields[1:]
            elif section == "names" and len(fields) == 2 and fields[0][0] == "*":
                self.names[int(fields[0][1:])] = fields[1]
            elif section == "ports" and len(fields) >= 2 and fields[0][0] != "*":
                self.ports.append(line)
            else:
                self.fail(line)
        if self.pending is None:
            raise SpefError(f"{path}: no *D_NET")

        self.divider = self.keyword("*DIVIDER")
        self.delimiter = self.keyword("*DELIMITER")
        self.cap_unit = self.unit("*C_UNIT")
        self.res_unit = self.unit("*R_UNIT")

    def lines(self):
        for line in self.file:
            self.line_number += 1
            yield line

    def fail(self, line):
        raise SpefError(f"{self.path} line {self.line_number}: unparsed line: {line.strip()[:120]}")

    def keyword(self, name):
        if len(self.keywords.get(name, [])) != 1:
            raise SpefError(f"{self.path}: no {name}")
        return self.keywords[name][0]

    def unit(self, name):
        fields = self.keywords.get(name, [])
        if len(fields) != 2 or fields[1].upper() not in UNITS:
            raise SpefError(f"{self.path}: unreadable {name}")
        return float(fields[0]) * UNITS[fields[1].upper()]

    def nets(self):
        header = self.pending
        sections = None
        for line in self.lines():
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if header is None:
                if key != "*D_NET" or len(fields) != 3:
                    self.fail(line)
                header = line
            elif key in ("*CONN", "*CAP", "*RES"):
                if sections is None:
                    sections = {"*CONN": [], "*CAP": [], "*RES": []}
                current = sections[key]
            elif key == "*END":
                if sections is None:
                    self.fail(line)
                yield header, sections["*CONN"], sections["*CAP"], sections["*RES"]
                header = None
                sections = None
            elif sections is None:
                self.fail(line)
            else:
                current.append(line)
        if header is not None:
            raise SpefError(f"{self.path}: file ends inside a net")
        self.file.close()


def scaled(value, scale):
    if scale == 1.0:
        return value
    return f"{float(value) * scale:.6g}"


def write_net(out, name, total, connections, capacitors, resistors):
    out.write(f"*D_NET {name} {total}\n*CONN\n")
    out.writelines(connections)
    for title, elements in (("*CAP", capacitors), ("*RES", resistors)):
        out.write(f"{title}\n")
        for number, fields in enumerate(elements, 1):
            out.write(f"{number} {' '.join(fields)}\n")
    out.write("*END\n\n")


# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------
# The tile's port nets, held for joining
class Tile:
    def __init__(self, path):
        self.path = path
        spef = Spef(path)
        self.header = spef
        self.port_names = {line.split()[0] for line in spef.ports}
        self.port_nets = {}
        self.port_of_net = {}
        for header, connections, capacitors, resistors in spef.nets():
            ports = [line.split()[1] for line in connections if line.startswith("*P ")]
            if not ports:
                continue
            if len(ports) > 1:
                raise SpefError(f"{path}: net {header.split()[1]} joins ports {' '.join(ports)}")
            index = int(header.split()[1][1:])
            self.port_nets[ports[0]] = (header, connections, capacitors, resistors)
            self.port_of_net[index] = ports[0]
        self.last_index = max(spef.names)


# One placement of the tile, its name map offset and its joined ports
class Instance:
    def __init__(self, tile, top_index, name, offset, cap_scale, res_scale, delimiter):
        self.tile = tile
        self.top_index = top_index
        self.name = name
        self.offset = offset
        self.cap_scale = cap_scale
        self.res_scale = res_scale
        self.delimiter = delimiter
        self.joined = {}

    # Tile port pins are the hierarchical pins of the instance, which the
    # top's own nets already name
    def node(self, token):
        if token[0] != "*":
            if token not in self.tile.port_names:
                raise SpefError(f"{self.tile.path}: node {token} is neither mapped nor a port")
            return f"*{self.top_index}{self.delimiter}{token}"
        name, separator, sub = token[1:].partition(self.delimiter)
        index = int(name)
        port = self.tile.port_of_net.get(index)
        if port in self.joined:
            top_net, part = self.joined[port]
            if not sub.isdigit() or int(sub) >= NODE_STRIDE:
                raise SpefError(f"{self.tile.path}: node {token} out of range for joining")
            return f"*{top_net}{self.delimiter}{(part + 1) * NODE_STRIDE + int(sub)}"
        return f"*{index + self.offset}{separator}{sub}"

    def connection(self, line):
        fields = line.split()
        if fields[0] != "*I":
            raise SpefError(f"{self.tile.path}: unexpected connection {line.strip()}")
        fields[1] = self.node(fields[1])
        return " ".join(fields) + "\n"

    def element(self, line, scale):
        fields = line.split()
        if len(fields) not in (3, 4) or not fields[0].isdigit():
            raise SpefError(f"{self.tile.path}: unparsed element {line.strip()}")
        return [self.node(token) for token in fields[1:-1]] + [scaled(fields[-1], scale)]

    def renamed(self, connections, capacitors, resistors):
        return ([self.connection(line) for line in connections if not line.startswith("*P ")],
                [self.element(line, self.cap_scale) for line in capacitors],
                [self.element(line, self.res_scale) for line in resistors])

    # Tile part of a boundary net
    def join(self, port):
        header, connections, capacitors, resistors = self.tile.port_nets[port]
        total = float(header.split()[2]) * self.cap_scale
        return (total,) + self.renamed(connections, capacitors, resistors)

    # Every other tile net, and port nets that reach no top net
    def write_nets(self, out):
        count = 0
        for header, connections, capacitors, resistors in Spef(self.tile.path).nets():
            index = int(header.split()[1][1:])
            if self.tile.port_of_net.get(index) in self.joined:
                continue
            write_net(out, f"*{index + self.offset}", scaled(header.split()[2], self.cap_scale),
                      *self.renamed(connections, capacitors, resistors))
            count += 1
        return count


# ---------------------------------------------------------------------------
# Flat file
# ---------------------------------------------------------------------------
def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# Outer net of every tile pin in the linked netlist, as instance, pin, net
def read_tile_pins(path):
    outer_nets = {}
    with open(path) as pins:
        for number, line in enumerate(pins, 1):
            fields = line.split()
            if len(fields) != 3:
                raise SpefError(f"{path} line {number}: unparsed line: {line.strip()}")
            outer_nets.setdefault(fields[0], {})[fields[1]] = fields[2]
    if not outer_nets:
        raise SpefError(f"{path}: no tile pins")
    return outer_nets


def write_flat(top_path, tile_path, master, tile_pins_path, out_path):
    outer_nets = read_tile_pins(tile_pins_path)
    instance_names = list(outer_nets)
    tile = Tile(tile_path)
    top = Spef(top_path)
    for keyword in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if top.keywords.get(keyword) != tile.header.keywords.get(keyword):
            raise SpefError(f"{keyword} differs between {top_path} and {tile_path}")
    cap_scale = tile.header.cap_unit / top.cap_unit
    res_scale = tile.header.res_unit / top.res_unit
    if cap_scale != 1.0 or res_scale != 1.0:
        note(f"tile values scaled by {cap_scale:g} (C) and {res_scale:g} (R) to the top's units")

    # Each instance's name map entries above the top's own
    top_index = {name: index for index, name in top.names.items() if name in instance_names}
    missing = sorted(set(instance_names) - set(top_index))
    if missing:
        raise SpefError(f"{top_path}: no name map entry for {' '.join(missing)}")
    instances = {}
    offset = max(top.names)
    for name in instance_names:
        instances[top_index[name]] = Instance(tile, top_index[name], name, offset,
                                              cap_scale, res_scale, top.delimiter)
        offset += tile.last_index

    # Boundary nets first, so that every reference to a tile port net's
    # nodes takes its joined name
    boundary = {}
    tile_pins_without_net = 0
    for header, connections, _, _ in Spef(top_path).nets():
        tile_pins = []
        for line in connections:
            fields = line.split()
            if fields[0] == "*I" and fields[-2:] == ["*D", master]:
                tile_pins.append(fields[1])
        if not tile_pins:
            continue
        net_token = header.split()[1]
        boundary[net_token] = tile_pins
        for part, pin in enumerate(tile_pins):
            instance_token, _, port = pin.partition(top.delimiter)
            instance = instances.get(int(instance_token[1:]))
            if instance is None:
                raise SpefError(f"{top_path}: {master} pin {pin} on an instance not given")
            if port in tile.port_nets:
                instance.joined[port] = (net_token[1:], part)
            else:
                tile_pins_without_net += 1

    # A tile port whose outer net has no wire in the top, such as an unused
    # response bit, keeps its tile wire under the outer net's name, because
    # OpenSTA looks a driver's parasitics up on its highest net
    tile_only = []
    next_index = offset
    for instance in instances.values():
        for port in sorted(set(tile.port_nets) - set(instance.joined)):
            outer_net = outer_nets[instance.name].get(port)
            if outer_net is None:
                continue
            next_index += 1
            instance.joined[port] = (str(next_index), 0)
            tile_only.append((next_index, escape(outer_net), instance, port))

    temporary = out_path + ".tmp"
    top_nets = 0
    joined_nets = 0
    tile_nets = 0
    with open(temporary, "w") as out:
        out.writelines(top.header)
        out.write("\n*NAME_MAP\n")
        for index, name in top.names.items():
            out.write(f"*{index} {name}\n")
        # The tile's netlist is flat, but its SPEF leaves the divider in some
        # names unescaped, which OpenSTA would take for a level of hierarchy
        # under the instance prefix. Every divider in a tile name is escaped.
        divider = re.compile(r"(?<!\\)" + re.escape(top.divider))
        escaped = "\\" + top.divider
        local_names = {index: divider.sub(lambda match: escaped, name)
                       for index, name in tile.header.names.items()}
        for instance in instances.values():
            prefix = instance.name + top.divider
            for index, name in local_names.items():
                out.write(f"*{index + instance.offset} {prefix}{name}\n")
        for index, name, _, _ in tile_only:
            out.write(f"*{index} {name}\n")
        out.write("\n*PORTS\n")
        out.writelines(top.ports)
        out.write("\n")

        # Top nets, boundary nets joined at the tile pin
        for header, connections, capacitors, resistors in top.nets():
            top_nets += 1
            net_token = header.split()[1]
            tile_pins = boundary.get(net_token)
            if not tile_pins:
                out.write(header)
                out.write("*CONN\n")
                out.writelines(connections)
                out.write("*CAP\n")
                out.writelines(capacitors)
                out.write("*RES\n")
                out.writelines(resistors)
                out.write("*END\n\n")
                continue

            total = float(header.split()[2])
            conns = [line for line in connections
                     if not (line.startswith("*I ") and line.split()[1] in tile_pins)]
            caps = [line.split()[1:] for line in capacitors]
            ress = [line.split()[1:] for line in resistors]
            for pin in tile_pins:
                instance_token, _, port = pin.partition(top.delimiter)
                instance = instances[int(instance_token[1:])]
                if port not in tile.port_nets:
                    continue
                tile_total, tile_conns, tile_caps, tile_ress = instance.join(port)
                total += tile_total
                conns += tile_conns
                caps += tile_caps
                ress += tile_ress
            write_net(out, net_token, f"{total:.6g}", conns, caps, ress)
            joined_nets += 1

        for index, _, instance, port in tile_only:
            total, conns, caps, ress = instance.join(port)
            write_net(out, f"*{index}", f"{total:.6g}", conns, caps, ress)

        # Tile nets under the instance's prefix
        for instance in instances.values():
            tile_nets += instance.write_nets(out)
    os.replace(temporary, out_path)

    unjoined = sum(len(tile.port_nets) - len(instance.joined) for instance in instances.values())
    figure("flat_spef_top_nets", top_nets)
    figure("flat_spef_tile_nets", tile_nets)
    figure("flat_spef_boundary_nets", joined_nets)
    figure("flat_spef_boundary_nets_tile_only", len(tile_only))
    figure("flat_spef_tile_port_nets_alone", unjoined)
    figure("flat_spef_tile_pins_without_net", tile_pins_without_net)


def main():
    parser = argparse.ArgumentParser(description="Join the top's and the tile's SPEF into one.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--tile-pins", required=True,
                        help="instance, pin and outer net of every tile pin, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        write_flat(arguments.top, arguments.tile, arguments.master, arguments.tile_pins,
                   arguments.out)
    except (SpefError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"flat_spef.py: {type(error).__name__}: {error}", file=sys.stderr)
        if os.path.exists(arguments.out + ".tmp"):
            os.remove(arguments.out + ".tmp")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
