#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

WINDOWS = ("load", "idle")
PERIOD_PS = 1176
# nets such as ties and abutted pins have no wire, and a few stay without parasitics
UNANNOTATED_MAX = 0.01


# The power tool matches a variable of the dump to a pin, never to a net of a flat netlist, so
# each net is named by the pin that drives it. A port keeps its own name as well.
def driver_names(netlist, line):
    words = line.split()
    if len(words) != 6 or words[2] != "1":
        return [line]
    net = gate_netlist.name_of(words[4])
    source = netlist.driver.get(net)
    names = [line] if net in netlist.ports else []
    if source and source[0] != "port":
        names.append(f"$var wire 1 {words[3]} {source[0]}/{source[1]} $end\n")
    return names


# The testbench dumps both windows into one file, since a simulation has one dump file. Each
# window is written out on its own with its first values as the initial dump and its times
# moved to start at 0, so that the power tool averages over that window alone.
def split_activity(path, outputs, netlist):
    header = []
    handles = []
    lengths = []
    pins = 0
    start = 0
    time_line = None
    with open(path) as source:
        for line in source:
            if not handles and not line.startswith("#") and line.strip() not in ("$dumpvars", "$dumpon"):
                names = driver_names(netlist, line) if line.startswith("$var") else [line]
                pins += sum(1 for name in names if name.startswith("$var") and "/" in name.split()[4])
                header.extend(names)
                continue
            if line.startswith("#"):
                time_line = int(line[1:])
                continue
            word = line.strip()
            if word in ("$dumpvars", "$dumpon"):
                if len(handles) == len(outputs):
                    gate_netlist.fail(f"idle power: FAIL, {path} holds more than {len(outputs)} windows")
                handles.append(open(outputs[len(handles)], "w"))
                handles[-1].writelines(header)
                handles[-1].write("#0\n$dumpvars\n")
                start = time_line
                time_line = None
                continue
            if word == "$dumpoff":
                lengths.append(time_line - start)
                handles[-1].write(f"#{time_line - start}\n")
                time_line = None
                while word != "$end":
                    word = next(source).strip()
                continue
            if len(lengths) == len(handles):
                continue
            if time_line is not None:
                handles[-1].write(f"#{time_line - start}\n")
                time_line = None
            handles[-1].write(line)
    for handle in handles:
        handle.close()
    if len(lengths) != len(outputs):
        gate_netlist.fail(f"idle power: FAIL, {path} holds {len(lengths)} closed windows, not {len(outputs)}")
    return lengths, pins


# signal nets of a DEF that carry routed wires
def routed_nets(path):
    count = 0
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets and "+ ROUTED" in line:
                count += 1
    return count


# The layout tool writes flat names that hold its divider '/', which the power tool reads as a
# path into the hierarchy and then finds no instance. A copy naming '|' as the divider keeps each
# name whole; the power script reads a SPEF under the divider that the SPEF names.
def readable_spef(path, work):
    with open(path) as source:
        header = list(itertools.islice(source, 40))
    divider = next((line.split()[1] for line in header if line.startswith("*DIVIDER")), None)
    if divider is None:
        gate_netlist.fail(f"idle power: FAIL, {path} names no divider")
    if divider != "/":
        return path
    copy = os.path.join(work, "parasitics.spef")
    with open(path) as source, open(copy, "w") as target:
        for line in source:
            if line.startswith("*DIVIDER"):
                line = "*DIVIDER |\n"
            elif "|" in line:
                gate_netlist.fail(f"idle power: FAIL, {path} holds '|' in a name")
            target.write(line)
    return copy


