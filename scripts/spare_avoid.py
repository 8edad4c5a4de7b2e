#!/usr/bin/env python3
"""Router violations at spare clusters, as places to avoid"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="violation report of the tie net route")
    parser.add_argument("--avoid", required=True, help="table of places to avoid, extended here")
    parser.add_argument("--margin-um", type=float, default=0.25)
    parser.add_argument("--units", type=int, default=1000)
    args = parser.parse_args()

    report = Path(args.drc)
    if not report.exists():
        sys.exit(f"spare_avoid: FAIL, no violation report {report}")
    text = report.read_text()
    boxes = re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
    if text.count("violation type") != len(boxes):
        sys.exit(f"spare_avoid: FAIL, {text.count('violation type')} violations but {len(boxes)} boxes read in {report}")
    if not boxes:
        print(f"spare_avoid: no violations in {report}")
        return 0
    margin = args.margin_um
    rows = []
    for x0, y0, x1, y1, layer in boxes:
        rows.append("\t".join(str(round(value * args.units)) for value in
                              (float(x0) - margin, float(y0) - margin, float(x1) + margin, float(y1) + margin)))
    avoid = Path(args.avoid)
    known = avoid.read_text().splitlines() if avoid.exists() else ["# x0\ty0\tx1\ty1 (DEF units), spare cells kept out"]
    avoid.write_text("\n".join(known + rows) + "\n")
    print(f"spare_avoid: {len(boxes)} violations, {len(known) - 1 + len(rows)} places to avoid in {avoid}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
