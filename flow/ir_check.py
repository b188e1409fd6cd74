#!/usr/bin/env python3
"""Holds the static IR drop of each supply net in a sign-off report to a bar of the grade's own."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("limit_percent", type=float)
    args = parser.parse_args()

    try:
        with open(args.report) as file:
            check = json.load(file)["checks"]["ir"]
        items = check["items"]
    except (OSError, ValueError, KeyError) as error:
        print(f"ir check: FAIL (no IR result in {args.report}: {error!r})")
        sys.exit(1)

    failed = check.get("status") != "pass" or not items
    for item in items:
        match = re.match(r"([\d.]+) %", item.get("text", ""))
        if not match:
            print(f"FAIL: {item.get('name')}: unread result '{item.get('text')}'")
            failed = True
            continue
        drop = float(match.group(1))
        passed = drop <= args.limit_percent
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'}: {item['name']}: {drop:.3f}% against at most {args.limit_percent}% ({item['text']})")
    print(f"ir check: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
