#!/usr/bin/env python3
"""Applies the edits of a bad scan case to a chain list or a netlist."""

import argparse
import re
import sys


def read_edits(path):
    edits = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] in ("drop", "swap", "move_lockup") and len(fields) == 3:
            edits.append((fields[0], int(fields[1]), int(fields[2])))
        elif fields[0] == "connect" and len(fields) == 4:
            edits.append(tuple(fields))
        elif fields[0] == "swap_bits" and len(fields) == 5:
            edits.append((fields[0], fields[1], fields[2], int(fields[3]), int(fields[4])))
        else:
            sys.exit(f"{path}:{number}: unparsed edit '{line.strip()}'")
    return edits


def edit_chains(edits, source, target):
    chains = []
    header = []
    for line in open(source):
        fields = line.split()
        if fields and fields[0] == "chain":
            chains.append([fields, []])
        elif fields and fields[0] in ("flop", "lockup"):
            chains[-1][1].append(line)
        elif fields and fields[0] == "end":
            continue
        else:
            header.append(line)

    for kind, index, position in [e for e in edits if e[0] in ("drop", "swap", "move_lockup")]:
        fields, cells = next((c for c in chains if int(c[0][1]) == index), (None, None))
        if fields is None:
            sys.exit(f"no chain {index} in {source}")
        if kind == "move_lockup":
            lockups = [i for i, line in enumerate(cells) if line.startswith("lockup")]
            if position >= len(lockups) or lockups[position] + 1 >= len(cells):
                sys.exit(f"chain {index} has no lockup {position} with a flop after it")
            at = lockups[position]
            cells[at], cells[at + 1] = cells[at + 1], cells[at]
            print(f"move lockup {position} of chain {index} one flop on")
            continue
        flops = [i for i, line in enumerate(cells) if line.startswith("flop")]
        if position + 1 >= len(flops):
            sys.exit(f"chain {index} has no flop {position + 1}")
        first, second = flops[position], flops[position + 1]
        if kind == "drop":
            del cells[first]
            fields[5] = str(int(fields[5]) - 1)
        else:
            cells[first], cells[second] = cells[second], cells[first]
        print(f"{kind} chain {index} flop {position}")

    with open(target, "w") as out:
        out.writelines(header)
        for fields, cells in chains:
            out.write(" ".join(fields) + "\n")
            out.writelines(cells)
            out.write("end\n")


def edit_netlist(edits, source, target):
    text = open(source).read()
    for _, cell, pin, net in [e for e in edits if e[0] == "connect"]:
        pattern = re.compile(r"(^\s*" + re.escape(cell) + r"\s+(?:\\\S+\s|\w+)\s*\([^;]*?\." + re.escape(pin)
                             + r"\s*\()[^()]*(\))", re.M | re.S)
        text, count = pattern.subn(lambda match: match.group(1) + net + match.group(2), text)
        if count == 0:
            sys.exit(f"no {cell} with a pin {pin} in {source}")
        print(f"connect {pin} of {count} {cell} to {net}")
    # bits count from the least significant, which a concatenation lists last
    for _, instance, pin, first, second in [e for e in edits if e[0] == "swap_bits"]:
        pattern = re.compile(r"(^\s*\w+\s+" + re.escape(instance) + r"\s*\([^;]*?\." + re.escape(pin)
                             + r"\s*\(\{)([^{}]*)(\}\))", re.M | re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"no bus pin {pin} on {instance} in {source}")
        bits = [bit.strip() for bit in match.group(2).split(",")]
        bits.reverse()
        bits[first], bits[second] = bits[second], bits[first]
        bits.reverse()
        text = text[:match.start(2)] + ",\n    ".join(bits) + text[match.end(2):]
        print(f"swap bits {first} and {second} of {instance} {pin}")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--chains", nargs=2, metavar=("IN", "OUT"))
    parser.add_argument("--netlist", nargs=2, metavar=("IN", "OUT"))
    args = parser.parse_args()
    edits = read_edits(args.edits)
    if args.chains:
        edit_chains(edits, *args.chains)
    if args.netlist:
        edit_netlist(edits, *args.netlist)


if __name__ == "__main__":
    main()
