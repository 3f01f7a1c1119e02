#!/usr/bin/env python3
import argparse
import math
import re
import sys

CHECKS = ("setup", "hold")
EDGES = ("rise", "fall")
KINDS = [(direction, check) for direction in ("input", "output") for check in CHECKS]


def fail(message):
    print(message)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"model check: FAIL, {error}")


def slack(text):
    value = float(text)
    return None if math.isinf(value) or abs(value) >= 1e29 else value


# port declarations of the netlist's top module, in order
def port_declarations(path, top):
    text = read_text(path)
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"model check: FAIL, no module {top} in {path}")
    body = text[text.index(");", start.end()) + 2:]
    declarations = []
    for line in body.splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.match(r"(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+)\s*;$", line)
        if not match:
            break
        declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not declarations:
        fail(f"model check: FAIL, no ports declared in {top} of {path}")
    return declarations


def write_wrapper(args):
    declarations = port_declarations(args.netlist, args.top)
    names = [name for _, _, name in declarations]
    lines = [f"module {args.top}_model ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {args.top} u_block ({connections});")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"model check: wrapper {args.top}_model with {len(names)} ports written to {args.out}")


# port slacks by check and edge, and from the flat design the budgets' reference arrivals
def read_table(path):
    ports = {}
    references = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("\t")
        if words[0] == "port" and len(words) == 8:
            values = [slack(word) for word in words[3:7]]
            ports[words[1]] = {
                "direction": words[2],
                ("setup", "rise"): values[0],
                ("setup", "fall"): values[1],
                ("hold", "rise"): values[2],
                ("hold", "fall"): values[3],
                "clock": words[7],
            }
        elif words[0] == "reference" and len(words) == 5:
            references[words[1]] = {"pin": words[2], "late": float(words[3]), "early": float(words[4])}
        else:
            fail(f"model check: FAIL, {path}:{number}: unparsed line")
    if not ports:
        fail(f"model check: FAIL, no ports in {path}")
    return ports, references


def worst(port, check):
    values = [port[(check, edge)] for edge in EDGES if port[(check, edge)] is not None]
    return min(values) if values else None


# The wrapper's budgets count from the model's clock pin, where the clock arrives at 0, and the
# flat design's from its reference register. The timer takes that register's late arrival for
# setup and its early one for hold, at inputs and outputs alike.
def offset(direction, check, reference):
    if direction == "input":
        return -reference["late"] if check == "setup" else reference["early"]
    return reference["late"] if check == "setup" else -reference["early"]


# model minus flat slack of each port, check and edge; a positive difference is a model that
# promises more than the layout holds
def differences(flat, model, references):
    faults = []
    for name in sorted(set(flat) ^ set(model)):
        faults.append(f"port {name} is in only one of the two designs")
    found = []
    for name in sorted(set(flat) & set(model)):
        direction = flat[name]["direction"]
        clock = model[name]["clock"]
        for check in CHECKS:
            flat_worst = worst(flat[name], check)
            model_worst = worst(model[name], check)
            if flat_worst is None and model_worst is None:
                continue
            if flat_worst is None or model_worst is None:
                side = "flat design" if model_worst is None else "model"
                faults.append(f"{direction} {check} of {name} is timed only in the {side}")
                continue
            if clock not in references:
                faults.append(f"{direction} {check} of {name}: no reference register for clock '{clock}'")
                continue
            shift = offset(direction, check, references[clock])
            edges = {}
            for edge in EDGES:
                flat_slack = flat[name][(check, edge)]
                model_slack = model[name][(check, edge)]
                if flat_slack is not None and model_slack is not None:
                    edges[edge] = model_slack + shift - flat_slack
            found.append({
                "port": name, "direction": direction, "check": check, "clock": clock,
                "model": model_worst + shift, "flat": flat_worst,
                "difference": model_worst + shift - flat_worst, "edges": edges,
            })
    return found, faults


