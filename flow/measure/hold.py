#!/usr/bin/env python3
"""Hold-buffer area of a level as a share of its standard-cell area, by endpoint class."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

LIMIT_PCT = 8.0
CLASSES = ("scan", "sram", "port", "adc_capture", "other")
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
HOLD_CELL = re.compile(r"^HB\d")
BUFFER_CELL = re.compile(r"^(BUF|HB)")


class Netlist:
    """Driver and loads of every net, with the pin directions of the LEF."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    direction = design.pins.get(pin, "INOUT")
                    end = ("PIN", pin)
                    self.net_of[end] = net
                    if direction == "INPUT":
                        self.driver[net] = end
                    else:
                        self.loads[net].append(end)
                    continue
                component = design.components.get(inst)
                if component is None:
                    raise layout.InputError(f"net {net} names no component {inst}")
                direction = macros[component.master].pins.get(pin)
                if direction is None:
                    raise layout.InputError(f"{component.master} has no pin {pin} ({inst})")
                self.net_of[(inst, pin)] = net
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design.components[inst].master

    def pin_of(self, inst, direction):
        for pin, pin_direction in self.macros[self.master(inst)].pins.items():
            if pin_direction == direction and (inst, pin) in self.net_of:
                return pin
        raise layout.InputError(f"{inst} has no connected {direction.lower()} pin")

    def source(self, inst, through):
        """First driver upstream of inst that is not one of the cells that through accepts."""
        return self.upstream(self.net_of[(inst, self.pin_of(inst, "INPUT"))], through)

    def upstream(self, net, through):
        """First driver of net, or before it, that is not one of the cells that through accepts."""
        seen = set()
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not through(driver[0]) or driver[0] in seen:
                return driver
            seen.add(driver[0])
            net = self.net_of[(driver[0], self.pin_of(driver[0], "INPUT"))]

    def sinks(self, inst, through):
        """Every load downstream of inst beyond the cells that through accepts."""
        found = []
        pending = [inst]
        seen = {inst}
        while pending:
            current = pending.pop()
            net = self.net_of.get((current, self.pin_of(current, "OUTPUT")))
            for load in self.loads.get(net, []):
                if load[0] != "PIN" and through(load[0]):
                    if load[0] not in seen:
                        seen.add(load[0])
                        pending.append(load[0])
                else:
                    found.append(load)
        return found


def classify(netlist, inst, hold_cells, partition, memory, adc_ports, scan_ports):
    """Endpoint class of one hold buffer: scan, SRAM, ADC capture, partition port, or other."""
    loads = netlist.sinks(inst, lambda name: name in hold_cells)
    driver = netlist.source(inst, lambda name: name in hold_cells)
    origin = netlist.source(inst, lambda name: BUFFER_CELL.match(netlist.master(name)) is not None)
    return end_class(netlist, loads, driver, origin, partition, memory, adc_ports, scan_ports)


def classify_endpoint(netlist, end, hold_cells, partition, memory, adc_ports, scan_ports):
    """Class that a hold buffer in front of a timing endpoint, (instance, pin) or ("PIN", port), would get."""
    net = netlist.net_of.get(end)
    if net is None:
        raise layout.InputError(f"the endpoint {'/'.join(end)} is on no net")
    driver = netlist.upstream(net, lambda name: name in hold_cells)
    origin = netlist.upstream(net, lambda name: BUFFER_CELL.match(netlist.master(name)) is not None)
    return end_class(netlist, [end], driver, origin, partition, memory, adc_ports, scan_ports)


def end_class(netlist, loads, driver, origin, partition, memory, adc_ports, scan_ports):
    """The first class that fits the loads after a hold buffer, the driver before it and the data's origin."""
    def is_port(end, pattern):
        return end is not None and end[0] == "PIN" and re.match(pattern, end[1]) is not None

    def on_macro(end, name_pattern):
        return end is not None and end[0] != "PIN" and re.match(name_pattern, netlist.master(end[0]))

    if any(end[1] == "SI" or is_port(end, scan_ports) for end in loads) or is_port(driver, scan_ports):
        return "scan"
    if any(on_macro(end, memory) for end in loads):
        return "sram"
    if is_port(origin, adc_ports):
        return "adc_capture"
    if driver is None or driver[0] == "PIN" or on_macro(driver, partition):
        return "port"
    if any(end[0] == "PIN" or on_macro(end, partition) for end in loads):
        return "port"
    return "other"


