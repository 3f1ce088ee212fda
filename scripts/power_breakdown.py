#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import pathlib
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 0.005

# The sign-off counts the scan clock buffers as combinational in the func mode, where they are
# idle. They are kept in the clock tree here, which moves 0.001 mW at the top. Timing repair
# may clone a clock mux (clone_N_u_lane_clock_mux_u_mux).
CLOCK_TREE = re.compile(
    r"^(clkbuf_|clkload|core_clock_pad_|scan_clock_pad_|scan_clock_trunk_)"
    r"|(^|\.)u_\w*clock_mux\.u_mux$|^clone_\d+_u_\w*clock_mux_u_mux$"
)
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FILL = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_)")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|hold|max_length|wire|split)\d+$")
ECO_CELL = re.compile(r"^eco_")
LOGIC = re.compile(r"^(_\d+_|remap\d+)$")

KINDS = (
    "clock tree",
    "clock gates",
    "sequential",
    "combinational",
    "fill and taps",
    "memories, internal (Liberty)",
    "memories, switching (Liberty)",
    "memories, leakage (Liberty)",
    "memories, added (macro_mw)",
    "hardened partitions",
)


class CheckError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or value < 0:
        raise CheckError(f"{where}: '{text}' is not a power")
    return value


def cell_powers(pairs, option):
    powers = {}
    for pair in pairs:
        cell, separator, value = pair.partition("=")
        if not separator or not cell:
            raise CheckError(f"{option} {pair}: expected CELL=MW")
        if value.endswith(".json"):
            powers[cell] = read_report(pathlib.Path(value))["power_mw"]
        else:
            powers[cell] = number(value, f"{option} {pair}")
    return powers


