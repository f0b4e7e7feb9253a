#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed netlist through every chain."""

import argparse
import gzip
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

TB_DIR = Path(__file__).resolve().parent


class Fail(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Fail(f"missing file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# netlist

PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*$")
INST_RE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN_RE = re.compile(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)")


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def reference(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, path, top):
        text = read_text(path)
        start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
        if not start:
            raise Fail(f"{path}: no module {top}")
        end = text.find("\nendmodule", start.start())
        if end < 0:
            raise Fail(f"{path}: module {top} has no end")
        body = text[start.start():end]
        header_end = body.find(";")
        self.ports = {}
        self.port_order = []
        self.cells = {}
        self.pins = {}
        for statement in body[header_end + 1:].split(";"):
            statement = " ".join(statement.split())
            if not statement or statement.startswith(("wire ", "assign ", "reg ")):
                continue
            port = PORT_RE.match(statement)
            if port:
                direction, msb, lsb, name = port.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                self.ports[name] = (direction, width)
                self.port_order.append(name)
                continue
            inst = INST_RE.match(statement)
            if not inst:
                raise Fail(f"{path}: unparsed statement '{statement[:80]}'")
            cell, name, connections = inst.groups()
            name = unescape(name)
            self.cells[name] = cell
            self.pins[name] = {pin: net.strip() for pin, net in PIN_RE.findall(connections)}

    def of_type(self, pattern):
        return sorted(name for name, cell in self.cells.items() if re.match(pattern, cell))


# chain lists

PORT_BIT_RE = re.compile(r"^(\w+)\[(\d+)\]$")


class Chain:
    def __init__(self, index, domain, scan_in, scan_out, count):
        self.index = index
        self.domain = domain
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.count = count
        self.flops = []
        self.lockups = []

    @property
    def in_bit(self):
        return int(PORT_BIT_RE.match(self.scan_in).group(2))

    @property
    def out_bit(self):
        return int(PORT_BIT_RE.match(self.scan_out).group(2))


def netlist_name(name):
    # The database escapes bus brackets in instance names, and the written netlist does not.
    return name.replace("\\[", "[").replace("\\]", "]")


def read_chains(path):
    chains = []
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if fields[0] == "chain" and len(fields) == 6 and current is None:
            if not (PORT_BIT_RE.match(fields[3]) and PORT_BIT_RE.match(fields[4])):
                raise Fail(f"{where}: bad scan port in '{line}'")
            current = Chain(int(fields[1]), fields[2], fields[3], fields[4], int(fields[5]))
        elif fields[0] == "flop" and len(fields) == 3 and current is not None:
            current.flops.append(netlist_name(fields[1]))
        elif fields[0] == "lockup" and len(fields) == 3 and current is not None:
            # the latch sits in front of the next flop
            current.lockups.append((netlist_name(fields[1]), len(current.flops)))
        elif fields[0] == "end" and len(fields) == 1 and current is not None:
            chains.append(current)
            current = None
        else:
            raise Fail(f"{where}: unparsed line '{line}'")
    if current is not None:
        raise Fail(f"{path}: chain {current.index} has no end")
    if not chains:
        raise Fail(f"{path}: no chains")
    return chains


# cell models

def liberty_models(libs, cells_needed, out_dir, yosys):
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs)
    models = out_dir / "cells.v"
    result = subprocess.run([yosys, "-q", "-p", script + f"write_verilog -noattr {models}"],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise Fail("Liberty models: " + (result.stderr or result.stdout).strip()[-400:])
    modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read_text(), re.M))

    # The Liberty reader leaves out clock gates, so their model is written here.
    gate_types = {}
    for lib in libs:
        for name, kind in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?"
                                     r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?",
                                     read_text(lib)):
            gate_types[name] = kind
    lines = []
    for cell in sorted(cells_needed):
        if cell in modelled or cell not in gate_types:
            continue
        if gate_types[cell] != "latch_posedge_precontrol":
            raise Fail(f"no model for clock gate {cell} of type {gate_types[cell]}")
        lines += [f"module {cell} (input CLK, input ENA, input SE, output GCLK);",
                  "  reg enable_latch;",
                  "  always @* if (!CLK) enable_latch = ENA | SE;",
                  "  assign GCLK = CLK & enable_latch;",
                  "endmodule", ""]
        modelled.add(cell)
    gates = out_dir / "clock_gates.v"
    gates.write_text("// written by flow/scan/sim/scan_sim.py\n" + "\n".join(lines))
    return [models, gates], modelled


