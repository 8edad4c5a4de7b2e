#!/usr/bin/env python3
# Hand-off views read back

import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import spare_list

LEVELS = ("mlse_tile", "mlse_top")
STEPS = ("gds", "floorplan", "netlists", "spares", "timing")
SLACK_LIMIT_PS = 1.0
TILE_COUNT = 16


def log(message):
    print(f"views-check: {message}", flush=True)


class Check:
    def __init__(self):
        self.failures = []
        self.lines = []

    def fail(self, message):
        self.failures.append(message)
        log(f"FAIL {message}")

    def write(self, line=""):
        self.lines.append(line)


def view(args, name):
    """Path of a view; the tile's abstract, layout and models may lie in a folder of their own."""
    return (args.tile_views if name.startswith("mlse_tile") else args.views) / name


def expected_views(levels, modes, corners):
    names = ["mlse_tile.gds", "mlse_tile.lef", "mlse_tile.v", "mlse_top.gds"]
    names += [f"{level}.{kind}" for level in levels for kind in ("v", "pg.v") if f"{level}.{kind}" not in names]
    for corner in corners:
        names += [f"{level}_{corner}.spef" for level in levels]
        for mode in modes:
            names += [f"mlse_tile_{mode}_{corner}.lib"]
            names += [f"{level}_{mode}_{corner}.sdc" for level in levels]
    return names


def signoff_folder(args, level):
    return args.signoff / args.signoff_names.get(level, level)


def slack(text):
    if text in ("INF", "inf"):
        return math.inf
    if text in ("-INF", "-inf"):
        return -math.inf
    return float(text)


# GDS: top cell, extent, layers, and the tile inside the top
def read_gds(check, args):
    import klayout.db as db

    check.write("GDS (KLayout)")
    layouts = {}
    for level in LEVELS:
        path = view(args, f"{level}.gds")
        layout = db.Layout()
        try:
            layout.read(str(path))
        except Exception as error:
            check.fail(f"{path}: {error}")
            continue
        tops = layout.top_cells()
        if len(tops) != 1 or tops[0].name != level:
            check.fail(f"{path}: top cells {[cell.name for cell in tops]}, expected {level}")
            continue
        box = tops[0].dbbox()
        layers = len(layout.layer_indexes())
        check.write(f"  {path.name}: top cell {tops[0].name}, box {box.left:.3f} {box.bottom:.3f} "
                    f"{box.right:.3f} {box.top:.3f} um, {layers} layers, {len(tops[0].called_cells())} cells below")
        layouts[level] = (layout, tops[0])
    if len(layouts) != 2:
        return {}
    _, tile_top = layouts["mlse_tile"]
    top_layout, top_top = layouts["mlse_top"]
    merged = top_layout.cell("mlse_tile")
    if merged is None:
        check.fail("mlse_top.gds holds no cell mlse_tile")
        return {}
    placed = sum(1 for instance in top_top.each_inst() if instance.cell.name == "mlse_tile")
    same_box = merged.dbbox() == tile_top.dbbox()
    same_cells = len(merged.called_cells()) == len(tile_top.called_cells())
    check.write(f"  mlse_top.gds holds mlse_tile {placed} times, box "
                f"{'equal to' if same_box else 'unlike'} mlse_tile.gds, {len(merged.called_cells())} cells below "
                f"({len(tile_top.called_cells())} in mlse_tile.gds)")
    if placed != TILE_COUNT:
        check.fail(f"mlse_top.gds places mlse_tile {placed} times, expected {TILE_COUNT}")
    if not same_box or not same_cells:
        check.fail("the tile cell in mlse_top.gds differs from mlse_tile.gds")
    tile_box = tile_top.dbbox()
    return {"tile": (tile_box.width(), tile_box.height())}


