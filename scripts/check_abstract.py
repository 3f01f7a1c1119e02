#!/usr/bin/env python3
"""Holds the block's LEF abstract to what chip integration needs from it."""

import argparse
import re
import sys

SUPPLIES = {"VDD_SW": "POWER", "VDD_AON": "POWER", "VSS": "GROUND"}
SIGNAL_LAYERS = ["M%d" % level for level in range(1, 8)]
POWER_LAYERS = ["M8", "M9"]
EDGE_UM = 0.5


def pin_side(name):
    if name.startswith("mesh_"):
        return "west"
    if name.startswith("axi_"):
        return "east"
    return "south"


def rectangles(text):
    """(layer, (x0, y0, x1, y1)) for each RECT, under the LAYER before it."""
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return found


def parse(text):
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        raise ValueError("no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", found.group(2))
        pins[found.group(1)] = (use.group(1) if use else "", rectangles(found.group(2)))
    block = re.search(r"^  OBS$(.*?)^  END$", body, re.M | re.S)
    obstructions = rectangles(block.group(1)) if block else []
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, obstructions


def check(path):
    with open(path) as handle:
        name, (width, height), pins, obstructions = parse(handle.read())
    faults = []

    for supply, use in SUPPLIES.items():
        if supply not in pins or pins[supply][0] != use:
            faults.append("no %s pin %s" % (use, supply))
            continue
        layers = {layer for layer, _ in pins[supply][1]}
        for layer in POWER_LAYERS:
            if layer not in layers:
                faults.append("supply pin %s has no shape on %s" % (supply, layer))

    for layer in SIGNAL_LAYERS:
        whole = [box for found, box in obstructions
                 if found == layer and box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height]
        if not whole:
            faults.append("%s is not obstructed over the whole outline" % layer)
    for layer in POWER_LAYERS:
        if any(found == layer for found, _ in obstructions):
            faults.append("%s is obstructed, which hides the supply straps" % layer)

    signals = 0
    misplaced = []
    for pin, (use, shapes) in sorted(pins.items()):
        if use != "SIGNAL":
            continue
        signals += 1
        side = pin_side(pin)
        on_edge = {
            "west": lambda box: box[0] <= EDGE_UM,
            "east": lambda box: box[2] >= width - EDGE_UM,
            "south": lambda box: box[1] <= EDGE_UM,
        }[side]
        if not shapes or not all(on_edge(box) and layer in SIGNAL_LAYERS for layer, box in shapes):
            misplaced.append("%s (wanted on the %s edge, below M8)" % (pin, side))
    if not signals:
        faults.append("no signal pin")
    if misplaced:
        faults.append("%d signal pins off their side: %s" % (len(misplaced), ", ".join(misplaced[:5])))

    for fault in faults:
        print("%s: %s" % (path, fault))
    if not faults:
        counts = ", ".join("%s %d" % (supply, len(pins[supply][1])) for supply in SUPPLIES)
        print("%s: %s %.2f x %.2f um, %d signal pins on their sides, supply shapes on %s (%s), "
              "%s obstructed" % (path, name, width, height, signals, " and ".join(POWER_LAYERS), counts,
                                 " to ".join([SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]])))
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()
    passed = True
    for path in args.lef:
        try:
            passed = check(path) and passed
        except (OSError, ValueError) as error:
            print("%s: %s" % (path, error))
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
