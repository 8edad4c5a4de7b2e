#!/usr/bin/env python3
# Spare cell list

import argparse
import re
import sys
import time
from pathlib import Path

# Cells of one cluster, by instance suffix, with their masters
CLUSTER_CELLS = {
    "inv_1": "INVx1_ASAP7_75t_L",
    "inv_2": "INVx1_ASAP7_75t_L",
    "buf_1": "BUFx4_ASAP7_75t_L",
    "dly_1": "HB1xp67_ASAP7_75t_L",
    "nand2_1": "NAND2xp5_ASAP7_75t_L",
    "nand2_2": "NAND2xp5_ASAP7_75t_L",
    "nor2_1": "NOR2xp33_ASAP7_75t_L",
    "nor2_2": "NOR2xp33_ASAP7_75t_L",
    "aoi22_1": "AOI22xp5_ASAP7_75t_L",
    "oai22_1": "OAI22xp5_ASAP7_75t_L",
    "xor2_1": "XOR2xp5_ASAP7_75t_L",
    "ao22_1": "AO22x1_ASAP7_75t_L",
    "flop_1": "SDFHx1_ASAP7_75t_L",
    "tielo_1": "TIELOx1_ASAP7_75t_L",
    "tiehi_1": "TIEHIx1_ASAP7_75t_L",
}
CLUSTER_COUNTS = {"mlse_tile": 24, "mlse_top": 36}
SPARE_NAME = re.compile(r"spare_c(\d\d)_([a-z0-9]+_\d+)$")
COLUMNS = ["instance", "cell", "x_um", "y_um", "orientation", "cluster",
           "hop_launch", "hop_capture", "hop_clock_leaf", "hop_distance_um"]
SCAN_PINS = {"SI", "SE", "CLK"}
FLOP_OUTPUTS = ("QN", "Q")
TRACE_LIMIT = 64


class LayoutError(Exception):
    """A layout or list that cannot be read."""


def log(message):
    print(f"spare-list: {message}", flush=True)


