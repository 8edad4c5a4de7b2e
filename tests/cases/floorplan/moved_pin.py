#!/usr/bin/env python3
"""Copy of a top DEF with one pin moved along its edge, a bad input for the top's pin check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pin", required=True, help="pin to move, such as scan_in[0]")
    parser.add_argument("--x", type=float, required=True, help="new x of the pin's placement, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    pattern = re.compile(r"(^\s*-\s+" + re.escape(args.pin) + r"\s[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)", re.M | re.S)
    section, count = pattern.subn(lambda m: m.group(1) + str(round(args.x * units)), text[start:end], count=1)
    if count != 1:
        sys.exit(f"moved_pin: no placed pin {args.pin} in {args.def_path}")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + section + text[end:])
    print(f"moved_pin: {args.pin} to x {args.x:.3f} um in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
