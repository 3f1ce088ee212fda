#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import textwrap

SIGNOFF_SOURCE = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^(\s*set\s+(\w+)\s+)\[at_mean_arrival\s+(.*)\]\s*$")
BUDGET = re.compile(r"^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (-?[0-9.]+) (.+)$")
CORNERS = ("slow", "typical", "fast")
COLUMNS = ["clock", "reference", "early", "late", "credit", "trunk"]
CREDIT_COLUMNS = ["port", "clock", "side", "budget", "credit"]
SAME = 0.0005


class HandoffError(Exception):
    pass


def read_arrivals(path):
    """Clock arrivals of one corner, as flow/scripts/handoff_sdc.tcl writes them."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise HandoffError(f"{path} not found")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise HandoffError(f"{path}: no header line")
    arrivals = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise HandoffError(f"{path}:{number}: unexpected line: {line!r}")
        clock, reference, early, late, credit, _ = fields
        try:
            times = [float(early), float(late), float(credit)]
        except ValueError:
            raise HandoffError(f"{path}:{number}: no arrival of {clock}") from None
        if re.search(r"[\s{}\\]", reference):
            raise HandoffError(f"{path}:{number}: pin name {reference!r} can't be written as it is")
        arrivals[clock] = (reference, *times)
    if not arrivals:
        raise HandoffError(f"{path}: no clock")
    return arrivals


def read_credits(path, arrivals):
    """Credit of each output port and side, as flow/scripts/handoff_sdc.tcl writes them."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise HandoffError(f"{path} not found")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != CREDIT_COLUMNS:
        raise HandoffError(f"{path}: no header line")
    credits = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(CREDIT_COLUMNS):
            raise HandoffError(f"{path}:{number}: unexpected line: {line!r}")
        port, clock, side, budget, credit = fields
        if clock not in arrivals or arrivals[clock][0] == "-":
            raise HandoffError(f"{path}:{number}: {clock} has no reference register")
        if side not in ("max", "min"):
            raise HandoffError(f"{path}:{number}: side {side!r}")
        if re.search(r"[\s{}\\]", port):
            raise HandoffError(f"{path}:{number}: port name {port!r} can't be written as it is")
        try:
            credits[(clock, side, port)] = (float(budget), float(credit))
        except ValueError:
            raise HandoffError(f"{path}:{number}: no credit of {port}") from None
    return credits


def port_credits(corners, credits):
    """Ports whose credit differs from their clock's trunk credit at some corner."""
    budgets = {}
    for corner, table in credits.items():
        for key, (budget, credit) in table.items():
            if budgets.setdefault(key, budget) != budget:
                raise HandoffError(f"{key[2]} {key[1]} on {key[0]} has budgets {budgets[key]} and {budget}")
    chosen = sorted(key for key in budgets
                    if any(abs(table[key][1] - corners[corner][key[0]][3]) > SAME
                           for corner, table in credits.items() if key in table))
    rows = []
    for corner, table in credits.items():
        for key in chosen:
            if key in table:
                clock, side, port = key
                rows.append(f"    {corner} {clock} {side} {{{port}}} {table[key][1]:.4f}")
    lines = [f"set_output_delay -clock {clock} -{side} "
             f"[handoff_delay {{-clock {clock}}} output {side} {budgets[(clock, side, port)]:g} {{{port}}}] "
             f"[get_ports {{{port}}}]" for clock, side, port in chosen]
    return rows, lines


def credit_block(rows, lines):
    if not lines:
        return "\n# PORT CREDITS\n# Every output port carries the credit of its clock's trunk.\n"
    return f"""
# PORT CREDITS
# These output ports share more of the clock path with the reference register
# than the trunk, and sign-off gave them that credit: corner, clock, side,
# port and credit (ps). Their budgets are set again here with it.
set handoff_port_credits {{
{chr(10).join(rows)}
}}

{chr(10).join(lines)}
"""


def arrival_block(corners):
    rows = []
    for corner, arrivals in corners.items():
        for clock, (reference, early, late, credit) in arrivals.items():
            pin = reference if reference == "-" else f"{{{reference}}}"
            rows.append(f"    {corner} {clock} {pin} {early:.4f} {late:.4f} {credit:.4f}")
    names = list(corners)
    choice = ", ".join(names[:-1]) + " or " + names[-1] if len(names) > 1 else names[0]
    listed = ", ".join(names)
    return f"""# CLOCK ARRIVALS
# The port budgets count from a clock's arrival at one register near the mean
# arrival of its tree. These arrivals were measured on the final layout with
# its parasitics, the clocks propagated and the derates above, at each
# corner. Set handoff_corner to {choice} before this file is read;
# it is slow when unset.
if {{![info exists ::handoff_corner]}} {{
    set ::handoff_corner slow
}}

# Corner, clock, reference register, its early and late arrival, and the
# reconvergence credit of the clock's path from its source pin to the first
# branch (ps). A clock that reaches no register of this level (reference -)
# counts from its edge.
set handoff_arrivals {{
{chr(10).join(rows)}
}}

# An input budget adds the late arrival to its -max and the early arrival to
# its -min. An output budget sets a required time, so its -max takes off the
# early arrival and its -min the late one. Sign-off gave every output path at
# least the credit of the common path, so the output budgets keep it, or the
# port's own credit where the table of port credits lists one.
set handoff_port_credits {{}}
proc handoff_delay {{edge direction side budget {{port ""}}}} {{
    set clock [lindex $edge 1]
    foreach {{corner name reference early late credit}} $::handoff_arrivals {{
        if {{$corner ne $::handoff_corner || $name ne $clock}} continue
        foreach {{port_corner port_clock port_side port_name port_credit}} $::handoff_port_credits {{
            if {{$port_corner eq $corner && $port_clock eq $clock && $port_side eq $side && $port_name eq $port}} {{
                set credit $port_credit
            }}
        }}
        switch $direction,$side {{
            input,max {{ return [expr {{$budget + $late}}] }}
            input,min {{ return [expr {{$budget + $early}}] }}
            output,max {{ return [expr {{$budget - $early - $credit}}] }}
            output,min {{ return [expr {{$budget - $late + $credit}}] }}
        }}
        error "handoff_delay: $direction $side is no port budget"
    }}
    error "no arrival of $clock at corner $::handoff_corner; handoff_corner must be one of: {listed}"
}}"""


