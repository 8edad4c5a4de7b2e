#!/usr/bin/env python3
"""Spare cell placement"""

import argparse
import bisect
import gzip
import re
import sys
from pathlib import Path

# Cluster mix: function, master, count
MIX = [
    ("flop", "SDFHx1_ASAP7_75t_L", 1),
    ("xor2", "XOR2xp5_ASAP7_75t_L", 1),
    ("ao22", "AO22x1_ASAP7_75t_L", 1),
    ("buf", "BUFx4_ASAP7_75t_L", 1),
    ("aoi22", "AOI22xp5_ASAP7_75t_L", 1),
    ("oai22", "OAI22xp5_ASAP7_75t_L", 1),
    ("dly", "HB1xp67_ASAP7_75t_L", 1),
    ("nand2", "NAND2xp5_ASAP7_75t_L", 2),
    ("nor2", "NOR2xp33_ASAP7_75t_L", 2),
    ("inv", "INVx1_ASAP7_75t_L", 2),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
]


# Half an M2 wire, the M1 track grid, and the free M2 stretch that a pin needs
# on one track: room for a via and a jog of one track either side. Line ends on
# M2 keep more than the plain spacing from a cell's own M2.
WIRE = 9
M1_OFFSET = 9
M1_PITCH = 36
ACCESS = 74
END_SPACE = 60


