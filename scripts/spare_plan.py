#!/usr/bin/env python3
"""Place spare cell groups on a routed level so that every standard cell has a group in reach.

Reads the level's final DEF and the cell LEFs, covers every placed logic cell (not filler, decap
or tap) with as few groups as a cover finds, and picks a site for each spare near its group's
target. The layout is routed already, so a site is taken only where the filler leaves room with
a site to spare on each side, no wire on M2 comes near the cell's own M2 shapes, and every input
pin has an M2 track free above it for its tie. The plan is written as Tcl: each group's cells
with their masters, places and orientations.
"""

import argparse
import re
import sys

import numpy as np

# GROUP MIX
# The kinds follow the cells that the error cause ECO of release 1.1 added: inverters (94), AND-OR
# gates (110, as AO22 and AOI22 or OAI22), AND, NAND and NOR gates (75, as NAND2 and NOR2), XNOR2 (5),
# scan flops (88, as SDFH) and the fanout buffers of its larger nets (BUFx2, BUFx4). Every third group
# also holds a clock gate of the clock-gate wrapper's cell.
THRESHOLD = "R"
GROUP_CELLS = [
    ("sdfh", "SDFHx1"),
    ("inv", "INVx1"),
    ("nand", "NAND2x1"),
    ("nor", "NOR2x1"),
    ("xnor", "XNOR2x1"),
    ("aoi", "AOI22x1"),
    ("ao", "AO22x1"),
    ("buf2", "BUFx2"),
    ("buf4", "BUFx4"),
]
ALTERNATE_CELLS = {"xnor": ("xor", "XOR2x1"), "aoi": ("oai", "OAI22x1")}
CLOCK_GATE = ("icg", "ICGx1")
CLOCK_GATE_EVERY = 3

# Inputs of each kind, each tied low, in the order of the tie cell that feeds them
TIE_GROUPS = [
    ["sdfh", "icg", "inv", "buf2", "buf4"],
    ["nand", "nor", "xnor", "xor", "aoi", "oai", "ao"],
]


def read_lefs(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_geometry(paths, masters):
    """M1 input pin and M2 shapes of the named masters, in um from the cell's origin"""
    geometry = {}
    for path in paths:
        name = None
        pin = None
        direction = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1] if words[1] in masters else None
                    if name:
                        geometry[name] = {"inputs": {}, "m2": []}
                elif not name:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    direction = None
                elif words[0] == "DIRECTION":
                    direction = words[1]
                elif words[0] == "OBS":
                    pin = "OBS"
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    rect = tuple(float(word) for word in words[1:5])
                    if layer == "M2":
                        geometry[name]["m2"].append(rect)
                    elif layer == "M1" and pin not in (None, "OBS") and (direction == "INPUT" or (direction == "OUTPUT" and "TIE" in name)):
                        geometry[name]["inputs"].setdefault(pin, []).append(rect)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return geometry


def read_via_m2(path):
    """M2 shapes of the technology LEF's vias, in database units of 1 nm"""
    vias = {}
    via = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["VIA"] and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via and words[:1] == ["LAYER"]:
                layer = words[1].rstrip(";")
            elif via and words[:1] == ["RECT"] and layer == "M2":
                vias[via].append(tuple(round(float(word) * 1000) for word in words[1:5]))
            elif via and words[:2] == ["END", via]:
                via = None
    return vias


def read_cells(path, sizes, classes):
    """Centers in um of the placed logic cells of a DEF"""
    units = None
    centers = []
    skipped = {}
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = place.match(line)
                if not match:
                    if line.strip().startswith("-"):
                        raise SystemExit(f"spare plan: unparsed component line: {line.strip()}")
                    continue
                master = match.group(2)
                if master not in classes:
                    raise SystemExit(f"spare plan: no LEF for {master}")
                kind = classes[master]
                if kind != "CORE" and not kind.startswith("CORE TIE"):
                    skipped[kind] = skipped.get(kind, 0) + 1
                    continue
                width, height = sizes[master]
                x = int(match.group(4)) / units
                y = int(match.group(5)) / units
                orient = match.group(6)
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                centers.append((x + width / 2, y + height / 2))
    if units is None or not centers:
        raise SystemExit(f"spare plan: no units or no placed cells in {path}")
    return np.array(centers), skipped


