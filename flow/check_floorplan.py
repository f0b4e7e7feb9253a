#!/usr/bin/env python3
"""Holds a placed lane or top, and the flow's settings, to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

# Targets of the specification, by level. The partition runs at 58%
# utilization on M1 to M5, and the top routes up to M7 with upright SRAMs.
TARGETS = {
    "lane": {"utilization": 58.0, "top_layer": "M5", "macros_allowed": False},
    "top": {"utilization": None, "top_layer": "M7", "macros_allowed": True},
}
MAX_CHAIN_FLOPS = 500
PIN_LAYERS = {"M4", "M5"}
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV",)
CROSSING_DEPTH = 6
UPRIGHT = {"N", "FN", "S", "FS"}


class CheckError(Exception):
    pass


class Results:
    def __init__(self):
        self.failures = 0

    def report(self, rule, problems, summary):
        """Prints one FAIL line for each problem, or a PASS line with the summary."""
        for problem in problems:
            print(f"FAIL {rule}: {problem}")
        if problems:
            self.failures += 1
        else:
            print(f"PASS {rule}: {summary}")


# settings

def read_settings(paths):
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if not match:
                    continue
                name, value = match.groups()
                if value.startswith("{") and value.endswith("}"):
                    values[name] = value[1:-1].split()
                else:
                    values[name] = value
    return values


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"the settings have no {name}")
    value = settings[name]
    if kind is list:
        return value if isinstance(value, list) else [value]
    return kind(value)


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_boxes = []


def read_lef(paths):
    macros = {}
    layers = []
    sites = {}
    for path in paths:
        macro = None
        pin = None
        in_layer = None
        site = None
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                key = words[0]
                if macro is None and key == "LAYER" and len(words) == 2 and in_layer is None and pin is None:
                    in_layer = words[1]
                    continue
                if macro is None and key == "SITE" and len(words) == 2:
                    site = words[1]
                    continue
                if macro is None and key == "SIZE" and site is not None:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                    continue
                if in_layer is not None:
                    if key == "TYPE" and len(words) > 1 and words[1] == "ROUTING" and in_layer not in layers:
                        layers.append(in_layer)
                    if key == "END" and len(words) > 1 and words[1] == in_layer:
                        in_layer = None
                    continue
                if key == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None:
                    macro.kind = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif key == "DIRECTION" and pin is not None:
                    macro.pins[pin]["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    macro.pins[pin]["use"] = words[1]
                elif key == "RECT" and pin is not None and macro.pins[pin]["use"] == "SIGNAL":
                    numbers = [float(w) for w in words[1:5]]
                    macro.pin_boxes.append(numbers)
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros, layers, sites


# DEF

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_of = {}
        self.regions = {}
        self.groups = {}
        self.blockages = []
        self.special_layers = set()
        self.net_layers = set()


def section(tokens, index):
    body = []
    position = index
    while tokens[position] != ";":
        position += 1
    position += 1
    current = []
    while position < len(tokens):
        token = tokens[position]
        if token == "END" and not current:
            return body, position + 2
        if token == ";":
            body.append(current)
            current = []
        else:
            current.append(token)
        position += 1
    raise CheckError(f"DEF section {tokens[index]} has no END")


def points(words):
    values = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            values.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return values


def read_def(path):
    design = Design()
    with open(path) as handle:
        text = "\n".join(line for line in handle if not line.lstrip().startswith("#"))
    tokens = text.split()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS":
            design.units = float(tokens[index + 3])
            index += 4
        elif token == "DIEAREA":
            corners = []
            position = index + 1
            while tokens[position] != ";":
                if tokens[position] == "(":
                    corners.append((float(tokens[position + 1]), float(tokens[position + 2])))
                    position += 4
                else:
                    position += 1
            xs = [c[0] for c in corners]
            ys = [c[1] for c in corners]
            design.die = (min(xs), min(ys), max(xs), max(ys))
            index = position + 1
        elif token == "ROW":
            words = []
            position = index + 1
            while tokens[position] != ";":
                words.append(tokens[position])
                position += 1
            design.rows.append(words)
            index = position + 1
        elif token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES") and tokens[index + 1] != "END":
            body, index = section(tokens, index)
            read_section(design, token, body)
        else:
            index += 1
    if design.die is None:
        raise CheckError("the DEF has no DIEAREA")
    return design


def read_section(design, name, body):
    scale = design.units
    for words in body:
        if not words or words[0] != "-":
            continue
        if name == "COMPONENTS":
            component = {"master": words[2], "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    component["status"] = word
                    component["x"] = float(words[index + 2]) / scale
                    component["y"] = float(words[index + 3]) / scale
                    component["orient"] = words[index + 5]
            design.components[words[1]] = component
        elif name == "PINS":
            pin = {"net": None, "direction": "INPUT", "use": "SIGNAL", "layers": [], "x": None, "y": None}
            index = 2
            while index < len(words):
                word = words[index]
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED"):
                    pin["x"] = float(words[index + 2]) / scale
                    pin["y"] = float(words[index + 3]) / scale
                index += 1
            design.pins[words[1]] = pin
        elif name == "NETS":
            net = words[1]
            members = []
            index = 2
            while index < len(words) and words[index] != "+":
                if words[index] == "(":
                    members.append((words[index + 1], words[index + 2]))
                    index += 4
                else:
                    index += 1
            for word_index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and word_index + 1 < len(words):
                    design.net_layers.add(words[word_index + 1])
            design.nets[net] = members
            for member in members:
                design.net_of[member] = net
        elif name == "SPECIALNETS":
            for word_index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and word_index + 1 < len(words):
                    design.special_layers.add(words[word_index + 1])
        elif name == "REGIONS":
            boxes = points(words)
            kind = words[words.index("TYPE") + 1] if "TYPE" in words else "INCLUSIVE"
            corners = [(float(x) / scale, float(y) / scale) for x, y in boxes]
            boxes = [(corners[i][0], corners[i][1], corners[i + 1][0], corners[i + 1][1])
                     for i in range(0, len(corners) - 1, 2)]
            design.regions[words[1]] = {"boxes": boxes, "type": kind}
        elif name == "GROUPS":
            members = []
            region = None
            index = 2
            while index < len(words):
                if words[index] == "+":
                    if words[index + 1] == "REGION":
                        region = words[index + 2]
                    index += 3
                    continue
                members.append(words[index])
                index += 1
            design.groups[words[1]] = {"members": members, "region": region}
        elif name == "BLOCKAGES":
            design.blockages.append(words)


# netlist queries

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.driver = {}
        for net, members in design.nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    port = design.pins.get(pin)
                    if port is not None and port["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                elif self.pin_direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        component = self.design.components.get(inst)
        if component is None:
            raise CheckError(f"no component {inst}")
        macro = self.macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF macro {component['master']} for {inst}")
        return macro

    def pin_direction(self, inst, pin):
        macro = self.master(inst)
        if pin not in macro.pins:
            raise CheckError(f"{macro.name} has no pin {pin} ({inst})")
        return macro.pins[pin]["direction"]

    def inputs(self, inst):
        macro = self.master(inst)
        found = []
        for pin, info in macro.pins.items():
            if info["direction"] == "INPUT" and info["use"] in ("SIGNAL", "CLOCK"):
                net = self.design.net_of.get((inst, pin))
                if net is not None:
                    found.append(net)
        return found

    def loads(self, net):
        found = []
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins[pin]["direction"] == "OUTPUT":
                    found.append(("PIN", pin))
            elif self.pin_direction(inst, pin) == "INPUT":
                found.append((inst, pin))
        return found

    def is_buffer(self, inst):
        return self.master(inst).name.startswith(BUFFER_PREFIXES)

    def is_inverter(self, inst):
        return self.master(inst).name.startswith(INVERTER_PREFIXES)

    def reach(self, net):
        """Loads of a net that see its value, through buffers and pairs of inverters."""
        found = set()
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if (current, parity) in seen:
                continue
            seen.add((current, parity))
            for load in self.loads(current):
                inst, pin = load
                if inst != "PIN" and (self.is_buffer(inst) or self.is_inverter(inst)):
                    flip = 1 if self.is_inverter(inst) else 0
                    for out_pin, info in self.master(inst).pins.items():
                        if info["direction"] == "OUTPUT":
                            out_net = self.design.net_of.get((inst, out_pin))
                            if out_net:
                                pending.append((out_net, parity ^ flip))
                elif parity == 0:
                    found.add(load)
        return found

    def source(self, net):
        """Driver of a net, seen back through buffers."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not self.is_buffer(driver[0]):
                return driver
            inputs = self.inputs(driver[0])
            net = inputs[0] if inputs else None
        return None

    def clock_of(self, inst, clock_ports, test_clock):
        roots = set()
        branch = None
        pending = [self.design.net_of.get((inst, "CLK"))]
        seen = set()
        while pending:
            net = pending.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "PIN":
                roots.add(driver[1])
                continue
            name = driver[0]
            if self.master(name).name.startswith("ICG"):
                branch = branch or name
                pending.append(self.design.net_of.get((name, "CLK")))
                continue
            pending.extend(self.inputs(name))
        roots &= clock_ports
        if len(roots) > 1:
            roots.discard(test_clock)
        if len(roots) != 1:
            raise CheckError(f"{inst} has clock roots {sorted(roots)}")
        root = roots.pop()
        return root, branch or root

    def crossing_endpoint(self, inst, domain_of, async_ports):
        domain = domain_of[inst]
        pending = [(self.design.net_of.get((inst, "D")), 0)]
        seen = set()
        while pending:
            net, level = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "PIN":
                if driver[1] in async_ports:
                    return True
                continue
            name = driver[0]
            if name in domain_of:
                if domain_of[name] != domain:
                    return True
                continue
            if level >= CROSSING_DEPTH or self.is_sequential(name):
                continue
            pending.extend((input_net, level + 1) for input_net in self.inputs(name))
        return False

    def is_sequential(self, inst):
        pins = self.master(inst).pins
        return any(info["use"] == "CLOCK" and info["direction"] == "INPUT" for info in pins.values())

    def is_scan_flop(self, inst):
        pins = self.master(inst).pins
        return "SI" in pins and "SE" in pins and self.is_sequential(inst)


