#!/usr/bin/env python3
import argparse
import glob
import math
import re
import sys

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.015
ASPECT = (1.4, 1.6)
AXI_STRIP = (15.0, 25.0)
SWITCHED_CHAINS = 8
TOP_SIGNAL_LAYER = 7
WEST_EAST_LAYERS = {"M4", "M6"}
SOUTH_LAYERS = {"M5", "M7"}
CLOCK_THROUGH = re.compile(r"^(ICG|BUF|INV|HB|CKINV)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def pin_group(name):
    if name.startswith("mesh_req_") and name != "mesh_req_credit":
        return "west", "north"
    if name == "mesh_req_credit" or name.startswith("mesh_rsp_"):
        return "west", "south"
    if re.match(r"axi_(rvalid|rid|rdata|rresp|rlast|bvalid|bid|bresp)", name):
        return "east", "north"
    if re.match(r"axi_(aw|w|ar|rready|bready)", name):
        return "east", "south"
    if re.match(r"(ahb_|pwr_|scan_)", name) or name in ("clk", "clk_aon", "rst_n", "aon_rst_n"):
        return "south", None
    return None, None


def clean(name):
    return name.replace("\\", "")


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.outputs = {}
        for path in paths:
            macro = None
            pin = None
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro = words[1]
                        self.outputs.setdefault(macro, set())
                    elif macro and words[0] == "SIZE":
                        self.size[macro] = (float(words[1]), float(words[3]))
                    elif macro and words[0] == "CLASS" and pin is None:
                        self.kind[macro] = " ".join(words[1:]).rstrip(" ;")
                    elif macro and words[0] == "PIN":
                        pin = words[1]
                    elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                        self.outputs[macro].add(pin)
                    elif macro and words[0] == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == macro:
                            macro = None


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.regions = {}
        self.groups = {}
        self.supplies = {}
        self.blockages = []
        section = None
        record = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                        self.die = [value / self.units for value in numbers[:4]]
                    elif words[0] == "ROW":
                        x, y, sites, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                        self.rows.append((x / self.units, y / self.units, (x + sites * step) / self.units))
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                record.extend(words)
                if words[-1] == ";":
                    self.take(section, record)
                    record = []

    def take(self, section, words):
        if section == "COMPONENTS":
            name, master = clean(words[1]), words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units,
                             words[index + 5], word)
            self.components[name] = (master, place)
        elif section == "PINS":
            name = clean(words[1])
            info = {"net": clean(words[4]), "use": "SIGNAL", "layers": set(), "place": None, "direction": None,
                    "ports": []}
            boxes = []
            for index, word in enumerate(words):
                if word == "PORT":
                    boxes = []
                elif word == "LAYER" and words[index + 2] == "(":
                    boxes.append([int(words[index + value]) for value in (3, 4, 7, 8)])
                elif word in ("PLACED", "FIXED", "FIRM") and boxes:
                    x, y = int(words[index + 2]), int(words[index + 3])
                    centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
                    centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
                    info["ports"].append(((x + centre_x) / self.units, (y + centre_y) / self.units))
                    boxes = []
            for index, word in enumerate(words):
                if word == "USE":
                    info["use"] = words[index + 1]
                elif word == "DIRECTION":
                    info["direction"] = words[index + 1]
                elif word == "LAYER":
                    info["layers"].add(words[index + 1])
                elif word in ("PLACED", "FIXED", "FIRM") and info["place"] is None:
                    info["place"] = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
            self.pins[name] = info
        elif section == "NETS":
            name = clean(words[1])
            connections = []
            layers = set()
            index = 2
            # connections come before the first option; a routed net's points look alike
            while index < len(words) and words[index] != "+":
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    connections.append((clean(words[index + 1]), words[index + 2]))
                    index += 4
                    continue
                index += 1
            while index < len(words):
                if words[index] in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    layers.add(words[index + 1])
                index += 1
            self.nets[name] = (connections, layers)
        elif section == "SPECIALNETS":
            net = clean(words[1])
            index = 2
            while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
                component, pin = clean(words[index + 1]), words[index + 2]
                if component not in ("PIN", "*"):
                    self.supplies[(component, pin)] = net
                index += 4
        elif section == "GROUPS":
            members = []
            for word in words[2:]:
                if word in ("+", ";"):
                    break
                members.append(clean(word))
            self.groups[words[1]] = members
        elif section == "REGIONS":
            numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
            self.regions[words[1]] = [value / self.units for value in numbers[:4]]
        elif section == "BLOCKAGES" and "PLACEMENT" in words:
            numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
            partial = float(words[words.index("PARTIAL") + 1]) if "PARTIAL" in words else 100.0
            self.blockages.append(([value / self.units for value in numbers[:4]], partial))


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def box_of(design, lef, name):
    master, place = design.components[name]
    width, height = lef.size[master]
    x, y, orient, _ = place
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_of(design):
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + 0.27)