def cells_in_reach(cells, points, reach):
    return [np.nonzero(((cells - point) ** 2).sum(axis=1) <= reach * reach)[0] for point in points]


def grid_cover(cells, reach):
    """Targets on an even grid whose squares fit in the reach, less those that cover no cell or
    only cells that others cover, then greedy targets for any cell left"""
    low = cells.min(axis=0)
    high = cells.max(axis=0)
    counts = np.maximum(np.ceil((high - low) / (reach * np.sqrt(2))).astype(int), 1)
    step = (high - low) / counts
    points = np.array([[low[0] + (i + 0.5) * step[0], low[1] + (j + 0.5) * step[1]]
                       for j in range(counts[1]) for i in range(counts[0])])
    near = cells_in_reach(cells, points, reach)
    keep = [index for index in range(len(points)) if len(near[index])]
    covered = np.zeros(len(cells))
    for index in keep:
        covered[near[index]] += 1
    for index in sorted(keep, key=lambda index: len(near[index])):
        if (covered[near[index]] >= 2).all():
            keep.remove(index)
            covered[near[index]] -= 1
    targets = [points[index] for index in keep]
    if (covered == 0).any():
        targets += greedy_cover(cells[covered == 0], reach, 2.0)
    return targets


def greedy_cover(cells, reach, pitch):
    """Targets on a grid of pitch um, picked greedily until every cell is within reach of one"""
    keys = np.floor(cells / pitch).astype(np.int64)
    candidates = np.unique(keys, axis=0)
    candidates = (candidates + 0.5) * pitch
    uncovered = np.ones(len(cells), dtype=bool)
    # Cells in reach of each candidate, as index arrays
    near = cells_in_reach(cells, candidates, reach)
    targets = []
    while uncovered.any():
        counts = np.array([uncovered[index].sum() for index in near])
        best = int(counts.argmax())
        if counts[best] == 0:
            raise SystemExit("spare plan: cells out of reach of every candidate")
        targets.append(candidates[best])
        uncovered[near[best]] = False
    return targets


