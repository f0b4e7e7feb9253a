#!/usr/bin/env python3
"""Split a sign-off power run by unit and by class.

Reads the run's power/instances.tsv and report.json. Dynamic power (internal and
switching) goes to the class of each cell, and leakage is a class of its own. Macros
(the SRAMs and the hardened lanes) are left out, so the total is the level's own
cells, which must equal the run's power_mw - macro_power_mw.
"""
import argparse
import csv
import json
import re
import sys

CLASSES = ["clock root", "clock tree", "clock gates", "registers", "combinational",
           "hold buffers", "repair buffers", "port buffers", "leakage"]

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|split|remap|wire|gain)\d")
ROOT = re.compile(r"_mux/u_(mux|select)$")


def unit_of(name):
    parts = name.split("/")
    if len(parts) == 1:
        return "(level)"
    head = re.sub(r"\[\d+\]", "[*]", parts[0])
    if head.startswith("g_") and len(parts) > 2:
        return head + "." + re.sub(r"\[\d+\]", "[*]", parts[1])
    return head


def class_of(name, cell):
    leaf = name.split("/")[-1]
    if GATE.match(cell):
        return "clock gates"
    if REGISTER.match(cell):
        return "registers"
    if leaf.startswith("clkbuf") or leaf.startswith("clkload"):
        return "clock tree"
    if ROOT.search(name):
        return "clock root"
    if leaf.startswith("hold"):
        return "hold buffers"
    if REPAIR.match(leaf):
        return "repair buffers"
    if re.match(r"^(input|output)\d+$", leaf) or leaf.startswith("scan_out_buffer") or leaf.startswith("scan_in_buffer"):
        return "port buffers"
    return "combinational"


def split(instances, macros):
    table = {}
    counts = {}
    macro_mw = 0.0
    with open(instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if reader.fieldnames is None or not expected <= set(reader.fieldnames):
            sys.exit("%s: not a power table (columns %s)" % (instances, reader.fieldnames))
        for line, row in enumerate(reader, start=2):
            try:
                internal = float(row["internal_w"]) * 1e3
                switching = float(row["switching_w"]) * 1e3
                leakage = float(row["leakage_w"]) * 1e3
                total = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                sys.exit("%s line %d: unreadable figures" % (instances, line))
            cell = row["cell"]
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                sys.exit("%s line %d: parts do not add up to the total" % (instances, line))
            if any(re.fullmatch(pattern, cell) for pattern in macros):
                macro_mw += total
                continue
            if PHYSICAL.match(cell):
                if total != 0.0:
                    sys.exit("%s line %d: physical cell %s draws power" % (instances, line, cell))
                continue
            unit = unit_of(row["instance"])
            kind = class_of(row["instance"], cell)
            for key, value in ((kind, internal + switching), ("leakage", leakage)):
                table.setdefault(unit, {}).setdefault(key, 0.0)
                table[unit][key] += value
            counts.setdefault(unit, {}).setdefault(kind, 0)
            counts[unit][kind] += 1
    return table, counts, macro_mw


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of a sign-off run (report.json, power/instances.tsv)")
    parser.add_argument("--macro", action="append", default=[], help="cell name pattern of a macro (regular expression)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    args = parser.parse_args()

    try:
        report = json.load(open(args.run + "/report.json"))
        figures = report["figures"]
        power = figures["power_mw"]["value"] if isinstance(figures["power_mw"], dict) else figures["power_mw"]
        macro = figures["macro_power_mw"]["value"] if isinstance(figures["macro_power_mw"], dict) else figures["macro_power_mw"]
    except (OSError, KeyError, ValueError, TypeError) as error:
        sys.exit("%s: no power figures in report.json (%s)" % (args.run, error))

    table, counts, macro_mw = split(args.run + "/power/instances.tsv", args.macro)
    own = sum(sum(row.values()) for row in table.values())
    if abs(own - (power - macro)) > args.tolerance_mw:
        sys.exit("own cells add up to %.3f mW, but the run reads %.3f - %.3f = %.3f mW"
                 % (own, power, macro, power - macro))

    units = sorted(table, key=lambda unit: -sum(table[unit].values()))
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "cells"] + CLASSES + ["total_mw"])
        for unit in units:
            row = table[unit]
            writer.writerow([unit, sum(counts.get(unit, {}).values())] + ["%.3f" % row.get(kind, 0.0) for kind in CLASSES]
                            + ["%.3f" % sum(row.values())])
        totals = {kind: sum(table[unit].get(kind, 0.0) for unit in table) for kind in CLASSES}
        writer.writerow(["(all)", sum(sum(c.values()) for c in counts.values())] + ["%.3f" % totals[kind] for kind in CLASSES]
                        + ["%.3f" % own])
    print("power split: %.3f mW in own cells (run: %.3f - %.3f), written to %s" % (own, power, macro, args.out))
    for kind in CLASSES:
        print("  %-15s %7.3f mW  %5.1f%%" % (kind, totals[kind], 100.0 * totals[kind] / own if own else 0.0))


if __name__ == "__main__":
    main()
