#!/usr/bin/env python3
"""Group the cells of a flat netlist into module instances by supply and by name."""

import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r"\\\S+|/\*.*?\*/|//[^\n]*|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S", re.DOTALL)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "begin", "end", "if",
            "else", "case", "endcase", "always", "initial", "function", "task", "parameter", "supply0",
            "supply1", "tri", "and", "or", "not", "buf", "nand", "nor", "xor", "xnor", "logic"}
DIRECTIONS = ("input", "output", "inout")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
TRACE_DEPTH = 64


class NetlistError(Exception):
    pass


def identifier(name):
    if SIMPLE.match(name) and name not in KEYWORDS:
        return name
    return "\\" + name + " "


def reference(bit):
    name, index = bit
    return identifier(name) if index is None else "%s[%d]" % (identifier(name), index)


def text_of(bit):
    return bit[0] if bit[1] is None else "%s[%d]" % bit


def within(group, scope):
    return scope == "" or group == scope or group.startswith(scope + "/")


def range_bits(name, width):
    if width is None:
        return [(name, None)]
    high, low = width
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


class Tokens:
    def __init__(self, text):
        self.items = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//"))]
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


class Module:
    def __init__(self, name, order, ports, vectors, wires, instances):
        self.name = name
        self.order = order
        self.ports = ports
        self.vectors = vectors
        self.wires = wires
        self.instances = instances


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
        return range_bits(name, vectors.get(name))
    tokens.next()
    index = int(tokens.next())
    if tokens.peek() == ":":
        raise NetlistError("part-select of %s is not read (token %d)" % (name, tokens.position))
    tokens.expect("]")
    return [(name, index)]


def parse_module(tokens):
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
    missing = [name for name in order if name not in ports]
    if missing:
        raise NetlistError("ports of %s without a direction: %s" % (top, " ".join(missing[:10])))
    return Module(top, order, ports, vectors, wires, instances)


def parse_netlist(text):
    tokens = Tokens(text)
    modules = []
    while tokens.peek() is not None:
        modules.append(parse_module(tokens))
    if not modules:
        raise NetlistError("no module in the netlist")
    return modules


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
                groups.append((text_of(bit), None, [bit]))
    return groups


def declaration(direction, name, width):
    if width is None:
        return " %s %s;" % (direction, identifier(name))
    return " %s [%d:%d] %s;" % (direction, width[0], width[1], identifier(name))


def expression(nets, vectors):
    if len(nets) == 1:
        return "" if nets[0] is None else reference(nets[0])
    if None in nets:
        raise NetlistError("a vector port has open bits: %s" % ", ".join(
            "open" if net is None else text_of(net) for net in nets[:8]))
    names = {net[0] for net in nets}
    indices = [net[1] for net in nets]
    run = (len(names) == 1 and None not in indices
           and indices == list(range(indices[0], indices[0] - len(indices), -1)))
    if run and vectors.get(nets[0][0]) == (indices[0], indices[-1]):
        return identifier(nets[0][0])
    if run:
        return "%s[%d:%d]" % (identifier(nets[0][0]), indices[0], indices[-1])
    return "{%s}" % ", ".join(reference(net) for net in nets)


def instance_lines(master, name, pins, rename):
    lines = [" %s %s (" % (identifier(master), identifier(name))]
    items = []
    for pin, bits in pins:
        if not bits:
            items.append(".%s()" % identifier(pin))
        elif len(bits) == 1:
            items.append(".%s(%s)" % (identifier(pin), reference(rename(pin, bits[0]))))
        else:
            items.append(".%s({%s})" % (identifier(pin), ", ".join(reference(rename(pin, bit)) for bit in bits)))
    lines[0] += ",\n    ".join(items) + ");"
    return lines


def write_spef(source, target, renamed):
    """Copy a flat SPEF, with the names of the name map that moved into an instance given their path."""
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


