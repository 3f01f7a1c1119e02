#!/usr/bin/env python3
import argparse
import re
import sys

CORNERS = ("slow", "fast")
CLOCKS = ("clk", "clk_aon")


def fail(message):
    print(message)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# the database's name of a region, as always-on, switched or mixed
def domain(group, supply, place):
    if group.startswith("aon_") and supply == "VDD_AON" and place == "strip":
        return "always-on"
    if group == "-" and supply == "VDD_SW" and place == "rows":
        return "switched"
    return "mixed"


class Node:
    __slots__ = ("clock", "name", "master", "parent", "region", "domain", "kind", "arrivals", "registers")

    def __init__(self, clock, name, master, parent, region):
        self.clock = clock
        self.name = unescape(name)
        self.master = master
        self.parent = parent if parent.startswith("port:") else unescape(parent)
        self.region = region
        self.domain = domain(*region)
        self.kind = "cell"
        self.arrivals = {}
        self.registers = 0


def read_tree(path):
    sinks = []
    cells = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"clock report: FAIL, {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "sink" and len(words) == 12:
                node = Node(words[1], words[3], "", words[4], tuple(words[5:8]))
                node.kind = words[2]
                for index, corner in enumerate(CORNERS):
                    late = words[9 + 2 * index]
                    if late == "-":
                        fail(f"clock report: FAIL, {words[1]} does not reach {node.name} at {corner}")
                    node.arrivals[corner] = float(late)
                sinks.append(node)
            elif words[0] == "cell" and len(words) == 8:
                node = Node(words[1], words[3], words[2], words[4], tuple(words[5:8]))
                cells[(node.clock, node.name)] = node
            else:
                fail(f"clock report: FAIL, {path}:{number}: unparsed line")
    if not sinks:
        fail(f"clock report: FAIL, no clock pins in {path}")
    return sinks, cells


# tree cells from a node up to its port, or None where the walk ends elsewhere
def ancestors(node, cells):
    chain = []
    parent = node.parent
    while not parent.startswith("port:"):
        cell = cells.get((node.clock, parent))
        if cell is None or cell in chain:
            return None
        chain.append(cell)
        parent = cell.parent
    return chain if parent == f"port:{node.clock}" else None


def spread(values):
    low = min(values)
    high = max(values)
    return low, sum(values) / len(values), high, high - low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", help="clock pins and tree cells written by flow/clock_report.tcl")
    parser.add_argument("--max-skew", nargs=2, type=float, metavar=("SLOW", "FAST"), required=True,
                        help="largest skew over the registers of each clock, ps")
    parser.add_argument("--max-insertion", nargs=2, type=float, metavar=("SLOW", "FAST"), required=True,
                        help="largest insertion delay to a register or SRAM clock pin, ps")
    parser.add_argument("--root-gate", required=True, help="the core's root clock gate")
    args = parser.parse_args()
    max_skew = dict(zip(CORNERS, args.max_skew))
    max_insertion = dict(zip(CORNERS, args.max_insertion))

    sinks, cells = read_tree(args.tree)
    misses = []

    # tree structure
    paths = {}
    for sink in sinks:
        chain = ancestors(sink, cells)
        if chain is None:
            misses.append(f"{sink.name} is not reached from port {sink.clock} through buffers and clock gates")
            continue
        paths[sink] = chain
        if sink.kind == "register":
            for cell in chain:
                cell.registers += 1
        if sink.domain == "mixed":
            misses.append(f"{sink.name} is in neither region ({' '.join(sink.region)})")

    outside = {}
    for sink, chain in paths.items():
        if sink.clock == "clk_aon" or sink.domain == "always-on":
            for cell in chain:
                if cell.domain != "always-on":
                    outside[cell] = outside.get(cell, 0) + 1
        if sink.clock == "clk_aon" and sink.domain != "always-on":
            misses.append(f"clk_aon reaches {sink.name} outside the always-on region")
    for cell, count in sorted(outside.items(), key=lambda item: item[0].name):
        misses.append(f"{cell.clock} tree cell {cell.name} ({' '.join(cell.region)}) feeds {count} always-on "
                      f"clock pins but is not in the always-on region")

    root = cells.get(("clk", args.root_gate))
    if root is None:
        misses.append(f"root clock gate {args.root_gate} is not on the clk tree")
    elif root.domain != "switched":
        misses.append(f"root clock gate {args.root_gate} is not in the switched region ({' '.join(root.region)})")

    for sink, chain in paths.items():
        if sink.kind != "sram":
            continue
        if not any(cell.registers for cell in chain[:2]):
            misses.append(f"SRAM clock pin {sink.name} hangs on a branch of its own, "
                          f"not on the register tree")

    # insertion delay and skew per clock and corner
    rows = []
    for clock in CLOCKS:
        registers = [sink for sink in sinks if sink.clock == clock and sink.kind == "register"]
        srams = [sink for sink in sinks if sink.clock == clock and sink.kind == "sram"]
        always_on = [sink for sink in registers if sink.domain == "always-on"]
        if not registers:
            misses.append(f"{clock} reaches no registers")
            continue
        groups = [("registers", registers), ("SRAM pins", srams)]
        if clock == "clk":
            groups.append(("always-on registers", always_on))
        for corner in CORNERS:
            mean = spread([sink.arrivals[corner] for sink in registers])[1]
            for label, members in groups:
                if not members:
                    continue
                low, average, high, skew = spread([sink.arrivals[corner] for sink in members])
                rows.append((clock, corner, label, len(members), low, average, high, skew))
                if high > max_insertion[corner]:
                    misses.append(f"{clock} {label} at {corner}: insertion delay {high:.1f} ps over "
                                  f"{max_insertion[corner]:.0f} ps")
                if label != "SRAM pins" and skew > max_skew[corner]:
                    misses.append(f"{clock} {label} at {corner}: skew {skew:.1f} ps over "
                                  f"{max_skew[corner]:.0f} ps")
                if label == "SRAM pins":
                    offset = max(abs(low - mean), abs(high - mean))
                    if offset > max_skew[corner]:
                        misses.append(f"{clock} SRAM pins at {corner}: {offset:.1f} ps from the registers' mean, "
                                      f"over {max_skew[corner]:.0f} ps")

    # report
    print(f"{'clock':8} {'corner':6} {'sinks':21} {'count':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} "
          f"{'skew ps':>8}")
    for clock, corner, label, count, low, average, high, skew in rows:
        print(f"{clock:8} {corner:6} {label:21} {count:6d} {low:8.1f} {average:8.1f} {high:8.1f} {skew:8.1f}")
    for clock in CLOCKS:
        tree = [cell for cell in cells.values() if cell.clock == clock]
        counts = {name: sum(cell.domain == name for cell in tree) for name in ("always-on", "switched", "mixed")}
        print(f"{clock} tree: {len(tree)} cells, {counts['always-on']} always-on, {counts['switched']} switched, "
              f"{counts['mixed']} in neither region")
    for miss in misses[:20]:
        print(f"  {miss}")
    if len(misses) > 20:
        print(f"  ... {len(misses) - 20} more")
    limits = ", ".join(f"{corner} skew {max_skew[corner]:.0f} ps and insertion {max_insertion[corner]:.0f} ps"
                       for corner in CORNERS)
    verdict = "FAIL" if misses else "PASS"
    print(f"clock report: {len(misses)} {'miss' if len(misses) == 1 else 'misses'} against {limits}, {verdict}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
