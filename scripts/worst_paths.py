#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys
import textwrap

LEVELS = (
    ("mru_lane", "Partition alone (``mru_lane``)"),
    ("sheratan_mru", "Top with the partition views (``sheratan_mru``)"),
    ("flat", "Flat netlist"),
)
LEVEL_NAMES = {"mru_lane": "partition", "sheratan_mru": "top", "flat": "flat netlist"}
MODES = ("func", "shift")
CHECKS = (("WC", "setup", "SS"), ("BC", "hold", "FF"))
CLASSES = ("port budget", "crossing bound", "memory", "gated clock", "datapath")
QUERIES = ("inputs", "outputs", "plain", "from_memories", "to_memories", "from_gated", "to_gated", "enables")
ROWS = 10

# THRESHOLDS OF THE LIMITING FACTORS
SETUP_SKEW_PS = 30
HOLD_SKEW_PS = 15
MEMORY_OUTPUT_PS = 100
MEMORY_SETUP_PS = 60
WIRE_PS = 25
WIRE_UM = 150
FANOUT = 16
FANOUT_STAGE_PS = 40
BUDGET_SHARE = 0.4
HOLD_TIME_PS = 20


class FormatError(Exception):
    pass


def ps(seconds):
    return seconds * 1e12


# REPORTS
def text_blocks(path):
    """The text report of the same paths, one block a path, in the JSON's order."""
    text = path.read_text()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    return [block for block in blocks if block.startswith("Startpoint: ")]


