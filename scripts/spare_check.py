#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import os
import pathlib
import re
import sys

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LEFS = [FLOW_HOME / "platforms" / "asap7" / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
            for flavour in ("L", "SL", "R")]

# Cluster mix: function, master, count
MIX = [
    ("inv", "INVx1_ASAP7_75t_L", 2),
    ("buf", "BUFx4_ASAP7_75t_L", 1),
    ("dly", "HB1xp67_ASAP7_75t_L", 1),
    ("nand2", "NAND2xp5_ASAP7_75t_L", 2),
    ("nor2", "NOR2xp33_ASAP7_75t_L", 2),
    ("aoi22", "AOI22xp5_ASAP7_75t_L", 1),
    ("oai22", "OAI22xp5_ASAP7_75t_L", 1),
    ("xor2", "XOR2xp5_ASAP7_75t_L", 1),
    ("ao22", "AO22x1_ASAP7_75t_L", 1),
    ("flop", "SDFHx1_ASAP7_75t_L", 1),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
]
CLUSTER_MIX = {f"{function}_{index}": master for function, master, count in MIX for index in range(1, count + 1)}
CLUSTER_SIZE = len(CLUSTER_MIX)
TIE_CELL = "tielo_1"
TIE_OUTPUT = "L"
PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_c(\d+)_(\w+)$")
FLOP_MASTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

CLUSTERS = {"tile": 24, "top": 36}
REACH_UM = {"tile": 19.0, "top": 40.0}
TILE_MASTER = "mlse_tile"
TILES = 16


def counted(number, noun, plural=None):
    return f"{number} {noun if number == 1 else plural or noun + 's'}"


def is_spare(instance):
    return instance.lstrip("\\").startswith(PREFIX)


def tie_net(cluster):
    return f"spare_c{cluster}_tielo"


def judge_ties(masters, connections, inputs):
    """Check each spare's inputs against its cluster's tie net.

    masters maps each spare instance to its master, connections each instance
    to {pin: net or None}, inputs each master to its signal input pins. Return
    the clusters, the number of flops and a list of misses.
    """
    clusters = set()
    flops = 0
    misses = []
    for instance, master in sorted(masters.items()):
        match = SPARE_NAME.match(instance)
        if not match:
            misses.append(f"{instance} names no cluster")
            continue
        cluster = match.group(1)
        clusters.add(cluster)
        if FLOP_MASTER.match(master):
            flops += 1
        if master not in inputs:
            misses.append(f"{instance}: no pins known for {master}")
            continue
        tie = tie_net(cluster)
        for pin in inputs[master]:
            net = connections.get(instance, {}).get(pin)
            if net != tie:
                misses.append(f"{instance}/{pin} on {net or 'no net'}, not {tie}")
    for cluster in sorted(clusters):
        driver = f"spare_c{cluster}_{TIE_CELL}"
        if driver not in masters:
            misses.append(f"no tie cell {driver}")
        elif connections.get(driver, {}).get(TIE_OUTPUT) != tie_net(cluster):
            net = connections.get(driver, {}).get(TIE_OUTPUT)
            misses.append(f"{driver}/{TIE_OUTPUT} on {net or 'no net'}, not {tie_net(cluster)}")
    return sorted(clusters), flops, misses


def spare_line(cells, clusters, flops, misses):
    """One line on the spares, as each check prints it."""
    if not cells:
        return "none found"
    text = f"{len(clusters)} clusters, {cells} cells, {flops} flops"
    if not misses:
        return text + " on no chain and no clock, every input on its cluster's tie net"
    more = f" and {len(misses) - 3} more" if len(misses) > 3 else ""
    return text + f", {counted(len(misses), 'pin')} off the cluster's tie net: {'; '.join(misses[:3])}{more}"


class Checks:
    def __init__(self):
        self.passed = []
        self.failed = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        (self.passed if ok else self.failed).append(name)


# Layout files

