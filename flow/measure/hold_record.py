#!/usr/bin/env python3
"""Hold-fix record of each level and corner: buffer share, hold slack by endpoint class, and what-if repairs.

'levels' books the as-built hold buffers of each level and splits the hold slack of
each timing session (a level, a database and a corner) by endpoint class. 'flat' splits
the sessions across the hierarchy the same way. 'whatif' books the buffers of repairs
made at one corner beside those of the as-built repair. The classes are hold.py's.
"""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold  # noqa: E402
import layout  # noqa: E402

MODES = ("func", "shift")
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^min_delay/hold group (\S+)$")
HEADER = re.compile(r"^(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
# The timer prints slack to 0.01 ps, and its worst slack is compared after rounding.
TOLERANCE_PS = 0.011


class Level:
    """A level's DEF netlist, its hold buffers and the class of each endpoint asked for."""

    def __init__(self, def_path, macros, options):
        self.path = def_path
        self.design, self.netlist = hold.read_level(def_path, macros)
        self.hold_cells, self.standard_area, self.by_name, self.by_cell = hold.find_hold_cells(self.design, macros)
        self.options = options
        self.instances = {name.replace("\\", ""): name for name in self.design.components}
        self.ports = {name.replace("\\", ""): name for name in self.design.pins}

    def end_of(self, name, cell):
        """The endpoint (instance, pin) or ("PIN", port) that the timer names."""
        if cell in ("output", "input", "inout"):
            if name not in self.ports:
                raise layout.InputError(f"{self.path} has no port {name}")
            return ("PIN", self.ports[name])
        inst, _, pin = name.rpartition("/")
        if inst not in self.instances:
            raise layout.InputError(f"{self.path} has no instance {inst} (endpoint {name})")
        return (self.instances[inst], pin)

    def endpoint_class(self, name, cell):
        end = self.end_of(name, cell)
        return hold.classify_endpoint(self.netlist, end, self.hold_cells, *self.options)

    def buffers(self):
        """Count and area of the hold buffers in each class."""
        count = defaultdict(int)
        area = defaultdict(float)
        for inst in sorted(self.hold_cells):
            kind = hold.classify(self.netlist, inst, self.hold_cells, *self.options)
            count[kind] += 1
            area[kind] += self.hold_cells[inst]
        return count, area


class Levels:
    """Reads each DEF once, whatever number of sessions refer to it."""

    def __init__(self, macros, options):
        self.macros = macros
        self.options = options
        self.read = {}

    def get(self, def_path):
        if def_path not in self.read:
            self.read[def_path] = Level(def_path, self.macros, self.options)
        return self.read[def_path]


def read_endpoints(path):
    """Worst hold slack of each endpoint in a report of endpoints, with the endpoint's cell."""
    layout.need_file(path, "endpoint report")
    slack = {}
    cells = {}
    groups = 0
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text or HEADER.match(text):
                continue
            if GROUP.match(text):
                groups += 1
                continue
            match = ENDPOINT.match(text)
            if not match:
                raise layout.InputError(f"{path} line {number} is not an endpoint: '{text[:80]}'")
            name, cell, value = match.group(1), match.group(2), float(match.group(5))
            if name not in slack or value < slack[name]:
                slack[name] = value
            cells[name] = cell
    if groups == 0 or not slack:
        raise layout.InputError(f"{path} holds no hold path group")
    return slack, cells


def read_summary(path):
    """The timer's own summary of a session: its inputs and the worst hold slack of each mode."""
    layout.need_file(path, "session summary")
    fields = {}
    worst = {}
    ended = False
    with open(path) as summary:
        for line in summary:
            words = line.split()
            if not words:
                continue
            if words[0] == "worst" and len(words) == 3:
                worst[words[1]] = float(words[2])
            elif words[0] == "end":
                ended = True
            elif len(words) >= 2:
                fields[words[0]] = " ".join(words[1:])
    if not ended:
        raise layout.InputError(f"{path} is cut short: the session did not finish")
    missing = [mode for mode in MODES if mode not in worst]
    if missing:
        raise layout.InputError(f"{path} has no worst slack for {', '.join(missing)}")
    return fields, worst


def split_by_class(slack, cells, class_of):
    """Endpoints, failing endpoints and worst slack of each class, and of all."""
    split = {kind: [0, 0, None] for kind in hold.CLASSES + ("all",)}
    for name, value in slack.items():
        for kind in (class_of(name, cells[name]), "all"):
            entry = split[kind]
            entry[0] += 1
            entry[1] += value < 0
            entry[2] = value if entry[2] is None else min(entry[2], value)
    return split


def check_worst(path, mode, split, worst):
    found = split["all"][2]
    if found is None or abs(found - worst) > TOLERANCE_PS:
        raise layout.InputError(f"{path}: the endpoints give {found} ps in {mode}, the timer {worst:.2f} ps")


def slack_rows(prefix, split, judged):
    rows = []
    for kind in hold.CLASSES + ("all",):
        endpoints, failing, worst = split[kind]
        verdict = ("FAIL" if failing else "pass") if judged and endpoints else ""
        rows.append(prefix + [kind, endpoints, failing, "" if worst is None else f"{worst:.2f}", verdict])
    return rows


def share_rows(prefix, level):
    count, area = level.buffers()
    rows = []
    for kind in hold.CLASSES + ("all",):
        number = sum(count.values()) if kind == "all" else count[kind]
        microns = sum(area.values()) if kind == "all" else area[kind]
        share = 100.0 * microns / level.standard_area
        limit = f"under {hold.LIMIT_PCT:g}" if kind == "all" else ""
        verdict = ("pass" if share < hold.LIMIT_PCT else "FAIL") if kind == "all" else ""
        rows.append(prefix + [kind, number, f"{microns:.2f}", f"{level.standard_area:.1f}", f"{share:.2f}",
                              limit, verdict])
    return rows


def lane_instances(top):
    return {name.replace("\\", "") for name, component in top.design.components.items()
            if component.master == top.options[0]}


def levels(args, levels_read):
    share_header = ["level", "corner", "database", "basis", "class", "buffers", "area_um2", "cell_area_um2",
                    "share_pct", "limit_pct", "verdict"]
    slack_header = ["level", "corner", "stage", "database", "parasitics", "mode", "class", "endpoints", "failing",
                    "worst_slack_ps", "verdict"]
    share = []
    slack = []
    failed = []

    for entry in args.share:
        name, _, def_path = entry.partition("=")
        try:
            level = levels_read.get(def_path)
            for corner in args.corners:
                share += share_rows([name, corner, def_path, "as built, one layout for every corner"], level)
            print(f"{name}: {len(level.hold_cells)} hold buffers ({level.by_name} by name, "
                  f"{level.by_cell} by cell type)")
        except (layout.InputError, ValueError, KeyError) as error:
            failed.append(f"{name} share: {error}")
            share += [[name, corner, def_path, "", "all", "", "", "", "", f"under {hold.LIMIT_PCT:g}", "FAIL"]
                      for corner in args.corners]

    for name, stage, corner, folder, def_path in args.session:
        judged = stage == "routed"
        try:
            fields, worst = read_summary(os.path.join(folder, "summary.txt"))
            level = levels_read.get(def_path)
            for mode in MODES:
                path = os.path.join(folder, f"{mode}_endpoints.rpt")
                ends, cells = read_endpoints(path)
                split = split_by_class(ends, cells, level.endpoint_class)
                check_worst(path, mode, split, worst[mode])
                slack += slack_rows([name, corner, stage, fields.get("database", ""), fields.get("parasitics", ""),
                                     mode], split, judged)
        except (layout.InputError, ValueError, KeyError) as error:
            failed.append(f"{name} {stage} {corner}: {error}")
            slack += [[name, corner, stage, folder, "", mode, "all", "", "", "", "FAIL"] for mode in MODES]

    layout.write_rows(args.share_out, share_header, share)
    layout.write_rows(args.slack_out, slack_header, slack)
    for row in share:
        if row[1] == args.corners[0]:
            print(f"{row[10] or 'info':4s} {row[0]:4s} {row[4]:12s} {str(row[5]):>6s} {row[6]:>9s} um2 "
                  f"{row[8]:>6s}%  (every corner)")
    for row in slack:
        if row[6] == "all" or row[8] not in ("", 0):
            print(f"{row[10] or 'info':4s} {row[0]:4s} {row[1]:2s} {row[2]:7s} {row[5]:5s} {row[6]:12s} "
                  f"{str(row[7]):>6s} endpoints, {str(row[8]):>5s} failing, worst {row[9]:>8s} ps")
    print(f"written {args.share_out} and {args.slack_out}")
    return failed, share + slack


def flat(args, levels_read):
    header = ["level", "corner", "database", "parasitics", "mode", "class", "endpoints", "failing",
              "worst_slack_ps", "verdict"]
    rows = []
    failed = []
    try:
        top = levels_read.get(args.top_def)
        lane = levels_read.get(args.lane_def)
        lanes = lane_instances(top)
        if not lanes:
            raise layout.InputError(f"{args.top_def} holds no {top.options[0]} instance")
    except (layout.InputError, ValueError, KeyError) as error:
        layout.fail_input(str(error))

    def class_of(name, cell):
        first, _, rest = name.partition("/")
        if first in lanes and rest:
            return lane.endpoint_class(rest, cell)
        return top.endpoint_class(name, cell)

    # A session that failed is one row of collect.py, labelled LEVEL_CORNER.
    sessions = {}
    unmeasured = set()
    try:
        with open(layout.need_file(args.sessions, "table of flat sessions"), newline="") as source:
            for row in csv.DictReader(line for line in source if not line.startswith("#")):
                if row.get("verdict") == "FAIL":
                    failed.append(f"flat {row.get('level')}: {row.get('database')}")
                    unmeasured.add(row.get("level", "").rpartition("_")[2])
                    continue
                sessions[(row["corner"], row["mode"])] = row
    except (layout.InputError, KeyError) as error:
        layout.fail_input(str(error))

    for corner in args.corners:
        for mode in MODES:
            row = sessions.get((corner, mode))
            try:
                if row is None and corner in unmeasured:
                    rows.append(["flat", corner, "", "", mode, "all", "", "", "", "FAIL"])
                    continue
                if row is None:
                    raise layout.InputError(f"{args.sessions} has no session of {mode} at {corner}")
                path = row["endpoints"]
                ends, cells = read_endpoints(path)
                split = split_by_class(ends, cells, class_of)
                check_worst(path, mode, split, float(row["hold_wns_ps"]))
                rows += slack_rows(["flat", corner, row["database"], row["parasitics"], mode], split, True)
            except (layout.InputError, ValueError, KeyError) as error:
                failed.append(f"flat {mode} {corner}: {error}")
                rows.append(["flat", corner, "", "", mode, "all", "", "", "", "FAIL"])

    layout.write_rows(args.out, header, rows)
    for row in rows:
        if row[5] == "all" or row[7] not in ("", 0):
            print(f"{row[9] or 'info':4s} flat {row[1]:2s} {row[4]:5s} {row[5]:12s} {str(row[6]):>6s} endpoints, "
                  f"{str(row[7]):>5s} failing, worst {row[8]:>8s} ps")
    print(f"written {args.out}")
    return failed, rows


def whatif(args, levels_read):
    header = ["level", "repair", "database", "class", "buffers", "area_um2", "cell_area_um2", "share_pct",
              "limit_pct", "verdict"]
    rows = []
    failed = []
    for name, repair, def_path in args.repair:
        try:
            rows += share_rows([name, repair, def_path], levels_read.get(def_path))
        except (layout.InputError, ValueError, KeyError) as error:
            failed.append(f"{name} {repair}: {error}")
            rows.append([name, repair, def_path, "all", "", "", "", "", f"under {hold.LIMIT_PCT:g}", "FAIL"])
    layout.write_rows(args.out, header, rows)
    for row in rows:
        print(f"{row[9] or 'info':4s} {row[0]:4s} {row[1]:22s} {row[3]:12s} {str(row[4]):>6s} {row[5]:>9s} um2 "
              f"{row[7]:>6s}%")
    print(f"written {args.out}")
    return failed, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", default="tcr_lane")
    parser.add_argument("--memory", default="fakeregfile_")
    parser.add_argument("--adc-ports", default=r"adc\d*_(data|frame)")
    parser.add_argument("--scan-ports", default=r"scan_(in|out)")
    parser.add_argument("--corner", action="append", dest="corners", help="SS, TT or FF; all three if none")
    for command in ("levels", "flat", "whatif"):
        sub = commands.add_parser(command)
        if command == "levels":
            sub.add_argument("--share", action="append", default=[], help="LEVEL=DEF of the as-built layout")
            sub.add_argument("--session", action="append", nargs=5, default=[],
                             metavar=("LEVEL", "STAGE", "CORNER", "FOLDER", "DEF"),
                             help="a timing session's folder and the DEF of its database")
            sub.add_argument("--share-out", required=True)
            sub.add_argument("--slack-out", required=True)
        elif command == "flat":
            sub.add_argument("--top-def", required=True)
            sub.add_argument("--lane-def", required=True)
            sub.add_argument("--sessions", required=True, help="the joined table of the flat sessions")
            sub.add_argument("--out", required=True)
        else:
            sub.add_argument("--repair", action="append", nargs=3, required=True,
                             metavar=("LEVEL", "REPAIR", "DEF"))
            sub.add_argument("--out", required=True)
    args = parser.parse_args()
    args.corners = args.corners or ["SS", "TT", "FF"]

    try:
        macros = layout.read_lef(args.lef)
    except layout.InputError as error:
        layout.fail_input(str(error))
    levels_read = Levels(macros, (args.partition, args.memory, args.adc_ports, args.scan_ports))
    failed, rows = {"levels": levels, "flat": flat, "whatif": whatif}[args.command](args, levels_read)

    for text in failed:
        print(f"FAIL input: {text}")
    if failed:
        sys.exit(2)
    if any(row[-1] == "FAIL" for row in rows):
        sys.exit(1)


if __name__ == "__main__":
    main()