def areas(design, lef):
    cells = 0.0
    macros = 0.0
    for master, _ in design.components.values():
        width, height = lef.size[master]
        kind = lef.kind.get(master, "")
        if kind.startswith("BLOCK"):
            macros += width * height
        elif kind == "CORE":
            cells += width * height
    return cells, macros


def check_outline(check, design, lef, label, target):
    lx, ly, ux, uy = core_of(design)
    cells, macros = areas(design, lef)
    utilization = (cells + macros) / ((ux - lx) * (uy - ly))
    print(f"{label}: core {ux - lx:.2f} x {uy - ly:.2f} um, cells {cells:.0f} um2, macros {macros:.0f} um2, "
          f"utilization {100 * utilization:.1f}%")
    if target:
        check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{label}: utilization {100 * utilization:.1f}% is not within "
                     f"{100 * UTILIZATION_TOLERANCE:.1f} points of {100 * UTILIZATION:.0f}%")
        aspect = (uy - ly) / (ux - lx)
        check.expect(ASPECT[0] <= aspect <= ASPECT[1],
                     f"{label}: height over width is {aspect:.2f}, not within {ASPECT[0]} to {ASPECT[1]}")


def check_pins(check, design):
    die_lx, die_ly, die_ux, die_uy = design.die
    edges = {}
    for name, info in design.pins.items():
        if info["use"] in ("POWER", "GROUND"):
            check.expect(info["layers"] <= {"M9"}, f"supply pin {name} is on {sorted(info['layers'])}, not M9")
            continue
        for layer in info["layers"]:
            number = int(layer[1:]) if re.match(r"^M\d+$", layer) else 99
            check.expect(number <= TOP_SIGNAL_LAYER, f"signal pin {name} is on {layer}, above M{TOP_SIGNAL_LAYER}")
        edge, part = pin_group(name)
        if not check.expect(edge is not None, f"pin {name} belongs to no interface group"):
            continue
        if not check.expect(info["place"] is not None, f"pin {name} is not placed"):
            continue
        x, y = info["place"]
        actual = min((x - die_lx, "west"), (die_ux - x, "east"), (y - die_ly, "south"), (die_uy - y, "north"))[1]
        check.expect(actual == edge, f"pin {name} is on the {actual} edge, expected {edge}")
        wanted = WEST_EAST_LAYERS if edge in ("west", "east") else SOUTH_LAYERS
        check.expect(info["layers"] <= wanted,
                     f"pin {name} is on {sorted(info['layers'])}, expected one of {sorted(wanted)}")
        if actual == edge and part:
            edges.setdefault((edge, part), []).append((y, name))

    # the south part of each long edge lies wholly below its north part, and inside the
    # height of the always-on strip that holds its clamps
    for edge in ("west", "east"):
        south = edges.get((edge, "south"), [])
        north = edges.get((edge, "north"), [])
        if south and north:
            top, top_name = max(south)
            bottom, bottom_name = min(north)
            check.expect(top < bottom, f"{edge} edge: {top_name} at y {top:.2f} lies above {bottom_name} "
                                       f"at y {bottom:.2f} of the north part")
        region = design.regions.get(f"aon_{edge}")
        if check.expect(region is not None, f"no always-on strip on the {edge} edge"):
            for y, name in south:
                check.expect(region[1] - 2.0 <= y <= region[3],
                             f"pin {name} at y {y:.2f} lies beside no always-on strip "
                             f"({region[1]:.2f} to {region[3]:.2f})")


