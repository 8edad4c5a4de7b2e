#!/usr/bin/env python3
"""Faulty copies of a spare layout"""

import argparse
import re
import sys

KINDS = ["cut", "moved", "master", "slvt", "channel"]
WRONG_MASTER = ("nand2_1", "NAND2xp5_ASAP7_75t_L", "NAND2xp33_ASAP7_75t_L")
SLVT_MASTER = ("inv_1", "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_SL")
ROW_PAIR = 540
SITE = 54
COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)$")


def components(lines):
    """Yield the index and match of each one-line component."""
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = COMPONENT.match(line)
            if match:
                yield index, match


def replace_place(match, x, y):
    groups = list(match.groups())
    groups[5], groups[7] = str(x), str(y)
    return "".join(groups)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", choices=KINDS, required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="spare layout to copy")
    parser.add_argument("--out", required=True, help="faulty DEF to write")
    parser.add_argument("--netlist", help="netlist of the layout, also cut for --kind cut")
    parser.add_argument("--out-netlist", help="faulty netlist to write")
    parser.add_argument("--cluster", default="05", help="cluster number, two digits")
    parser.add_argument("--cell", default="flop_1", help="cell of the cluster whose input is cut")
    parser.add_argument("--pin", default="CLK", help="input pin that is cut")
    parser.add_argument("--dx", type=float, default=0.0, help="move of the cluster in um, for --kind moved")
    parser.add_argument("--dy", type=float, default=45.0, help="move of the cluster in um, for --kind moved")
    parser.add_argument("--tile", type=int, default=5,
                        help="tile whose east channel takes the spare, for --kind channel")
    args = parser.parse_args()

    with open(args.def_path) as handle:
        lines = handle.read().split("\n")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:40])).group(1))
    prefix = f"spare_c{args.cluster}_"
    changed = []

    # Cut one input off its tie net
    if args.kind == "cut":
        target = f"( {prefix}{args.cell} {args.pin} )"
        inside = False
        for index, line in enumerate(lines):
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and target in line:
                lines[index] = line.replace(f" {target}", "").replace(target, "")
                changed.append(f"{prefix}{args.cell}/{args.pin} taken off its net in the DEF")
        if args.netlist:
            with open(args.netlist) as handle:
                text = handle.read()
            pattern = re.compile(rf"(\s{re.escape(prefix + args.cell)}\s*\([^;]*?\.{args.pin}\()([^)]*)(\))", re.S)
            text, count = pattern.subn(r"\1\3", text, count=1)
            if count != 1 or not args.out_netlist:
                sys.exit(f"bad_copy: no .{args.pin} of {prefix}{args.cell} in {args.netlist}, or no --out-netlist")
            with open(args.out_netlist, "w") as handle:
                handle.write(text)
            print(f"bad_copy: wrote {args.out_netlist} with .{args.pin}() on {prefix}{args.cell}")

    # Move a whole cluster, by whole row pairs and sites
    elif args.kind == "moved":
        dx = round(args.dx * units / SITE) * SITE
        dy = round(args.dy * units / ROW_PAIR) * ROW_PAIR
        for index, match in components(lines):
            if match.group(2).startswith(prefix):
                x, y = int(match.group(6)) + dx, int(match.group(8)) + dy
                lines[index] = replace_place(match, x, y)
                changed.append(f"{match.group(2)} moved by ({dx / units:g}, {dy / units:g}) um")

    # Swap one master
    elif args.kind in ("master", "slvt"):
        role, old, new = WRONG_MASTER if args.kind == "master" else SLVT_MASTER
        for index, match in components(lines):
            if match.group(2) == prefix + role and match.group(4) == old:
                lines[index] = lines[index].replace(f" {old} ", f" {new} ", 1)
                changed.append(f"{prefix}{role} made a {new}")

    # Put one spare in the channel east of a tile
    elif args.kind == "channel":
        tiles = {}
        for index, match in components(lines):
            found = re.match(r"g_tile\\?\[(\d+)\\?\]\.u_tile$", match.group(2))
            if found:
                tiles[int(found.group(1))] = (int(match.group(6)), int(match.group(8)))
        if args.tile + 1 not in tiles:
            sys.exit(f"bad_copy: no tile {args.tile + 1} in {args.def_path}")
        east_x, tile_y = tiles[args.tile + 1]
        x = (east_x - 2 * units) // SITE * SITE
        y = tile_y + (90 * units) // ROW_PAIR * ROW_PAIR
        for index, match in components(lines):
            if match.group(2) == prefix + "inv_1":
                lines[index] = replace_place(match, x, y)
                changed.append(f"{prefix}inv_1 put at ({x / units:g}, {y / units:g}) um, "
                               f"2 um west of tile {args.tile + 1}")

    if not changed:
        sys.exit(f"bad_copy: nothing of {prefix}* changed in {args.def_path} for --kind {args.kind}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    for entry in changed[:3] + ([f"and {len(changed) - 3} more"] if len(changed) > 3 else []):
        print(f"bad_copy: {entry}")
    print(f"bad_copy: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