def write_sdc(source, target, moved):
    """Copy a flat SDC, with the cells and pins of cells that moved into an instance given their path."""
    count = 0

    def rename(kind, name):
        nonlocal count
        plain = name.replace("\\", "")
        if kind == "get_cells" and plain in moved:
            count += 1
            return moved[plain]
        if kind == "get_pins":
            cell, slash, pin = plain.rpartition("/")
            if slash and cell in moved:
                count += 1
                return moved[cell] + "/" + pin
        return name

    def objects(found):
        kind, names = found.group(1), found.group(2)
        if kind == "get_nets" and any(name.replace("\\", "") in moved for name in names.split()):
            raise NetlistError("%s names a net inside a moved cell: %s" % (source, names))
        return "[%s {%s}]" % (kind, " ".join(rename(kind, name) for name in names.split()))

    with open(source) as flat, open(target, "w") as hierarchical:
        for line in flat:
            hierarchical.write(re.sub(r"\[(get_cells|get_pins|get_nets) \{([^}]*)\}\]", objects, line))
    return count


def spef_name(name):
    return re.sub(r"([^A-Za-z0-9_/])", r"\\\1", name)


class Group:
    def __init__(self, path, module):
        self.module = module
        self.parent, _, self.name = path.rpartition("/")
        self.children = []
        self.leaves = []
        self.ports = []
        self.direction = {}
        self.outer = {}
        self.default = {}
        self.pin_port = {}
        self.inner = {}
        self.vectors = {}
        self.declared = []


class GroupRule:
    def __init__(self, text):
        path, equals, module = text.partition("=")
        if not equals or not path or not module:
            raise NetlistError("a group is PATH=MODULE, not '%s'" % text)
        self.parent, _, name = path.rpartition("/")
        if "*" in self.parent or name.count("*") > 1 or module.count("*") > name.count("*"):
            raise NetlistError("a group takes one '*', in its last name: '%s'" % text)
        pattern = re.escape(name).replace(r"\*", "([^./]+)")
        self.pattern = re.compile(pattern + r"[./](.+)$")
        self.name = name
        self.module = module

    def match(self, scope, rest):
        if scope != self.parent:
            return None
        found = self.pattern.match(rest)
        if not found:
            return None
        wild = found.group(1) if "*" in self.name else ""
        name = self.name.replace("*", wild)
        path = name if scope == "" else scope + "/" + name
        return path, self.module.replace("*", wild), found.groups()[-1]


class PortRule:
    def __init__(self, text):
        module, colon, rest = text.partition(":")
        port, equals, pin = rest.partition("=")
        if not colon or not equals or "/" not in pin:
            raise NetlistError("a port rule is MODULE:PORT=INSTANCE/PIN, not '%s'" % text)
        self.module = module
        instance, _, self.pin = pin.rpartition("/")
        # '[*]' in the port is the number that '[*]' or '*' stands for in the instance
        self.indexed = "[*]" in port
        if self.indexed != ("*" in instance) or instance.count("*") > 1:
            raise NetlistError("'[*]' in the port goes with one '[*]' or '*' in the instance: '%s'" % text)
        self.port = port.replace("[*]", "")
        pattern = re.escape(instance).replace(r"\[\*\]", r"\[(\d+)\]").replace(r"\*", r"(\d+)")
        self.instance = re.compile(pattern + "$")

    def match(self, module, instance, pin):
        if pin != self.pin or not fnmatch.fnmatchcase(module, self.module):
            return None
        found = self.instance.match(instance)
        if not found:
            return None
        return (self.port, int(found.group(1))) if self.indexed else (self.port, None)


def rule_matches(leaves, place, module, rules):
    """(instance, pin, port bit, net) for each one-bit pin of the leaves that the first matching rule names."""
    for master, name, pins in leaves:
        local = place[name][1]
        for pin, bits in pins:
            if len(bits) != 1:
                continue
            for rule in rules:
                bit = rule.match(module, local, pin)
                if bit is not None:
                    yield name, pin, bit, bits[0]
                    break


