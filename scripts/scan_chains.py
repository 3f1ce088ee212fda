#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
SPARE = re.compile(r"^spare_")
CONSTANT = re.compile(r"^1'b[01]$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
FLAVOR = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
MEMORY = re.compile(r"^fakeram_(\d+)x(\d+)$")

TOKEN = re.compile(
    r"\\\S+"                                  # escaped identifier
    r"|[A-Za-z_][A-Za-z0-9_$]*"               # identifier
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+"  # sized constant
    r"|\d+"
    r"|[()\[\]{}.,:;=]"
)


class NetlistError(Exception):
    pass


# NETLIST PARSING
def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise NetlistError(f"unparsed text: {text[position:match.start()].strip()[:60]!r}")
        position = match.end()
        word = match.group()
        yield word[1:] if word.startswith("\\") else word
    if text[position:].strip():
        raise NetlistError(f"unparsed text: {text[position:].strip()[:60]!r}")


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}                  # port -> input or output
        self.widths = {}                      # port or wire -> (msb, lsb)
        self.instances = {}                   # name -> (master, {pin: [bits]})
        self.assigns = {}                     # bit -> bit


def bits_of(expression, widths):
    """Expand a connection expression, most significant bit first."""
    result = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            count = int(size) if size else 32
            result += [f"1'b{(number >> bit) & 1}" for bit in reversed(range(count))]
            index += 1
            continue
        if index + 1 < len(expression) and expression[index + 1] == "[":
            if expression[index + 3] == ":":
                msb, lsb = int(expression[index + 2]), int(expression[index + 4])
                step = -1 if msb >= lsb else 1
                result += [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
                index += 6
            else:
                result.append(f"{token}[{expression[index + 2]}]")
                index += 4
            continue
        if token in widths:
            msb, lsb = widths[token]
            step = -1 if msb >= lsb else 1
            result += [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            result.append(token)
        index += 1
    return result


def parse_netlist(path, modules):
    current = None
    for statement in statements(pathlib.Path(path).read_text()):
        keyword = statement[0]
        if keyword == "module":
            current = Module(statement[1])
            modules[current.name] = current
            continue
        if keyword == "endmodule":
            current = None
            if len(statement) > 1 and statement[1] == "module":
                current = Module(statement[2])
                modules[current.name] = current
            continue
        if current is None:
            raise NetlistError(f"statement outside a module: {' '.join(statement[:4])}")
        if keyword in ("input", "output", "inout", "wire"):
            width = (int(statement[2]), int(statement[4])) if statement[1] == "[" else None
            names = statement[6:] if width else statement[1:]
            for name in names:
                if name == ",":
                    continue
                if keyword != "wire":
                    current.directions[name] = keyword
                if width:
                    current.widths[name] = width
            continue
        if keyword == "assign":
            split = statement.index("=")
            left = bits_of(statement[1:split], current.widths)
            right = bits_of(statement[split + 1:], current.widths)
            current.assigns.update(zip(left, right))
            continue
        if len(statement) < 4 or statement[2] != "(":
            raise NetlistError(f"unknown statement: {' '.join(statement[:4])}")
        master, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] != ".":
                index += 1
                continue
            depth = 0
            end = index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                if depth == 0:
                    break
                end += 1
            pins[statement[index + 1]] = statement[index + 3:end]
            index = end + 1
        current.instances[name] = (master, pins)


PORT = re.compile(r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


def parse_models(path, modules):
    """Port directions and widths of simulation models, skipping their bodies."""
    text = re.sub(r"//[^\n]*", " ", pathlib.Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", text, flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1))
        for port in PORT.finditer(match.group(2)):
            declaration = port.group(2)
            width = RANGE.search(declaration)
            declaration = RANGE.sub(" ", declaration)
            for name in re.findall(r"[A-Za-z_]\w*", declaration):
                if name in ("wire", "reg", "signed", "logic"):
                    continue
                module.directions[name] = port.group(1)
                if width:
                    module.widths[name] = (int(width.group(1)), int(width.group(2)))
        modules[module.name] = module


# CHAIN TRACING
class Netlist:
    def __init__(self, module, library):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.pin_bits = {}
        self.outputs = {}
        for port, direction in module.directions.items():
            for bit in bits_of([port], module.widths):
                if direction == "input":
                    self.drivers[bit] = ("port", port, bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", port))
        for name, (master, pins) in module.instances.items():
            cell = library.get(master) or library.get(flavor_twin(master))
            if cell is None:
                raise NetlistError(f"no model for {master} ({name})")
            connected = {}
            self.outputs[name] = [pin for pin, direction in cell.directions.items() if direction == "output"]
            for pin, expression in pins.items():
                if not expression:
                    continue
                bits = bits_of(expression, module.widths)
                if pin in cell.widths:
                    msb, lsb = cell.widths[pin]
                    step = -1 if msb >= lsb else 1
                    names = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
                else:
                    names = [pin]
                if len(names) != len(bits):
                    raise NetlistError(f"{name}.{pin}: {len(bits)} bits on a {len(names)}-bit pin")
                for pin_bit, net in zip(names, bits):
                    connected[pin_bit] = net
                    if cell.directions.get(pin) == "output":
                        self.drivers[net] = ("cell", name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.pin_bits[name] = connected
        for left, right in module.assigns.items():
            self.drivers[left] = ("assign", right, left)
            self.loads.setdefault(right, []).append(("assign", left))

    def master(self, name):
        return self.module.instances[name][0]

    def tied(self, net):
        """A constant, or a net driven by a tie cell, directly or through assigns."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if CONSTANT.match(net):
                return True
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return False
            if driver[0] == "assign":
                net = driver[1]
                continue
            return bool(TIE.match(self.master(driver[1])))
        return False


def flavor_twin(master):
    match = FLAVOR.match(master)
    return match.group(1) + "R" if match else None


def trace(netlist, out_port, blocks):
    """Walk back from a scan output to its scan input. Elements come back in shift order."""
    elements = []
    passed = []
    net = out_port
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"{out_port}: loop at {net}")
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise NetlistError(f"{out_port}: net {net} has no driver")
        kind, source, pin = driver
        if kind == "port":
            elements.reverse()
            record = chain_record(net, elements)
            record["blocks"] = passed
            return record
        if kind == "assign":
            net = source
            continue
        master = netlist.master(source)
        pins = netlist.pin_bits[source]
        if SCAN_FLOP.match(master):
            if pin != "QN":
                raise NetlistError(f"{out_port}: {source} drives the chain from {pin}")
            elements.append(("flop", source))
            net = pins["SI"]
        elif BUFFER.match(master):
            net = pins["A"]
        elif INVERTER.match(master):
            elements.append(("invert", source))
            net = pins["A"]
        elif master in blocks and pin in blocks[master]:
            inner = reversed(blocks[master][pin]["elements"])
            elements += [(element, f"{source}/{name}") for element, name in inner]
            passed.append((source, pin))
            net = pins[pin.replace("scan_out", "scan_in")]
        else:
            raise NetlistError(f"{out_port}: chain passes through {master} {source}.{pin}")


def chain_record(scan_in, elements):
    """Length, output polarity, and the bits that load a 1 into every flop."""
    inversions = 0
    ones = []
    flops = []
    for kind, name in elements:
        if kind == "flop":
            ones.append(1 ^ (inversions & 1))
            flops.append(name)
        inversions += 1
    return {
        "in": scan_in,
        "elements": elements,
        "flops": flops,
        "length": len(flops),
        "inversions": inversions,
        "ones": ones,
    }


def chains_of(netlist, blocks):
    module = netlist.module
    chains = {}
    for bit in bits_of(["scan_out"], module.widths):
        chain = trace(netlist, bit, blocks)
        if chain["in"] != bit.replace("scan_out", "scan_in"):
            raise NetlistError(f"{bit} is reached from {chain['in']}")
        chains[bit] = chain
    return chains


def check_held_out(netlist, on_chains, held_out):
    """Scan flops that a change keeps out of the chains on purpose: listed, on no chain, SE tied."""
    for name in sorted(held_out):
        if name not in netlist.module.instances:
            raise NetlistError(f"held-out flop {name} is not in the netlist")
        master = netlist.module.instances[name][0]
        if not SCAN_FLOP.match(master):
            raise NetlistError(f"held-out flop {name} is a {master}, not a scan flop")
        if name in on_chains:
            raise NetlistError(f"held-out flop {name} is on a chain")
        enable = netlist.pin_bits[name].get("SE")
        if not netlist.tied(enable):
            raise NetlistError(f"held-out flop {name} has its SE on {enable or 'no net'}, not on a tie cell or a constant")
    return set(held_out)


def check_spares(netlist, on_chains, held_out=frozenset()):
    """Spare flops and clock gates: off every chain, clock pin tied, no load on any output."""
    flops = set()
    gates = set()
    for name, (master, _) in sorted(netlist.module.instances.items()):
        if not SPARE.match(name) or name in held_out:
            continue
        if SCAN_FLOP.match(master):
            kind, found = "flop", flops
        elif CLOCK_GATE.match(master):
            kind, found = "clock gate", gates
        else:
            continue
        if name in on_chains:
            # A spare flop that a change has put on a chain is an ordinary member of it.
            continue
        clock = netlist.pin_bits[name].get("CLK")
        if not netlist.tied(clock):
            raise NetlistError(f"spare {kind} {name} has its CLK on {clock or 'no net'}, not on a tie cell or a constant")
        for pin in netlist.outputs[name]:
            net = netlist.pin_bits[name].get(pin)
            load = netlist.loads.get(net)
            if net is not None and load:
                raise NetlistError(f"spare {kind} {name} drives {'/'.join(load[0])} from {pin}")
        found.add(name)
    return flops, gates


def check_coverage(netlist, chains, blocks, held_out=frozenset()):
    """Every scan flop of this level but the spares and the held-out flops, and every chain of each partition, on exactly one chain."""
    scan_flops = {name for name, (master, _) in netlist.module.instances.items() if SCAN_FLOP.match(master)}
    on_chains = [flop for chain in chains.values() for flop in chain["flops"] if "/" not in flop]
    twice = len(on_chains) - len(set(on_chains))
    held = check_held_out(netlist, set(on_chains), held_out)
    spare_flops, spare_gates = check_spares(netlist, set(on_chains), held)
    missing = scan_flops - set(on_chains) - spare_flops - held
    if twice:
        raise NetlistError(f"{twice} scan flops sit on two chains")
    if missing:
        raise NetlistError(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    passed = [entry for chain in chains.values() for entry in chain["blocks"]]
    if len(passed) != len(set(passed)):
        raise NetlistError("a partition chain is passed twice")
    for name, (master, _) in sorted(netlist.module.instances.items()):
        for pin in sorted(blocks.get(master, {})):
            if (name, pin) not in passed:
                raise NetlistError(f"{name}.{pin} ({blocks[master][pin]['length']} flops) is on no chain of this level")
    return len(scan_flops - spare_flops - held), len(spare_flops), len(spare_gates)


# BENCH FILES
def write_chains(path, chains):
    ordered = sorted(chains.items(), key=lambda item: int(item[0].split("[")[1].rstrip("]")))
    longest = max(chain["length"] for _, chain in ordered)

    def ones_literal(chain):
        # Bit k is shifted in k edges before the last one.
        value = sum(bit << position for position, bit in enumerate(chain["ones"]))
        return f"{longest}'h{value:x}"

    lines = [
        f"localparam int CHAINS = {len(ordered)};",
        f"localparam int LONGEST = {longest};",
        "localparam int CHAIN_LENGTH [0:CHAINS-1] = '{"
        + ", ".join(str(chain["length"]) for _, chain in ordered) + "};",
        "localparam bit CHAIN_INVERTS [0:CHAINS-1] = '{"
        + ", ".join(str(chain["inversions"] % 2) for _, chain in ordered) + "};",
        "localparam bit [LONGEST-1:0] CHAIN_ONES [0:CHAINS-1] = '{",
        ",\n".join("    " + ones_literal(chain) for _, chain in ordered),
        "};",
        "",
    ]
    path.write_text("\n".join(lines))


def write_memories(path, module):
    memories = []
    for name, (master, _) in sorted(module.instances.items()):
        match = MEMORY.match(master)
        if match:
            memories.append((name, int(match.group(1)), int(match.group(2))))
    lines = [f"localparam int MEMORIES = {len(memories)};", ""]
    lines.append("logic [MEMORIES-1:0] memory_clock;")
    lines.append("logic [MEMORIES-1:0] memory_enable;")
    for index, (name, _, _) in enumerate(memories):
        lines.append(f"assign memory_clock[{index}] = dut.\\{name} .clk;")
        lines.append(f"assign memory_enable[{index}] = dut.\\{name} .ce_in;")
    lines.append("")
    for index, (name, words, width) in enumerate(memories):
        lines.append(f"logic [{width - 1}:0] memory_image_{index} [0:{words - 1}];")
    lines += ["", "function automatic string memory_name(int index);", "    case (index)"]
    for index, (name, _, _) in enumerate(memories):
        lines.append(f"        {index}: return \"{name}\";")
    lines += ["        default: return \"\";", "    endcase", "endfunction", ""]
    lines.append("task automatic preload_memories();")
    for index, (name, words, width) in enumerate(memories):
        draws = (width + 31) // 32
        value = "{" + ", ".join(["$urandom"] * draws) + "}"
        lines.append(f"    for (int word = 0; word < {words}; word++) begin")
        lines.append(f"        memory_image_{index}[word] = {width}'({value});")
        lines.append(f"        dut.\\{name} .mem[word] = memory_image_{index}[word];")
        lines.append("    end")
    lines += ["endtask", ""]
    lines.append("task automatic count_changed_words(output int changed [MEMORIES]);")
    for index, (name, words, _) in enumerate(memories):
        lines.append(f"    changed[{index}] = 0;")
        lines.append(f"    for (int word = 0; word < {words}; word++)")
        lines.append(f"        if (dut.\\{name} .mem[word] !== memory_image_{index}[word])")
        lines.append(f"            changed[{index}]++;")
    lines += ["endtask", ""]
    path.write_text("\n".join(lines))


def write_flavors(path, modules, library):
    """Threshold flavors of the kit cells, each mapped onto the model of its RVT twin."""
    masters = {master for module in modules for master, _ in module.instances.values()}
    lines = []
    for master in sorted(masters):
        if master in library:
            continue
        twin = flavor_twin(master)
        if twin not in library:
            raise NetlistError(f"no model for {master}")
        ports = list(library[twin].directions)
        lines.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"    {library[twin].directions[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"    {twin} twin ({connections});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))


# DELIBERATE FAULT
def write_broken_copy(source, target, chains):
    """Copy the netlist with the second flop of one chain taken out of that chain."""
    own = [chain for _, chain in sorted(chains.items()) if len(chain["flops"]) > 2
           and not any("/" in flop for flop in chain["flops"][:3])]
    if not own:
        raise NetlistError("no chain of this level's own flops to break")
    skipped, follower = own[0]["flops"][1], own[0]["flops"][2]
    text = pathlib.Path(source).read_text()

    def statement_of(name):
        match = re.search(r"\\?" + re.escape(name) + r"\s+\(", text)
        if match is None:
            raise NetlistError(f"{name} not found in {source}")
        return match.start(), text.index(";", match.start())

    start, end = statement_of(skipped)
    skipped_input = re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1)
    start, end = statement_of(follower)
    patched = re.sub(r"\.SI\([^)]*\)", f".SI({skipped_input})", text[start:end])
    pathlib.Path(target).write_text(text[:start] + patched + text[end:])
    return skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened level")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--broken-copy", help="also write a netlist with one flop cut out of a chain")
    parser.add_argument("--held-out", help="file of scan flops kept out of the chains on purpose, one name a line")
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        library = {}
        for model in options.models:
            parse_models(model, library)

        blocks = {}
        block_modules = []
        for entry in options.block:
            name, path = entry.split("=", 1)
            modules = {}
            parse_netlist(path, modules)
            if name not in modules:
                raise NetlistError(f"{path} has no module {name}")
            blocks[name] = chains_of(Netlist(modules[name], library), {})
            block_modules.append(modules[name])

        modules = {}
        parse_netlist(options.netlist, modules)
        if options.top not in modules:
            raise NetlistError(f"{options.netlist} has no module {options.top}")
        for block in block_modules:
            library[block.name] = block
        netlist = Netlist(modules[options.top], library)
        chains = chains_of(netlist, blocks)
        held_out = set()
        if options.held_out:
            held_out = {line.strip() for line in open(options.held_out) if line.strip()}
            if not held_out:
                raise NetlistError(f"{options.held_out} lists no flop")
        flops, spare_flops, spare_gates = check_coverage(netlist, chains, blocks, held_out)
        write_flavors(out / "cell_flavors.v", [netlist.module] + block_modules, library)
    except (NetlistError, KeyError, ValueError, IndexError, OSError) as error:
        print(f"scan chains of {options.top}: cannot trace: {error}")
        return 1

    for bit in sorted(chains, key=lambda name: int(name.split("[")[1].rstrip("]"))):
        chain = chains[bit]
        inverters = chain["inversions"] - chain["length"]
        print(f"traced {bit:14} {chain['length']:5} flops  {inverters:3} inverters")
    print(f"traced {len(chains)} chains, {flops} scan flops of {options.top} on them")
    print(f"scan: {spare_flops} spare flops and {spare_gates} spare clock gates exempt (unchained, clock tied, no load)")
    if options.held_out:
        print(f"scan: {len(held_out)} flops held out of the chains as listed (SE tied)")

    write_chains(out / "chains.svh", chains)
    if any(MEMORY.match(master) for master, _ in netlist.module.instances.values()):
        write_memories(out / "memories.svh", netlist.module)
    if options.broken_copy:
        try:
            skipped = write_broken_copy(options.netlist, options.broken_copy, chains)
        except (NetlistError, AttributeError) as error:
            print(f"broken copy: {error}")
            return 1
        print(f"broken copy: {skipped} cut out of its chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
