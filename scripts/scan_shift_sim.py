#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import gzip
import os
import pathlib
import re
import subprocess
import sys
import time

from spare_check import SPARE_NAME, is_spare, judge_ties, spare_line, tie_net

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIB_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
EXPECTED_CHAINS = {"tile": 2, "top": 16}
PLAIN_FLOPS = {"tile": 0, "top": 2}
STAGES = ["6_final.odb", "5_route.odb", "3_place.odb"]


class Stop(Exception):
    """A step that cannot go on."""


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.flop = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "output"]

    def is_scan_flop(self):
        return self.flop and {"SI", "SE"} <= set(self.inputs())

    def passes(self):
        """Return 0 for a buffer, 1 for an inverter, None for any other cell."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.flop or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.pins[outputs[0]][1] or "")
        if function == inputs[0]:
            return 0
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return 1
        return None


def read_liberty(path, cells):
    opener = gzip.open if path.suffix == ".gz" else open
    cell = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*(cell|pin|ff|latch)\s*\(\s*\"?([^\")]*)\"?\s*\)", line)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                    pin = None
                elif kind == "pin" and cell:
                    pin = name
                    cell.pins.setdefault(pin, [None, None])
                elif kind == "ff" and cell:
                    cell.flop = True
                continue
            if cell is None:
                continue
            if "clock_gating_integrated_cell" in line:
                cell.clock_gate = True
                continue
            match = re.match(r"\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if match and pin:
                index = 0 if match.group(1) == "direction" else 1
                cell.pins[pin][index] = match.group(2).strip()


def liberty_files(flavours):
    files = []
    for flavour in sorted(flavours):
        vt = FLAVOURS[flavour]
        for group in LIB_GROUPS:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise Stop(f"no {group} library for {vt} in {LIB_DIR}")
            files.append(found[0])
    return files


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;:.=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [("'", bit) for bit in bits]


def parse_netlist(path):
    """Read the modules of a structural netlist: ports, ranges, instances and assigns."""
    tokens = tokens_of(pathlib.Path(path).read_text())
    modules = {}
    position = 0

    def expression(module, start):
        """Return the bits of the expression at start, most significant first, and the next position."""
        token = tokens[start]
        if token == "{":
            bits = []
            position = start + 1
            while tokens[position] != "}":
                part, position = expression(module, position)
                bits += part
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            return constant_bits(token), start + 1
        name = name_of(token)
        if tokens[start + 1] == "[":
            high = int(tokens[start + 2])
            if tokens[start + 3] == ":":
                low = int(tokens[start + 4])
                step = -1 if high >= low else 1
                return [(name, i) for i in range(high, low + step, step)], start + 6
            return [(name, high)], start + 4
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [(name, i) for i in range(high, low + step, step)], start + 1
        return [(name, None)], start + 1

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(name_of(tokens[position + 1]))
        modules[module.name] = module
        position += 2
        if tokens[position] == "(":
            while tokens[position] != ")":
                if tokens[position] not in "(,":
                    module.ports.append(name_of(tokens[position]))
                position += 1
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = name_of(tokens[position])
                    if span:
                        module.ranges[name] = span
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    position += 1
                    if tokens[position] == ";":
                        break
                    position += 1
                position += 1
            elif keyword == "assign":
                left, position = expression(module, position + 1)
                right, position = expression(module, position + 1)
                module.assigns.append((left, right))
                position += 1
            else:
                master = name_of(keyword)
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                instance = name_of(tokens[position])
                position += 2
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = name_of(tokens[position + 1])
                        position += 3
                        if tokens[position] == ")":
                            connections[pin] = []
                        else:
                            connections[pin], position = expression(module, position)
                        position += 1
                    else:
                        position += 1
                module.instances.append((master, instance, connections))
                position += 2
        position += 1
    return modules


class Design:
    """One module's nets with the pins on them, assigns merged."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        self.drivers = {}
        self.masters = {}
        for master, instance, connections in module.instances:
            self.masters[instance] = master
            if master in modules:
                directions = modules[master].directions
                ranges = modules[master].ranges
                for pin, bits in connections.items():
                    high, low = ranges.get(pin, (None, None))
                    if high is None:
                        names = [(pin, None)]
                    else:
                        step = -1 if high >= low else 1
                        names = [(pin, i) for i in range(high, low + step, step)]
                    for name, bit in zip(names, bits):
                        self.attach(directions.get(pin), self.find(bit), (instance, name))
            elif master in cells:
                for pin, bits in connections.items():
                    if len(bits) != 1:
                        continue
                    direction = cells[master].pins.get(pin, [None])[0]
                    self.attach(direction, self.find(bits[0]), (instance, (pin, None)))
        for name, direction in module.directions.items():
            high, low = module.ranges.get(name, (None, None))
            if high is None:
                bits = [(name, None)]
            else:
                step = -1 if high >= low else 1
                bits = [(name, i) for i in range(high, low + step, step)]
            for bit in bits:
                owner = ("PORT", bit)
                if direction == "input":
                    self.drivers.setdefault(self.find(bit), []).append(owner)
                else:
                    self.loads.setdefault(self.find(bit), []).append(owner)

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def attach(self, direction, net, owner):
        if direction == "input":
            self.loads.setdefault(net, []).append(owner)
        elif direction == "output":
            self.drivers.setdefault(net, []).append(owner)