class Design:
    """The flat netlist with each net bit's pins, drivers and loads."""

    def __init__(self, module, directions, supplies, supply):
        self.supplies = supplies
        self.supply = supply
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.first = {}
        self.top_bits = {}
        for name in module.order:
            for bit in range_bits(name, module.vectors.get(name)):
                self.top_bits[bit] = module.ports[name]
        for master, name, pins in module.instances:
            self.masters[name] = master
            self.pins[name] = {}
            for pin, bits in pins:
                if not bits:
                    continue
                direction = pin_direction(directions, master, pin)
                if len(bits) == 1:
                    self.pins[name][pin] = bits[0]
                for bit in bits:
                    self.first.setdefault(bit, len(self.first))
                    if direction == "output":
                        self.drivers.setdefault(bit, []).append((name, pin))
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def switched(self, name):
        return self.supplies.get(name) == self.supply

    def driver(self, bit):
        found = self.drivers.get(bit, [])
        return found[0] if len(found) == 1 else None

    def through(self, name):
        """1 for an inverter, 0 for a buffer, None for other cells."""
        master = self.masters[name]
        pins = self.pins[name]
        if set(pins) != {"A", "Y"}:
            return None
        if INVERTER.match(master):
            return 1
        if BUFFER.match(master):
            return 0
        return None

    def back(self, bit, switched):
        """Walk from a net towards its driver through buffers and inverters of one supply."""
        polarity = 0
        for _ in range(TRACE_DEPTH):
            if bit in self.top_bits and self.top_bits[bit] == "input":
                return bit, polarity
            driver = self.driver(bit)
            if driver is None:
                return None, polarity
            name = driver[0]
            if self.switched(name) != switched:
                return bit, polarity
            step = self.through(name)
            if step is None:
                return None, polarity
            polarity ^= step
            bit = self.pins[name]["A"]
        return None, polarity

    def feeds(self, source):
        """Nets with switched loads reached from a source through always-on buffers and inverters."""
        found = []
        seen = set()
        level = [(source, 0)]
        for depth in range(TRACE_DEPTH):
            following = []
            for bit, polarity in level:
                if bit in seen:
                    continue
                seen.add(bit)
                loads = self.loads.get(bit, [])
                if any(self.switched(name) for name, _ in loads):
                    found.append((depth, polarity, bit))
                for name, pin in loads:
                    step = None if self.switched(name) or pin != "A" else self.through(name)
                    if step is not None:
                        following.append((self.pins[name]["Y"], polarity ^ step))
            level = following
            if not level:
                break
        return found


class Synthesized:
    """Leaf pins of the synthesized netlist's nets, with the flat names the layout gives them."""

    def __init__(self, modules, directions):
        self.modules = {module.name: module for module in modules}
        self.directions = directions
        self.users = {}

    def users_of(self, module):
        if module.name not in self.users:
            users = {}
            for master, name, pins in module.instances:
                for pin, bits in pins:
                    for position, bit in enumerate(bits):
                        users.setdefault(bit, []).append((master, name, pin, position, len(bits)))
            self.users[module.name] = users
        return self.users[module.name]

    def leaf_pins(self, module, bit, path, skip):
        """(flat instance, pin, direction) of the leaves on a net bit of a module, children included."""
        found = []
        for master, name, pin, position, count in self.users_of(module).get(bit, []):
            if name in skip:
                continue
            child = self.modules.get(master)
            if child is None:
                if count != 1:
                    raise NetlistError("bus pin %s/%s of the synthesized netlist is not read" % (name, pin))
                found.append((path + name, pin, pin_direction(self.directions, master, pin)))
                continue
            inner = range_bits(pin, child.vectors.get(pin))
            if len(inner) != count:
                raise NetlistError("pin %s of %s takes %d bits, not %d" % (pin, name, len(inner), count))
            found += self.leaf_pins(child, inner[position], path + name + "/", set())
        return found


