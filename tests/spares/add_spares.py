#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# ONE SPARE GROUP
# Every input goes to the group's tie cells, and only the flop's and the clock gate's outputs
# get a net, which nothing reads.
GATES = [
    ("nand0", "NAND2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    ("nor0", "NOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    ("inv0", "INVx1_ASAP7_75t_R", ["A"], "Y"),
    ("xor0", "XOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    ("xnor0", "XNOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    ("aoi0", "AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    ("oai0", "OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    ("ao0", "AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    ("buf0", "BUFx2_ASAP7_75t_R", ["A"], "Y"),
    ("buf1", "BUFx4_ASAP7_75t_R", ["A"], "Y"),
]
FAULTS = ("clocked", "unnamed", "loaded", "chained")


def group(number, clock_gate, fault, first_flop):
    """Cells as (name, master, {pin: net}), the nets they add, and the pins of the first flop
    of the design that move to a net of the group."""
    prefix = f"spare_g{number}_"
    low, high = prefix + "lo", prefix + "hi"
    flop = prefix + "sdfh0"
    flop_out = flop + "_qn"
    flavor = "R" if number % 2 == 0 else "L"
    cells = [
        (prefix + "tielo0", "TIELOx1_ASAP7_75t_L", {"L": low}),
        (prefix + "tiehi0", "TIEHIx1_ASAP7_75t_L", {"H": high}),
        (flop, f"SDFHx1_ASAP7_75t_{flavor}", {"CLK": low, "D": low, "SE": low, "SI": low, "QN": flop_out}),
    ]
    for suffix, master, inputs, _ in GATES:
        cells.append((prefix + suffix, master, {pin: (high, low)[index % 2] for index, pin in enumerate(inputs)}))
    if clock_gate:
        cells.append((prefix + "icg0", "ICGx1_ASAP7_75t_R",
                      {"CLK": low, "ENA": low, "SE": low, "GCLK": prefix + "icg0_gclk"}))
    nets = [low, high, flop_out] + ([prefix + "icg0_gclk"] if clock_gate else [])
    rewired = {}

    # FAULTS
    if number == 0 and fault:
        pins = cells[2][2]
        if fault == "clocked":
            pins["CLK"] = first_flop["CLK"]
        elif fault == "unnamed":
            cells[2] = (flop.replace("spare_", "extra_"), *cells[2][1:])
        elif fault == "loaded":
            cells[3][2]["A"] = flop_out
        elif fault == "chained":
            pins["SI"] = first_flop["SI"]
            rewired = {"SI": flop_out}
    return cells, nets, rewired


def groups(options, first_flop):
    cells, nets = [], []
    rewired = {}
    for number in range(options.groups):
        more_cells, more_nets, more_rewired = group(number, number < options.clock_gates, options.fault, first_flop)
        cells += more_cells
        nets += more_nets
        rewired.update(more_rewired)
    return cells, nets, rewired


# VERILOG
FLOP_STATEMENT = re.compile(r"^\s*SDFH\w*\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if match is None:
        raise ValueError(f"no {pin} connection in {statement[:60]!r}")
    return match.group(1)


def verilog(text, options):
    header = re.search(r"^module\s+" + re.escape(options.module) + r"\s*\(.*?\);", text, re.S | re.M)
    if header is None:
        raise ValueError(f"no module {options.module}")
    end = text.index("endmodule", header.end())
    body = text[header.end():end]
    first = FLOP_STATEMENT.search(body)
    if first is None:
        raise ValueError(f"no scan flop in {options.module}")
    first_flop = {pin: pin_net(first.group(2), pin) for pin in ("CLK", "SI")}
    cells, nets, rewired = groups(options, first_flop)

    for pin, net in rewired.items():
        statement = first.group(0)
        patched = statement.replace(f".{pin}({first_flop[pin]})", f".{pin}({net})", 1)
        body = body.replace(statement, patched, 1)
    declarations = "".join(f"\n wire {net};" for net in nets)
    instances = "".join(f" {master} {name} ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});\n"
                        for name, master, pins in cells)
    return text[:header.end()] + declarations + body + instances + text[end:]


# DEF
def def_section(text, name):
    start = re.search(r"^" + name + r" (\d+) ;$", text, re.M)
    end = re.search(r"^END " + name + r"$", text, re.M)
    if start is None or end is None:
        raise ValueError(f"no {name} section")
    return start, end


def layout(text, options):
    flops = re.findall(r"^ +- (\S+) SDFH\w+ .*\+ PLACED \( (\d+) (\d+) \) (\w+) ;$", text, re.M)
    if not flops:
        raise ValueError("no placed scan flop")
    first = flops[0][0]

    # A pin left without a net joins the net of the same pin of the first flop.
    cells, nets, rewired = groups(options, {"CLK": None, "SI": None})

    # A spare group sits on the spot of an existing flop, spread over the design.
    spots = [flops[(len(flops) * number) // options.groups][1:] for number in range(options.groups)]
    placed = []
    for name, master, _ in cells:
        x, y, orient = spots[int(re.search(r"_g(\d+)_", name).group(1))]
        placed.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;\n")

    connections = {net: [] for net in nets}
    moved = {}
    for name, _, pins in cells:
        for pin, net in pins.items():
            if net is None:
                moved[pin] = f"( {name} {pin} )"
            else:
                connections[net].append(f"( {name} {pin} )")
    for pin, net in rewired.items():
        connections[net].append(f"( {first} {pin} )")
    routed = [f"    - {net} {' '.join(pins)} + USE SIGNAL ;\n" for net, pins in connections.items()]

    for pin, connection in moved.items():
        old = f"( {first} {pin} )"
        if text.count(old) != 1:
            raise ValueError(f"{old} is not on exactly one net")
        text = text.replace(old, connection if pin in rewired else f"{old} {connection}")

    components, end = def_section(text, "COMPONENTS")
    text = (text[:components.start()] + f"COMPONENTS {int(components.group(1)) + len(cells)} ;"
            + text[components.end():end.start()] + "".join(placed) + text[end.start():])
    nets_start, end = def_section(text, "NETS")
    return (text[:nets_start.start()] + f"NETS {int(nets_start.group(1)) + len(routed)} ;"
            + text[nets_start.end():end.start()] + "".join(routed) + text[end.start():])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--module", help="module of a Verilog netlist; a DEF is read without it")
    parser.add_argument("--groups", type=int, default=24)
    parser.add_argument("--clock-gates", type=int, default=3)
    parser.add_argument("--fault", choices=FAULTS, help="spoil the flop of group 0")
    options = parser.parse_args()

    try:
        text = pathlib.Path(options.source).read_text()
        result = verilog(text, options) if options.module else layout(text, options)
        pathlib.Path(options.target).write_text(result)
    except (OSError, ValueError) as error:
        print(f"spares: {error}")
        return 1
    print(f"spares: {options.groups} groups, {min(options.clock_gates, options.groups)} with a clock gate,"
          f" written to {options.target}" + (f" with the fault {options.fault}" if options.fault else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