def pin_label(pin):
    name, bit = pin
    return name if bit is None else f"{name}[{bit}]"


class Tracer:
    """Follow scan chains from scan_in to scan_out bits, through buffers, inverters and blocks."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.designs = {}
        self.outputs = {}

    def design(self, name):
        if name not in self.designs:
            design = Design(self.modules[name], self.cells, self.modules)
            self.outputs[name] = {}
            for net, owners in design.drivers.items():
                for instance, pin in owners:
                    if instance != "PORT":
                        self.outputs[name][(instance, pin)] = net
            self.designs[name] = design
        return self.designs[name]

    def successors(self, module, net, inverted, seen):
        """Chain elements fed from a net, through buffers and inverters."""
        design = self.design(module)
        found = []
        for owner in design.loads.get(net, []):
            instance, pin = owner
            if instance == "PORT":
                if pin[0] == "scan_out":
                    found.append(("out", pin, inverted))
                continue
            master = design.masters[instance]
            if master in self.modules:
                if pin[0] == "scan_in":
                    found.append(("block", (instance, pin), inverted))
                continue
            cell = self.cells[master]
            if cell.is_scan_flop() and pin[0] == "SI":
                found.append(("flop", instance, inverted))
                continue
            passes = cell.passes()
            if passes is None or instance in seen:
                continue
            seen.add(instance)
            onward = self.outputs[module].get((instance, (cell.outputs()[0], None)))
            if onward is not None:
                found += self.successors(module, onward, inverted ^ passes, seen)
        return found

    def trace(self, module, start):
        """Trace one chain from an input port bit; return (end, flops, inversions, error)."""
        design = self.design(module)
        net = design.find(start)
        flops = 0
        inversions = 0
        visited = set()
        where = pin_label(start)
        while True:
            found = self.successors(module, net, 0, set())
            if len(found) != 1:
                kind = "nothing" if not found else f"{len(found)} elements"
                return None, flops, inversions, f"{where} feeds {kind} of the chain"
            kind, item, inverted = found[0]
            inversions += inverted
            if kind == "out":
                return item, flops, inversions, None
            if kind == "flop":
                if item in visited:
                    return None, flops, inversions, f"loop at {item}"
                visited.add(item)
                flops += 1
                inversions += 1
                cell = self.cells[design.masters[item]]
                output = "QN" if "QN" in cell.outputs() else cell.outputs()[0]
                net = self.outputs[module].get((item, (output, None)))
                where = item
            else:
                instance, pin = item
                inner = design.masters[instance]
                end, inner_flops, inner_inversions, error = self.trace(inner, pin)
                if error:
                    return None, flops, inversions, f"{instance}: {error}"
                flops += inner_flops
                inversions += inner_inversions
                net = self.outputs[module].get((instance, end))
                where = f"{instance}/{pin_label(end)}"
            if net is None:
                return None, flops, inversions, f"{where} drives no net"

    def scan_flops(self, module):
        """Count scan flops and other flops, blocks included."""
        design = self.design(module)
        scan = 0
        other = 0
        for instance, master in design.masters.items():
            if is_spare(instance):
                continue
            if master in self.modules:
                inner_scan, inner_other = self.scan_flops(master)
                scan += inner_scan
                other += inner_other
            elif master in self.cells and self.cells[master].flop:
                if self.cells[master].is_scan_flop():
                    scan += 1
                else:
                    other += 1
        return scan, other


def check_spares(checks, tracer, module_name):
    """Judge the spare cells of a module: each input on its cluster's tie net."""
    design = tracer.design(module_name)
    module = tracer.modules[module_name]
    masters = {instance: master for master, instance, _ in module.instances if is_spare(instance)}
    if not masters:
        print(f"Spares in {module_name}: none found", flush=True)
        return
    connections = {}
    for master, instance, pins in module.instances:
        if instance not in masters:
            continue
        match = SPARE_NAME.match(instance)
        tie = tie_net(match.group(1)) if match else None
        tie_root = design.find((tie, None))
        connections[instance] = {}
        for pin, bits in pins.items():
            if len(bits) != 1:
                continue
            if bits[0][0] == "'":
                connections[instance][pin] = f"constant {bits[0][1]}"
                continue
            root = design.find(bits[0])
            connections[instance][pin] = tie if root == tie_root else pin_label(root)
    inputs = {master: tracer.cells[master].inputs() for master in set(masters.values()) if master in tracer.cells}
    clusters, flops, misses = judge_ties(masters, connections, inputs)
    checks.check(f"spares in {module_name}", not misses, spare_line(len(masters), clusters, flops, misses))


