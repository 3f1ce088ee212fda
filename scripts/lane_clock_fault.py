#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def read_tree(tree):
    """Sinks of a lane clock tree listing (name, late arrival, driving pin)
    and the driving pin of each tree cell output."""
    sinks = []
    drivers = {}
    for line in pathlib.Path(tree).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 5 and fields[0] == "sink":
            sinks.append((fields[1], float(fields[2]), fields[4]))
        elif len(fields) == 5 and fields[0] == "cell":
            drivers[fields[1]] = fields[4]
    if not sinks:
        raise SystemExit(f"{tree}: no sink listed")
    return sinks, drivers


def swap_cell(netlist, instance, cell):
    """The netlist with the instance's cell replaced, and the cell it had."""
    head = re.compile(r"^(\s*)(\S+)(\s+\\?" + re.escape(instance) + r"\s+\()", re.MULTILINE)
    found = list(head.finditer(netlist))
    if len(found) != 1:
        raise SystemExit(f"instance {instance} found {len(found)} times")
    old = found[0].group(2)
    if not old.startswith("BUF"):
        raise SystemExit(f"{instance} is a {old}, not a buffer")
    start, end = found[0].span(2)
    return netlist[:start] + cell + netlist[end:], old


def main():
    parser = argparse.ArgumentParser(description="Final netlist with the buffers above the latest lane clock sink slowed")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tree", required=True, help="tree listing of a passing run")
    parser.add_argument("--cell", required=True, help="slow buffer with the pins A and Y")
    parser.add_argument("--levels", type=int, required=True, help="buffers slowed from the leaf up")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sinks, drivers = read_tree(args.tree)
    sink, late, leaf = max(sinks, key=lambda sink: sink[1])
    text = pathlib.Path(args.netlist).read_text()
    driver = leaf
    for level in range(args.levels):
        instance, pin = driver.rsplit("/", 1)
        if pin != "Y":
            raise SystemExit(f"{driver}, {level} levels above {sink}, is no buffer output")
        text, old = swap_cell(text, instance, args.cell)
        print(f"fault: {instance} changed from {old} to {args.cell}")
        driver = drivers.get(driver, "-")
    pathlib.Path(args.out).write_text(text)
    cluster = sum(1 for other in sinks if other[2] == leaf)
    print(f"fault: the leaf buffer drives {cluster} sinks, the latest of them {sink} at {late:.1f} ps")
    print(f"slowed leaf {leaf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
