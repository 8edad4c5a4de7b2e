#!/usr/bin/env python3
"""Synthesis counts of the tile and the top at each segment length."""

import re
import sys
from pathlib import Path

BLOCK_SYMBOLS = 96
ESTIMATE = re.compile(
    r"\[FLOW-040\].*?the clock of (\d+) ps is (met with|missed by) (\d+) ps")


def read_level(folder):
    counts = {}
    for line in (Path(folder) / "counts.txt").read_text().splitlines():
        key, value = line.split(" ", 1)
        counts[key] = value
    log = (Path(folder) / "synth.log").read_text()
    match = ESTIMATE.search(log)
    if match is None:
        sys.exit(f"synth_counts: no FLOW-040 estimate in {folder}/synth.log")
    slack = int(match.group(3))
    counts["estimate_ps"] = slack if match.group(2) == "met with" else -slack
    counts["constrained"] = "no constraints at" not in log
    return counts


def main(arguments):
    rows = []
    for argument in arguments:
        length, tile_folder, top_folder = argument.split(":")
        length = int(length)
        tiles = BLOCK_SYMBOLS // length
        tile = read_level(tile_folder)
        top = read_level(top_folder)
        if int(top["blackboxes"]) != tiles:
            sys.exit(f"synth_counts: {top_folder} holds {top['blackboxes']} tiles, not {tiles}")
        total = {
            key: tiles * float(tile[key]) + float(top[key])
            for key in ("cells", "flops", "area_um2", "clock_gates")
        }
        rows.append((length, "tile", tile))
        rows.append((length, "top", top))
        rows.append((length, f"{tiles} x tile + top", total))

    header = ("Length", "Level", "Cells", "Flops", "Area (um2)", "Clock gates",
              "Slack (ps)", "Run time (s)")
    lines = []
    for length, level, counts in rows:
        slack = counts.get("estimate_ps", "")
        if slack != "" and not counts["constrained"]:
            slack = f"{slack} (no SDC)"
        lines.append((
            str(length), level,
            f"{int(float(counts['cells'])):,}",
            f"{int(float(counts['flops'])):,}",
            f"{float(counts['area_um2']):,.0f}",
            f"{int(float(counts['clock_gates'])):,}",
            str(slack),
            str(counts.get("seconds", "")),
        ))

    widths = [max(len(row[i]) for row in lines + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)))
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1:])
