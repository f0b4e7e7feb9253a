"""DEF and LEF reading and the result tables, for every measurement script."""

import csv
import gzip
import os
import re
import sys


class InputError(Exception):
    pass


def fail_input(message):
    print(f"FAIL input: {message}")
    sys.exit(2)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise InputError(f"no {what} at {path or '(not given)'}")
    if os.path.getsize(path) == 0:
        raise InputError(f"{what} {path} is empty")
    return path


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def physical_only(self):
        return self.kind.startswith("CORE SPACER") or self.kind.startswith("CORE WELLTAP")

    @property
    def block(self):
        return self.kind.startswith("BLOCK")


def read_lef(paths):
    """Returns the macros by name, and the row height of each site under SITES."""
    macros = {}
    sites = {}
    macros["SITES"] = sites
    site = None
    for path in paths:
        need_file(path, "LEF")
        macro = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and macro is None and site:
                    sites[site] = float(words[3])
                    site = None
                elif words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Design:
    def __init__(self, path):
        self.path = path
        self.name = ""
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.clock_nets = set()

    def core(self):
        if not self.rows:
            raise InputError(f"{self.path} has no rows")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


STATEMENT = re.compile(r"^\s*-\s+(\S+)\s+(.*)$", re.S)


def statements(lines):
    """Yields the text of each '- ... ;' statement of a section."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise InputError(f"unterminated statement before '{stripped}'")
            return
        if not text and not stripped.startswith("-"):
            continue
        text.append(line)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise InputError("section without END")


def read_def(path, macros, nets=True):
    need_file(path, "DEF")
    design = Design(path)
    with open_text(path) as source:
        lines = iter(source)
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                design.name = words[1]
            elif key == "UNITS":
                design.units = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs = numbers[0::2]
                ys = numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                site = words[2]
                x, y = int(words[3]), int(words[4])
                count = int(words[7])
                step = int(words[11])
                row_height = site_height(macros, site, design)
                design.rows.append((x, y, x + count * step, y + row_height))
            elif key == "COMPONENTS":
                for text in statements(lines):
                    read_component(design, text)
            elif key == "PINS":
                for text in statements(lines):
                    match = STATEMENT.match(text)
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                    design.pins[match.group(1)] = direction.group(1) if direction else "INOUT"
            elif key == "NETS" and nets:
                for text in statements(lines):
                    read_net(design, text)
    if design.die is None:
        raise InputError(f"{path} has no DIEAREA")
    if not design.components:
        raise InputError(f"{path} has no components")
    for component in design.components.values():
        if component.master not in macros:
            raise InputError(f"{path}: no LEF for {component.master} ({component.name})")
    return design


def site_height(macros, site, design):
    if site not in macros["SITES"]:
        raise InputError(f"{design.path}: no LEF gives the site {site}")
    return round(macros["SITES"][site] * design.units)


def read_component(design, text):
    match = STATEMENT.match(text)
    if not match:
        raise InputError(f"{design.path}: unreadable component '{text[:80]}'")
    name = match.group(1)
    rest = match.group(2).split()
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
    if place:
        status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
    else:
        status, x, y, orient = "UNPLACED", 0, 0, "N"
    design.components[name] = Component(name, rest[0], x, y, orient, status)


def read_net(design, text):
    match = STATEMENT.match(text)
    if not match:
        raise InputError(f"{design.path}: unreadable net '{text[:80]}'")
    name = match.group(1)
    body = match.group(2).split("+", 1)[0]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    design.nets[name] = connections
    if re.search(r"\+\s+USE\s+CLOCK", match.group(2)):
        design.clock_nets.add(name)


def component_box(design, macros, component):
    macro = macros[component.master]
    width = round(macro.width * design.units)
    height = round(macro.height * design.units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def write_rows(path, header, rows):
    """Writes a result table whose first line names the script that wrote it."""
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    script = os.path.relpath(os.path.abspath(sys.argv[0]))
    with open(path, "w", newline="") as out:
        out.write(f"# generated by {script}\n")
        writer = csv.writer(out)
        writer.writerow(header)
        writer.writerows(rows)

