#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import textwrap

COLUMNS = ["corner", "lane", "bus", "bit", "launch_flop", "launch_clock", "launch_net", "launch_ps",
           "datapath_ps", "capture_flop", "capture_clock", "capture_ps", "relative_ps", "second_flop"]
FIGURES = ["launch_ps", "datapath_ps", "capture_ps", "relative_ps"]
BUSES = [("write_pointer", "lane to core"), ("read_pointer", "core to lane")]


class ReadError(Exception):
    pass


def read_table(path):
    """Bits and problems of one corner, as the timing session wrote them."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReadError(f"{path} not found, the timing session wrote no table")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ReadError(f"{path}: unexpected header")
    bits = []
    problems = []
    finished = False
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if finished:
            raise ReadError(f"{path}:{number}: line after the end")
        if fields[0] == "problem" and len(fields) == 2:
            problems.append(fields[1])
        elif fields[0] == "end" and len(fields) == 2:
            if not fields[1].isdigit() or int(fields[1]) != len(bits):
                raise ReadError(f"{path}:{number}: {fields[1]} bits announced, {len(bits)} read")
            finished = True
        elif len(fields) == len(COLUMNS):
            row = dict(zip(COLUMNS, fields))
            try:
                row["bit"] = int(row["bit"])
                for figure in FIGURES:
                    row[figure] = float(row[figure])
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed figures: {line!r}") from None
            bits.append(row)
        else:
            raise ReadError(f"{path}:{number}: unexpected line: {line!r}")
    if not finished:
        raise ReadError(f"{path}: no end line, the timing session stopped early")
    return bits, problems


def measure(corner, bits, problems, reported, lanes, width):
    """Worst datapath and spread of every bus. Missing and doubled bits become problems, unless the
    timing session already reported them."""
    found = {}
    for row in bits:
        key = (row["lane"], row["bus"], row["bit"])
        if key in found:
            problems.append(f"{corner} {row['lane']} {row['bus']} bit {row['bit']}: measured twice")
        found[key] = row
    buses = []
    for lane in (f"u_lane_{number}" for number in range(lanes)):
        for bus, direction in BUSES:
            rows = [found.get((lane, bus, bit)) for bit in range(width)]
            missing = [bit for bit, row in enumerate(rows) if row is None]
            unexplained = [bit for bit in missing if not any(
                problem.startswith((f"{lane}:", f"{lane} {bus}:", f"{lane} {bus} bit {bit}:"))
                for problem in reported)]
            if unexplained:
                problems.append(f"{corner} {lane} {bus}: no figures for bit {joined(map(str, unexplained))}")
            if missing:
                continue
            worst = max(rows, key=lambda row: row["datapath_ps"])
            early = min(rows, key=lambda row: row["relative_ps"])
            late = max(rows, key=lambda row: row["relative_ps"])
            buses.append({
                "corner": corner, "lane": lane, "bus": bus, "direction": direction,
                "delay": worst["datapath_ps"], "delay_bit": worst["bit"],
                "spread": late["relative_ps"] - early["relative_ps"],
                "early_bit": early["bit"], "late_bit": late["bit"],
                "launch_nets": sorted({row["launch_net"] for row in rows}), "rows": rows,
            })
    return buses


def ps(value):
    return f"{value:.1f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def simple_table(header, rows):
    if not rows:
        return ["None measured.", ""]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [border, line(header), border] + [line(row) for row in rows] + [border, ""]


def paragraph(text, bullet=False):
    if bullet:
        return textwrap.wrap(text, 100, initial_indent="- ", subsequent_indent="  ")
    return textwrap.wrap(text, 100)


def span(values):
    values = [f"{value:.1f}" for value in values]
    low = min(values, key=float)
    high = max(values, key=float)
    return low if low == high else f"{low} to {high}"


def joined(words):
    words = list(words)
    if len(words) < 2:
        return "".join(words)
    return ", ".join(words[:-1]) + " and " + words[-1]


def write_report(path, args, corners, buses, problems, verdicts):
    runs = joined(word for word in re.split(r"[\s,/]+", args.runs) if word)
    lanes = [f"u_lane_{number}" for number in range(args.lanes)]
    text = [
        ".. Generated by make gray-report (flow/scripts/gray_report.tcl and scripts/gray_report.py)",
        f".. from the layouts {runs} of commit {args.commit}. Do not edit by hand.",
        "",
        "Gray pointer buses in the top",
        "=============================",
        "",
    ]
    text += paragraph(f"This report is generated by ``make gray-report`` from the layouts {runs} of "
                      f"commit {args.commit}.")
    text.append("")
    text += paragraph(
        f"Each of the {args.lanes} lanes moves samples from its own ``lane_rclk`` into ``core_clk`` "
        f"through its elastic buffer. The write pointer crosses from lane to core and the read pointer "
        f"from core to lane, each as a {args.bits}-bit Gray bus into a two-flop synchronizer. The "
        f"requirements bound every such bus at {args.delay_limit:g} ps of datapath delay and "
        f"{args.spread_limit:g} ps of bit-to-bit arrival spread at the first synchronizer flop.")
    text.append("")

    # VERDICT
    verdict = "PASS" if not problems and all(verdicts) else "FAIL"
    text += ["Verdict", "-------", ""]
    if verdict == "PASS":
        text += paragraph(f"PASS. All {len(buses) // len(corners)} buses meet both limits at "
                          f"{joined(corners)}. The worst buses are:")
    else:
        failed = sum(1 for ok in verdicts if not ok)
        text += paragraph(f"FAIL. {failed} figures exceed their limits and {len(problems)} problems "
                          f"were found. The worst buses measured are:")
    text.append("")
    worst = []
    for corner in corners:
        at_corner = [bus for bus in buses if bus["corner"] == corner]
        if not at_corner:
            continue
        slowest = max(at_corner, key=lambda bus: bus["delay"])
        widest = max(at_corner, key=lambda bus: bus["spread"])
        pair = sorted((widest["early_bit"], widest["late_bit"]))
        worst.append([corner, "datapath delay", f"``{slowest['lane']}`` {slowest['bus']}",
                      f"{ps(slowest['delay'])} (bit {slowest['delay_bit']})", f"{args.delay_limit:g}"])
        worst.append([corner, "spread", f"``{widest['lane']}`` {widest['bus']}",
                      f"{ps(widest['spread'])} (bits {pair[0]} and {pair[1]})",
                      f"{args.spread_limit:g}"])
    text += list_table(["corner", "figure", "worst bus", "value (ps)", "limit (ps)"], worst)
    if problems:
        text += ["Problems:", ""]
        for problem in problems:
            text += paragraph(problem, bullet=True)
        text.append("")

    # METHOD
    text += ["Method", "------", ""]
    text += paragraph(
        "Both levels are read as flat timing reads them: the top's final netlist with the partition's "
        "netlist under every ``u_lane_k``, the top's parasitics, and the partition's parasitics read "
        "once for each instance. Each corner (SS is the flow's WC, FF its BC) is timed in a session of "
        "its own, in the functional mode, and each instance is given the crossing exceptions of the "
        "partition's functional constraints.")
    text.append("")
    text += list_table(["input", "file"], [[name, f"``{file}``"] for name, file in
                                           (item.split("=", 1) for item in args.input)])
    text += paragraph("The figures are defined as in the partition's own report "
                      "(``make gray-bus-report``):")
    text.append("")
    text += paragraph(
        "The datapath delay of a bit is the arrival at the D pin of its first synchronizer flop, timed "
        "from the launch flop's clock pin under the bound's ``set_max_delay -ignore_clock_latency``. "
        "A bus takes its worst bit.", bullet=True)
    text += paragraph(
        "The relative arrival of a bit is the launch clock's arrival at the launch flop, plus the "
        "datapath, less the capture clock's arrival at the first synchronizer flop. All three are late "
        "arrivals with the derates. The spread of a bus is the range of its bits' relative arrivals.",
        bullet=True)
    text.append("")
    text += paragraph(
        "In the top the clocks start at the top's pins (``core_clk`` and ``lane_rclk[k]``), so both "
        "clock arrivals include the top's tree and wires up to each partition's pins, and every "
        "partition runs on a lane clock of its own (``lane_rclk_k``). The partition's own report starts "
        "its clocks at the partition's pins and reads only the slow corner. Every net of the datapath "
        "lies inside the partition, so the top changes a datapath only through the slew at its launch "
        "clock pin. The top's insertion delay moves the relative arrivals of all bits of one partition "
        "alike, and the spread stays nearly as the partition sees it. The lanes compare as follows "
        "(figures in ps, the last two columns the largest difference between lanes):")
    text.append("")
    rows = []
    for corner in corners:
        for name, _ in BUSES:
            same = [bus for bus in buses if bus["corner"] == corner and bus["bus"] == name]
            if not same:
                continue
            datapath = max(max(bus["rows"][bit]["datapath_ps"] for bus in same)
                           - min(bus["rows"][bit]["datapath_ps"] for bus in same) for bit in range(args.bits))
            spread = max(bus["spread"] for bus in same) - min(bus["spread"] for bus in same)
            bits = [row for bus in same for row in bus["rows"]]
            clocks = [re.sub(r"_[0-9]+$", "_k", bits[0][key]) for key in ("launch_clock", "capture_clock")]
            rows.append([corner, name, f"``{clocks[0]}``", span(row["launch_ps"] for row in bits),
                         f"``{clocks[1]}``", span(row["capture_ps"] for row in bits), ps(datapath), ps(spread)])
    text += simple_table(["corner", "bus", "launch clock", "at launch flops", "capture clock",
                          "at first stage", "datapath", "spread"], rows)

    # BUSES
    text += ["Buses", "-----", ""]
    header = ["lane", "bus", "direction"]
    for corner in corners:
        header += [f"delay {corner}", f"spread {corner}"]
    header.append("verdict")
    rows = []
    for lane in lanes:
        for name, direction in BUSES:
            row = [f"``{lane}``", name, direction]
            passed = True
            for corner in corners:
                match = [bus for bus in buses
                         if bus["corner"] == corner and bus["lane"] == lane and bus["bus"] == name]
                if match:
                    row += [ps(match[0]["delay"]), ps(match[0]["spread"])]
                    passed &= match[0]["delay"] <= args.delay_limit and match[0]["spread"] <= args.spread_limit
                else:
                    row += ["missing", "missing"]
                    passed = False
            rows.append(row + ["PASS" if passed else "FAIL"])
    text += paragraph("Figures are in ps.")
    text.append("")
    text += simple_table(header, rows)

    # LAUNCH CLOCK NETS
    patterns = {}
    for bus in buses:
        if len(bus["launch_nets"]) < 2:
            continue
        groups = []
        for net in bus["launch_nets"]:
            members = [str(row["bit"]) for row in bus["rows"] if row["launch_net"] == net]
            groups.append((joined(members), net.split("/", 1)[-1]))
        clocks = {}
        for row in bus["rows"]:
            clocks.setdefault(row["launch_net"], []).append(row["launch_ps"])
        means = [sum(values) / len(values) for values in clocks.values()]
        key = (bus["bus"], tuple(groups))
        patterns.setdefault(key, {"lanes": set(), "skew": {}})
        patterns[key]["lanes"].add(bus["lane"])
        skew = patterns[key]["skew"]
        skew[bus["corner"]] = max(skew.get(bus["corner"], 0.0), max(means) - min(means))
    if patterns:
        text += paragraph("Some buses launch their bits from more than one clock net, so part of their "
                          "spread is the skew between those nets:")
        text.append("")
        for (name, groups), found in sorted(patterns.items()):
            where = ("every lane" if len(found["lanes"]) == args.lanes
                     else joined(f"``{lane}``" for lane in sorted(found["lanes"])))
            nets = "; ".join(f"bits {members} on ``{net}``" for members, net in groups)
            skews = joined(f"{value:.1f} ps at {corner}" for corner, value in found["skew"].items())
            text += paragraph(f"{name} in {where}: {nets}. The mean launch clock arrivals of the "
                              f"groups differ by up to {skews}.", bullet=True)
        text.append("")

    # BITS
    for corner in corners:
        title = f"Bits at {corner}"
        text += [title, "-" * len(title), ""]
        text += paragraph("Flops are named within their lane's instance, and figures are in ps.")
        text.append("")
        rows = []
        for bus in (item for item in buses if item["corner"] == corner):
            for row in bus["rows"]:
                rows.append([f"``{row['lane']}``", row["bus"], str(row["bit"]),
                             f"``{row['launch_flop'].split('/', 1)[-1]}``",
                             f"``{row['capture_flop'].split('/', 1)[-1]}``",
                             ps(row["launch_ps"]), ps(row["datapath_ps"]),
                             ps(row["capture_ps"]), ps(row["relative_ps"])])
        text += simple_table(["lane", "bus", "bit", "launch flop", "first synchronizer flop",
                              "launch", "datapath", "capture", "relative"], rows)
    pathlib.Path(path).write_text("\n".join(text).rstrip() + "\n")
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Gray-bus report of every lane from the top's timing tables")
    parser.add_argument("--table", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--bits", type=int, required=True)
    parser.add_argument("--delay-limit", type=float, required=True)
    parser.add_argument("--spread-limit", type=float, required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--input", action="append", default=[], metavar="NAME=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = []
    buses = []
    problems = []
    try:
        for item in args.table:
            corner, _, path = item.partition("=")
            bits, reported = read_table(path)
            corners.append(corner)
            findings = []
            buses += measure(corner, bits, findings, reported, args.lanes, args.bits)
            for problem in findings:
                print(f"gray {problem}")
            problems += [f"{corner} {problem}" for problem in reported] + findings
    except ReadError as error:
        print(f"gray report: {error}")
        print("gray report: FAIL")
        return 1

    if not buses:
        problems.append("no bus measured")
    verdicts = []
    for bus in buses:
        for figure, limit in (("delay", args.delay_limit), ("spread", args.spread_limit)):
            verdicts.append(bus[figure] <= limit)
        delay_verdict = "PASS" if bus["delay"] <= args.delay_limit else "FAIL"
        spread_verdict = "PASS" if bus["spread"] <= args.spread_limit else "FAIL"
        print(f"gray {bus['corner']} {bus['lane']} {bus['bus']:<13}  delay {bus['delay']:6.1f} ps "
              f"{delay_verdict}  spread {bus['spread']:5.1f} ps {spread_verdict}")

    verdict = write_report(args.out, args, corners, buses, problems, verdicts)
    print(f"gray report: {len(buses)} buses over {joined(corners)}, limits {args.delay_limit:g} ps "
          f"and {args.spread_limit:g} ps, written to {args.out}")
    print(f"gray report: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
