#!/usr/bin/env python3
"""Picture of a placed level with the ECO's cells marked, as a PNG.

Every placed cell is drawn grey, fillers and taps left out, and each ECO cell
gets a coloured square a few pixels wide, so that the few new cells show at
the scale of the whole level.
"""
import argparse
import re
import struct
import sys
import zlib

import numpy

COLOURS = {
    "1": (230, 60, 60),
    "2": (60, 200, 90),
    "3": (240, 200, 40),
    "4": (60, 170, 240),
}


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def placements(def_path):
    units = None
    die = None
    cells = []
    in_components = False
    with open(def_path) as stream:
        statement = ""
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
            statement = ""
            if match:
                cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None or die is None:
        sys.exit("picture: %s has no units or die area" % def_path)
    return units, die, cells


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--marks", required=True,
                        help="file of NAME FAULT lines, the ECO cells and the fault each serves")
    parser.add_argument("--pixel-um", type=float, default=0.1)
    parser.add_argument("--mark-px", type=int, default=9)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, die, cells = placements(args.def_path)
    marks = {}
    for line in open(args.marks):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            marks[fields[0]] = fields[1]

    scale = 1.0 / (units * args.pixel_um)
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    pixels[:, :] = (20, 20, 28)

    found = {}
    for name, master, x, y in cells:
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if master not in sizes:
            sys.exit("picture: no LEF size for %s" % master)
        cell_width, cell_height = sizes[master]
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x - die[0] + cell_width * units) * scale))
        top = height - int((y - die[1] + cell_height * units) * scale)
        bottom = height - int((y - die[1]) * scale)
        pixels[max(top, 0):bottom, left:right] = (120, 120, 130)
        if name.replace("\\", "") in marks:
            found[name.replace("\\", "")] = ((left + right) // 2, (top + bottom) // 2)

    missing = sorted(set(marks) - set(found))
    if missing:
        sys.exit("picture: ECO cells not in the DEF: %s" % ", ".join(missing[:5]))
    half = args.mark_px // 2
    for name, (column, row) in found.items():
        colour = COLOURS.get(marks[name], (255, 255, 255))
        pixels[max(row - half, 0):row + half + 1, max(column - half, 0):column + half + 1] = colour

    write_png(args.out, pixels)
    print("picture: %s, %d x %d px, %d cells, %d marked" % (args.out, width, height, len(cells), len(found)))


if __name__ == "__main__":
    main()
