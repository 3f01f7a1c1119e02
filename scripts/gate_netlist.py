import os
import re
import shlex
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:#]")
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:reg\b|wire\b|logic\b)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
    r"([^;)]*?)(?=;|\)|\b(?:input|output|inout)\b)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# a net as the netlist writes it, an escaped name with one trailing space
def name_of(token):
    return token + " " if token.startswith("\\") else token


def to_rvt(cell):
    return THRESHOLD.sub("_ASAP7_75t_R", cell)


# pin directions and sequential cells of the simulation models
class CellLibrary:

    def __init__(self, model_files):
        self.outputs = {}
        self.widths = {}
        self.sequential = set()
        self.memories = {}
        for path in model_files:
            if not os.path.isfile(path):
                fail(f"simulation model {path} not found")
            with open(path) as handle:
                text = handle.read()
            text = re.sub(r"//[^\n]*", "", text)
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                name, body = match.group(1), match.group(2)
                outputs = set()
                widths = {}
                for declaration in PORT_DECLARATION.finditer(body):
                    direction, has_range, high, low, names = declaration.groups()
                    width = abs(int(high) - int(low)) + 1 if has_range else 1
                    for pin in re.findall(r"[A-Za-z_]\w*", names.split("=")[0]):
                        widths[pin] = width
                        if direction == "output":
                            outputs.add(pin)
                self.outputs[name] = outputs
                self.widths[name] = widths
                if re.search(r"\baltos_(dff|latch)", body):
                    self.sequential.add(name)
                memory = re.search(r"\breg\s*\[[^]]*\]\s*(\w+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", body)
                if memory:
                    self.memories[name] = (memory.group(1), int(memory.group(2)), int(memory.group(3)))

    def knows(self, cell):
        return to_rvt(cell) in self.outputs

    def is_output(self, cell, pin):
        return pin in self.outputs.get(to_rvt(cell), ())

    def is_sequential(self, cell):
        return to_rvt(cell) in self.sequential


class Instance:
    __slots__ = ("cell", "name", "pins", "start", "end")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = 0
        self.end = 0