def rtl_binding(synthesized, design, top_name, module_name, instance_name):
    """Flat net bits that carry each port bit of the core's module, from the synthesized netlist."""
    top = synthesized.modules.get(top_name)
    core = synthesized.modules.get(module_name)
    if top is None or core is None:
        raise NetlistError("the synthesized netlist has no module %s" % (module_name if top else top_name))
    connections = None
    for master, name, pins in top.instances:
        if name == instance_name and master == module_name:
            connections = dict(pins)
    if connections is None:
        raise NetlistError("the synthesized %s has no instance %s of %s" % (top_name, instance_name, module_name))

    ports = []
    for port in core.order:
        bits = range_bits(port, core.vectors.get(port))
        nets = connections.get(port, [])
        if nets and len(nets) != len(bits):
            raise NetlistError("port %s of %s takes %d bits, not %d" % (port, instance_name, len(bits), len(nets)))
        for position, bit in enumerate(bits):
            ports.append((bit, core.ports[port], nets[position] if nets else None))

    bound = {}
    notes = []
    for bit, direction, net in ports:
        found = None
        note = "no net in the synthesized netlist"
        if net is not None and direction == "output":
            found, note = output_feed(synthesized, design, top, instance_name, net)
        elif net is not None:
            found, note = input_feed(synthesized, design, top, instance_name, net)
        if found is not None and found in bound.values():
            note = "shares %s with an earlier port" % text_of(found)
            found = None
        if found is None:
            notes.append("%s (%s)" % (text_of(bit), note))
        else:
            bound[bit] = found
    return ports, bound, notes


def output_feed(synthesized, design, top, instance_name, net):
    """The switched net that reaches the output's always-on loads, such as its clamp, through buffers."""
    loads = [(name, pin) for name, pin, direction in synthesized.leaf_pins(top, net, "", {instance_name})
             if direction != "output"]
    for name, pin in loads:
        bit = design.pins.get(name, {}).get(pin)
        if bit is None:
            continue
        found, polarity = design.back(bit, False)
        if found is not None and polarity == 0 and design.driver(found) and design.switched(design.driver(found)[0]):
            return found, ""
    if (net not in design.top_bits and design.driver(net) and design.switched(design.driver(net)[0])
            and any(not design.switched(name) for name, _ in design.loads.get(net, []))):
        return net, ""
    return None, "no always-on load of the same polarity"


def input_feed(synthesized, design, top, instance_name, net):
    """The nearest net with switched loads, of the same polarity, after the input's driver or port."""
    source = None
    if net in design.top_bits:
        source = net
    else:
        drivers = [(name, pin) for name, pin, direction in synthesized.leaf_pins(top, net, "", {instance_name})
                   if direction == "output"]
        for name, pin in drivers:
            source = design.pins.get(name, {}).get(pin)
        if source is None and net in design.first:
            driver = design.driver(net)
            if driver and design.switched(driver[0]):
                found, polarity = design.back(net, True)
                if found is None:
                    return None, "no always-on driver"
                if polarity:
                    return None, "fed inverted by %s" % text_of(found)
                return found, ""
            source = net
    if source is None:
        return None, "no driver in the layout"
    feeds = sorted(design.feeds(source))
    if not feeds:
        return None, "no switched load"
    same = [feed for feed in feeds if feed[1] == 0]
    if not same:
        return None, "fed inverted by %s" % text_of(feeds[0][2])
    return same[0][2], ""


