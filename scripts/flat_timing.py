#!/usr/bin/env python3
"""Tile model against flat timing"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIB_GROUPS = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}
FLAVOURS = ["LVT", "SLVT", "RVT"]
KIT_CORNERS = {"ss": "SS", "ff": "FF"}
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
TARGET_PS = 10.0
# A model may be the optimistic side by table interpolation alone, which moved
# paths that cross no tile logic (cfg_level) by up to 0.1 ps.
OPTIMISM_PS = 0.5
TIMEOUT_S = 3600


class Stop(Exception):
    """A step that cannot go on."""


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


def tcl_list(text):
    """Split one line of a Tcl list into its elements."""
    items = []
    position = 0
    while position < len(text):
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        if text[position] == "{":
            depth = 1
            end = position + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            items.append(text[position + 1:end - 1])
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[position:end])
        position = end
    return items


def kit_libraries(corner):
    files = []
    for flavour in FLAVOURS:
        for group, version in LIB_GROUPS.items():
            matches = sorted(PLATFORM.glob(f"lib/NLDM/asap7sc7p5t_{group}_{flavour}_{KIT_CORNERS[corner]}_nldm_{version}.lib*"))
            if not matches:
                raise Stop(f"no {group} {flavour} library at {corner}")
            files.append(str(matches[0]))
    return " ".join(files)


def largest_slew(library):
    """Largest transition index in the table templates of a Liberty file."""
    largest = 0.0
    text = pathlib.Path(library).read_text()
    for template in re.finditer(r"lu_table_template\s*\([^)]*\)\s*\{([^}]*)\}", text):
        body = template.group(1)
        for number in ("1", "2"):
            variable = re.search(rf"variable_{number}\s*:\s*(\w+)", body)
            values = re.search(rf'index_{number}\s*\(\s*"([^"]*)"', body)
            if variable and values and "transition" in variable.group(1):
                largest = max([largest] + [float(value) for value in values.group(1).split(",")])
    return largest


def latest(level):
    results = ROOT / "build" / level / "flow" / "results" / "asap7" / level / "base"
    for stage in STAGES:
        if (results / stage).is_file():
            return results / stage
    return None


def session(router, folder, name, environment, threads):
    """Run one step of the timing script; return its exit code and seconds."""
    log = folder / f"{name}.log"
    started = time.monotonic()
    env = dict(os.environ, **environment)
    try:
        with open(log, "w") as handle:
            code = subprocess.run([router, "-threads", str(threads), "-no_splash", "-exit",
                                   str(ROOT / "scripts" / "flat_timing.tcl")],
                                  stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    seconds = time.monotonic() - started
    print(f"  {name}: exit {code} in {seconds:.0f} s, log {log}", flush=True)
    return code, seconds


def compare(model_table, flat_table, pin_table):
    """Pair each tile pin's model path with its flat timing; return rows by delay, the pins without a model path
    and the pins that only one view times."""
    flat = {}
    with open(flat_table) as handle:
        for line in handle:
            delay, start, end, crossed, slack = tcl_list(line)
            flat[(delay, start, end, crossed)] = slack
    rows = {"max": [], "min": []}
    unconstrained = {"max": 0, "min": 0}
    model_pins = {}
    with open(model_table) as handle:
        for line in handle:
            items = tcl_list(line)
            pin, delay, slack = items[:3]
            model_pins[(pin, delay)] = items[2:5]
            if slack == "INF":
                unconstrained[delay] += 1
                continue
            start, end, crossed = items[3:]
            flat_slack = flat.get((delay, start, end, crossed), "MISSING")
            rows[delay].append((pin, float(slack), flat_slack, start, end))

    # Match each pin's timing in the two views
    one_view = {"max": [], "min": []}
    with open(pin_table) as handle:
        for line in handle:
            items = tcl_list(line)
            pin, delay, flat_slack = items[:3]
            model = model_pins.pop((pin, delay), None)
            if model is None:
                raise ValueError(f"{pin} {delay} is not in the model table")
            if model[0] == "INF" and flat_slack != "INF":
                one_view[delay].append((float(flat_slack), pin, "flat", *items[3:5]))
            elif model[0] != "INF" and flat_slack == "INF":
                one_view[delay].append((float(model[0]), pin, "model", *model[1:]))
    if model_pins:
        raise ValueError(f"{len(model_pins)} model pins have no flat line, first {next(iter(model_pins))}")
    for pins in one_view.values():
        pins.sort()
    return rows, unconstrained, one_view


def flat_checks(args, checks):
    folder = args.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    if not args.router:
        raise Stop("set PNR_EXE or --router")

    # Find the inputs
    top_db = (args.top_db or latest("mlse_top"))
    tile_db = (args.tile_db or latest("mlse_tile"))
    views = args.views
    if views is None:
        configuration = tomllib.loads(args.config.read_text())
        views = ROOT / configuration["vars"]["tile_views"]
    missing = [f"{label} database" for label, path in (("top", top_db), ("tile", tile_db)) if not path or not path.is_file()]
    missing += [str(views / f"mlse_tile_{corner}.lib") for corner in args.corners
                if not (views / f"mlse_tile_{corner}.lib").is_file()]
    if missing:
        raise Stop(f"missing {', '.join(missing)}")
    top_db = top_db.resolve()
    tile_db = tile_db.resolve()
    top_stage = int(re.match(r"(\d+)", top_db.name).group(1)) if re.match(r"\d+", top_db.name) else 0
    clock_tree = 1 if top_stage >= 4 else 0
    print(f"Top: {top_db}, {'with' if clock_tree else 'without'} a clock tree", flush=True)
    print(f"Tile: {tile_db}, models in {views}", flush=True)
    view_time = min((views / f"mlse_tile_{corner}.lib").stat().st_mtime for corner in args.corners)
    if view_time < tile_db.stat().st_mtime:
        print("Note: the tile database is newer than its models, which may describe another layout", flush=True)

    # Write the netlists and parasitics
    inputs = {}
    for level, database in (("tile", tile_db), ("top", top_db)):
        netlist = folder / f"mlse_{level}.v"
        spef = folder / f"mlse_{level}.spef"
        code, _ = session(args.router, folder, f"prepare_{level}", {
            "FLAT_STEP": "prepare", "FLAT_DB": str(database), "FLAT_NETLIST": str(netlist), "FLAT_SPEF": str(spef),
            "FLAT_RCX_RULES": str(PLATFORM / "rcx_patterns.rules"), "FLAT_RC_SCRIPT": str(PLATFORM / "setRC.tcl"),
            "FLAT_LIBS": kit_libraries("ss")}, args.threads)
        log = (folder / f"prepare_{level}.log").read_text()
        ok = code == 0 and netlist.is_file() and spef.is_file()
        kind = re.search(r"^Parasitics: (.*) into", log, re.MULTILINE)
        checks.check(f"{level} netlist", ok, f"netlist and {kind.group(1) if kind else 'no'} parasitics from {database.name}")
        inputs[level] = (netlist, spef)
    if checks.failed:
        return

    # Time every mode at every corner in both views
    for mode in args.modes:
        for corner in args.corners:
            print(f"Mode {mode}, corner {corner}", flush=True)
            common = {"FLAT_LIBS": kit_libraries(corner), "FLAT_MODE": mode, "FLAT_CLOCK_TREE": str(clock_tree),
                      "FLAT_SDC": str(args.sdc.resolve()), "FLAT_TOP_SPEF": str(inputs["top"][1]),
                      "FLAT_REFERENCE": str(folder / f"reference_{mode}_{corner}.txt")}
            model_table = folder / f"model_{mode}_{corner}.txt"
            flat_table = folder / f"flat_{mode}_{corner}.txt"
            pin_table = folder / f"flat_pins_{mode}_{corner}.txt"
            model_code, _ = session(args.router, folder, f"model_{mode}_{corner}", dict(common, **{
                "FLAT_STEP": "model", "FLAT_TOP_DB": str(top_db),
                "FLAT_TILE_LIB": str((views / f"mlse_tile_{corner}.lib").resolve()), "FLAT_TABLE": str(model_table)}),
                args.threads)
            flat_code, _ = session(args.router, folder, f"flat_{mode}_{corner}", dict(common, **{
                "FLAT_STEP": "flat", "FLAT_TILE_NETLIST": str(inputs["tile"][0]), "FLAT_TOP_NETLIST": str(inputs["top"][0]),
                "FLAT_TILE_SPEF": str(inputs["tile"][1]), "FLAT_MODEL_TABLE": str(model_table), "FLAT_TABLE": str(flat_table),
                "FLAT_PIN_TABLE": str(pin_table)}), args.threads)

            # Note a clock that reaches the tiles slower than the models were characterized for
            slew = re.search(r"^Tile clock pins: slew up to ([\d.]+) ps", (folder / f"model_{mode}_{corner}.log").read_text(),
                             re.MULTILINE)
            table_end = largest_slew(views / f"mlse_tile_{corner}.lib")
            if slew and float(slew.group(1)) > table_end:
                print(f"  Note: the clock reaches the tile pins with a slew up to {float(slew.group(1)):.0f} ps, past the "
                      f"models' tables ({table_end:.0f} ps), so their clock arcs extrapolate", flush=True)
            tables = (model_table, flat_table, pin_table)
            if model_code != 0 or flat_code != 0 or not all(table.is_file() for table in tables):
                for delay in ("setup", "hold"):
                    checks.check(f"{mode} {corner} {delay}", False, "a timing session failed, see its log")
                    checks.check(f"{mode} {corner} {delay} pins", False, "a timing session failed, see its log")
                continue
            try:
                rows, unconstrained, one_view = compare(*tables)
            except (ValueError, IndexError) as error:
                for delay in ("setup", "hold"):
                    checks.check(f"{mode} {corner} {delay}", False, f"unread table line: {error}")
                    checks.check(f"{mode} {corner} {delay} pins", False, f"unread table line: {error}")
                continue

            # Judge each kind of check
            for delay, label in (("max", "setup"), ("min", "hold")):

                # Fail the tile pins that only one view times
                only = one_view[delay]
                detail = f"{len(only)} tile pins timed in one view only"
                if only:
                    detail += f", {sum(1 for row in only if row[2] == 'flat')} of them only flat"
                checks.check(f"{mode} {corner} {label} pins", not only, detail)
                for slack, pin, view, *points in only[:5]:
                    route = f", {points[0]} to {points[1]}" if len(points) == 2 else ""
                    print(f"        {pin} only {view}, slack {slack:.1f} ps{route}")

                # Judge the largest difference on the paths that both views time
                paired = [row for row in rows[delay] if row[2] not in ("MISSING", "INF")]
                lost = [row for row in rows[delay] if row[2] in ("MISSING", "INF")]
                if not paired:
                    checks.check(f"{mode} {corner} {label}", False, "no tile pin has a timed path in both views")
                    continue
                ranked = sorted(paired, key=lambda row: -abs(float(row[2]) - row[1]))
                pin, model_slack, flat_slack, start, end = ranked[0]
                largest = float(flat_slack) - model_slack
                ok = abs(largest) <= TARGET_PS and not lost
                detail = (f"{len(paired)} tile pins, largest difference {largest:+.1f} ps at {pin} "
                          f"(model {model_slack:.1f}, flat {float(flat_slack):.1f}) against {TARGET_PS:.0f} ps")
                if lost:
                    detail += f"; {len(lost)} model paths not found flat, first through {lost[0][0]}"
                detail += f"; {unconstrained[delay]} pins without a path in the model"
                checks.check(f"{mode} {corner} {label}", ok, detail)
                for pin, model_slack, flat_slack, start, end in ranked[1:6]:
                    print(f"        {float(flat_slack) - model_slack:+8.1f} ps at {pin} (model {model_slack:.1f}, "
                          f"flat {float(flat_slack):.1f}), {start} to {end}")

                # Fail a model that is the optimistic side
                optimistic = sorted((row for row in paired if float(row[2]) - row[1] < -OPTIMISM_PS),
                                    key=lambda row: float(row[2]) - row[1])
                detail = f"{len(optimistic)} tile pins where the model's slack exceeds flat by more than {OPTIMISM_PS:g} ps"
                if optimistic:
                    pin, model_slack, flat_slack, start, end = optimistic[0]
                    detail += (f", most {float(flat_slack) - model_slack:+.1f} ps at {pin} (model {model_slack:.1f}, "
                               f"flat {float(flat_slack):.1f}), {start} to {end}")
                checks.check(f"{mode} {corner} {label} optimism", not optimistic, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-db", type=pathlib.Path, help="top database (default: its latest stage)")
    parser.add_argument("--tile-db", type=pathlib.Path, help="tile database that the views were written from "
                        "(default: its latest stage)")
    parser.add_argument("--views", type=pathlib.Path,
                        help="folder of the tile's Liberty models (default: the sign-off configuration's)")
    parser.add_argument("--config", type=pathlib.Path, default=ROOT / "signoff" / "mlse_top.toml",
                        help="sign-off configuration of the top, which names the tile's models")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], choices=sorted(KIT_CORNERS))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "constraints" / "mlse_top.sdc")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "checks" / "flat_timing")
    parser.add_argument("--router", default=os.environ.get("PNR_EXE"), help="place-and-route executable (default: $PNR_EXE)")
    parser.add_argument("--threads", type=int, default=8, help="threads of each timing session")
    args = parser.parse_args()

    checks = Checks()
    try:
        flat_checks(args, checks)
    except Stop as error:
        checks.check("run", False, str(error))
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
