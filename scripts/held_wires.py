#!/usr/bin/env python3
"""Hold the wiring of a routed DEF while a few nets are routed, and splice those nets back.

hold:   every clock net (or every net but the named ones) becomes a special net with its shapes as
        special wires, so that the router takes them as fixed. On the layers given, the wires
        of a net with a non-default rule are widened by the rule's extra spacing, and a net of
        its own can keep the routing a given distance from every clock wire.
splice: the regular nets of the routed DEF replace those of the DEF that the layout continues
        from, so the held nets keep their own entries. Every other line stays as it is.
"""

import argparse
import fnmatch
import re
import sys


def read_lef_widths(path):
    widths = {}
    spacings = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif layer and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[0] == "SPACING" and layer not in spacings and len(words) == 3:
                spacings[layer] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return widths, spacings


def read_lef_vias(path):
    """Metal layers of each via of the technology LEF"""
    vias = {}
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["VIA"] and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif via and words[:1] == ["LAYER"]:
                vias[via].add(words[1].rstrip(";"))
            elif via and words[:2] == ["END", via]:
                via = None
    return vias


def read_def_vias(lines):
    vias = {}
    start, end = split_sections(lines, "VIAS")
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            layers = set(re.findall(r"\+ RECT (\S+)", line))
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            if match:
                layers |= set(match.groups())
            vias[words[1]] = layers
    return vias