def split(args):
    with open(args.netlist) as handle:
        modules = parse_netlist(handle.read())
    if len(modules) != 1:
        raise NetlistError("the flat netlist holds %d modules" % len(modules))
    flat = modules[0]
    directions = read_directions(args.lef)
    supplies = read_supplies(args.supplies)
    missing = [name for _, name, _ in flat.instances if name not in supplies]
    if missing:
        raise NetlistError("%d instances have no supply in %s, such as %s" % (
            len(missing), args.supplies, " ".join(missing[:5])))
    design = Design(flat, directions, supplies, args.supply)

    # instances by supply, then by name
    core_prefix = args.instance + "/"
    rules = [GroupRule(text) for text in args.group]
    groups = {"": Group("", flat.name), args.instance: Group(args.instance, args.module)}
    groups[""].children.append(args.instance)
    place = {}
    for master, name, pins in flat.instances:
        if design.switched(name):
            local = name[len(core_prefix):] if name.startswith(core_prefix) else name
            place[name] = (args.instance, local)
            continue
        scope, rest = "", name
        while True:
            for rule in rules:
                found = rule.match(scope, rest)
                if found:
                    break
            else:
                break
            path, module, rest = found
            if path not in groups:
                if path == args.instance:
                    raise NetlistError("group %s takes the name of the switched instance" % path)
                groups[path] = Group(path, module)
                groups[scope].children.append(path)
            scope = path
        place[name] = (scope, rest)
    for master, name, pins in flat.instances:
        groups[place[name][0]].leaves.append((master, name, pins))
    if not groups[args.instance].leaves:
        raise NetlistError("no instance is on %s" % args.supply)
    modules_used = {}
    for path, group in groups.items():
        if group.module in modules_used:
            raise NetlistError("%s and %s both take module %s" % (modules_used[group.module], path, group.module))
        modules_used[group.module] = path

    # crossing bits of each group, in order of first use
    crossing = {path: {} for path in groups}
    used = {path: set() for path in groups}
    for bit in sorted(design.first, key=design.first.get):
        pins = design.drivers.get(bit, []) + design.loads.get(bit, [])
        homes = {place[name][0] for name, _ in pins}
        for home in homes:
            used[home].add(bit)
        scopes = set()
        for home in homes:
            path = home
            while path:
                scopes.add(path)
                path = groups[path].parent
        driver = design.driver(bit)
        for path in scopes:
            outside = bit in design.top_bits or any(not within(home, path) for home in homes)
            if outside:
                driven = driver is not None and within(place[driver[0]][0], path)
                crossing[path][bit] = "output" if driven else "input"
                used[groups[path].parent].add(bit)

    # ports named by rules, by the synthesized core's ports, then by the net
    port_rules = [PortRule(text) for text in args.port]
    notes = []
    if args.rtl_ports:
        with open(args.rtl_ports) as handle:
            synthesized = Synthesized(parse_netlist(handle.read()), directions)
        ports, bound, notes = rtl_binding(synthesized, design, flat.name, args.module, args.instance)
        core = groups[args.instance]
        for bit, direction, _ in ports:
            net = bound.get(bit)
            if net is not None and crossing[args.instance].get(net) != direction:
                raise NetlistError("net %s of %s/%s does not cross as an %s" % (
                    text_of(net), args.instance, text_of(bit), direction))
            core.ports.append(bit)
            core.direction[bit] = direction
            core.outer[bit] = net
            if net is not None:
                core.default[net] = bit
    for path, group in groups.items():
        if path == "":
            continue
        for name, pin, bit, net in rule_matches(group.leaves, place, group.module, port_rules):
            if bit in group.direction:
                raise NetlistError("port %s of %s is named twice" % (text_of(bit), path))
            direction = crossing[path].get(net)
            if direction is None:
                driver = design.driver(net)
                direction = "output" if driver and place[driver[0]][0] == path else "input"
            group.ports.append(bit)
            group.direction[bit] = direction
            group.outer[bit] = net if net in crossing[path] else None
            if direction == "output" and net in group.default:
                raise NetlistError("net %s leaves %s by two ports" % (text_of(net), path))
            group.default.setdefault(net, bit)
            group.pin_port[(name, pin)] = bit

    # ports named by a pin outside the group, in its parent, that their net reaches
    outer_rules = [PortRule(text) for text in args.outer_port]
    for path, group in groups.items():
        if path == "" or not outer_rules:
            continue
        for name, pin, bit, net in rule_matches(groups[group.parent].leaves, place, group.module, outer_rules):
            direction = crossing[path].get(net)
            if direction is None:
                raise NetlistError("net %s of %s/%s does not cross %s" % (text_of(net), name, pin, path))
            if bit in group.direction:
                raise NetlistError("port %s of %s is named twice" % (text_of(bit), path))
            if net in group.default:
                raise NetlistError("net %s already crosses %s as port %s" % (
                    text_of(net), path, text_of(group.default[net])))
            group.ports.append(bit)
            group.direction[bit] = direction
            group.outer[bit] = net
            group.default[net] = bit

    # every other name inside a group
    # a flat name loses each leading level of the group's path that it starts with
    def local(path, name):
        for level in path.split("/"):
            if not (name.startswith(level + "/") or name.startswith(level + ".")):
                break
            name = name[len(level) + 1:]
        return name

    for path in sorted(groups, key=lambda path: path.count("/") if path else -1):
        group = groups[path]
        if path == "":
            group.inner = {bit: bit for bit in used[""]}
            continue
        for net in group.default:
            group.inner[net] = group.default[net]
        taken = {text_of(bit) for bit in group.ports}

        # A net whose flat name needs no change keeps it, and another net that would take the
        # same name by losing its path gets a number. No name inside has a slash, which a
        # reader could take for a level of the hierarchy.
        nets = [net for net in sorted(used[path], key=design.first.get) if net not in group.inner]
        own = {text_of(net) for net in nets if local(path, net[0]) == net[0] and "/" not in net[0]}
        for net in nets:
            name = local(path, net[0]).replace("/", "_")
            wanted = (name, net[1])
            count = 0
            while text_of(wanted) in taken or (wanted != net and text_of(wanted) in own):
                count += 1
                wanted = ("%s_%d" % (name, count), net[1])
            taken.add(text_of(wanted))
            group.inner[net] = wanted
            if net in crossing[path]:
                group.ports.append(wanted)
                group.direction[wanted] = crossing[path][net]
                group.outer[wanted] = net
                group.default[net] = wanted
            elif net[1] is not None:
                raise NetlistError("vector bit %s stays inside %s without a port" % (text_of(net), path))
        group.declared = port_groups(group.ports, group.direction)
        for name, width, bits in group.declared:
            if width:
                group.vectors[name] = width

    # modules, children first
    lines = []
    for path in sorted(groups, key=lambda path: -path.count("/") if path else 1):
        group = groups[path]
        if path == "":
            port_names = flat.order
            vectors = flat.vectors
        else:
            port_names = [name for name, _, _ in group.declared]
            vectors = group.vectors
        lines.append("module %s (%s);" % (identifier(group.module), ",\n    ".join(identifier(name)
                                                                                 for name in port_names)))
        if path == "":
            for name in flat.order:
                lines.append(declaration(flat.ports[name], name, flat.vectors.get(name)))
            wires = [name for name in flat.wires if (name, None) in used[""] and name not in flat.ports]
        else:
            for name, width, bits in group.declared:
                lines.append(declaration(group.direction[bits[0]], name, width))
            port_texts = {text_of(bit) for bit in group.ports}
            wires = [group.inner[net][0] for net in sorted(used[path], key=design.first.get)
                     if text_of(group.inner[net]) not in port_texts]
        # A bit of a child's vector port that nothing outside it connects gets a wire of its own,
        # since a concatenation cannot leave a bit open.
        instances = []
        for child_path in group.children:
            child = groups[child_path]
            connections = []
            for name, width, bits in child.declared:
                nets = [None if child.outer[bit] is None else group.inner[child.outer[bit]] for bit in bits]
                if len(nets) > 1:
                    for position, net in enumerate(nets):
                        if net is None:
                            nets[position] = ("%s_%s_open_%d" % (child.name, name, position), None)
                            wires.append(nets[position][0])
                connections.append(".%s(%s)" % (identifier(name), expression(nets, vectors)))
            instances.append(" %s %s (%s);" % (identifier(child.module), identifier(child.name),
                                               ",\n    ".join(connections)))

        for name in wires:
            lines.append(" wire %s;" % identifier(name))

        for master, name, pins in group.leaves:
            lines += instance_lines(master, place[name][1], pins,
                                    lambda pin, bit: group.pin_port.get((name, pin)) or group.inner[bit])
        lines += instances
        lines += ["endmodule", ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))

    # SPEF for the hierarchical netlist
    if args.spef:
        renamed = {}
        for path, group in groups.items():
            if path == "":
                continue
            for master, name, pins in group.leaves:
                if path + "/" + place[name][1] != name:
                    renamed[name] = spef_name(path + "/" + place[name][1])
        for bit in design.first:
            if bit[1] is not None or bit in design.top_bits:
                continue
            homes = [path for path in groups if path and bit in used[path] and bit not in crossing[path]]
            if homes:
                home = max(homes, key=lambda path: path.count("/"))
                wanted = home + "/" + groups[home].inner[bit][0]
                if wanted != bit[0]:
                    renamed[bit[0]] = spef_name(wanted)
        count = write_spef(args.spef, args.spef_out, renamed)
        print("%s: %d names of %s given their path in the hierarchy" % (args.spef_out, count, args.spef))

    # constraints for the hierarchical netlist
    if args.sdc:
        moved = {}
        for path, group in groups.items():
            if path == "":
                continue
            for master, name, pins in group.leaves:
                if path + "/" + place[name][1] != name:
                    moved[name] = path + "/" + place[name][1]
        for pair in args.sdc:
            source, equals, target = pair.partition("=")
            if not equals:
                raise NetlistError("an SDC pair is FLAT=HIERARCHICAL, not '%s'" % pair)
            count = write_sdc(source, target, moved)
            print("%s: %d object names of %s given their path in the hierarchy" % (target, count, source))

    # summary
    for path in sorted(groups):
        if path == "":
            continue
        group = groups[path]
        ways = [group.direction[bit] for bit in group.ports]
        print("%s: %s %s, %d instances, %d ports of %d bits in and %d out" % (
            args.out, path, group.module, len(group.leaves), len(group.declared),
            ways.count("input"), ways.count("output")))
    if args.rtl_ports:
        core = groups[args.instance]
        extra = [name for name, _, bits in core.declared if bits[0] not in bound and core.outer[bits[0]] is not None]
        print("%s: %d of %d port bits of %s bound as in the synthesized netlist, %d ports added: %s" % (
            args.instance, len(bound), len(ports), args.module, len(extra), " ".join(extra)))
        for note in notes:
            print("%s: port bit without a net of its own: %s" % (args.instance, note))
    wired = {name for _, name, pins in flat.instances if any(bits for _, bits in pins)}
    inside = {name for name in place if place[name][0] == args.instance}
    moved_in = sorted(name for name in inside & wired if not name.startswith(core_prefix))
    left_out = sorted(name for name in wired - inside if name.startswith(core_prefix))
    print("wired cells placed by supply against their name: %d into %s %s, %d left out %s" % (
        len(moved_in), args.instance, " ".join(moved_in[:5]), len(left_out), " ".join(left_out[:5])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist")
    parser.add_argument("--supplies", required=True, help="file with an instance and its supply net a line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells, for pin directions")
    parser.add_argument("--supply", default="VDD_SW")
    parser.add_argument("--instance", default="u_core", help="instance that takes every cell on --supply")
    parser.add_argument("--module", default="omb_core")
    parser.add_argument("--group", nargs="*", default=[], metavar="PATH=MODULE",
                        help="instance for the other cells whose flat name starts with PATH, such as "
                             "u_aon/u_clamp_*=omb_iso_clamp_*, where '*' stands for one name")
    parser.add_argument("--port", nargs="*", default=[], metavar="MODULE:PORT=INSTANCE/PIN",
                        help="name of the port that carries the net of a pin, such as "
                             "omb_iso_clamp_*:in[*]=g_bit[*].u_and/A")
    parser.add_argument("--outer-port", nargs="*", default=[], metavar="MODULE:PORT=INSTANCE/PIN",
                        help="name of the port whose net reaches a pin in the module's parent, such as "
                             "omb_core:scan_out[*]=scan_out_clamp_[*]/A")
    parser.add_argument("--rtl-ports", help="synthesized netlist, whose --module gives the names, order "
                                            "and widths of the ports of --instance")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef", help="parasitics of the flat netlist")
    parser.add_argument("--spef-out", help="the same parasitics with the names of the hierarchical netlist")
    parser.add_argument("--sdc", nargs="*", default=[], metavar="FLAT=HIERARCHICAL",
                        help="constraints written for the flat netlist, and the copy for the hierarchical one")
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