# rules

def check_settings(results, settings, target, layer_order):
    top = setting(settings, "top_layer")
    problems = []
    if top != target["top_layer"]:
        problems.append(f"top_layer {top}, the specification's is {target['top_layer']}")
    limit = layer_order.index(target["top_layer"])
    for name in ("signal_layers", "clock_layers"):
        low, high = setting(settings, name).split("-")
        for layer in (low, high):
            if layer not in layer_order or layer_order.index(layer) > limit:
                problems.append(f"{name} {low}-{high} goes beyond {target['top_layer']}")
    if target["utilization"] is not None:
        value = setting(settings, "target_utilization", float)
        if abs(value - target["utilization"]) > 1e-6:
            problems.append(f"target_utilization {value}, the specification's is {target['utilization']}")
    if setting(settings, "scan_max_flops", int) > MAX_CHAIN_FLOPS:
        problems.append(f"scan_max_flops {settings['scan_max_flops']} over {MAX_CHAIN_FLOPS}")
    results.report("settings", problems,
                   f"layers up to {top}, chains of at most {settings['scan_max_flops']} flops")


def core_box(design):
    if not design.rows:
        raise CheckError("the DEF has no rows")
    boxes = []
    for words in design.rows:
        x, y = float(words[2]) / design.units, float(words[3]) / design.units
        count_x = int(words[words.index("DO") + 1])
        step_x = float(words[words.index("STEP") + 1]) / design.units
        boxes.append((x, y, x + count_x * step_x))
    return boxes