# lane wiring at the top

def concat_bits(connection):
    """Nets of a pin connection, least significant bit first."""
    connection = connection.strip()
    if connection.startswith("{"):
        parts = [part.strip() for part in connection[1:-1].split(",")]
        return [unescape(part) for part in reversed(parts)]
    return [unescape(connection)]


def check_lane_wiring(netlist, lanes, width):
    """Each top scan port bit 8n+k must reach pin k of lane n through buffers and inverters only.

    Returns (port bit, problem) pairs, with no bit for a lane pin of the wrong width.
    """
    problems = []
    lane_in = {}
    lane_out = {}
    for lane in lanes:
        number = int(re.search(r"u_lane(\d+)$", lane).group(1))
        for pin, pins_of in (("scan_in", lane_in), ("scan_out", lane_out)):
            bits = concat_bits(netlist.pins[lane].get(pin, ""))
            if len(bits) != width:
                problems.append((None, f"lane wiring: {lane} {pin} has {len(bits)} bits, not {width}"))
                continue
            for bit, net in enumerate(bits):
                pins_of.setdefault(net, []).append((number, bit))
    loads = {}
    driver = {}
    for name, cell in netlist.cells.items():
        if re.match(r"(BUF|INV|HB)", cell):
            pins = netlist.pins[name]
            loads.setdefault(unescape(pins.get("A", "")), []).append(name)
            driver[unescape(pins.get("Y", ""))] = name

    for number in sorted({n for pins in lane_in.values() for n, _ in pins}):
        for bit in range(width):
            port_bit = width * number + bit

            # forward from scan_in through buffers and inverters
            reached = []
            pending = [(f"scan_in[{port_bit}]", 0, 0)]
            while pending:
                net, inversions, depth = pending.pop()
                reached += [(pin, inversions) for pin in lane_in.get(net, [])]
                if depth < 32:
                    for name in loads.get(net, []):
                        pending.append((unescape(netlist.pins[name]["Y"]),
                                        inversions + netlist.cells[name].startswith("INV"), depth + 1))
            if [pin for pin, _ in reached] != [(number, bit)] or reached[0][1] % 2:
                found = ", ".join(f"u_lane{n} scan_in[{b}]" + (" inverted" if i % 2 else "")
                                  for (n, b), i in reached) or "no lane pin"
                problems.append((port_bit, f"lane wiring: scan_in[{port_bit}] reaches {found}, "
                                           f"not u_lane{number} scan_in[{bit}]"))

            # backward from scan_out to the driving lane pin
            net = f"scan_out[{port_bit}]"
            inversions = 0
            for _ in range(32):
                if net in lane_out or net not in driver:
                    break
                name = driver[net]
                inversions += netlist.cells[name].startswith("INV")
                net = unescape(netlist.pins[name]["A"])
            source = lane_out.get(net, [])
            if source != [(number, bit)] or inversions % 2:
                found = ", ".join(f"u_lane{n} scan_out[{b}]" for n, b in source) or f"net {net}"
                inverted = " inverted" if inversions % 2 else ""
                problems.append((port_bit, f"lane wiring: scan_out[{port_bit}] comes from {found}{inverted}, "
                                           f"not from u_lane{number} scan_out[{bit}]"))
    return problems


# testbench

