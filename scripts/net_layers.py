#!/usr/bin/env python3
"""Fail unless every net of a DEF whose name matches the patterns is routed, and only on the layers given."""

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", nargs="+", required=True, help="patterns of net names")
    parser.add_argument("--layers", nargs="+", required=True, help="metal layers that they may use")
    args = parser.parse_args()

    text = open(args.def_file).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"net layers: no NETS section in {args.def_file}")

    nets = {}
    for entry in text[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.nets):
            continue
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
        # A via's name carries its lower and upper metal, such as M2_M1 or VIA12.
        for via in re.findall(r"\)\s+(\w+)\s*(?=\(|\s*NEW|\s*$)", entry):
            layers.update(re.findall(r"M\d", via))
        nets[name] = layers

    if not nets:
        raise SystemExit(f"net layers: no net matches {' '.join(args.nets)} in {args.def_file}")
    unrouted = sorted(name for name, layers in nets.items() if not layers)
    outside = {name: sorted(layers - set(args.layers)) for name, layers in nets.items() if layers - set(args.layers)}
    used = sorted(set().union(*nets.values()))
    print(f"net layers: {len(nets)} nets matching {' '.join(args.nets)}, on {' '.join(used) or 'no layer'}")
    for name in unrouted[:10]:
        print(f"net layers: MISS {name} has no wiring")
    for name, layers in list(outside.items())[:10]:
        print(f"net layers: MISS {name} uses {' '.join(layers)}")
    failed = bool(unrouted or outside)
    print(f"net layer check: {'FAIL' if failed else 'PASS'} (allowed {' '.join(args.layers)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
