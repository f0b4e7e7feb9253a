#!/usr/bin/env python3
"""SLVT share of each level, the lane's utilization and the top's channel widths."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

SLVT_LIMIT = 28.0
LANE_UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT = 12.0
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return None


def vt_rows(level, design, macros):
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    for component in design.components.values():
        macro = macros[component.master]
        if macro.block or macro.physical_only:
            continue
        name = flavour(component.master)
        if name is None:
            raise layout.InputError(f"{component.name}: cell {component.master} has no known Vt")
        counts[name] += 1
    cells = sum(counts.values())
    if cells == 0:
        raise layout.InputError(f"{design.path} has no standard cells")
    rows = []
    for name in ("LVT", "RVT"):
        rows.append([level, design.path, f"{name.lower()}_share_pct", f"{100.0 * counts[name] / cells:.2f}",
                     "", "", f"{counts[name]} of {cells} cells"])
    share = 100.0 * counts["SLVT"] / cells
    rows.append([level, design.path, "slvt_share_pct", f"{share:.2f}", f"at most {SLVT_LIMIT:g}",
                 "pass" if share <= SLVT_LIMIT else "FAIL", f"{counts['SLVT']} of {cells} cells"])
    return rows


def utilization_row(level, design, macros, judged=True, kept=None):
    left, bottom, right, top = design.core()
    core_area = (right - left) * (top - bottom) / design.units ** 2
    used = 0.0
    for component in design.components.values():
        macro = macros[component.master]
        if macro.kind.startswith("CORE SPACER"):
            continue
        used += macro.area
    value = 100.0 * used / core_area
    low = LANE_UTILIZATION - UTILIZATION_TOLERANCE
    high = LANE_UTILIZATION + UTILIZATION_TOLERANCE
    detail = f"{used:.1f} um2 of cells, taps and macros in {core_area:.1f} um2 of core"
    if not judged:
        return [level, design.path, "utilization_routed_pct", f"{value:.2f}", "", "", detail]
    # A release that keeps an earlier outline holds the outline, which the 58%
    # sized once, and gives the utilization that its own netlist reaches in it.
    if kept is not None:
        same = design.die == kept.die and design.units == kept.units and design.core() == kept.core()
        return [level, design.path, "utilization_pct", f"{value:.2f}", f"outline of {kept.path}",
                "pass" if same else "FAIL", detail + ("; same die and rows" if same else "; die or rows differ")]
    verdict = "pass" if low <= value <= high else "FAIL"
    return [level, design.path, "utilization_pct", f"{value:.2f}", f"{low:g} to {high:g}", verdict, detail]


def channel_rows(level, design, macros, partition):
    lanes = sorted((component for component in design.components.values() if component.master == partition),
                   key=lambda component: component.x)
    if not lanes:
        raise layout.InputError(f"{design.path} places no {partition}")
    left, bottom, right, _ = design.core()
    boxes = [layout.component_box(design, macros, lane) for lane in lanes]
    scale = 1.0 / design.units
    gaps = [("west end", f"core to {lanes[0].name}", boxes[0][0] - left)]
    for index in range(1, len(lanes)):
        gaps.append((f"{lanes[index - 1].name} to {lanes[index].name}", "between partitions",
                     boxes[index][0] - boxes[index - 1][2]))
    gaps.append(("east end", f"{lanes[-1].name} to core", right - boxes[-1][2]))
    for lane, box in zip(lanes, boxes):
        gaps.append((f"south of {lane.name}", "core to partition", box[1] - bottom))
    rows = []
    for name, text, width in gaps:
        microns = width * scale
        verdict = "pass" if 0 < microns <= CHANNEL_LIMIT else "FAIL"
        rows.append([level, design.path, f"channel_um {name}", f"{microns:.3f}", f"at most {CHANNEL_LIMIT:g}",
                     verdict, text])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-placed-def",
                        help="the placed lane, on which the 58% is judged; the routed figure is then given beside it")
    parser.add_argument("--kept-outline", help="the DEF whose die and rows the lane keeps, in place of the 58%% band")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology, cells and macros")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--partition", default="tcr_lane")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header = ["level", "database", "measure", "value", "limit", "verdict", "detail"]
    rows = []
    failed_inputs = []
    try:
        macros = layout.read_lef(args.lef)
    except layout.InputError as error:
        layout.fail_input(str(error))

    try:
        lane = layout.read_def(args.lane_def, macros, nets=False)
        rows += vt_rows("lane", lane, macros)
        # The 58% is the floorplan's figure, held on the placed lane. The clock
        # tree, the hold buffers and the repairs after it come on top.
        kept = layout.read_def(args.kept_outline, macros, nets=False) if args.kept_outline else None
        if args.lane_placed_def:
            placed = layout.read_def(args.lane_placed_def, macros, nets=False)
            rows.append(utilization_row("lane", placed, macros, kept=kept))
            rows.append(utilization_row("lane", lane, macros, judged=False))
        else:
            rows.append(utilization_row("lane", lane, macros, kept=kept))
    except (layout.InputError, ValueError, IndexError) as error:
        failed_inputs.append(f"lane: {error}")
        rows.append(["lane", args.lane_def, "all", "", "", "FAIL", f"not measured: {error}"])

    try:
        macros.update({name: macro for name, macro in layout.read_lef([args.partition_lef]).items() if name != "SITES"})
        top = layout.read_def(args.top_def, macros, nets=False)
        rows += vt_rows("top", top, macros)
        rows += channel_rows("top", top, macros, args.partition)
    except (layout.InputError, ValueError, IndexError) as error:
        failed_inputs.append(f"top: {error}")
        rows.append(["top", args.top_def, "all", "", "", "FAIL", f"not measured: {error}"])

    layout.write_rows(args.out, header, rows)
    for row in rows:
        print(f"{row[5] or 'info':4s} {row[0]:4s} {row[2]:28s} {row[3]:>8s}  {row[4]:14s} {row[6]}")
    for text in failed_inputs:
        print(f"FAIL input: {text}")
    print(f"written {args.out}")
    if failed_inputs:
        sys.exit(2)
    if any(row[5] == "FAIL" for row in rows):
        sys.exit(1)


if __name__ == "__main__":
    main()