# Read masters: size and signal pin directions
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    macro = {"size": None, "pins": {}}
                    macros[name] = macro
                    pin = None
                elif macro is None:
                    continue
                elif fields[0] == "END" and fields[1:] == [name]:
                    macro = pin = None
                elif fields[0] == "SIZE" and pin is None:
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL"}
                    macro["pins"][fields[1]] = pin
                elif fields[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = fields[1]
                elif fields[0] == "USE" and pin is not None:
                    pin["use"] = fields[1]
                elif fields[0] == "END" and pin is not None and len(fields) > 1 and fields[1] in macro["pins"]:
                    pin = None
    return macros


class Layout:
    """Placed components and the connections of every signal net."""

    def __init__(self):
        self.units = None
        self.components = {}
        self.nets = {}
        self.pin_nets = {}


# Read components and nets of a DEF, leaving out wiring and special nets
def read_def(path):
    layout = Layout()
    counts = {}
    section = None
    net = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section == "NETS":
                if net is None and stripped.startswith("- "):
                    _, net, rest = (stripped.split(None, 2) + [""])[:3]
                    text = [rest]
                elif net is not None:
                    text.append(stripped)
                else:
                    if stripped.startswith("END NETS"):
                        section = None
                    continue
                if "+" in text[-1] or ";" in text[-1]:
                    connections = re.split(r"[+;]", " ".join(text), maxsplit=1)[0]
                    layout.nets[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                    net = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = re.match(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", stripped)
                if match:
                    name, master, status, x, y, orientation = match.groups()
                    layout.components[name] = (master, int(x), int(y), orientation)
                elif stripped.startswith("- "):
                    raise LayoutError(f"{path}: component not placed or not read: {stripped[:100]}")
                continue
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                layout.units = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "COMPONENTS"
                counts["components"] = int(stripped.split()[1])
            elif stripped.startswith("NETS "):
                section = "NETS"
                counts["nets"] = int(stripped.split()[1])
    if layout.units is None or not layout.components or not layout.nets:
        raise LayoutError(f"{path}: no units, components or nets read")
    if counts != {"components": len(layout.components), "nets": len(layout.nets)}:
        raise LayoutError(f"{path}: {len(layout.components)} components and {len(layout.nets)} nets read, "
                          f"{counts.get('components')} and {counts.get('nets')} declared")
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                layout.pin_nets[(instance, pin)] = net
    return layout


def centre(layout, macros, name):
    master, x, y, orientation = layout.components[name]
    width, height = macros[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


def signal_pins(macro, direction):
    return [name for name, pin in macro["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


def is_scan_flop(macro):
    return SCAN_PINS <= set(macro["pins"]) and any(pin in macro["pins"] for pin in FLOP_OUTPUTS)


# Follow a scan input back through buffers and inverters to the flop that drives it
def trace_launch(layout, macros, instance, pin="SI"):
    """Return (launching flop, cells passed) or (None, reason)."""
    passed = []
    for _ in range(TRACE_LIMIT):
        net = layout.pin_nets.get((instance, pin))
        if net is None:
            return None, f"{instance}/{pin} is on no net"
        drivers = []
        for other, other_pin in layout.nets[net]:
            if other == "PIN":
                continue
            master = layout.components[other][0]
            if macros[master]["pins"].get(other_pin, {}).get("direction") == "OUTPUT":
                drivers.append((other, other_pin))
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers among the cells"
        driver, driver_pin = drivers[0]
        macro = macros[layout.components[driver][0]]
        if is_scan_flop(macro) and driver_pin in FLOP_OUTPUTS:
            return driver, passed
        inputs = signal_pins(macro, "INPUT")
        if len(inputs) != 1 or len(signal_pins(macro, "OUTPUT")) != 1:
            return None, f"net {net} is driven by {driver} ({layout.components[driver][0]}), no buffer or inverter"
        passed.append(driver)
        instance, pin = driver, inputs[0]
    return None, f"more than {TRACE_LIMIT} cells behind {instance}"


def read_layout(def_path, lef_paths):
    macros = read_lef(lef_paths)
    layout = read_def(def_path)
    unknown = sorted({master for master, *_ in layout.components.values() if master not in macros})
    if unknown:
        raise LayoutError(f"masters not in the LEF files: {' '.join(unknown[:8])}")
    return layout, macros


# Find every hop between two chain flops on one clock leaf
def chain_hops(layout, macros):
    hops = []
    flops = 0
    for name, (master, *_) in sorted(layout.components.items()):
        if name.startswith("spare_") or not is_scan_flop(macros[master]):
            continue
        flops += 1
        launch, passed = trace_launch(layout, macros, name)
        if launch is None or launch.startswith("spare_"):
            continue
        leaf = layout.pin_nets.get((name, "CLK"))
        if leaf is not None and leaf == layout.pin_nets.get((launch, "CLK")):
            hops.append((launch, name, leaf))
    return hops, flops


def hop_distance(layout, macros, point, hop):
    distances = []
    for flop in hop[:2]:
        x, y = centre(layout, macros, flop)
        distances.append(abs(x - point[0]) + abs(y - point[1]))
    return max(distances)


def spare_clusters(layout):
    clusters = {}
    for name in layout.components:
        match = SPARE_NAME.match(name)
        if name.startswith("spare_") and not match:
            raise LayoutError(f"spare instance {name} is not named spare_cNN_<function>_<n>")
        if match:
            clusters.setdefault(match.group(1), []).append(name)
    return clusters


def cluster_problems(layout, clusters):
    problems = []
    for number, names in sorted(clusters.items()):
        wanted = {f"spare_c{number}_{suffix}": master for suffix, master in CLUSTER_CELLS.items()}
        for name in sorted(set(wanted) - set(names)):
            problems.append(f"cluster c{number} lacks {name}")
        for name in sorted(set(names) - set(wanted)):
            problems.append(f"cluster c{number} holds {name}, which is no cell of a cluster")
        for name in sorted(set(names) & set(wanted)):
            if layout.components[name][0] != wanted[name]:
                problems.append(f"{name} is {layout.components[name][0]}, expected {wanted[name]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write a level's spare cell list from its routed layout")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF of the level")
    parser.add_argument("--level", required=True, choices=sorted(CLUSTER_COUNTS))
    parser.add_argument("--lef", type=Path, action="append", required=True,
                        help="LEF with the masters of the layout, repeated (the kit's cells, and the tile's abstract for the top)")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    started = time.time()

    try:
        log(f"reading {args.def_file} and {len(args.lef)} LEF files")
        layout, macros = read_layout(args.def_file, args.lef)
        log(f"{len(layout.components)} components, {len(layout.nets)} nets ({time.time() - started:.0f} s)")

        # Check the clusters
        clusters = spare_clusters(layout)
        problems = cluster_problems(layout, clusters)
        if len(clusters) != CLUSTER_COUNTS[args.level]:
            problems.append(f"{len(clusters)} clusters, expected {CLUSTER_COUNTS[args.level]} in {args.level}")
        for problem in problems:
            log(f"FAIL {problem}")
        if problems:
            log("FAIL, no list written")
            return 1
        log(f"{sum(len(names) for names in clusters.values())} spare cells in {len(clusters)} clusters")

        # Find the hops on one leaf
        hops, flops = chain_hops(layout, macros)
        log(f"{len(hops)} chain hops on one clock leaf among {flops} scan flops that are no spares")
        if not hops:
            log("FAIL no chain hop on one clock leaf")
            return 1
    except (OSError, LayoutError, KeyError, ValueError) as error:
        log(f"FAIL {type(error).__name__}: {error}")
        return 1

    # Write one row a spare cell, with its cluster's nearest hop
    order = list(CLUSTER_CELLS)
    rows = []
    farthest = (0.0, None)
    for number, names in sorted(clusters.items()):
        centres = [centre(layout, macros, name) for name in names]
        point = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
        distance, hop = min((hop_distance(layout, macros, point, hop), hop) for hop in hops)
        if distance > farthest[0]:
            farthest = (distance, f"c{number}")
        for name in sorted(names, key=lambda name: order.index(SPARE_NAME.match(name).group(2))):
            master, x, y, orientation = layout.components[name]
            rows.append([name, master, f"{x / layout.units:.3f}", f"{y / layout.units:.3f}", orientation, f"c{number}",
                         hop[0], hop[1], hop[2], f"{distance:.3f}"])
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"# Spare cells of {args.level} in {args.def_file}: lower-left corners in um, "
                     "each cluster's chain hop on one clock leaf nearest its centre, with the distance to its farther flop\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    log(f"farthest hop {farthest[0]:.3f} um from the centre of cluster {farthest[1]}")
    log(f"wrote {len(rows)} rows to {args.out} ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
