#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional ECO changes"""

import argparse
import collections
import gzip
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
LIBERTY_PIN = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)')
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")


def clean(name):
    """One net or instance name without its escape."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_bits(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(split_bits(part))
        return bits
    if expression == "":
        return []
    return [clean(expression)]


def read_directions(paths):
    """Output pins of each cell or block, from Liberty files."""
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = LIBERTY_DIRECTION.match(line)
                if match and cell and pin:
                    base = pin.split("[")[0]
                    (outputs if match.group(1) == "output" else inputs)[cell].add(base)
    return outputs, inputs


class Netlist:
    """A flat gate netlist: instances, their pins, and the driver of each net."""

    def __init__(self, path, outputs, inputs, blocks):
        text = pathlib.Path(path).read_text()
        module = text[text.index("module"):]
        self.ports = {}
        for direction, _, msb, lsb, names in PORT_DECLARATION.findall(module):
            for name in names.split(","):
                name = name.strip()
                if msb:
                    for bit in range(int(lsb), int(msb) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        if re.search(r"^\s*assign\b", module, re.M):
            sys.exit(f"eco_cones: {path} has assign statements, which this reader does not follow")
        self.masters = {}
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        body = module[module.index(";") + 1:]
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "endmodule"):
                continue
            name = clean(name)
            self.masters[name] = master
            for pin, expression in CONNECTION.findall(connections.strip()):
                bits = split_bits(expression)
                indexed = expression.strip().startswith("{")
                for position, net in enumerate(bits):
                    pin_bit = f"{pin}[{len(bits) - 1 - position}]" if indexed else pin
                    self.pins[name][pin_bit] = net
                    base = pin
                    if base in outputs.get(master, ()):
                        self.driver[net] = (name, pin_bit)
                    elif base in inputs.get(master, ()):
                        self.loads[net].append((name, pin_bit))
                    else:
                        sys.exit(f"eco_cones: no direction for pin {pin} of {master} ({name})")
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)

    def registers(self):
        return {name for name, master in self.masters.items() if re.match(r"(DFF|SDF)", master)}

    def cone(self, register, blocks):
        """Gates behind a register's D pin, and the points where the cone starts."""
        gates = []
        starts = set()
        seen = set()
        stack = [self.pins[register]["D"]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"1'b[01]", net):
                sys.exit(f"eco_cones: constant {net} in the cone of {register}")
            source = self.driver.get(net)
            if source is None:
                sys.exit(f"eco_cones: net {net} in the cone of {register} has no driver")
            owner, pin = source
            if owner == "port":
                starts.add(("port", pin))
                continue
            master = self.masters[owner]
            if master in blocks:
                starts.add(("block", f"{owner}:{pin}"))
                continue
            if re.match(r"(DFF|SDF)", master):
                starts.add(("register", owner))
                continue
            if master.startswith("ICG"):
                sys.exit(f"eco_cones: clock gate {owner} in the cone of {register}")
            gates.append(owner)
            for in_pin, in_net in self.pins[owner].items():
                if (owner, in_pin) in [(load_owner, load_pin) for load_owner, load_pin in self.loads[in_net]]:
                    stack.append(in_net)
        return gates, starts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and block Liberty files")
    parser.add_argument("--block", action="append", default=[], help="hardened block master")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="edit list for the layout")
    args = parser.parse_args()

    outputs, inputs = read_directions(args.liberty)
    blocks = set(args.block)
    print(f"eco_cones: reading {args.frozen} and {args.patched}", flush=True)
    frozen = Netlist(args.frozen, outputs, inputs, blocks)
    patched = Netlist(args.patched, outputs, inputs, blocks)
    if frozen.ports != patched.ports:
        sys.exit("eco_cones: the patched design's ports differ from the frozen design's")

    # Registers that are new, or whose cone starts from other points
    frozen_registers = frozen.registers()
    patched_registers = patched.registers()
    removed = sorted(frozen_registers - patched_registers)
    if removed:
        sys.exit(f"eco_cones: {len(removed)} registers are gone, which this ECO does not handle: {removed[:5]}")
    new = sorted(patched_registers - frozen_registers)
    changed = []
    for register in sorted(patched_registers & frozen_registers):
        _, frozen_starts = frozen.cone(register, blocks)
        _, patched_starts = patched.cone(register, blocks)
        if frozen_starts != patched_starts:
            changed.append(register)
    print(f"eco_cones: {len(new)} new registers, {len(changed)} registers read other signals", flush=True)

    # Copy each cone once; a gate shared by two cones is copied once
    names = {}
    nets = {}
    lines = []

    def net_name(net):
        if net not in nets:
            nets[net] = f"{args.prefix}net_{len(nets)}"
        return nets[net]

    def signal(net):
        source = patched.driver[net]
        owner, pin = source
        if owner == "port":
            return f"port\t{pin}"
        master = patched.masters[owner]
        if master in blocks:
            return f"block\t{owner}\t{pin}"
        if re.match(r"(DFF|SDF)", master):
            return f"register\t{owner}"
        return f"net\t{net_name(net)}"

    gate_count = 0
    for register in new + changed:
        gates, _ = patched.cone(register, blocks)
        kind = "new" if register in new else "changed"
        lines.append(f"register\t{register}\t{kind}\t{patched.masters[register]}")
        lines.append(f"input\t{register}\tD\t{signal(patched.pins[register]['D'])}")
        for gate in gates:
            if gate in names:
                continue
            names[gate] = f"{args.prefix}{len(names)}"
            gate_count += 1
            lines.append(f"gate\t{names[gate]}\t{patched.masters[gate]}\t{gate}\t{register}")
            for pin, net in sorted(patched.pins[gate].items()):
                if patched.driver.get(net) == (gate, pin):
                    lines.append(f"output\t{names[gate]}\t{pin}\tnet\t{net_name(net)}")
                else:
                    lines.append(f"input\t{names[gate]}\t{pin}\t{signal(net)}")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("# generated by scripts/eco_cones.py; one edit a line, fields parted by tabs\n"
                   + "\n".join(lines) + "\n")
    for register in new:
        print(f"eco_cones: new register {register}")
    for register in changed:
        print(f"eco_cones: changed register {register}")
    print(f"eco_cones: {len(new) + len(changed)} registers, {gate_count} gates, {len(nets)} new nets, written to {out}")


if __name__ == "__main__":
    main()