def lane_box(lane_netlist, lane_chains):
    lines = ["// written by flow/scan/sim/scan_sim.py: the lane as a box of shift registers",
             f"module {lane_netlist.top} (" + ", ".join(lane_netlist.port_order) + ");"]
    for name in lane_netlist.port_order:
        direction, width = lane_netlist.ports[name]
        bus = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {direction} {bus}{name};")
    for chain in lane_chains:
        length = len(chain.flops)
        if chain.domain not in lane_netlist.ports:
            raise Fail(f"lane chain {chain.index}: domain {chain.domain} is no lane port")
        register = f"chain_{chain.index}"
        lines += [f"  reg [{length - 1}:0] {register};",
                  f"  always @(posedge {chain.domain})",
                  f"    if (scan_en)",
                  f"      {register} <= {{{register}[{max(length - 2, 0)}:0], {chain.scan_in}}};"
                  if length > 1 else f"      {register} <= {chain.scan_in};",
                  f"  assign {chain.scan_out} = {register}[{length - 1}] ^ 1'b{length % 2};"]
    for name in lane_netlist.port_order:
        direction, width = lane_netlist.ports[name]
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def write_testbench(out_dir, netlist, checked, own_chains, lanes, srams, test_clocks,
                    free_clocks, held):
    ports = netlist.ports
    in_width = ports["scan_in"][1]
    max_length = max(entry["length"] for entry in checked)
    params = ["// written by flow/scan/sim/scan_sim.py",
              f"localparam int CHAINS = {len(checked)};",
              f"localparam int PORTS = {in_width};",
              f"localparam int MAX_LENGTH = {max_length};",
              f"localparam int OWN_CHAINS = {max(len(own_chains), 1)};",
              f"localparam int LOCKUPS = {max(sum(len(c.lockups) for c in own_chains), 1)};",
              f"localparam int LOCKUP_COUNT = {sum(len(c.lockups) for c in own_chains)};",
              f"localparam int SRAMS = {max(len(srams), 1)};",
              f"localparam int SRAM_COUNT = {len(srams)};",
              f"localparam int PINS = {max(2 * len(lanes), 1)};",
              f"localparam int PIN_COUNT = {2 * len(lanes)};"]

    def table(name, values):
        return f"localparam int {name} [CHAINS] = '{{{', '.join(str(v) for v in values)}}};"

    params.append(table("chain_in_bit", [e["in_bit"] for e in checked]))
    params.append(table("chain_out_bit", [e["out_bit"] for e in checked]))
    params.append(table("chain_length", [e["length"] for e in checked]))
    params.append(table("chain_own", [e["own"] for e in checked]))

    dut = ["// written by flow/scan/sim/scan_sim.py"]
    for name in netlist.port_order:
        direction, width = ports[name]
        if name in ("scan_in", "scan_out") or name in test_clocks or name in held:
            continue
        bus = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            dut.append(f"logic {bus}{name};")
        else:
            dut.append(f"wire {bus}{name};")
    for name, value in sorted(held.items()):
        dut.append(f"wire {name} = 1'b{value};")

    # Functional clocks run at unrelated periods, to show that the root muxes keep them out.
    for number, name in enumerate(free_clocks):
        half = 0.5 + 0.37 * number
        dut += [f"initial {name} = 1'b0;", f"always #{half:.2f} {name} = ~{name};"]
    random_inputs = [n for n in netlist.port_order
                     if ports[n][0] == "input" and n not in ("scan_in", "scan_en")
                     and n not in test_clocks and n not in free_clocks and n not in held]
    if random_inputs:
        dut.append("always @(negedge clk_test) begin")
        for name in random_inputs:
            width = max(ports[name][1], 1)
            words = ", ".join(["$urandom()"] * ((width + 31) // 32))
            dut.append(f"  {name} <= {width}'({{{words}}});")
        dut.append("end")
    connections = []
    for name in netlist.port_order:
        source = "clk_test" if name in test_clocks else name
        connections.append(f"  .{name}({source})")
    dut.append(f"{netlist.top} dut (\n" + ",\n".join(connections) + "\n);")

    # probes
    order = {chain.index: slot for slot, chain in enumerate(own_chains)}
    dut.append("wire [MAX_LENGTH-1:0] flop_qn [OWN_CHAINS];")
    for chain in own_chains:
        bits = [f"dut.{reference(flop)}.QN" for flop in reversed(chain.flops)]
        pad = max_length - len(bits)
        if pad:
            bits.insert(0, f"{pad}'b0")
        dut.append(f"assign flop_qn[{order[chain.index]}] = {{{', '.join(bits)}}};")
    if not own_chains:
        dut.append("assign flop_qn[0] = '0;")
    own_slot = [order.get(e["index"], 0) if e["own"] else 0 for e in checked]
    params.append(table("chain_slot", own_slot))

    lockups = [(name, position, checked_index)
               for checked_index, entry in enumerate(checked) if entry["own"]
               for name, position in entry["chain"].lockups]
    dut.append("wire lockup_q [LOCKUPS];")
    lockup_chain = []
    lockup_position = []
    for number, (name, position, checked_index) in enumerate(lockups):
        dut.append(f"assign lockup_q[{number}] = dut.{reference(name)}.Q;")
        lockup_chain.append(checked_index)
        lockup_position.append(position)
    if not lockups:
        dut.append("assign lockup_q[0] = 1'b0;")
        lockup_chain, lockup_position = [0], [1]
    params.append(f"localparam int lockup_chain [LOCKUPS] = '{{{', '.join(map(str, lockup_chain))}}};")
    params.append(f"localparam int lockup_position [LOCKUPS] = '{{{', '.join(map(str, lockup_position))}}};")

    dut.append("wire sram_wen [SRAMS];")
    dut.append("wire sram_ren [SRAMS];")
    for number, name in enumerate(srams):
        dut.append(f"assign sram_wen[{number}] = dut.{reference(name)}.wen_in;")
        dut.append(f"assign sram_ren[{number}] = dut.{reference(name)}.ren_in;")
    if not srams:
        dut += ["assign sram_wen[0] = 1'b0;", "assign sram_ren[0] = 1'b0;"]
    names = srams or ["none"]
    dut.append(f"string sram_name [SRAMS] = '{{{', '.join(chr(34) + n + chr(34) for n in names)}}};")

    # The lane's own run drives test_mode and scan_en itself, so here we check that both
    # arrive high at every lane.
    dut.append("wire pin_value [PINS];")
    pin_names = []
    for number, lane in enumerate(lanes):
        for offset, pin in enumerate(("test_mode", "scan_en")):
            dut.append(f"assign pin_value[{2 * number + offset}] = dut.{reference(lane)}.{pin};")
            pin_names.append(f"{lane}/{pin}")
    if not lanes:
        dut.append("assign pin_value[0] = 1'b1;")
    names = pin_names or ["none"]
    dut.append(f"string pin_name [PINS] = '{{{', '.join(chr(34) + n + chr(34) for n in names)}}};")

    (out_dir / "scan_shift_params.svh").write_text("\n".join(params) + "\n")
    (out_dir / "scan_shift_dut.svh").write_text("\n".join(dut) + "\n")


# run

def run_step(command, log, timeout):
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Fail(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise Fail(f"not found: {command[0]}")
    return result.returncode, time.time() - start


RESULT_RE = re.compile(r"^chain (\d+) checked (\d+) port_misses (\d+) first_port_miss (-?\d+) "
                       r"flop_misses (\d+) first_flop (-?\d+) lockup_misses (\d+)$")
SRAM_RE = re.compile(r"^sram (\S+) samples (\d+) wen_high (\d+) ren_high (\d+)$")
LANE_PIN_RE = re.compile(r"^pin (\S+) samples (\d+) low (\d+)$")


def run(args, say):
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    failures = []
    started = time.time()

    try:
        netlist = Netlist(args.netlist, args.level)
        netlist.top = args.level
        for port in ["scan_in", "scan_out", "scan_en", "test_mode"] + args.test_clock + args.free_clock:
            if port not in netlist.ports:
                raise Fail(f"{args.netlist}: no port {port}")
        chains = read_chains(args.chains)
        out_width = netlist.ports["scan_out"][1]

        # structure: every scan flop in exactly one chain, listed cells of the right kind
        listed = {}
        for chain in chains:
            if chain.count != len(chain.flops):
                failures.append(f"chain {chain.index}: header says {chain.count} flops, "
                                f"the list holds {len(chain.flops)}")
            for flop in chain.flops:
                cell = netlist.cells.get(flop)
                if cell is None:
                    failures.append(f"chain {chain.index}: flop {flop} is not in the netlist")
                elif not cell.startswith("SDF"):
                    failures.append(f"chain {chain.index}: {flop} is a {cell}, no scan flop")
                if flop in listed:
                    failures.append(f"chain {chain.index}: flop {flop} is also in chain {listed[flop]}")
                listed[flop] = chain.index
            for name, _ in chain.lockups:
                cell = netlist.cells.get(name)
                if cell is None or not cell.startswith("DLL"):
                    failures.append(f"chain {chain.index}: lockup {name} is {cell or 'not in the netlist'}")
        for flop in netlist.of_type(r"SDF"):
            if flop not in listed:
                failures.append(f"netlist: scan flop {flop} is in no chain")
        other_flops = netlist.of_type(r"(DFF|DHL|DLL|ASYNC)")
        lockup_names = {name for chain in chains for name, _ in chain.lockups}
        for name in other_flops:
            if name not in lockup_names:
                failures.append(f"netlist: {name} ({netlist.cells[name]}) is a register outside scan")

        # checked chains: the level's own, then the lanes' at the top
        checked = []
        for chain in chains:
            checked.append({"index": chain.index, "in_bit": chain.in_bit, "out_bit": chain.out_bit,
                            "length": len(chain.flops), "own": 1, "chain": chain,
                            "label": f"{chain.domain}, {len(chain.flops)} flops, "
                                     f"{len(chain.lockups)} lockups"})
        lanes = netlist.of_type(r"tcr_lane$")
        miswired = set()
        box_file = None
        if lanes:
            if not (args.lane_netlist and args.lane_chains):
                raise Fail("the netlist holds lanes: give --lane-netlist and --lane-chains")
            lane_netlist = Netlist(args.lane_netlist, "tcr_lane")
            lane_netlist.top = "tcr_lane"
            lane_chains = read_chains(args.lane_chains)
            lane_width = lane_netlist.ports["scan_in"][1]
            for lane in lanes:
                match = re.search(r"u_lane(\d+)$", lane)
                if not match:
                    raise Fail(f"lane instance {lane}: no lane number in its name")
                number = int(match.group(1))
                for chain in lane_chains:
                    checked.append({"index": len(checked), "in_bit": lane_width * number + chain.in_bit,
                                    "out_bit": lane_width * number + chain.out_bit,
                                    "length": len(chain.flops), "own": 0, "chain": None,
                                    "label": f"{lane} chain {chain.index}, {chain.domain}, "
                                             f"{len(chain.flops)} flops"})
            box_file = out_dir / "lane_box.v"
            box_file.write_text(lane_box(lane_netlist, lane_chains))
            for port_bit, problem in check_lane_wiring(netlist, lanes, lane_width):
                failures.append(problem)
                miswired.add(port_bit)
        bits = sorted(entry["out_bit"] for entry in checked)
        if bits != list(range(out_width)):
            failures.append(f"scan_out has {out_width} bits, the chains cover {len(set(bits))} of them "
                            "or some twice")
        if any(entry["in_bit"] != entry["out_bit"] for entry in checked):
            failures.append("a chain's scan_in and scan_out bits differ")

        srams = netlist.of_type(r"fakeregfile_128x64$")
        if len(srams) != args.srams:
            failures.append(f"netlist: {len(srams)} SRAMs, {args.srams} expected")

        # models
        cells_needed = set(netlist.cells.values()) - {"tcr_lane", "fakeregfile_128x64"}
        model_files, modelled = liberty_models(args.lib, cells_needed, out_dir, args.yosys)
        # Fillers and taps have no pins, and the simulation copy of the netlist leaves them out.
        physical = sorted(cells_needed - modelled)
        for cell in physical:
            users = [name for name, kind in netlist.cells.items() if kind == cell]
            if any(netlist.pins[name] for name in users):
                raise Fail(f"no model for cell {cell}")
        pinless = re.compile(r"^\s*(" + "|".join(map(re.escape, physical)) + r")\s+\S+\s*\(\s*\)\s*;\s*$")
        sim_netlist = out_dir / "netlist.v"
        with open(args.netlist) as source, open(sim_netlist, "w") as target:
            target.write("// written by flow/scan/sim/scan_sim.py: the netlist without fillers and taps\n")
            for line in source:
                if not (physical and pinless.match(line)):
                    target.write(line)

        held = {"test_mode": 1, "scan_en": 1}
        write_testbench(out_dir, netlist, checked, chains, lanes, srams,
                        set(args.test_clock), args.free_clock, held)

        # build and run
        sources = [str(TB_DIR / "scan_shift_tb.sv"), str(sim_netlist)] + [str(f) for f in model_files]
        sources += args.model + ([str(box_file)] if box_file else [])
        if args.runner:
            # A runner compiles and runs in one call and takes Verilator's way of naming
            # the top, the time scale and a file list.
            file_list = out_dir / "bench.f"
            file_list.write_text("\n".join(["-I" + str(out_dir)] + sources) + "\n")
            command = shlex.split(args.runner) + ["--top-module", "scan_shift_tb",
                                                  "--timescale", "1ns/1ps", "-f", str(file_list)]
            status, run_time = run_step(command, out_dir / "run.log", args.timeout)
        else:
            build = out_dir / "obj"
            if build.exists():
                shutil.rmtree(build)
            command = [args.verilator, "--binary", "--timing", "-j", str(args.threads),
                       "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                       "--x-initial", "unique", "--x-assign", "unique",
                       "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                       "-I" + str(out_dir), "--Mdir", str(build), "-o", "scan_shift"] + sources
            status, build_time = run_step(command, out_dir / "build.log", args.timeout)
            if status != 0:
                raise Fail(f"the Verilator build failed (exit {status}), see {out_dir / 'build.log'}")
            command = [str(build / "scan_shift"), "+verilator+rand+reset+2",
                       f"+verilator+seed+{args.seed}", "+verilator+error+limit+100000"]
            status, run_time = run_step(command, out_dir / "run.log", args.timeout)
        output = (out_dir / "run.log").read_text()
        if status != 0:
            failures.append(f"the simulation exited {status}, see {out_dir / 'run.log'}")
        if "scan shift done" not in output:
            raise Fail(f"the simulation did not finish, see {out_dir / 'run.log'}")
    except Fail as error:
        say(f"FAIL input: {error}")
        for failure in failures:
            say(f"FAIL {failure}")
        say(f"scan sim {args.level}: 0 passed, 1 failed")
        return False

    # results
    results = {}
    for line in output.splitlines():
        match = RESULT_RE.match(line.strip())
        if match:
            results[int(match.group(1))] = [int(v) for v in match.groups()[1:]]
    say(f"scan sim {args.level}: {args.netlist}, {args.chains}")
    say(f"{'chain':>5}  {'scan_in':<12} {'length':>6}  {'inv':>3}  {'port':<14} {'cells':<14} result  what")
    passed = 0
    for slot, entry in enumerate(checked):
        result = results.get(slot)
        name = f"scan_in[{entry['in_bit']}]"
        if result is None:
            failures.append(f"chain on {name}: no result from the simulation")
            continue
        count, port_misses, first_port, flop_misses, first_flop, lockup_misses = result
        port = "ok" if port_misses == 0 and count > 0 else f"{port_misses} miss"
        if entry["in_bit"] in miswired:
            cells = "miswired"
        elif not entry["own"]:
            cells = "box"
        elif flop_misses or lockup_misses:
            cells = f"{flop_misses + lockup_misses} miss"
        else:
            cells = "ok"
        good = (count > 0 and port_misses == 0 and flop_misses == 0 and lockup_misses == 0
                and entry["in_bit"] not in miswired)
        say(f"{slot:>5}  {name:<12} {entry['length']:>6}  {entry['length'] % 2:>3}  "
            f"{port:<14} {cells:<14} {'PASS' if good else 'FAIL':<6}  {entry['label']}")
        if good:
            passed += 1
            continue
        if count > 0 and port_misses == 0 and flop_misses == 0 and lockup_misses == 0:
            continue
        detail = []
        if count == 0:
            detail.append("no cycle checked")
        if port_misses:
            detail.append(f"scan_out[{entry['out_bit']}] missed {port_misses} of {count} cycles, "
                          f"first at cycle {first_port}")
        if flop_misses:
            flop = entry["chain"].flops[first_flop] if 0 <= first_flop < entry["length"] else "?"
            detail.append(f"{flop_misses} flop bits missed, first at position {first_flop} ({flop})")
        if lockup_misses:
            detail.append(f"{lockup_misses} lockup bits missed")
        failures.append(f"chain on {name}: " + ", ".join(detail))

    sram_seen = 0
    sram_passed = 0
    pins_seen = 0
    for line in output.splitlines():
        match = SRAM_RE.match(line.strip())
        if match and match.group(1) != "none":
            sram_seen += 1
            name, samples, wen, ren = match.group(1), *map(int, match.groups()[1:])
            good = samples > 0 and wen == 0 and ren == 0
            say(f"sram {name}: wen high in {wen}, ren high in {ren} of {samples} samples, "
                f"{'PASS' if good else 'FAIL'}")
            if good:
                sram_passed += 1
            else:
                failures.append(f"sram {name}: wen high in {wen} and ren high in {ren} "
                                f"of {samples} samples during shift")
        match = LANE_PIN_RE.match(line.strip())
        if match and match.group(1) != "none":
            pins_seen += 1
            name, samples, low = match.group(1), int(match.group(2)), int(match.group(3))
            if samples == 0 or low:
                failures.append(f"pin {name}: low in {low} of {samples} samples")
    if sram_seen != len(srams):
        failures.append(f"the simulation reported {sram_seen} SRAMs of {len(srams)}")
    if pins_seen != 2 * len(lanes):
        failures.append(f"the simulation reported {pins_seen} lane pins of {2 * len(lanes)}")

    for failure in failures:
        say(f"FAIL {failure}")
    elapsed = time.time() - started
    if args.runner:
        say(f"times: build and run {run_time:.0f} s, all {elapsed:.0f} s")
    else:
        say(f"times: build {build_time:.0f} s, run {run_time:.0f} s, all {elapsed:.0f} s")
    units = len(checked) + len(srams)
    passed += sram_passed
    failed = units - passed
    if failures and failed == 0:
        failed = 1
    say(f"scan sim {args.level}: {passed} passed, {failed} failed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the level")
    parser.add_argument("--lane-netlist", help="lane netlist, for the lane's ports (top only)")
    parser.add_argument("--lane-chains", help="the lane's chain list (top only)")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, once each")
    parser.add_argument("--model", action="append", default=[], help="extra Verilog model")
    parser.add_argument("--test-clock", action="append", default=[],
                        help="port driven by the shift clock")
    parser.add_argument("--free-clock", action="append", default=[],
                        help="functional clock port, toggled at another period")
    parser.add_argument("--srams", type=int, required=True, help="SRAM macros expected")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--runner", help="simulator command that builds and runs in one call, "
                                         "in place of Verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--expect", help="list of lines that a bad case must print")
    args = parser.parse_args()

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    clean = run(args, say)
    if not args.expect:
        return 0 if clean else 1

    # A bad case passes only when it fails cleanly with every expected line. The parts of
    # an expected line, split at '|', must all appear in one printed line.
    missing = []
    for line in open(args.expect):
        expected = line.strip()
        if not expected or expected.startswith("#"):
            continue
        parts = expected.split("|")
        if not any(all(part in said for part in parts) for said in lines):
            missing.append(expected)
    if clean or missing or any(said.startswith("FAIL input") for said in lines):
        for fragment in missing:
            print(f"bad case: no line with '{fragment}'")
        print(f"bad case {args.expect}: not rejected as expected")
        return 1
    print(f"bad case {args.expect}: rejected as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