def read_level(def_path, macros):
    """The netlist of a level's DEF, which must hold a clock tree."""
    design = layout.read_def(def_path, macros)
    netlist = Netlist(design, macros)
    tree = [net for net in design.clock_nets
            if netlist.driver.get(net, ("PIN", ""))[0] != "PIN"
            and BUFFER_CELL.match(netlist.master(netlist.driver[net][0]))]
    if not tree:
        raise layout.InputError(f"{def_path} holds no clock tree, so hold has not been repaired in it")
    return design, netlist


def find_hold_cells(design, macros):
    """Area of every hold buffer by name, the standard-cell area, and the counts by name and by cell type."""
    standard_area = 0.0
    hold_cells = {}
    by_name = 0
    by_cell = 0
    for component in design.components.values():
        macro = macros[component.master]
        if macro.block or macro.physical_only:
            continue
        standard_area += macro.area
        named = HOLD_NAME.search(component.name) is not None
        typed = HOLD_CELL.match(component.master) is not None
        if named or typed:
            hold_cells[component.name] = macro.area
            by_name += named
            by_cell += typed
    if standard_area == 0:
        raise layout.InputError(f"{design.path} has no standard cells")
    return hold_cells, standard_area, by_name, by_cell


def measure(level, def_path, macros, partition, memory, adc_ports, scan_ports, listing):
    design, netlist = read_level(def_path, macros)
    hold_cells, standard_area, by_name, by_cell = find_hold_cells(design, macros)

    count = defaultdict(int)
    area = defaultdict(float)
    for inst in sorted(hold_cells):
        kind = classify(netlist, inst, hold_cells, partition, memory, adc_ports, scan_ports)
        count[kind] += 1
        area[kind] += hold_cells[inst]
        listing.append(f"{level} {kind} {inst} {netlist.master(inst)}")

    rows = []
    for kind in CLASSES + ("all",):
        if kind == "all":
            number = sum(count.values())
            microns = sum(area.values())
        else:
            number = count[kind]
            microns = area[kind]
        share = 100.0 * microns / standard_area
        verdict = ("pass" if share < LIMIT_PCT else "FAIL") if kind == "all" else ""
        rows.append([level, def_path, "SS and FF", kind, number, f"{microns:.2f}", f"{standard_area:.1f}",
                     f"{share:.2f}", f"under {LIMIT_PCT:g}" if kind == "all" else "", verdict])
    print(f"{level}: {len(hold_cells)} hold buffers ({by_name} by name, {by_cell} by cell type)")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=DEF, once for each level")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", default="tcr_lane")
    parser.add_argument("--memory", default="fakeregfile_")
    parser.add_argument("--adc-ports", default=r"adc\d*_(data|frame)")
    parser.add_argument("--scan-ports", default=r"scan_(in|out)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--listing", help="every hold buffer with its class")
    args = parser.parse_args()

    try:
        macros = layout.read_lef(args.lef)
    except layout.InputError as error:
        layout.fail_input(str(error))

    header = ["level", "database", "corners", "class", "buffers", "area_um2", "cell_area_um2", "share_pct",
              "limit_pct", "verdict"]
    rows = []
    listing = []
    failed_inputs = []
    for entry in args.level:
        level, _, path = entry.partition("=")
        try:
            rows += measure(level, path, macros, args.partition, args.memory, args.adc_ports,
                            args.scan_ports, listing)
        except (layout.InputError, ValueError, KeyError) as error:
            failed_inputs.append(f"{level}: {error}")
            rows.append([level, path, "", "all", "", "", "", "", f"under {LIMIT_PCT:g}", "FAIL"])

    layout.write_rows(args.out, header, rows)
    if args.listing:
        with open(args.listing, "w") as out:
            out.write("\n".join(listing) + "\n")
    for row in rows:
        print(f"{row[9] or 'info':4s} {row[0]:4s} {row[3]:12s} {str(row[4]):>6s} {row[5]:>9s} um2 {row[7]:>6s}%")
    for text in failed_inputs:
        print(f"FAIL input: {text}")
    print(f"written {args.out}")
    if failed_inputs:
        sys.exit(2)
    if any(row[9] == "FAIL" for row in rows):
        sys.exit(1)


if __name__ == "__main__":
    main()
