#!/usr/bin/env python3
import argparse
import re
import sys


def parse_rect(line):
    match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
    if not match:
        return None
    return match.group(1), [float(value) for value in match.groups()[1:]]


def macro_lines(lines, name):
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["MACRO", name]:
            start = index
        elif start is not None and words[:2] == ["END", name]:
            return start, index
    return None


# pin shapes by layer, and the lines of supply ports and obstructions with their layer
def read_macro(lines, first, last):
    pins = {}
    cut = []
    section = None
    use = None
    layer = None
    for index in range(first, last):
        words = lines[index].split()
        if not words:
            continue
        if words[0] == "PIN":
            section = "pin"
            use = "SIGNAL"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "USE" and section == "pin":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = parse_rect(lines[index])
            if rect is None:
                raise ValueError(f"line {index + 1}: unread RECT: {lines[index].strip()}")
            if section == "pin" and use == "SIGNAL":
                pins.setdefault(layer, []).append(rect[1])
            elif section == "obs" or (section == "pin" and use in ("POWER", "GROUND")):
                cut.append((index, layer, section))
    return pins, cut


def main():
    parser = argparse.ArgumentParser(
        description="Writes a copy of a macro's LEF whose supply shapes and obstructions on the "
                    "layer of its signal pins stand back from the pin edge.")
    parser.add_argument("--lef", required=True, help="the kit's LEF of the macro")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--keep-out", type=float, required=True,
                        help="distance from the pin edge, in um, kept free of supply metal and obstructions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().splitlines()
    span = macro_lines(lines, args.macro)
    if span is None:
        print(f"Error: {args.lef} has no macro {args.macro}", file=sys.stderr)
        return 1
    try:
        pins, shapes = read_macro(lines, *span)
    except ValueError as error:
        print(f"Error: {args.lef}: {error}", file=sys.stderr)
        return 1

    # The method holds only for pins in one column on the west edge.
    if len(pins) != 1:
        print(f"Error: signal pins on {len(pins)} layers, expected one", file=sys.stderr)
        return 1
    pin_layer, rects = next(iter(pins.items()))
    if any(rect[0] != 0.0 for rect in rects):
        print("Error: not every signal pin lies on the west edge", file=sys.stderr)
        return 1
    pin_end = max(rect[2] for rect in rects)
    if args.keep_out <= pin_end:
        print(f"Error: keep-out {args.keep_out} um does not clear the pins, which reach {pin_end} um",
              file=sys.stderr)
        return 1

    # cut back, never removed
    changed = {"pin": 0, "obs": 0}
    for index, layer, section in shapes:
        if layer != pin_layer:
            continue
        indent, (x0, y0, x1, y1) = parse_rect(lines[index])
        if x0 >= args.keep_out:
            continue
        if x1 <= args.keep_out:
            print(f"Error: line {index + 1} lies inside the keep-out", file=sys.stderr)
            return 1
        lines[index] = f"{indent}RECT {args.keep_out:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"
        changed[section] += 1
    if changed["pin"] == 0 and changed["obs"] == 0:
        print("Error: nothing stood in the keep-out", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(rects)} pins on {pin_layer} up to x = {pin_end} um; {changed['pin']} supply "
          f"shapes and {changed['obs']} obstructions on {pin_layer} now start at x = {args.keep_out} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
