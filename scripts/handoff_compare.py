#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SLACK = re.compile(r"^slack (setup|hold) (-?[0-9.]+)$")
PORT = re.compile(r"^port (setup|hold) (in|out) (\S+) (-?[0-9.]+|none)$")
BUDGET = re.compile(r"^budget (setup|hold) (in|out) (\S+)(?: (\S+))? (-?[0-9.]+|none)$")
CREDIT = re.compile(r"^credit (\S+) (-?[0-9.]+)$")
PORT_CREDIT = re.compile(r"^credit (\S+) (setup|hold) (\S+) (-?[0-9.]+)$")
DONE = re.compile(r"^slack report: done in ([0-9.]+) s$")


class ReadError(Exception):
    pass


def read_report(path):
    """Worst slacks of one timing session, as flow/scripts/handoff_slack.tcl prints them."""
    if not path.is_file():
        raise ReadError(f"{path} not found")
    lines = path.read_text(errors="replace").splitlines()
    if not lines or lines[-1] != "exit status 0":
        raise ReadError(f"{path}: the session ended with '{lines[-1] if lines else 'nothing'}'")
    figures = {}
    credits = {}
    seconds = None
    for line in lines:
        match = SLACK.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
            continue
        match = PORT.match(line)
        if match:
            check, direction, name, value = match.groups()
            figures[f"port {check} {direction} {name}"] = None if value == "none" else float(value)
            continue
        match = BUDGET.match(line)
        if match:
            check, direction, name, clock, value = match.groups()
            figures[f"budget {check} {direction} {name} {clock or '-'}"] = None if value == "none" else float(value)
            continue
        match = CREDIT.match(line)
        if match:
            credits[match.group(1)] = float(match.group(2))
            continue
        match = PORT_CREDIT.match(line)
        if match:
            clock, check, port, value = match.groups()
            credits[(clock, check, port)] = float(value)
            continue
        match = DONE.match(line)
        if match:
            seconds = float(match.group(1))
    for key in ("setup", "hold"):
        if key not in figures:
            raise ReadError(f"{path}: no worst {key} slack")
    if seconds is None:
        raise ReadError(f"{path}: the report did not finish")
    for kind in ("port", "budget"):
        if not any(key.startswith(f"{kind} ") for key in figures):
            raise ReadError(f"{path}: no {kind} group")
    return figures, credits, seconds


def main():
    parser = argparse.ArgumentParser(description="Compare the slacks of the sign-off and hand-off SDC files")
    parser.add_argument("--dir", required=True, help="folder of the timing logs")
    parser.add_argument("--cases", nargs="+", required=True, metavar="LEVEL.MODE.CORNER")
    parser.add_argument("--limit", type=float, default=1.0, help="largest difference in ps")
    args = parser.parse_args()

    folder = pathlib.Path(args.dir)
    rows = []
    faults = []
    for case in args.cases:
        level, mode, corner = case.split(".")
        label = f"{level} {mode} {corner}"
        try:
            signoff, _, signoff_seconds = read_report(folder / f"{case}.signoff.log")
            handoff, credits, handoff_seconds = read_report(folder / f"{case}.handoff.log")
        except ReadError as error:
            faults.append(f"{label}: {error} FAIL")
            rows.append([level, mode, corner] + ["-"] * 8)
            continue

        largest = (0.0, "-")
        for key in sorted(set(signoff) | set(handoff)):
            if key not in signoff or key not in handoff:
                faults.append(f"{label} {key}: only in the {'sign-off' if key in signoff else 'hand-off'} run FAIL")
                continue
            before, after = signoff[key], handoff[key]
            if before is None or after is None:
                if before is not after:
                    faults.append(f"{label} {key}: sign-off {before}, hand-off {after} FAIL")
                continue
            if key.startswith("budget ") and " out " in key:
                # With the credit off, a hand-off output budget differs by exactly its written
                # credit, the port's own where it has one, else its clock's.
                _, check, _, port, clock = key.split()
                credit = credits.get((clock, check, port), credits.get(clock))
                if credit is None:
                    faults.append(f"{label} {key}: no credit of {clock} in the hand-off run FAIL")
                    continue
                after -= credit
            gap = after - before
            if abs(gap) > largest[0]:
                largest = (abs(gap), key)
            if abs(gap) > args.limit:
                faults.append(f"{label} {key}: sign-off {before:.3f} ps, hand-off {after:.3f} ps, "
                              f"{abs(gap):.3f} ps apart FAIL")
        groups = sum(1 for key in signoff if key.startswith("budget ") and signoff[key] is not None)
        rows.append([level, mode, corner, f"{signoff['setup']:.3f}", f"{handoff['setup']:.3f}",
                     f"{signoff['hold']:.3f}", f"{handoff['hold']:.3f}", str(groups),
                     f"{largest[0]:.3f}" + ("" if largest[1] == "-" else f" ({largest[1]})"),
                     f"{signoff_seconds:.1f} / {handoff_seconds:.1f}"])

    header = ["level", "mode", "corner", "setup sign-off", "setup hand-off", "hold sign-off", "hold hand-off",
              "port checks", "largest gap", "time (s)"]
    rows = [row + [""] * (len(header) - len(row)) for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    print("Worst slack (ps) with the sign-off and the hand-off SDC. Port checks counts the worst setup and")
    print("hold slack of each input group and output port and capturing clock, timed with the reconvergence")
    print("credit off, and largest gap is the largest difference among these, the port groups' worst slacks")
    print("with the credit on and the two worst slacks.")
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for fault in faults:
        print(fault)
    print(f"handoff sdc check: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
