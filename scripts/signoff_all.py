#!/usr/bin/env python3
"""Every level to GDS, then the sign-off command and the own checks"""

import argparse
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "signoff-logs"

# Build steps stop the run when they fail; later steps would judge stale files.
BUILD = [
    "layout-tile",
    "signoff-tile",
    "layout-top",
    "layout-top-eco1",
]

# Steps that run the sign-off command
SIGNOFF_STEPS = {"signoff-tile", "signoff-top", "signoff-top-eco1"}

# Judging steps all run, and each failure is counted.
# The ECO's top is judged as the frozen top is, and its views are built beside.
JUDGE = [
    "frozen-defs",
    "signoff-top",
    "signoff-top-eco1",
    "equivalence-top-eco1",
    "reset-check",
    "eco1-reset-check",
    "constants-check",
    "tile-check",
    "tile-check-routed",
    "input-arrivals",
    "eco1-input-arrivals",
    "tile-clock",
    "top-clock",
    "eco1-top-clock",
    "slvt-share",
    "eco1-slvt-share",
    "scan-sim-tile",
    "scan-sim-top",
    "eco1-scan-sim",
    "flat-timing",
    "eco1-flat-timing",
    "views",
    "views-check",
    "eco1-views",
    "eco1-views-check",
]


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
    print(f"signoff: {target:14s} {status} in {time.monotonic() - start:6.0f} s, "
          f"log {log.relative_to(ROOT)}", flush=True)
    for line in verdicts[-1:] or (lines[-12:] if not passed else []):
        print(f"    {line}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="start", help="skip the build steps before this one")
    args = parser.parse_args()
    LOGS.mkdir(parents=True, exist_ok=True)
    steps = BUILD + JUDGE
    if args.start:
        steps = steps[steps.index(args.start):]
    outcomes = []
    for target in steps:
        passed = run(target)
        outcomes.append((target, passed))
        if not passed and target in BUILD and target != "signoff-tile":
            print(f"signoff: stopping, {target} failed and later steps need it")
            break
    ran = {target for target, _ in outcomes}
    outcomes.extend((target, False) for target in steps if target not in ran)
    passed = sum(1 for _, ok in outcomes if ok)
    print(f"{passed} passed, {len(outcomes) - passed} failed")
    return 0 if passed == len(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
