#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

RESETS = ("rst_n", "aon_rst_n")


# reset port behind a net, through buffers and inverters, and whether it arrives inverted
def reset_source(netlist, net):
    inverted = False
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None:
            return None, False
        name, _pin = source
        if name == "port":
            port = net.split("[")[0].strip()
            return (port, inverted) if port in RESETS else (None, False)
        cell = netlist.instances[name].cell
        if re.match(r"(BUF|HB)", cell):
            net = netlist.net(name, "A")
        elif cell.startswith("INV"):
            inverted = not inverted
            net = netlist.net(name, "A")
        else:
            return None, False
    return None, False


# The logic ahead of one register is cloned with its reset inputs tied inactive, so that
# registers that share that logic keep their reset.
def remove_reset(netlist, flop):
    matches = [name for name in netlist.instances
               if (name == flop or name.startswith(flop + "$"))
               and netlist.library.is_sequential(netlist.instances[name].cell)]
    if len(matches) != 1:
        gate_netlist.fail(f"reset: FAIL, {len(matches)} registers match {flop}")
    target = matches[0]
    clones = []
    tied = []
    built = {}

    def rebuild(net, depth):
        if net is None or depth > 8:
            return net
        source = netlist.driver.get(net)
        if source is None or source[0] == "port" or net in built:
            return built.get(net, net)
        name, output = source
        instance = netlist.instances[name]
        if netlist.library.is_sequential(instance.cell) or len(instance.pins) > 8:
            return net
        inputs = {}
        changed = False
        for pin, nets in instance.pins.items():
            if pin == output or len(nets) != 1:
                continue
            port, inverted = reset_source(netlist, nets[0])
            if port:
                inputs[pin] = "1'b0" if inverted else "1'b1"
                tied.append(f"{name} {pin}")
            else:
                inputs[pin] = rebuild(nets[0], depth + 1)
            changed = changed or inputs[pin] != nets[0]
        if not changed:
            built[net] = net
            return net
        new_net = f"unreset_net_{len(clones)}"
        pins = ", ".join(f".{pin}({value})" for pin, value in inputs.items())
        clones.append(f"  wire {new_net};\n"
                      f"  {instance.cell} unreset_cell_{len(clones)} ({pins}, .{output}({new_net}));\n")
        built[net] = new_net
        return new_net

    data = rebuild(netlist.net(target, "D"), 0)
    if not tied:
        gate_netlist.fail(f"reset: FAIL, no reset input found ahead of {target}")
    text = gate_netlist.reconnect(netlist, [(target, "D", data)])
    first = min(item.start for item in netlist.instances.values())
    text = text[:first] + "".join(clones).lstrip() + " " + text[first:]
    return text, f"reset of {target} removed, {len(clones)} cells cloned with {', '.join(tied)} tied inactive"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--testbench", default="tests/reset_tb.sv")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--break", dest="damage", nargs="?", const="u_aon/u_ctrl.pwr_ack", metavar="REGISTER",
                        help="damage a copy of the netlist: remove the reset of REGISTER")
    parser.add_argument("--order", choices=("aon-first", "rst-first"), default="aon-first",
                        help="which reset is released first")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    library = gate_netlist.CellLibrary(args.models)
    text = None
    if args.damage:
        netlist = gate_netlist.Netlist(args.netlist, library)
        text, message = remove_reset(netlist, args.damage)
        print(f"damaged copy: {message}")
    elif not os.path.isfile(args.netlist):
        gate_netlist.fail(f"reset: FAIL, netlist {args.netlist} not found")
    else:
        with open(args.netlist) as handle:
            text = handle.read()

    copy = os.path.join(args.work, "netlist_rvt.v")
    gate_netlist.write_rvt_copy(text, copy)
    file_list = os.path.join(args.work, "files.f")
    gate_netlist.write_file_list(file_list, args.models + [copy, args.testbench],
                                 [os.path.dirname(os.path.abspath(args.testbench))])
    log = os.path.join(args.work, "simulation.log")
    plusargs = ["+rst_first"] if args.order == "rst-first" else []
    code, lines = gate_netlist.simulate(args.simulator, file_list, "reset_tb", log, plusargs)

    figures = [line for line in lines if line.startswith("reset result")]
    failed = code != 0 or not figures or "PASS" not in figures[-1]
    if failed:
        print(f"  simulation failed (exit {code}), log {log}")
        gate_netlist.show_failures(lines)
    summary = figures[-1].split(":", 1)[1].strip() if figures else "no result, FAIL"
    print(f"reset ({args.order}): {summary}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
