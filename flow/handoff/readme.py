#!/usr/bin/env python3
"""Write the README of one level's hand-off folder: its views, how they were made, and their read-back."""

import argparse
import hashlib
import os
import re

VIEWS = [
    (r"\.gds$", "layout"),
    (r"\.lef$", "abstract"),
    (r"\.v$", "netlist, without fill, taps and decaps"),
    (r"_(SS|TT|FF)\.lib$", "timing model at {0}"),
    (r"_(SS|TT|FF)\.spef$", "parasitics at {0}"),
    (r"_(func|shift)\.sdc$", "constraints, {0} mode"),
]


def describe(name):
    for pattern, text in VIEWS:
        match = re.search(pattern, name)
        if match:
            return text.format(*match.groups())
    return "other"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_totals(path):
    """Nets and total capacitance of a SPEF, with the unit that the file names."""
    nets = 0
    total = 0.0
    scale, unit = "1", "?"
    with open(path, errors="replace") as source:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                nets += 1
                total += float(fields[2])
            elif line.startswith("*C_UNIT"):
                _, scale, unit = line.split()[:3]
    return nets, total * float(scale), unit


def extraction_corners(rules):
    return sum(1 for line in open(rules, errors="replace") if re.match(r"\s*DensityModel\s+\d+", line))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="the level's hand-off folder")
    parser.add_argument("--source", action="append", default=[], help="a line on what the views were made from")
    parser.add_argument("--rules", required=True, help="the extraction rules that the SPEF came from")
    parser.add_argument("--check", action="append", default=[],
                        help="LABEL=PREFIX, where PREFIX.log and PREFIX.status are one read-back's")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = sorted(name for name in os.listdir(args.dir)
                   if os.path.isfile(os.path.join(args.dir, name)) and not name.startswith("README"))
    lines = [f"{args.level} hand-off views", "=" * len(f"{args.level} hand-off views"), ""]
    lines += args.source + [""]

    width = max(len(name) for name in files) if files else 10
    lines.append(f"{'file':<{width}}  {'view':<40} {'bytes':>12}  sha256")
    for name in files:
        path = os.path.join(args.dir, name)
        lines.append(f"{name:<{width}}  {describe(name):<40} {os.path.getsize(path):>12}  {sha256(path)}")
    lines.append("")

    # extraction
    corners = extraction_corners(args.rules)
    spefs = [name for name in files if name.endswith(".spef")]
    totals = {name: spef_totals(os.path.join(args.dir, name)) for name in spefs}
    rules = os.path.basename(args.rules)
    if corners == 1:
        lines.append(f"The extraction rules ({rules}) hold one corner only. Each SPEF was extracted with them")
        lines.append("in its own corner's session, so all of them describe the same wires:")
    else:
        lines.append(f"The extraction rules ({rules}) hold {corners} corners:")
    for name, (nets, total, unit) in totals.items():
        lines.append(f"  {name}: {nets} nets, {total:.3f} {unit} in all")
    if len({(nets, round(total, 3)) for nets, total, _ in totals.values()}) > 1:
        lines.append("  The SPEFs differ in nets or total capacitance.")
    lines.append("")
    lines += args.note
    if args.note:
        lines.append("")

    # read-back
    lines.append("Read-back")
    lines.append("---------")
    failed = 0
    for entry in args.check:
        label, _, prefix = entry.partition("=")
        status = open(prefix + ".status").read().strip() if os.path.isfile(prefix + ".status") else "missing"
        log = open(prefix + ".log", errors="replace").read().splitlines() if os.path.isfile(prefix + ".log") else []
        results = [line for line in log if line.startswith(("PASS ", "FAIL "))]
        verdict = "PASS" if status == "0" and results and not any(line.startswith("FAIL") for line in results) else "FAIL"
        if verdict == "FAIL":
            failed += 1
        lines.append(f"{label}: {verdict} (exit {status})")
        lines += [f"  {line}" for line in results] or [f"  {log[-1] if log else 'no log'}"]
    lines.append("")
    lines.append(f"{len(args.check) - failed} of {len(args.check)} read-backs passed.")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(files)} views, {len(args.check) - failed} of {len(args.check)} read-backs passed")


if __name__ == "__main__":
    main()
