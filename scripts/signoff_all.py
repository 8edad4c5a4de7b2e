#!/usr/bin/env python3
"""Every level to GDS, then the sign-off command and the own checks"""

import argparse
import os
import pathlib
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "signoff-logs"

TILE = ["layout-tile"]
TOP = ["layout-top"]
ECO1 = ["layout-top-eco1"]
SPARE_TILE = ["spares-tile"]
SPARE_TOP = ["spares-top"]

# Steps as (target, steps it needs, cores it takes)
# The layouts are built in order of need. A tile's sign-off waits for its
# layout. A top's sign-off waits for its layout and for its tile's sign-off to
# end, since the top's levels, power and IR checks read the tile's finished
# report. Other steps that are ready run side by side within the machine's
# cores and memory.
BUILD = [
    ("layout-tile", [], 8),
    ("layout-top", TILE, 8),
    ("layout-top-eco1", TOP, 8),
    ("spares-tile", TILE, 8),
    ("spares-tile-views", SPARE_TILE, 8),
    ("spares-top", ECO1 + ["spares-tile-views"], 8),
]
SIGNOFF = [
    ("signoff-top-spares", SPARE_TOP + ["signoff-tile-spares"], 4),
    ("signoff-top", TOP + ["signoff-tile"], 4),
    ("signoff-top-eco1", ECO1 + ["signoff-tile"], 4),
    ("signoff-tile", TILE, 4),
    ("signoff-tile-spares", SPARE_TILE, 4),
]
JUDGE = [
    ("frozen-defs", TILE + TOP + ECO1, 1),
    ("equivalence-top-eco1", ECO1, 4),
    ("reset-check", [], 1),
    ("eco1-reset-check", ECO1, 1),
    ("constants-check", [], 1),
    ("tile-check", TILE, 1),
    ("tile-check-routed", TILE, 1),
    ("top-check", TOP, 1),
    ("eco1-top-check", ECO1, 1),
    ("spares-top-check", SPARE_TOP, 1),
    ("top-check-fault", TOP, 1),
    ("spares-tile-check", SPARE_TILE, 1),
    ("input-arrivals", TOP, 2),
    ("eco1-input-arrivals", ECO1, 2),
    ("spares-input-arrivals", SPARE_TOP, 2),
    ("tile-clock", TILE, 2),
    ("top-clock", TOP, 2),
    ("eco1-top-clock", ECO1, 2),
    ("spares-tile-clock", SPARE_TILE, 2),
    ("spares-top-clock", SPARE_TOP, 2),
    ("slvt-share", TOP, 1),
    ("eco1-slvt-share", ECO1, 1),
    ("spares-slvt-share", SPARE_TOP, 1),
    ("spares-check", SPARE_TILE + SPARE_TOP, 1),
    ("spares-models", ["spares-tile-views"], 1),
    ("merged-tile-check", TOP + ECO1 + SPARE_TOP, 1),
    ("scan-sim-tile", TILE, 4),
    ("scan-sim-top", TOP, 4),
    ("eco1-scan-sim", ECO1, 4),
    ("spares-scan-sim-tile", SPARE_TILE, 4),
    ("spares-scan-sim-top", SPARE_TOP, 4),
    ("flat-timing", TOP, 4),
    ("eco1-flat-timing", ECO1, 4),
    ("spares-flat-timing", SPARE_TOP, 4),
    ("views", ["signoff-tile", "signoff-top"], 4),
    ("views-check", ["views"], 4),
    ("eco1-views", ["signoff-top-eco1", "views"], 4),
    ("eco1-views-check", ["eco1-views"], 4),
    ("spares-views", ["signoff-tile-spares", "signoff-top-spares"], 4),
    ("spares-views-check", ["spares-views"], 4),
]

# Memory that a step may take, in GB, where it is more than DEFAULT_MEMORY
# A top's mutant check prepares its proofs in two processes of about 14 GB
# each (run mutants-2), and ends about 2,100 s into the top's sign-off
# (release-8). Until its log reports the mutant check, or TOP_MUTANTS_S have
# passed, a top's sign-off counts TOP_SIGNOFF_MEMORY, and afterwards
# TOP_SIGNOFF_LATE_MEMORY, so that no two tops prepare proofs at once.
DEFAULT_MEMORY = 2
TOP_SIGNOFF_MEMORY = 30
TOP_SIGNOFF_LATE_MEMORY = 10
TOP_MUTANTS_S = 2700
TOP_SIGNOFFS = {"signoff-top", "signoff-top-eco1", "signoff-top-spares"}
MEMORY = {
    "layout-tile": 8, "layout-top": 8, "layout-top-eco1": 8, "spares-tile": 6,
    "spares-tile-views": 6, "spares-top": 8,
    "signoff-tile": 6, "signoff-tile-spares": 6,
    "flat-timing": 12, "eco1-flat-timing": 12, "spares-flat-timing": 12,
    "views": 6, "eco1-views": 6, "spares-views": 6,
    "views-check": 8, "eco1-views-check": 8, "spares-views-check": 8,
    "scan-sim-top": 4, "eco1-scan-sim": 4, "spares-scan-sim-top": 4,
    "equivalence-top-eco1": 4, "constants-check": 4,
}
SIGNOFF_STEPS = {target for target, _, _ in SIGNOFF}
BUILD_STEPS = {target for target, _, _ in BUILD}