class Layout:
    """Rows, occupied sites and M2 shapes of a routed DEF, in database units"""

    def __init__(self, path, sizes, classes, vias):
        self.rows = []
        self.shapes = {}
        self.clock_shapes = {}
        self.in_clock = False
        lines = open(path).read().split("\n")
        self.units = int(next(line for line in lines if line.startswith("UNITS DISTANCE")).split()[3])
        units = self.units
        for line in lines:
            if line.startswith("ROW "):
                words = line.split()
                self.rows.append((int(words[4]), words[5], int(words[3]), int(words[7]), int(words[11])))
            elif line.startswith("COMPONENTS"):
                break
        self.rows.sort()
        self.row_y = np.array([row[0] for row in self.rows])
        self.site = self.rows[0][4]
        self.height = int(np.diff(np.unique(self.row_y)).min())
        self.x0 = min(row[2] for row in self.rows)
        count = max((row[2] - self.x0) // self.site + row[3] for row in self.rows)
        self.used = np.zeros((len(self.rows), count), dtype=bool)
        for index, row in enumerate(self.rows):
            first = (row[2] - self.x0) // self.site
            self.used[index, :first] = True
            self.used[index, first + row[3]:] = True
        place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        section = None
        via_shapes = dict(vias)
        for line in lines:
            if line.startswith(("VIAS ", "COMPONENTS ", "SPECIALNETS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "VIAS" and line.strip().startswith("-"):
                name = line.split()[1]
                rects = [tuple(int(value) for value in match)
                         for match in re.findall(r"\+ RECT M2 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)]
                generated = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) \S+ (\S+).*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+).*\+ ROWCOL (\d+) (\d+)", line)
                if generated and "M2" in generated.group(3, 4):
                    # A generated via array's M2 part, from its cut size, enclosure and count
                    cut_x, cut_y = int(generated.group(1)), int(generated.group(2))
                    spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", line)
                    rows_count, columns = int(generated.group(9)), int(generated.group(10))
                    width = columns * cut_x + (columns - 1) * int(spacing.group(1))
                    height = rows_count * cut_y + (rows_count - 1) * int(spacing.group(2))
                    top = generated.group(4) == "M2"
                    enclose_x, enclose_y = (int(generated.group(7)), int(generated.group(8))) if top else \
                        (int(generated.group(5)), int(generated.group(6)))
                    rects.append((-width // 2 - enclose_x, -height // 2 - enclose_y, width // 2 + enclose_x, height // 2 + enclose_y))
                via_shapes[name] = rects
            elif section == "COMPONENTS":
                match = place.match(line)
                if not match:
                    continue
                master = match.group(2)
                if classes.get(master) == "CORE SPACER":
                    continue
                width, height = sizes[master]
                x, y = int(match.group(4)), int(match.group(5))
                if match.group(6) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.block(x, y, x + round(width * units), y + round(height * units))
            elif section == "NETS":
                # Supply rails are left out: every cell is drawn to sit between them.
                if line.strip().startswith("- "):
                    self.in_clock = False
                if "+ USE CLOCK" in line:
                    self.in_clock = True
                self.read_wiring(line, section, via_shapes)
        for key in self.shapes:
            self.shapes[key] = np.array(self.shapes[key])
        for key in self.clock_shapes:
            self.clock_shapes[key] = np.array(self.clock_shapes[key])

    def block(self, x1, y1, x2, y2):
        # Rows that a macro splits share their y, so the first row is found from below.
        first_row = np.searchsorted(self.row_y, y1 - self.height + 1, side="left")
        for index in range(first_row, len(self.rows)):
            if self.rows[index][0] >= y2:
                break
            first = max((x1 - self.x0) // self.site, 0)
            last = -(-(x2 - self.x0) // self.site)
            self.used[index, first:last] = True

    def add(self, x1, y1, x2, y2, shapes=None):
        shapes = self.shapes if shapes is None else shapes
        for bucket in range(int(min(y1, y2) // BUCKET), int(max(y1, y2) // BUCKET) + 1):
            shapes.setdefault(bucket, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def read_wiring(self, line, section, vias):
        words = re.findall(r"\(|\)|[^\s()]+", line)
        clock = self.in_clock and section == "NETS"
        if "M2" not in words and not clock:
            if not any(word in vias for word in words):
                return
        position = 0
        layer = None
        width = 0
        last = None
        while position < len(words):
            word = words[position]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[position + 1]
                position += 2
                width = 18
                if section == "SPECIALNETS" and position < len(words) and words[position].isdigit():
                    width = int(words[position])
                    position += 1
                last = None
                continue
            if word == "(" and layer:
                close = words.index(")", position)
                point = words[position + 1:close]
                if len(point) >= 2:
                    x = last[0] if point[0] == "*" else int(point[0])
                    y = last[1] if point[1] == "*" else int(point[1])
                    if last is not None and (x, y) != last:
                        half = width // 2
                        box = (min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half)
                        if layer == "M2":
                            self.add(*box)
                        if clock and layer in CLOCK_KEEP_OUT_LAYERS:
                            self.add(*box, shapes=self.clock_shapes)
                    elif clock and layer in CLOCK_KEEP_OUT_LAYERS:
                        self.add(x - CLOCK_VIA_HALF, y - CLOCK_VIA_HALF, x + CLOCK_VIA_HALF, y + CLOCK_VIA_HALF, shapes=self.clock_shapes)
                    last = (x, y)
                elif len(point) == 4 and layer == "M2" and last is not None:
                    pass
                position = close + 1
                continue
            if word == "RECT" and layer and last is not None and position + 5 < len(words) and words[position + 1] == "(":
                values = [int(value) for value in words[position + 2:position + 6]]
                if layer == "M2":
                    self.add(last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])
                position += 7
                continue
            if word in vias and last is not None:
                for x1, y1, x2, y2 in vias[word]:
                    self.add(last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)
            position += 1

    def clear(self, x1, y1, x2, y2, keep_out, shapes=None):
        """No M2 shape (or clock shape) within keep_out (along the track, across it) of the box"""
        shapes_of = self.shapes if shapes is None else shapes
        x1, y1, x2, y2 = x1 - keep_out[0], y1 - keep_out[1], x2 + keep_out[0], y2 + keep_out[1]
        for bucket in range(int(y1 // BUCKET), int(y2 // BUCKET) + 1):
            shapes = shapes_of.get(bucket)
            if shapes is None or not len(shapes):
                continue
            hit = (shapes[:, 0] < x2) & (shapes[:, 2] > x1) & (shapes[:, 1] < y2) & (shapes[:, 3] > y1)
            if hit.any():
                return False
        return True


BUCKET = 270
M2_SPACING = 18
# The extraction rules count a neighbour on the same layer up to 0.216 um away, so every spare and
# tie sits this far from each clock wire and via on the tie layers, with some room to route out,
# and the tie routing keeps out too. Clock wires above the tie layers are not kept out: the ties
# could not be routed then.
CLOCK_KEEP_OUT = 220
CLOCK_ROOM = 50
CLOCK_KEEP_OUT_LAYERS = ("M1", "M2", "M3")
CLOCK_VIA_HALF = 60
# The cell's own M2 shapes keep the spacing from any wire along their length and the kit's
# end-of-line room (0.124 um ahead, 0.07 um to each side) at their ends. A tie's landing on M2
# keeps the spacing across and some room ahead.
M2_END_AHEAD = 130
M2_END_SIDE = 70
M2_LANDING_KEEP_OUT = (60, M2_SPACING)
M2_TRACKS = (45, 81, 117, 153, 189)   # signal tracks on M2 within a row, from its bottom edge
PAD_SITES = 1


def transform(rect, x, y, height, orient, units):
    x1, y1, x2, y2 = (round(value * units) for value in rect)
    if orient == "FS":
        y1, y2 = height - y2, height - y1
    return x + x1, y + y1, x + x2, y + y2


def fits(layout, geometry, master, width, row_index, site):
    row_y, orient, _, _, _ = layout.rows[row_index]
    first = site - PAD_SITES
    last = site + width + PAD_SITES
    if first < 0 or last > layout.used.shape[1] or layout.used[row_index, first:last].any():
        return False
    x = layout.x0 + site * layout.site
    units = layout.units
    # The whole cell sits clear of the clock wires, so that its ties can stay clear of them too.
    if not layout.clear(x, row_y, x + width * layout.site, row_y + layout.height,
                        (CLOCK_KEEP_OUT + CLOCK_ROOM, CLOCK_KEEP_OUT + CLOCK_ROOM), layout.clock_shapes):
        return False
    for rect in geometry[master]["m2"]:
        x1, y1, x2, y2 = transform(rect, x, row_y, layout.height, orient, units)
        if not (layout.clear(x1, y1, x2, y2, (M2_SPACING, M2_SPACING))
                and layout.clear(x1 - M2_END_AHEAD, y1 - M2_END_SIDE, x1, y2 + M2_END_SIDE, (0, 0))
                and layout.clear(x2, y1 - M2_END_SIDE, x2 + M2_END_AHEAD, y2 + M2_END_SIDE, (0, 0))):
            return False
    tracks = [row_y + (offset if orient == "N" else layout.height - offset) for offset in M2_TRACKS]
    for rects in geometry[master]["inputs"].values():
        reachable = False
        for rect in rects:
            x1, y1, x2, y2 = transform(rect, x, row_y, layout.height, orient, units)
            middle = (x1 + x2) // 2
            for track in tracks:
                if y1 + 9 <= track <= y2 - 9 and layout.clear(middle - 32, track - 9, middle + 32, track + 9, M2_LANDING_KEEP_OUT) \
                        and layout.clear(middle - 32, track - 9, middle + 32, track + 9,
                                         (CLOCK_KEEP_OUT + CLOCK_ROOM, CLOCK_KEEP_OUT + CLOCK_ROOM), layout.clock_shapes):
                    reachable = True
                    break
            if reachable:
                break
        if not reachable:
            return False
    return True


def pick_site(layout, geometry, sizes, master, target, reach):
    """Nearest free site for a cell, by rows and sites around the target point"""
    units = layout.units
    width = round(sizes[master][0] * units) // layout.site
    target_x = round(target[0] * units)
    target_y = round(target[1] * units)
    rows = np.nonzero(np.abs(layout.row_y + layout.height // 2 - target_y) <= reach * units)[0]
    choices = []
    span = round(reach * units) // layout.site
    center = (target_x - layout.x0) // layout.site - width // 2
    for row_index in rows:
        gap_y = abs(layout.row_y[row_index] + layout.height // 2 - target_y)
        for site in range(max(center - span, 0), min(center + span, layout.used.shape[1] - width)):
            choices.append((abs(site - center) * layout.site + gap_y, row_index, site))
    choices.sort()
    for _, row_index, site in choices:
        if fits(layout, geometry, master, width, row_index, site):
            layout.used[row_index, site - PAD_SITES:site + width + PAD_SITES] = True
            row_y, orient = layout.rows[row_index][0], layout.rows[row_index][1]
            return layout.x0 + site * layout.site, row_y, orient
    raise SystemExit(f"spare plan: no site for {master} within {reach} um of {target}")


def group_cells(index):
    cells = []
    for kind, master in GROUP_CELLS:
        if index % 2 and kind in ALTERNATE_CELLS:
            kind, master = ALTERNATE_CELLS[kind]
        cells.append((kind, master))
    if index % CLOCK_GATE_EVERY == 0:
        cells.append(CLOCK_GATE)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um from any logic cell to a group")
    parser.add_argument("--margin", type=float, required=True, help="um kept for the group's own spread")
    parser.add_argument("--pitch", type=float, default=2.0, help="um between candidate targets")
    parser.add_argument("--search", type=float, default=6.0, help="um from its target that a spare may go")
    parser.add_argument("--cover", choices=["smaller", "greedy"], default="smaller",
                        help="smaller: the smaller of the grid and the greedy cover; greedy: targets on the cells alone")
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    sizes, classes = read_lefs(args.lef)
    cells, skipped = read_cells(args.def_file, sizes, classes)
    # The smaller of an even grid and a greedy cover: the grid serves a full rectangle, such as the
    # partition, and the greedy cover a sparse one, such as the top's band and channels.
    # A band with partitions below it wants the greedy cover, whose targets lie where the cells are:
    # the grid can put a target over a partition, out of a spare's search from any free site.
    greedy = greedy_cover(cells, args.reach - args.margin, args.pitch)
    targets = greedy if args.cover == "greedy" else min(grid_cover(cells, args.reach - args.margin), greedy, key=len)
    targets.sort(key=lambda point: (round(point[1] / 10), point[0]))

    tie = f"TIELOx1_ASAP7_75t_{THRESHOLD}"
    masters = {f"{master}_ASAP7_75t_{THRESHOLD}" for _, master in GROUP_CELLS + list(ALTERNATE_CELLS.values()) + [CLOCK_GATE]}
    masters.add(tie)
    geometry = read_geometry(args.lef, masters)
    vias = {}
    for name, rects in read_via_m2(args.lef[0]).items():
        vias[name] = rects
    layout = Layout(args.def_file, sizes, classes, vias)

    spares = 0
    ties = 0
    with open(args.plan, "w") as plan:
        plan.write("# generated by scripts/spare_plan.py, do not edit\n")
        plan.write(f"# {len(cells)} logic cells of {args.def_file}, reach {args.reach} um, margin {args.margin} um\n")
        plan.write("set spare_groups {\n")
        for index, target in enumerate(targets):
            members = [(kind, f"{master}_ASAP7_75t_{THRESHOLD}") for kind, master in group_cells(index)]
            for number, kinds in enumerate(TIE_GROUPS):
                if any(kind in kinds for kind, _ in members):
                    members.append((f"tie{number}", tie))
            # The largest cells first, since they find room hardest
            members.sort(key=lambda member: -sizes[member[1]][0])
            placed = []
            for kind, master in members:
                x, y, orient = pick_site(layout, geometry, sizes, master, target, args.search)
                placed.append(f"{{{kind} {master} {x} {y} {orient}}}")
                if master == tie:
                    ties += 1
                else:
                    spares += 1
            plan.write(f"    {{g{index} {{{' '.join(placed)}}}}}\n")
        plan.write("}\n")
        plan.write(f"set spare_tie_groups {{{' '.join('{' + ' '.join(kinds) + '}' for kinds in TIE_GROUPS)}}}\n")
    print(f"spare plan: {len(targets)} groups, {spares} spare gates and flops and {ties} tie cells "
          f"for {len(cells)} logic cells ({100.0 * (spares + ties) / len(cells):.2f}%); "
          f"left out: {', '.join(f'{count} {kind}' for kind, count in sorted(skipped.items()))}")


if __name__ == "__main__":
    sys.exit(main())
