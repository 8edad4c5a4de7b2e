#!/usr/bin/env python3
"""Build and run the top testbench"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ["workload", "reset", "packets", "idle", "extremes", "ties", "boundary", "random1", "random2"]
PERIOD_NS = 0.889
BUDGET_SECONDS = 40.0
THREADS = 8


def design_sources(path):
    if not path.is_file():
        sys.exit(f"{path} not found")
    design = json.loads(path.read_text())
    files = design.get("files") or []
    if not files:
        sys.exit("design.json lists no RTL files")
    includes = design.get("inc") or []
    defines = design.get("defines") or []
    return files, includes, defines


CLOCK_GATE_MODEL = """// Clock gate cell model for simulation

module {name} (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
"""


def cell_models(files, folder):
    """Models of the kit cells that the RTL instantiates, written into the build folder."""
    text = "\n".join((ROOT / path).read_text() for path in files)
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    models = []
    for name in sorted(set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\b", text)) - defined):
        if not re.fullmatch(r"ICGx\w+", name):
            sys.exit(f"no simulation model for the kit cell {name}")
        path = folder / "cells" / f"{name}.sv"
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(CLOCK_GATE_MODEL.format(name=name))
        models.append(str(path))
    return models


def build(segment_length, folder, design):
    files, includes, defines = design_sources(design)
    folder.mkdir(parents=True, exist_ok=True)
    models = cell_models(files, folder)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
               "--x-assign", "unique", "--x-initial", "unique",
               "-j", str(THREADS), "--top-module", "mlse_tb",
               "--Mdir", str(folder / "obj"), "-o", "mlse_tb"]
    command += [f"-I{path}" for path in includes]
    command += [f"-D{define}" for define in defines]
    if segment_length != 6:
        command.append(f"-DMLSE_SEGMENT_LENGTH={segment_length}")
    command += files + models + ["tb/mlse_tb.sv"]
    log = folder / "build.log"
    print(f"building segment length {segment_length} into {folder}", flush=True)
    started = time.monotonic()
    with log.open("w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    print(f"  build {'done' if result.returncode == 0 else 'FAILED'} in {time.monotonic() - started:.0f} s, "
          f"log {log}", flush=True)
    return result.returncode == 0


def last_bench_line(lines):
    # Skip the simulator's own report after $finish
    for line in reversed(lines):
        if line.startswith("- ") or not line.strip():
            continue
        return line.strip()
    return ""


def run_case(segment_length, folder, name, seed, cases):
    binary = folder / "obj" / "mlse_tb"
    # Let the bench's own error limit stop the run, and start every register from random bits
    command = [str(binary), f"+test={name}", f"+cases={cases}", "+verilator+error+limit+100",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+period_ns={PERIOD_NS}"]
    log = folder / f"{name}.log"
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = "time-out after 300 s\n"
        code = -1
    seconds = time.monotonic() - started
    log.write_text(output)
    lines = output.splitlines()
    passed = (code == 0 and last_bench_line(lines) == "BENCH PASS"
              and not any("%Error" in line or "BENCH FAIL" in line for line in lines))
    figures = [line.split(None, 1)[1] for line in lines if line.startswith("FIGURE ")]
    print(f"  segment {segment_length} {name:<9} {'pass' if passed else 'FAIL'} in {seconds:5.1f} s  "
          + ", ".join(figures), flush=True)
    if not passed:
        for line in [line for line in lines if "%Error" in line][:3]:
            print(f"    {line}", flush=True)
        print(f"    log {log}", flush=True)
    return passed, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--segment-length", type=int, choices=(6, 8), action="append")
    parser.add_argument("--test", choices=CASES, action="append")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "design.json")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "bench")
    parser.add_argument("--cases", default="tests/cases", help="folder of the vector files")
    parser.add_argument("--no-build", action="store_true", help="run the binaries already built")
    args = parser.parse_args()

    passed = 0
    failed = 0
    for segment_length in args.segment_length or [6, 8]:
        folder = args.build / f"sl{segment_length}"
        if not args.no_build and not build(segment_length, folder, args.design):
            failed += 1
            continue
        total = 0.0
        for name in args.test or CASES:
            ok, seconds = run_case(segment_length, folder, name, args.seed, args.cases)
            total += seconds
            passed += ok
            failed += not ok

        # Hold the whole set of runs to its time budget
        if not args.test:
            within = total < BUDGET_SECONDS
            print(f"  segment {segment_length} runs took {total:.1f} s together, budget {BUDGET_SECONDS:.0f} s: "
                  f"{'pass' if within else 'FAIL'}", flush=True)
            passed += within
            failed += not within

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
