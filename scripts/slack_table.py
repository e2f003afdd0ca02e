#!/usr/bin/env python3
# Slack table of two sign-off reports

import argparse
import json
import re
import sys


def slacks(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"slack_table: cannot read {path}: {error}")
    items = report.get("checks", {}).get("slack", {}).get("items")
    if not items:
        sys.exit(f"slack_table: {path} has no items of the slack check")
    values = {}
    for item in items:
        kind, mode, corner = item["name"].split("/")
        if kind not in ("setup", "hold"):
            continue
        match = re.match(r"(-?[\d.e-]+) ns", item["text"])
        if not match:
            sys.exit(f"slack_table: cannot read the slack of {item['name']} in {path}: {item['text']}")
        values[(mode, corner, kind)] = 1000 * float(match.group(1))
    return values


def main():
    parser = argparse.ArgumentParser(description="Print setup and hold slack per mode and corner, before and after")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = slacks(args.before)
    after = slacks(args.after)
    if set(before) != set(after):
        sys.exit("slack_table: the reports time different modes or corners")
    rows = [("Mode", "Corner", "Setup before (ps)", "Setup after (ps)", "Hold before (ps)", "Hold after (ps)")]
    for mode, corner in sorted({(mode, corner) for mode, corner, _ in before}, key=lambda key: (key[0], "SSTTFF".index(key[1]))):
        rows.append((mode, corner) + tuple(f"{values[(mode, corner, kind)]:+.2f}"
                                           for kind in ("setup", "hold") for values in (before, after)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
