#!/usr/bin/env python3
"""Hold buffers by repair step and class of path."""

import argparse
import csv
import re
import sys
from collections import defaultdict

TILE_CLASSES = [
    "scan shift, same leaf",
    "scan shift, across leaves",
    "scan ports",
    "lane and slot inputs",
    "other inputs",
    "outputs",
    "other internal paths",
    "rest",
]
TOP_CLASSES = [
    "scan shift, same leaf",
    "scan shift, across leaves",
    "scan ports",
    "eq_data inputs",
    "other top inputs",
    "into tiles",
    "out of tiles",
    "outputs",
    "other internal paths",
    "rest",
]
SCAN_PORT = re.compile(r"^scan_(in|out)(\[\d+\])?$")
LANE_SLOT = re.compile(r"^(west|east)_(lane|slot)_in\[\d+\]$")


def fail(message):
    print(f"HOLD BREAKDOWN: FAIL, {message}")
    sys.exit(1)


def read_paths(path):
    """Rows of the path trace, keyed by instance."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    needed = {"instance", "cell", "start", "end", "slack_ps", "delay_ps",
              "start_cell", "end_cell", "start_clock_net", "end_clock_net"}
    if not rows or not needed.issubset(rows[0].keys()):
        fail(f"{path} has no rows or lacks columns {sorted(needed - set(rows[0].keys() if rows else []))}")
    return {row["instance"]: row for row in rows}


def read_names(path):
    try:
        with open(path) as handle:
            return {line.strip() for line in handle if line.strip()}
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_power(path):
    """Total power of each instance in mW from the sign-off's instance table."""
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader)
            rows = list(reader)
    except (OSError, StopIteration) as error:
        fail(f"cannot read {path}: {error}")
    lowered = [name.lower() for name in header]
    name_column = next((i for i, name in enumerate(lowered) if name in ("instance", "name", "inst")), None)
    total_column = next((i for i, name in enumerate(lowered) if name.startswith("total")), None)
    if name_column is None or total_column is None:
        fail(f"{path}: no instance or total column in {header}")
    scale = 1.0
    if "(w)" in lowered[total_column] or lowered[total_column].endswith("_w"):
        scale = 1e3
    elif "uw" in lowered[total_column]:
        scale = 1e-3
    power = {}
    for row in rows:
        try:
            power[row[name_column]] = float(row[total_column]) * scale
        except (ValueError, IndexError):
            fail(f"{path}: unread row {row}")
    return power, header[total_column]


def classify(row, level):
    """Class of the earliest hold path through a buffer."""
    start, end = row["start"], row["end"]
    if start == "-":
        return "rest"
    start_port = row["start_cell"] == "port"
    end_port = row["end_cell"] == "port"
    end_pin = end.rsplit("/", 1)[-1]
    if (start_port and SCAN_PORT.match(start)) or (end_port and SCAN_PORT.match(end)):
        return "scan ports"
    if end_pin == "SI" and not start_port and row["start_cell"].startswith("SDF"):
        if row["start_clock_net"] == row["end_clock_net"]:
            return "scan shift, same leaf"
        return "scan shift, across leaves"
    if level == "tile":
        if start_port:
            return "lane and slot inputs" if LANE_SLOT.match(start) else "other inputs"
        if end_port:
            return "outputs"
        return "other internal paths"
    if start_port:
        return "eq_data inputs" if start.startswith("eq_data") else "other top inputs"
    if row["end_cell"] == "mlse_tile":
        return "into tiles"
    if row["start_cell"] == "mlse_tile":
        return "out of tiles"
    if end_port:
        return "outputs"
    return "other internal paths"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--paths", required=True, help="path trace of the routed layout in func")
    parser.add_argument("--paths-shift", help="path trace in shift, for buffers that func leaves untimed")
    parser.add_argument("--stage", action="append", default=[], metavar="STEP=NAMES",
                        help="hold buffer names after a repair step, in flow order")
    parser.add_argument("--power", help="the sign-off's power of each instance")
    parser.add_argument("--csv", required=True, help="one row a buffer")
    parser.add_argument("--table", required=True, help="counts, delay and power by step and class")
    parser.add_argument("--label", default="", help="run named in the table's title")
    args = parser.parse_args()

    paths = read_paths(args.paths)
    if args.paths_shift:
        shift = read_paths(args.paths_shift)
        for name, row in paths.items():
            if row["start"] == "-" and name in shift and shift[name]["start"] != "-":
                paths[name] = dict(shift[name], mode="shift")
    if not args.stage:
        fail("no --stage lists")
    stages = []
    for item in args.stage:
        if "=" not in item:
            fail(f"--stage {item} is not STEP=FILE")
        step, path = item.split("=", 1)
        stages.append((step, read_names(path)))
    power, power_unit = read_power(args.power) if args.power else ({}, "")

    # Give each buffer the first step whose layout holds it
    classes = TILE_CLASSES if args.level == "tile" else TOP_CLASSES
    steps = [step for step, _ in stages]
    rows = []
    missing_power = 0
    for name, row in sorted(paths.items()):
        step = next((step for step, names in stages if name in names), None)
        if step is None:
            fail(f"{name} is in the routed layout but in no step's list")
        kind = classify(row, args.level)
        delay = float(row["delay_ps"]) if row["delay_ps"] != "-" else 0.0
        milliwatts = power.get(name)
        if args.power and milliwatts is None:
            missing_power += 1
        rows.append({"instance": name, "cell": row["cell"], "step": step, "class": kind,
                     "start": row["start"], "end": row["end"], "slack_ps": row["slack_ps"],
                     "delay_ps": f"{delay:.2f}",
                     "power_mw": "" if milliwatts is None else f"{milliwatts:.6f}"})
    if missing_power:
        fail(f"{missing_power} buffers have no power in {args.power}")

    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()) if rows else ["instance"])
        writer.writeheader()
        writer.writerows(rows)

    # Sum by step and class
    counts = defaultdict(int)
    delays = defaultdict(float)
    watts = defaultdict(float)
    for row in rows:
        for key in [(row["step"], row["class"]), ("all", row["class"]), (row["step"], "all"), ("all", "all")]:
            counts[key] += 1
            delays[key] += float(row["delay_ps"])
            watts[key] += float(row["power_mw"] or 0.0)

    # Write the table
    lines = [f"Hold buffers of {args.level} {args.label}".rstrip(), ""]
    header = ["class"] + [f"{step}" for step in steps] + ["all", "delay ps", "power mW"]
    table = []
    for kind in classes + ["all"]:
        table.append([kind] + [str(counts[(step, kind)]) for step in steps + ["all"]]
                     + [f"{delays[('all', kind)]:.0f}", f"{watts[('all', kind)]:.3f}" if args.power else "n/a"])
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *table)]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    lines.append(rule)
    for line in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)))
    lines.append(rule)
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"HOLD BREAKDOWN: {len(rows)} buffers, power column '{power_unit or 'none'}', written to {args.csv} and {args.table}")


if __name__ == "__main__":
    main()