def memory_total():
    """The machine's memory in GB, from /proc/meminfo"""
    for line in pathlib.Path("/proc/meminfo").read_text().splitlines():
        if line.startswith("MemTotal:"):
            return int(line.split()[1]) / 1048576
    raise SystemExit("signoff: no MemTotal in /proc/meminfo")


def memory_now(target, started):
    """Memory that a running step counts now"""
    if target not in TOP_SIGNOFFS:
        return MEMORY.get(target, DEFAULT_MEMORY)
    if time.monotonic() - started[target] >= TOP_MUTANTS_S:
        return TOP_SIGNOFF_LATE_MEMORY
    log = LOGS / f"{target}.log"
    if log.exists() and any(line.split()[1:2] == ["mutants"] for line in log.read_text(errors="replace").splitlines()):
        return TOP_SIGNOFF_LATE_MEMORY
    return TOP_SIGNOFF_MEMORY


def sample_memory(path, stop):
    """Write the machine's used memory every 30 s while the steps run"""
    with path.open("w") as handle:
        handle.write("seconds\tused_gb\n")
        start = time.monotonic()
        while not stop.wait(30 if handle.tell() > 20 else 0):
            fields = {}
            for line in pathlib.Path("/proc/meminfo").read_text().splitlines():
                name, value = line.split(":", 1)
                fields[name] = int(value.split()[0])
            used = (fields["MemTotal"] - fields["MemAvailable"]) / 1048576
            handle.write(f"{time.monotonic() - start:.0f}\t{used:.1f}\n")
            handle.flush()


def run(target):
    log = LOGS / f"{target}.log"
    start = time.monotonic()
    with log.open("w") as handle:
        result = subprocess.run(["make", "--no-print-directory", target], cwd=ROOT,
                                stdout=handle, stderr=subprocess.STDOUT)
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    passed = result.returncode == 0
    # A sign-off step passes only with SIGNOFF PASS; OPEN (failures under
    # pending rows) and PARTIAL leave the level not signed off.
    if target in SIGNOFF_STEPS:
        passed = passed and bool(verdicts) and verdicts[-1].startswith("SIGNOFF PASS")
    status = "pass" if passed else "FAIL"
    report = [f"signoff: {target:22s} {status} in {time.monotonic() - start:6.0f} s, log {log.relative_to(ROOT)}"]
    for line in verdicts[-1:] or (lines[-12:] if not passed else []):
        report.append(f"    {line}")
    return passed, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="+", help="run these steps alone, with what they need already built")
    parser.add_argument("--cores", type=int, default=int(os.environ.get("SIGNOFF_CORES", os.cpu_count() or 8)))
    parser.add_argument("--memory", type=float, default=None,
                        help="GB that the steps may take together (default 90 %% of the machine's)")
    args = parser.parse_args()
    LOGS.mkdir(parents=True, exist_ok=True)

    steps = BUILD + SIGNOFF + JUDGE
    if args.only:
        unknown = set(args.only) - {target for target, _, _ in steps}
        if unknown:
            sys.exit(f"signoff: no step {' '.join(sorted(unknown))}")
        steps = [(target, [], cores) for target, _, cores in steps if target in args.only]
    needs = {target: set(required) for target, required, _ in steps}
    cores = {target: min(count, args.cores) for target, _, count in steps}
    order = [target for target, _, _ in steps]
    memory = args.memory if args.memory else 0.9 * memory_total()
    print(f"signoff: {len(order)} steps on {args.cores} cores and {memory:.0f} GB", flush=True)

    start = time.monotonic()
    outcomes = {}
    running = {}
    started = {}
    lock = threading.Condition()
    stop = threading.Event()
    threading.Thread(target=sample_memory, args=(LOGS / "memory.tsv", stop), daemon=True).start()

    def worker(target):
        passed, report = run(target)
        with lock:
            print("\n".join(report), flush=True)
            outcomes[target] = passed
            del running[target]
            lock.notify_all()

    with lock:
        while len(outcomes) < len(order):
            # Skip a step whose build step failed; a failed check does not stop others
            for target in order:
                if target in outcomes or target in running:
                    continue
                failed = [step for step in needs[target] if outcomes.get(step) is False and step in BUILD_STEPS]
                if failed:
                    outcomes[target] = False
                    print(f"signoff: {target:22s} not run, {' '.join(failed)} failed", flush=True)
            free = args.cores - sum(cores[target] for target in running)
            room = memory - sum(memory_now(target, started) for target in running)
            for target in order:
                if target in outcomes or target in running:
                    continue
                wanted = TOP_SIGNOFF_MEMORY if target in TOP_SIGNOFFS else MEMORY.get(target, DEFAULT_MEMORY)
                if all(step in outcomes for step in needs[target]) and (
                        (cores[target] <= free and wanted <= room) or not running):
                    running[target] = True
                    started[target] = time.monotonic()
                    free -= cores[target]
                    room -= wanted
                    threading.Thread(target=worker, args=(target,), daemon=True).start()
            # Look again each minute, since a top's sign-off frees memory as it runs
            if len(outcomes) < len(order):
                lock.wait(60)
    stop.set()

    passed = sum(1 for target in order if outcomes[target])
    print(f"{passed} passed, {len(order) - passed} failed, in {time.monotonic() - start:.0f} s")
    return 0 if passed == len(order) else 1


if __name__ == "__main__":
    sys.exit(main())