# Tools

def run(command, log, cwd=None):
    started = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode, time.monotonic() - started


def write_netlist(router, database, netlist, folder):
    if not database.is_file():
        raise Stop(f"no database {database}")
    script = folder / f"{netlist.stem}_write.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    code, seconds = run([router, "-threads", "4", "-no_splash", "-exit", str(script)], folder / f"{netlist.stem}_write.log")
    if code != 0 or not netlist.is_file():
        raise Stop(f"the router could not write {netlist} from {database} (see {folder})")
    print(f"Wrote {netlist} from {database} in {seconds:.0f} s", flush=True)


def simulation_copy(netlist, folder, level):
    """Copy a netlist with every instance renamed, because the simulator refuses an instance named as a net."""
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    pattern = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")

    def rename(match):
        if match.group(2) in keywords:
            return match.group(0)
        name = match.group(4).lstrip("\\")
        return f"{match.group(1)}{match.group(2)}{match.group(3)}\\{name}__cell {match.group(5).lstrip()}"

    copy = folder / f"sim_mlse_{level}.v"
    with open(netlist) as source, open(copy, "w") as target:
        for line in source:
            target.write(pattern.sub(rename, line))
    return copy


def cell_models(masters, cells, libraries, folder):
    """Models of every cell in the netlists: Liberty functions, the clock gate's model, empty physical cells."""
    models = folder / "cells.v"
    commands = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path};" for path in libraries)
    code, _ = run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {models}"], folder / "cells.log")
    if code != 0:
        raise Stop(f"reading Liberty for the cell models failed (see {folder / 'cells.log'})")
    defined = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.MULTILINE))

    kit = (ROOT / "tb" / "kit_cells.sv").read_text()
    gate_model = re.search(r"module\s+(ICG\w+)\s*\((.*?)endmodule", kit, re.DOTALL)
    if not gate_model:
        raise Stop("tb/kit_cells.sv has no clock gate model")
    kit_defined = set(re.findall(r"^module\s+(\w+)", kit, re.MULTILINE))
    extra = []
    for master, connected in sorted(masters.items()):
        if master in defined or master in kit_defined:
            continue
        if master in cells and cells[master].clock_gate:
            ports = set(re.findall(r"\b(?:input|output)\s+logic\s+(\w+)", gate_model.group(2)))
            if ports != set(cells[master].pins):
                raise Stop(f"{master} has pins {sorted(cells[master].pins)}, the model {sorted(ports)}")
            extra.append(f"module {master} ({gate_model.group(2)}endmodule\n")
        elif not connected:
            extra.append(f"module {master};\nendmodule\n")
        else:
            raise Stop(f"no simulation model for {master}")
    stubs = folder / "more_cells.sv"
    stubs.write_text("// Clock gates and physical cells for the scan simulation\n\n" + "\n".join(extra))
    return [models, ROOT / "tb" / "kit_cells.sv", stubs]