# the clock tree delays that the model states at each clock pin, at the first slew of its table
def stated_latencies(text):
    stated = {}
    for name, body in pin_blocks(text):
        for kind in ("min", "max"):
            found = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(\w+\)\s*\{{\s*"
                              r"values\(\"([-0-9.]+)", body)
            if found:
                stated.setdefault(name, {})[kind] = float(found.group(1))
    return stated


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("model check: FAIL, unbalanced braces in the model")


def pin_blocks(text):
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        yield match.group(1), text[match.start():block_end(text, match.start())]


def compare(args):
    flat, references = read_table(args.flat)
    model, _ = read_table(args.model)
    label = f"model check {args.corner}"
    if not references:
        fail(f"{label}: FAIL, {args.flat} names no reference register")
    found, faults = differences(flat, model, references)

    print(f"{label}: {args.flat} against {args.model}, threshold {args.threshold:.1f} ps")
    for clock, reference in sorted(references.items()):
        print(f"  reference of {clock}: {reference['pin']}, late {reference['late']:.1f} ps, "
              f"early {reference['early']:.1f} ps")
    for clock, values in sorted(stated_latencies(read_text(args.liberty)).items()):
        if "min" in values and "max" in values:
            print(f"  model's clock tree path at {clock}: {values['min']:.1f} to {values['max']:.1f} ps")

    print(f"  {'kind':<14} {'ports':>5} {'largest ps':>10} {'model ps':>9} {'flat ps':>9}  ports with it")
    for kind in KINDS:
        rows = [row for row in found if (row["direction"], row["check"]) == kind]
        title = " ".join(kind)
        if not rows:
            print(f"  {title:<14} {0:>5}")
            continue
        largest = max(rows, key=lambda row: abs(row["difference"]))
        same = [row["port"] for row in rows if abs(row["difference"] - largest["difference"]) <= 0.05]
        names = " ".join(same[:args.names])
        if len(same) > args.names:
            names += f" and {len(same) - args.names} more"
        print(f"  {title:<14} {len(rows):>5} {largest['difference']:>+10.1f} {largest['model']:>9.1f} "
              f"{largest['flat']:>9.1f}  {names}")
        over = [row for row in rows if abs(row["difference"]) > args.threshold]
        if over:
            faults.append(f"{title}: {len(over)} ports differ by over {args.threshold:.1f} ps, "
                          f"{largest['port']} by {largest['difference']:+.1f} ps")

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("kind\tport\tdifference\tmodel\tflat\n")
            for row in sorted(found, key=lambda row: -abs(row["difference"])):
                handle.write(f"{row['direction']} {row['check']}\t{row['port']}\t{row['difference']:.2f}\t"
                             f"{row['model']:.2f}\t{row['flat']:.2f}\n")

    shown = args.names * 4
    for line in faults[:shown]:
        print(f"  {line}")
    if len(faults) > shown:
        print(f"  and {len(faults) - shown} more")
    if faults:
        fail(f"{label}: FAIL, {len(faults)} faults")
    print(f"{label}: PASS")


# Tables of one timing group of a pin: a check against the port's clock, or the late or early
# clock-to-output arc, whose early times stand in the group with an sdf_cond.
def group_tables(direction, check, edge):
    if direction == "input":
        return f"{check}_rising", None, f"{edge}_constraint"
    return "rising_edge", check == "hold", f"cell_{edge}"


def shift_values(block, amount):
    def shift(match):
        return f"{float(match.group(0)) + amount:.2f}".rstrip("0").rstrip(".")
    start = block.index("values(")
    end = block.index(");", start)
    return block[:start] + re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", shift, block[start:end]) + block[end:]


def raise_pin(body, clock, direction, check, edge, amount):
    timing_type, early, table = group_tables(direction, check, edge)
    position = 0
    changed = 0
    while True:
        match = re.compile(r"\btiming\(\)\s*\{").search(body, position)
        if not match:
            break
        end = block_end(body, match.start())
        group = body[match.start():end]
        if (f'related_pin : "{clock}";' in group and f"timing_type : {timing_type};" in group
                and (early is None or ("sdf_cond" in group) == early)):
            table_match = re.search(rf"\b{table}\(\w+\)\s*\{{", group)
            if table_match:
                table_end = block_end(group, table_match.start())
                # a setup or clock-to-output figure grows, an early output figure shrinks
                sign = -1 if early else 1
                group = (group[:table_match.start()]
                         + shift_values(group[table_match.start():table_end], sign * amount)
                         + group[table_end:])
                changed += 1
        body = body[:match.start()] + group + body[end:]
        position = match.start() + len(group)
    return body, changed


# Raises the model's figures wherever it promises more than the flat design holds, by edge.
def trim(args):
    flat, references = read_table(args.flat)
    model, _ = read_table(args.model)
    found, faults = differences(flat, model, references)
    if faults:
        for line in faults:
            print(f"  {line}")
        fail(f"model trim {args.corner}: FAIL, the two designs do not match port for port")

    text = read_text(args.liberty)
    edits = {}
    for row in found:
        for edge, difference in row["edges"].items():
            if difference > args.tolerance:
                edits.setdefault(row["port"], []).append((row, edge, difference))

    blocks = {name: None for name in edits}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        if match.group(1) in blocks:
            blocks[match.group(1)] = (match.start(), block_end(text, match.start()))
    for name, span in sorted(blocks.items(), key=lambda item: -(item[1] or (0, 0))[0]):
        if span is None:
            fail(f"model trim {args.corner}: FAIL, no pin {name} in {args.liberty}")
        body = text[span[0]:span[1]]
        for row, edge, difference in edits[name]:
            body, changed = raise_pin(body, row["clock"], row["direction"], row["check"], edge, difference)
            if changed != 1:
                fail(f"model trim {args.corner}: FAIL, {changed} tables for the {edge} {row['check']} of {name}")
            print(f"model trim {args.corner}: {row['direction']} {row['check']} of {name}, {edge}, "
                  f"{difference:+.2f} ps")
        text = text[:span[0]] + body + text[span[1]:]

    with open(args.out, "w") as handle:
        handle.write(text)
    count = sum(len(items) for items in edits.values())
    print(f"model trim {args.corner}: {count} tables raised on {len(edits)} ports, written to {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="write a top that holds the model as its only instance")
    wrapper.add_argument("--netlist", required=True, help="the block's netlist, whose top module gives the ports")
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)

    for name, text in (("compare", "compare the port slacks of the flat design and the model"),
                       ("trim", "raise the model's figures where it is more optimistic than the flat design")):
        command = commands.add_parser(name, help=text)
        command.add_argument("--flat", required=True, help="port slacks of the flat design")
        command.add_argument("--model", required=True, help="port slacks of the wrapper")
        command.add_argument("--liberty", required=True, help="the model")
        command.add_argument("--corner", required=True)
    compare_command = commands.choices["compare"]
    compare_command.add_argument("--threshold", type=float, required=True, help="largest difference of a slack, ps")
    compare_command.add_argument("--table", help="every difference, largest first")
    compare_command.add_argument("--names", type=int, default=6, help="ports named a line")
    trim_command = commands.choices["trim"]
    trim_command.add_argument("--tolerance", type=float, required=True, help="optimism left as it is, ps")
    trim_command.add_argument("--out", required=True, help="the raised model")

    args = parser.parse_args()
    {"wrapper": write_wrapper, "compare": compare, "trim": trim}[args.command](args)


if __name__ == "__main__":
    main()