def check_bumps(check, design, pitch=50.0):
    bumps = [(name, x, y) for name, info in sorted(design.pins.items()) if info["use"] in ("POWER", "GROUND")
             for x, y in info["ports"]]
    check.expect(bumps, "no bump landing on a supply pin")
    if not bumps:
        return
    closest = None
    for index, (name, x, y) in enumerate(bumps):
        for other, other_x, other_y in bumps[index + 1:]:
            distance = math.hypot(x - other_x, y - other_y)
            if closest is None or distance < closest[0]:
                closest = (distance, name, x, y, other, other_x, other_y)
            check.expect(distance > pitch - 0.005, f"bumps {name} ({x:.2f}, {y:.2f}) and {other} "
                         f"({other_x:.2f}, {other_y:.2f}) stand {distance:.2f} um apart, under the {pitch:g} um pitch")
    _, first_x, first_y = bumps[0]
    for name, x, y in bumps:
        off_x = (x - first_x) / pitch - round((x - first_x) / pitch)
        off_y = (y - first_y) / pitch - round((y - first_y) / pitch)
        check.expect(abs(off_x) * pitch < 0.005 and abs(off_y) * pitch < 0.005,
                     f"bump {name} ({x:.2f}, {y:.2f}) is off the {pitch:g} um grid of ({first_x:.2f}, {first_y:.2f})")
    counts = {}
    for name, _, _ in bumps:
        counts[name] = counts.get(name, 0) + 1
    if closest:
        print(f"bumps: {', '.join(f'{count} {name}' for name, count in sorted(counts.items()))}, "
              f"closest two {closest[0]:.2f} um apart")


def check_clamps(check, design, lef):
    # every west or east output is driven from the always-on strip of its edge, its port buffer
    # and the clamp behind it alike, so that no always-on net crosses switched rows
    drivers = {}
    pin_nets = {}
    for net, (connections, _) in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                continue
            pin_nets[(component, pin)] = net
            if pin in lef.outputs.get(design.components[component][0], ()):
                drivers[net] = component
    for name, info in design.pins.items():
        edge, _ = pin_group(name)
        if info["use"] != "SIGNAL" or info["direction"] != "OUTPUT" or edge not in ("west", "east"):
            continue
        region = design.regions.get(f"aon_{edge}")
        driver = drivers.get(info["net"])
        if region is None or not check.expect(driver is not None, f"output {name} has no driving cell"):
            continue
        path = [driver]
        while REPEATER.match(design.components[path[-1]][0]) and len(path) < 8:
            source = drivers.get(pin_nets.get((path[-1], "A")))
            if source is None:
                break
            path.append(source)
        for cell in path:
            x, y = design.components[cell][1][:2]
            check.expect(region[0] - 0.5 <= x <= region[2] and region[1] - 0.5 <= y <= region[3],
                         f"output {name} is driven through {cell} at ({x:.2f}, {y:.2f}), outside the {edge} "
                         f"always-on strip")


def check_supply_regions(check, design, lef):
    # every cell stands in the region of its supply: always-on cells in the group and box of a
    # strip and on VDD_AON, switched cells outside every strip and on VDD_SW, and the u_core/
    # prefix on exactly the switched cells that carry logic
    group_of = {}
    for group, members in design.groups.items():
        for member in members:
            group_of[member] = group
    strips = {name: box for name, box in design.regions.items() if name.startswith("aon_")}
    check.expect(len(strips) == 3, f"{len(strips)} always-on strips, expected 3")
    counts = {"always-on": 0, "switched": 0}
    misplaced = []
    for name, (master, place) in design.components.items():
        kind = lef.kind.get(master, "")
        if place is None or not (kind.startswith("CORE") or kind.startswith("BLOCK")):
            continue
        group = group_of.get(name)
        always_on = group is not None and group.startswith("aon_")
        lx, ly, ux, uy = box_of(design, lef, name)
        if always_on:
            slx, sly, sux, suy = strips.get(group, (0, 0, 0, 0))
            inside = slx - 0.001 <= lx and ux <= sux + 0.001 and sly - 0.001 <= ly and uy <= suy + 0.001
        else:
            inside = not any(lx < sux and slx < ux and ly < suy and sly < uy
                             for slx, sly, sux, suy in strips.values())
        counts["always-on" if always_on else "switched"] += 1
        if not inside:
            misplaced.append(name)
        supply = design.supplies.get((name, "VDD"))
        wanted = "VDD_AON" if always_on else "VDD_SW"
        check.expect(supply == wanted, f"cell {name} is on {supply}, expected {wanted}")
        if kind == "CORE":
            check.expect(name.startswith("u_core/") != always_on,
                         f"cell {name} is {'always-on' if always_on else 'switched'} but named otherwise")
    for name in misplaced[:10]:
        check.failures.append(f"cell {name} stands outside the region of its supply")
    if len(misplaced) > 10:
        check.failures.append(f"{len(misplaced) - 10} more cells stand outside the region of their supply")
    print(f"supply regions: {counts['always-on']} always-on cells, {counts['switched']} switched cells, "
          f"{len(misplaced)} outside their region")


