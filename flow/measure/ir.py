#!/usr/bin/env python3
"""Static IR drop of the top and the lane, added per rail, from each level's sign-off IR check."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^\s*([0-9.]+(?:[eE][-+]?\d+)?)\s*%")


def drops(folder):
    """Worst drop of each rail in percent, from the items drop/NET of the IR check."""
    path = os.path.join(folder, "report.json")
    report = json.load(open(layout.need_file(path, "sign-off report")))
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise layout.InputError(f"{path} has no IR check")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise layout.InputError(f"{path}: unreadable item {name}: '{item.get('text', '')}'")
        found[name.split("/", 1)[1]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise layout.InputError(f"{path}: the IR check has no drop for {', '.join(missing)}")
    return path, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="NAME=SIGN-OFF FOLDER")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header = ["rail", "level", "report", "drop_pct", "limit_pct", "verdict"]
    rows = []
    failed = []
    levels = {}
    for entry in args.level:
        name, _, folder = entry.partition("=")
        try:
            path, found = drops(folder)
        except (layout.InputError, ValueError, json.JSONDecodeError) as error:
            failed.append(f"{name}: {error}")
            continue
        levels[name] = found
        for rail in RAILS:
            rows.append([rail, name, path, f"{found[rail]:.4f}", "", ""])

    for rail in RAILS:
        if len(levels) == len(args.level):
            total = sum(found[rail] for found in levels.values())
            verdict = "pass" if total < LIMIT_PCT else "FAIL"
            rows.append([rail, "sum", " + ".join(levels), f"{total:.4f}", f"under {LIMIT_PCT:g}", verdict])
        else:
            rows.append([rail, "sum", "", "", f"under {LIMIT_PCT:g}", "FAIL"])

    layout.write_rows(args.out, header, rows)
    for row in rows:
        print(f"{row[5] or 'info':4s} {row[0]:4s} {row[1]:5s} {row[3]:>8s} %  {row[4]}")
    for text in failed:
        print(f"FAIL input: {text}")
    print(f"written {args.out}")
    if failed:
        sys.exit(2)
    if any(row[5] == "FAIL" for row in rows):
        sys.exit(1)


if __name__ == "__main__":
    main()
