#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

CLAMP = re.compile(r"(u_clamp_\w+\.g_bit\[\d+\]\.u_and|^scan_out_clamp_\d+)$")
ISOLATION_ENABLE = "u_aon/u_seq.u_iso_gate.g_bit[0].u_and"


# instances on VDD_SW by the supply of their power pin, and those on neither supply
def switched_by_supply(netlist, supplies):
    switched = set()
    unknown = []
    for name in netlist.instances:
        supply = supplies.get(name)
        if supply == "VDD_SW":
            switched.add(name)
        elif supply != "VDD_AON":
            unknown.append((name, supply or "absent from the database"))
    return switched, sorted(unknown)


# cells that carry logic, whose supply and name tell different domains
def name_rule_disagreements(netlist, switched):
    cells = []
    for name, instance in netlist.instances.items():
        drives = any(nets and nets[0] and netlist.library.is_output(instance.cell, pin)
                     for pin, nets in instance.pins.items())
        if drives and gate_netlist.switched(name) != (name in switched):
            cells.append(name)
    return sorted(cells)


# nets that a switched cell drives and an always-on cell or an output port reads
def boundary(netlist, switched):
    nets = []
    unclamped = []
    for net, (name, _pin) in netlist.driver.items():
        if name not in switched:
            continue
        readers = [load for load, _ in netlist.loads.get(net, []) if load not in switched]
        if readers:
            nets.append(net)
            unclamped.extend((net, load) for load in readers if load == "port" or not CLAMP.search(load))
    return sorted(nets), unclamped


def always_on_state(netlist, switched):
    outputs = []
    for name, instance in netlist.instances.items():
        if name in switched or not netlist.library.is_sequential(instance.cell):
            continue
        for pin, nets in instance.pins.items():
            if netlist.library.is_output(instance.cell, pin) and nets and nets[0]:
                outputs.append((name, nets[0]))
    return sorted(outputs)


# Switched registers, clock gates and memories lose their state with the supply. A change on a
# cell model's timing notifier sets its state unknown; a memory model's array is cleared to X.
def switched_state(netlist, switched):
    cells = []
    memories = []
    for name in sorted(switched):
        cell = netlist.instances[name].cell
        if netlist.library.is_sequential(cell):
            cells.append(name)
        elif cell in netlist.library.memories:
            memories.append((name, netlist.library.memories[cell]))
    return cells, memories


# Output port bits behind a clamp, through always-on buffers and inverters, with the value that
# each takes when its clamp is closed. The clamps are AND gates, which close to 0.
def clamped_outputs(netlist, switched):
    outputs = []
    for name, (direction, width) in sorted(netlist.ports.items()):
        if direction != "output":
            continue
        for bit in netlist.bits(name, width):
            net = bit
            inverted = False
            while True:
                source, _pin = netlist.driver.get(net, ("port", None))
                if source == "port" or source in switched:
                    break
                if CLAMP.search(source):
                    outputs.append((bit, int(inverted)))
                    break
                cell = netlist.instances[source].cell
                if not cell.startswith(("BUF", "HB", "INV")) or "A" not in netlist.instances[source].pins:
                    break
                inverted ^= cell.startswith("INV")
                net = netlist.net(source, "A")
    return outputs


def first_enable_buffer(netlist, switched):
    net = netlist.net(ISOLATION_ENABLE, "Y") if ISOLATION_ENABLE in netlist.instances else None
    for load, _pin in sorted(netlist.loads.get(net, [])):
        if load == "port" or load in switched:
            continue
        if netlist.instances[load].cell.startswith(("BUF", "INV", "HB")):
            return load
    return None