POINT = re.compile(r"^((?:\s+-?\d+(?:\.\d+)?)+)\s+[\^v]\s+(\S+)\s+\(")
EXTERNAL = re.compile(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+(?:[\^v]\s+)?(input|output) external delay")
BOUND = re.compile(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+(max|min)_delay\s*$")
EDGE = re.compile(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock (\S+) \((rise|fall) edge\)")


def read_block(block):
    """Fanout of each driver pin, external delays, bound and capture edge from a text path."""
    fanout = {}
    external = {}
    bound = None
    edges = []
    for line in block.splitlines():
        match = POINT.match(line)
        if match:
            numbers = match.group(1).split()
            if len(numbers) == 5:
                fanout[match.group(2)] = int(numbers[0])
            continue
        match = EXTERNAL.match(line)
        if match:
            external[match.group(2)] = float(match.group(1))
            continue
        match = BOUND.match(line)
        if match:
            bound = float(match.group(1))
            continue
        match = EDGE.match(line)
        if match:
            edges.append(float(match.group(1)))
    start = re.match(r"Startpoint: (\S+)", block).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, flags=re.M).group(1)
    return {"fanout": fanout, "external": external, "bound": bound, "edges": edges, "start": start, "end": end}


def read_paths(reports, name):
    """Paths of one report, each with its JSON record and its text figures."""
    json_path = reports / f"{name}.json"
    text_path = reports / f"{name}.txt"
    if not json_path.is_file() or not text_path.is_file():
        raise FormatError(f"missing report {json_path} or {text_path}")
    text = json_path.read_text().strip()
    records = json.loads(text)["checks"] if text else []
    blocks = text_blocks(text_path)
    if len(blocks) != len(records):
        raise FormatError(f"{json_path}: {len(records)} paths, but {len(blocks)} in {text_path.name}")
    paths = []
    for record, block in zip(records, blocks):
        figures = read_block(block)
        if not (record["startpoint"].startswith(figures["start"])
                and record["endpoint"].startswith(figures["end"])):
            raise FormatError(f"{json_path}: path {record['startpoint']} to {record['endpoint']} "
                              f"does not match the text report's {figures['start']} to {figures['end']}")
        paths.append(measure(record, figures))
    return paths


# FIGURES OF A PATH
def is_port(point):
    return point["instance"] == ""


def measure(record, figures):
    data = record["source_path"]
    launch = record.get("source_clock_path", [])
    capture = record.get("target_clock_path", [])
    path = {
        "group": record["path_group"],
        "check": record["path_type"],
        "slack": ps(record["slack"]),
        "start": record["startpoint"],
        "end": record["endpoint"],
        "start_cell": data[0]["cell"],
        "end_cell": data[-1]["cell"],
        "start_port": is_port(data[0]),
        "end_port": is_port(data[-1]),
        "launch_clock": record.get("source_clock"),
        "capture_clock": record.get("target_clock"),
        "clock_cells": {point["cell"] for point in launch + capture},
        "external": figures["external"],
        "bound": figures["bound"],
        "margin": ps(record["margin"]),
    }

    # Stages and wires of the data path
    stages = 0
    wire = (0.0, 0.0)
    fanout = (0, 0.0)
    for before, point in zip(data, data[1:]):
        delay = ps(point["arrival"] - before["arrival"])
        if point["instance"] and point["instance"] == before["instance"]:
            stages += 1
            count = figures["fanout"].get(point["pin"], 0)
            if count > fanout[0] or (count == fanout[0] and delay > fanout[1]):
                fanout = (count, delay)
        else:
            # The flat netlist has no placement, so its wires have no length.
            length = 0.0
            if "x" in point and "x" in before:
                length = 1e6 * (abs(point["x"] - before["x"]) + abs(point["y"] - before["y"]))
            if delay > wire[0]:
                wire = (delay, length)
    path["stages"] = stages
    path["wire"] = wire
    path["fanout"] = fanout

    # Clock latencies from each clock's edge. An input port's launch clock
    # runs to the register that its budget is taken against.
    path["launch_latency"] = ps(launch[-1]["arrival"] - launch[0]["arrival"]) if launch else None
    path["capture_latency"] = ps(capture[-1]["arrival"] - capture[0]["arrival"]) if capture else None
    path["crpr"] = abs(ps(record["crpr"]))
    path["clock_to_output"] = 0.0
    if launch and not path["start_port"]:
        path["clock_to_output"] = ps(data[0]["arrival"] - launch[-1]["arrival"])
    path["period"] = figures["edges"][-1] if len(figures["edges"]) >= 2 else None
    path["class"] = classify(path)
    path["factor"] = limiting_factor(path)
    return path


# CLASSES
def classify(path):
    """The first class that fits, in the order of CLASSES but with the bound first."""
    if path["bound"] is not None or path["group"] == "path delay":
        return "crossing bound"
    start_budget = path["start_port"] and path["launch_clock"] and "input" in path["external"]
    end_budget = path["end_port"] and path["capture_clock"] and "output" in path["external"]
    if start_budget or end_budget:
        return "port budget"
    if path["start_port"] or path["end_port"]:
        raise FormatError(f"port path {path['start']} to {path['end']} has neither an external delay nor a bound")
    if path["start_cell"].startswith("fakeram") or path["end_cell"].startswith("fakeram"):
        return "memory"
    if any(name.startswith("ICG") for name in path["clock_cells"]) or path["end_cell"].startswith("ICG"):
        return "gated clock"
    if path["launch_clock"] and path["capture_clock"]:
        return "datapath"
    raise FormatError(f"path {path['start']} to {path['end']} ({path['group']}) fits no class")


def limiting_factor(path):
    setup = path["check"] == "max"
    candidates = []
    skew = None
    if path["launch_latency"] is not None and path["capture_latency"] is not None and path["bound"] is None:
        skew = path["launch_latency"] - path["capture_latency"]
        skew = (skew if setup else -skew) - path["crpr"]
    path["skew"] = skew
    if setup:
        if skew is not None:
            candidates.append((skew / SETUP_SKEW_PS, f"clock skew ({skew:.0f} ps)"))
        if path["start_cell"].startswith("fakeram"):
            candidates.append((path["clock_to_output"] / MEMORY_OUTPUT_PS,
                               f"memory clock-to-output ({path['clock_to_output']:.0f} ps)"))
        if path["end_cell"].startswith("fakeram"):
            candidates.append((path["margin"] / MEMORY_SETUP_PS, f"memory setup time ({path['margin']:.0f} ps)"))
        delay, length = path["wire"]
        text = f"long wire ({length:.0f} um, {delay:.0f} ps)" if length else f"long wire ({delay:.0f} ps)"
        candidates.append((max(delay / WIRE_PS, length / WIRE_UM), text))
        count, delay = path["fanout"]
        if count >= FANOUT:
            candidates.append((delay / FANOUT_STAGE_PS, f"fanout of {count} ({delay:.0f} ps)"))
        for side in ("input", "output"):
            if side in path["external"] and path["period"]:
                budget = path["external"][side]
                candidates.append((budget / (BUDGET_SHARE * path["period"]), f"{side} budget ({budget:.0f} ps)"))
        fallback = f"logic depth ({path['stages']} stages)"
    else:
        if skew is not None:
            candidates.append((skew / HOLD_SKEW_PS, f"clock skew ({skew:.0f} ps)"))
        hold = -path["margin"]
        where = "partition pin hold" if path["end_cell"] == "mru_lane" else "hold time"
        candidates.append((hold / HOLD_TIME_PS, f"{where} ({hold:.0f} ps)"))
        fallback = f"short path ({path['stages']} stages)"
    score, text = max(candidates, default=(0, ""))
    return text if score >= 1 else fallback


def factor_kind(factor):
    return factor.split(" (")[0]


# ELECTRICAL MARGINS
def read_electrical(path):
    """Worst pin of each limit, the violators, and the largest fanout where no limit is set."""
    if not path.is_file():
        raise FormatError(f"missing report {path}")
    sections = re.split(r"^== ", path.read_text(), flags=re.M)
    worst = {}
    violators = collections.Counter()
    for section in sections[1:]:
        heading = section.splitlines()[0]
        kind = None
        for line in section.splitlines()[1:]:
            if line.startswith("max "):
                kind = line[4:].strip()
                continue
            fields = line.split()
            if kind and len(fields) == 5 and fields[4] in ("(MET)", "(VIOLATED)"):
                pin, limit, value, slack = fields[0], float(fields[1]), float(fields[2]), float(fields[3])
                if "-violators" in heading:
                    violators[kind] += 1
                elif heading.startswith("largest fanout"):
                    worst[kind] = {"pin": pin, "value": value, "limit": None, "slack": None}
                elif kind not in worst:
                    worst[kind] = {"pin": pin, "value": value, "limit": limit, "slack": slack}
    return worst, violators


# RECORD
def cell(text):
    return f"``{text}``"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for column, value in enumerate(row):
            mark = "   * -" if column == 0 else "     -"
            lines.append(f"{mark} {value}" if value != "" else mark)
    return lines


def paragraph(sentences):
    if not sentences:
        return []
    text = " ".join(sentences)
    return textwrap.wrap(text, width=100, break_long_words=False, break_on_hyphens=False) + [""]


def lane_free(name):
    return re.sub(r"^u_lane_\d+/", "", name)


PLURALS = {
    "port budget": "port budgets",
    "crossing bound": "crossing bounds",
    "memory": "memory paths",
    "gated clock": "gated-clock paths",
    "datapath": "datapaths",
}
SINGULARS = {
    "port budget": "port budget",
    "crossing bound": "crossing bound",
    "memory": "memory path",
    "gated clock": "gated-clock path",
    "datapath": "datapath",
}
WORDS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten"]


def number(count):
    return WORDS[count] if count < len(WORDS) else str(count)


def span(values, unit):
    low, high = min(values), max(values)
    return f"{low:g} {unit}" if low == high else f"{low:g} to {high:g} {unit}"


def factor_remark(kind, rows, subject):
    if kind == "logic depth":
        return f"{subject} are limited by logic depth, at {span([row['stages'] for row in rows], 'stages')}."
    if kind == "short path":
        if all(row["end"].endswith("/SI") and row["stages"] == 0 for row in rows):
            return f"{subject} are scan links from a Q pin straight to an SI pin, with no cell between."
        return f"{subject} are short data paths of {span([row['stages'] for row in rows], 'stages')}."
    if kind == "clock skew":
        skews = [round(row["skew"]) for row in rows]
        text = f"{subject} are limited by clock skew of {span(skews, 'ps')}, net of the common path"
        if all(row["class"] == "port budget" for row in rows) and rows[0]["check"] == "max":
            text += ", since their registers are clocked before the register that the budget is taken against"
        return text + "."
    return f"{subject} are limited by {kind}."


def remarks(level, rows, partition_rows):
    """A few sentences on what most of the rows share, and nothing where they share little."""
    if not rows:
        return []
    sentences = []
    total = len(rows)
    every = "All" if total > 1 else "The"

    classes = collections.Counter(row["class"] for row in rows)
    name, count = classes.most_common(1)[0]
    if count == total:
        sentences.append(f"{every} {number(total)} are {PLURALS[name]}.")
    elif 2 * count >= total:
        parts = [f"{number(n)} {'are ' + PLURALS[c] if n > 1 else 'is a ' + SINGULARS[c]}"
                 for c, n in classes.most_common()[1:]]
        others = parts[0] if len(parts) == 1 else ", ".join(parts[:-1]) + " and " + parts[-1]
        sentences.append(f"{number(count).capitalize()} of the {number(total)} are {PLURALS[name]} and {others}.")

    kinds = collections.Counter(factor_kind(row["factor"]) for row in rows)
    kind, count = kinds.most_common(1)[0]
    if 2 * count > total:
        sentences.append(factor_remark(kind, [row for row in rows if factor_kind(row["factor"]) == kind],
                                       every if count == total else number(count).capitalize()))
    else:
        for name, members in classes.items():
            group = [row for row in rows if row["class"] == name]
            kind = factor_kind(group[0]["factor"])
            if members >= 3 and all(factor_kind(row["factor"]) == kind for row in group):
                starts = {row["start"] for row in group}
                origin = f", all from {cell(group[0]['start'])}," if len(starts) == 1 else ""
                sentences.append(factor_remark(kind, group, f"The {number(members)} {PLURALS[name]}{origin}"))

    # The same path in several partitions of the flat netlist
    if level == "flat":
        repeats = collections.Counter((lane_free(row["start"]), lane_free(row["end"]))
                                      for row in rows if row["end"].startswith("u_lane_"))
        if repeats:
            (start, end), count = repeats.most_common(1)[0]
            if count >= 3:
                slacks = [row["slack"] for row in rows
                          if (lane_free(row["start"]), lane_free(row["end"])) == (start, end)]
                alone = [row["slack"] for row in partition_rows if (row["start"], row["end"]) == (start, end)]
                compared = ""
                if alone and abs(alone[0] - min(slacks)) < 0.5:
                    compared = ", with the slack it has in the partition alone"
                elif alone:
                    compared = f", against {alone[0]:.1f} ps in the partition alone"
                sentences.append(f"{number(count).capitalize()} rows are the path to {cell(end)} in "
                                 f"{number(count)} partitions{compared}.")

    failing = sum(1 for row in rows if row["slack"] < 0)
    if failing:
        sentences.append(f"{number(failing).capitalize()} of them fail.")
    return paragraph(sentences)


def path_table(rows):
    body = [[f"{row['slack']:.1f}", cell(row["start"]), cell(row["end"]), row["class"], row["stages"],
             row["factor"]] for row in rows]
    return table(["slack (ps)", "startpoint", "endpoint", "class", "stages", "limited by"], body,
                 widths=[8, 30, 30, 10, 6, 16])


def session_warnings(reports, level, mode, corner):
    log = reports / f"{level}_{mode}_{corner}.log"
    if not log.is_file():
        raise FormatError(f"missing log {log}")
    return sum(1 for line in log.read_text().splitlines() if line.startswith("[WARNING "))


def worst_rows(paths):
    """The worst path of each endpoint, ten at most, worst first."""
    seen = {}
    for path in sorted(paths, key=lambda path: (path["slack"], path["end"], path["start"])):
        seen.setdefault(path["end"], path)
    return list(seen.values())[:ROWS]


def main():
    parser = argparse.ArgumentParser(description="Classify the worst paths of every level into the record.")
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--layouts", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    options = parser.parse_args()

    sessions = {}
    best_of_class = collections.defaultdict(dict)
    electrical = collections.defaultdict(dict)
    warnings = {}
    for level, _ in LEVELS:
        for mode in MODES:
            for corner, check, _ in CHECKS:
                stem = f"{level}_{mode}_{corner}"
                paths = read_paths(options.reports, stem)
                sessions[level, mode, check] = worst_rows(paths)
                for query in QUERIES:
                    if (options.reports / f"{stem}.{query}.json").is_file():
                        paths += read_paths(options.reports, f"{stem}.{query}")
                for path in paths:
                    key = (level, check)
                    known = best_of_class[key].get(path["class"])
                    if known is None or path["slack"] < known[0]["slack"]:
                        best_of_class[key][path["class"]] = (path, mode)
                electrical[level][mode, corner] = read_electrical(options.reports / f"{stem}.electrical.txt")
                count = session_warnings(options.reports, level, mode, corner)
                if count:
                    warnings[f"{LEVEL_NAMES[level]} {mode} {dict((c, n) for c, _, n in CHECKS)[corner]}"] = count

    lines = [
        f".. Generated by make {options.target} (scripts/worst_paths.py on the sessions of",
        f"   flow/scripts/worst_paths.tcl) from layouts {options.layouts} at commit {options.commit}.",
        "   Run the target again instead of editing this file.",
        "",
        "Worst paths by class",
        "====================",
        "",
        f"Final timing of layouts {options.layouts} (commit {options.commit}) at three levels: the partition",
        "alone, the top with the partition's LEF and Liberty views, and the flat netlist, in which the",
        "top's netlist holds every partition's netlist and parasitics. Each level is timed in ``func`` and",
        "``shift`` from its own constraints, setup at SS and hold at FF, with propagated clocks, the",
        "5% derates and the final extraction. The tables list the ten worst endpoints of all path groups.",
        "",
        "Each path takes the first class that fits, in this order:",
        "",
        "- crossing bound, a path that a ``set_max_delay`` bounds",
        "- port budget, a path from or to a port with an input or output delay",
        "- memory, a path from or to an SRAM pin",
        "- gated clock, a path whose launch or capture clock passes a clock gate, or that ends at a gate's",
        "  enable",
        "- datapath, any other path between two registers",
        "",
        "Stages are the cell arcs between launch and capture. A path is limited by the factor that lies",
        "furthest past its threshold below. Skew is the late launch against the early capture, less the",
        "common-path credit. The hold time at a partition pin includes the partition's own clock tree. The",
        "flat netlist has no placement, so its wires are judged by delay alone. A setup path past none of",
        "the thresholds is limited by its logic depth, and a hold path by its short data path.",
        "",
    ]
    lines += table(["factor", "threshold"], [
        ["clock skew", f"{SETUP_SKEW_PS} ps at setup, {HOLD_SKEW_PS} ps at hold"],
        ["long wire", f"{WIRE_PS} ps or {WIRE_UM} um"],
        ["large fanout", f"{FANOUT} loads or more on a stage of {FANOUT_STAGE_PS} ps"],
        ["input or output budget", f"{int(100 * BUDGET_SHARE)}% of the period"],
        ["memory clock-to-output", f"{MEMORY_OUTPUT_PS} ps"],
        ["memory setup time", f"{MEMORY_SETUP_PS} ps"],
        ["hold time at the capture pin", f"{HOLD_TIME_PS} ps"],
    ]) + [""]
    lines += [
        "Worst of each class",
        "-------------------",
        "",
        "Slack in ps of the worst path of each class, over both modes, with the mode it occurs in. Besides",
        "the ten worst of each group, the worst path of every group is taken from and to the ports, the",
        "memories, the registers behind clock gates, the gates' enables and the other registers.",
        "",
    ]
    header = ["class"] + [f"{LEVEL_NAMES[level]} {check}" for level, _ in LEVELS for _, check, _ in CHECKS]
    body = []
    for name in CLASSES:
        row = [name]
        for level, _ in LEVELS:
            for _, check, _ in CHECKS:
                found = best_of_class[level, check].get(name)
                row.append(f"{found[0]['slack']:.1f} ({found[1]})" if found else "none")
        body.append(row)
    lines += table(header, body) + [""]

    # Classes that the flat netlist times tighter than the level that holds the path
    notes = []
    for name in CLASSES:
        for _, check, _ in CHECKS:
            flat = best_of_class["flat", check].get(name)
            if not flat:
                continue
            path = flat[0]
            level = "mru_lane" if path["start"].startswith("u_lane_") and path["end"].startswith("u_lane_") \
                else "sheratan_mru"
            alone = best_of_class[level, check].get(name)
            if alone and path["slack"] < alone[0]["slack"] - 10:
                notes.append(f"The flat netlist times the worst {SINGULARS[name]} at {check} "
                             f"{alone[0]['slack'] - path['slack']:.1f} ps tighter than the {LEVEL_NAMES[level]} "
                             f"alone ({cell(path['start'])} to {cell(path['end'])}, {path['slack']:.1f} against "
                             f"{alone[0]['slack']:.1f} ps).")
    lines += paragraph(notes)

    lines += [
        "Electrical margins",
        "------------------",
        "",
        "Worst figure of each limit over both modes and both corners, against the limit that Liberty or the",
        "constraints set (slew in ps, capacitance in fF). Where no fanout limit is set, the largest fanout",
        "is given.",
        "",
    ]
    corner_names = {corner: name for corner, _, name in CHECKS}
    body = []
    for level, _ in LEVELS:
        for kind in ("slew", "capacitance", "fanout"):
            worst = None
            where = None
            failing = 0
            for (mode, corner), (figures, violators) in electrical[level].items():
                failing += violators.get(kind, 0)
                figure = figures.get(kind)
                if figure is None:
                    continue
                if figure["slack"] is None:
                    better = worst is None or figure["value"] > worst["value"]
                else:
                    better = worst is None or worst["slack"] is None or figure["slack"] < worst["slack"]
                if better:
                    worst, where = figure, f"{mode}, {corner_names[corner]}"
            if worst is None:
                raise FormatError(f"no {kind} figure for {level}")
            limited = worst["limit"] is not None
            body.append([LEVEL_NAMES[level], kind, f"{worst['value']:g}",
                         f"{worst['limit']:g}" if limited else "none set",
                         f"{worst['slack']:g}" if limited else "", cell(worst["pin"]), where,
                         failing if limited else ""])
    lines += table(["level", "check", "worst", "limit", "margin", "pin", "mode, corner", "violations"], body) + [""]

    for level, title in LEVELS:
        lines += [title, "-" * len(title), ""]
        for mode in MODES:
            for corner, check, name in CHECKS:
                heading = f"``{mode}``, {check} at {name}"
                rows = sessions[level, mode, check]
                lines += [heading, "~" * len(heading), ""]
                lines += remarks(level, rows, sessions["mru_lane", mode, check])
                if rows:
                    lines += path_table(rows) + [""]
                else:
                    lines += ["No constrained path.", ""]

    lines += [
        "Not checked",
        "-----------",
        "",
        "The partition's timing views cover ``func`` only, so in ``shift`` the top alone does not see the",
        "partitions' scan flops. The flat tables cover them.",
        "",
    ]
    if warnings:
        counts = ", ".join(f"{where} {count}" for where, count in sorted(warnings.items()))
        lines += paragraph([f"Some sessions gave warnings, which their logs in ``{options.reports}/`` list "
                            f"({counts}). Their causes are not followed up here."])
        for where, count in sorted(warnings.items()):
            print(f"worst paths: {count} warning{'s' if count > 1 else ''} in the {where} session")

    options.out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"worst paths: wrote {options.out}")


if __name__ == "__main__":
    try:
        main()
    except FormatError as error:
        print(f"worst paths: {error}", file=sys.stderr)
        sys.exit(1)