def check_utilization(results, design, macros, sites, settings, target):
    area = 0.0
    for words in design.rows:
        if words[1] not in sites:
            raise CheckError(f"the LEF has no site {words[1]}")
        width, height = sites[words[1]]
        area += int(words[words.index("DO") + 1]) * width * height
    cells = 0.0
    for component in design.components.values():
        macro = macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF macro {component['master']}")
        if macro.kind == "CORE SPACER" or macro.name.startswith(("FILLER", "DECAP")):
            continue
        cells += macro.width * macro.height
    utilization = 100.0 * cells / area
    base = f"{utilization:.1f}% ({cells:.0f} um2 of cells, taps and macros in {area:.0f} um2 of rows)"
    problems = []
    if "target_utilization" in settings:
        wanted = setting(settings, "target_utilization", float)
        tolerance = setting(settings, "utilization_tolerance", float)
        figure = f"{base}, target {wanted:.0f}% within {tolerance:.1f} points"
        if abs(utilization - wanted) > tolerance:
            problems.append(figure)
        if target["utilization"] is not None and abs(wanted - target["utilization"]) > 1e-6:
            problems.append(f"the settings aim at {wanted}%, the specification at {target['utilization']}%")
    elif "max_utilization" in settings and target["utilization"] is None:
        limit = setting(settings, "max_utilization", float)
        figure = f"{base}, at most {limit:.0f}%"
        if utilization > limit:
            problems.append(figure)
    else:
        figure = base
        problems.append(f"{base}, and the settings give no target")
    results.report("utilization", problems, figure)


def pin_side(design, pin):
    lx, ly, ux, uy = (value / design.units for value in design.die)
    distances = {"south": pin["y"] - ly, "north": uy - pin["y"], "west": pin["x"] - lx, "east": ux - pin["x"]}
    return min(distances, key=distances.get), min(distances.values())


def check_pins(results, design, settings):
    side_of = {}
    for side in ("north", "south", "east", "west"):
        for port in settings.get(f"{side}_ports", []):
            side_of[port] = side
    supply_layers = set(settings.get("supply_layers") or [setting(settings, "strap_layer")])
    problems = []
    counts = defaultdict(int)
    for name, pin in design.pins.items():
        if pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        side, distance = pin_side(design, pin)
        if pin["use"] in ("POWER", "GROUND"):
            if not pin["layers"] or not set(pin["layers"]) <= supply_layers:
                problems.append(f"{name} on {sorted(set(pin['layers']))}, not {' or '.join(sorted(supply_layers))}")
            continue
        port = re.sub(r"\[\d+\]$", "", name)
        wanted = side_of.get(port, "north")
        counts[side] += 1
        if side != wanted or distance > 1.0:
            problems.append(f"{name} on the {side} edge, wanted {wanted}")
        for layer in pin["layers"]:
            if layer not in PIN_LAYERS:
                problems.append(f"{name} on {layer}")
    summary = ", ".join(f"{counts[side]} {side}" for side in ("north", "south", "east", "west"))
    if len(problems) > 20:
        problems = problems[:20] + [f"and {len(problems) - 20} more pins"]
    results.report("pins", problems, f"signal pins {summary}, supply pins on {' and '.join(sorted(supply_layers))}")


def check_layers(results, design, settings, layer_order):
    top = setting(settings, "top_layer")
    limit = layer_order.index(top)
    used = set()
    for pin in design.pins.values():
        used.update(pin["layers"])
    used.update(design.special_layers)
    used.update(design.net_layers)
    metals = {layer for layer in used if layer in layer_order}
    beyond = sorted(layer for layer in metals if layer_order.index(layer) > limit)
    problems = [f"{layer} is used, above {top}" for layer in beyond]
    results.report("layers", problems,
                   f"pins and wires on {', '.join(sorted(metals)) or 'no layer'}, none above {top}")


def centre(design, netlist, inst):
    component = design.components[inst]
    macro = netlist.master(inst)
    return component["x"] + macro.width / 2, component["y"] + macro.height / 2


def capture_band_rules(design, netlist, settings, problems):
    band_rows = setting(settings, "capture_band_rows", int)
    row_height = setting(settings, "row_height", float)
    max_distance = setting(settings, "capture_max_distance", float)
    cores = core_box(design)
    expected = (min(box[0] for box in cores), min(box[1] for box in cores), max(box[2] for box in cores),
                min(box[1] for box in cores) + band_rows * row_height)

    band = design.regions.get("capture_band")
    band_box = None
    if band is None or band["type"] != "FENCE":
        problems.append("no fence capture_band")
    else:
        band_box = band["boxes"][0]
        if any(abs(a - b) > 0.01 for a, b in zip(band_box, expected)):
            problems.append(f"capture_band at {band_box}, expected {expected}")
    members = set()
    for group in design.groups.values():
        if group["region"] == "capture_band":
            members.update(group["members"])

    capture = {}
    for name, pin in design.pins.items():
        if not name.startswith(("adc_data", "adc_frame")) or pin["net"] is None:
            continue
        for inst, _ in netlist.reach(pin["net"]):
            if inst != "PIN" and netlist.is_sequential(inst):
                capture[inst] = name
    if not capture:
        problems.append("no capture flop behind the ADC pins")
    distances = {}
    for inst, port in capture.items():
        x, y = centre(design, netlist, inst)
        distances[inst] = abs(x - design.pins[port]["x"]) + abs(y - design.pins[port]["y"])
    outside = [inst for inst in capture if inst not in members]
    if outside:
        problems.append(f"{len(outside)} capture flops outside the capture band, such as {outside[0]}")
    far = sorted(((distance, inst) for inst, distance in distances.items()
                  if inst in members and distance > max_distance), reverse=True)
    if far:
        problems.append(f"{len(far)} capture flops further than {max_distance} um from their pins, "
                        f"worst {far[0][1]} at {far[0][0]:.1f} um")
    if band_box is not None:
        for inst in design.components:
            if inst in members or netlist.master(inst).kind.startswith("CORE WELLTAP"):
                continue
            x, y = centre(design, netlist, inst)
            if band_box[0] <= x <= band_box[2] and band_box[1] <= y <= band_box[3]:
                problems.append(f"{inst} lies in the capture band")
                break
    return f"{len(capture)} capture flops in the band, worst {max(distances.values(), default=0.0):.1f} um from its pin"