def latest(level):
    results = ROOT / "build" / level / "flow" / "results" / "asap7" / level / "base"
    for stage in STAGES:
        if (results / stage).is_file():
            return results / stage
    raise Stop(f"no {' or '.join(STAGES)} in {results}")


def netlist_of(args, level, database, netlist, folder):
    """Return a given netlist, or write one from the database or the level's latest stage."""
    if netlist is not None:
        return netlist, str(netlist)
    database = database or latest(f"mlse_{level}")
    if not args.router:
        raise Stop("set PNR_EXE or --router to write netlists from databases")
    netlist = folder / f"mlse_{level}.v"
    write_netlist(args.router, database.resolve(), netlist, folder)
    return netlist, str(database)


def scan_checks(args, checks, folder):
    # Write the netlists
    level_module = f"mlse_{args.level}"
    netlists = []
    sources = []
    if args.level == "top":
        tile_netlist, source = netlist_of(args, "tile", args.tile_db, args.tile_netlist, folder)
        netlists.append(tile_netlist)
        sources.append(f"tile {source}")
    netlist, source = netlist_of(args, args.level, args.db, args.netlist, folder)
    netlists.append(netlist)
    sources.insert(0, f"{args.level} {source}")
    print(f"Scan shift simulation of {', '.join(sources)}", flush=True)

    # Read the netlists and the cells they use
    modules = {}
    for path in netlists:
        modules.update(parse_netlist(path))
    if level_module not in modules:
        raise Stop(f"no module {level_module} in {netlist}")
    masters = {}
    for module in modules.values():
        for master, _, connections in module.instances:
            if master not in modules:
                masters[master] = masters.get(master, False) or any(connections.values())
    flavours = {match.group(1) for master in masters if (match := re.search(r"_ASAP7_75t_(SL|L|R)$", master))}
    cells = {}
    libraries = liberty_files(flavours)
    for path in libraries:
        read_liberty(path, cells)
    unknown = sorted(master for master, connected in masters.items() if connected and master not in cells)
    if unknown:
        raise Stop(f"no Liberty cell for {', '.join(unknown[:5])}")
    print(f"Read {len(modules)} modules and {len(masters)} cell types from {len(libraries)} libraries", flush=True)

    # Trace the chains
    tracer = Tracer(modules, cells)
    top = modules[level_module]
    chains = top.ranges.get("scan_in", (0, 0))[0] + 1 if "scan_in" in top.directions else 0
    expected = EXPECTED_CHAINS[args.level]
    checks.check("chain count", chains == expected, f"{chains} scan inputs, {expected} expected")
    lengths = {}
    polarities = {}
    for chain in range(chains):
        end, flops, inversions, error = tracer.trace(level_module, ("scan_in", chain))
        ok = error is None and end == ("scan_out", chain) and flops > 0
        detail = f"scan_in[{chain}] through {flops} flops to {pin_label(end) if end else 'nowhere'}"
        if error:
            detail += f"; {error}"
        elif inversions % 2 != flops % 2:
            detail += f", {inversions - flops} inverters on the way"
        checks.check(f"chain {chain} structure", ok, detail)
        if ok:
            lengths[chain] = flops
            polarities[chain] = "inverted" if inversions % 2 else "true"
    scan, other = tracer.scan_flops(level_module)
    on_chains = sum(lengths.values())
    checks.check("flops on chains", on_chains == scan and scan > 0, f"{on_chains} of {scan} scan flops on the chains")

    # Only the reset synchronizer's two stages stay plain flops
    checks.check("plain flops", other == PLAIN_FLOPS[args.level],
                 f"{other} flops without scan, {PLAIN_FLOPS[args.level]} expected")

    # Spares stay off the counts, with every input on their cluster's tie net
    for module_name in [level_module] + (["mlse_tile"] if args.level == "top" else []):
        check_spares(checks, tracer, module_name)

    if not lengths:
        return

    # Build the simulation
    sim_folder = folder / "sim"
    sim_folder.mkdir(exist_ok=True)
    models = cell_models(masters, cells, libraries, folder)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique", "-j", str(args.threads),
               "--top-module", "scan_shift_tb", "--Mdir", str(sim_folder), "-o", "scan_shift_tb"]
    if args.level == "top":
        command.append("+define+SCAN_TOP")
    # Name each copy by its level, since both netlists may have the same file name
    levels = ["tile", "top"] if args.level == "top" else ["tile"]
    copies = [simulation_copy(path, folder, level) for path, level in zip(netlists, levels)]
    command += [str(path) for path in models + copies] + [str(ROOT / "tb" / "scan_shift_tb.sv")]
    print(f"Building the simulation in {sim_folder}", flush=True)
    code, seconds = run(command, folder / "build.log")
    binary = sim_folder / "scan_shift_tb"
    if code != 0 or not binary.is_file():
        raise Stop(f"the simulation build ended with exit {code} after {seconds:.0f} s, see {folder / 'build.log'}")
    print(f"Built in {seconds:.0f} s", flush=True)

    # Shift every chain
    plusargs = [f"+length{chain}={length}" for chain, length in lengths.items()]
    log = folder / "shift.log"
    code, seconds = run([str(binary), *plusargs, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], log)
    text = log.read_text()
    print(f"Simulated in {seconds:.0f} s, log {log}", flush=True)
    for chain in lengths:
        match = re.search(rf"^CHAIN {chain} (PASS|FAIL): (.*)$", text, re.MULTILINE)
        if match:
            checks.check(f"chain {chain} shift", match.group(1) == "PASS" and code == 0, match.group(2))
        else:
            checks.check(f"chain {chain} shift", False, f"no result in {log} (exit {code})")
    if not re.search(r"^SCAN (PASS|FAIL)", text, re.MULTILINE):
        checks.check("simulation end", False, f"the run stopped early (exit {code})")
    print(f"Chain lengths: {', '.join(str(lengths.get(chain, '-')) for chain in range(chains))}")

    # Give the chain table for the test program
    table = folder / "chains.tsv"
    lines = ["chain\tlength\toutput"]
    lines += [f"{chain}\t{lengths[chain]}\t{polarities[chain]}" for chain in sorted(lengths)]
    table.write_text("\n".join(lines) + "\n")
    print(f"Chain table, written to {table}:")
    print(f"  {'chain':>5}  {'length':>6}  output")
    for chain in sorted(lengths):
        print(f"  {chain:>5}  {lengths[chain]:>6}  {polarities[chain]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "top"], default="tile")
    parser.add_argument("--db", type=pathlib.Path, help="database of the level (default: its latest stage)")
    parser.add_argument("--netlist", type=pathlib.Path, help="netlist of the level, in place of --db")
    parser.add_argument("--tile-db", type=pathlib.Path, help="tile database, for the top")
    parser.add_argument("--tile-netlist", type=pathlib.Path, help="tile netlist, for the top, in place of --tile-db")
    parser.add_argument("--build", type=pathlib.Path, help="work folder (default: build/checks/scan_LEVEL)")
    parser.add_argument("--router", default=os.environ.get("PNR_EXE"), help="place-and-route executable (default: $PNR_EXE)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=8, help="threads of the simulation build")
    args = parser.parse_args()

    checks = Checks()
    folder = (args.build or ROOT / "build" / "checks" / f"scan_{args.level}").resolve()
    folder.mkdir(parents=True, exist_ok=True)
    try:
        scan_checks(args, checks, folder)
    except Stop as error:
        checks.check("run", False, str(error))
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
