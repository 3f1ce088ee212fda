#!/usr/bin/env python3
"""Peak memory of each sign-off run while a release runs beside it.

Every few seconds the script finds each running sign-off command by its command line, adds up the
resident memory of it and of every process below it, and keeps the largest sum for each run,
named by its --out folder. It also keeps the machine's smallest available memory. It stops when
the file given by --stop exists and writes one line for each run.
"""

import argparse
import os
import sys
import time


def processes():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/cmdline", "rb") as cmdline:
                words = cmdline.read().split(b"\0")
            with open(f"/proc/{entry}/statm") as statm:
                pages = int(statm.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        table[int(entry)] = (int(fields[1]), [word.decode(errors="replace") for word in words if word], pages)
    return table


def available_kib():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1])
    raise SystemExit("memory log: no MemAvailable in /proc/meminfo")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stop", required=True, help="file whose presence ends the log")
    parser.add_argument("--out", required=True, help="table of the peaks")
    parser.add_argument("--interval", type=float, default=5.0, help="seconds between samples")
    args = parser.parse_args()

    page_kib = os.sysconf("SC_PAGE_SIZE") // 1024
    peaks = {}
    lowest = None
    while not os.path.exists(args.stop):
        table = processes()
        children = {}
        for pid, (parent, _, _) in table.items():
            children.setdefault(parent, []).append(pid)
        for pid, (_, words, _) in table.items():
            runs = [index for index in range(len(words) - 1)
                    if words[index].endswith("signoff") and words[index + 1] == "run"]
            if not runs or "--out" not in words:
                continue
            name = words[words.index("--out") + 1]
            total = 0
            stack = [pid]
            while stack:
                current = stack.pop()
                total += table[current][2] * page_kib if current in table else 0
                stack.extend(children.get(current, []))
            peaks[name] = max(peaks.get(name, 0), total)
        free = available_kib()
        lowest = free if lowest is None else min(lowest, free)
        write(args.out, peaks, lowest)
        time.sleep(args.interval)

    write(args.out, peaks, lowest)
    sys.stdout.write(open(args.out).read())
    return 0


def write(path, peaks, lowest):
    """The table so far, rewritten at every sample, so that a release that is stopped keeps it."""
    with open(path + ".part", "w") as out:
        for name, peak in sorted(peaks.items()):
            out.write(f"memory {name}: peak {peak / 1048576:.1f} GB\n")
        out.write(f"memory machine: least available {(lowest or 0) / 1048576:.1f} GB\n")
    os.replace(path + ".part", path)


if __name__ == "__main__":
    sys.exit(main())