def write_probes(path, forced, state, lost_cells, lost_memories, samples, keep_state, clamped):
    references = [gate_netlist.reference(net) for net in forced]
    with open(path, "w") as handle:
        handle.write(f"localparam int CLAMPED_BITS = {len(clamped)};\n")
        handle.write("wire [CLAMPED_BITS-1:0] clamped_outputs = {\n  ")
        handle.write(",\n  ".join(bit.strip() for bit, _ in clamped))
        handle.write("\n};\n")
        values = "".join(str(value) for _, value in clamped)
        handle.write(f"localparam bit [CLAMPED_BITS-1:0] CLAMP_VALUES = {len(clamped)}'b{values};\n\n")
        handle.write(f"localparam int FORCED_NETS = {len(forced)};\n")
        handle.write(f"localparam int AON_FLOPS = {len(state)};\n\n")
        handle.write("task automatic force_switched_outputs();\n")
        handle.writelines(f"  force {reference} = 1'bx;\n" for reference in references)
        handle.write("endtask\n\n")
        handle.write("task automatic release_switched_outputs();\n")
        handle.writelines(f"  release {reference};\n" for reference in references)
        handle.write("endtask\n\n")
        handle.write(f"localparam int LOST_SAMPLES = {len(samples)};\n")
        handle.write("wire [LOST_SAMPLES-1:0] lost_sample = {\n  ")
        handle.write(",\n  ".join(gate_netlist.reference(net) for net in samples))
        handle.write("\n};\n\n")
        handle.write("task automatic lose_switched_state();\n")
        for name in [] if keep_state else lost_cells:
            notifier = gate_netlist.instance_reference(name, "notifier")
            handle.write(f"  {notifier} = {notifier} === 1'b0;\n")
        for name, (array, first, last) in [] if keep_state else lost_memories:
            element = gate_netlist.instance_reference(name, f"{array}[word]")
            handle.write(f"  for (int word = {min(first, last)}; word <= {max(first, last)}; word++) "
                         f"{element} = 'x;\n")
        handle.write("endtask\n\n")
        handle.write("wire [AON_FLOPS-1:0] aon_state = {\n  ")
        handle.write(",\n  ".join(gate_netlist.reference(net) for _, net in reversed(state)))
        handle.write("\n};\n")
        handle.write("localparam string AON_NAMES [AON_FLOPS] = '{\n  ")
        handle.write(",\n  ".join('"' + name.replace("\\", "") + '"' for name, _ in state))
        handle.write("\n};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--supplies", required=True, help="supply net of each instance, from the layout database")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--testbench", default="tests/isolation_tb.sv")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--collapse", action="store_true",
                        help="run traffic and let VDD_SW collapse the warning time after pwr_good falls, instead "
                        "of keeping it up until pwr_ack answers")
    parser.add_argument("--warning-ns", type=float, default=5.0,
                        help="time from the fall of pwr_good to the collapse of VDD_SW, with --collapse")
    parser.add_argument("--break", dest="damage", nargs="?", const="u_aon/u_clamp_req_credit.g_bit[0].u_and",
                        metavar="CLAMP", help="damage a copy of the netlist: bypass the clamp CLAMP")
    parser.add_argument("--break-supply", dest="damage_supply", nargs="?", const="",
                        metavar="CELL", help="damage a copy of the supply list: put CELL on VDD_SW, by default "
                        "the first buffer on the isolation enable")
    parser.add_argument("--break-fault", dest="damage_fault", action="store_true",
                        help="damage a copy of the netlist: the bridge never sees pwr_good fall")
    parser.add_argument("--break-state", dest="damage_state", action="store_true",
                        help="damage the simulation: keep the switched state while VDD_SW is off")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    library = gate_netlist.CellLibrary(args.models)
    netlist = gate_netlist.Netlist(args.netlist, library)
    supplies = gate_netlist.read_supplies(args.supplies)

    # damaged copies
    if args.damage:
        if args.damage not in netlist.instances:
            gate_netlist.fail(f"isolation: FAIL, no clamp {args.damage} in the netlist")
        text = gate_netlist.reconnect(netlist, [(args.damage, "B", "1'b1")])
        damaged = os.path.join(args.work, "damaged.v")
        with open(damaged, "w") as handle:
            handle.write(text)
        print(f"damaged copy: clamp {args.damage} bypassed, its pin B tied high")
        netlist = gate_netlist.Netlist(damaged, library)
    if args.damage_fault:
        readers = [(name, pin) for name, pin in netlist.loads.get("pwr_good", []) if name != "port"]
        if not readers:
            gate_netlist.fail("isolation: FAIL, nothing reads pwr_good")
        text = gate_netlist.reconnect(netlist, [(name, pin, "1'b1") for name, pin in readers])
        damaged = os.path.join(args.work, "damaged.v")
        with open(damaged, "w") as handle:
            handle.write(text)
        print(f"damaged copy: {', '.join(name for name, _ in readers)} read pwr_good as 1")
        netlist = gate_netlist.Netlist(damaged, library)
    if args.damage_supply is not None:
        switched, _ = switched_by_supply(netlist, supplies)
        cell = args.damage_supply or first_enable_buffer(netlist, switched)
        if not cell or supplies.get(cell) != "VDD_AON":
            gate_netlist.fail(f"isolation: FAIL, no always-on cell {cell or 'on the isolation enable'} to move")
        supplies[cell] = "VDD_SW"
        with open(os.path.join(args.work, "supplies_damaged.txt"), "w") as handle:
            handle.writelines(f"{name} {supply}\n" for name, supply in supplies.items())
        print(f"damaged supply list: {cell} ({netlist.instances[cell].cell}) moved to VDD_SW")

    # domains by supply, with the name rule as a cross-check
    switched, unknown = switched_by_supply(netlist, supplies)
    for name, supply in unknown[:10]:
        print(f"  {name} has no known supply ({supply})")
    if unknown:
        gate_netlist.fail(f"isolation: FAIL, {len(unknown)} netlist cells on neither VDD_SW nor VDD_AON")
    disagreements = name_rule_disagreements(netlist, switched)
    for name in disagreements[:10]:
        print(f"  {name} ({netlist.instances[name].cell}) is on {supplies[name]}, the name rule says "
              f"{'VDD_SW' if gate_netlist.switched(name) else 'VDD_AON'}")
    if len(disagreements) > 10:
        print(f"  ... {len(disagreements) - 10} more")

    forced, unclamped = boundary(netlist, switched)
    state = always_on_state(netlist, switched)
    if not forced or not state:
        gate_netlist.fail("isolation: FAIL, no switched outputs or no always-on registers found")
    for net, load in unclamped[:10]:
        print(f"  switched net {net.strip()} reaches {load} without a clamp")
    lost_cells, lost_memories = switched_state(netlist, switched)
    boundary_nets = set(forced)
    samples = [netlist.instances[name].pins["QN"][0] for name in lost_cells
               if netlist.instances[name].pins.get("QN", [None])[0] not in (None, "")
               and netlist.instances[name].pins["QN"][0] not in boundary_nets][:64]
    if not samples:
        gate_netlist.fail("isolation: FAIL, no switched register output to sample")
    clamped = clamped_outputs(netlist, switched)
    if not clamped:
        gate_netlist.fail("isolation: FAIL, no block output behind a clamp")
    if args.damage_state:
        print("damaged simulation: the switched state is kept while VDD_SW is off")
    write_probes(os.path.join(args.work, "isolation_probes.svh"), forced, state, lost_cells, lost_memories,
                 samples, args.damage_state, clamped)

    copy = os.path.join(args.work, "netlist_rvt.v")
    gate_netlist.write_rvt_copy(netlist.text, copy)
    file_list = os.path.join(args.work, "files.f")
    gate_netlist.write_file_list(file_list, args.models + [copy, args.testbench],
                                 [args.work, os.path.dirname(os.path.abspath(args.testbench))])
    log = os.path.join(args.work, "simulation.log")
    plusargs = ["+collapse", f"+warning_ps={round(args.warning_ns * 1000)}"] if args.collapse else []
    code, lines = gate_netlist.simulate(args.simulator, file_list, "isolation_tb", log, plusargs)

    for line in lines:
        if line.startswith(("traffic ", "supply fault", "STATUS ", "measured ")):
            print("  " + line)
    figures = [line for line in lines if line.startswith("isolation result")]
    failed = code != 0 or not figures or "PASS" not in figures[-1]
    if failed:
        print(f"  simulation failed (exit {code}), log {log}")
        gate_netlist.show_failures(lines)
    summary = figures[-1].split(":", 1)[1].strip() if figures else "no result, FAIL"
    print(f"isolation: {len(switched):,} cells on VDD_SW, {len(netlist.instances) - len(switched):,} on VDD_AON, "
          f"{len(disagreements)} of them named for the other supply")
    print(f"isolation: state of {len(lost_cells):,} switched registers and clock gates and "
          f"{len(lost_memories)} memories lost while VDD_SW is off")
    if args.collapse:
        supply = f"collapsed {args.warning_ns:g} ns after pwr_good fell, with traffic in flight"
    else:
        supply = "kept up until pwr_ack rose, with no traffic"
    print(f"isolation: {len(clamped)} block output bits behind clamps, VDD_SW {supply}")
    print(f"isolation: {len(forced):,} switched outputs forced unknown, {len(unclamped)} reach always-on "
          f"logic unclamped, {summary}")
    sys.exit(1 if failed or unclamped else 0)


if __name__ == "__main__":
    main()