def split_sections(lines, name):
    """Index of the section's header line and of its END line"""
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def entries(lines, start, end):
    """Each net of a section as (name, first line, last line), an entry ending on a line with ';'"""
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip().startswith("- "):
            raise SystemExit(f"held wires: unparsed line {index + 1}: {line.strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        yield line.split()[1], first, index
        index += 1


def read_rules(lines, units):
    rules = {}
    start, end = split_sections(lines, "NONDEFAULTRULES")
    rule = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif words[:2] == ["+", "LAYER"] and rule:
            rules[rule][words[2]] = (int(words[4]), int(words[6]))
    return rules


def special_wiring(text, widths, extra):
    """Special wiring statements of one net's regular wiring. widths maps a layer to the width in
    database units, extra to the widening of each side."""
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    statements = []
    position = 0

    def point(at):
        if tokens[at] != "(":
            raise SystemExit(f"held wires: expected a point at {' '.join(tokens[at:at + 6])}")
        close = tokens.index(")", at)
        return tokens[at + 1:close], close + 1

    while position < len(tokens):
        word = tokens[position]
        if word in ("+", "ROUTED", "NEW"):
            position += 1
            continue
        layer = word
        position += 1
        taper = False
        if tokens[position] == "TAPER":
            taper = True
            position += 1
        width = widths[(layer, taper)]
        grow = extra.get((layer, taper), 0)
        last = None
        while position < len(tokens) and tokens[position] not in ("NEW", ";"):
            if tokens[position] == "(":
                coordinates, position = point(position)
                if len(coordinates) != 2:
                    raise SystemExit(f"held wires: point with an extension: {coordinates}")
                x = last[0] if coordinates[0] == "*" else int(coordinates[0])
                y = last[1] if coordinates[1] == "*" else int(coordinates[1])
                if last is not None and (x, y) != last:
                    end = width // 2 + grow
                    statements.append(f"{layer} {width + 2 * grow} ( {last[0]} {last[1]} {end} ) ( {x} {y} {end} )")
                last = (x, y)
            elif tokens[position] == "RECT":
                (x1, y1, x2, y2), position = point(position + 1)
                x1, y1, x2, y2 = last[0] + int(x1), last[1] + int(y1), last[0] + int(x2), last[1] + int(y2)
                # A special wire's width must be even, so an odd patch is held one unit wider.
                if x2 - x1 >= y2 - y1:
                    middle = (y1 + y2) // 2
                    across = y2 - y1 + (y2 - y1) % 2 + 2 * grow
                    statements.append(f"{layer} {across} ( {x1} {middle} {grow} ) ( {x2} {middle} {grow} )")
                else:
                    middle = (x1 + x2) // 2
                    across = x2 - x1 + (x2 - x1) % 2 + 2 * grow
                    statements.append(f"{layer} {across} ( {middle} {y1} {grow} ) ( {middle} {y2} {grow} )")
            else:
                statements.append(f"{layer} 0 ( {last[0]} {last[1]} ) {tokens[position]}")
                position += 1
        if position < len(tokens) and tokens[position] == ";":
            break
    return statements


def hold(args):
    lines = open(args.def_in).read().split("\n")
    units = int(next(line for line in lines if line.startswith("UNITS DISTANCE")).split()[3])
    lef_widths, lef_spacings = read_lef_widths(args.tech_lef)
    rules = read_rules(lines, units)
    vias = read_lef_vias(args.tech_lef)
    vias.update(read_def_vias(lines))
    allowed = set(args.route_layers) | {layer.replace("M", "V") for layer in args.route_layers}
    net_start, net_end = split_sections(lines, "NETS")
    special_start, special_end = split_sections(lines, "SPECIALNETS")

    kept = []
    held = []
    blockages = []
    for name, first, last in entries(lines, net_start, net_end):
        clean = name.replace("\\", "")
        text = " ".join(line.strip() for line in lines[first:last + 1])
        header, _, wiring = text.partition("+ ROUTED")
        if args.route:
            free = any(fnmatch.fnmatchcase(clean, pattern) for pattern in args.route)
        else:
            free = "+ USE CLOCK" not in header
        if free and args.route_layers and wiring:
            layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", wiring))
            for word in re.findall(r"\S+", wiring):
                if word in vias:
                    layers |= vias[word]
            free = layers <= allowed
        if free:
            kept.append("\n".join(lines[first:last + 1]))
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        widths = {}
        extra = {}
        for layer, width in lef_widths.items():
            default = round(width * units)
            widths[(layer, True)] = default
            widths[(layer, False)] = default
            if rule and layer in rules[rule.group(1)]:
                widths[(layer, False)] = rules[rule.group(1)][layer][0]
            if rule and layer in rules[rule.group(1)] and layer in args.grow_layers:
                rule_width, rule_spacing = rules[rule.group(1)][layer]
                extra[(layer, False)] = max(0, rule_spacing - round(lef_spacings.get(layer, 0) * units))
        connections = re.sub(r"\+ NONDEFAULTRULE \S+", "", header).rstrip(" ;")
        if not wiring:
            held.append(f"    {connections} ;")
            continue
        statements = special_wiring("+ ROUTED" + wiring, widths, extra)
        body = "\n      NEW ".join(statements)
        held.append(f"    {connections}\n      + ROUTED {body} ;")
        if args.clock_keep_out and "+ USE CLOCK" in header:
            for statement in statements:
                blockages.extend(keep_out(statement, args.clock_keep_out, args.keep_out_layers))

    output = lines[:special_start]
    if blockages:
        # The keep-out is drawn as the wires of a net of its own, which no pin joins, so that the
        # router keeps its routes out and takes the held wires under it as fixed.
        held.append("    - clock_keep_out\n      + ROUTED " + "\n      NEW ".join(blockages) + " ;")
    count = int(lines[special_start].split()[1]) + len(held)
    output.append(f"SPECIALNETS {count} ;")
    output += lines[special_start + 1:special_end]
    output += held
    output += lines[special_end:net_start]
    output.append(f"NETS {len(kept)} ;")
    output += kept
    output += lines[net_end:]
    with open(args.def_out, "w") as out:
        out.write("\n".join(output))
    print(f"held wires: {len(held)} nets held as special nets, {len(kept)} left to route"
          + (f", {len(blockages)} keep-out wires around the clock wires" if blockages else ""))


def keep_out(statement, distance, layers):
    """Keep-out wires around one special wiring statement, on those of the layers given that it
    lies on"""
    words = statement.split()
    via = re.search(r"\bVIA(\d)(\d)", statement)
    touched = {words[0]} | ({f"M{via.group(1)}", f"M{via.group(2)}"} if via else set())
    layers = [layer for layer in layers if layer in touched]
    if not layers:
        return []
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)", statement)]
    half = int(words[1]) // 2 if words[1].isdigit() and int(words[1]) else VIA_HALF
    x1 = min(x for x, _ in points) - half - distance
    y1 = min(y for _, y in points) - half - distance
    x2 = max(x for x, _ in points) + half + distance
    y2 = max(y for _, y in points) + half + distance
    x2 += (x2 - x1) % 2
    y2 += (y2 - y1) % 2
    if x2 - x1 >= y2 - y1:
        middle = (y1 + y2) // 2
        return [f"{layer} {y2 - y1} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )" for layer in layers]
    middle = (x1 + x2) // 2
    return [f"{layer} {x2 - x1} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )" for layer in layers]


# Half the size of a via's largest enclosure, for the keep-out around it
VIA_HALF = 60


