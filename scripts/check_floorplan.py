#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys


class ReadError(Exception):
    pass


# LEVELS
# Dies frozen with the RTL (the specification, section RTL freeze), in um
FROZEN_DIE = {
    "mru_lane": (63.684, 94.446),
    "sheratan_mru": (603.936, 209.520),
}
# The partition's outline was sized at 60% of the cell area with scan flops.
# We allow 3 points either way, because later RTL fixes move the cell area by
# a few percent. A figure outside the band means the netlist has grown or
# shrunk enough that the frozen outline needs a review.
PARTITION = {
    "utilization": (60.0, 57.0, 63.0),
    "aspect": (1.5, 0.02),
    "south_pins": ["lane_rclk", "lane_rst_n", "rx_*"],
    "top_layer": "M5",
}
TOP = {
    "top_layer": "M7",
    "power_layers": ["M8", "M9"],
    "partition": "mru_lane",
    "partitions": 8,
    "channel_um": 12.0,
    "corner_share": 0.05,
    "weight_memory": "fakeram_256x128",
    "memories": ["fakeram_256x128", "fakeram_32x46"],
    # The top grid leaves 2 um around each memory, so a cell closer than
    # that would stand on rails that are cut there.
    "keep_out_um": 2.0,
}
CHAIN_LIMIT = 1000
CHAIN_SPREAD = 0.05
SCAN_CLOCKS = {"scan_clk", "scan_mode"}
FIRST_STAGE = re.compile(r"_sync\.stage1\b")
SPARE = re.compile(r"^spare_")
TIE = re.compile(r"^TIE(HI|LO)")
# Flops kept out of the chains by design: the reset synchronizers and the memory hold
OUTSIDE_CHAINS = re.compile(r"reset_sync\.stage[12]\b|u_reset_ctrl\.memory_hold\b")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}
        self.boxes = {}


def read_lef(path, macros, layers):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    macro = None
    pin = None
    layer = None
    block = None
    skip_to = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if skip_to:
            if words[:2] == ["END", skip_to]:
                skip_to = None
            continue
        if words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
            skip_to = words[0]
            continue
        if macro is None:
            if words[0] == "MACRO" and len(words) == 2:
                macro = Macro(words[1])
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif layer and words[0] == "TYPE" and words[1] == "ROUTING":
                if layer not in layers:
                    layers.append(layer)
            elif layer and words[:2] == ["END", layer]:
                layer = None
            continue
        if pin is None and block is None:
            if words[0] == "CLASS":
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                try:
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                except (IndexError, ValueError):
                    raise ReadError(f"{path}:{number}: SIZE line not understood")
            elif words[0] == "PIN":
                pin = words[1]
                macro.boxes[pin] = []
                layer = None
            elif words[0] == "OBS":
                block = "OBS"
            elif words[:2] == ["END", macro.name]:
                macros[macro.name] = macro
                macro = None
            continue
        if block == "OBS":
            if words == ["END"]:
                block = None
            continue
        if words[0] == "DIRECTION":
            macro.directions[pin] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                numbers = [float(word) for word in words[1:] if word not in (";", "MASK")][-4:]
            except ValueError:
                raise ReadError(f"{path}:{number}: RECT line not understood")
            macro.boxes[pin].append((layer, *numbers))
        elif words[:2] == ["END", pin]:
            pin = None
    if macro is not None:
        raise ReadError(f"{path}: MACRO {macro.name} has no END")


# DEF

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.x = None
        self.y = None
        self.orient = None
        self.halo = None


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_layers = set()
        self.supply_pins = set()
        self.signal_layers = set()
        self.nets = {}


def statements(tokens, start, section):
    """Yield the token lists of one section's statements, up to END section."""
    index = start
    while True:
        if index >= len(tokens):
            raise ReadError(f"section {section} has no END")
        if tokens[index] == "END" and tokens[index + 1] == section:
            return index + 2, None
        end = index
        while tokens[end] != ";":
            end += 1
            if end >= len(tokens):
                raise ReadError(f"section {section} ends inside a statement")
        yield tokens[index:end]
        index = end + 1


def section(tokens, index, name):
    items = []
    generator = statements(tokens, index + 3, name)
    while True:
        try:
            items.append(next(generator))
        except StopIteration as stop:
            return stop.value[0], items


def points(words):
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            x, y = words[index + 1], words[index + 2]
            found.append((x, y))
            index += 4
        else:
            index += 1
    return found


