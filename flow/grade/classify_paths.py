#!/usr/bin/env python3
"""Class the failing setup endpoints that flow/grade/failing_paths.tcl lists.

Each endpoint falls in the first class that matches it: shift mode, ADC capture,
synchronizers, SRAM pins, the block's ports, the top-lane boundary, or else the unit
that holds the endpoint. The table gives each class its count of failing endpoints and its worst slack, over the
endpoints listed (those below the list's slack bound).
"""
import argparse
import csv
import re
import sys

SYNCHRONIZER = re.compile(r"(^|/)(u_\w*sync\w*|u_adc_\w+|u_core_\w+|u_\w*reset\w*)/stage\d_q")
# the SRAM macro sits inside each tcr_sram_128x64 wrapper as u_array
SRAM = re.compile(r"(^|/)u_array/")
ADC_PORT = re.compile(r"^adc\d?_(data|frame)")


def lane_of(name):
    match = re.match(r"(u_lane\d)/", name)
    return match.group(1) if match else None


def unit_of(name):
    parts = [re.sub(r"^g_\w+\[\d+\]\.", "", part) for part in name.split("/")]
    if len(parts) == 1:
        return "port"
    if lane_of(name):
        return "lane " + (parts[1] if len(parts) > 2 else "port")
    return parts[0]


def class_of(row, level):
    start, end = row["startpoint"], row["endpoint"]
    if row["mode"] == "shift":
        return "shift"
    if ADC_PORT.match(start):
        return "ADC capture"
    if SYNCHRONIZER.search(end):
        return "synchronizers"
    if SRAM.search(start) or SRAM.search(end):
        return "SRAM pins"
    if "/" not in start or "/" not in end:
        return "ports"
    if level == "flat" and (lane_of(start) is None) != (lane_of(end) is None):
        return "top-lane boundary"
    unit = unit_of(end)
    if level == "flat" and not unit.startswith("lane "):
        return "top " + unit
    return unit if unit.startswith("lane ") else "lane " + unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", action="append", required=True, metavar="LEVEL=CSV",
                        help="level (lane or flat) and the endpoint list of failing_paths.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = {}
    for part in args.part:
        level, path = part.split("=", 1)
        if level not in ("lane", "flat"):
            sys.exit("unknown level %s" % level)
        with open(path) as stream:
            rows = list(csv.DictReader(stream))
        needed = {"mode", "endpoint", "startpoint", "start_clock", "end_clock", "slack_ps"}
        if rows and not needed <= set(rows[0]):
            sys.exit("%s lacks the columns %s" % (path, sorted(needed - set(rows[0]))))
        for row in rows:
            slack = float(row["slack_ps"])
            key = (level, class_of(row, level))
            count, worst = table.get(key, (0, slack))
            table[key] = (count + (slack < 0), min(worst, slack))
        if not rows:
            table[(level, "none")] = (0, 0.0)

    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "class", "failing_endpoints", "worst_slack_ps"])
        for (level, name), (count, worst) in sorted(table.items(), key=lambda item: (item[0][0], item[1][1])):
            writer.writerow([level, name, count, "%.1f" % worst])
    print("written %s: %d classes" % (args.out, len(table)))


if __name__ == "__main__":
    main()