def run_session(command, environment, log_path, output):
    started = time.time()
    with open(log_path, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - started, output.exists()


def last_lines(path, count=10):
    return "".join(Path(path).read_text(errors="replace").splitlines(keepends=True)[-count:])


# Tile abstract in the floorplan of the top
def read_floorplan(check, views, args, gds_figures):
    check.write()
    check.write("Abstract in the top's floorplan (OpenROAD read_lef, read_def)")
    output = args.out / "floorplan.tsv"
    output.unlink(missing_ok=True)
    environment = {"READ_LEF": " ".join(args.kit_lef + [str(view(args, "mlse_tile.lef"))]),
                   "READ_DEF": str(args.def_file), "READ_OUTPUT": str(output)}
    command = [args.timer, "-threads", str(args.threads), "-no_splash", "-exit", str(args.scripts / "read_views_floorplan.tcl")]
    code, seconds, written = run_session(command, environment, args.out / "floorplan.log", output)
    log(f"floorplan read in {seconds:.0f} s, exit {code}")
    if code != 0 or not written:
        check.fail(f"floorplan session failed (exit {code}), log {args.out / 'floorplan.log'}:\n{last_lines(args.out / 'floorplan.log')}")
        return
    master = None
    pins = {}
    instances = []
    for line in output.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "master":
            master = fields
        elif fields[0] == "pin":
            pins[fields[1]] = (fields[2], int(fields[3]))
        elif fields[0] == "instance":
            instances.append(fields)
        elif fields[0] != "die":
            check.fail(f"floorplan: unread line {line}")
    if master is None:
        check.fail(f"floorplan: no abstract of mlse_tile in {output}")
        return
    signal_pins = {name for name, (kind, _) in pins.items() if kind not in ("POWER", "GROUND")}
    bare = sorted(name for name, (_, shapes) in pins.items() if shapes == 0)
    check.write(f"  mlse_tile.lef: class {master[2]}, {float(master[3]):.3f} x {float(master[4]):.3f} um, "
                f"{len(signal_pins)} signal pins, {len(pins) - len(signal_pins)} supply pins, {len(bare)} pins without shapes")
    if master[2] != "BLOCK":
        check.fail(f"mlse_tile.lef: class {master[2]}, expected BLOCK")
    if bare:
        check.fail(f"mlse_tile.lef: pins without shapes: {bare[:5]}")
    if "tile" in gds_figures:
        width, height = gds_figures["tile"]
        if abs(width - float(master[3])) > 0.001 or abs(height - float(master[4])) > 0.001:
            check.fail(f"mlse_tile.lef is {master[3]} x {master[4]} um, mlse_tile.gds {width:.3f} x {height:.3f} um")

    # Hold the abstract's pins to the ports of the tile's netlist
    ports = netlist_ports(view(args, "mlse_tile.v"), "mlse_tile")
    if ports != signal_pins:
        check.fail(f"mlse_tile.lef and mlse_tile.v differ: only in the abstract {sorted(signal_pins - ports)[:5]}, "
                   f"only in the netlist {sorted(ports - signal_pins)[:5]}")
    else:
        check.write(f"  the abstract's signal pins are exactly the {len(ports)} ports of mlse_tile.v")

    # Count what the DEF connects to each tile, against what was found
    wanted = def_tile_connections(args.def_file)
    unplaced = [fields[1] for fields in instances if fields[2] not in ("PLACED", "FIRM", "FIXED", "LOCKED")]
    short = [fields[1] for fields in instances if int(fields[6]) != wanted.get(fields[1].replace("\\", ""), -1)]
    counts = sorted({int(fields[6]) for fields in instances})
    check.write(f"  {args.def_file}: {len(instances)} tiles, {len(instances) - len(unplaced)} placed, "
                f"{counts} signal pins connected a tile, as in the DEF's nets for {len(instances) - len(short)}")
    if len(instances) != TILE_COUNT:
        check.fail(f"the top's floorplan holds {len(instances)} tiles, expected {TILE_COUNT}")
    if unplaced:
        check.fail(f"tiles not placed: {unplaced}")
    if short:
        check.fail(f"tiles whose DEF connections were not all found on the abstract: {short}")


def netlist_ports(path, module):
    text = path.read_text()
    match = re.search(r"module\s+" + module + r"\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        raise RuntimeError(f"{path}: no module {module}")
    names = set()
    for direction in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", match.group(2), re.M):
        for name in direction.group(5).split(","):
            name = name.strip()
            if direction.group(2):
                high, low = int(direction.group(3)), int(direction.group(4))
                names.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                names.add(name)
    return names


def def_tile_connections(path):
    counts = {}
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                for instance, _ in re.findall(r"\(\s*(\S*u_tile)\s+(\S+)\s*\)", line):
                    name = instance.replace("\\", "")
                    counts[name] = counts.get(name, 0) + 1
    return counts


# Netlists for chip LVS: every placed instance, each on both supplies
def read_supply_netlists(check, args):
    check.write()
    check.write("Netlists with supplies (parsed)")
    for level in args.levels:
        path = view(args, f"{level}.pg.v")
        instances = 0
        unpowered = []
        text = path.read_text()
        body = re.search(r"module\s+" + level + r"\s*\(.*?\);(.*?)endmodule", text, re.S)
        if not body:
            check.fail(f"{path}: no module {level}")
            continue
        for statement in body.group(1).split(";"):
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w\S*)\s*\(", statement)
            if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
                continue
            instances += 1
            if ".VDD(VDD)" not in statement or ".VSS(VSS)" not in statement:
                unpowered.append(match.group(2))
        placed = components(signoff_folder(args, level) / "layout" / "final.def")
        check.write(f"  {path.name}: {instances} instances, {len(unpowered)} without VDD and VSS, "
                    f"{placed} components in the sign-off's DEF")
        if unpowered:
            check.fail(f"{path}: instances without both supplies: {unpowered[:5]}")
        if instances != placed:
            check.fail(f"{path}: {instances} instances against {placed} components in the layout")


def components(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    raise RuntimeError(f"{path}: no COMPONENTS section")


# Spare lists against each level's layout
def read_spare_lists(check, args):
    check.write()
    if not args.spare_lists:
        check.write("Spare lists: not read, as no --spare-list was given")
        return
    check.write("Spare lists (parsed, against each level's DEF of the sign-off)")
    for level, path in sorted(args.spare_lists.items()):
        def_path = signoff_folder(args, level) / "layout" / "final.def"
        lef = list(args.kit_lef) + ([str(view(args, "mlse_tile.lef"))] if level == "mlse_top" else [])
        layout, macros = spare_list.read_layout(def_path, lef)
        failures = len(check.failures)
        lines = path.read_text().splitlines()
        if not lines or not lines[0].startswith("# "):
            check.fail(f"{path}:1: no title line")
        if len(lines) < 2 or lines[1].split("\t") != spare_list.COLUMNS:
            check.fail(f"{path}:2: header is not {' '.join(spare_list.COLUMNS)}")
        rows = []
        for number, line in enumerate(lines[2:], 3):
            row = dict(zip(spare_list.COLUMNS, line.split("\t")))
            try:
                if len(line.split("\t")) != len(spare_list.COLUMNS):
                    raise ValueError
                point = (round(float(row["x_um"]) * layout.units), round(float(row["y_um"]) * layout.units))
                float(row["hop_distance_um"])
            except ValueError:
                check.fail(f"{path}:{number}: unread line: {line[:100]}")
                continue
            rows.append((number, row, point))

        # Hold every row to its placed instance
        clusters = {}
        for number, row, point in rows:
            name = row["instance"]
            match = spare_list.SPARE_NAME.match(name)
            if not match or f"c{match.group(1)}" != row["cluster"]:
                check.fail(f"{path}:{number}: {name} is listed in cluster {row['cluster']}")
            clusters.setdefault(row["cluster"], []).append((number, row))
            placed = layout.components.get(name)
            if placed is None:
                check.fail(f"{path}:{number}: {name} is not in {def_path}")
            elif tuple(placed) != (row["cell"], point[0], point[1], row["orientation"]):
                check.fail(f"{path}:{number}: {name} is listed as {row['cell']} at ({row['x_um']}, {row['y_um']}) "
                           f"{row['orientation']}, placed as {placed[0]} at ({placed[1] / layout.units:.3f}, "
                           f"{placed[2] / layout.units:.3f}) {placed[3]}")
        listed = [row["instance"] for _, row, _ in rows]
        for name in sorted({name for name in listed if listed.count(name) > 1}):
            check.fail(f"{path}: {name} is listed more than once")
        for name in sorted({name for name in layout.components if name.startswith("spare_")} - set(listed)):
            check.fail(f"{path}: {name} is placed in {def_path} but not listed")

        # Check each cluster's cells and its hop
        if len(clusters) != spare_list.CLUSTER_COUNTS[level]:
            check.fail(f"{path}: {len(clusters)} clusters, expected {spare_list.CLUSTER_COUNTS[level]}")
        farthest = 0.0
        for cluster, members in sorted(clusters.items()):
            wanted = {f"spare_{cluster}_{suffix}": master for suffix, master in spare_list.CLUSTER_CELLS.items()}
            cells = {row["instance"]: row["cell"] for _, row in members}
            if cells != wanted:
                wrong = sorted(set(wanted.items()) ^ set(cells.items()))
                check.fail(f"{path}: cluster {cluster} does not hold its 15 cells: {wrong[:4]}")
            hops = {tuple(row[key] for key in spare_list.COLUMNS[6:]) for _, row in members}
            number = members[0][0]
            if len(hops) != 1:
                check.fail(f"{path}:{number}: the rows of cluster {cluster} give {len(hops)} hops")
                continue
            launch, capture, leaf, distance = hops.pop()
            flops = [flop for flop in (launch, capture) if flop in layout.components
                     and not flop.startswith("spare_") and spare_list.is_scan_flop(macros[layout.components[flop][0]])]
            if len(flops) != 2:
                check.fail(f"{path}:{number}: hop of cluster {cluster}: {launch} or {capture} is no chain flop of {def_path}")
                continue
            traced, passed = spare_list.trace_launch(layout, macros, capture)
            if traced != launch:
                check.fail(f"{path}:{number}: hop of cluster {cluster}: the scan input of {capture} traces back to "
                           f"{traced or passed}, not to {launch}")
            clocks = [layout.pin_nets.get((flop, "CLK")) for flop in (launch, capture)]
            if clocks != [leaf, leaf]:
                check.fail(f"{path}:{number}: hop of cluster {cluster}: clock leaves {clocks[0]} and {clocks[1]}, listed {leaf}")
            names = [name for name in layout.components if name.startswith(f"spare_{cluster}_")]
            if names:
                centres = [spare_list.centre(layout, macros, name) for name in names]
                point = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
                measured = spare_list.hop_distance(layout, macros, point, (launch, capture))
                farthest = max(farthest, measured)
                if abs(measured - float(distance)) > 0.002:
                    check.fail(f"{path}:{number}: hop of cluster {cluster} is {measured:.3f} um from the centre, listed {distance}")
        check.write(f"  {path.name}: {len(rows)} cells in {len(clusters)} clusters against {def_path}, "
                    f"{len(check.failures) - failures} problems, farthest hop {farthest:.3f} um from its cluster's centre")


# One timing session: a level, mode and corner with either constraints
def timing_session(args, views, level, mode, corner, kind):
    stem = f"{level}_{mode}_{corner}_{kind}"
    output = args.out / "timing" / f"{stem}.tsv"
    output.unlink(missing_ok=True)
    liberty = args.liberty[corner]
    lef = list(args.kit_lef)
    if level == "mlse_top":
        liberty = liberty + [str(view(args, f"mlse_tile_{mode}_{corner}.lib"))]
        lef.append(str(view(args, "mlse_tile.lef")))
    standalone = kind == "standalone"
    environment = {
        "READ_LEVEL": level, "READ_MODE": mode, "READ_CORNER": corner,
        "READ_LEF": " ".join(lef), "READ_LIBERTY": " ".join(liberty),
        "READ_NETLIST": str(view(args, f"{level}.v")), "READ_SPEF": str(view(args, f"{level}_{corner}.spef")),
        "READ_SDC": str(view(args, f"{level}_{mode}_{corner}.sdc")) if standalone else f"constraints/{level}.sdc",
        "READ_SIGNOFF_SDC": "" if standalone else args.signoff_sdc, "READ_OUTPUT": str(output),
    }
    command = [args.timer, "-threads", str(args.threads), "-no_splash", "-exit", str(args.scripts / "read_views_timing.tcl")]
    log_path = args.out / "timing" / f"{stem}.log"
    code, seconds, written = run_session(command, environment, log_path, output)
    log(f"{stem}: {seconds:.0f} s, exit {code}")
    return stem, code, written, log_path, output


def parse_timing(path):
    result = {"clocks": {}, "worst": {}, "pins": {}, "positions": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            result["clocks"][fields[1]] = float(fields[2])
        elif fields[0] == "worst":
            result["worst"][fields[1]] = float(fields[2]) * 1e12
        elif fields[0] == "pin":
            result["pins"][fields[1]] = (slack(fields[2]), slack(fields[3]))
        elif fields[0] == "position":
            result["positions"][fields[1]] = fields[2]
        else:
            raise ValueError(f"{path}: unread line {line}")
    for side in ("setup", "hold"):
        if side not in result["worst"]:
            raise ValueError(f"{path}: no worst {side} slack")
    return result


def difference(first, second):
    if first == second:
        return 0.0
    return abs(first - second)


def signoff_figures(check, args, level):
    path = signoff_folder(args, level) / "report.json"
    try:
        report = json.loads(path.read_text())
        return report["figures"], report.get("verdict", "?")
    except (OSError, ValueError, KeyError) as error:
        check.fail(f"{path}: {error}")
        return None, None


def read_timing(check, views, args):
    check.write()
    check.write(f"Timing ({args.timer}; slack in ps; stand-alone SDC against the project's SDC read as at sign-off)")
    (args.out / "timing").mkdir(parents=True, exist_ok=True)
    jobs = [(level, mode, corner, kind) for level in args.levels for mode in args.modes for corner in args.corners
            for kind in ("standalone", "project")]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for stem, code, written, log_path, output in pool.map(lambda job: timing_session(args, views, *job), jobs):
            if code != 0 or not written:
                check.fail(f"{stem}: timing session failed (exit {code}), log {log_path}:\n{last_lines(log_path)}")
                continue
            try:
                results[stem] = parse_timing(output)
            except ValueError as error:
                check.fail(str(error))

    header = (f"  {'level':9} {'mode':5} {'corner':6} {'setup':>9} {'project':>9} {'sign-off':>9} "
              f"{'hold':>9} {'project':>9} {'sign-off':>9} {'pins':>6} {'worst pin difference':>21}")
    check.write(header)
    summary = []
    positions_read = 0
    positions_wrong = 0
    for level in args.levels:
        figures, verdict = signoff_figures(check, args, level)
        for mode in args.modes:
            for corner in args.corners:
                standalone = results.get(f"{level}_{mode}_{corner}_standalone")
                project = results.get(f"{level}_{mode}_{corner}_project")
                if standalone is None or project is None:
                    check.write(f"  {level:9} {mode:5} {corner:6} not read")
                    continue
                name = f"{level} {mode} {corner}"
                if standalone["clocks"] != project["clocks"]:
                    check.fail(f"{name}: clocks {standalone['clocks']} against {project['clocks']}")

                # Compare the worst slacks and every port and register input
                worst_pin = (0.0, "")
                for pin, slacks in project["pins"].items():
                    other = standalone["pins"].get(pin)
                    if other is None:
                        check.fail(f"{name}: pin {pin} not timed with the stand-alone SDC")
                        continue
                    for side, first, second in zip(("setup", "hold"), other, slacks):
                        gap = difference(first, second)
                        if gap > worst_pin[0]:
                            worst_pin = (gap, f"{pin} {side}")
                extra = set(standalone["pins"]) - set(project["pins"])
                if extra:
                    check.fail(f"{name}: {len(extra)} pins timed only with the stand-alone SDC")
                for side in ("setup", "hold"):
                    gap = difference(standalone["worst"][side], project["worst"][side])
                    if gap > SLACK_LIMIT_PS:
                        check.fail(f"{name}: worst {side} slack {standalone['worst'][side]:.4f} ps with the stand-alone SDC, "
                                   f"{project['worst'][side]:.4f} ps with the project's")
                if worst_pin[0] > SLACK_LIMIT_PS:
                    check.fail(f"{name}: slack at {worst_pin[1]} differs by {worst_pin[0]:.4f} ps between the two SDCs")

                # Compare with the sign-off's own figures
                signed = {}
                for side in ("setup", "hold"):
                    key = f"{side}_slack_{mode}_{corner.upper()}_ns"
                    if figures is not None and key in figures:
                        signed[side] = figures[key] * 1000.0
                    elif figures is not None:
                        check.fail(f"{signoff_folder(args, level) / 'report.json'}: no figure {key}")
                cells = []
                for side in ("setup", "hold"):
                    cells += [f"{standalone['worst'][side]:9.3f}", f"{project['worst'][side]:9.3f}",
                              f"{signed[side]:9.3f}" if side in signed else f"{'-':>9}"]
                check.write(f"  {level:9} {mode:5} {corner:6} {' '.join(cells)} {len(project['pins']):6d} "
                            f"{worst_pin[0]:9.4f} {worst_pin[1]}")
                summary.append({"level": level, "mode": mode, "corner": corner,
                                "setup": standalone["worst"]["setup"], "setup_project": project["worst"]["setup"],
                                "setup_signoff": signed.get("setup"), "hold": standalone["worst"]["hold"],
                                "hold_project": project["worst"]["hold"], "hold_signoff": signed.get("hold"),
                                "pins": len(project["pins"]), "worst_pin_difference": worst_pin[0]})

                # Hold each tile to its own position code
                if level == "mlse_top":
                    positions_read += 1
                    for result in (standalone, project):
                        wrong = []
                        for instance, code in result["positions"].items():
                            index = re.search(r"g_tile\[(\d+)\]", instance)
                            if not index or code != format(int(index.group(1)), "04b"):
                                wrong.append(f"{instance}={code}")
                        if len(result["positions"]) != TILE_COUNT or wrong:
                            positions_wrong += 1
                            check.fail(f"{name}: tile_pos of {len(result['positions'])} tiles, not tied to the tile's number: {wrong[:4]}")
        if figures is not None:
            check.write(f"  sign-off of {level}: {verdict}, report {signoff_folder(args, level) / 'report.json'}")
    if summary:
        worst = max(summary, key=lambda row: max(abs(row["setup"] - row["setup_project"]), abs(row["hold"] - row["hold_project"]),
                                                 row["worst_pin_difference"]))
        check.write(f"  largest difference between the SDCs: {max(abs(worst['setup'] - worst['setup_project']), abs(worst['hold'] - worst['hold_project']), worst['worst_pin_difference']):.4f} ps "
                    f"({worst['level']} {worst['mode']} {worst['corner']})")
        signed = [abs(row[side] - row[f"{side}_signoff"]) for row in summary for side in ("setup", "hold")
                  if row[f"{side}_signoff"] is not None]
        if signed:
            check.write(f"  largest difference of a worst slack from the sign-off's figure: {max(signed):.4f} ps "
                        f"(the figures are given to 0.001 ps)")
        check.write(f"  tile_pos read as each tile's own number in {positions_read * 2 - positions_wrong} "
                    f"of {positions_read * 2} sessions of the top")
    return summary


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(path.stat().st_mtime))


def describe_inputs(check, views, args):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    watched = ["views.mk", "constraints", "scripts/handoff_sdc.tcl", "scripts/handoff_netlist.tcl",
               "scripts/read_views.py", "scripts/read_views_timing.tcl", "scripts/read_views_floorplan.tcl",
               "scripts/spare_list.py"]
    changed = subprocess.run(["git", "status", "--porcelain", "--", *watched], capture_output=True, text=True).stdout.split("\n")
    changed = [line[3:] for line in changed if line.strip()]
    check.write(f"Commit {commit or 'unknown'}, "
                f"{'local changes to ' + ', '.join(changed) if changed else 'no local changes to the views rules, their scripts or the constraints'}, "
                f"read on {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}")
    for layout in args.layouts:
        path = Path(layout)
        check.write(f"  layout {layout}: {stamp(path) if path.exists() else 'missing'}")
    check.write()
    check.write("Views")
    if not views.is_dir():
        check.fail(f"no folder {views}")
        return
    paths = sorted(views.iterdir())
    if args.tile_views != views:
        paths += sorted(path for path in args.tile_views.iterdir()
                        if path.name.startswith("mlse_tile") and path.name in expected_views([], args.modes, args.corners))
    paths += sorted(path for path in args.spare_lists.values() if path.parent.resolve() != views.resolve() and path.is_file())
    for path in paths:
        note = ""
        if path.suffix == ".sdc":
            lines = path.read_text().splitlines()[:4]
            note = " ".join(line.lstrip("# ") for line in lines[1:4])
        check.write(f"  {path.name:24} {path.stat().st_size:>10} bytes  {stamp(path)}  {note}".rstrip())
    check.write()


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--tile-views", type=Path, help="folder of the tile's views (default: --views)")
    parser.add_argument("--levels", default=" ".join(LEVELS), help="levels whose netlists, parasitics and SDC are read")
    parser.add_argument("--signoff-name", action="append", default=[], metavar="LEVEL=NAME",
                        help="sign-off folder of a level, when not named as the level")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--signoff-sdc", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layouts", default="", help="layout databases whose dates the report gives")
    parser.add_argument("--spare-list", action="append", default=[], metavar="LEVEL=PATH",
                        help="spare list of a level, read back against the level's DEF of the sign-off")
    parser.add_argument("--steps", default=" ".join(STEPS), help=f"steps to run (default: {' '.join(STEPS)})")
    args = parser.parse_args()
    args.modes = args.modes.split()
    args.corners = args.corners.split()
    args.layouts = args.layouts.split()
    args.levels = args.levels.split()
    if not args.levels or set(args.levels) - set(LEVELS):
        parser.error(f"--levels takes some of {' '.join(LEVELS)}")
    args.tile_views = args.tile_views or args.views
    args.signoff_names = dict(item.split("=", 1) for item in args.signoff_name)
    args.spare_lists = {level: Path(path) for level, path in (item.split("=", 1) for item in args.spare_list)}
    if set(args.spare_lists) - set(LEVELS):
        parser.error(f"--spare-list takes LEVEL=PATH with LEVEL one of {' '.join(LEVELS)}")
    args.steps = args.steps.split()
    if not args.steps or set(args.steps) - set(STEPS):
        parser.error(f"--steps takes some of {' '.join(STEPS)}")
    args.scripts = Path(__file__).resolve().parent
    args.kit_lef = os.environ.get("VIEWS_KIT_LEF", "").split()
    args.liberty = {corner: os.environ.get(f"VIEWS_LIBERTY_{corner}", "").split() for corner in args.corners}
    args.out.mkdir(parents=True, exist_ok=True)

    check = Check()
    check.write(f"Hand-off views in {args.views}, read back")
    describe_inputs(check, args.views, args)

    # Stop on any missing view or input
    missing = [str(view(args, name)) for name in expected_views(args.levels, args.modes, args.corners)
               if not view(args, name).is_file() or view(args, name).stat().st_size == 0]
    missing += [path for path in args.kit_lef + [str(args.def_file), args.signoff_sdc]
                if not Path(path).is_file()]
    missing += [path for corner in args.corners for path in args.liberty[corner] if not Path(path).is_file()]
    missing += [str(path) for level, list_path in args.spare_lists.items()
                for path in (list_path, signoff_folder(args, level) / "layout" / "final.def") if not path.is_file()]
    if not args.kit_lef or not all(args.liberty.values()):
        missing.append("the kit's LEF or Liberty list (VIEWS_KIT_LEF, VIEWS_LIBERTY_<corner>)")
    for name in missing:
        check.fail(f"missing {name}")
    if not missing:
        gds_figures = {}
        steps = [
            ("gds", "reading the GDS files", lambda: gds_figures.update(read_gds(check, args))),
            ("floorplan", "reading the abstract into the top's floorplan", lambda: read_floorplan(check, args.views, args, gds_figures)),
            ("netlists", "reading the netlists with supplies", lambda: read_supply_netlists(check, args)),
            ("spares", "reading the spare lists", lambda: read_spare_lists(check, args)),
            ("timing", f"timing {len(args.levels) * len(args.modes) * len(args.corners) * 2} sessions, {args.jobs} at a time",
             lambda: (args.out / "timing.json").write_text(json.dumps(read_timing(check, args.views, args), indent=1) + "\n")),
        ]
        for key, title, step in steps:
            if key not in args.steps:
                log(f"{title}: not run")
                continue
            log(title)
            try:
                step()
            except Exception as error:
                check.fail(f"{title}: {type(error).__name__}: {error}")
        left_out = [key for key in STEPS if key not in args.steps]
        if left_out:
            check.write()
            check.write(f"Not run, as --steps leaves them out: {', '.join(left_out)}")

    check.write()
    if check.failures:
        check.write(f"FAILED: {len(check.failures)} problems")
        for failure in check.failures:
            check.write(f"  {failure}")
    elif set(args.steps) != set(STEPS):
        check.write(f"PASSED the steps run ({' '.join(args.steps)}); not run: {' '.join(key for key in STEPS if key not in args.steps)}")
    else:
        check.write(f"PASSED: every view read, the stand-alone SDCs within {SLACK_LIMIT_PS:g} ps of the project's"
                    + (f", the spare lists of {' '.join(sorted(args.spare_lists))} as placed" if args.spare_lists else ""))
    report = args.out / "report.txt"
    report.write_text("\n".join(check.lines) + "\n")
    print("\n".join(check.lines))
    log(f"report {report}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