def splice(args):
    base = open(args.def_in).read().split("\n")
    routed = open(args.routed).read().split("\n")
    start, end = split_sections(routed, "NETS")
    new = {}
    for name, first, last in entries(routed, start, end):
        new[name] = routed[first:last + 1]
    start, end = split_sections(base, "NETS")
    output = base[:start + 1]
    replaced = 0
    for name, first, last in entries(base, start, end):
        if name in new:
            output += new.pop(name)
            replaced += 1
        else:
            output += base[first:last + 1]
    if new:
        raise SystemExit(f"held wires: {len(new)} routed nets are not in {args.def_in}")
    output += base[end:]
    with open(args.def_out, "w") as out:
        out.write("\n".join(output))
    print(f"held wires: {replaced} nets spliced")
    if args.start:
        check(args, output)


def wiring_of(lines):
    """Each net's wiring statements, in a form that ignores their order"""
    start, end = split_sections(lines, "NETS")
    nets = {}
    for name, first, last in entries(lines, start, end):
        text = " ".join(line.strip() for line in lines[first:last + 1])
        header, _, wiring = text.partition("+ ROUTED")
        nets[name] = (header, sorted(part.strip(" ;") for part in re.split(r"\bNEW\b", wiring)))
    return nets


def check(args, spliced):
    """The routed nets on the allowed layers, free of violations, and what else moved"""
    failures = []
    start = wiring_of(open(args.start).read().split("\n"))
    final = wiring_of(spliced)
    routed = [name for name in final if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in args.nets)]
    allowed = set(args.layers) | {f"VIA{a[1:]}{b[1:]}" for a in args.layers for b in args.layers if int(b[1:]) == int(a[1:]) + 1}
    for name in routed:
        header, statements = final[name]
        if not statements or statements == [""]:
            failures.append(f"{name} is not routed")
            continue
        used = set()
        for statement in statements:
            words = statement.split()
            used.add(words[0])
            used |= {word for word in words if word.startswith("VIA")}
        if not used <= allowed:
            failures.append(f"{name} uses {' '.join(sorted(used - allowed))}")
    moved = [name for name in start if name in final and start[name][1] != final[name][1]]
    clocks = [name for name in moved if "+ USE CLOCK" in start[name][0]]
    if clocks:
        failures.append(f"clock nets changed: {' '.join(clocks[:10])}")
    if len(start) + len(routed) != len(final):
        failures.append(f"{len(start)} nets at the start and {len(routed)} routed, but {len(final)} now")
    own = 0
    held = 0
    with open(args.report) as report:
        for line in report:
            if line.strip().startswith("srcs:"):
                if "spare" in line or any(f"net:{name}" in line for name in routed):
                    own += 1
                else:
                    held += 1
    if own:
        failures.append(f"{own} routing violations on the routed nets or their cells, see {args.report}")
    print(f"held wires: {len(routed)} nets routed on {' '.join(sorted(allowed))}, {len(moved)} other nets rerouted, "
          f"0 of them clock nets" if not clocks else f"held wires: {len(clocks)} clock nets changed")
    print(f"held wires: {own} violations on the routed nets or their cells, {held} among the held wires and "
          "the clock keep-out, which the layout does not keep as the routing drew them")
    for failure in failures:
        print(f"held wires: FAIL {failure}")
    if failures:
        raise SystemExit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("def_in")
    hold_parser.add_argument("def_out")
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--route", nargs="*", default=[], help="patterns of the nets to route; default: all but clock nets")
    hold_parser.add_argument("--route-layers", nargs="*", default=[],
                             help="layers of the routing; a net with wiring on others is held too")
    hold_parser.add_argument("--clock-keep-out", type=int, default=0,
                             help="database units kept free of routing around every clock wire and via")
    hold_parser.add_argument("--keep-out-layers", nargs="*", default=[], help="layers of that keep-out")
    hold_parser.add_argument("--grow-layers", nargs="*", default=[], help="layers where rule spacing widens held wires")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("def_in")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("def_out")
    splice_parser.add_argument("--start", help="DEF before the change, for the check")
    splice_parser.add_argument("--report", help="the router's violations report")
    splice_parser.add_argument("--nets", nargs="*", default=[], help="patterns of the routed nets")
    splice_parser.add_argument("--layers", nargs="*", default=[], help="metal layers that they may use")
    args = parser.parse_args()
    if args.command == "hold":
        hold(args)
    else:
        splice(args)


if __name__ == "__main__":
    sys.exit(main())
