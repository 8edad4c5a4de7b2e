#!/usr/bin/env python3
"""Position conditions on the tile's Liberty arcs"""

import argparse
import pathlib
import re
import sys

import sympy

TILES = 16
LANE_BITS = 112
SLOT_BITS = 2
POSITION_PINS = [f"tile_pos[{bit}]" for bit in range(4)]


def node_level(tile):
    value = tile + 1
    level = 1
    while value % 2 == 0:
        value //= 2
        level += 1
    return level if level <= 4 else None


def drives_eastbound(tile, lane):
    level = node_level(tile)
    if level is None:
        return False
    if level == 4:
        return lane == 2
    parent_east = ((tile + 1) >> level) % 2 == 0
    return parent_east and lane == level - 1


def drives_westbound(tile, lane):
    if lane == 0:
        return tile % 2 == 1
    level = node_level(tile)
    if level is None or level == 4:
        return False
    parent_east = ((tile + 1) >> level) % 2 == 0
    return (not parent_east) and lane == level


def reads_eastbound(tile, lane):
    return node_level(tile) == lane + 2


def reads_westbound(tile, lane):
    return node_level(tile) == lane + 1


def slot_bus(slot, tile):
    """The port a slot arrives on: west_slot_in carries the eastbound bus."""
    if slot in (-1, TILES - 1):
        return "east_slot_in" if tile < TILES // 2 else "west_slot_in"
    return "west_slot_in" if slot < tile else "east_slot_in"


def slot_reads(tile):
    """(port, index) pairs a tile reads; index 0 is slot -1."""
    if tile == TILES - 1:
        # no node: the start state at index 15 and the end state at 16
        return {("west_slot_in", tile), ("west_slot_in", TILES)}
    half = 1 << (node_level(tile) - 1)
    return {(slot_bus(slot, tile), slot + 1) for slot in (tile - half, tile + half, tile - 1)}


def owns_slot(tile, index):
    return node_level(tile) is not None and index == tile + 1


def arc_positions(pin, related, timing_type):
    """Positions whose netlist has this arc, or None to leave it as it is."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if not match:
        return None
    port, bit = match.group(1), int(match.group(2))
    related_port = re.sub(r"\[\d+\]$", "", related)
    check = timing_type in ("setup_rising", "hold_rising")
    launch = timing_type == "rising_edge"
    passing = timing_type == "combinational" and related_port != "tile_pos"
    lane, slot = bit // LANE_BITS, bit // SLOT_BITS
    rules = {
        ("east_lane_out", "launch"): lambda k: drives_eastbound(k, lane),
        ("east_lane_out", "pass"): lambda k: not drives_eastbound(k, lane),
        ("west_lane_out", "launch"): lambda k: drives_westbound(k, lane),
        ("west_lane_out", "pass"): lambda k: not drives_westbound(k, lane),
        ("west_lane_in", "check"): lambda k: reads_eastbound(k, lane),
        ("east_lane_in", "check"): lambda k: reads_westbound(k, lane),
        ("east_slot_out", "launch"): lambda k: owns_slot(k, slot),
        ("east_slot_out", "pass"): lambda k: not owns_slot(k, slot),
        ("west_slot_out", "launch"): lambda k: owns_slot(k, slot),
        ("west_slot_out", "pass"): lambda k: not owns_slot(k, slot),
        ("west_slot_in", "check"): lambda k: (port, slot) in slot_reads(k),
        ("east_slot_in", "check"): lambda k: (port, slot) in slot_reads(k),
    }
    kind = "check" if check else "launch" if launch else "pass" if passing else None
    rule = rules.get((port, kind))
    if rule is None:
        return None
    return frozenset(k for k in range(TILES) if rule(k))


def condition(positions, cache):
    """Smallest sum of products over tile_pos that is true at these positions."""
    if positions not in cache:
        symbols = sympy.symbols("p0:4")
        minterms = [[(k >> bit) & 1 for bit in range(4)] for k in sorted(positions)]
        expression = sympy.logic.SOPform(symbols, minterms)
        text = str(expression)
        for bit in range(4):
            text = text.replace(f"p{bit}", POSITION_PINS[bit])
        cache[positions] = text.replace("~", "!")
    return cache[positions]


def annotate(source, target):
    pin = None
    related = None
    cache = {}
    counts = {"conditioned": 0, "never": 0, "kept": 0}
    pending = []
    out = []
    skipping = 0
    for line in source.read_text().splitlines(keepends=True):
        if skipping:
            skipping += line.count("{") - line.count("}")
            continue
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            pending = [line]
            related = None
            continue
        if pending:
            pending.append(line)
            match = re.match(r'\s*related_pin : "([^"]+)"', line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*timing_type : (\w+);", line)
            if not match:
                continue
            positions = arc_positions(pin, related, match.group(1)) if related else None
            indent = re.match(r"(\s*)", line).group(1)
            if positions is None:
                counts["kept"] += 1
                out.extend(pending)
            elif len(positions) == TILES:
                counts["kept"] += 1
                out.extend(pending)
            elif not positions:
                # no position has this arc: drop the whole timing group
                counts["never"] += 1
                skipping = sum(part.count("{") - part.count("}") for part in pending)
            else:
                counts["conditioned"] += 1
                out.extend(part for part in pending if "sdf_cond" not in part)
                out.append(f'{indent}when : "{condition(positions, cache)}";\n')
            pending = []
            continue
        if "sdf_cond" in line and out and counts["conditioned"] and re.search(r"when :", out[-1]):
            continue
        out.append(line)
    target.write_text("".join(out))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    args = parser.parse_args()
    print(f"liberty conditions: {args.source} -> {args.target}")
    if re.search(r'when : "[^"]*tile_pos', args.source.read_text()):
        print("liberty conditions: FAIL, the source already has position conditions")
        return 1
    counts = annotate(args.source, args.target)
    print(f"liberty conditions: {counts['conditioned']} arcs conditioned on tile_pos, "
          f"{counts['never']} arcs that no position has dropped, {counts['kept']} arcs kept")
    if counts["conditioned"] == 0:
        print("liberty conditions: FAIL, no lane or slot arc found")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
