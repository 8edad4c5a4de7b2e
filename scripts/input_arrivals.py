#!/usr/bin/env python3
"""Earliest changes at the tile's inputs against the tile's minimum input delays."""

import argparse
import csv
import re
import sys
from collections import defaultdict

# Port classes and the SDC lines that give their minimum input delay
CLASSES = [
    ("lane inputs", re.compile(r"^(west|east)_lane_in\[\d+\]$"), "west_lane_in*"),
    ("slot inputs", re.compile(r"^(west|east)_slot_in\[\d+\]$"), "west_slot_in*"),
    ("symbols", re.compile(r"^sym_(data\[\d+\]|valid)$"), "sym_valid"),
    ("configuration", re.compile(r"^cfg_(level\[\d+\]|we)$"), "cfg_we"),
]
TILE_PIN = re.compile(r"^g_tile\\?\[(\d+)\\?\]\.u_tile/(.+)$")


def fail(message):
    print(f"INPUT ARRIVALS: FAIL, {message}")
    sys.exit(1)


def read_slacks(path, key):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or key not in rows[0] or "slack_ps" not in rows[0]:
        fail(f"{path} has no rows with {key} and slack_ps")
    slacks = {}
    for row in rows:
        try:
            slacks[row[key].replace("\\", "")] = float(row["slack_ps"])
        except ValueError:
            fail(f"{path}: unread row {row}")
    return slacks


def min_input_delays(sdc):
    """Minimum input delay of each class's ports in the tile's constraints."""
    try:
        text = open(sdc).read()
    except OSError as error:
        fail(f"cannot read {sdc}: {error}")
    delays = {}
    for name, _, probe in CLASSES:
        found = None
        for match in re.finditer(r"set_input_delay \{\*\}\$outside -min (\S+) \[get_ports \{?([^\]\}]*)\}?\]", text):
            patterns = match.group(2).split()
            if any(re.fullmatch(pattern.replace("*", ".*"), probe) for pattern in patterns):
                found = float(match.group(1))
        if found is None:
            fail(f"no minimum input delay for {name} ({probe}) in {sdc}")
        delays[name] = found
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="hold slack from each tile input, tile alone at FF")
    parser.add_argument("--top", required=True, help="hold slack at each endpoint of the top at FF")
    parser.add_argument("--tile-sdc", required=True, help="constraints that the tile was built with")
    parser.add_argument("--sdc", help="constraints to judge, if not the ones the tile was built with")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tile = read_slacks(args.tile, "port")
    top = read_slacks(args.top, "endpoint")
    built = min_input_delays(args.tile_sdc)
    judged = min_input_delays(args.sdc or args.tile_sdc)

    # Earliest change at each pin after the tile's own reference
    # The top's hold slack at a tile pin exceeds the tile's own slack from that
    # input by exactly the time that the data arrive after the input delay
    # that the tile was built with.
    earliest = defaultdict(lambda: (float("inf"), ""))
    pins = defaultdict(int)
    for endpoint, slack in top.items():
        match = TILE_PIN.match(endpoint)
        if not match:
            continue
        tile_number, port = match.groups()
        if port not in tile:
            continue
        for name, pattern, _ in CLASSES:
            if pattern.match(port):
                arrival = built[name] + slack - tile[port]
                pins[name] += 1
                if arrival < earliest[name][0]:
                    earliest[name] = (arrival, f"tile {tile_number} {port}")

    # Judge each class
    lines = ["class,pins,earliest_ps,where,min_input_delay_ps,result"]
    failures = 0
    for name, _, _ in CLASSES:
        if pins[name] == 0:
            fail(f"no pin of class {name} in both slack lists")
        arrival, where = earliest[name]
        ok = judged[name] <= arrival
        failures += not ok
        lines.append(f"{name},{pins[name]},{arrival:.1f},{where},{judged[name]:.1f},{'pass' if ok else 'FAIL'}")
        print(f"INPUT ARRIVALS: {name}: earliest change {arrival:.1f} ps after the reference "
              f"({where}, {pins[name]} pins), minimum input delay {judged[name]:.1f} ps: {'pass' if ok else 'FAIL'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures:
        fail(f"{failures} classes have a minimum input delay later than the top gives")
    print(f"INPUT ARRIVALS: PASS, report {args.report}")


if __name__ == "__main__":
    main()