# a flat gate netlist with the driver and loads of every net
class Netlist:

    def __init__(self, path, library):
        if not os.path.isfile(path):
            fail(f"netlist {path} not found")
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.library = library
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self._parse()
        missing = sorted({item.cell for item in self.instances.values() if not library.knows(item.cell)})
        if missing:
            fail(f"{path}: no simulation model for {', '.join(missing[:8])}")

    def _parse(self):
        tokens = [(m.group(0), m.start()) for m in TOKEN.finditer(self.text)]
        position = 0
        count = len(tokens)
        while position < count:
            word, offset = tokens[position]
            end = position
            while end < count and tokens[end][0] != ";":
                end += 1
            statement = tokens[position:end]
            position = end + 1
            if word in ("module", "endmodule", "wire", "supply0", "supply1"):
                if word == "wire" and len(statement) > 1:
                    self._declare(statement)
                continue
            if word in ("input", "output", "inout"):
                self._declare(statement)
                continue
            if len(statement) >= 3 and statement[2][0] == "(":
                instance = Instance(word, statement[1][0].lstrip("\\"))
                instance.start = offset
                instance.end = tokens[end][1] + 1 if end < count else len(self.text)
                self._connect(instance, [token for token, _ in statement[3:]])
                self.instances[instance.name] = instance

        for name, (direction, width) in self.ports.items():
            for bit in self.bits(name, width):
                if direction == "input":
                    self.driver[bit] = ("port", name)
                else:
                    self.loads.setdefault(bit, []).append(("port", name))
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                output = self.library.is_output(instance.cell, pin)
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if output:
                        self.driver[net] = (instance.name, key)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, key))

    def _declare(self, statement):
        words = [token for token, _ in statement]
        width = 1
        if "[" in words:
            first = words.index("[")
            width = abs(int(words[first + 1]) - int(words[first + 3])) + 1
            words = words[:first] + words[first + 5:]
        for word in words[1:]:
            if word != ",":
                self.widths[name_of(word)] = width
                if words[0] in ("input", "output", "inout"):
                    self.ports[name_of(word)] = (words[0], width)

    def bits(self, name, width):
        if width == 1:
            return [name]
        return [f"{name}[{index}]" for index in range(width)]

    def _connect(self, instance, words):
        index = 0
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            depth = 0
            end = index + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            instance.pins[pin] = self._expression(words[index + 3:end])
            index = end + 1

    def _expression(self, words):
        nets = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if "'" in word:
                nets.extend([None] * int(word.split("'")[0]))
                index += 1
                continue
            name = name_of(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                if words[index + 3] == ":":
                    high, low = int(words[index + 2]), int(words[index + 4])
                    step = -1 if high >= low else 1
                    nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    nets.append(f"{name}[{words[index + 2]}]")
                    index += 4
                continue
            width = self.widths.get(name, 1)
            nets.extend(reversed(self.bits(name, width)) if width > 1 else [name])
            index += 1
        return nets

    def net(self, instance, pin):
        nets = self.instances[instance].pins.get(pin)
        return nets[0] if nets else None


# text of the netlist with pins moved to other nets or constants, as (instance, pin, net)
def reconnect(netlist, changes):
    pieces = []
    tail = len(netlist.text)
    for name, pin, net in sorted(changes, key=lambda change: -netlist.instances[change[0]].start):
        item = netlist.instances[name]
        statement = netlist.text[item.start:item.end]
        pattern = r"\." + re.escape(pin) + r"\s*\((?:[^()]|\([^()]*\))*\)"
        changed, count = re.subn(pattern, lambda match: f".{pin}({net})", statement, count=1)
        if count != 1:
            raise ValueError(f"{name} has no pin {pin}")
        pieces.append(changed + netlist.text[item.end:tail])
        tail = item.start
    pieces.append(netlist.text[:tail])
    return "".join(reversed(pieces))


# the flow gives every cell of the switched region this prefix
def switched(name):
    return re.match(r"u_core[/.]", name) is not None


# Supply net of each instance, one "name net" per line as the layout database has it. The
# database escapes brackets in names, which the netlist writes bare.
def read_supplies(path):
    if not os.path.isfile(path):
        fail(f"supply list {path} not found")
    supplies = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            supplies[re.sub(r"\\(.)", r"\1", words[0])] = words[1]
    if not supplies:
        fail(f"supply list {path} is empty")
    return supplies


def reference(net):
    return f"dut.{net}"


# a name inside an instance of the netlist, which the netlist writes as an escaped identifier
def instance_reference(instance, name):
    return f"dut.\\{instance} .{name}"


# The kit has simulation models of its RVT cells only, so LVT and SLVT cells are renamed to
# them in a copy.
def write_rvt_copy(text, path):
    text = re.sub(r"\b(\w+)_ASAP7_75t_(?:SL|L)\b", r"\1_ASAP7_75t_R", text)
    with open(path, "w") as handle:
        handle.write(text)


def write_file_list(path, files, include_dirs=()):
    with open(path, "w") as handle:
        for directory in include_dirs:
            handle.write(f"+incdir+{os.path.abspath(directory)}\n")
        for name in files:
            handle.write(os.path.abspath(name) + "\n")


# the simulator's command comes from the make include, with {files} and {top} to fill in
def simulate(command, file_list, top, log_path, plusargs=()):
    words = shlex.split(command.replace("{files}", file_list).replace("{top}", top))
    words.extend(plusargs)
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"ERROR simulator not started: {error}\n")
            code = 127
    with open(log_path) as log:
        lines = log.read().splitlines()
    return code, lines


def show_failures(lines, pattern=r"^(ERROR|FAIL)", limit=12):
    shown = [line for line in lines if re.search(pattern, line)]
    for line in shown[:limit]:
        print("  " + line)
    if len(shown) > limit:
        print(f"  ... {len(shown) - limit} more")


def fail(message):
    print(message)
    sys.exit(1)
