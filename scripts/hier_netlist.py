#!/usr/bin/env python3
"""Group the cells of one supply of a flat netlist into a module instance."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "begin", "end", "if",
            "else", "case", "endcase", "always", "initial", "function", "task", "parameter", "supply0",
            "supply1", "tri", "and", "or", "not", "buf", "nand", "nor", "xor", "xnor", "logic"}
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def identifier(name):
    if SIMPLE.match(name) and name not in KEYWORDS:
        return name
    return "\\" + name + " "


def reference(bit):
    name, index = bit
    return identifier(name) if index is None else "%s[%d]" % (identifier(name), index)


class Tokens:
    def __init__(self, text):
        self.items = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def next(self):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of the netlist")
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise NetlistError("expected '%s', found '%s' (token %d)" % (wanted, token, self.position))

    def name(self):
        token = self.next()
        if token.startswith("\\"):
            return token[1:]
        if not SIMPLE.match(token):
            raise NetlistError("expected a name, found '%s' (token %d)" % (token, self.position))
        return token


def parse_range(tokens):
    tokens.expect("[")
    high = int(tokens.next())
    tokens.expect(":")
    low = int(tokens.next())
    tokens.expect("]")
    return high, low


def parse_bits(tokens, vectors):
    """One net expression of a pin connection, as a list of bits, most significant first."""
    if tokens.peek() == "{":
        tokens.next()
        bits = []
        while True:
            bits += parse_bits(tokens, vectors)
            token = tokens.next()
            if token == "}":
                return bits
            if token != ",":
                raise NetlistError("unexpected '%s' in a concatenation (token %d)" % (token, tokens.position))
    name = tokens.name()
    if tokens.peek() != "[":
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        return [(name, None)]
    tokens.next()
    index = int(tokens.next())
    if tokens.peek() == ":":
        raise NetlistError("part-select of %s is not read (token %d)" % (name, tokens.position))
    tokens.expect("]")
    return [(name, index)]


def parse_netlist(text):
    tokens = Tokens(text)
    tokens.expect("module")
    top = tokens.name()
    tokens.expect("(")
    order = []
    while tokens.peek() != ")":
        order.append(tokens.name())
        if tokens.peek() == ",":
            tokens.next()
    tokens.next()
    tokens.expect(";")

    ports = {}
    vectors = {}
    wires = []
    instances = []
    while True:
        token = tokens.next()
        if token == "endmodule":
            break
        if token in DIRECTIONS or token == "wire":
            width = parse_range(tokens) if tokens.peek() == "[" else None
            while True:
                name = tokens.name()
                if width:
                    vectors[name] = width
                if token == "wire":
                    wires.append(name)
                else:
                    ports[name] = token
                if tokens.next() == ";":
                    break
            continue
        if token in KEYWORDS:
            raise NetlistError("statement '%s' is not read" % token)
        master = token.lstrip("\\")
        name = tokens.name()
        tokens.expect("(")
        pins = []
        while tokens.peek() != ")":
            tokens.expect(".")
            pin = tokens.name()
            tokens.expect("(")
            bits = [] if tokens.peek() == ")" else parse_bits(tokens, vectors)
            tokens.expect(")")
            pins.append((pin, bits))
            if tokens.peek() == ",":
                tokens.next()
        tokens.next()
        tokens.expect(";")
        instances.append((master, name, pins))
    if tokens.peek() is not None:
        raise NetlistError("the netlist holds more than one module")
    missing = [name for name in order if name not in ports]
    if missing:
        raise NetlistError("ports without a direction: %s" % " ".join(missing[:10]))
    return top, order, ports, vectors, wires, instances


def read_directions(paths):
    directions = {}
    master = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return directions


def pin_direction(directions, master, pin):
    cell = directions.get(master)
    if cell is None:
        raise NetlistError("no LEF view of cell %s" % master)
    if pin in cell:
        return cell[pin]
    bus = [direction for name, direction in cell.items() if re.match(re.escape(pin) + r"\[\d+\]$", name)]
    if not bus or len(set(bus)) > 1:
        raise NetlistError("no direction for pin %s of %s" % (pin, master))
    return bus[0]


def read_supplies(path):
    supplies = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise NetlistError("%s:%d: expected an instance and its supply" % (path, number))
            supplies[re.sub(r"\\(.)", r"\1", words[0])] = words[1]
    return supplies


def port_groups(order, directions):
    """Vector ports for the bits of one vector that all cross one way and form a run, scalars otherwise."""
    by_name = {}
    for bit in order:
        by_name.setdefault(bit[0], []).append(bit)
    groups = []
    for name, bits in by_name.items():
        indices = sorted(bit[1] for bit in bits if bit[1] is not None)
        ways = {directions[bit] for bit in bits}
        whole = (len(indices) == len(bits) and len(ways) == 1
                 and indices == list(range(indices[0], indices[0] + len(indices))))
        if whole:
            groups.append((name, (indices[-1], indices[0]), [(name, index) for index in reversed(indices)]))
        else:
            for bit in bits:
                groups.append((bit[0] if bit[1] is None else "%s[%d]" % bit, None, [bit]))
    return groups


def declaration(direction, name, width):
    if width is None:
        return " %s %s;" % (direction, identifier(name))
    return " %s [%d:%d] %s;" % (direction, width[0], width[1], identifier(name))


def instance_lines(master, name, pins, rename):
    lines = [" %s %s (" % (identifier(master), identifier(name))]
    items = []
    for pin, bits in pins:
        if not bits:
            items.append(".%s()" % identifier(pin))
        elif len(bits) == 1:
            items.append(".%s(%s)" % (identifier(pin), reference(rename(bits[0]))))
        else:
            items.append(".%s({%s})" % (identifier(pin), ", ".join(reference(rename(bit)) for bit in bits)))
    lines[0] += ",\n    ".join(items) + ");"
    return lines


def write_spef(source, target, renamed):
    """Copy a flat SPEF, with the names of the name map that moved into the instance given their path."""
    count = 0
    with open(source) as flat, open(target, "w") as hierarchical:
        in_map = False
        for line in flat:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            elif in_map and line.startswith("*"):
                key, _, name = line.rstrip("\n").partition(" ")
                path = renamed.get(name.replace("\\", ""))
                if path:
                    line = "%s %s\n" % (key, path)
                    count += 1
            hierarchical.write(line)
    return count


def spef_name(name):
    return re.sub(r"([^A-Za-z0-9_/])", r"\\\1", name)


def split(args):
    with open(args.netlist) as handle:
        top, order, ports, vectors, wires, instances = parse_netlist(handle.read())
    directions = read_directions(args.lef)
    supplies = read_supplies(args.supplies)

    missing = [name for _, name, _ in instances if name not in supplies]
    if missing:
        raise NetlistError("%d instances have no supply in %s, such as %s" % (
            len(missing), args.supplies, " ".join(missing[:5])))
    inside = {name for _, name, _ in instances if supplies[name] == args.supply}
    if not inside:
        raise NetlistError("no instance is on %s" % args.supply)

    # sides of each net bit
    top_bits = {}
    for name in order:
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                top_bits[(name, index)] = ports[name]
        else:
            top_bits[(name, None)] = ports[name]
    touched_inside = {}
    touched_outside = set(top_bits)
    driven_inside = set()
    for master, name, pins in instances:
        within = name in inside
        for pin, bits in pins:
            if not bits:
                continue
            direction = pin_direction(directions, master, pin)
            for bit in bits:
                if within:
                    touched_inside.setdefault(bit, len(touched_inside))
                    if direction == "output":
                        driven_inside.add(bit)
                else:
                    touched_outside.add(bit)
    crossing = sorted((bit for bit in touched_inside if bit in touched_outside), key=touched_inside.get)
    boundary = {bit: "output" if bit in driven_inside else "input" for bit in crossing}

    # names inside the module lose the instance's prefix
    prefix = args.instance + "/"

    def local(name):
        return name[len(prefix):] if name.startswith(prefix) else name

    inner = {}
    taken = {}
    for bit in sorted(touched_inside, key=touched_inside.get):
        wanted = (local(bit[0]), bit[1])
        if wanted in taken:
            wanted = bit
            if wanted in taken:
                raise NetlistError("two nets take the name %s inside %s" % (reference(wanted), args.instance))
        taken[wanted] = bit
        inner[bit] = wanted
    instance_names = {}
    used = set()
    for _, name, _ in instances:
        if name in inside:
            wanted = local(name)
            if wanted in used:
                wanted = name
            used.add(wanted)
            instance_names[name] = wanted

    groups = port_groups([inner[bit] for bit in crossing], {inner[bit]: boundary[bit] for bit in crossing})
    outer = {inner[bit]: bit for bit in crossing}
    # A bit that lands in a scalar port of an escaped name such as "data[3]" is addressed by
    # that name inside, so the connection map is rebuilt from the groups.
    port_bit = {}
    for name, width, bits in groups:
        for bit in bits:
            port_bit[bit] = (name, bit[1]) if width else (name, None)

    def rename_inside(bit):
        local_bit = inner[bit]
        return port_bit.get(local_bit, local_bit)

    lines = ["module %s (%s);" % (identifier(args.module), ",\n    ".join(identifier(name) for name, _, _ in groups))]
    for name, width, bits in groups:
        lines.append(declaration(boundary[outer[bits[0]]], name, width))
    ports_inside = {port_bit[inner[bit]] for bit in crossing}
    internal = sorted({rename_inside(bit) for bit in touched_inside} - ports_inside,
                      key=lambda bit: touched_inside[taken[bit]])
    for bit in internal:
        if bit[1] is not None:
            raise NetlistError("vector bit %s stays inside without a port" % reference(bit))
        lines.append(" wire %s;" % identifier(bit[0]))
    for master, name, pins in instances:
        if name in inside:
            lines += instance_lines(master, instance_names[name], pins, rename_inside)
    lines += ["endmodule", ""]

    lines.append("module %s (%s);" % (identifier(top), ",\n    ".join(identifier(name) for name in order)))
    for name in order:
        lines.append(declaration(ports[name], name, vectors.get(name)))
    for name in wires:
        if (name, None) in touched_outside:
            lines.append(" wire %s;" % identifier(name))
    for master, name, pins in instances:
        if name not in inside:
            lines += instance_lines(master, name, pins, lambda bit: bit)
    connections = []
    for name, width, bits in groups:
        nets = [outer[bit] for bit in bits]
        names = {net[0] for net in nets}
        run = [net[1] for net in nets] == [bit[1] for bit in bits] and len(names) == 1
        if width and run and vectors.get(nets[0][0]) == width:
            text = identifier(nets[0][0])
        elif width and run:
            text = "%s[%d:%d]" % (identifier(nets[0][0]), width[0], width[1])
        elif len(nets) == 1:
            text = reference(nets[0])
        else:
            text = "{%s}" % ", ".join(reference(net) for net in nets)
        connections.append(".%s(%s)" % (identifier(name), text))
    lines.append(" %s %s (%s);" % (identifier(args.module), identifier(args.instance), ",\n    ".join(connections)))
    lines += ["endmodule", ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))

    # SPEF for the hierarchical netlist
    if args.spef:
        renamed = {}
        for bit in touched_inside:
            if bit not in boundary and bit[1] is None and not bit[0].startswith(prefix):
                renamed[bit[0]] = spef_name(prefix + inner[bit][0])
        for name, local_name in instance_names.items():
            if not name.startswith(prefix):
                renamed[name] = spef_name(prefix + local_name)
        count = write_spef(args.spef, args.spef_out, renamed)
        print("%s: %d names of %s given the path into %s" % (args.spef_out, count, args.spef, args.instance))

    # cells whose name and supply disagree, physical cells such as taps and fill aside
    wired = {name for _, name, pins in instances if any(bits for _, bits in pins)}
    moved_in = sorted(name for name in inside & wired if not name.startswith(prefix))
    left_out = sorted(name for name in wired - inside if name.startswith(prefix))
    print("%s: %d of %d instances on %s in %s (%d of them wired), %d ports of %d bits in and %d out" % (
        args.out, len(inside), len(instances), args.supply, args.instance, len(inside & wired), len(groups),
        sum(1 for direction in boundary.values() if direction == "input"),
        sum(1 for direction in boundary.values() if direction == "output")))
    print("wired cells placed by supply against their name: %d into %s %s, %d left out %s" % (
        len(moved_in), args.instance, " ".join(moved_in[:5]), len(left_out), " ".join(left_out[:5])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist")
    parser.add_argument("--supplies", required=True, help="file with an instance and its supply net a line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells, for pin directions")
    parser.add_argument("--supply", default="VDD_SW")
    parser.add_argument("--instance", default="u_core")
    parser.add_argument("--module", default="omb_core")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef", help="parasitics of the flat netlist")
    parser.add_argument("--spef-out", help="the same parasitics with the names of the hierarchical netlist")
    args = parser.parse_args()
    if bool(args.spef) != bool(args.spef_out):
        parser.error("--spef and --spef-out go together")
    try:
        split(args)
    except (NetlistError, OSError, ValueError) as error:
        print("hier_netlist: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
