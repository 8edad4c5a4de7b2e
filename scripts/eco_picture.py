#!/usr/bin/env python3
"""Placement picture of a changed layout with its added cells marked"""

import argparse
import sys

import numpy

from unit_picture import plain, read_def, read_lefs, write_png

BACKGROUND = (255, 255, 255)
BLOCK = (214, 214, 214)
BLOCK_EDGE = (150, 150, 150)
START_CELL = (120, 120, 120)
ADDED_CELL = (220, 30, 30)
ADDED_REGISTER = (20, 60, 220)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--final", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    print(f"eco_picture: reading {args.start} and {args.final}", flush=True)
    _, _, _, start_components, _ = read_def(args.start)
    _, scale, die, components, _ = read_def(args.final)

    # Cells of the final layout that the start did not have, fillers aside
    added = []
    for name, component in components.items():
        macro = macros.get(component["macro"])
        if macro is None:
            sys.exit(f"eco_picture: no LEF macro {component['macro']}")
        if name in start_components or macro["class"].startswith("CORE SPACER"):
            continue
        added.append(name)
    registers = [name for name in added if components[name]["macro"].startswith(("SDF", "DFF"))]
    print(f"eco_picture: {len(added)} cells added, {len(registers)} of them registers")

    pixels_per_um = args.width / ((die[2] - die[0]) / scale)
    height = int(round((die[3] - die[1]) / scale * pixels_per_um))
    image = numpy.full((height, args.width, 3), BACKGROUND, dtype=numpy.uint8)

    def box(component):
        macro = macros[component["macro"]]
        x, y, orientation = component["location"]
        width, tall = macro["size"]
        if orientation in ("W", "E", "FW", "FE"):
            width, tall = tall, width
        left = int((x - die[0]) / scale * pixels_per_um)
        bottom = int((y - die[1]) / scale * pixels_per_um)
        right = max(left + 1, int(round(left + width * pixels_per_um)))
        top = max(bottom + 1, int(round(bottom + tall * pixels_per_um)))
        return left, bottom, right, top

    def paint(left, bottom, right, top, colour):
        left = max(left, 0)
        bottom = max(bottom, 0)
        image[height - min(top, height):height - bottom, left:min(right, args.width)] = colour

    # Draw the blocks, then the start cells, then the added cells larger than life
    for name, component in components.items():
        macro = macros[component["macro"]]
        if macro["class"].startswith("BLOCK"):
            left, bottom, right, top = box(component)
            paint(left, bottom, right, top, BLOCK_EDGE)
            paint(left + 1, bottom + 1, right - 1, top - 1, BLOCK)
    for name, component in components.items():
        macro = macros[component["macro"]]
        if name in added or macro["class"].startswith(("BLOCK", "CORE SPACER")):
            continue
        paint(*box(component), START_CELL)
    for name in added:
        left, bottom, right, top = box(components[name])
        margin = 3 if name in registers else 2
        colour = ADDED_REGISTER if name in registers else ADDED_CELL
        paint(left - margin, bottom - margin, right + margin, top + margin, colour)

    write_png(args.out, image)
    names = ", ".join(plain(name) for name in registers[:3])
    print(f"eco_picture: wrote {args.out} ({args.width} x {height} px); registers marked blue, such as {names}")


if __name__ == "__main__":
    main()