def clock_gate_rules(design, netlist, settings, problems):
    limit = setting(settings, "clock_gate_max_distance", float)
    gates = 0
    for inst in design.components:
        if not netlist.master(inst).name.startswith("ICG"):
            continue
        source = netlist.source(design.net_of.get((inst, "CLK")))
        if source is None or source[0] != "PIN":
            continue
        gates += 1
        pin = design.pins[source[1]]
        x, y = centre(design, netlist, inst)
        distance = abs(x - pin["x"]) + abs(y - pin["y"])
        if distance > limit:
            problems.append(f"clock gate {inst} is {distance:.1f} um from {source[1]}")
    if gates == 0:
        problems.append("no clock gate at a clock port")
    return f"{gates} clock gates within {limit} um of their clock pins"


def macro_halo_rules(design, netlist, settings, problems):
    halos = {}
    for kind in ("lane", "sram"):
        if f"{kind}_master" in settings and f"{kind}_halo" in settings:
            halos[setting(settings, f"{kind}_master")] = setting(settings, f"{kind}_halo", float)
    boxes = []
    for inst, component in design.components.items():
        halo = halos.get(component["master"])
        if halo is not None:
            macro = netlist.master(inst)
            turned = component["orient"] not in UPRIGHT
            width, height = (macro.height, macro.width) if turned else (macro.width, macro.height)
            boxes.append((inst, component["x"] - halo, component["y"] - halo,
                          component["x"] + width + halo, component["y"] + height + halo))
    for inst, component in design.components.items():
        if not netlist.master(inst).kind.startswith("CORE") or netlist.master(inst).kind.startswith("CORE WELLTAP"):
            continue
        x, y = centre(design, netlist, inst)
        for macro, lx, ly, ux, uy in boxes:
            if lx <= x <= ux and ly <= y <= uy:
                problems.append(f"{inst} lies in the halo of {macro}")
                break
    return f"{len(boxes)} macro halos clear of cells"


def check_keepouts(results, design, netlist, settings):
    problems = []
    summaries = []
    if "capture_band_rows" in settings:
        summaries.append(capture_band_rules(design, netlist, settings, problems))
    if "clock_gate_max_distance" in settings:
        summaries.append(clock_gate_rules(design, netlist, settings, problems))
    if any(f"{kind}_halo" in settings for kind in ("lane", "sram")):
        summaries.append(macro_halo_rules(design, netlist, settings, problems))
    if not summaries:
        problems.append("the settings name no keep-out")
    if len(problems) > 20:
        problems = problems[:20] + [f"and {len(problems) - 20} more"]
    results.report("keepouts", problems, "; ".join(summaries))


def read_chains(path):
    chains = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = {"index": int(words[1]), "domain": words[2], "scan_in": words[3],
                           "scan_out": words[4], "count": int(words[5]), "cells": []}
                chains.append(current)
            elif words[0] in ("flop", "lockup") and current is not None:
                current["cells"].append((words[0], words[1]))
            elif words[0] == "end":
                current = None
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


