#!/usr/bin/env python3
"""Tile floorplan and scan check, and the top's clock and test pins."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

from spare_check import is_spare, judge_ties, read_lef, spare_line

NORTH = re.compile(r"^(clk|rst_n|scan_en|tile_pos|scan_in|scan_out|sym_valid|sym_data|cfg_we|cfg_level)(\[\d+\])?$")
SOUTH = re.compile(r"^dec_data(\[\d+\])?$")
WEST = re.compile(r"^west_(lane|slot)_(in|out)\[\d+\]$")
EAST = re.compile(r"^east_(lane|slot)_(in|out)\[\d+\]$")
TWINS = {"west_lane_in": "east_lane_out", "west_lane_out": "east_lane_in",
         "west_slot_in": "east_slot_out", "west_slot_out": "east_slot_in"}
SIDE_LAYERS = {"M4", "M6"}
SCAN_CHAINS = 2
UTILIZATION_TOLERANCE = 2.0
ASPECT_TOLERANCE = 0.5
CLOCK_OFFSET_UM = 0.5
# The specification's fixed tile outline in um
OUTLINE_UM = (37.152, 181.440)
# The top's tiles and its clock and test pins
TOP_TILES = 16
TOP_TEST = re.compile(r"^(clk|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    """Read the flow's make settings, expanding the project folders."""
    flow_dir = os.path.dirname(os.path.abspath(path))
    values = {"FLOW_DIR": flow_dir, "PROJECT_DIR": os.path.abspath(os.path.join(flow_dir, "..", ".."))}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            match = pattern.match(line)
            if not match or match.group(1) in ("FLOW_DIR", "PROJECT_DIR"):
                continue
            value = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)), match.group(2))
            values[match.group(1)] = value
    return values