def read_result(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            figures[words[0]] = [float(word) for word in words[1:]]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF of the same netlist")
    parser.add_argument("--spef", default="",
                        help="parasitics extracted from the routed layout; without it they are estimated from "
                        "placement, which a routed DEF refuses")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--testbench", default="tests/idle_power_tb.sv")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--power-script", default="flow/power.tcl")
    parser.add_argument("--power-command", required=True, help="command that runs the power script")
    parser.add_argument("--threads", type=int, default=4, help="threads of each of the two power runs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=1000, help="length of each window in clk cycles")
    parser.add_argument("--limit", type=float, default=15.0,
                        help="largest idle standard-cell power in percent of full load")
    parser.add_argument("--break", dest="damage", action="store_true",
                        help="clear GATE_EN over AHB before the idle window, so the root clock gate stays open")
    args = parser.parse_args()

    began = time.monotonic()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for path in [args.netlist, args.layout, args.power_script] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            gate_netlist.fail(f"idle power: FAIL, {path} not found")

    # parasitics, from the routed layout where it has wires
    routed = routed_nets(args.layout)
    if routed and not args.spef:
        gate_netlist.fail(f"idle power: FAIL, {args.layout} is routed ({routed:,} nets with wires), so its "
                          f"parasitics must come from its SPEF (--spef, POWER_SPEF), not from placement estimates")
    if args.spef and not routed:
        gate_netlist.fail(f"idle power: FAIL, {args.layout} has no routed nets for the SPEF {args.spef}")
    spef = readable_spef(args.spef, work) if args.spef else ""

    # simulation of the netlist, full load then idle
    netlist = gate_netlist.Netlist(args.netlist, gate_netlist.CellLibrary(args.models))
    copy = os.path.join(work, "netlist_rvt.v")
    gate_netlist.write_rvt_copy(netlist.text, copy)
    file_list = os.path.join(work, "files.f")
    gate_netlist.write_file_list(file_list, args.models + [copy, args.testbench],
                                 [os.path.dirname(os.path.abspath(args.testbench))])
    activity = os.path.join(work, "activity.vcd")
    if os.path.exists(activity):
        os.remove(activity)
    plusargs = [f"+cycles={args.cycles}", f"+vcd={activity}"] + (["+gate_open"] if args.damage else [])
    log = os.path.join(work, "simulation.log")
    code, lines = gate_netlist.simulate(args.simulator, file_list, "idle_power_tb", log, plusargs)
    verdict = [line for line in lines if line.startswith("idle power simulation")]
    if code != 0 or not verdict or "PASS" not in verdict[-1] or not os.path.isfile(activity):
        print(f"  simulation failed (exit {code}), log {log}")
        gate_netlist.show_failures(lines)
        gate_netlist.fail("idle power: FAIL, no activity of both windows")
    for line in lines:
        if line.startswith("window "):
            print("  " + line)

    # one activity file and one power run for each window
    vcds = [os.path.join(work, f"{window}.vcd") for window in WINDOWS]
    lengths, pins = split_activity(activity, vcds, netlist)
    pins += sum(width for _direction, width in netlist.ports.values())
    for window, length in zip(WINDOWS, lengths):
        if abs(length - args.cycles * PERIOD_PS) > PERIOD_PS:
            gate_netlist.fail(f"idle power: FAIL, {window} window is {length} ps, not {args.cycles} cycles")

    runs = []
    for window, vcd in zip(WINDOWS, vcds):
        environment = dict(os.environ, THREADS=str(args.threads), POWER_DEF=os.path.abspath(args.layout),
                           POWER_SPEF=os.path.abspath(spef) if spef else "", POWER_VCD=vcd,
                           POWER_SCOPE="idle_power_tb/dut",
                           POWER_RESULT=os.path.join(work, f"{window}_power.txt"))
        handle = open(os.path.join(work, f"{window}_power.log"), "w")
        words = shlex.split(args.power_command) + [os.path.abspath(args.power_script)]
        runs.append((window, handle, subprocess.Popen(words, env=environment, stdout=handle,
                                                      stderr=subprocess.STDOUT)))
    figures = {}
    for window, handle, process in runs:
        code = process.wait()
        handle.close()
        result = os.path.join(work, f"{window}_power.txt")
        if code != 0 or not os.path.isfile(result):
            print(f"  power analysis of the {window} window failed (exit {code}), log {handle.name}")
            gate_netlist.fail("idle power: FAIL, no power figure")

        # activity that the tool did not take would be guessed by propagation instead
        with open(handle.name) as log:
            text = log.read()
        annotated = re.findall(r"Annotated (\d+) pin activities", text)
        if not annotated or int(annotated[-1]) < pins:
            gate_netlist.fail(f"idle power: FAIL, {annotated[-1] if annotated else 'no'} of {pins} port and driver "
                              f"pins annotated in the {window} window, log {handle.name}")

        # parasitics as the power run took them
        read = re.search(r"^parasitics: read from", text, re.M) is not None
        if read != bool(spef):
            gate_netlist.fail(f"idle power: FAIL, the power run {'did not read' if spef else 'read'} a SPEF, "
                              f"log {handle.name}")

        # A name that the SPEF and the design spell differently leaves its net without wires.
        if spef:
            bare = [int(count) for count in re.findall(r"Found (\d+) (?:partially )?unannotated drivers", text)]
            if len(bare) != 2 or sum(bare) > UNANNOTATED_MAX * len(netlist.driver):
                gate_netlist.fail(f"idle power: FAIL, {sum(bare) if bare else 'an unknown number of'} of "
                                  f"{len(netlist.driver):,} drivers without parasitics from the SPEF, "
                                  f"log {handle.name}")
            unannotated = sum(bare)
        figures[window] = read_result(result)

    # figures in mW, macros left out
    load = figures["load"]["standard_cells"][0] * 1e3
    idle = figures["idle"]["standard_cells"][0] * 1e3
    if load <= 0:
        gate_netlist.fail("idle power: FAIL, no standard-cell power at full load")
    share = 100.0 * idle / load
    print(f"  {'group':<16}{'load mW':>10}{'idle mW':>10}")
    for group, label in (("sequential", "sequential"), ("combinational", "combinational"),
                         ("clock", "clock gates"), ("macro", "macros, apart")):
        print(f"  {label:<16}{figures['load'][group][3] * 1e3:>10.3f}{figures['idle'][group][3] * 1e3:>10.3f}")
    print(f"  {'standard cells':<16}{load:>10.3f}{idle:>10.3f}")
    if spef:
        parasitics = "routed"
        print(f"  parasitics: extracted from the routed layout, {args.spef}, {unannotated} of "
              f"{len(netlist.driver):,} drivers without them")
        print("  estimate: typical corner, macros left out")
    else:
        parasitics = "placement-estimated"
        print("  parasitics: estimated from placement")
        # the clock group holds the tree's buffers and gates; a placed netlist has only the gates
        if re.search(r"\bCTS_|clkbuf|cts_", open(args.netlist).read(1 << 26)):
            print("  estimate: typical corner, macros left out")
        else:
            print("  estimate: no clock tree yet, so clock-network power is missing; macros left out")
    passed = share <= args.limit
    print(f"idle power: standard cells {idle:.3f} mW idle against {load:.3f} mW at full load, "
          f"{share:.1f}% (limit {args.limit:g}%), {parasitics} parasitics, {'PASS' if passed else 'FAIL'}"
          f" ({time.monotonic() - began:.0f} s)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