def check_chains(results, design, netlist, settings, chains):
    problems = []
    max_flops = min(MAX_CHAIN_FLOPS, setting(settings, "scan_max_flops", int))
    async_ports = set(setting(settings, "async_ports", list))
    first_port = int(settings.get("scan_first_port", 0))
    chain_count = setting(settings, "scan_chains", int)
    lockup_prefix = setting(settings, "lockup_cell").split("x")[0]

    flops = [inst for inst in design.components if netlist.is_sequential(inst)
             and not netlist.master(inst).name.startswith(("ICG", lockup_prefix))]
    unswapped = [inst for inst in flops if not netlist.is_scan_flop(inst)]
    if unswapped:
        problems.append(f"{len(unswapped)} flops without scan, such as {unswapped[0]}")
    scan_flops = [inst for inst in flops if netlist.is_scan_flop(inst)]
    test_clock = setting(settings, "test_clock")
    if "clock_ports" in settings:
        clock_ports = set(setting(settings, "clock_ports", list)) | {test_clock}
    else:
        clock_ports = set(design.pins) - set(settings.get("strap_ports", []))
    domain_of = {}
    branch_of = {}
    for inst in scan_flops:
        domain_of[inst], branch_of[inst] = netlist.clock_of(inst, clock_ports, test_clock)

    if len(chains) != chain_count:
        problems.append(f"{len(chains)} chains, the settings ask for {chain_count}")
    placed = defaultdict(int)
    for chain in chains:
        label = f"chain {chain['index']}"
        cells = chain["cells"]
        flop_names = [name for kind, name in cells if kind == "flop"]
        for name in flop_names:
            placed[name] += 1
        if len(flop_names) != chain["count"]:
            problems.append(f"{label} lists {len(flop_names)} flops, its header {chain['count']}")
        if len(flop_names) > max_flops:
            problems.append(f"{label} has {len(flop_names)} flops, over {max_flops}")
        port_index = first_port + chain["index"]
        if chain["scan_in"] != f"scan_in[{port_index}]" or chain["scan_out"] != f"scan_out[{port_index}]":
            problems.append(f"{label} runs from {chain['scan_in']} to {chain['scan_out']}")
        missing = [name for name in flop_names if name not in domain_of]
        if missing:
            problems.append(f"{label} lists {missing[0]}, which is no scan flop of the design")
            continue
        domains = {domain_of[name] for name in flop_names}
        if domains != {chain["domain"]}:
            problems.append(f"{label} mixes clock domains {sorted(domains)}")
        if flop_names and netlist.crossing_endpoint(flop_names[-1], domain_of, async_ports):
            problems.append(f"{label} ends on the crossing endpoint {flop_names[-1]}")

        # connections, seen through buffers
        port = design.pins.get(chain["scan_in"])
        net = port["net"] if port else None
        previous = None
        for kind, name in cells:
            if name not in design.components:
                problems.append(f"{label}: no cell {name}")
                break
            pin = "SI" if kind == "flop" else "D"
            if net is None or (name, pin) not in netlist.reach(net):
                problems.append(f"{label}: {name}/{pin} is not fed by {previous or chain['scan_in']}")
                break
            if kind == "lockup":
                if previous is None or design.net_of.get((name, "CLK")) != design.net_of.get((previous, "CLK")):
                    problems.append(f"{label}: lockup {name} is not clocked with {previous}")
            elif previous is not None and previous in branch_of and branch_of[previous] != branch_of[name]:
                problems.append(f"{label}: {previous} to {name} crosses gate branches without a lockup latch")
            net = design.net_of.get((name, "QN" if kind == "flop" else "Q"))
            previous = name
        else:
            if net is None or ("PIN", chain["scan_out"]) not in netlist.reach(net):
                problems.append(f"{label}: {chain['scan_out']} is not fed by {previous}")

    off_chain = [inst for inst in scan_flops if placed[inst] == 0]
    twice = [inst for inst in scan_flops if placed[inst] > 1]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    if twice:
        problems.append(f"{len(twice)} scan flops on two chains, such as {twice[0]}")
    lengths = [sum(1 for kind, _ in chain["cells"] if kind == "flop") for chain in chains]
    lockups = sum(1 for chain in chains for kind, _ in chain["cells"] if kind == "lockup")
    results.report("chains", problems,
                   f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                   f"{len(scan_flops)} scan flops, {lockups} lockup latches, one domain each")
    return scan_flops


