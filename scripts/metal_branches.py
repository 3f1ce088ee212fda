#!/usr/bin/env python3
"""Route a metal-only edit as branches of the nets that it changes, holding every other wire.

prepare: compares the routed DEF before the edit with the DEF that the edit wrote (same wiring,
         new connections). A pin that left a net frees the wiring that led only to it, which is
         cut back to the nearest junction, but never above the highest layer given. A pin that
         joined an existing net is routed as a branch: a net of its own from the pin to a tap on
         the nearest of that net's wires on the tap layers. Nets that the edit made are routed
         whole. Every other net is held as a special net.
splice:  the pruned wiring and the routed branches go back into the edited DEF, and the result
         is checked: branches on the allowed layers only, and every wire and via above them as
         it was.
"""

import argparse
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import held_wires  # noqa: E402


def metal(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else None


def via_layers(name, vias):
    return vias.get(name, set())


def read_pin_shapes(paths):
    """Rects in um of every pin of every macro of the LEFs, by layer"""
    shapes = {}
    sizes = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and words[0] == "RECT":
                    shapes.setdefault((macro, pin), []).append((layer, tuple(float(w) for w in words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return shapes, sizes


def place_rect(rect, x, y, width, height, orient, units):
    x1, y1, x2, y2 = (round(value * units) for value in rect)
    w, h = round(width * units), round(height * units)
    if orient in ("FS", "S"):
        y1, y2 = h - y2, h - y1
    if orient in ("FN", "S"):
        x1, x2 = w - x2, w - x1
    return x + x1, y + y1, x + x2, y + y2


class Design:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.units = int(next(line for line in self.lines if line.startswith("UNITS DISTANCE")).split()[3])
        self.components = {}
        start, end = held_wires.split_sections(self.lines, "COMPONENTS")
        place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        for line in self.lines[start + 1:end]:
            match = place.match(line)
            if match:
                self.components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        self.nets = {}
        start, end = held_wires.split_sections(self.lines, "NETS")
        for name, first, last in held_wires.entries(self.lines, start, end):
            text = " ".join(line.strip() for line in self.lines[first:last + 1]).rstrip(" ;")
            header, _, wiring = text.partition("+ ROUTED")
            pins = re.findall(r"\( (\S+) (\S+) \)", header.split("+")[0])
            self.nets[name] = {"header": header.strip(), "pins": pins, "wiring": wiring}


class Element:
    """A wire, via or patch of a net's wiring, with the statement that draws it"""

    def __init__(self, kind, layer, points, text, layers):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.text = text
        self.layers = layers

    def touches(self, point, layer):
        if layer not in self.layers:
            return False
        if self.kind == "wire":
            (x1, y1), (x2, y2) = self.points
            return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2) \
                and (x1 == x2 == point[0] or y1 == y2 == point[1])
        return self.points[0] == point


def elements_of(wiring, vias):
    """The wiring statements of a net as elements, each redrawn as a statement of its own"""
    elements = []
    for statement in re.split(r"\bNEW\b", wiring):
        words = re.findall(r"\(|\)|[^\s()]+", statement.replace("+ ROUTED", ""))
        if not words:
            continue
        layer = words[0]
        position = 1
        taper = ""
        if position < len(words) and words[position] == "TAPER":
            taper = " TAPER"
            position += 1
        last = None
        while position < len(words):
            if words[position] == "(":
                close = words.index(")", position)
                point = words[position + 1:close]
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                if last is not None and (x, y) != last:
                    elements.append(Element("wire", layer, [last, (x, y)],
                                            f"{layer}{taper} ( {last[0]} {last[1]} ) ( {x} {y} )", {layer}))
                last = (x, y)
                position = close + 1
            elif words[position] == "RECT":
                close = words.index(")", position + 1)
                rect = " ".join(words[position + 2:close])
                elements.append(Element("patch", layer, [last], f"{layer}{taper} ( {last[0]} {last[1]} ) RECT ( {rect} )", {layer}))
                position = close + 1
            else:
                name = words[position]
                elements.append(Element("via", layer, [last], f"{layer}{taper} ( {last[0]} {last[1]} ) {name}",
                                        via_layers(name, vias) or {layer}))
                position += 1
        if last is not None and not any(element.points[-1] == last or element.points[0] == last for element in elements):
            elements.append(Element("point", layer, [last], None, {layer}))
    return elements


def prune(elements, anchors, ceiling):
    """Cut back the wiring that leads to no pin. anchors: (layer, x1, y1, x2, y2) of the pins that
    stay. Nothing on a metal above the ceiling, or a via up to one, is cut."""
    def anchored(point, layer):
        return any(layer == shape[0] and shape[1] <= point[0] <= shape[3] and shape[2] <= point[1] <= shape[4]
                   for shape in anchors)

    def high(element):
        return any(metal(layer) is not None and metal(layer) > ceiling for layer in element.layers)

    def loose(element, point, layer, alive):
        if anchored(point, layer):
            return False
        return not any(other is not element and other.kind != "patch" and other.touches(point, layer) for other in alive)

    alive = [element for element in elements if element.text]
    removed = []
    changed = True
    while changed:
        changed = False
        for element in list(alive):
            if high(element):
                continue
            metals = [layer for layer in element.layers if metal(layer) is not None]
            ends = element.points if element.kind == "wire" else element.points[:1]
            if any(loose(element, point, layer, alive) for point in ends for layer in metals):
                alive.remove(element)
                removed.append(element)
                changed = True
    return alive, removed


def pin_shapes(design, pins, shapes, sizes):
    result = []
    for instance, pin in pins:
        if instance == "PIN":
            continue
        key = instance.replace("\\", "")
        component = design.components.get(instance) or design.components.get(key)
        if component is None:
            raise SystemExit(f"metal branches: no component {instance}")
        master, x, y, orient = component
        width, height = sizes[master]
        for layer, rect in shapes.get((master, pin), []):
            result.append((layer, *place_rect(rect, x, y, width, height, orient, design.units)))
    return result


def nearest_tap(elements, point, layers):
    best = None
    for element in elements:
        if element.kind != "wire" or element.layer not in layers:
            continue
        (x1, y1), (x2, y2) = element.points
        x = min(max(point[0], min(x1, x2)), max(x1, x2))
        y = min(max(point[1], min(y1, y2)), max(y1, y2))
        gap = abs(x - point[0]) + abs(y - point[1])
        if best is None or gap < best[0]:
            best = (gap, element.layer, x, y)
    return best


# A clock tap is a square of this length along the wire, with this room on each side
TAP_LENGTH = 120
TAP_SPACING = 30


def replace_wiring(source, net, header, statements):
    """Replace a net's entry in a DEF's text"""
    start = source.index(f"\n    - {net} ", source.index("\nNETS "))
    end = source.index(";", start)
    body = "\n      + ROUTED " + "\n      NEW ".join(statements) if statements else ""
    return source[:start] + f"\n    {header}{body} " + source[end:]


def prepare(args):
    start = Design(args.start)
    edited = Design(args.edited)
    shapes, sizes = read_pin_shapes(args.lef)
    vias = held_wires.read_lef_vias(args.tech_lef)
    vias.update(held_wires.read_def_vias(start.lines))
    plan = {"pruned": {}, "branches": {}, "new": []}
    for name, net in edited.nets.items():
        if name not in start.nets:
            plan["new"].append(name)
            continue
        before = set(start.nets[name]["pins"])
        after = set(net["pins"])
        removed = before - after
        added = after - before
        if not removed and not added:
            continue
        elements = elements_of(start.nets[name]["wiring"], vias)
        if removed:
            if any(instance == "PIN" for instance, _ in before):
                raise SystemExit(f"metal branches: {name} has a port, which the edit may not change")
            anchors = pin_shapes(start, sorted(after & before), shapes, sizes)
            alive, cut = prune(elements, anchors, args.ceiling)
            plan["pruned"][name] = {"removed": sorted(map(list, removed)), "kept": [e.text for e in alive],
                                    "cut": [e.text for e in cut]}
            elements = alive
        # One branch for each cell that joins the net. A clock branch lands on the nearest of
        # the net's wires on the clock tap layers, any other on the nearest pin left on the net.
        by_cell = {}
        for instance, pin in sorted(added):
            by_cell.setdefault(instance, []).append([instance, pin])
        kept = sorted(after & before)
        for instance, pins in by_cell.items():
            places = pin_shapes(edited, [tuple(pin) for pin in pins], shapes, sizes)
            center = (sum((shape[1] + shape[3]) // 2 for shape in places) // len(places),
                      sum((shape[2] + shape[4]) // 2 for shape in places) // len(places))
            key = f"{name} {instance}"
            if "+ USE CLOCK" in start.nets[name]["header"]:
                tap = nearest_tap([e for e in elements if e.text], center, args.clock_tap_layers)
                if tap is None:
                    raise SystemExit(f"metal branches: {name} has no wire on {' '.join(args.clock_tap_layers)}")
                plan["branches"][key] = {"parent": name, "added": pins, "tap": list(tap[1:]), "pins": [],
                                         "gap_um": tap[0] / start.units}
                continue
            best = None
            for other in kept:
                for shape in pin_shapes(start, [other], shapes, sizes):
                    point = ((shape[1] + shape[3]) // 2, (shape[2] + shape[4]) // 2)
                    gap = abs(point[0] - center[0]) + abs(point[1] - center[1])
                    if best is None or gap < best[0]:
                        best = (gap, list(other))
            if best is None:
                raise SystemExit(f"metal branches: {name} has no pin left to join")
            # Cells that would land on the same pin share one branch, since a pin joins one net.
            shared = [entry for entry in plan["branches"].values()
                      if entry["parent"] == name and entry["pins"] == [best[1]]]
            if shared:
                shared[0]["added"] += pins
                shared[0]["gap_um"] = max(shared[0]["gap_um"], best[0] / start.units)
                continue
            plan["branches"][key] = {"parent": name, "added": pins, "tap": None, "pins": [best[1]],
                                     "gap_um": best[0] / start.units}
    json.dump(plan, open(args.plan, "w"), indent=1)

    # SCRATCH DEF
    # Held nets as special nets; the edit's own nets and the branches as regular nets, each
    # branch ending on a pin square on its tap.
    lines = list(edited.lines)
    start_index, end_index = held_wires.split_sections(lines, "NETS")
    entries = list(held_wires.entries(lines, start_index, end_index))
    replacement = {}
    for name, first, last in entries:
        if name in plan["pruned"]:
            header = edited.nets[name]["header"]
            kept = plan["pruned"][name]["kept"]
            body = ("\n      + ROUTED " + "\n      NEW ".join(kept)) if kept else ""
            replacement[name] = [f"    {header}{body} ;"]
    output = lines[:start_index + 1]
    for name, first, last in entries:
        output += replacement.get(name, lines[first:last + 1])
    output += lines[end_index:]
    with open(args.merged, "w") as out:
        out.write("\n".join(output))

    # The clock wire under each tap is cut for the routing only, with room for the tap square
    # and the spacing on each side, so that the tap is a pin of its own.
    source = open(args.merged).read()
    for branch in plan["branches"].values():
        if branch["tap"] is None:
            continue
        layer, x, y = branch["tap"]
        parent = elements_of(start.nets[branch["parent"]]["wiring"], vias)
        for element in parent:
            if element.kind == "wire" and element.layer == layer and element.touches((x, y), layer):
                (x1, y1), (x2, y2) = element.points
                gap = TAP_LENGTH // 2 + TAP_SPACING
                if y1 == y2:
                    low, high = sorted((x1, x2))
                    pieces = [((low, y), (x - gap, y)), ((x + gap, y), (high, y))]
                else:
                    low, high = sorted((y1, y2))
                    pieces = [((x, low), (x, y - gap)), ((x, y + gap), (x, high))]
                taper = " TAPER" if " TAPER " in element.text else ""
                text = "\n      NEW ".join(f"{layer}{taper} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )"
                                          for a, b in pieces if (a[0] < b[0] or a[1] < b[1]))
                statements = [other.text for other in parent if other.text and other is not element]
                source = replace_wiring(source, branch["parent"], start.nets[branch["parent"]]["header"],
                                        statements + ([text] if text else []))
                break
        else:
            raise SystemExit(f"metal branches: no wire of {branch['parent']} under its tap")
    trimmed = args.scratch + ".source"
    with open(trimmed, "w") as out:
        out.write(source)

    class Hold:
        pass
    hold = Hold()
    hold.def_in = trimmed
    hold.def_out = args.scratch
    hold.tech_lef = args.tech_lef
    hold.route = [args.new_nets]
    hold.route_layers = []
    hold.grow_layers = []
    hold.clock_keep_out = 0
    hold.keep_out_layers = []
    held_wires.hold(hold)

    scratch = open(args.scratch).read().split("\n")
    pins_start, pins_end = held_wires.split_sections(scratch, "PINS")
    nets_start, nets_end = held_wires.split_sections(scratch, "NETS")
    special_start, special_end = held_wires.split_sections(scratch, "SPECIALNETS")
    branch_nets = []
    tap_pins = []
    for index, (name, branch) in enumerate(sorted(plan["branches"].items())):
        branch_name = f"branch_{index}"
        connections = " ".join(f"( {instance} {pin} )" for instance, pin in branch["added"] + branch["pins"])
        if branch["tap"] is None:
            branch_nets.append(f"    - {branch_name} {connections} + USE SIGNAL ;")
        else:
            layer, x, y = branch["tap"]
            half = round(held_wires.read_lef_widths(args.tech_lef)[0][layer] * start.units) // 2
            along = TAP_LENGTH // 2
            horizontal = layer in ("M2", "M4", "M6")
            box = (-along, -half, along, half) if horizontal else (-half, -along, half, along)
            branch_nets.append(f"    - {branch_name} ( PIN tap_{index} ) {connections} + USE SIGNAL ;")
            tap_pins.append(f"    - tap_{index} + NET {branch_name} + DIRECTION INPUT + USE SIGNAL\n"
                            f"      + PORT\n        + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )\n"
                            f"        + FIXED ( {x} {y} ) N ;")
        branch["net"] = branch_name
    # The branch's pins leave their net's special entry, which keeps its wires.
    for index in range(special_start + 1, special_end):
        for branch in plan["branches"].values():
            if scratch[index].startswith(f"    - {branch['parent']} "):
                for instance, pin in branch["added"] + branch["pins"]:
                    scratch[index] = scratch[index].replace(f" ( {instance} {pin} )", "")
    count = int(scratch[pins_start].split()[1])
    nets_count = int(scratch[nets_start].split()[1])
    scratch = (scratch[:pins_start] + [f"PINS {count + len(tap_pins)} ;"] + scratch[pins_start + 1:pins_end]
               + tap_pins + scratch[pins_end:nets_start] + [f"NETS {nets_count + len(branch_nets)} ;"]
               + scratch[nets_start + 1:nets_end] + branch_nets + scratch[nets_end:])
    with open(args.scratch, "w") as out:
        out.write("\n".join(scratch))
    json.dump(plan, open(args.plan, "w"), indent=1)
    for name, entry in sorted(plan["pruned"].items()):
        print(f"metal branches: {name} lost {len(entry['removed'])} pins, {len(entry['cut'])} wires and vias cut back")
    for name, entry in sorted(plan["branches"].items()):
        if entry["tap"] is None:
            print(f"metal branches: {name} gains {len(entry['added'])} pins by a branch to its pin "
                  f"{' '.join(entry['pins'][0])}, {entry['gap_um']:.1f} um from them")
        else:
            print(f"metal branches: {name} gains {len(entry['added'])} pins by a branch to {entry['tap'][0]} "
                  f"at ({entry['tap'][1] / start.units:.3f}, {entry['tap'][2] / start.units:.3f}), "
                  f"{entry['gap_um']:.1f} um from them")
    print(f"metal branches: {len(plan['new'])} new nets")


def splice(args):
    plan = json.load(open(args.plan))
    merged = Design(args.merged)
    routed = Design(args.routed)
    start = Design(args.start)
    lines = merged.lines
    start_index, end_index = held_wires.split_sections(lines, "NETS")
    output = lines[:start_index + 1]
    branch_of = {entry["net"]: entry["parent"] for entry in plan["branches"].values()}
    extra = {}
    for branch, name in branch_of.items():
        wiring = routed.nets[branch]["wiring"]
        if not wiring.strip(" ;"):
            raise SystemExit(f"metal branches: {branch} of {name} is not routed")
        extra.setdefault(name, []).extend(part.replace("+ ROUTED", "").strip(" ;")
                                          for part in re.split(r"\bNEW\b", wiring) if part.strip(" ;"))
    failures = []
    for name, first, last in held_wires.entries(lines, start_index, end_index):
        if name in plan["new"]:
            entry = routed.nets[name]
            body = entry["wiring"].strip(" ;")
            output.append(f"    {merged.nets[name]['header']}" + (f"\n      + ROUTED {body}" if body else "") + " ;")
            if not body:
                failures.append(f"{name} is not routed")
        elif name in extra:
            statements = [part.strip(" ;") for part in re.split(r"\bNEW\b", merged.nets[name]["wiring"]) if part.strip(" ;")]
            statements += extra[name]
            output.append(f"    {merged.nets[name]['header']}\n      + ROUTED " + "\n      NEW ".join(statements) + " ;")
        else:
            output += lines[first:last + 1]
    output += lines[end_index:]
    with open(args.out, "w") as out:
        out.write("\n".join(output))

    # CHECKS
    allowed = set(args.layers) | {f"VIA{a[1:]}{b[1:]}" for a in args.layers for b in args.layers
                                  if int(b[1:]) == int(a[1:]) + 1}
    new_wiring = {name: routed.nets[name]["wiring"] for name in plan["new"]}
    new_wiring.update({branch: routed.nets[branch]["wiring"] for branch in branch_of})
    for name, wiring in new_wiring.items():
        used = set(re.findall(r"(?:ROUTED|NEW) (\S+)", wiring)) | set(re.findall(r"\bVIA\d+\w*", wiring))
        if not used <= allowed:
            failures.append(f"{name}'s new wiring uses {' '.join(sorted(used - allowed))}")
    final = Design(args.out)

    def upper(wiring):
        keep = []
        for part in re.split(r"\bNEW\b", wiring):
            words = part.replace("+ ROUTED", "").strip(" ;").split()
            if not words:
                continue
            tops = [int(top) for _, top in re.findall(r"\bVIA(\d)(\d)", " ".join(words))]
            if (metal(words[0]) or 0) > args.ceiling or any(top > args.ceiling for top in tops):
                keep.append(" ".join(words))
        return sorted(keep)

    moved_upper = [name for name in start.nets if name in final.nets
                   and upper(start.nets[name]["wiring"]) != upper(final.nets[name]["wiring"])]
    if moved_upper:
        failures.append(f"wiring above M{args.ceiling} changed on {' '.join(moved_upper[:10])}")
    changed = [name for name in start.nets if name in final.nets
               and sorted(re.split(r"\bNEW\b", start.nets[name]["wiring"])) != sorted(re.split(r"\bNEW\b", final.nets[name]["wiring"]))]
    own = 0
    with open(args.report) as report:
        for line in report:
            if line.strip().startswith("srcs:"):
                names = re.findall(r"net:(\S+)", line) + re.findall(r"inst:(\S+)", line)
                mine = [n for n in names if n in plan["new"] or n in branch_of or n.startswith("spare_")]
                parents = {branch_of.get(n, n) for n in names}
                # A branch touching its own net's held wires is no fault: they are one net.
                if mine and not (len(parents) == 1 and any(n in branch_of for n in names)):
                    own += 1
    if own:
        failures.append(f"{own} routing violations on the edit's nets, see {args.report}")
    print(f"metal branches: {len(plan['new'])} new nets and {len(branch_of)} branches routed on {' '.join(sorted(allowed))}; "
          f"{len(changed)} nets of the start changed, {len(moved_upper)} of them above M{args.ceiling}; "
          f"{own} routing violations on the edit's nets")
    for failure in failures:
        print(f"metal branches: FAIL {failure}")
    if failures:
        raise SystemExit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--start", required=True, help="routed DEF before the edit")
    first.add_argument("--edited", required=True, help="DEF that the edit wrote")
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--tech-lef", required=True)
    first.add_argument("--ceiling", type=int, default=4, help="highest metal that the edit may change")
    first.add_argument("--tap-layers", nargs="+", default=["M2", "M3", "M4"])
    first.add_argument("--clock-tap-layers", nargs="+", default=["M4"])
    first.add_argument("--plan", required=True)
    first.add_argument("--merged", required=True, help="edited DEF with the freed wiring cut back")
    first.add_argument("--scratch", required=True, help="DEF for the router")
    first.add_argument("--new-nets", required=True, help="name pattern of the nets that the edit made")
    second = commands.add_parser("splice")
    second.add_argument("--start", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--merged", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--report", required=True)
    second.add_argument("--ceiling", type=int, default=4)
    second.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4"])
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else splice(args)


if __name__ == "__main__":
    sys.exit(main())