def check_macros(check, design, lef, floorplan):
    macros = {name: value for name, value in design.components.items()
              if lef.kind.get(value[0], "").startswith("BLOCK")}
    groups = {"write data": ("fakeram7_64x256", "wdata", "R0", 4),
              "completion": ("fakeram7_64x256", "cpl", "MY", 4),
              "header": ("fakeregfile_128x64", "hdr", "R0", 2)}
    columns = {}
    for label, (master, key, orient, count) in groups.items():
        found = [name for name, (cell, _) in macros.items() if cell == master and key in name]
        check.expect(len(found) == count, f"{len(found)} {label} macros, expected {count}")
        for name in found:
            place = macros[name][1]
            if not check.expect(place is not None and place[3] in ("FIXED", "FIRM"), f"macro {name} is not fixed"):
                continue
            check.expect(ORIENT.get(place[2]) == orient,
                         f"macro {name} is {ORIENT.get(place[2], place[2])}, expected {orient}")
        columns[label] = sorted({round(macros[name][1][0], 3) for name in found if macros[name][1]})
    for label in ("write data", "completion"):
        check.expect(len(columns[label]) == 1, f"{label} macros stand in {len(columns[label])} columns, not one")
    if columns["write data"] and columns["completion"] and columns["header"]:
        check.expect(columns["write data"][0] < columns["completion"][0],
                     "the completion column is not east of the write data column")
        check.expect(max(columns["header"]) < columns["write data"][0],
                     "the header macros are not west of the write data column")
        completion = [name for name in macros if "cpl" in name]
        east = max(box_of(design, lef, name)[2] for name in completion)
        strip = core_of(design)[2] - east
        check.expect(AXI_STRIP[0] <= strip <= AXI_STRIP[1],
                     f"the strip east of the completion column is {strip:.1f} um, expected "
                     f"{AXI_STRIP[0]:.0f} to {AXI_STRIP[1]:.0f}")

    # keep-outs: no row within a micron of a macro, and a partial blockage on each pin edge
    for name in macros:
        lx, ly, ux, uy = box_of(design, lef, name)
        for row_lx, row_y, row_ux in design.rows:
            if row_y + 0.27 > ly - 1.0 and row_y < uy + 1.0 and row_ux > lx - 1.0 and row_lx < ux + 1.0:
                check.failures.append(f"macro {name} has a row within 1 um of it (y {row_y:.2f})")
                break
        orient = ORIENT.get(floorplan.components[name][1][2])
        pin_x = ux if orient == "MY" else lx
        halo = [box for box, density in floorplan.blockages
                if density < 100 and box[0] - 0.01 <= pin_x <= box[2] + 0.01 and box[1] <= ly + 0.01
                and box[3] >= uy - 0.01]
        check.expect(halo, f"macro {name} has no partial blockage on its pin edge in the floorplan")


def clock_port(design, drivers, pin_nets, net, depth=0):
    if net is None or depth > 32:
        return None
    connections = design.nets.get(net, ([], set()))[0]
    for component, pin in connections:
        if component == "PIN":
            return pin
    driver = drivers.get(net)
    if driver is None:
        return None
    component, _ = driver
    master = design.components[component][0]
    if not CLOCK_THROUGH.match(master):
        return None
    source = "CLK" if master.startswith("ICG") else "A"
    return clock_port(design, drivers, pin_nets, pin_nets.get((component, source)), depth + 1)


