#!/usr/bin/env python3
"""SLVT share of placed cells"""

import argparse
import os
import pathlib
import re
import sys
from collections import Counter

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LEFS = sorted((FLOW_HOME / "platforms" / "asap7" / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
LIMIT_PERCENT = 25.0
LEVELS = {"tile": "mlse_tile", "top": "mlse_top"}
STAGES = ["final.def", "routed.def", "placed.def"]
LEFT_OUT = {"CORE SPACER", "CORE WELLTAP"}
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}


def read_classes(paths):
    """Class of every macro in the LEF files, such as CORE, CORE SPACER or BLOCK."""
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words and words[0] == "CLASS":
                    classes[name] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[:2] == ["END", name]:
                    name = None
    return classes


def read_components(path):
    """Master and placement status of each component of a DEF."""
    text = pathlib.Path(path).read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError("no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"unread component line: {statement.strip()[:80]}")
        status = "UNPLACED"
        for word in words[3:]:
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = word
        components.append((words[1], words[2], status))
    if len(components) != int(section.group(1)):
        raise ValueError(f"{len(components)} components read, {section.group(1)} declared")
    return components


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH",
                        help="DEF of a level (tile or top); default: each level's latest DEF")
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path,
                        help="more LEF files, such as the tile's abstract; the kit's cell LEFs are always read")
    args = parser.parse_args()

    # Pick the DEF of each level
    layouts = {}
    for item in args.defs:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            raise SystemExit(f"--def takes tile=PATH or top=PATH, not {item}")
        layouts[level] = pathlib.Path(path)
    if not layouts:
        for level, design in LEVELS.items():
            flow = ROOT / "build" / design / "flow"
            found = [flow / stage for stage in STAGES if (flow / stage).is_file()]
            layouts[level] = found[0] if found else flow / STAGES[-1]

    # Read the cell classes
    lefs = KIT_LEFS + args.lef
    tile_lef = ROOT / "build" / "mlse_tile" / "views" / "mlse_tile.lef"
    if not args.lef and tile_lef.is_file():
        lefs.append(tile_lef)
    classes = read_classes(lefs)
    print(f"Read the classes of {len(classes)} cells from {len(lefs)} LEF files", flush=True)

    passed = 0
    failed = 0
    for level, path in layouts.items():
        print(f"{level}: reading {path}", flush=True)
        if not path.is_file():
            print(f"FAIL  {level}: no DEF at {path}")
            failed += 1
            continue
        try:
            components = read_components(path)
        except ValueError as error:
            print(f"FAIL  {level}: {path}: {error}")
            failed += 1
            continue

        # Count placed logic cells by flavour
        unknown = Counter()
        skipped = Counter()
        flavours = Counter()
        unplaced = 0
        for _, master, status in components:
            kind = classes.get(master)
            if kind is None:
                unknown[master] += 1
            elif kind in LEFT_OUT or not kind.startswith("CORE"):
                skipped[kind] += 1
            elif status not in ("PLACED", "FIXED"):
                unplaced += 1
            else:
                flavours[flavour(master)] += 1
        cells = sum(flavours.values())
        slvt = flavours["SLVT"]
        share = 100.0 * slvt / cells if cells else 0.0
        left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items()))
        print(f"  {len(components)} components; left out: {left_out or 'none'}")
        print("  cells by flavour: " + ", ".join(f"{name} {count}" for name, count in flavours.most_common()))
        if unknown:
            print(f"FAIL  {level}: {sum(unknown.values())} components of masters in no LEF, such as {', '.join(list(unknown)[:5])}")
            failed += 1
            continue
        if unplaced or not cells:
            print(f"FAIL  {level}: {unplaced} cells not placed, {cells} placed")
            failed += 1
            continue
        ok = share <= LIMIT_PERCENT
        print(f"{'PASS' if ok else 'FAIL'}  {level} SLVT share: {slvt} of {cells} placed cells, "
              f"{share:.1f} % against at most {LIMIT_PERCENT:.0f} %")
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