def rewrite(text, corners, credits, source_name):
    """The sign-off SDC with the measured arrivals in place of /opt/signoff/sdc.tcl."""
    lines = text.splitlines()
    clocks = set(next(iter(corners.values())))
    for corner, arrivals in corners.items():
        if set(arrivals) != clocks:
            raise HandoffError(f"{corner} measured clocks {sorted(arrivals)}, other corners {sorted(clocks)}")

    sourcing = [number for number, line in enumerate(lines) if SIGNOFF_SOURCE.match(line)]
    if len(sourcing) != 1:
        raise HandoffError(f"{source_name}: {len(sourcing)} lines source /opt/signoff/sdc.tcl, not one")

    edges = set()
    output = []
    for number, line in enumerate(lines, 1):
        if number - 1 == sourcing[0]:
            output.append(arrival_block(corners))
            continue
        match = REFERENCE.match(line)
        if match:
            prefix, variable, clock = match.groups()
            edges.add(variable)
            output.append(f"{prefix}[list -clock {clock}]")
            continue
        used = re.findall(r"\{\*\}\$(\w+)", line)
        if any(variable in edges for variable in used):
            match = BUDGET.match(line)
            if not match:
                raise HandoffError(f"{source_name}:{number}: can't resolve the clock reference in: {line.strip()}")
            indent, command, variable, side, budget, rest = match.groups()
            direction = "input" if command == "set_input_delay" else "output"
            output.append(f"{indent}{command} {{*}}${variable} -{side} "
                          f"[handoff_delay ${variable} {direction} {side} {budget}] {rest}")
            continue
        output.append(line)

    output.append(credit_block(*port_credits(corners, credits)))

    for line in output:
        for word in ("at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "SIGNOFF_"):
            if word in line:
                raise HandoffError(f"{source_name}: the hand-off still holds {word}: {line.strip()}")
        if re.match(r"^\s*(source|include|read_sdc)\s", line):
            raise HandoffError(f"{source_name}: the hand-off reads another file: {line.strip()}")
    if not edges:
        raise HandoffError(f"{source_name}: no clock reference from at_mean_arrival")
    return "\n".join(output) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Hand-off SDC from a sign-off SDC and measured clock arrivals")
    parser.add_argument("--sdc", required=True, help="sign-off SDC")
    parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--credits", nargs="+", required=True, metavar="CORNER=FILE",
                        help="output ports' credits of each corner")
    parser.add_argument("--database", required=True, help="database the arrivals were measured on, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        corners = {}
        for item in args.arrivals:
            corner, _, path = item.partition("=")
            if corner not in CORNERS or not path:
                raise HandoffError(f"--arrivals takes CORNER=FILE with a corner of {', '.join(CORNERS)}: {item}")
            corners[corner] = read_arrivals(path)
        corners = {corner: corners[corner] for corner in CORNERS if corner in corners}
        if "slow" not in corners:
            raise HandoffError("the slow corner is missing")
        credits = {}
        for item in args.credits:
            corner, _, path = item.partition("=")
            if corner not in corners or not path:
                raise HandoffError(f"--credits takes CORNER=FILE with a corner of the arrivals: {item}")
            credits[corner] = read_credits(path, corners[corner])
        if set(credits) != set(corners):
            raise HandoffError(f"credits of {sorted(credits)} against arrivals of {sorted(corners)}")
        credits = {corner: credits[corner] for corner in corners}
        source = pathlib.Path(args.sdc)
        if not source.is_file():
            raise HandoffError(f"{source} not found")
        body = rewrite(source.read_text(), corners, credits, str(source))
    except HandoffError as error:
        print(f"handoff sdc: {error}", file=sys.stderr)
        return 1

    header = textwrap.fill(f"Generated by scripts/handoff_sdc.py from {source} and the clock arrivals and "
                           f"output credits that flow/scripts/handoff_sdc.tcl measured on {args.database}. Do not edit.",
                           width=78, initial_indent="# ", subsequent_indent="# ") + "\n\n"
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(header + body)
    print(f"handoff sdc: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