def read_report(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{path}: no figures")
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw",
                 "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise CheckError(f"{path}: figure {name} missing")
    return figures


def read_instances(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    rows = []
    seen = set()
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or tuple(header) != COLUMNS:
            raise CheckError(f"{path}:1: header is not {' '.join(COLUMNS)}")
        for fields in reader:
            where = f"{path}:{reader.line_num}"
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
            instance, cell = fields[0], fields[1]
            if not instance or not cell:
                raise CheckError(f"{where}: empty instance or cell")
            if instance in seen:
                raise CheckError(f"{where}: {instance} listed twice")
            seen.add(instance)
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-5 * total + 1e-15:
                raise CheckError(f"{where}: parts do not add up to total_w")
            rows.append((instance, cell, internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3))
    if not rows:
        raise CheckError(f"{path}: no instances")
    return rows


def kind_of(instance, cell, macro_mw, blocks):
    if cell in blocks:
        return "block"
    if cell in macro_mw or cell.startswith("fakeram"):
        return "memory"
    if not STANDARD_CELL.search(cell):
        raise CheckError(f"{instance}: cell {cell} is not a standard cell, so give it with --macro-mw or --block")
    if CLOCK_TREE.search(instance):
        return "clock tree"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if FILL.match(instance):
        return "fill and taps"
    if SEQUENTIAL.match(cell):
        return "sequential"
    return "combinational"


def unit_of(instance, kind):
    if "." in instance or kind in ("block", "memory"):
        return instance.split(".")[0]
    if kind in ("clock tree", "clock gates", "fill and taps"):
        return f"({kind})"
    if kind == "sequential":
        return "(registers without hierarchy)"
    if PORT_BUFFER.match(instance):
        return "(port buffers)"
    if REPAIR_BUFFER.match(instance):
        return "(repair buffers)"
    if ECO_CELL.match(instance):
        return "(ECO cells)"
    if LOGIC.match(instance):
        return "(logic without hierarchy)"
    return "(other cells without hierarchy)"


def register_of(instance):
    name = re.sub(r"\$_\w+$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    unit, separator, rest = name.partition(".")
    if separator and re.search(r"_\d+$", unit):
        name = re.sub(r"_\d+$", "_*", unit) + "." + rest
    return name


def group_of(unit):
    match = re.match(r"^(\w+)(\[\d+\]|_\d+)$", unit)
    if match is None:
        return None
    return match.group(1) + ("[*]" if match.group(2).startswith("[") else "_*")


def breakdown(rows, macro_mw, blocks):
    kinds = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    memories = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0])
    parts = [0.0, 0.0, 0.0]

    for instance, cell, internal, switching, leakage, total in rows:
        kind = kind_of(instance, cell, macro_mw, blocks)
        for index, value in enumerate((internal, switching, leakage)):
            parts[index] += value
        if kind == "block":
            total += blocks[cell]
            kinds["hardened partitions"][0] += 1
            kinds["hardened partitions"][1] += total
        elif kind == "memory":
            # The configuration's macro_mw comes on top of the Liberty power, not in place of it.
            added = macro_mw.get(cell, 0.0)
            memory = memories[cell]
            memory[0] += 1
            for index, value in enumerate((internal, switching, leakage, added), 1):
                memory[index] += value
            for name, value in zip(KINDS[5:9], (internal, switching, leakage, added)):
                kinds[name][0] += 1
                kinds[name][1] += value
            total += added
        else:
            kinds[kind][0] += 1
            kinds[kind][1] += total
            if kind == "sequential":
                register = registers[register_of(instance)]
                register[0] += 1
                register[1] += total
        unit = units[unit_of(instance, kind)]
        unit[0] += 1
        unit[1] += total

    groups = collections.defaultdict(lambda: [0, 0, 0.0])
    for unit, (count, power) in units.items():
        group = group_of(unit)
        if group:
            groups[group][0] += 1
            groups[group][1] += count
            groups[group][2] += power
    groups = {name: values for name, values in groups.items() if values[0] > 1}
    return kinds, units, groups, memories, registers, parts


def check(kinds, parts, figures, report_path):
    def kind_sum(names):
        return sum(kinds[name][1] for name in names if name in kinds)

    comparisons = [
        ("power_mw", "every kind", kind_sum(KINDS)),
        ("clock_power_mw", "clock tree and clock gates", kind_sum(KINDS[0:2])),
        ("sequential_power_mw", "sequential", kind_sum(KINDS[2:3])),
        ("combinational_power_mw", "combinational, fill and taps", kind_sum(KINDS[3:5])),
        ("macro_power_mw", "memories and hardened partitions", kind_sum(KINDS[5:10])),
    ]
    for name, value in zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw"), parts):
        if name in figures:
            comparisons.append((name, "instance table", value))

    lines = []
    failures = []
    for name, source, value in comparisons:
        expected = figures[name]
        difference = round(value - expected, 4) + 0.0
        lines.append((name, source, value, expected, difference))
        if abs(value - expected) > TOLERANCE * abs(expected) + 1e-9:
            failures.append(f"{name}: {value:.3f} mW in the breakdown, {expected:.3f} mW in {report_path}")
    if failures:
        raise CheckError("sums differ from the report by more than 0.5%:\n  " + "\n  ".join(failures))
    return lines


def share(value, total):
    return f"{100.0 * value / total:.1f}%" if total else "-"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {field}" for field in row[1:])
    lines.append("")
    return lines


def level_text(title, instances_path, report_path, macro_mw, blocks, top):
    figures = read_report(report_path)
    rows = read_instances(instances_path)
    kinds, units, groups, memories, registers, parts = breakdown(rows, macro_mw, blocks)
    comparisons = check(kinds, parts, figures, report_path)
    total = figures["power_mw"]

    lines = [title, "=" * len(title), ""]
    workload = figures.get("workload_ns")
    summary = f"Total {total:.3f} mW at TT from ``{instances_path}`` and ``{report_path}``"
    if workload:
        summary += f", over a workload of {workload:.1f} ns"
    lines += [summary + ".", ""]

    # BY KIND
    body = [[name, f"{kinds[name][0]:,}", f"{kinds[name][1]:.3f}", share(kinds[name][1], total)]
            for name in KINDS if name in kinds or name in KINDS[:5]]
    body.append(["total", f"{len(rows):,}", f"{sum(kinds[name][1] for name in kinds):.3f}", "100.0%"])
    lines += list_table(f"{title}: power by kind", ["kind", "cells", "mW", "share"], body)

    # MEMORIES
    if memories:
        body = []
        for cell in sorted(memories):
            count, internal, switching, leakage, added = memories[cell]
            power = internal + switching + leakage + added
            body.append([cell, str(count), f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
                         f"{added:.3f}", f"{power:.3f}", share(power, total)])
        lines += list_table(f"{title}: memories",
                            ["cell", "instances", "internal mW", "switching mW", "leakage mW",
                             "added mW", "total mW", "share"], body)

    # BY UNIT
    ordered = sorted(units.items(), key=lambda item: (-item[1][1], item[0]))
    body = [[f"``{name}``" if not name.startswith("(") else name, f"{count:,}", f"{power:.3f}",
             share(power, total)] for name, (count, power) in ordered]
    lines += list_table(f"{title}: power by unit", ["unit", "cells", "mW", "share"], body)
    if groups:
        ordered = sorted(groups.items(), key=lambda item: (-item[1][2], item[0]))
        body = [[f"``{name}``", str(members), f"{count:,}", f"{power:.3f}", share(power, total)]
                for name, (members, count, power) in ordered]
        lines += list_table(f"{title}: unit groups", ["group", "units", "cells", "mW", "share"], body)

    # BY REGISTER
    if registers:
        ordered = sorted(registers.items(), key=lambda item: (-item[1][1], item[0]))[:top]
        body = [[f"``{name}``", str(count), f"{power:.3f}", share(power, total)]
                for name, (count, power) in ordered]
        flops = sum(count for count, _ in registers.values())
        lines += list_table(f"{title}: top {len(ordered)} of {len(registers)} register groups "
                            f"({flops:,} flops)", ["register", "flops", "mW", "share"], body)

    # CHECK
    body = [[f"``{name}``", source, f"{value:.3f}", f"{expected:.3f}", f"{difference:+.4f}"]
            for name, source, value, expected, difference in comparisons]
    lines += list_table(f"{title}: sums against the sign-off figures (0.5% allowed)",
                        ["figure", "summed from", "breakdown mW", "report mW", "difference mW"], body)
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Power of one or more levels by kind, unit and register group, from the "
                    "sign-off command's instance table. Repeat --instances, --report and --title "
                    "once for each level, in the same order.")
    parser.add_argument("--instances", action="append", required=True, help="power/instances.tsv")
    parser.add_argument("--report", action="append", required=True, help="report.json of the same run")
    parser.add_argument("--title", action="append", required=True, help="section title of the level")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power added to each instance of a memory, as the configuration's macro_mw")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=MW",
                        help="power of each instance of a hardened block, in mW or as its report.json")
    parser.add_argument("--top", type=int, default=25, help="register groups listed (default 25)")
    parser.add_argument("--output", type=pathlib.Path, help="file to write instead of standard output")
    arguments = parser.parse_args()

    try:
        if not len(arguments.instances) == len(arguments.report) == len(arguments.title):
            raise CheckError("give --instances, --report and --title once for each level")
        macro_mw = cell_powers(arguments.macro_mw, "--macro-mw")
        blocks = cell_powers(arguments.block, "--block")
        lines = [".. Generated by scripts/power_breakdown.py from the sign-off command's power tables.", ""]
        for title, instances, report in zip(arguments.title, arguments.instances, arguments.report):
            lines += level_text(title, pathlib.Path(instances), pathlib.Path(report),
                                macro_mw, blocks, arguments.top)
    except CheckError as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines)
    if arguments.output:
        arguments.output.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