def check_chains(check, design, lef):
    drivers = {}
    pin_nets = {}
    loads = {}
    for net, (connections, layers) in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                continue
            pin_nets[(component, pin)] = net
            master = design.components.get(component, ("", None))[0]
            if pin in lef.outputs.get(master, ()):
                drivers[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))
    # loads of a net through the buffers and inverters that repair puts on it, with the
    # inverters passed on the way, and the nets passed
    def fanout(net, inversions=0, depth=0):
        found = []
        nets = {net}
        for component, pin in loads.get(net, []):
            master = design.components[component][0]
            output = pin_nets.get((component, "Y"))
            if REPEATER.match(master) and pin == "A" and output is not None and depth < 32:
                more, passed = fanout(output, inversions + master.startswith("INV"), depth + 1)
                found += more
                nets |= passed
            else:
                found.append((component, pin, inversions))
        return found, nets

    flops = {name for name, (master, _) in design.components.items() if master.startswith("SDF")}
    check.expect(flops, "no scan flops in the design")
    seen = {}
    lengths = {}
    for index in range(10):
        net = design.pins.get(f"scan_in[{index}]", {}).get("net")
        chain = []
        while net is not None:
            following = [(component, inversions) for component, pin, inversions in fanout(net)[0] if pin == "SI"]
            if not following:
                break
            if not check.expect(len(following) == 1, f"chain {index}: net {net} feeds {len(following)} scan inputs"):
                break
            flop, inversions = following[0]
            if not check.expect(inversions % 2 == 0, f"chain {index}: an odd number of inverters ahead of {flop}"):
                break
            if not check.expect(flop not in seen, f"chain {index}: {flop} is already on chain {seen.get(flop)}"):
                break
            seen[flop] = index
            chain.append(flop)
            net = pin_nets.get((flop, "QN"))
        lengths[index] = len(chain)
        if not check.expect(chain, f"chain {index} is empty or not stitched"):
            continue

        # the last output reaches scan_out through one clamp or buffer besides repeaters
        out_net = design.pins.get(f"scan_out[{index}]", {}).get("net")
        found, passed = fanout(net)
        reached = out_net in passed or any(out_net in fanout(pin_nets[(component, "Y")])[1]
                                           for component, _, _ in found if (component, "Y") in pin_nets)
        check.expect(reached, f"chain {index} does not end at scan_out[{index}]")
        check.expect("first_stage" not in chain[-1], f"chain {index} ends on the first stage {chain[-1]}")

        domains = {"switched" if name.startswith("u_core/") else "always-on" for name in chain}
        clocks = {clock_port(design, drivers, pin_nets, pin_nets.get((name, "CLK"))) for name in chain}
        check.expect(len(domains) == 1, f"chain {index} crosses supplies: {sorted(domains)}")
        check.expect(len(clocks) == 1, f"chain {index} crosses clocks: {sorted(map(str, clocks))}")
        wanted = ("switched", "clk") if index < SWITCHED_CHAINS else \
            ("always-on", "clk") if index == SWITCHED_CHAINS else ("always-on", "clk_aon")
        check.expect(domains == {wanted[0]} and clocks == {wanted[1]},
                     f"chain {index} holds {sorted(domains)} flops on {sorted(map(str, clocks))}, "
                     f"expected {wanted[0]} on {wanted[1]}")
        for position, name in enumerate(chain):
            if "first_stage" in name:
                second = name.replace("first_stage", "second_stage")
                feeds = {component for component, pin, _ in fanout(pin_nets.get((name, "QN")))[0]
                         if pin in ("D", "SI")}
                check.expect(position + 1 < len(chain) and chain[position + 1] == second,
                             f"chain {index}: {name} is not followed by its second stage")
                check.expect(feeds <= {second}, f"{name} feeds {sorted(feeds - {second})}")

    missing = sorted(flops - set(seen))
    check.expect(not missing, f"{len(missing)} scan flops are on no chain, such as {missing[:3]}")
    switched = [lengths[index] for index in range(SWITCHED_CHAINS)]
    if switched and min(switched) > 0:
        check.expect(max(switched) - min(switched) <= max(2, 0.02 * max(switched)),
                     f"switched chains are uneven: {switched}")
    print("chains: " + ", ".join(f"{index}:{lengths[index]}" for index in sorted(lengths)))


def check_routing(check, design, flow_scripts):
    for name, (_, layers) in design.nets.items():
        for layer in layers:
            if re.match(r"^M\d+$", layer):
                check.expect(int(layer[1:]) <= TOP_SIGNAL_LAYER, f"net {name} is routed on {layer}")
    settings = []
    for path in flow_scripts:
        with open(path) as handle:
            settings += re.findall(r"set_routing_layers\s+.*-signal\s+M(\d+)-M(\d+)", handle.read())
    check.expect(settings, "no script sets the signal routing layers")
    for low, high in settings:
        check.expect(int(high) <= TOP_SIGNAL_LAYER, f"a script routes signals up to M{high}")


def main():
    parser = argparse.ArgumentParser(description="Holds the layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", required=True, help="placed or routed DEF")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--no-chains", action="store_true", help="before stitching")
    args = parser.parse_args()

    lef = Lef(args.lef)
    floorplan = Def(args.floorplan_def)
    placed = Def(args.placed)
    check = Check()
    check_outline(check, floorplan, lef, "floorplan", True)
    check_outline(check, placed, lef, "layout", False)
    check_pins(check, placed)
    check_bumps(check, placed)
    check_clamps(check, placed, lef)
    check_supply_regions(check, placed, lef)
    check_macros(check, placed, lef, floorplan)
    if not args.no_chains:
        check_chains(check, placed, lef)
    check_routing(check, placed, sorted(glob.glob(f"{args.flow}/*.tcl")))

    for failure in check.failures:
        print(f"FAIL: {failure}")
    print(f"floorplan check: {'FAIL' if check.failures else 'PASS'} ({len(check.failures)} failures)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
