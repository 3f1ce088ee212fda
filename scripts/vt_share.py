#!/usr/bin/env python3
import argparse
import collections
import gzip
import pathlib
import re
import sys

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class ReadError(Exception):
    pass


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReadError(f"{path} not found")
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def read_lefs(paths):
    """Size and class of every macro, and the size of every site."""
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                name = words[1]
                kind = words[0]
                if kind == "MACRO":
                    macros.setdefault(name, {"class": "", "area": 0.0})
            elif words[0] == "CLASS" and name and kind == "MACRO":
                macros[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and name and len(words) >= 4:
                width, height = float(words[1]), float(words[3])
                if kind == "MACRO":
                    macros[name]["area"] = width * height
                else:
                    sites[name] = (width, height)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros, sites


def read_def(path):
    """Rows and component masters of a DEF."""
    text = read_text(path)
    rows = re.findall(r"^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ReadError(f"{path}: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ReadError(f"{path}: {len(masters)} components read, {section.group(1)} declared")
    return rows, collections.Counter(masters)


def flavor_counts(masters, macros):
    counts = collections.Counter()
    for master, count in masters.items():
        if master not in macros:
            raise ReadError(f"no LEF for {master}")
        kind = macros[master]["class"]
        if not kind.startswith("CORE") or "SPACER" in kind or "WELLTAP" in kind:
            continue
        match = FLAVOR.search(master)
        if match is None:
            raise ReadError(f"no threshold flavor in the name {master}")
        counts[FLAVOR_NAMES[match.group(1)]] += count
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-limit", type=float, required=True, help="percent of cells")
    parser.add_argument("--block", action="append", default=[], help="NAME=DEF of a partition placed here")
    options = parser.parse_args()

    level = options.level
    failures = 0
    try:
        macros, sites = read_lefs(options.lef)
        rows, masters = read_def(options.def_file)

        # THRESHOLD FLAVORS
        counts = flavor_counts(masters, macros)
        total = sum(counts.values())
        if total == 0:
            raise ReadError(f"{options.def_file}: no standard cells")
        shares = "  ".join(f"{name} {counts[name]} ({100.0 * counts[name] / total:.1f}%)" for name in ("RVT", "LVT", "SLVT"))
        print(f"vt {level} cells {total}  {shares}")
        share = 100.0 * counts["SLVT"] / total
        passed = share <= options.slvt_limit
        failures += not passed
        print(f"vt {level} slvt_share {share:.2f} %  limit {options.slvt_limit:g} %  {'PASS' if passed else 'FAIL'}")

        # HIERARCHY
        if options.block:
            flat = collections.Counter(counts)
            for entry in options.block:
                name, path = entry.split("=", 1)
                if masters[name] == 0:
                    raise ReadError(f"{options.def_file}: no instance of {name}")
                _, block_masters = read_def(path)
                for flavor, count in flavor_counts(block_masters, macros).items():
                    flat[flavor] += count * masters[name]
                print(f"vt {level} {name} instances {masters[name]}, cells from {path}")
            flat_share = 100.0 * flat["SLVT"] / sum(flat.values())
            passed = flat_share <= options.slvt_limit
            failures += not passed
            print(f"vt {level} slvt_share_with_partitions {flat_share:.2f} %  of {sum(flat.values())} cells  "
                  f"limit {options.slvt_limit:g} %  {'PASS' if passed else 'FAIL'}")

        # UTILIZATION
        # Rows are cut around macros and partitions, so their area is what the cells may use.
        row_area = 0.0
        for site, across, up in rows:
            if site not in sites:
                raise ReadError(f"no LEF for site {site}")
            width, height = sites[site]
            row_area += int(across) * int(up) * width * height
        if row_area == 0.0:
            raise ReadError(f"{options.def_file}: no rows")
        cell_area = sum(macros[master]["area"] * count for master, count in masters.items()
                        if macros[master]["class"].startswith("CORE") and "SPACER" not in macros[master]["class"])
        print(f"vt {level} placed_utilization {100.0 * cell_area / row_area:.1f} %  "
              f"cells {cell_area:.1f} um2 in rows of {row_area:.1f} um2  no limit")
    except (ReadError, OSError, ValueError, KeyError) as error:
        print(f"vt {level}: cannot read: {error}")
        return 1

    print(f"vt check {level}: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
