#!/usr/bin/env python3
import argparse
import os
import re
import sys

from clock_report import read_tree
from model_check import pin_blocks, stated_latencies

CLOCKS = ("clk", "clk_aon")
REPORT_CORNERS = {"ss": "slow", "ff": "fast"}


def fail(message):
    print(f"clock arcs: FAIL, {message}")
    sys.exit(1)


# min and max clock tree path of each clock pin, taken only where its table starts at 0 transition
def model_arcs(path):
    with open(path) as handle:
        text = handle.read()
    starts = {name: float(first) for name, first in
              re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*index_1\(\"([-0-9.]+)", text)}
    stated = stated_latencies(text)
    arcs = {}
    for name, body in pin_blocks(text):
        if name not in CLOCKS:
            continue
        for kind in ("min", "max"):
            table = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\)", body)
            if table and starts.get(table.group(1)) == 0 and kind in stated.get(name, {}):
                arcs[(name, kind)] = stated[name][kind]
    return arcs


# per clock pin: clock, kind, name, then early and late arrival without and with the driving cell
def read_probe(path):
    sinks = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        if len(words) != 7 or words[0] not in CLOCKS or words[1] not in ("register", "sram"):
            fail(f"{path}:{number}: unparsed line")
        if "-" in words[3:]:
            fail(f"{words[0]} does not reach {words[2]} in {path}")
        sinks.append((words[0], words[1], words[2], *map(float, words[3:])))
    return sinks


# The clock report gives the earliest and latest late arrival over registers through the driving
# cell. The steps from the model's arc to that figure are measured one by one in the session:
# the kind of the extreme sink, the early against the late arrival (min arc only) and the
# driving cell. What they leave is the rest.
def arc_rows(clock, corner, arcs, sinks, report, tolerance):
    every = [sink for sink in sinks if sink[0] == clock]
    registers = [sink for sink in every if sink[1] == "register"]
    if not registers:
        return [], [f"{clock} {corner}: the session reaches no registers"]
    faults = []
    report_late = [node.arrivals[REPORT_CORNERS[corner]] for node in report
                   if node.clock == clock and node.kind == "register"]
    rows = []
    for kind, take, index in (("min", min, 3), ("max", max, 4)):
        probe = take(every, key=lambda sink: sink[index])
        register_extreme = take(registers, key=lambda sink: sink[index])
        late = take(registers, key=lambda sink: sink[4])
        driven = take(registers, key=lambda sink: sink[6])
        row = {
            "clock": clock, "corner": corner, "arc": kind, "probe": probe[index],
            "pin": probe[2], "sink": probe[1],
            "model": arcs.get((clock, kind)), "report": take(report_late) if report_late else None,
            "sink kind": register_extreme[index] - probe[index],
            "early/late": late[4] - register_extreme[index] if kind == "min" else 0.0,
            "driving cell": driven[6] - late[4],
        }
        if row["model"] is None:
            faults.append(f"{clock} {corner} {kind}: no clock tree path at 0 transition in the model")
        if row["report"] is None:
            faults.append(f"{clock} {corner} {kind}: no registers in the clock report")
        if row["model"] is not None and row["report"] is not None:
            row["rest"] = (row["report"] - row["model"] - row["sink kind"] - row["early/late"]
                           - row["driving cell"])
        if row["model"] is not None and abs(row["probe"] - row["model"]) > tolerance:
            faults.append(f"{clock} {corner} {kind}: model {row['model']:.2f} ps is "
                          f"{row['model'] - row['probe']:+.2f} ps from the session, over {tolerance} ps")
        rows.append(row)
    return rows, faults


def number(value):
    return "-" if value is None else f"{value:.2f}"


def share(value):
    return "-" if value is None else f"{round(value, 2) + 0.0:+.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="clock pins written by flow/clock_report.tcl")
    parser.add_argument("--tables", required=True, help="folder of the sessions' tables, probe_CORNER.tsv")
    parser.add_argument("--models", required=True, help="folder of the timing models")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True, choices=sorted(REPORT_CORNERS))
    parser.add_argument("--tolerance", type=float, required=True, help="largest model minus session, ps")
    parser.add_argument("--out", help="the table, also written here")
    args = parser.parse_args()

    report, _ = read_tree(args.report)
    rows = []
    faults = []
    for corner in args.corners:
        try:
            arcs = model_arcs(os.path.join(args.models, f"{args.design}_{corner}.lib"))
            sinks = read_probe(os.path.join(args.tables, f"probe_{corner}.tsv"))
        except OSError as error:
            fail(str(error))
        for clock in CLOCKS:
            found, missed = arc_rows(clock, corner, arcs, sinks, report, args.tolerance)
            rows += found
            faults += missed

    heads = ("clock", "corner", "arc", "model", "probe", "report", "driving cell", "early/late", "sink kind",
             "rest")
    lines = ["clock tree arcs at 0 transition, and the clock report's late arrivals over registers, ps"]
    lines += ["  ".join(f"{head:>12}" if index > 2 else f"{head:<7}" for index, head in enumerate(heads))
             + "  session's extreme"]
    for row in rows:
        cells = [f"{row['clock']:<7}", f"{row['corner']:<7}", f"{row['arc']:<7}"]
        cells += [f"{number(row[key]):>12}" for key in ("model", "probe", "report")]
        cells += [f"{share(row.get(key)):>12}" for key in ("driving cell", "early/late", "sink kind", "rest")]
        lines.append("  ".join(cells) + f"  {row['sink']} {row['pin']}")
    lines += [f"  {fault}" for fault in faults]
    verdict = "FAIL" if faults else "PASS"
    noun = "fault" if len(faults) == 1 else "faults"
    lines.append(f"clock arcs: {len(faults)} {noun} against {args.tolerance} ps, {verdict}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
