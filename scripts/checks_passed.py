#!/usr/bin/env python3
"""Fail unless each named check of a sign-off report ran and passed."""

import json
import sys


def main():
    report, names = sys.argv[1], sys.argv[2:]
    try:
        with open(report) as source:
            checks = json.load(source)["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"checks passed: cannot read {report}: {error}")
        sys.exit(1)
    failed = [name for name in names if checks.get(name, {}).get("status") != "pass"]
    for name in names:
        print(f"check {name}: {checks.get(name, {}).get('status', 'not run')}")
    print(f"checks passed: {'FAIL' if failed or not names else 'PASS'}")
    sys.exit(1 if failed or not names else 0)


if __name__ == "__main__":
    main()
