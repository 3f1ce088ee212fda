#!/usr/bin/env python3
"""Compare the core clock's arrival at every sink of two layouts, from flat timing's tree lists.

Each list holds one row for each sink and each cell of the tree: kind, pin, late and early
arrival in ps, and the driver above it. Every sink of the reference must be in the other list
with both arrivals within the tolerance, and the other list may add only the sinks named.
"""

import argparse
import fnmatch
import re
import sys


def read_tree(path):
    sinks = {}
    with open(path) as tree:
        for number, line in enumerate(tree, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"clock compare: unparsed line {number} of {path}")
            if fields[0] == "sink":
                sinks[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
    if not sinks:
        raise SystemExit(f"clock compare: no sinks in {path}")
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
    parser.add_argument("--new-sinks", nargs="*", default=[], help="patterns of sinks that only the other layout has")
    parser.add_argument("--differences-only", action="store_true",
                        help="report the largest difference without holding the arrivals to the tolerance")
    parser.add_argument("--leaf-of", help="a sink of the other layout whose leaf must be at neither end of its skew")
    parser.add_argument("--skew-report", help="flat timing's clock report of the other layout, which names the ends")
    args = parser.parse_args()

    reference = read_tree(args.reference)
    other = read_tree(args.other)
    failures = []
    worst = (0.0, "")
    for sink, (late, early, driver) in reference.items():
        if sink not in other:
            failures.append(f"{sink} is no sink of {args.other}")
            continue
        gap = max(abs(other[sink][0] - late), abs(other[sink][1] - early))
        if gap > worst[0]:
            worst = (gap, sink)
        if gap > args.tolerance and not args.differences_only:
            failures.append(f"{sink}: late {late:.3f} / early {early:.3f} ps against "
                            f"{other[sink][0]:.3f} / {other[sink][1]:.3f} ps")
    added = [sink for sink in other if sink not in reference]
    for sink in added:
        if not any(fnmatch.fnmatchcase(sink, pattern) for pattern in args.new_sinks):
            failures.append(f"{sink} is a new sink")
    if args.leaf_of:
        if args.leaf_of not in other:
            failures.append(f"{args.leaf_of} is no sink of {args.other}")
        else:
            text = open(args.skew_report).read() if args.skew_report else ""
            ends = re.search(r"skew [\d.]+ ps .*? between (\S+) late and (\S+) early", text)
            if not ends:
                failures.append(f"no skew line in {args.skew_report}")
            else:
                leaf = other[args.leaf_of][2]
                for end in ends.groups():
                    if end not in other:
                        failures.append(f"skew end {end} is no sink of {args.other}")
                    elif other[end][2] == leaf:
                        failures.append(f"{args.leaf_of} shares its leaf {leaf} with the skew end {end}")
                print(f"clock compare {args.corner}: {args.leaf_of} on {leaf}; the skew ends are on "
                      f"{', '.join(other[end][2] for end in ends.groups() if end in other)}")
    print(f"clock compare {args.corner}: {len(reference)} sinks, {len(added)} new, largest difference "
          f"{worst[0]:.4f} ps{' at ' + worst[1] if worst[1] else ''} (tolerance {'not held' if args.differences_only else str(args.tolerance) + ' ps'})")
    for failure in failures[:20]:
        print(f"clock compare {args.corner}: MISS {failure}")
    if len(failures) > 20:
        print(f"clock compare {args.corner}: and {len(failures) - 20} more")
    print(f"clock compare {args.corner}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