def read_lef(path, macros):
    """Read each macro's size and signal pins from a LEF."""
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = macros[words[1]] = {"size": None, "inputs": [], "outputs": []}
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words == ["END", pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        macro["inputs"].append(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        macro["outputs"].append(pin["name"])
                pin = None
    return macros


def plain(name):
    return name.replace("\\", "")


def read_layout(path):
    """Read the outline, placed components and net connections of a DEF."""
    text = pathlib.Path(path).read_text()
    layout = {"components": {}, "nets": {}, "unplaced": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS (\d+) ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and components and nets):
        raise ValueError(f"{path} lacks its units, outline, COMPONENTS or NETS")
    layout["units"] = int(units.group(1))
    layout["die"] = tuple(int(value) for value in die.groups())

    # Components
    entries = re.split(r"^\s*-\s+", components.group(2), flags=re.M)[1:]
    for entry in entries:
        words = entry.split()
        if len(words) < 2:
            raise ValueError(f"unread component in {path}: {entry[:80]}")
        name, master = plain(words[0]), words[1]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            layout["unplaced"].append(name)
            layout["components"][name] = (master, None)
            continue
        layout["components"][name] = (master, (int(place.group(2)), int(place.group(3)), place.group(4)))
    if len(entries) != int(components.group(1)):
        raise ValueError(f"{path} declares {components.group(1)} components and lists {len(entries)}")

    # Net connections, special nets included
    for section in (nets, special):
        if section is None:
            continue
        for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
            name = plain(entry.split(None, 1)[0])
            body = entry.split("+", 1)[0].split(";", 1)[0]
            pins = [(plain(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body) if owner != "*"]
            layout["nets"].setdefault(name, []).extend(pins)
    return layout


def box_of(layout, name, macros):
    """Return a placed component's box in um."""
    master, place = layout["components"][name]
    width, height = macros[master]["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = layout["units"]
    return (x / units, y / units, x / units + width, y / units + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest(point, centres):
    """Return the distance to the nearest centre and its cluster."""
    return min((manhattan(point, where), cluster) for cluster, where in centres.items())


# Checks common to both levels

def cluster_checks(args, checks, layout, macros):
    spares = {name: master for name, (master, _) in layout["components"].items() if is_spare(name)}
    expected = CLUSTERS[args.level]
    print(f"Spare cells: {len(spares)} instances named {PREFIX}*", flush=True)

    # Count the clusters and their mix
    members = {}
    strays = []
    for name, master in spares.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in CLUSTER_MIX:
            strays.append(name)
            continue
        members.setdefault(match.group(1), {})[match.group(2)] = master
    numbers = sorted(members)
    wanted = [f"{number:02d}" for number in range(expected)]
    checks.check("cluster count", numbers == wanted,
                 f"{len(numbers)} clusters, c{wanted[0]} to c{wanted[-1]} expected"
                 + (f"; found {' '.join('c' + n for n in numbers if n not in wanted)} beyond them"
                    if set(numbers) - set(wanted) else "")
                 + (f"; missing {' '.join('c' + n for n in wanted if n not in numbers)}"
                    if set(wanted) - set(numbers) else ""))
    wrong = list(strays)
    for number, cells in sorted(members.items()):
        for role, master in CLUSTER_MIX.items():
            if role not in cells:
                wrong.append(f"spare_c{number}_{role} missing")
            elif cells[role] != master:
                wrong.append(f"spare_c{number}_{role} is {cells[role]}, not {master}")
    checks.check("cluster mix", not wrong and numbers,
                 f"{len(members)} clusters of {CLUSTER_SIZE} cells each as planned" if not wrong
                 else f"{counted(len(wrong), 'miss', 'misses')}, first: {'; '.join(wrong[:4])}")
    checks.check("spare count", len(spares) == expected * CLUSTER_SIZE,
                 f"{len(spares)} spare cells, {expected * CLUSTER_SIZE} expected")

    # Threshold voltage
    slvt = sorted(f"{name} ({master})" for name, master in spares.items() if master.endswith("_SL"))
    checks.check("no SLVT spare", not slvt,
                 "no spare master ends in _SL" if not slvt
                 else f"{counted(len(slvt), 'SLVT spare')}, first: {', '.join(slvt[:4])}")

    # Tie nets and open outputs
    unknown = sorted({master for master in spares.values() if master not in macros})
    if unknown:
        checks.check("tie nets", False, f"no LEF macro for {', '.join(unknown)}")
        return spares, members
    connections = {}
    loads = {}
    for net, pins in layout["nets"].items():
        for owner, pin in pins:
            if owner in spares:
                connections.setdefault(owner, {})[pin] = net
            if net.startswith(PREFIX):
                loads.setdefault(net, []).append((owner, pin))
    inputs = {master: macros[master]["inputs"] for master in set(spares.values())}
    clusters, flops, misses = judge_ties(spares, connections, inputs)
    ties = sorted(net for net in loads if re.match(r"^spare_c\d+_tielo$", net))
    strangers = []
    for net in ties:
        for owner, pin in loads[net]:
            match = SPARE_NAME.match(owner)
            if not match or tie_net(match.group(1)) != net:
                strangers.append(f"{owner}/{pin} on {net}")
    pins = sum(len(inputs[master]) for master in spares.values())
    misses += strangers
    checks.check("tie nets", not misses and spares,
                 f"{pins} spare inputs on {len(ties)} tie nets, each driven by its cluster's "
                 f"{TIE_CELL}/{TIE_OUTPUT}, {flops} flops among them" if not misses
                 else f"{counted(len(misses), 'miss', 'misses')}, first: {'; '.join(misses[:4])}")
    driven = []
    for name, master in spares.items():
        for pin in macros[master]["outputs"]:
            net = connections.get(name, {}).get(pin)
            if net and not (pin == TIE_OUTPUT and name.endswith(TIE_CELL)):
                driven.append(f"{name}/{pin} on {net}")
    checks.check("open outputs", not driven and spares,
                 "every spare output open but the tie-low cells'" if not driven
                 else f"{counted(len(driven), 'output')} on nets, first: {'; '.join(driven[:4])}")

    # Area and share of the placed cells
    unplaced = sorted(name for name in spares if layout["components"][name][1] is None)
    checks.check("spares placed", not unplaced and spares,
                 f"{len(spares) - len(unplaced)} of {len(spares)} spare cells placed"
                 + (f"; unplaced, first: {' '.join(unplaced[:4])}" if unplaced else ""))
    area = sum(macros[master]["size"][0] * macros[master]["size"][1] for master in spares.values())
    logic = [name for name, (master, place) in layout["components"].items()
             if place and not PHYSICAL.match(master) and master != TILE_MASTER]
    share = 100.0 * len(spares) / len(logic) if logic else float("nan")
    print(f"INFO  spare area {area:.2f} um2 in {len(spares)} cells, "
          f"{area / max(len(members), 1):.3f} um2 a cluster", flush=True)
    print(f"INFO  spare share {share:.2f} % of {len(logic)} placed cells without fill, decap, taps and tiles",
          flush=True)
    return spares, members


def cluster_centres(layout, members, macros):
    centres = {}
    for number, cells in members.items():
        points = [centre(box_of(layout, f"spare_c{number}_{role}", macros)) for role in cells
                  if layout["components"][f"spare_c{number}_{role}"][1] is not None]
        if points:
            centres[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    return centres


def print_centres(centres, label=None):
    print("Cluster centres (um):", flush=True)
    for number in sorted(centres):
        x, y = centres[number]
        where = f"  {label(number)}" if label else ""
        print(f"  c{number}  ({x:8.3f}, {y:8.3f}){where}")


# Tile

def tile_checks(args, checks, layout, macros, members):
    centres = cluster_centres(layout, members, macros)
    print_centres(centres)
    if not centres:
        checks.check("reach", False, "no placed cluster")
        return
    x0, _, x1, _ = (value / layout["units"] for value in layout["die"])
    middle = (x0 + x1) / 2

    # Check the two columns and the row order
    misplaced = []
    for number, (x, y) in centres.items():
        index = int(number)
        if (index % 2 == 0) != (x < middle):
            misplaced.append(f"c{number} at x {x:.2f} um in the {'left' if x < middle else 'right'} column")
        above = f"{index + 2:02d}"
        if above in centres and centres[above][1] <= y:
            misplaced.append(f"c{above} at y {centres[above][1]:.2f} um not above c{number} at {y:.2f} um")
    columns = [[c[0] for n, c in centres.items() if int(n) % 2 == side] for side in (0, 1)]
    figures = ", ".join(f"{side} column mean x {sum(values) / len(values):.2f} um"
                        for side, values in zip(("left", "right"), columns) if values)
    checks.check("cluster order", not misplaced,
                 f"even clusters left and odd right of x {middle:.2f} um, rows rising with the number; {figures}"
                 if not misplaced
                 else f"{counted(len(misplaced), 'cluster')} out of order, first: {'; '.join(misplaced[:4])}")

    # Measure every placed cell's distance to the nearest cluster
    reach = REACH_UM["tile"]
    worst = (-1.0, None, None, None)
    beyond = 0
    cells = 0
    for name, (master, place) in layout["components"].items():
        if place is None:
            continue
        point = centre(box_of(layout, name, macros))
        distance, cluster = nearest(point, centres)
        cells += 1
        if distance > reach:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name, point, cluster)
    distance, name, point, cluster = worst
    checks.check("reach", beyond == 0 and cells > 0,
                 f"{cells} placed cells, fill and taps included, {beyond} beyond {reach:g} um; worst {distance:.2f} um "
                 f"from {name} at ({point[0]:.2f}, {point[1]:.2f}) to c{cluster}")


# Top

def top_checks(args, checks, layout, macros, spares, members):
    tiles = sorted((box_of(layout, name, macros), name) for name, (master, place) in layout["components"].items()
                   if master == TILE_MASTER and place)
    checks.check("tiles", len(tiles) == TILES, f"{len(tiles)} placed {TILE_MASTER} instances, {TILES} expected")
    if len(tiles) != TILES:
        return
    spans = [(box[0], box[2]) for box, _ in tiles]
    bottom = min(box[1] for box, _ in tiles)
    top = max(box[3] for box, _ in tiles)
    print(f"Tiles from y {bottom:.3f} to {top:.3f} um, {tiles[0][1]} at x {spans[0][0]:.3f} um to "
          f"{tiles[-1][1]} at x {spans[-1][1]:.3f} um", flush=True)

    def region(box):
        """Band of a box: north, south, over a tile, channel or side."""
        if box[1] >= top:
            return "north"
        if box[3] <= bottom:
            return "south"
        for x_low, x_high in spans:
            if box[0] < x_high and box[2] > x_low:
                return "over a tile"
        if spans[0][1] <= box[0] and box[2] <= spans[-1][0]:
            return "channel"
        return "side"

    def planned(number):
        """Band and tiles of a cluster by its number."""
        index = int(number)
        if index < TILES:
            return "north", [index]
        if index < TILES + 4:
            return "north", [7, 8]
        return "south", [index - TILES - 4]

    centres = cluster_centres(layout, members, macros)
    print_centres(centres, lambda n: f"{planned(n)[0]} band, {'above' if planned(n)[0] == 'north' else 'below'} "
                                     f"tile{'s' if len(planned(n)[1]) > 1 else ''} "
                                     f"{' and '.join(map(str, planned(n)[1]))}")

    # Check every spare's own band
    astray = []
    for name in sorted(spares):
        if layout["components"][name][1] is None:
            continue
        match = SPARE_NAME.match(name)
        where = region(box_of(layout, name, macros))
        wanted = planned(match.group(1))[0] if match and match.group(2) in CLUSTER_MIX else None
        if where != wanted:
            astray.append(f"{name} {where}" + (f", planned in the {wanted} band" if wanted else ""))
    channel = [entry for entry in astray if " channel" in entry or " over a tile" in entry]
    checks.check("no spare in a channel or over a tile", not channel,
                 "every spare above or below the tiles" if not channel
                 else f"{counted(len(channel), 'spare')}, first: {'; '.join(channel[:4])}")
    checks.check("spare bands", not astray,
                 "every spare in its cluster's band" if not astray
                 else f"{counted(len(astray), 'spare')} out of the band, first: {'; '.join(astray[:4])}")

    # Check each cluster over its tiles
    half_channel = (spans[1][0] - spans[0][1]) / 2
    off = []
    for number, (x, y) in sorted(centres.items()):
        if int(number) >= CLUSTERS["top"]:
            continue
        band, over = planned(number)
        low = spans[over[0]][0] - half_channel
        high = spans[over[-1]][1] + half_channel
        in_band = y >= top if band == "north" else y <= bottom
        if not in_band or not low <= x <= high:
            off.append(f"c{number} at ({x:.2f}, {y:.2f}), planned {band} within x {low:.2f} to {high:.2f}")
    checks.check("cluster places", not off and centres,
                 "c00 to c15 above tiles 0 to 15, c16 to c19 above tiles 7 and 8, c20 to c35 below tiles 0 to 15"
                 if not off else f"{counted(len(off), 'cluster')} away from the tiles, first: {'; '.join(off[:3])}")

    # Measure every band cell's distance to the nearest cluster of its band
    reach = REACH_UM["top"]
    counts = {}
    for band in ("north", "south"):
        band_centres = {number: point for number, point in centres.items()
                        if planned(number)[0] == band and region((*point, *point)) == band}
        worst = (-1.0, None, None, None)
        beyond = 0
        cells = 0
        for name, (master, place) in layout["components"].items():
            if place is None or master == TILE_MASTER:
                continue
            point = centre(box_of(layout, name, macros))
            if region((*point, *point)) != band:
                continue
            cells += 1
            distance, cluster = nearest(point, band_centres) if band_centres else (float("inf"), None)
            if distance > reach:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, name, point, cluster)
        distance, name, point, cluster = worst
        counts[band] = cells
        checks.check(f"{band} reach", beyond == 0 and cells > 0,
                     f"{cells} cells in the band, fill and taps included, {beyond} beyond {reach:g} um"
                     + (f"; worst {distance:.2f} um from {name} at ({point[0]:.2f}, {point[1]:.2f}) to c{cluster}"
                        if band_centres and name else "; no cluster in the band"))

    # Count the top cells between the bands
    for name, (master, place) in layout["components"].items():
        if place is None or master == TILE_MASTER:
            continue
        point = centre(box_of(layout, name, macros))
        where = region((*point, *point))
        if where not in ("north", "south"):
            counts[where] = counts.get(where, 0) + 1
    print("INFO  top cells by place: " + ", ".join(f"{count} {where}" for where, count in counts.items()), flush=True)


def finish(args, checks):
    total = len(checks.passed) + len(checks.failed)
    if checks.failed:
        print(f"SPARE CHECK {args.level}: FAIL, {len(checks.failed)} of {total} checks: {', '.join(checks.failed)}")
        return 1
    print(f"SPARE CHECK {args.level}: PASS, {total} checks")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF for cell sizes and pins, repeatable; the kit's LVT, SLVT and RVT cells "
                             "are always read, and the top needs the tile's")
    args = parser.parse_args()
    checks = Checks()

    try:
        macros = {}
        for path in KIT_LEFS + [pathlib.Path(lef) for lef in args.lef]:
            print(f"Reading {path}", flush=True)
            read_lef(path, macros)
        print(f"Reading {args.def_path}", flush=True)
        layout = read_layout(args.def_path)
    except (OSError, ValueError) as error:
        checks.check("inputs", False, str(error))
    else:
        unsized = sorted({master for master, place in layout["components"].values()
                          if place and (master not in macros or macros[master]["size"] is None)})
        if unsized:
            checks.check("inputs", False, f"no LEF size for {', '.join(unsized[:5])}"
                         + ("; pass the tile's LEF with --lef" if TILE_MASTER in unsized else ""))
            return finish(args, checks)
        spares, members = cluster_checks(args, checks, layout, macros)
        if args.level == "tile":
            tile_checks(args, checks, layout, macros, members)
        else:
            top_checks(args, checks, layout, macros, spares, members)

    return finish(args, checks)


if __name__ == "__main__":
    sys.exit(main())