def check_scan_enable(results, design, netlist, settings, scan_flops):
    problems = []
    limit = setting(settings, "scan_enable_max_fanout", int)
    port = design.pins.get("scan_en")
    if port is None or port["net"] is None:
        results.report("scan_enable", ["no scan_en port"], "")
        return
    worst = 0
    buffers = 0
    pending = [port["net"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = netlist.loads(net)
        worst = max(worst, len(loads))
        for inst, pin in loads:
            if inst != "PIN" and (netlist.is_buffer(inst) or netlist.is_inverter(inst)):
                buffers += 1
                pending.extend(design.net_of[(inst, out)] for out, info in netlist.master(inst).pins.items()
                               if info["direction"] == "OUTPUT" and (inst, out) in design.net_of)
    reached = netlist.reach(port["net"])
    unreached = [inst for inst in scan_flops if (inst, "SE") not in reached]
    if unreached:
        problems.append(f"{len(unreached)} scan flops not on scan_en, such as {unreached[0]}")
    if worst > limit:
        problems.append(f"a scan_en net drives {worst} loads, over {limit}")
    results.report("scan_enable", problems,
                   f"{len(scan_flops)} SE pins through {buffers} buffers, at most {worst} loads a net")


def check_macros(results, design, netlist, settings, target):
    blocks = [inst for inst in design.components if netlist.master(inst).kind.startswith("BLOCK")]
    if not target["macros_allowed"]:
        problems = [f"{len(blocks)} macros in the partition, such as {blocks[0]}"] if blocks else []
        results.report("macros", problems, "no macro in the partition")
        return
    problems = []
    die_centre = (design.die[0] + design.die[2]) / 2 / design.units
    sram_master = settings.get("sram_master")
    srams = [inst for inst in blocks if sram_master is None or design.components[inst]["master"] == sram_master]
    for inst in blocks:
        if inst not in srams and design.components[inst]["orient"] != "N":
            problems.append(f"{inst} is not upright ({design.components[inst]['orient']})")
    for inst in srams:
        component = design.components[inst]
        macro = netlist.master(inst)
        orient = component["orient"]
        if orient not in UPRIGHT:
            problems.append(f"{inst} is turned ({orient})")
            continue
        if not macro.pin_boxes:
            problems.append(f"{inst}: its LEF has no signal pin shapes")
            continue
        pin_x = sum((box[0] + box[2]) / 2 for box in macro.pin_boxes) / len(macro.pin_boxes)
        side = "west" if pin_x < macro.width / 2 else "east"
        if orient in ("FN", "S"):
            side = "east" if side == "west" else "west"
        centre_x = component["x"] + macro.width / 2
        wanted = "east" if centre_x < die_centre else "west"
        if side != wanted:
            problems.append(f"{inst} has its pins on the {side}, away from the centre")
    if not srams:
        problems.append("no SRAM in the top")
    results.report("macros", problems,
                   f"{len(srams)} SRAMs upright with their pin edges toward the centre, "
                   f"{len(blocks) - len(srams)} other macros upright")


# top rules

class TopNetlist(Netlist):
    """The top's netlist, in which a lane is a block whose every pin is registered inside on clk_core."""

    def crossing_endpoint(self, inst, domain_of, async_ports):
        domain = domain_of[inst]
        pending = [(self.design.net_of.get((inst, "D")), 0)]
        seen = set()
        while pending:
            net, level = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "PIN":
                if driver[1] in async_ports:
                    return True
                continue
            name = driver[0]
            if name in domain_of:
                if domain_of[name] != domain:
                    return True
                continue
            if level >= CROSSING_DEPTH or self.is_sequential(name) or self.master(name).kind.startswith("BLOCK"):
                continue
            pending.extend((input_net, level + 1) for input_net in self.inputs(name))
        return False



def top_lanes(design, netlist, settings):
    """The lanes as (name, x, y, width, height), west to east."""
    lane_master = setting(settings, "lane_master")
    lanes = []
    for inst, component in design.components.items():
        if component["master"] == lane_master:
            macro = netlist.master(inst)
            lanes.append((inst, component["x"], component["y"], macro.width, macro.height))
    return sorted(lanes, key=lambda lane: lane[1])


def lane_index_of(name):
    match = re.search(r"g_line\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def check_top_utilization(results, design, macros, sites, settings):
    area = 0.0
    for words in design.rows:
        if words[1] not in sites:
            raise CheckError(f"the LEF has no site {words[1]}")
        width, height = sites[words[1]]
        area += int(words[words.index("DO") + 1]) * width * height
    cells = 0.0
    for component in design.components.values():
        macro = macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF macro {component['master']}")
        if macro.kind.startswith("BLOCK") or macro.kind == "CORE SPACER" or macro.name.startswith(("FILLER", "DECAP")):
            continue
        cells += macro.width * macro.height
    if area == 0:
        raise CheckError("the DEF has rows of no area")
    utilization = 100.0 * cells / area
    limit = setting(settings, "max_utilization", float)
    figure = f"{utilization:.1f}% ({cells:.0f} um2 of the top's cells and taps in {area:.0f} um2 of rows), at most {limit:.0f}%"
    results.report("utilization", [figure] if utilization > limit else [], figure)


def check_top_outline(results, design, netlist, settings):
    problems = []
    lx, ly, ux, uy = (value / design.units for value in design.die)
    width, height = ux - lx, uy - ly
    aspect = setting(settings, "aspect_ratio", float)
    tolerance = setting(settings, "aspect_tolerance", float)
    if abs(width / height - aspect) > tolerance * aspect:
        problems.append(f"die {width:.3f} x {height:.3f} um is {width / height:.3f} to 1, not {aspect:g} to 1")

    lanes = top_lanes(design, netlist, settings)
    names = [lane[0] for lane in lanes]
    if names != [f"u_lane{index}" for index in range(4)]:
        problems.append(f"lanes west to east are {names}, not u_lane0 to u_lane3")
    for name, x, y, lane_width, lane_height in lanes:
        if design.components[name]["orient"] != "N":
            problems.append(f"{name} is placed {design.components[name]['orient']}")
    channels = []
    if lanes:
        edges = [lx] + [edge for _, x, _, lane_width, _ in lanes for edge in (x, x + lane_width)] + [ux]
        channels = [edges[index + 1] - edges[index] for index in range(0, len(edges), 2)]
        limit = setting(settings, "max_channel", float)
        for number, channel in enumerate(channels):
            if channel > limit + 1e-6 or channel < 0:
                problems.append(f"channel {number} from the west is {channel:.3f} um, limit {limit:g}")
        south = setting(settings, "south_channel", float)
        south_tolerance = setting(settings, "south_channel_tolerance", float)
        for name, x, y, _, _ in lanes:
            if abs((y - ly) - south) > south_tolerance:
                problems.append(f"{name} leaves a south channel of {y - ly:.2f} um, planned {south:g}")
        if len({round(lane[2], 3) for lane in lanes}) > 1:
            problems.append("the lanes are not in one row")

    # SRAMs in the strip above their lanes
    cores = core_box(design)
    row_height = setting(settings, "row_height", float)
    core_top = max(box[1] for box in cores) + row_height
    keepout = setting(settings, "lane_halo", float) + setting(settings, "sram_halo", float)
    step = setting(settings, "sram_step", float)
    sram_master = setting(settings, "sram_master")
    srams = [inst for inst, component in design.components.items() if component["master"] == sram_master]
    if len(srams) != 4:
        problems.append(f"{len(srams)} SRAMs, the top has four")
    by_name = {lane[0]: lane for lane in lanes}
    for inst in srams:
        component = design.components[inst]
        macro = netlist.master(inst)
        lane = by_name.get(f"u_lane{lane_index_of(inst)}")
        if lane is None:
            problems.append(f"{inst} belongs to no lane")
            continue
        _, lane_x, lane_y, lane_width, lane_height = lane
        left, right = component["x"], component["x"] + macro.width
        if left < lane_x - 0.01 or right > lane_x + lane_width + 0.01:
            problems.append(f"{inst} spans x {left:.3f} to {right:.3f} um, outside {lane[0]}")
        gap = core_top - (component["y"] + macro.height)
        if gap < -1e-6 or gap > step + 1e-6:
            problems.append(f"{inst} ends {gap:.3f} um below the north core edge")
        room = component["y"] - (lane_y + lane_height)
        if room < keepout - 1e-6:
            problems.append(f"{inst} is {room:.3f} um above its lane, less than the keep-out of {keepout:g} um")
    summary = (f"die {width:.3f} x {height:.3f} um ({width / height:.3f} to 1), channels "
               f"{', '.join(f'{channel:.2f}' for channel in channels)} um, south channel "
               f"{(lanes[0][2] - ly) if lanes else 0:.2f} um, {len(srams)} SRAMs flush with the north core edge")
    results.report("outline", problems, summary)


def check_top_pins(results, design, netlist, settings):
    problems = []
    lanes = {lane[0]: lane for lane in top_lanes(design, netlist, settings)}
    supply_layers = set(setting(settings, "supply_layers", list))
    lx, _, ux, _ = (value / design.units for value in design.die)
    centre_x = (lx + ux) / 2
    counts = defaultdict(int)
    for name, pin in design.pins.items():
        if pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        side, distance = pin_side(design, pin)
        if pin["use"] in ("POWER", "GROUND"):
            if not pin["layers"] or not set(pin["layers"]) <= supply_layers:
                problems.append(f"{name} on {sorted(set(pin['layers']))}, not {' or '.join(sorted(supply_layers))}")
            continue
        counts[side] += 1
        for layer in pin["layers"]:
            if layer not in PIN_LAYERS:
                problems.append(f"{name} on {layer}")
        adc = re.match(r"(?:adc(\d)_(?:data\[\d+\]|frame)|clk_adc(\d)|rst_adc(\d)_n)$", name)
        if adc:
            lane = lanes.get(f"u_lane{next(group for group in adc.groups() if group is not None)}")
            wanted = ["south"]
        elif re.match(r"(eq_|cfg_|sts_|clk_core$|rst_core_n$)", name):
            lane = None
            wanted = ["north"]
        else:
            lane = None
            wanted = ["west", "east"]
        if side not in wanted or distance > 1.0:
            problems.append(f"{name} on the {side} edge, wanted {' or '.join(wanted)}")
        elif adc and (lane is None or not lane[1] <= pin["x"] <= lane[1] + lane[3]):
            problems.append(f"{name} at x {pin['x']:.3f} um is not under its lane")
    clock = design.pins.get("clk_core")
    limit = setting(settings, "clock_pin_tolerance", float)
    if clock is None or clock["x"] is None or abs(clock["x"] - centre_x) > limit:
        problems.append(f"clk_core is not within {limit:g} um of the centre of the north edge")
    summary = ", ".join(f"{counts[side]} {side}" for side in ("north", "south", "east", "west"))
    if len(problems) > 20:
        problems = problems[:20] + [f"and {len(problems) - 20} more pins"]
    results.report("pins", problems, f"signal pins {summary}, each ADC group under its lane, clk_core at the centre, "
                   f"supply pins on {' and '.join(sorted(supply_layers))}")


def check_top_layers(results, design, settings, layer_order):
    top = setting(settings, "top_layer")
    limit = layer_order.index(top)
    supply_layers = set(setting(settings, "supply_layers", list))
    signal = set()
    for pin in design.pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            signal.update(pin["layers"])
    signal.update(design.net_layers)
    signal = {layer for layer in signal if layer in layer_order}
    problems = [f"{layer} carries signals, above {top}" for layer in sorted(signal) if layer_order.index(layer) > limit]
    above = {layer for layer in layer_order if layer_order.index(layer) > limit}
    strays = sorted((design.special_layers & above) - supply_layers)
    problems += [f"{layer} carries supply wires, which belong on {' and '.join(sorted(supply_layers))}" for layer in strays]
    missing = sorted(supply_layers - design.special_layers)
    problems += [f"no supply wires on {layer}" for layer in missing]
    results.report("layers", problems, f"signals on {', '.join(sorted(signal)) or 'no layer'}, none above {top}; "
                   f"supply up to {max(design.special_layers, key=layer_order.index, default='none')}")


def check_top_places(results, design, netlist, settings):
    problems = []
    lanes = {lane[0]: lane for lane in top_lanes(design, netlist, settings)}

    # south channel fences: the clk_adc mux and the ADC port buffers of each lane
    fenced = 0
    for index in range(4):
        name = f"south_channel{index}"
        region = design.regions.get(name)
        lane = lanes.get(f"u_lane{index}")
        if region is None or region["type"] != "FENCE":
            problems.append(f"no fence {name}")
            continue
        box = region["boxes"][0]
        if lane is not None and (box[0] < lane[1] - 0.01 or box[2] > lane[1] + lane[3] + 0.01 or box[3] > lane[2] + 0.01):
            problems.append(f"{name} at {box} is not under u_lane{index}")
        wanted = [inst for inst in design.components
                  if re.match(rf"u_clocking/g_adc\\?\[{index}\\?\]\.u_adc_mux/", inst)]
        if not wanted:
            problems.append(f"no clk_adc{index} mux")
        for port, pin in design.pins.items():
            if re.match(rf"(adc{index}_|rst_adc{index}_n$)", port) and pin["net"] is not None:
                wanted += [inst for inst, _ in netlist.loads(pin["net"]) if inst != "PIN" and netlist.is_buffer(inst)]
        for inst in wanted:
            x, y = centre(design, netlist, inst)
            if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                problems.append(f"{inst} lies outside {name}")
            else:
                fenced += 1

    # clk_core mux and the top's clock gates beside the port
    limit = setting(settings, "clock_mux_max_distance", float)
    clock = design.pins.get("clk_core")
    muxes = [inst for inst in design.components if inst.startswith("u_clocking/u_core_mux/")]
    gates = [inst for inst in design.components
             if inst.startswith("u_clocking/") and netlist.master(inst).name.startswith("ICG")]
    if not muxes or not gates or clock is None or clock["x"] is None:
        problems.append("no clk_core mux, no clock gate or no clk_core pin")
        muxes, gates = [], []
    for inst in muxes + gates:
        x, y = centre(design, netlist, inst)
        distance = abs(x - clock["x"]) + abs(y - clock["y"])
        if distance > limit:
            problems.append(f"{inst} is {distance:.1f} um from clk_core")

    # deskew registers at their SRAMs' pin edges, on the side toward the centre
    #
    # Repair buffers on the read bus take the unit's name too, so only the
    # registers are held to the band, with a site or two of give at its edge.
    sram_master = setting(settings, "sram_master")
    reach = setting(settings, "sram_halo", float) + setting(settings, "deskew_width", float) + 1.0
    die_centre = (design.die[0] + design.die[2]) / 2 / design.units
    edges = {}
    for inst, component in design.components.items():
        if component["master"] == sram_master:
            macro = netlist.master(inst)
            west = component["x"] + macro.width / 2 < die_centre
            edges[lane_index_of(inst)] = (component["x"] + macro.width, 1) if west else (component["x"], -1)
    banded = 0
    strays = defaultdict(list)
    for inst in design.components:
        index = lane_index_of(inst)
        if index is None or ".u_deskew/" not in inst or not netlist.is_sequential(inst) \
                or netlist.master(inst).kind.startswith("BLOCK"):
            continue
        if index not in edges:
            problems.append(f"{inst} has no SRAM")
            continue
        edge, direction = edges[index]
        offset = (centre(design, netlist, inst)[0] - edge) * direction
        if 0 <= offset <= reach:
            banded += 1
        else:
            strays[index].append(inst)
    for index, names in sorted(strays.items()):
        problems.append(f"{len(names)} registers of deskew {index} lie away from its SRAM's pin edge, such as {names[0]}")

    results.report("places", problems, f"{fenced} mux and ADC buffer cells in their south channel fences, "
                   f"clk_core mux and {len(gates)} clock gates within {limit:g} um of its pin, {banded} deskew registers within {reach:g} um "
                   f"of their SRAMs' pin edges")


def check_lane_chains(results, design, netlist, settings):
    problems = []
    per_lane = setting(settings, "lane_chains", int)
    for index in range(4):
        lane = f"u_lane{index}"
        if lane not in design.components:
            problems.append(f"no {lane}")
            continue
        for chain in range(per_lane):
            bit = index * per_lane + chain
            port = design.pins.get(f"scan_in[{bit}]")
            if port is None or port["net"] is None or (lane, f"scan_in[{chain}]") not in netlist.reach(port["net"]):
                problems.append(f"scan_in[{bit}] does not reach {lane}/scan_in[{chain}]")
            net = design.net_of.get((lane, f"scan_out[{chain}]"))
            if net is None or ("PIN", f"scan_out[{bit}]") not in netlist.reach(net):
                problems.append(f"{lane}/scan_out[{chain}] does not reach scan_out[{bit}]")
    results.report("lane_chains", problems, f"{4 * per_lane} lane chains from their own scan ports to their own scan outputs")


def check_same_macros(results, design, reference, settings):
    """Every lane and SRAM stands where the reference layout has it, in its orientation."""
    problems = []
    masters = {setting(settings, "lane_master"), setting(settings, "sram_master")}
    kept = 0
    for name, component in sorted(reference.components.items()):
        if component["master"] not in masters:
            continue
        placed = design.components.get(name)
        if placed is None or placed["master"] != component["master"]:
            problems.append(f"{name} ({component['master']}) is missing")
            continue
        if (abs(placed["x"] - component["x"]) > 1e-6 or abs(placed["y"] - component["y"]) > 1e-6
                or placed["orient"] != component["orient"]):
            problems.append(f"{name} is at {placed['x']:.3f} {placed['y']:.3f} {placed['orient']}, "
                            f"was at {component['x']:.3f} {component['y']:.3f} {component['orient']}")
            continue
        kept += 1
    if kept + len(problems) == 0:
        problems.append("the reference layout has no lane or SRAM")
    results.report("same_macros", problems, f"{kept} lanes and SRAMs where the reference layout has them")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--settings", action="append", required=True, help="Tcl settings; later files win")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR")
                        or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as macros")
    parser.add_argument("--same-macros", help="a layout whose lanes and SRAMs must keep their places and orientations")
    args = parser.parse_args()

    results = Results()
    target = TARGETS[args.level]
    try:
        settings = read_settings(args.settings)
        lefs = [os.path.join(args.platform, setting(settings, "tech_lef"))]
        lefs += [os.path.join(args.platform, path) for path in setting(settings, "cell_lefs", list)]
        lefs += [os.path.join(args.platform, path) for path in settings.get("macro_lefs", [])]
        lefs += args.lef
        macros, layer_order, sites = read_lef(lefs)
        if target["top_layer"] not in layer_order:
            raise CheckError(f"the LEF has no layer {target['top_layer']}")
        design = read_def(args.def_file)
        netlist = TopNetlist(design, macros) if args.level == "top" else Netlist(design, macros)
        chains = read_chains(args.chains)

        check_settings(results, settings, target, layer_order)
        if args.level == "top":
            check_top_utilization(results, design, macros, sites, settings)
            check_top_outline(results, design, netlist, settings)
            check_top_pins(results, design, netlist, settings)
            check_top_layers(results, design, settings, layer_order)
            check_top_places(results, design, netlist, settings)
        else:
            check_utilization(results, design, macros, sites, settings, target)
            check_pins(results, design, settings)
            check_layers(results, design, settings, layer_order)
        check_keepouts(results, design, netlist, settings)
        scan_flops = check_chains(results, design, netlist, settings, chains)
        if args.level == "top":
            check_lane_chains(results, design, netlist, settings)
        check_scan_enable(results, design, netlist, settings, scan_flops)
        check_macros(results, design, netlist, settings, target)
        if args.same_macros:
            check_same_macros(results, design, read_def(args.same_macros), settings)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        results.report("input", [f"{type(error).__name__}: {error}"], "")

    print(f"floorplan check: {results.failures} failed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