def read_def(path):
    try:
        tokens = open(path).read().split()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    design = Design()
    index = 0
    skipped = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS",
               "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES"}
    try:
        while index < len(tokens):
            word = tokens[index]
            if word == "END" and tokens[index + 1] == "DESIGN":
                break
            if word in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                index, items = section(tokens, index, word)
                reader = {"COMPONENTS": read_components, "PINS": read_pins,
                          "BLOCKAGES": read_blockages, "SPECIALNETS": read_special_nets,
                          "NETS": read_nets}[word]
                reader(design, items)
                continue
            if word in skipped:
                index, _ = section(tokens, index, word)
                continue
            end = tokens.index(";", index)
            words = tokens[index:end]
            if word == "UNITS":
                design.units = int(words[3])
            elif word == "DIEAREA":
                corners = [(int(x), int(y)) for x, y in points(words)]
                if len(corners) != 2:
                    raise ReadError(f"{path}: the die is not a rectangle")
                design.die = (*corners[0], *corners[1])
            elif word == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x = int(words[7]) if "DO" in words else 1
                count_y = int(words[9]) if "BY" in words else 1
                step_x = int(words[11]) if "STEP" in words else 0
                design.rows.append((words[2], x, y, count_x, count_y, step_x))
            index = end + 1
    except (ValueError, IndexError) as error:
        raise ReadError(f"{path}: statement near token {index} not understood ({error})")
    if design.units is None or design.die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    return design