def m2_shapes(nets):
    """M2 wires, patches and via pads of the routed nets"""
    shapes = []
    layer = None
    last = None
    tokens = nets.split()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token == "(" and layer:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) >= 2 and (values[0].lstrip("-").isdigit() or values[0] == "*"):
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and layer == "M2":
                    shapes.append((min(x, last[0]) - WIRE, min(y, last[1]) - WIRE,
                                   max(x, last[0]) + WIRE, max(y, last[1]) + WIRE))
                last = (x, y)
            index = close + 1
            continue
        if token == "RECT" and last is not None and tokens[index + 1] == "(":
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            if layer == "M2":
                shapes.append((last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            index += 7
            continue
        if token in (";", "+", "-"):
            layer = None if token != "+" else layer
            last = None if token != "+" else last
            index += 1
            continue
        if last is not None and re.match(r"(?i)via(12|23|1_|2_)", token):
            pad = 50 if "_" in token else 14
            shapes.append((last[0] - pad, last[1] - WIRE, last[0] + pad, last[1] + WIRE))
        index += 1
    return shapes


def read_lef(paths):
    """Cell sizes, and the M1 shapes of each signal pin that a tie route must reach"""
    sizes = {}
    pins = {}
    blocks = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = pin = layer = None
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "OBS" and macro:
                    pin = "OBS"
                    pins.setdefault(macro, {})
                elif words[0] == "RECT" and pin == "OBS" and layer == "M2":
                    blocks.setdefault(macro, []).append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "DIRECTION" and pin and (words[1] == "INPUT" or pin in ("L",)):
                    pins.setdefault(macro, {})[pin] = []
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer == "M1" and pin in pins.get(macro, {}):
                    pins[macro][pin].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin or (pin == "OBS" and words[1] == macro):
                        pin = None
                    if words[1] == macro:
                        macro = None
    return sizes, pins, blocks


class Layout:
    """Rows, components and pin-access vias of a DEF"""

    def __init__(self, path, sizes):
        self.rows = []
        self.cells = []
        self.vias = []
        self.avoid = []
        self.blocked = 0
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) for value in box.groups())
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            site, x, y, orient, count, step = match.groups()
            self.rows.append((int(y), int(x), int(x) + int(count) * int(step), int(step), orient))
        self.rows.sort()
        heights = sorted({row[0] for row in self.rows})
        self.height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if not place:
                continue
            if master not in sizes:
                sys.exit(f"place_spares: FAIL, no LEF size for {master}")
            width, height = sizes[master]
            x, y = int(place.group(2)), int(place.group(3))
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.cells.append((name, master, x, y, x + round(width * self.units), y + round(height * self.units)))
        nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
        for match in re.finditer(r"M1 \( (-?\d+) (-?\d+) \) VIA12", nets):
            self.vias.append((int(match.group(1)), int(match.group(2))))
        self.tracks = sorted({int(start) + index * int(step)
                              for start, count, step in re.findall(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M2 ;", text, re.M)
                              for index in range(int(count))})
        self.m2 = {}
        for x0, y0, x1, y1 in m2_shapes(nets):
            first = bisect.bisect_left(self.tracks, y0 - WIRE + 1)
            for track in self.tracks[first:]:
                if track - WIRE >= y1:
                    break
                self.m2.setdefault(track, []).append((x0, x1))

    def pin_reachable(self, rects, x, y, flipped, own):
        """A pin is reachable if some M2 track over it is free around one of its M1 tracks"""
        for rx0, ry0, rx1, ry1 in rects:
            left, right = x + round(rx0 * self.units), x + round(rx1 * self.units)
            if flipped:
                low, high = y + self.height - round(ry1 * self.units), y + self.height - round(ry0 * self.units)
            else:
                low, high = y + round(ry0 * self.units), y + round(ry1 * self.units)
            columns = {(left + right) // 2}
            columns.update(range(left + WIRE - (left + WIRE - M1_OFFSET) % M1_PITCH + M1_PITCH, right - WIRE + 1, M1_PITCH))
            first = bisect.bisect_left(self.tracks, low)
            for track in self.tracks[first:]:
                if track > high:
                    break
                if track - y < WIRE or y + self.height - track < WIRE:
                    continue
                taken = list(self.m2.get(track, ())) + own.get(track, [])
                for column in columns:
                    if not any(x0 < column + ACCESS and x1 > column - ACCESS for x0, x1 in taken):
                        return True
        return False

    def m2_clear(self, master, x, y, flipped, own):
        """The cell's own M2 keeps a wire's spacing from every routed M2 shape"""
        for rx0, ry0, rx1, ry1 in BLOCKS.get(master, ()):
            left, right = x + round(rx0 * self.units), x + round(rx1 * self.units)
            if flipped:
                low, high = y + self.height - round(ry1 * self.units), y + self.height - round(ry0 * self.units)
            else:
                low, high = y + round(ry0 * self.units), y + round(ry1 * self.units)
            first = bisect.bisect_right(self.tracks, low - 3 * WIRE)
            for track in self.tracks[first:]:
                if track - WIRE >= high + 2 * WIRE:
                    break
                if track + WIRE > low and track - WIRE < high:
                    own.setdefault(track, []).append((left, right))
                if any(x0 < right + END_SPACE and x1 > left - END_SPACE for x0, x1 in self.m2.get(track, ())):
                    return False
        return True

    def cell_reachable(self, master, x, y, orient):
        flipped = orient in ("FS", "S")
        own = {}
        return self.m2_clear(master, x, y, flipped, own) and all(
            self.pin_reachable(rects, x, y, flipped, own) for rects in PINS.get(master, {}).values())

    def free_gaps(self, box):
        """Free stretches of each row inside box, as (y, x0, x1, step, orient)"""
        x_low, y_low, x_high, y_high = box
        taken = {}
        for name, master, x0, y0, x1, y1 in self.cells:
            if x1 <= x_low or x0 >= x_high or y1 <= y_low or y0 >= y_high:
                continue
            for row in self.rows:
                if y0 < row[0] + self.height and y1 > row[0]:
                    taken.setdefault(row[0], []).append((x0, x1))
        for x0, y0, x1, y1 in self.avoid:
            if x1 <= x_low or x0 >= x_high or y1 <= y_low or y0 >= y_high:
                continue
            for row in self.rows:
                if y0 < row[0] + self.height and y1 > row[0]:
                    taken.setdefault(row[0], []).append((x0, x1))
        for x, y in self.vias:
            if x_low <= x <= x_high and y_low <= y <= y_high:
                for row in self.rows:
                    if row[0] <= y <= row[0] + self.height:
                        taken.setdefault(row[0], []).append((x - 1, x + 1))
        gaps = []
        for y, row_x0, row_x1, step, orient in self.rows:
            if y < y_low or y + self.height > y_high:
                continue
            start = max(row_x0, row_x0 + -(-(x_low - row_x0) // step) * step)
            stop = min(row_x1, x_high)
            for x0, x1 in sorted(taken.get(y, [])) + [(stop, stop)]:
                if x0 > start:
                    gaps.append([y, start, min(x0, stop), step, orient])
                start = max(start, row_x0 + -(-(x1 - row_x0) // step) * step)
                if start >= stop:
                    break
        return gaps


def tile_grid(layout):
    """Two columns a quarter of the core in from each side, twelve rows"""
    x0 = min(row[1] for row in layout.rows)
    x1 = max(row[2] for row in layout.rows)
    y0 = layout.rows[0][0]
    y1 = layout.rows[-1][0] + layout.height
    points = []
    for row in range(12):
        y = y0 + (row + 0.5) * (y1 - y0) / 12
        for column in (0.25, 0.75):
            points.append((x0 + column * (x1 - x0), y))
    return points


def top_grid(layout):
    """North band above each tile, four around the middle, south band below each tile"""
    tiles = sorted((cell for cell in layout.cells if cell[1] == "mlse_tile"), key=lambda cell: cell[2])
    if len(tiles) != 16:
        sys.exit(f"place_spares: FAIL, {len(tiles)} tiles in the top, not 16")
    tile_bottom = min(cell[3] for cell in tiles)
    tile_top = max(cell[5] for cell in tiles)
    core_bottom = layout.rows[0][0]
    core_top = layout.rows[-1][0] + layout.height
    north = (tile_top + core_top) / 2
    south = (core_bottom + tile_bottom) / 2
    centres = [(cell[2] + cell[4]) / 2 for cell in tiles]
    middle = (tiles[7][4] + tiles[8][2]) / 2
    pitch = centres[8] - centres[7]
    points = [(x, north) for x in centres]
    points += [(middle + offset * pitch, north) for offset in (-0.375, -0.125, 0.125, 0.375)]
    points += [(x, south) for x in centres]
    return points, (tile_bottom, tile_top), [(cell[2], cell[4]) for cell in tiles]


def place_cluster(layout, number, point, window, bands):
    """Put each cell of the mix in the reachable free site nearest the grid point"""
    gx, gy = point
    cells = []
    for function, master, count in MIX:
        for index in range(1, count + 1):
            cells.append((f"spare_c{number:02d}_{function}_{index}", master))
    placed = []
    for name, master in cells:
        width = round(SIZES[master][0] * layout.units)
        best = None
        # Widen the search for a cell that finds no room, in half-window steps
        for reach in (window, 1.5 * window, 2 * window):
            box = (round(gx - reach), round(gy - reach), round(gx + reach), round(gy + reach))
            if bands:
                (tile_bottom, tile_top), _ = bands
                if gy > tile_top:
                    box = (box[0], max(box[1], tile_top), box[2], box[3])
                else:
                    box = (box[0], box[1], box[2], min(box[3], tile_bottom))
            candidates = []
            for y, x0, x1, step, orient in layout.free_gaps(box):
                for start in range(x0, x1 - width + 1, step):
                    distance = abs(start + width / 2 - gx) + abs(y + layout.height / 2 - gy)
                    candidates.append((distance, start, y, orient))
            candidates.sort()
            for distance, start, y, orient in candidates:
                if layout.cell_reachable(master, start, y, orient):
                    best = (distance, start, y, orient)
                    break
                layout.blocked += 1
            if best:
                break
        if best is None:
            sys.exit(f"place_spares: FAIL, no free site for {name} within {2 * window / layout.units:.1f} um of "
                     f"({gx / layout.units:.2f}, {gy / layout.units:.2f})")
        distance, start, y, orient = best
        placed.append((name, master, start, y, orient, distance))
        layout.cells.append((name, master, start, y, start + width, y + layout.height))
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="layout with its fill removed")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--window-um", type=float, default=3.0, help="largest distance from the grid point")
    parser.add_argument("--avoid", help="places that an earlier tie route left violations at")
    parser.add_argument("--out", required=True, help="placement table for the insertion script")
    args = parser.parse_args()

    global SIZES, PINS, BLOCKS
    SIZES, PINS, BLOCKS = read_lef(args.lef)
    layout = Layout(args.def_path, SIZES)
    if args.avoid and Path(args.avoid).exists():
        for line in Path(args.avoid).read_text().splitlines():
            if line and not line.startswith("#"):
                layout.avoid.append(tuple(int(value) for value in line.split("\t")))
        print(f"place_spares: {len(layout.avoid)} places to avoid, where the router left violations")
    print(f"place_spares: {len(layout.cells)} placed cells, {len(layout.rows)} rows, "
          f"{len(layout.vias)} pin vias read from {args.def_path}")
    bands = None
    if args.level == "tile":
        points = tile_grid(layout)
    else:
        points, heights, spans = top_grid(layout)
        bands = (heights, spans)
    window = args.window_um * layout.units
    rows = []
    worst = 0.0
    for number, point in enumerate(points):
        placed = place_cluster(layout, number, point, window, bands)
        far = max(entry[5] for entry in placed) / layout.units
        worst = max(worst, far)
        print(f"place_spares: cluster c{number:02d} at ({point[0] / layout.units:.2f}, {point[1] / layout.units:.2f}) um, "
              f"{len(placed)} cells, farthest {far:.2f} um from the grid point")
        for name, master, x, y, orient, distance in placed:
            rows.append(f"{name}\t{master}\t{x}\t{y}\t{orient}\tc{number:02d}\t{round(point[0])}\t{round(point[1])}")
    Path(args.out).write_text("# instance\tmaster\tx\ty\torient\tcluster\tgrid_x\tgrid_y (DEF units)\n"
                              + "\n".join(rows) + "\n")
    print(f"place_spares: {len(rows)} spare cells in {len(points)} clusters, farthest {worst:.2f} um "
          f"from its grid point, {layout.blocked} sites passed over for pins under M2 wires, written to {args.out}")


if __name__ == "__main__":
    main()
