#!/usr/bin/env python3
import argparse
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
    parser.add_argument("--def", dest="placed_def", required=True, help="placed DEF of the same netlist")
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
    for path in (args.netlist, args.placed_def, args.power_script):
        if not os.path.isfile(path):
            gate_netlist.fail(f"idle power: FAIL, {path} not found")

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
        environment = dict(os.environ, THREADS=str(args.threads), POWER_DEF=os.path.abspath(args.placed_def),
                           POWER_VCD=vcd,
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
            annotated = re.findall(r"Annotated (\d+) pin activities", log.read())
        if not annotated or int(annotated[-1]) < pins:
            gate_netlist.fail(f"idle power: FAIL, {annotated[-1] if annotated else 'no'} of {pins} port and driver "
                              f"pins annotated in the {window} window, log {handle.name}")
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
    # the clock group holds the tree's buffers and gates; a placed netlist has only the gates
    if re.search(r"\bCTS_|clkbuf|cts_", open(args.netlist).read(1 << 26)):
        print("  estimate: parasitics from placement, macros left out")
    else:
        print("  estimate: no clock tree yet, so clock-network power is missing; macros left out")
    passed = share <= args.limit
    print(f"idle power: standard cells {idle:.3f} mW idle against {load:.3f} mW at full load, "
          f"{share:.1f}% (limit {args.limit:g}%), {'PASS' if passed else 'FAIL'}"
          f" ({time.monotonic() - began:.0f} s)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