def read_components(design, items):
    for words in items:
        component = Component(unescape(words[1]), words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component.status = word
                component.x = int(words[index + 2])
                component.y = int(words[index + 3])
                component.orient = words[index + 5]
            elif word == "HALO":
                values = [value for value in words[index + 1:index + 6] if value != "SOFT"][:4]
                component.halo = tuple(int(value) for value in values)
        design.components[component.name] = component


def read_pins(design, items):
    for words in items:
        name = unescape(words[1])
        pin = {"net": None, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
        port = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "SPECIAL":
                pin["special"] = True
            elif word == "PORT" or (word == "LAYER" and port is None):
                port = {"layers": [], "place": None}
                pin["ports"].append(port)
                if word == "LAYER":
                    continue
            elif word == "LAYER":
                corners = points(words[index:index + 12])[:2]
                box = tuple(int(value) for corner in corners for value in corner)
                port["layers"].append((words[index + 1], box))
            elif word in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"layers": [], "place": None}
                    pin["ports"].append(port)
                port["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 1
        design.pins[name] = pin


def read_blockages(design, items):
    for words in items:
        corners = [(int(x), int(y)) for x, y in points(words)]
        if words[1] == "PLACEMENT" and len(corners) >= 2:
            design.blockages.append(("SOFT" in words, (*corners[0], *corners[1])))


def read_special_nets(design, items):
    for words in items:
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                if words[index + 1] not in ("*", "PIN"):
                    design.supply_pins.add((unescape(words[index + 1]), words[index + 2]))
                index += 4
            else:
                index += 1
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "RECT", "POLYGON"):
                design.special_layers.add(words[index + 1])


def read_nets(design, items):
    for words in items:
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            else:
                index += 1
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                design.signal_layers.add(words[index + 1])
        design.nets[name] = connections


# GEOMETRY

def transform(box, place, size):
    """Place a box of a cell or pin, given in its own frame, at (x, y) with a DEF orientation."""
    x0, y0, x1, y1 = box
    x, y, orient = place
    width, height = size
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        if orient == "N":
            corners.append((px, py))
        elif orient == "FN":
            corners.append((width - px, py))
        elif orient == "S":
            corners.append((width - px, height - py))
        elif orient == "FS":
            corners.append((px, height - py))
        else:
            raise ReadError(f"orientation {orient} is not handled")
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


class Layout:
    def __init__(self, design, macros, routing_layers):
        self.design = design
        self.macros = macros
        self.routing_layers = routing_layers
        self.dbu = design.units
        missing = sorted({c.master for c in design.components.values() if c.master not in macros})
        if missing:
            raise ReadError(f"no LEF for {', '.join(missing[:5])}")
        self.drivers = {}
        self.loads = {}
        self.net_of = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if self.is_output(instance, pin):
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def is_output(self, instance, pin):
        if instance == "PIN":
            return self.design.pins.get(pin, {}).get("direction") == "INPUT"
        component = self.design.components.get(instance)
        if component is None:
            raise ReadError(f"net names the unknown instance {instance}")
        return self.macros[component.master].directions.get(pin) == "OUTPUT"

    def box(self, component):
        master = self.macros[component.master]
        size = (round(master.width * self.dbu), round(master.height * self.dbu))
        return transform((0, 0, *size), (component.x, component.y, component.orient), size)

    def microns(self, value):
        return value / self.dbu

    def layer_rank(self, layer):
        if layer not in self.routing_layers:
            raise ReadError(f"layer {layer} is not a routing layer of the technology LEF")
        return self.routing_layers.index(layer)

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return None
        return found[0]

    def pins_of(self, instance):
        master = self.macros[self.design.components[instance].master]
        return master.directions

    def is_flop(self, instance):
        directions = self.pins_of(instance)
        return "CLK" in directions and "GCLK" not in directions and ("QN" in directions or "Q" in directions)

    def tied(self, instance, pin):
        """On a net that a tie cell alone drives, or on a supply net."""
        net = self.net_of.get((instance, pin))
        if net is None:
            return (instance, pin) in self.design.supply_pins
        driver = self.driver(net)
        if driver is None or driver[0] == "PIN":
            return False
        return bool(TIE.match(self.design.components[driver[0]].master))


def standard_cells(layout):
    for component in layout.design.components.values():
        kind = layout.macros[component.master].kind
        if kind.startswith("CORE") and "WELLTAP" not in kind and "SPACER" not in kind:
            yield component


def blocks(layout):
    for component in layout.design.components.values():
        if layout.macros[component.master].kind.startswith("BLOCK"):
            yield component


def core_box(design):
    if not design.rows:
        raise ReadError("the DEF has no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x in design.rows:
        boxes.append((x, y, x + count_x * step_x, y))
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    row_height = min(b[1] for b in boxes[1:]) - y0 if len(boxes) > 1 else 0
    y1 = max(box[1] for box in boxes) + row_height
    return (x0, y0, x1, y1)


# SETTINGS

def read_settings(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    for line in lines:
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name, path):
    value = settings.get(name)
    if value is None:
        raise ReadError(f"{path} does not set {name}")
    if "$" in value:
        raise ReadError(f"{path} sets {name} from a make expression, which this check can't evaluate")
    return value


# RULES

class Report:
    def __init__(self):
        self.missed = 0
        self.rules = 0

    def rule(self, name, passed, figure):
        self.rules += 1
        if not passed:
            self.missed += 1
        print(f"{'PASS' if passed else 'MISS'}  {name:12s} {figure}")


def pin_place(design, name):
    pin = design.pins[name]
    placed = [port for port in pin["ports"] if port["place"]]
    if not placed:
        return None
    return placed[0]["place"]


def pin_side(design, name):
    place = pin_place(design, name)
    if place is None:
        return None, None
    x, y, _ = place
    x0, y0, x1, y1 = design.die
    if y == y0 or abs(y - y0) <= 100:
        return "south", x
    if y == y1 or abs(y - y1) <= 100:
        return "north", x
    if abs(x - x0) <= 100:
        return "west", x
    if abs(x - x1) <= 100:
        return "east", x
    return "inside", x


def signal_pins(design):
    return sorted(name for name, pin in design.pins.items()
                  if not pin["special"] and pin["use"] not in ("POWER", "GROUND"))


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns)


def check_die(report, layout, level):
    width, height = FROZEN_DIE[level]
    x0, y0, x1, y1 = layout.design.die
    found = (layout.microns(x1 - x0), layout.microns(y1 - y0))
    passed = (x0, y0) == (0, 0) and all(abs(a - b) < 0.0005 for a, b in zip(found, (width, height)))
    report.rule("frozen outline", passed,
                f"die {found[0]:.3f} x {found[1]:.3f} um from ({layout.microns(x0):g}, {layout.microns(y0):g}),"
                f" frozen {width:.3f} x {height:.3f} um from the origin")


def check_utilization(report, layout, floorplan):
    target, low, high = PARTITION["utilization"]
    core = core_box(floorplan.design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / layout.dbu ** 2
    cell_area = sum(floorplan.macros[c.master].width * floorplan.macros[c.master].height
                    for c in standard_cells(floorplan))
    share = 100.0 * cell_area / core_area
    passed = low <= share <= high
    report.rule("utilization", passed,
                f"{share:.1f}% of the core ({cell_area:.0f} of {core_area:.0f} um2) at the floorplan,"
                f" band {low:.0f} to {high:.0f}% around {target:g}%")


def check_partition_outline(report, layout):
    target, tolerance = PARTITION["aspect"]
    core = core_box(layout.design)
    width = layout.microns(core[2] - core[0])
    height = layout.microns(core[3] - core[1])
    ratio = height / width
    passed = abs(ratio - target) <= tolerance * target
    blocks_found = [c.name for c in blocks(layout)]
    passed = passed and not blocks_found
    report.rule("outline", passed,
                f"core {width:.2f} x {height:.2f} um, height to width {ratio:.3f} (planned {target:g}"
                f" within {100 * tolerance:.0f}%); {len(blocks_found)} macros")


def check_partition_pins(report, layout):
    design = layout.design
    wrong = []
    counts = {"south": 0, "north": 0}
    for name in signal_pins(design):
        side, _ = pin_side(design, name)
        wanted = "south" if matches(name, PARTITION["south_pins"]) else "north"
        if side == wanted:
            counts[side] += 1
        else:
            wrong.append(f"{name} ({side or 'unplaced'}, not {wanted})")
    report.rule("pins", not wrong,
                f"{counts['south']} lane pins south, {counts['north']} others north"
                + (f"; misplaced: {', '.join(wrong[:6])}" + (" and more" if len(wrong) > 6 else "")
                   if wrong else ""))


def lane_boxes(layout):
    lanes = {}
    for component in blocks(layout):
        if component.master == TOP["partition"]:
            match = re.search(r"(\d+)$", component.name)
            if not match:
                raise ReadError(f"partition {component.name} has no lane number")
            lanes[int(match.group(1))] = (component, layout.box(component))
    if len(lanes) != TOP["partitions"]:
        raise ReadError(f"{len(lanes)} partitions in the DEF, planned {TOP['partitions']}")
    return lanes


def check_top_outline(report, layout):
    lanes = lane_boxes(layout)
    core = core_box(layout.design)
    problems = []
    channels = []
    for lane in sorted(lanes):
        component, box = lanes[lane]
        if component.orient != "N":
            problems.append(f"u_lane_{lane} is {component.orient}")
        if box[1] != core[1]:
            problems.append(f"{component.name} is {layout.microns(box[1] - core[1]):.2f} um off the south core edge")
        if lane + 1 in lanes:
            channels.append(layout.microns(lanes[lane + 1][1][0] - box[2]))
    if min(channels) < 0:
        problems.append("partitions overlap")
    widest = max(channels)
    if widest > TOP["channel_um"]:
        problems.append(f"a channel of {widest:.2f} um")
    report.rule("outline", not problems,
                f"{len(lanes)} partitions in one row on the south core edge, channels"
                f" {min(channels):.2f} to {widest:.2f} um (at most {TOP['channel_um']:g})"
                + (f"; {', '.join(problems)}" if problems else ""))
    return lanes


def check_top_pins(report, layout, lanes):
    design = layout.design
    die_width = design.die[2] - design.die[0]
    wrong = []
    counts = {"lane": 0, "tone_cut": 0, "other": 0}
    tone_cuts = [name for name in signal_pins(design) if name.startswith("tone_cut[")]
    per_lane = max(1, len(tone_cuts) // len(lanes))
    for name in signal_pins(design):
        side, x = pin_side(design, name)
        match = re.fullmatch(r"(lane_rclk|lane_rst_n|rx_marker|rx_valid|rx_i|rx_q)\[(\d+)\]", name)
        if match:
            bit = int(match.group(2))
            lane = bit // 12 if match.group(1) in ("rx_i", "rx_q") else bit
            box = lanes[lane][1]
            if side == "south" and box[0] <= x <= box[2]:
                counts["lane"] += 1
            else:
                wrong.append(f"{name} ({side}, not south under u_lane_{lane})")
            continue
        match = re.fullmatch(r"tone_cut\[(\d+)\]", name)
        if match:
            lane = int(match.group(1)) // per_lane
            box = lanes[lane][1]
            if side == "north" and box[0] <= x <= box[2]:
                counts["tone_cut"] += 1
            else:
                wrong.append(f"{name} ({side}, not north over u_lane_{lane})")
            continue
        if name == "core_clk" and (side != "north" or x - design.die[0] > TOP["corner_share"] * die_width):
            wrong.append(f"core_clk ({side}, {layout.microns(x - design.die[0]):.1f} um from the west edge)")
        elif side != "north":
            wrong.append(f"{name} ({side}, not north)")
        else:
            counts["other"] += 1
    report.rule("pins", not wrong,
                f"{counts['lane']} lane pins south under their partitions, {counts['tone_cut']} tone-cut"
                f" pins north over their lanes, {counts['other']} others north, core_clk at the"
                f" northwest corner" + (f"; misplaced: {', '.join(wrong[:6])}"
                                         + (" and more" if len(wrong) > 6 else "") if wrong else ""))


def memories(layout):
    found = [c for c in blocks(layout) if c.master in TOP["memories"]]
    if not found:
        raise ReadError("the top holds no memories")
    return found


def check_keep_outs(report, layout, lanes):
    design = layout.design
    keep_out = TOP["keep_out_um"]
    problems = []
    closest = None
    cells = [(c.name, layout.box(c)) for c in standard_cells(layout) if c.x is not None]
    row_boxes = []
    for site, x, y, count_x, count_y, step_x in design.rows:
        row_boxes.append((x, y, x + count_x * step_x, y + 1))
    for memory in memories(layout):
        box = layout.box(memory)
        nearest_cell = min((gap(box, other) for _, other in cells), default=None)
        nearest_row = min((gap(box, row) for row in row_boxes), default=None)
        for figure in (nearest_cell, nearest_row):
            if figure is not None and (closest is None or figure < closest):
                closest = figure
        if memory.halo is None and (nearest_row is None or layout.microns(nearest_row) < keep_out):
            problems.append(f"{memory.name} has rows {layout.microns(nearest_row):.2f} um away and no halo")
        if nearest_cell is not None and layout.microns(nearest_cell) < keep_out:
            problems.append(f"a cell {layout.microns(nearest_cell):.2f} um from {memory.name}")
    open_channels = 0
    for lane in sorted(lanes):
        if lane + 1 not in lanes:
            continue
        # Half a micron at each side is left to the partitions' own rounding.
        inset = layout.dbu // 2
        channel = (lanes[lane][1][2] + inset, lanes[lane][1][1] + inset,
                   lanes[lane + 1][1][0] - inset, lanes[lane][1][3] - inset)
        covered = any(b[0] <= channel[0] and b[2] >= channel[2] and b[1] <= channel[1] and b[3] >= channel[3]
                      for _, b in design.blockages)
        if not covered:
            open_channels += 1
    if open_channels:
        problems.append(f"{open_channels} channels without a placement blockage")
    report.rule("keep-outs", not problems,
                f"nearest row or cell {layout.microns(closest):.2f} um from a memory (at least {keep_out:g}),"
                f" {len(lanes) - 1 - open_channels} of {len(lanes) - 1} channels blocked"
                + (f"; {', '.join(problems[:4])}" if problems else ""))


def pin_edge(macro):
    xs = []
    ys = []
    for pin, boxes in macro.boxes.items():
        if pin in ("VDD", "VSS"):
            continue
        for _, x0, y0, x1, y1 in boxes:
            xs.append((x0 + x1) / 2)
            ys.append((y0 + y1) / 2)
    if not xs:
        raise ReadError(f"{macro.name} has no signal pin shapes in its LEF")
    edges = {"west": max(xs), "east": macro.width - min(xs),
             "south": max(ys), "north": macro.height - min(ys)}
    return min(edges, key=edges.get)


def turned(edge, orient):
    flips = {"N": {}, "FN": {"west": "east", "east": "west"},
             "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
             "FS": {"south": "north", "north": "south"}}
    if orient not in flips:
        raise ReadError(f"orientation {orient} is not handled")
    return flips[orient].get(edge, edge)


def check_macros(report, layout, lanes):
    problems = []
    facing = 0
    found = memories(layout)
    for memory in found:
        master = layout.macros[memory.master]
        if memory.master == TOP["weight_memory"] and memory.orient not in ("N", "FN"):
            problems.append(f"{memory.name} is {memory.orient}, not R0 or MY")
        owner = memory.name.split(".")[0] + "."
        logic = [layout.box(c) for c in standard_cells(layout)
                 if c.name.startswith(owner) and c.x is not None]
        if not logic:
            problems.append(f"no placed logic of {owner[:-1]}")
            continue
        centre_x = sum((b[0] + b[2]) / 2 for b in logic) / len(logic)
        centre_y = sum((b[1] + b[3]) / 2 for b in logic) / len(logic)
        box = layout.box(memory)
        edge = turned(pin_edge(master), memory.orient)
        toward = {"west": centre_x < (box[0] + box[2]) / 2, "east": centre_x > (box[0] + box[2]) / 2,
                  "south": centre_y < (box[1] + box[3]) / 2, "north": centre_y > (box[1] + box[3]) / 2}[edge]
        if toward:
            facing += 1
        else:
            problems.append(f"{memory.name} has its pins {edge}, away from its logic")
    turned_lanes = [c.name for c, _ in lanes.values() if c.orient != "N"]
    if turned_lanes:
        problems.append(f"partitions not R0: {', '.join(turned_lanes)}")
    orients = sorted({f"{m.master} {'R0' if m.orient == 'N' else 'MY' if m.orient == 'FN' else m.orient}"
                      for m in found})
    report.rule("macros", not problems,
                f"{facing} of {len(found)} memories with pins facing their logic ({', '.join(orients)}),"
                f" partitions R0" + (f"; {', '.join(problems[:4])}" if problems else ""))


def clock_roots(layout, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = {"?"}
    driver = layout.driver(net)
    if driver is None:
        return memo[net]
    instance, pin = driver
    if instance == "PIN":
        memo[net] = {pin}
        return memo[net]
    directions = layout.pins_of(instance)
    if "GCLK" in directions:
        inputs = ["CLK"]
    elif layout.is_flop(instance) or layout.macros[layout.design.components[instance].master].kind.startswith("BLOCK"):
        return memo[net]
    else:
        inputs = [p for p, d in directions.items() if d == "INPUT"]
    roots = set()
    for input_pin in inputs:
        source = layout.net_of.get((instance, input_pin))
        roots |= clock_roots(layout, source, memo) if source else {"?"}
    memo[net] = roots
    return roots


def domain_of(layout, flop, memo):
    net = layout.net_of.get((flop, "CLK"))
    if net is None:
        return "?"
    roots = clock_roots(layout, net, memo) - SCAN_CLOCKS
    return roots.pop() if len(roots) == 1 else "?"


def back_through_buffers(layout, net):
    """Follow a net back through buffers and inverters to its first other driver."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = layout.driver(net)
        if driver is None or driver[0] == "PIN":
            return driver, net
        instance, _ = driver
        directions = layout.pins_of(instance)
        inputs = [p for p, d in directions.items() if d == "INPUT"]
        if len(inputs) != 1 or layout.is_flop(instance) or "GCLK" in directions:
            return driver, net
        net = layout.net_of.get((instance, inputs[0]))
        if net is None:
            return None, None
    return None, None


def spares(layout, on_chain, held_out):
    """Spare scan flops and clock gates that meet the exemption, and what is wrong with the others."""
    flops = set()
    gates = set()
    problems = []
    for name in sorted(layout.design.components):
        if not SPARE.match(name) or name in held_out:
            continue
        directions = layout.pins_of(name)
        if layout.is_flop(name) and "SI" in directions:
            kind, found = "flop", flops
        elif "GCLK" in directions:
            kind, found = "clock gate", gates
        else:
            continue
        loads = [load for pin, direction in sorted(directions.items()) if direction == "OUTPUT"
                 for load in layout.loads.get(layout.net_of.get((name, pin)), [])]
        if name in on_chain:
            # A spare flop that a change has put on a chain is an ordinary member of it.
            continue
        if not layout.tied(name, "CLK"):
            clock = layout.net_of.get((name, "CLK"))
            problems.append(f"spare {kind} {name} has its CLK on {clock or 'no net'}, not on a tie cell")
        elif loads:
            problems.append(f"spare {kind} {name} drives {'/'.join(loads[0])}")
        else:
            found.add(name)
    return flops, gates, problems


def check_held_out(layout, on_chain, held_out):
    """Scan flops that a change keeps out of the chains on purpose: listed, on no chain, SE tied."""
    problems = []
    for name in sorted(held_out):
        if name not in layout.design.components:
            problems.append(f"held-out flop {name} is not in the layout")
        elif "SI" not in layout.pins_of(name) or not layout.is_flop(name):
            problems.append(f"held-out flop {name} is no scan flop")
        elif name in on_chain:
            problems.append(f"held-out flop {name} is on a chain")
        elif not layout.tied(name, "SE"):
            problems.append(f"held-out flop {name} has its SE on {layout.net_of.get((name, 'SE')) or 'no net'}, not on a tie cell")
    return problems


def check_chains(report, layout, settings, config, level, held_out):
    design = layout.design
    domains_setting = setting(settings, "SCAN_DOMAINS", config).split()
    planned = dict(zip(domains_setting[0::2], (int(n) for n in domains_setting[1::2])))
    memo = {}
    chains = []
    problems = []
    on_chain = set()
    outputs = [name for name in signal_pins(design) if re.fullmatch(r"scan_out\[\d+\]", name)]
    if not outputs:
        raise ReadError("no scan_out ports in the DEF")
    for port in sorted(outputs, key=lambda name: int(re.search(r"\d+", name).group())):
        net = design.pins[port]["net"]
        flops = []
        while True:
            driver, net = back_through_buffers(layout, net)
            if driver is None:
                problems.append(f"{port} is broken after {len(flops)} flops")
                break
            instance, pin = driver
            if instance == "PIN":
                start = pin
                break
            if layout.macros[design.components[instance].master].kind.startswith("BLOCK"):
                start = f"{instance}/{pin}"
                flops = None
                break
            if "SI" not in layout.pins_of(instance):
                problems.append(f"{port} reaches {instance}/{pin}, not a scan flop")
                break
            if instance in on_chain:
                problems.append(f"{instance} is on two chains")
                break
            flops.append(instance)
            on_chain.add(instance)
            enable, _ = back_through_buffers(layout, layout.net_of.get((instance, "SE")))
            if enable != ("PIN", "scan_en"):
                problems.append(f"{instance} takes its shift enable from {enable}")
            net = layout.net_of.get((instance, "SI"))
        if flops is None:
            continue
        if not flops:
            continue
        domains = {domain_of(layout, flop, memo) for flop in flops}
        domain = domains.pop() if len(domains) == 1 else None
        if domain is None or domain == "?":
            problems.append(f"{port} mixes or loses clock domains")
        if FIRST_STAGE.search(flops[0]):
            problems.append(f"{port} ends on {flops[0]}")
        chains.append((port, domain, len(flops)))
    problems += check_held_out(layout, on_chain, held_out)
    spare_flops, spare_gates, spare_problems = spares(layout, on_chain, held_out)
    problems += spare_problems
    scan_flops = [c.name for c in design.components.values()
                  if "SI" in layout.macros[c.master].directions and layout.is_flop(c.name)]
    unchained = [name for name in scan_flops if name not in on_chain and name not in spare_flops and name not in held_out]
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain ({unchained[0]})")
    plain = [c.name for c in design.components.values()
             if layout.is_flop(c.name) and "SI" not in layout.macros[c.master].directions
             and not OUTSIDE_CHAINS.search(c.name)]
    if plain:
        problems.append(f"{len(plain)} flops without scan besides the reset synchronizers and the memory hold ({plain[0]})")
    if not chains:
        raise ReadError(f"no chain of {level} reaches a flop")
    counted = {}
    for _, domain, _ in chains:
        counted[domain] = counted.get(domain, 0) + 1
    if counted != planned:
        problems.append(f"chains by clock {counted}, SCAN_DOMAINS plans {planned}")
    # Balance is each chain's distance from the level's mean length, as the specification defines it
    lengths = [length for _, _, length in chains]
    longest = max(lengths)
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) for length in lengths) / mean
    if longest > CHAIN_LIMIT:
        problems.append(f"a chain of {longest} flops")
    if spread > CHAIN_SPREAD:
        problems.append(f"lengths {min(lengths)} to {longest} lie up to {100 * spread:.1f}% from the mean of {mean:.1f}")
    by_domain = []
    for domain in sorted(counted, key=str):
        own = [length for _, d, length in chains if d == domain]
        by_domain.append(f"{domain} {len(own)} x {min(own)}" + (f" to {max(own)}" if max(own) != min(own) else ""))
    report.rule("chains", not problems,
                f"{len(chains)} chains ({', '.join(by_domain)}), longest {longest} (at most {CHAIN_LIMIT}),"
                f" at most {100 * spread:.1f}% from the mean (limit {100 * CHAIN_SPREAD:.0f}%),"
                f" {len(spare_flops)} spare flops and {len(spare_gates)} spare clock gates exempt"
                f" (unchained, clock tied, no load)"
                + (f", {len(held_out)} flops held out as listed (SE tied)" if held_out else "")
                + (f"; {'; '.join(problems[:4])}" if problems else ""))


def check_layers(report, layout, settings, config, level):
    design = layout.design
    rules = PARTITION if level == "partition" else TOP
    top_layer = rules["top_layer"]
    set_top = setting(settings, "MAX_ROUTING_LAYER", config)
    set_bottom = setting(settings, "MIN_ROUTING_LAYER", config)
    limit = layout.layer_rank(top_layer)
    problems = []
    if set_top != top_layer:
        problems.append(f"MAX_ROUTING_LAYER is {set_top}")
    layout.layer_rank(set_bottom)
    pin_layers = set()
    for name in signal_pins(design):
        for port in design.pins[name]["ports"]:
            pin_layers |= {layer for layer, _ in port["layers"]}
    high_pins = sorted(layer for layer in pin_layers if layout.layer_rank(layer) > limit)
    if high_pins:
        problems.append(f"pins on {', '.join(high_pins)}")
    high_wires = sorted(layer for layer in design.signal_layers if layout.layer_rank(layer) > limit)
    if high_wires:
        problems.append(f"signal wires on {', '.join(high_wires)}")
    supply = sorted(design.special_layers, key=layout.layer_rank)
    if level == "partition":
        high = [layer for layer in supply if layout.layer_rank(layer) > limit]
        if high:
            problems.append(f"supply on {', '.join(high)}")
    else:
        for layer in rules["power_layers"]:
            if layer not in design.special_layers:
                problems.append(f"no supply mesh on {layer}")
    report.rule("layers", not problems,
                f"signals {set_bottom} to {set_top} (planned M1 to {top_layer}), pins on"
                f" {', '.join(sorted(pin_layers, key=layout.layer_rank))}, supply on {', '.join(supply)}"
                + (f"; {', '.join(problems)}" if problems else ""))


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["mru_lane", "sheratan_mru"])
    parser.add_argument("--placed", help="placed DEF with stitched chains")
    parser.add_argument("--floorplan", help="floorplan DEF")
    parser.add_argument("--config", help="the level's flow settings")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--held-out", help="file of scan flops kept out of the chains on purpose, one name a line")
    arguments = parser.parse_args()

    level = arguments.level
    placed_path = arguments.placed or f"build/{level}/place.def"
    floorplan_path = arguments.floorplan or f"build/{level}/floorplan.def"
    config = arguments.config or f"flow/{level}/config.mk"
    kind = "partition" if level == "mru_lane" else "top"

    report = Report()
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise ReadError("FLOW_HOME is not set, so the kit's LEF files can't be found")
        lef_files = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")))
        technology = [path for path in lef_files if "_tech_" in os.path.basename(path)]
        if len(technology) != 1:
            raise ReadError("the kit's technology LEF was not found")
        macros = {}
        routing_layers = []
        read_lef(technology[0], macros, routing_layers)
        for path in lef_files + arguments.lef:
            if path not in technology:
                read_lef(path, macros, routing_layers)
        settings = read_settings(config)
        placed = Layout(read_def(placed_path), macros, routing_layers)
        print(f"Floorplan check of {level}: {placed_path}, {config}")

        if kind == "partition":
            floorplan = Layout(read_def(floorplan_path), macros, routing_layers)
            check_die(report, placed, level)
            check_utilization(report, placed, floorplan)
            check_partition_outline(report, placed)
            check_partition_pins(report, placed)
        else:
            check_die(report, placed, level)
            lanes = check_top_outline(report, placed)
            check_top_pins(report, placed, lanes)
            check_keep_outs(report, placed, lanes)
            check_macros(report, placed, lanes)
        held_out = set()
        if arguments.held_out:
            try:
                held_out = {line.strip() for line in open(arguments.held_out) if line.strip()}
            except OSError as error:
                raise ReadError(f"the list of held-out flops can't be read: {error}")
            if not held_out:
                raise ReadError(f"{arguments.held_out} lists no flop")
        check_chains(report, placed, settings, config, level, held_out)
        check_layers(report, placed, settings, config, kind)
    except ReadError as error:
        print(f"ERROR  {error}")
        print(f"Floorplan check of {level}: could not be completed")
        return 2
    except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        print(f"ERROR  the inputs hold something this check does not understand ({type(error).__name__}: {error})")
        print(f"Floorplan check of {level}: could not be completed")
        return 2

    print(f"Floorplan check of {level}: {report.rules - report.missed} of {report.rules} rules met")
    return 1 if report.missed else 0


if __name__ == "__main__":
    sys.exit(main())
