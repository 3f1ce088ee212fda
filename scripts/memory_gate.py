#!/usr/bin/env python3
"""Hold back a sign-off run until its expected peak memory fits beside the runs already started.

Each admitted run leaves a file named by the process ID of the shell that starts it (the gate's
parent), holding the gigabytes it was admitted with. A run is admitted once the admitted runs whose
shell still lives, with this one, stay within the budget and the machine has at least this run's
gigabytes available. Free memory alone is not enough: three tops that each started with 24 GB free
later peaked together and one was killed for lack of memory (release-1.4a).
"""

import argparse
import fcntl
import os
import sys
import time


def available_gb():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1048576
    raise SystemExit("memory gate: no MemAvailable in /proc/meminfo")


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


def admitted(folder):
    runs = {}
    for entry in os.listdir(folder):
        if not entry.isdigit():
            continue
        path = os.path.join(folder, entry)
        try:
            with open(path) as holder:
                size, name = holder.read().split(maxsplit=1)
            runs[int(entry)] = (float(size), name.strip())
        except (OSError, ValueError):
            raise SystemExit(f"memory gate: cannot read {path}")
    for pid in [pid for pid in runs if not alive(pid)]:
        os.remove(os.path.join(folder, str(pid)))
        del runs[pid]
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--gb", type=float, required=True, help="expected peak of this run")
    parser.add_argument("--budget", type=float, required=True, help="sum of the admitted runs' peaks")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--gap", type=float, default=0, help="seconds before the next run may start")
    parser.add_argument("--poll", type=float, default=30)
    args = parser.parse_args()

    if args.gb > args.budget:
        raise SystemExit(f"memory gate: {args.name} needs {args.gb} GB, over the budget of {args.budget}")
    os.makedirs(args.folder, exist_ok=True)
    holder = os.getppid()
    waiting = False
    with open(os.path.join(args.folder, "lock"), "w") as lock:
        while True:
            fcntl.flock(lock, fcntl.LOCK_EX)
            runs = admitted(args.folder)
            counted = sum(size for size, _ in runs.values())
            free = available_gb()
            if counted + args.gb <= args.budget and free >= args.gb:
                with open(os.path.join(args.folder, str(holder)), "w") as record:
                    record.write(f"{args.gb:g} {args.name}\n")
                print(f"memory gate: {args.name} starts, {counted + args.gb:g} of {args.budget:g} GB admitted"
                      f" ({', '.join(name for _, name in runs.values()) or 'no other run'}), {free:.1f} GB free",
                      flush=True)
                time.sleep(args.gap)
                fcntl.flock(lock, fcntl.LOCK_UN)
                return
            fcntl.flock(lock, fcntl.LOCK_UN)
            if not waiting:
                print(f"memory gate: {args.name} waits, {counted:g} GB admitted"
                      f" ({', '.join(name for _, name in runs.values())}), {free:.1f} GB free", flush=True)
                waiting = True
            time.sleep(args.poll)


if __name__ == "__main__":
    sys.exit(main())
