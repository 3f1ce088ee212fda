#!/usr/bin/env python3

import argparse
import gzip
import random
import re
import sys
from collections import Counter, defaultdict

sys.setrecursionlimit(100000)

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TIE_MASTERS = {0: "TIELOx1_ASAP7_75t_R", 1: "TIEHIx1_ASAP7_75t_R"}
INVERTER_MASTER = "INVx1_ASAP7_75t_R"


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # pin -> function text, or None
        self.clocks = set()
        self.sequential = False
        self.macro = False
        self.compiled = {}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells):
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    with open_text(path) as text:
        for line in text:
            stripped = line.strip()
            if not stripped or stripped.startswith(("/*", "*")):
                continue
            match = re.match(r"(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = Cell(name)
                    cells.setdefault(name, cell)
                    cell = cells[name]
                    cell_depth = depth
                elif kind == "pin" and cell is not None:
                    pin = name
                    pin_depth = depth
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell.sequential = True
            elif cell is not None and pin is not None:
                match = re.match(r"(direction|function|clock)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if match:
                    key, value = match.groups()
                    if key == "direction" and value == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif key == "direction" and value == "output":
                        cell.outputs.setdefault(pin, None)
                    elif key == "function":
                        cell.outputs[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clocks.add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


def read_lef_macros(path, cells):
    macro = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = Cell(words[1])
                macro.macro = True
                macro.sequential = True
                cells[words[1]] = macro
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] == "OUTPUT":
                    macro.outputs[pin] = None
                else:
                    macro.inputs.append(pin)
            elif words[0] == "END" and len(words) > 1 and macro is not None:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None


# Liberty function to a Python expression over ints, with M the all-ones mask
def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = expression()
            take()
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{pins.index(token)}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def xor():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join(f"({term})" for term in terms)

    def expression():
        terms = [xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor())
        return " | ".join(f"({term})" for term in terms)

    return expression()


# STRUCTURAL VERILOG

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def db_name(name, escaped):
    """Name as the database holds it: an escaped identifier keeps its
    brackets as literal characters, escaped with a backslash."""
    if escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}        # name -> [master, {pin: net}]
        self.ranges = {}
        self.read(path, cells)
        self.index()

    def tokens(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for escaped, word, number, symbol in TOKEN.findall(text):
            if escaped:
                yield ("id", db_name(escaped, True))
            elif word:
                yield ("id", word)
            elif number:
                yield ("num", number)
            else:
                yield ("sym", symbol)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def constant_bits(self, text):
        match = re.match(r"(\d+)'([bBhHdD])(.*)", text)
        if not match:
            return ["1'b1" if int(bit) else "1'b0" for bit in bin(int(text))[2:]]
        width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return ["1'b1" if (value >> i) & 1 else "1'b0" for i in range(width - 1, -1, -1)]

    def read(self, path, cells):
        tokens = list(self.tokens(open(path).read()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def peek(offset=0):
            return tokens[position + offset] if position + offset < len(tokens) else ("eof", "")

        def expect(value):
            token = take()
            if token[1] != value:
                raise SyntaxError(f"{path}: expected {value!r}, found {token[1]!r}")

        def expression():
            token = take()
            if token[1] == "{":
                result = []
                while True:
                    result += expression()
                    if take()[1] == "}":
                        return result
            if token[0] == "num":
                return self.constant_bits(token[1])
            name = token[1]
            if peek()[1] == "[":
                take()
                high = int(take()[1])
                if peek()[1] == ":":
                    take()
                    low = int(take()[1])
                    expect("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{i}]" for i in range(high, low + step, step)]
                expect("]")
                return [f"{name}[{high}]"]
            return self.bits(name)

        while peek()[0] != "eof":
            token = take()
            if token[1] == "module":
                take()
                if peek()[1] == "(":
                    while take()[1] != ")":
                        pass
                expect(";")
            elif token[1] in ("input", "output", "inout", "wire"):
                span = None
                if peek()[1] == "[":
                    take()
                    high = int(take()[1])
                    expect(":")
                    low = int(take()[1])
                    expect("]")
                    span = (high, low)
                while True:
                    name = take()[1]
                    if span:
                        self.ranges[name] = span
                    if token[1] == "input":
                        self.inputs += self.bits(name)
                    elif token[1] in ("output", "inout"):
                        self.outputs += self.bits(name)
                    if take()[1] == ";":
                        break
            elif token[1] == "assign":
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                for target, source in zip(left, right):
                    self.instances[f"assign:{target}"] = ["assign", {"A": source, "Y": target}]
            elif token[1] == "endmodule":
                break
            elif token[0] == "id":
                master = token[1]
                if peek()[1] == "#":
                    depth = 0
                    take()
                    while True:
                        symbol = take()[1]
                        depth += (symbol == "(") - (symbol == ")")
                        if depth == 0:
                            break
                name = take()[1]
                expect("(")
                pins = {}
                cell = cells.get(master)
                while peek()[1] != ")":
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    nets = expression() if peek()[1] != ")" else []
                    expect(")")
                    if len(nets) == 1 and (cell is None or pin in cell.inputs or pin in cell.outputs):
                        pins[pin] = nets[0]
                    else:
                        for offset, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                    if peek()[1] == ",":
                        take()
                expect(")")
                expect(";")
                if cell is None:
                    raise KeyError(f"{path}: no Liberty or LEF view of {master} ({name})")
                self.instances[name] = [master, pins]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if master == "assign":
                    direction = "out" if pin == "Y" else "in"
                else:
                    direction = "out" if pin in CELLS[master].outputs else "in"
                if direction == "out":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name in self.outputs:
            self.loads[name].append(("port", name))


CELLS = {}


def is_sequential(master):
    return master != "assign" and CELLS[master].sequential


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# SIMULATION

class Stimulus:
    """Random values by name. The vectors come in eight groups with ones at
    probabilities from 1/32 to 31/32, so that wide ANDs and ORs, counters at
    their limits and other rare conditions are seen in both states."""

    def __init__(self, seed, width):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        group = width // 8
        self.groups = [((1 << group) - 1) << (group * index) for index in range(8)]
        self.groups[-1] |= self.mask ^ sum(self.groups)

    def __call__(self, name):
        if name not in self.values:
            generator = random.Random(f"{self.seed}:{name}")
            value = 0
            for group, (ands, invert) in zip(self.groups, [(1, 0), (1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (5, 0), (5, 1)]):
                word = self.mask
                for _ in range(ands):
                    word &= generator.getrandbits(self.width)
                if invert:
                    word ^= self.mask
                value |= word & group
            self.values[name] = value
        return self.values[name]


def simulate(netlist, stimulus, forced):
    mask = stimulus.mask
    value = {"1'b0": 0, "1'b1": mask}
    for name in netlist.inputs:
        value[name] = forced.get(name, stimulus(name))
    for name, (master, pins) in netlist.instances.items():
        if master != "assign" and CELLS[master].sequential:
            macro = CELLS[master].macro
            state = None if macro else stimulus(register_key(name))
            for pin in CELLS[master].outputs:
                if pin in pins:
                    value[pins[pin]] = stimulus(f"{name}/{pin}") if macro else mask ^ state

    def pending_nets(master, pins):
        for pin in (["A"] if master == "assign" else CELLS[master].inputs):
            net = pins.get(pin)
            if net is not None and net not in value and netlist.driver.get(net, ("none",))[0] not in ("port", "none"):
                yield net

    waiting = {}
    ready = []
    consumers = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        if master != "assign" and CELLS[master].sequential:
            continue
        nets = list(pending_nets(master, pins))
        waiting[name] = len(nets)
        for net in nets:
            consumers[net].append(name)
        if not nets:
            ready.append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.instances[name]
        if master == "assign":
            outputs = {"Y": value.get(pins["A"], 0)}
        else:
            cell = CELLS[master]
            arguments = [value.get(pins.get(pin), 0) for pin in cell.inputs]
            outputs = {}
            for pin, function in cell.outputs.items():
                if pin not in cell.compiled:
                    cell.compiled[pin] = eval("lambda v, M: " + compile_function(function, cell.inputs))
                outputs[pin] = cell.compiled[pin](arguments, mask)
        for pin, result in outputs.items():
            net = pins.get(pin)
            if net is None:
                continue
            value[net] = result
            for consumer in consumers.get(net, ()):
                waiting[consumer] -= 1
                if waiting[consumer] == 0:
                    ready.append(consumer)
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        raise RuntimeError(f"{netlist.path}: combinational loop through {len(stuck)} cells, such as {stuck[:3]}")
    return value


def pin_signature(netlist, value, name, pin):
    net = netlist.instances[name][1].get(pin)
    return value.get(net, 0) if net is not None else None


# PLAN

class Plan:
    def __init__(self, new, routed, new_value, routed_value, mask):
        self.new = new
        self.routed = routed
        self.new_value = new_value
        self.mask = mask
        self.cells = []            # [name, master, {pin: net}]
        self.nets = []
        self.memo = {}
        self.copied = {}
        self.count = 0
        self.inverted = 0
        self.tapped = set()
        self.registers = {}        # patched register name -> routed instance name, or None if new
        self.index = {}
        clock_nets = set()
        for name, (master, pins) in routed.instances.items():
            if master != "assign":
                for pin in CELLS[master].clocks:
                    if pin in pins:
                        clock_nets.add(pins[pin])
        for net, signature in routed_value.items():
            if signature in (0, mask) or net in clock_nets or net.startswith("1'b") or net.startswith("clknet"):
                continue
            score = self.score(net)
            if signature not in self.index or score < self.index[signature][0]:
                self.index[signature] = (score, net)

    # Original logic first, then the fewest buffers behind it, so that an
    # input buffer serves rather than its port, and a hold buffer's output
    # only where no other net carries the signal.
    def score(self, net):
        depth = 0
        from_port = int(self.routed.driver.get(net, ("",))[0] == "port")
        while depth < 50:
            driver = self.routed.driver.get(net)
            if driver is None or driver[0] == "port":
                break
            master, pins = self.routed.instances[driver[0]]
            if not master.startswith("BUF"):
                break
            depth += 1
            net = pins.get("A")
        return (from_port, depth, net)

    def new_net(self):
        self.count += 1
        name = f"eco_net_{self.count}"
        self.nets.append(name)
        return name

    def new_cell(self, master, pins):
        self.count += 1
        name = f"eco_{self.count}"
        self.cells.append([name, master, pins])
        return name

    def resolve(self, net):
        """The routed net, or the new net, that carries a patched net."""
        if net in self.memo:
            return self.memo[net]
        signature = self.new_value.get(net, 0)
        driver = self.new.driver.get(net)
        if net.startswith("1'b"):
            result = ("const", int(net[-1]))
        elif driver is not None and driver[0] != "port" and self.new.instances[driver[0]][0] == "assign":
            result = self.resolve(self.new.instances[driver[0]][1]["A"])
        elif driver is not None and driver[0] != "port" and self.new.instances[driver[0]][0] != "assign" \
                and CELLS[self.new.instances[driver[0]][0]].outputs.get(driver[1]) in ("0", "1"):
            result = ("const", int(CELLS[self.new.instances[driver[0]][0]].outputs[driver[1]]))
        elif driver is not None and driver[0] != "port" and is_sequential(self.new.instances[driver[0]][0]) \
                and self.registers.get(driver[0], "") is None:
            result = ("net", self.register_output(driver[0], driver[1]))
        elif signature in self.index:
            result = ("net", self.index[signature][1])
            self.tapped.add(result[1])
        elif (self.mask ^ signature) in self.index:
            source = self.index[self.mask ^ signature][1]
            self.tapped.add(source)
            output = self.new_net()
            self.new_cell(INVERTER_MASTER, {"A": ("net", source), "Y": ("net", output)})
            self.inverted += 1
            result = ("net", output)
        elif driver is None:
            raise RuntimeError(f"patched net {net} has no driver and no match in the routed netlist")
        elif driver[0] == "port" or is_sequential(self.new.instances[driver[0]][0]):
            raise RuntimeError(f"patched net {net}, driven by {driver}, matches no routed net")
        else:
            result = ("net", self.copy(driver[0], driver[1]))
        self.memo[net] = result
        return result

    def register_output(self, register, pin):
        key = (register, pin)
        if key not in self.copied:
            self.copied[key] = self.new_net()
        return self.copied[key]

    # A copy of a patched gate, its inputs resolved in turn
    def copy(self, name, pin):
        if (name, pin) in self.copied:
            return self.copied[(name, pin)]
        master, pins = self.new.instances[name]
        outputs = {}
        for output in CELLS[master].outputs:
            if output in pins and self.new.loads.get(pins[output]):
                outputs[output] = self.new_net()
                self.copied[(name, output)] = outputs[output]
        connections = {output: ("net", net) for output, net in outputs.items()}
        self.new_cell(master, connections)
        for input_pin in CELLS[master].inputs:
            if input_pin in pins:
                connections[input_pin] = self.resolve(pins[input_pin])
        return self.copied[(name, pin)]


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/-]+", text):
        return text
    return "{" + text + "}"


def registers(netlist):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if master != "assign" and CELLS[master].sequential and not CELLS[master].macro:
            found.setdefault(register_key(name), []).append(name)
    return {key: names[0] for key, names in found.items() if len(names) == 1}


def differences(reference, reference_value, other, other_value, free_outputs, registers_too=True):
    """Register inputs, macro inputs and outputs at which two netlists
    differ"""
    found = []
    other_registers = registers(other)
    for key, name in (registers(reference) if registers_too else {}).items():
        master = reference.instances[name][0]
        other_name = other_registers.get(key)
        if other_name is None:
            found.append(f"{name}: missing")
            continue
        for pin in CELLS[master].inputs:
            if pin not in CELLS[master].clocks and \
                    pin_signature(reference, reference_value, name, pin) != pin_signature(other, other_value, other_name, pin):
                found.append(f"{name}/{pin}")
    for name, (master, pins) in reference.instances.items():
        if master != "assign" and CELLS[master].macro:
            other_pins = other.instances.get(name, [None, {}])[1]
            for pin in CELLS[master].inputs:
                if pin in pins and reference_value.get(pins[pin], 0) != other_value.get(other_pins.get(pin), 0):
                    found.append(f"{name}/{pin}")
    for name in reference.outputs:
        if not re.fullmatch(free_outputs, name) and reference_value.get(name, 0) != other_value.get(name, 0):
            found.append(name)
    return found


def held_values(arguments, stimulus):
    held = {}
    for entry in arguments.hold:
        name, level = entry.split("=")
        held[name] = stimulus.mask if level == "1" else 0
    return held


def main():
    parser = argparse.ArgumentParser(description="Plan a functional ECO of the routed top from its patched netlist.")
    parser.add_argument("--start", required=True, help="synthesized netlist of the signed-off release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of every macro")
    parser.add_argument("--plan", required=True, help="Tcl plan for the ECO stage")
    parser.add_argument("--vectors", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"],
                        help="inputs held constant, as NAME=0 or NAME=1")
    parser.add_argument("--free-outputs", default=r"scan_out\[6[4-7]\]",
                        help="outputs that only the layout drives (regular expression)")
    arguments = parser.parse_args()

    for path in arguments.liberty:
        read_liberty(path, CELLS)
    for path in arguments.lef:
        read_lef_macros(path, CELLS)

    patched = Netlist(arguments.patched, CELLS)
    routed = Netlist(arguments.routed, CELLS)

    start = Netlist(arguments.start, CELLS)
    stimulus = Stimulus(arguments.seed, arguments.vectors)
    held = held_values(arguments, stimulus)
    start_value = simulate(start, stimulus, held)
    patched_value = simulate(patched, stimulus, held)
    routed_value = simulate(routed, stimulus, held)

    # REGISTERS
    start_registers = registers(start)
    patched_registers = registers(patched)
    routed_registers = registers(routed)

    # The routed netlist must do what the start netlist does before any of it is reused.
    drift = differences(start, start_value, routed, routed_value, arguments.free_outputs)
    if drift:
        print(f"error: the routed netlist differs from the start netlist at {len(drift)} points, "
              f"such as {drift[:5]}", file=sys.stderr)
        return 1

    removed = sorted(set(start_registers) - set(patched_registers))
    if removed:
        print(f"error: the patch removes {len(removed)} registers, such as {removed[:5]}; not supported", file=sys.stderr)
        return 1

    plan = Plan(patched, routed, patched_value, routed_value, stimulus.mask)
    changed = []
    added = []
    for key, name in sorted(patched_registers.items()):
        master = patched.instances[name][0]
        if key not in start_registers:
            added.append(name)
            plan.registers[name] = None
            continue
        plan.registers[name] = routed_registers[key]
        start_name = start_registers[key]
        for pin in CELLS[master].inputs:
            if pin in CELLS[master].clocks:
                continue
            if pin_signature(patched, patched_value, name, pin) != pin_signature(start, start_value, start_name, pin):
                changed.append((name, pin))

    rewire = []
    for name, pin in changed:
        routed_name = plan.registers[name]
        target = plan.resolve(patched.instances[name][1][pin])
        rewire.append((routed_name, pin, target))

    new_registers = []
    for name in added:
        master, pins = patched.instances[name]
        connections = {}
        for pin in CELLS[master].outputs:
            if pin in pins and patched.loads.get(pins[pin]):
                connections[pin] = ("net", plan.register_output(name, pin))
        for pin in CELLS[master].inputs:
            if pin in CELLS[master].clocks:
                connections[pin] = ("clock", None)
            elif pin in pins:
                connections[pin] = plan.resolve(pins[pin])
        new_registers.append([name, master, connections])

    # Constant inputs of new cells get a tie cell each, beside their load.
    ties = []
    for cell in new_registers + plan.cells:
        for level in (0, 1):
            pins = [pin for pin, target in cell[2].items() if target == ("const", level)]
            if pins:
                plan.count += 1
                net = f"eco_net_{plan.count}"
                plan.nets.append(net)
                tie_pin = "L" if level == 0 else "H"
                ties.append([f"eco_tie_{plan.count}", TIE_MASTERS[level], {tie_pin: ("net", net)}])
                for pin in pins:
                    cell[2][pin] = ("net", net)
    for entry in rewire:
        if entry[2][0] == "const":
            raise RuntimeError(f"{entry[0]}/{entry[1]} becomes constant; not supported")

    # MACROS AND PORTS
    # The patch may change neither, since the stage rewires registers only.
    surprises = differences(patched, patched_value, routed, routed_value, arguments.free_outputs, False)
    if surprises:
        print(f"error: the patch changes {len(surprises)} macro inputs or outputs, such as {surprises[:5]}; "
              "not supported", file=sys.stderr)
        return 1

    # CHECK
    # The routed netlist with the plan applied, simulated with a second seed,
    # must match the patched netlist at every register, macro and output.
    check = {name: [master, dict(pins)] for name, (master, pins) in routed.instances.items()}
    for name, pin, (kind, net) in rewire:
        check[name][1][pin] = net
    for name, master, connections in new_registers + plan.cells + ties:
        check[name] = [master, {pin: net for pin, (kind, net) in connections.items() if kind == "net"}]
    patched_routed = Netlist.__new__(Netlist)
    patched_routed.path = "routed netlist with the plan"
    patched_routed.inputs = routed.inputs
    patched_routed.outputs = routed.outputs
    patched_routed.instances = check
    patched_routed.index()
    second = Stimulus(arguments.seed + 1000, arguments.vectors)
    held_second = held_values(arguments, second)
    failures = differences(patched, simulate(patched, second, held_second),
                           patched_routed, simulate(patched_routed, second, held_second), arguments.free_outputs)
    if failures:
        print(f"error: the planned netlist differs from the patched one at {len(failures)} points, "
              f"such as {failures[:5]}", file=sys.stderr)
        return 1

    # Cells of the routed netlist that no load needs once the registers are rewired
    dead = set()
    freed = [routed.instances[name][1].get(pin) for name, pin, _ in rewire]
    load_count = {net: len(loads) for net, loads in patched_routed.loads.items()}
    while freed:
        net = freed.pop()
        if net is None or load_count.get(net, 0) > 0:
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in dead:
            continue
        master, pins = routed.instances[driver[0]]
        if master == "assign" or CELLS[master].sequential:
            continue
        if any(load_count.get(pins.get(pin), 0) > 0 for pin in CELLS[master].outputs):
            continue
        dead.add(driver[0])
        for pin in CELLS[master].inputs:
            if pin in pins:
                load_count[pins[pin]] = load_count.get(pins[pin], 0) - 1
                freed.append(pins[pin])

    # PLAN FILE
    scan = [name for name, master, _ in new_registers if re.match(r"DFFHQNx[123]_", master)]
    with open(arguments.plan, "w") as out:
        out.write("# generated by scripts/eco_plan.py, do not edit\n")
        out.write(f"# start   {arguments.start}\n# patched {arguments.patched}\n# routed  {arguments.routed}\n\n")
        out.write("set eco_nets {\n")
        for net in plan.nets:
            out.write(f"    {tcl_word(net)}\n")
        out.write("}\n\n# name master {pin net ...}, where net clock is the nearest clock leaf\n")
        out.write("set eco_cells {\n")
        for name, master, connections in new_registers + plan.cells + ties:
            pins = " ".join(f"{pin} {tcl_word(net if kind == 'net' else 'clock')}"
                            for pin, (kind, net) in sorted(connections.items()))
            out.write(f"    {{{tcl_word(name)} {master} {{{pins}}}}}\n")
        out.write("}\n\n# instance pin net\n")
        out.write("set eco_rewire {\n")
        for name, pin, (kind, net) in rewire:
            out.write(f"    {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
        out.write("}\n\n")
        out.write("set eco_dead {\n")
        for name in sorted(dead):
            out.write(f"    {tcl_word(name)}\n")
        out.write("}\n")

    # SUMMARY
    def groups(names):
        counts = Counter(re.sub(r"\\\[\d+\\\]|\[\d+\]", "[*]", register_key(plain_name(name))) for name in names)
        return ", ".join(f"{group} ({count})" for group, count in sorted(counts.items()))

    masters = Counter(master for _, master, _ in plan.cells + ties)
    print(f"ECO plan: {len(patched_registers)} registers in the patched netlist, "
          f"{len(set(name for name, _ in changed))} changed, {len(added)} new")
    print(f"  changed: {groups(set(name for name, _ in changed))}")
    print(f"  new:     {groups(added)} ({len(scan)} to scan)")
    print(f"  cone: {len(plan.cells)} gates ({plan.inverted} inverters on complemented nets), "
          f"{len(ties)} tie cells, {len(plan.nets)} new nets, {len(plan.tapped)} routed nets tapped")
    print(f"  cells to add: {len(new_registers) + len(plan.cells) + len(ties)} "
          f"({', '.join(f'{master} {count}' for master, count in masters.most_common())})")
    print(f"  register pins rewired: {len(rewire)}, routed cells left dead: {len(dead)}")
    print(f"  check with a second seed ({arguments.vectors} vectors): the planned netlist matches the patched one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
