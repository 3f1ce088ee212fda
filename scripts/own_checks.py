#!/usr/bin/env python3
"""Run the project's own checks as named items, and judge them against the pending list.

'run' runs one item's command, copies its output to the terminal and to ITEM.log, and writes
ITEM.json with the result, the exit code and a figure line from the output. 'verdict' reads the
records of the expected items: a failed item whose key stands in the pending list is OPEN, and
any other failure, a missing record or an unreadable one is FAIL.
"""

import argparse
import json
import os
import re
import subprocess
import sys

ITEM_NAME = re.compile(r"[A-Za-z0-9_.-]+")
MAKE_MESSAGE = re.compile(r"make(\[\d+\])?: ")


def figure_line(pattern, matches, last):
    if pattern and matches:
        return "; ".join(matches)
    return last or "no output"


def run(args):
    if not ITEM_NAME.fullmatch(args.item):
        raise SystemExit(f"own checks: bad item name {args.item!r}")
    command = args.command
    if not command:
        raise SystemExit(f"own checks: no command for {args.item} after --")
    os.makedirs(args.records, exist_ok=True)
    record_path = os.path.join(args.records, f"{args.item}.json")
    log_path = os.path.join(args.records, f"{args.item}.log")
    if os.path.exists(record_path):
        os.remove(record_path)
    pattern = re.compile(args.figure) if args.figure else None

    matches, last = [], ""
    with open(log_path, "wb") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        except OSError as error:
            message = f"own checks: cannot start {command[0]}: {error}"
            log.write((message + "\n").encode())
            print(message, flush=True)
            code, last = 127, message
        else:
            for raw in process.stdout:
                sys.stdout.buffer.write(raw)
                sys.stdout.buffer.flush()
                log.write(raw)
                line = raw.decode(errors="replace").strip()
                if not line or MAKE_MESSAGE.match(line):
                    continue
                last = line
                if pattern and pattern.search(line):
                    matches.append(line)
            code = process.wait()

    record = {
        "item": args.item,
        "result": "pass" if code == 0 else "fail",
        "exit_code": code,
        "figure": figure_line(pattern, matches, last),
        "log": log_path,
        "command": " ".join(command),
    }
    with open(record_path + ".part", "w") as target:
        json.dump(record, target, indent=1)
        target.write("\n")
    os.replace(record_path + ".part", record_path)
    print(f"own check {args.item}: {record['result'].upper()} ({record['figure']})")
    return code if 0 <= code < 256 else 1


def read_record(path, item):
    with open(path) as source:
        record = json.load(source)
    if not isinstance(record, dict):
        raise ValueError("not an object")
    for key, kind in (("item", str), ("result", str), ("exit_code", int), ("figure", str), ("log", str)):
        if not isinstance(record.get(key), kind):
            raise ValueError(f"no {key}")
    if record["item"] != item:
        raise ValueError(f"it names {record['item']}")
    if record["result"] not in ("pass", "fail") or (record["result"] == "pass") != (record["exit_code"] == 0):
        raise ValueError(f"result {record['result']} with exit code {record['exit_code']}")
    return record


def read_pending(path):
    pending = {}
    with open(path) as source:
        for line in source:
            if not line.strip() or line.startswith("#"):
                continue
            key, *text = line.split(None, 1)
            # Keys with a colon are the sign-off command's own rows.
            if ":" not in key:
                pending.setdefault(key, " ".join(text).strip())
    return pending


def verdict(args):
    try:
        pending = read_pending(args.pending)
    except (OSError, UnicodeDecodeError) as error:
        print(f"own-check verdict: FAIL, cannot read {args.pending}: {error}")
        return 1
    if not args.items:
        print("own-check verdict: FAIL, no expected items")
        return 1

    counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}
    notes = []
    width = max(len(item) for item in args.items)
    print(f"own checks ({len(args.items)} expected, records in {args.records}):")
    for item in args.items:
        path = os.path.join(args.records, f"{item}.json")
        if not os.path.exists(path):
            state, text, extra = "FAIL", f"no record ({path})", None
        else:
            try:
                record = read_record(path, item)
            except (OSError, ValueError) as error:
                state, text, extra = "FAIL", f"unreadable record {path}: {error}", None
            else:
                if record["result"] == "pass":
                    state, text, extra = "PASS", record["figure"], None
                    if item in pending:
                        notes.append(f"{item} passes now; take it out of {args.pending}")
                elif item in pending:
                    state, text, extra = "OPEN", record["figure"], f"pending: {pending[item]}"
                else:
                    text = f"{record['figure']} (exit {record['exit_code']}, {record['log']})"
                    state, extra = "FAIL", None
        counts[state] += 1
        print(f"{state}  {item:<{width}}  {text}")
        if extra:
            print(f"      {extra}")
    for key in pending:
        if key not in args.items:
            notes.append(f"{key} in {args.pending} names no expected item")
    for note in notes:
        print(f"note  {note}")

    result = "FAIL" if counts["FAIL"] else "PASS"
    print(f"own-check verdict: {result} ({counts['PASS']} pass, {counts['OPEN']} open, {counts['FAIL']} fail)")
    return 1 if counts["FAIL"] else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    runner = modes.add_parser("run", help="run one item and record it")
    runner.add_argument("--records", required=True, help="folder of the records and logs")
    runner.add_argument("--figure", help="pattern of the output lines that make the figure line")
    runner.add_argument("item", help="followed by -- COMMAND [ARGUMENT ...]")
    judge = modes.add_parser("verdict", help="judge the expected items")
    judge.add_argument("--records", required=True)
    judge.add_argument("--pending", required=True, help="list of misses that stand, one 'key  text' a line")
    judge.add_argument("items", nargs="*")
    # The command follows the first --, so that its own options stay out of the parser.
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    args.command = argv[split + 1:]
    return run(args) if args.mode == "run" else verdict(args)


if __name__ == "__main__":
    sys.exit(main())