def read_def(path):
    """Read the parts of a DEF that the checks need."""
    design = {"units": None, "die": None, "rows": [], "tracks": defaultdict(list),
              "components": {}, "pins": {}, "nets": {}}
    with open(path) as handle:
        text = handle.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        design["rows"].append(tuple(int(v) for v in row.groups()))
    for track in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = track.groups()
        design["tracks"][(layer, axis)].append((int(start), int(count), int(step)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if match:
            design["components"][match.group(1)] = match.group(2)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        name = entry.split()[0]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not layer or not place:
            design["pins"][name] = None
            continue
        x1, y1, x2, y2 = (int(v) for v in layer.groups()[1:])
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        rotate = {"N": (cx, cy), "S": (-cx, -cy), "W": (-cy, cx), "E": (cy, -cx),
                  "FN": (-cx, cy), "FS": (cx, -cy), "FW": (cy, cx), "FE": (-cy, -cx)}
        dx, dy = rotate[place.group(3)]
        design["pins"][name] = {"layer": layer.group(1),
                                "x": int(place.group(1)) + dx, "y": int(place.group(2)) + dy}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        name = entry.split()[0]
        body = entry.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return design


def read_netlist_cells(path):
    """Count the cells of a structural netlist by master."""
    cells = defaultdict(int)
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and not is_spare(match.group(2)):
                cells[match.group(1)] += 1
    return cells


def read_lef_sizes(path):
    """Read each macro's width and height from a cell LEF."""
    sizes = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def on_track(design, layer, axis, value):
    for start, count, step in design["tracks"].get((layer, axis), []):
        offset = value - start
        if offset >= 0 and offset % step == 0 and offset // step < count:
            return True
    return False


def trace_chain(design, start_net, connections):
    """Follow a chain from a scan input net to a scan output pin."""
    flops = []
    net = start_net
    seen = set()
    while True:
        targets = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                return flops, f"loop at net {current}"
            seen.add(current)
            for owner, pin in design["nets"].get(current, []):
                if owner == "PIN" and pin.startswith("scan_out["):
                    targets.append(("port", pin))
                    continue
                master = design["components"].get(owner, "")
                if pin == "SI" and master.startswith("SDF"):
                    targets.append(("flop", owner))
                elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master):
                    output = connections[owner].get("Y")
                    if output:
                        frontier.append(output)
        if len(targets) != 1:
            return flops, f"{len(targets)} chain successors after net {net}"
        kind, name = targets[0]
        if kind == "port":
            return flops + [name], None
        flops.append(name)
        net = connections[name].get("QN")
        if net is None:
            return flops, f"open QN on {name}"


def check_top(def_path):
    """The top's clock and test pins at the middle of the north edge.

    The requirements (Targets, Top outline) put the clock and test pins at the
    middle of the north edge, and the plan puts the middle of the north band
    above tiles 7 and 8, under those pins. A pin passes when it stands on the
    north edge within the span of the two middle tiles.
    """
    checks = Checks()
    print(f"Reading {def_path}", flush=True)
    design = read_def(def_path)
    with open(def_path) as handle:
        text = handle.read()
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    tiles = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+mlse_tile\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            tiles.append((int(match.group(2)), match.group(1)))
    tiles.sort()
    checks.check("tiles", len(tiles) == TOP_TILES,
                 f"{len(tiles)} tiles in one row against {TOP_TILES}")
    if len(tiles) != TOP_TILES:
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1
    west_name, east_name = tiles[TOP_TILES // 2 - 1][1], tiles[TOP_TILES // 2][1]
    low = tiles[TOP_TILES // 2 - 1][0]
    high = tiles[TOP_TILES // 2][0] + round(OUTLINE_UM[0] * units)
    print(f"INFO  middle of the north edge: {low / units:.3f} to {high / units:.3f} um, "
          f"above {west_name} and {east_name}", flush=True)

    wanted = [name for name in design["pins"] if TOP_TEST.match(name)]
    expected = 2 + 2 * TOP_TILES
    checks.check("clock and test pins", len(wanted) == expected,
                 f"{len(wanted)} of clk, scan_en, scan_in and scan_out against {expected}")
    away = []
    spread = []
    for name in sorted(wanted):
        pin = design["pins"][name]
        if pin is None:
            away.append((float("inf"), f"{name} unplaced"))
            continue
        x, y = pin["x"], pin["y"]
        spread.append(x)
        distance = max(low - x, x - high, 0) / units
        if y < y1 - units * 0.2:
            away.append((float("inf"), f"{name} not on the north edge (y {y / units:.3f} um)"))
        elif distance > 0:
            away.append((distance, f"{name} at x {x / units:.3f} um, {distance:.3f} um outside"))
    away.sort(key=lambda item: -item[0])
    checks.check("clock and test pins at the middle of the north edge", not away and spread,
                 (f"{len(spread)} pins from x {min(spread) / units:.3f} to {max(spread) / units:.3f} um"
                  if spread else "no pins")
                 + (f"; {len(away)} away, farthest: {'; '.join(entry for _, entry in away[:5])}" if away else ""))
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the tile or the top")
    parser.add_argument("--level", choices=("tile", "top"), default="tile",
                        help="tile: the tile's floorplan and scan rules; top: the top's clock and test pins")
    parser.add_argument("--config", help="the tile's flow settings (config.mk), for the tile")
    parser.add_argument("--netlist", help="synthesized netlist; default: SYNTH_NETLIST_FILES of the settings")
    parser.add_argument("--lef", action="append", help="cell LEF, repeatable; default: the platform's for each threshold voltage of the settings")
    args = parser.parse_args()
    if args.level == "top":
        return check_top(args.def_path)
    if not args.config:
        parser.error("the tile's check needs --config")
    checks = Checks()

    print(f"Reading settings {args.config}", flush=True)
    settings = read_settings(args.config)
    print(f"Reading {args.def_path}", flush=True)
    design = read_def(args.def_path)
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units

    # Routing layers
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    checks.check("routing layers", low in ("M1", "M2") and high == "M6",
                 f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high}, within M1 to M6")

    # Outline
    fixed = tuple(float(settings.get(name, "nan")) for name in ("TILE_DIE_WIDTH", "TILE_DIE_HEIGHT"))
    checks.check("outline", abs(width - OUTLINE_UM[0]) < 0.0005 and abs(height - OUTLINE_UM[1]) < 0.0005
                 and fixed == OUTLINE_UM,
                 f"die {width:.3f} x {height:.3f} um, settings {fixed[0]:.3f} x {fixed[1]:.3f} um, "
                 f"against the fixed {OUTLINE_UM[0]:.3f} x {OUTLINE_UM[1]:.3f} um")
    target_aspect = float(settings.get("TILE_ASPECT", "nan"))
    aspect = height / width
    checks.check("aspect", abs(aspect - target_aspect) <= ASPECT_TOLERANCE,
                 f"die {width:.3f} x {height:.3f} um, {aspect:.2f}:1 against {target_aspect:g}:1")

    # Starting utilization
    netlist = args.netlist or settings.get("SYNTH_NETLIST_FILES", "")
    flavours = [v.replace("VT", "") for v in settings.get("ASAP7_USE_VT", "RVT").split()]
    vt = flavours[0]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = args.lef or [os.path.join(flow_home, "platforms", "asap7", "lef", f"asap7sc7p5t_28_{v}_1x_220121a.lef")
                        for v in flavours]
    sizes = {}
    for lef in lefs:
        sizes.update(read_lef_sizes(lef))
    site_height = sizes.get(f"TAPCELL_ASAP7_75t_{vt}", (0, 0.27))[1]
    core_area = sum(count * by * step / units * site_height for _, _, count, by, step, _ in design["rows"])
    target = float(settings.get("TILE_UTILIZATION", "nan"))
    if not os.path.exists(netlist):
        checks.check("starting utilization", False, f"netlist {netlist} not found")
    else:
        cells = read_netlist_cells(netlist)
        area = 0.0
        missing = []
        for master, count in cells.items():
            master = re.sub(r"^DFFHQN(x\d)_", r"SDFH\1_", master)
            if master not in sizes:
                missing.append(master)
                continue
            area += count * sizes[master][0] * sizes[master][1]
        utilization = 100.0 * area / core_area if core_area else float("nan")
        checks.check("starting utilization",
                     not missing and abs(utilization - target) <= UTILIZATION_TOLERANCE,
                     f"{sum(cells.values())} netlist cells, {area:.1f} um2 with scan flops over a core of "
                     f"{core_area:.1f} um2 is {utilization:.1f} % against {target:g} %"
                     + (f", masters not in the LEF: {' '.join(missing)}" if missing else ""))
    placed_area = 0.0
    spare_area = 0.0
    for name, master in design["components"].items():
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            area = sizes[master][0] * sizes[master][1]
            if is_spare(name):
                spare_area += area
            else:
                placed_area += area
    print(f"INFO  placed utilization {100.0 * placed_area / core_area:.1f} % with taps, buffers and repair"
          + (f", {100.0 * (placed_area + spare_area) / core_area:.1f} % with the spares" if spare_area else ""),
          flush=True)

    # Pin sides and layers
    sides = {"north": [], "south": [], "west": [], "east": []}
    misplaced = []
    unplaced = [name for name, pin in design["pins"].items() if pin is None]
    for name, pin in design["pins"].items():
        if pin is None:
            continue
        if pin["y"] >= y1 - units * 0.2:
            side = "north"
        elif pin["y"] <= y0 + units * 0.2:
            side = "south"
        elif pin["x"] <= x0 + units * 0.2:
            side = "west"
        elif pin["x"] >= x1 - units * 0.2:
            side = "east"
        else:
            side = "inside"
        expected = ("north" if NORTH.match(name) else "south" if SOUTH.match(name)
                    else "west" if WEST.match(name) else "east" if EAST.match(name) else "unknown")
        if side != expected:
            misplaced.append(f"{name} on {side}, expected {expected}")
        else:
            sides[side].append(name)
    checks.check("pins placed", not unplaced and design["pins"],
                 f"{len(design['pins'])} signal pins" + (f", unplaced: {' '.join(unplaced[:5])}" if unplaced else ""))
    checks.check("pin sides", not misplaced,
                 ", ".join(f"{len(v)} {k}" for k, v in sides.items())
                 + (f"; {len(misplaced)} wrong, first: {'; '.join(misplaced[:5])}" if misplaced else ""))

    clock = design["pins"].get("clk")
    offset = abs(clock["x"] / units - width / 2) if clock else float("inf")
    checks.check("clock pin", clock is not None and offset <= CLOCK_OFFSET_UM,
                 f"clk {offset:.3f} um from the middle of the north edge")

    band_low, band_high = y0 + (y1 - y0) / 4, y0 + 3 * (y1 - y0) / 4
    outside = [n for n in sides["west"] + sides["east"]
               if not band_low <= design["pins"][n]["y"] <= band_high
               or design["pins"][n]["layer"] not in SIDE_LAYERS]
    checks.check("side pins in the middle half on M4 and M6", not outside and sides["west"],
                 f"{len(sides['west']) + len(sides['east'])} pins from {band_low / units:.3f} to {band_high / units:.3f} um"
                 + (f"; {len(outside)} outside, first {' '.join(outside[:5])}" if outside else ""))

    off_grid = []
    for name, pin in design["pins"].items():
        if pin is None:
            continue
        axis, value = ("Y", pin["y"]) if pin["layer"] in SIDE_LAYERS else ("X", pin["x"])
        if not on_track(design, pin["layer"], axis, int(round(value))):
            off_grid.append(f"{name} ({pin['layer']} {axis} {value / units:.4f})")
    checks.check("pins on tracks", not off_grid,
                 "every pin centre on its layer's track grid" if not off_grid
                 else f"{len(off_grid)} off, first {'; '.join(off_grid[:5])}")

    # Twins
    unmatched = []
    pairs = 0
    for name in sides["west"] + [n for n in design["pins"] if WEST.match(n) and n not in sides["west"]]:
        bus, index = name.split("[")
        twin = f"{TWINS[bus]}[{index}"
        west, east = design["pins"].get(name), design["pins"].get(twin)
        if not west or not east:
            unmatched.append(f"{name} without {twin}")
        elif west["y"] != east["y"] or west["layer"] != east["layer"]:
            unmatched.append(f"{name} at {west['layer']} {west['y'] / units:.3f}, "
                             f"{twin} at {east['layer']} {east['y'] / units:.3f}")
        else:
            pairs += 1
    east_count = len([n for n in design["pins"] if EAST.match(n)])
    checks.check("twin alignment", not unmatched and pairs == east_count and pairs > 0,
                 f"{pairs} of {east_count} east pins level with their west twins"
                 + (f"; {len(unmatched)} not, first: {'; '.join(unmatched[:3])}" if unmatched else ""))

    # Scan chains
    connections = defaultdict(dict)
    for net, members in design["nets"].items():
        for owner, pin in members:
            if owner != "PIN":
                connections[owner][pin] = net
    pin_nets = {pin: net for net, members in design["nets"].items() for owner, pin in members if owner == "PIN"}
    flops = {name for name, master in design["components"].items()
             if re.match(r"(SDF|DFF|ASYNC_DFF)", master) and not is_spare(name)}
    plain = sorted(name for name in flops if not design["components"][name].startswith("SDF"))
    on_chain = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        start = pin_nets.get(f"scan_in[{chain}]")
        if start is None:
            checks.check(f"scan chain {chain}", False, f"no net on scan_in[{chain}]")
            continue
        path, error = trace_chain(design, start, connections)
        end = path[-1] if path and not error else None
        members = path[:-1] if end else path
        ok = error is None and end == f"scan_out[{chain}]" and not on_chain.intersection(members)
        on_chain.update(members)
        lengths.append(len(members))
        checks.check(f"scan chain {chain}", ok,
                     f"scan_in[{chain}] through {len(members)} flops to {end}" if ok
                     else f"broken after {len(members)} flops: {error or f'ends at {end}'}")
    missing = sorted(flops - on_chain)
    checks.check("scan coverage", not missing and not plain and flops,
                 f"{len(on_chain)} of {len(flops)} flops on {SCAN_CHAINS} chains"
                 + (f"; off chain, first: {' '.join(missing[:5])}" if missing else "")
                 + (f"; {len(plain)} plain flops" if plain else ""))
    balanced = len(lengths) == SCAN_CHAINS and max(lengths) - min(lengths) <= 1
    checks.check("scan balance", balanced, f"chain lengths {lengths}")

    enable_nets = set()
    visited = set()
    frontier = [(pin_nets.get("scan_en"), False)]
    while frontier:
        net, inverted = frontier.pop()
        if net is None or (net, inverted) in visited:
            continue
        visited.add((net, inverted))
        if not inverted:
            enable_nets.add(net)
        for owner, pin in design["nets"].get(net, []):
            master = design["components"].get(owner, "")
            if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                frontier.append((connections[owner].get("Y"), inverted != ("INV" in master)))
    loose = sorted(name for name in flops if design["components"][name].startswith("SDF")
                   and connections[name].get("SE") not in enable_nets)
    checks.check("scan enable", not loose and flops,
                 f"{len(flops) - len(loose)} of {len(flops)} SE pins on scan_en, through buffers and inverter pairs"
                 + (f"; not, first: {' '.join(loose[:5])}" if loose else ""))

    # Spares, left out of the scan counts
    spares = {name: master for name, master in design["components"].items() if is_spare(name)}
    if spares:
        pins = {}
        for lef in lefs:
            read_lef(lef, pins)
        inputs = {master: pins[master]["inputs"] for master in set(spares.values()) if master in pins}
        clusters, spare_flops, misses = judge_ties(spares, connections, inputs)
        checks.check("spares", not misses, spare_line(len(spares), clusters, spare_flops, misses))
    else:
        print("INFO  spares: none found", flush=True)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
