#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

CHAINS = 10


def read_chain_report(path):
    if not os.path.isfile(path):
        gate_netlist.fail(f"scan shift: FAIL, chain report {path} not found")
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) length (\d+):(.*)", line)
            if match:
                names = [name.replace("\\", "") for name in match.group(3).split()]
                chains[int(match.group(1))] = names
                if len(names) != int(match.group(2)):
                    gate_netlist.fail(f"{path}: chain {match.group(1)} lists {len(names)} flops, "
                                      f"not {match.group(2)}")
    return chains


# flops from scan_in to scan_out, found backwards, and whether the chain inverts
def trace_chain(netlist, index):
    net = f"scan_out[{index}]"
    flops = []
    inverted = False
    for _ in range(100000):
        source = netlist.driver.get(net)
        if source is None:
            return flops, inverted, f"net {net.strip()} has no driver"
        name, pin = source
        if name == "port":
            if net == f"scan_in[{index}]":
                flops.reverse()
                return flops, inverted, None
            return flops, inverted, f"reaches input port {net}"
        cell = netlist.instances[name].cell
        if re.match(r"(BUF|HB)", cell):
            net = netlist.net(name, "A")
        elif cell.startswith("INV"):
            inverted = not inverted
            net = netlist.net(name, "A")
        elif cell.startswith("AND2") and not flops and not gate_netlist.switched(name):
            net = netlist.net(name, "A")
        elif re.match(r"SDF[HL]", cell) and pin == "QN":
            flops.append(name)
            inverted = not inverted
            net = netlist.net(name, "SI")
        else:
            return flops, inverted, f"reaches {cell} {name} pin {pin}"
        if net is None:
            return flops, inverted, f"{name} has an unconnected input"
    return flops, inverted, "no end after 100000 steps"


# the SI of a flop in the middle of the chain moves to the SI of the flop before it
def break_chain(netlist, report, index):
    chain = report[index]
    victim = chain[len(chain) // 2]
    skipped = chain[len(chain) // 2 - 1]
    new_net = netlist.net(skipped, "SI")
    text = gate_netlist.reconnect(netlist, [(victim, "SI", new_net)])
    return text, f"SI of {victim} moved to {new_net.strip()}, so {skipped} is left out of chain {index}"


# the isolation enable no longer held low by scan_mode
def break_isolation(netlist):
    gate = next(name for name in netlist.instances if name.endswith("u_seq.u_iso_gate.g_bit[0].u_and"))
    return gate_netlist.reconnect(netlist, [(gate, "B", "1'b1")]), f"pin B of {gate} tied high"


# pass inputs of the isolation clamps, and the isolation enable
def clamp_enables(netlist):
    passes = set()
    for name, instance in netlist.instances.items():
        if gate_netlist.switched(name) or not instance.cell.startswith("AND2"):
            continue
        if re.search(r"u_clamp_\w+\.g_bit\[\d+\]\.u_and$", name) or name.startswith("scan_out_clamp_"):
            passes.add(netlist.net(name, "B"))
    enable = None
    for name in netlist.instances:
        if name.endswith("u_seq.u_iso_gate.g_bit[0].u_and"):
            enable = netlist.net(name, "Y")
    return sorted(net for net in passes if net), enable


# polarity 2 is a chain whose trace broke, whose polarity the testbench takes from its first bit
def write_probes(path, lengths, polarity, passes, enable):
    with open(path, "w") as handle:
        handle.write(f"localparam int LENGTH [{CHAINS}] = '{{{', '.join(str(n) for n in lengths)}}};\n")
        handle.write(f"localparam int POLARITY [{CHAINS}] = '{{{', '.join(str(p) for p in polarity)}}};\n")
        handle.write(f"localparam int PASS_NETS = {len(passes)};\n")
        handle.write(f"wire [PASS_NETS-1:0] clamp_pass = {{\n  ")
        handle.write(",\n  ".join(gate_netlist.reference(net) for net in passes))
        handle.write("\n};\n")
        handle.write(f"wire iso_enable = {gate_netlist.reference(enable)};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--testbench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--break", dest="damage", metavar="CHAIN|isolation",
                        help="damage a copy of the netlist: one flop of CHAIN left out, or the isolation "
                             "enable no longer held low in scan mode")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    library = gate_netlist.CellLibrary(args.models)
    netlist = gate_netlist.Netlist(args.netlist, library)
    report = read_chain_report(args.chains)
    missing = [index for index in range(CHAINS) if index not in report]
    if missing:
        gate_netlist.fail(f"scan shift: FAIL, chains {missing} missing from {args.chains}")
    failures = []

    # damaged copy
    if args.damage is not None:
        if args.damage == "isolation":
            text, message = break_isolation(netlist)
        else:
            text, message = break_chain(netlist, report, int(args.damage))
        damaged = os.path.join(args.work, "damaged.v")
        with open(damaged, "w") as handle:
            handle.write(text)
        print(f"damaged copy: {message}")
        netlist = gate_netlist.Netlist(damaged, library)

    # chains in the netlist against the stitch report
    polarity = []
    on_chains = set()
    for index in range(CHAINS):
        flops, inverted, problem = trace_chain(netlist, index)
        on_chains.update(flops)
        expected = report[index]
        if problem:
            failures.append(f"chain {index}: trace from scan_out stops after {len(flops)} flops, {problem}")
            polarity.append(2)
            continue
        polarity.append(1 if inverted else 0)
        if flops != expected:
            first = next((k for k, pair in enumerate(zip(flops, expected)) if pair[0] != pair[1]),
                         min(len(flops), len(expected)))
            failures.append(f"chain {index}: netlist has {len(flops)} flops against {len(expected)} in the "
                            f"report, first difference at position {first}")
    scan_flops = {name for name, item in netlist.instances.items() if re.match(r"SDF[HL]", item.cell)}
    off_chain = scan_flops - on_chains
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, such as {sorted(off_chain)[0]}")

    # simulation
    passes, enable = clamp_enables(netlist)
    if not passes or enable is None:
        gate_netlist.fail("scan shift: FAIL, isolation clamps or their enable not found in the netlist")
    lengths = [len(report[index]) for index in range(CHAINS)]
    write_probes(os.path.join(args.work, "scan_probes.svh"), lengths, polarity, passes, enable)
    copy = os.path.join(args.work, "netlist_rvt.v")
    gate_netlist.write_rvt_copy(netlist.text, copy)
    file_list = os.path.join(args.work, "files.f")
    gate_netlist.write_file_list(file_list, args.models + [copy, args.testbench],
                                 [args.work, os.path.dirname(os.path.abspath(args.testbench))])
    code, lines = gate_netlist.simulate(args.simulator, file_list, "scan_shift_tb",
                                        os.path.join(args.work, "simulation.log"))
    verdict = [line for line in lines if line.startswith("scan shift result")]
    if code != 0 or not verdict or "PASS" not in verdict[-1]:
        failures.append(f"simulation failed (exit {code}), log {os.path.join(args.work, 'simulation.log')}")
        gate_netlist.show_failures(lines)

    inverting = sum(1 for p in polarity if p == 1)
    for failure in failures:
        print("  " + failure)
    status = "FAIL" if failures else "PASS"
    print(f"scan shift: {CHAINS} chains, {sum(lengths):,} flops, {inverting} inverting, "
          f"{len(passes)} clamp enables checked, {status}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
