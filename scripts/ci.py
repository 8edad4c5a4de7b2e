#!/usr/bin/env python3
"""Continuous integration steps"""

import concurrent.futures
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# Each group runs in order; the groups run side by side.
GROUPS = [
    ["ci-function-top"],
    ["ci-function-tile"],
    ["ci-function-eco1"],
    ["checks", "ci-layout"],
]


def run_step(target):
    log = LOGS / f"{target}.log"
    start = time.monotonic()
    with log.open("w") as handle:
        result = subprocess.run(["make", "--no-print-directory", target], cwd=ROOT,
                                stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    status = "pass" if result.returncode == 0 else "FAIL"
    print(f"ci: {target:18s} {status} in {seconds:6.0f} s, log {log.relative_to(ROOT)}", flush=True)
    if result.returncode != 0:
        lines = log.read_text(errors="replace").splitlines()
        for line in lines[-25:]:
            print(f"    {line}")
    return result.returncode == 0


def run_group(group):
    results = []
    for target in group:
        passed = run_step(target)
        results.append((target, passed))
        if not passed:
            break
    ran = {target for target, _ in results}
    results.extend((target, False) for target in group if target not in ran)
    return results


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    print(f"ci: {sum(len(group) for group in GROUPS)} steps in {len(GROUPS)} groups", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(GROUPS)) as pool:
        outcomes = [result for group in pool.map(run_group, GROUPS) for result in group]
    passed = sum(1 for _, ok in outcomes if ok)
    failed = len(outcomes) - passed
    for target, ok in outcomes:
        if not ok:
            print(f"ci: failed or not run: {target}")
    print(f"ci: {time.monotonic() - start:.0f} s in all")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
