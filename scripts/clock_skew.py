#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys


class ReadError(Exception):
    pass


def read_tree(path):
    """Sinks and tree cells of one clock, as the flat timing run lists them."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReadError(f"{path} not found")
    cells = {}
    sinks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("sink", "cell"):
            raise ReadError(f"{path}:{number}: unexpected line: {line!r}")
        kind, name, late, early, driver = fields
        try:
            late = float(late)
            early = float(early)
        except ValueError:
            raise ReadError(f"{path}:{number}: no arrival at {name}") from None
        if kind == "cell":
            cells[name] = (late, early, None if driver == "-" else driver)
        else:
            sinks.append((name, late, early, driver))
    if not sinks:
        raise ReadError(f"{path}: no clock sinks")
    for name, _, _, driver in sinks:
        if driver not in cells:
            raise ReadError(f"{path}: sink {name} has no listed driver")
    for name, (_, _, driver) in cells.items():
        if driver is not None and driver not in cells:
            raise ReadError(f"{path}: cell {name} has no listed driver")
    return cells, sinks


def worst_pair(cells, sinks):
    """Largest late arrival of one sink less the early arrival of another,
    less the late-early difference at the last cell output they share."""
    children = collections.defaultdict(list)
    for name, (_, _, driver) in cells.items():
        if driver is not None:
            children[driver].append(("cell", name))
    for sink in sinks:
        children[sink[3]].append(("sink", sink))
    roots = [name for name, (_, _, driver) in cells.items() if driver is None]
    if len(roots) != 1:
        raise ReadError(f"expected one root of the tree, found {len(roots)}: {roots[:4]}")

    # Subtree figures bottom up, without recursion
    order = []
    stack = [roots[0]]
    while stack:
        node = stack.pop()
        order.append(node)
        stack.extend(name for kind, name in children[node] if kind == "cell")
    below = {}
    best = (float("-inf"), None)
    for node in reversed(order):
        figures = []
        for kind, child in children[node]:
            if kind == "sink":
                figures.append((child[1], child[0], child[2], child[0]))
            else:
                figures.append(below[child])
        late, early, _ = cells[node]
        pessimism = late - early
        by_late = sorted(range(len(figures)), key=lambda i: -figures[i][0])[:2]
        by_early = sorted(range(len(figures)), key=lambda i: figures[i][2])[:2]
        for i in by_late:
            for j in by_early:
                if i != j:
                    skew = figures[i][0] - figures[j][2] - pessimism
                    if skew > best[0]:
                        best = (skew, (figures[i][1], figures[j][3], node, pessimism))
        below[node] = (figures[by_late[0]][0], figures[by_late[0]][1],
                       figures[by_early[0]][2], figures[by_early[0]][3])
    return below[roots[0]], best


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew across the hierarchy")
    parser.add_argument("tree", help="clock tree list from the flat timing run")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--insertion-limit", type=float, required=True, help="ps")
    parser.add_argument("--skew-limit", type=float, required=True, help="ps")
    args = parser.parse_args()
    try:
        cells, sinks = read_tree(args.tree)
        (latest, latest_sink, earliest, earliest_sink), (skew, pair) = worst_pair(cells, sinks)
    except ReadError as error:
        print(f"clock check {args.corner}: cannot run: {error}")
        print("clock check: FAIL")
        return 1
    print(f"clock {args.corner}: {len(sinks)} sinks, {len(cells)} tree cells")
    print(f"clock {args.corner}: latest arrival {latest:.1f} ps at {latest_sink} (limit {args.insertion_limit:g})")
    print(f"clock {args.corner}: earliest arrival {earliest:.1f} ps at {earliest_sink}")
    late_sink, early_sink, common, pessimism = pair
    print(f"clock {args.corner}: skew {skew:.1f} ps (limit {args.skew_limit:g}) between {late_sink} late "
          f"and {early_sink} early, {pessimism:.1f} ps of common-path pessimism removed at {common}")
    failed = latest > args.insertion_limit or skew > args.skew_limit
    print(f"clock check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
