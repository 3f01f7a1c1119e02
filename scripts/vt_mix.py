#!/usr/bin/env python3
import argparse
import os
import re
import sys

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def cells_of_netlist(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match:
                yield match.group(1)


def cells_of_def(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="gate netlist (.v) or DEF")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        print(f"vt mix: {args.design} not found, FAIL")
        sys.exit(1)
    reader = cells_of_def if args.design.endswith(".def") else cells_of_netlist
    counts = {"R": 0, "L": 0, "SL": 0}
    other = 0
    for cell in reader(args.design):
        match = CELL.match(cell)
        if not match:
            other += 1
        elif not PHYSICAL.match(cell):
            counts[match.group(1)] += 1

    # tap, fill and decap cells have no logic and are left out of the share
    total = sum(counts.values())
    if total == 0:
        print(f"vt mix: no standard cells found in {args.design}, FAIL")
        sys.exit(1)
    shares = {flavour: 100.0 * count / total for flavour, count in counts.items()}
    status = "PASS" if shares["SL"] <= args.max_slvt else "FAIL"
    mix = ", ".join(f"{NAMES[flavour]} {counts[flavour]:,} ({shares[flavour]:.1f}%)" for flavour in counts)
    print(f"vt mix: {total:,} standard cells, {mix}, SLVT limit {args.max_slvt:g}%, {status}")
    sys.exit(0 if status == "PASS" else 1)


if __name__ == "__main__":
    main()
