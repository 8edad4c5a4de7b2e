#!/usr/bin/env python3
# Timing model comparison

import argparse
import bisect
import concurrent.futures
import math
import re
import sys
import time
from pathlib import Path

OPEN = re.compile(r"\s*(\w+)\s*\(([^()]*)\)\s*\{\s*$")
CLOSE = re.compile(r"\s*\}\s*;?\s*$")
SIMPLE = re.compile(r"\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
COMPLEX = re.compile(r"\s*(\w+)\s*\((.*)\)\s*;\s*$")
COMPLEX_START = re.compile(r"\s*(\w+)\s*\((.*)\\\s*$")
COMPLEX_MIDDLE = re.compile(r"\s*(.*)\\\s*$")
COMPLEX_END = re.compile(r"\s*(.*)\)\s*;\s*$")
COMMENT = re.compile(r"\s*/\*.*?\*/\s*$")
CONDITION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*(?:\[\d+\])?)|([!&|()]))")
TIME_UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
TIME_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition",
                  "input_transition_time", "related_out_pin_transition"}
CAPACITANCE_VARIABLES = {"total_output_net_capacitance", "related_out_total_output_net_capacitance"}
VARIABLE_NAMES = {"input_net_transition": "input slew", "related_pin_transition": "related slew",
                  "constrained_pin_transition": "constrained slew", "total_output_net_capacitance": "load"}
REPORTED_FAILURES = 20


class ModelError(Exception):
    """A model that cannot be read."""


class Group:
    def __init__(self, name, argument, line):
        self.name = name
        self.argument = argument.strip().strip('"')
        self.line = line
        self.simple = {}
        self.complex = []
        self.children = []


# Read a model into its groups, stopping at the first unread line
def read_model(path):
    root = Group("file", "", 0)
    stack = [root]
    pending = None
    in_comment = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if in_comment:
                if "*/" in line:
                    in_comment = False
                    if line.split("*/", 1)[1].strip():
                        raise ModelError(f"{path}:{number}: text after a comment: {line.strip()[:80]}")
                continue
            if pending is not None:
                middle = COMPLEX_MIDDLE.match(line)
                end = None if middle else COMPLEX_END.match(line)
                if middle:
                    pending[1].append(middle.group(1))
                elif end:
                    pending[1].append(end.group(1))
                    stack[-1].complex.append((pending[0], " ".join(pending[1]), pending[2]))
                    pending = None
                else:
                    raise ModelError(f"{path}:{number}: unread line inside {pending[0]}: {line.strip()[:80]}")
                continue
            if not line.strip() or COMMENT.match(line):
                continue
            if line.lstrip().startswith("/*") and "*/" not in line:
                in_comment = True
                continue
            match = OPEN.match(line)
            if match:
                group = Group(match.group(1), match.group(2), number)
                stack[-1].children.append(group)
                stack.append(group)
                continue
            if CLOSE.match(line):
                if len(stack) == 1:
                    raise ModelError(f"{path}:{number}: closing brace without a group")
                stack.pop()
                continue
            match = SIMPLE.match(line)
            if match:
                if match.group(1) in stack[-1].simple:
                    raise ModelError(f"{path}:{number}: second {match.group(1)} in one group")
                stack[-1].simple[match.group(1)] = match.group(2).strip('"')
                continue
            match = COMPLEX.match(line)
            if match:
                stack[-1].complex.append((match.group(1), match.group(2), number))
                continue
            match = COMPLEX_START.match(line)
            if match:
                pending = (match.group(1), [match.group(2)], number)
                continue
            raise ModelError(f"{path}:{number}: unread line: {line.strip()[:80]}")
    if pending is not None or in_comment or len(stack) != 1:
        raise ModelError(f"{path}: ends inside a group, an attribute or a comment")
    libraries = [group for group in root.children if group.name == "library"]
    if len(libraries) != 1 or len(root.children) != 1:
        raise ModelError(f"{path}: {len(libraries)} library groups beside {len(root.children) - len(libraries)} others")
    return libraries[0]


def numbers(text, where):
    values = []
    for item in re.findall(r'"([^"]*)"', text) or [text]:
        for field in item.split(","):
            try:
                values.append(float(field))
            except ValueError:
                raise ModelError(f"{where}: not a number: {field.strip()!r}") from None
    return values


def unit_scale(text, units, where):
    match = re.fullmatch(r'\s*"?\s*([\d.]+)\s*([A-Za-z]+)\s*"?\s*', text or "")
    if not match or match.group(2).lower() not in units:
        raise ModelError(f"{where}: unit {text!r} not known")
    return float(match.group(1)) * units[match.group(2).lower()]


def library_units(library, path):
    time_scale = unit_scale(library.simple.get("time_unit"), TIME_UNITS, f"{path}: time_unit")
    loads = [text for name, text, _ in library.complex if name == "capacitive_load_unit"]
    if len(loads) != 1:
        raise ModelError(f"{path}: {len(loads)} capacitive_load_unit attributes")
    value, unit = [field.strip() for field in loads[0].split(",")]
    load_scale = float(value) * CAPACITANCE_UNITS.get(unit.lower(), math.nan)
    if math.isnan(load_scale):
        raise ModelError(f"{path}: capacitive_load_unit {loads[0]} not known")
    return time_scale, load_scale


def templates(library, path):
    result = {}
    for group in library.children:
        if group.name != "lu_table_template":
            continue
        variables = [group.simple[key] for key in ("variable_1", "variable_2", "variable_3") if key in group.simple]
        indices = {name: numbers(text, f"{path}:{line}") for name, text, line in group.complex if name.startswith("index_")}
        result[group.argument] = (variables, indices)
    return result


def pins(cell):
    for group in cell.children:
        if group.name == "pin":
            yield group
        elif group.name in ("bus", "bundle"):
            yield from (child for child in group.children if child.name == "pin")


def arc_label(timing):
    parts = [f"{key}={value}" for key, value in sorted(timing.simple.items()) if key not in ("when", "sdf_cond")]
    return " ".join(parts) or "(no attributes)"


class Arc:
    """One timing group: its condition and its tables in ps, with index points in ps or fF."""

    def __init__(self, when, tables):
        self.when = when
        self.tables = tables
        values = [value for _, points in tables.values() for value in points]
        self.mean = sum(values) / len(values) if values else 0.0


def table_of(table, known, time_scale, load_scale, path):
    where = f"{path}:{table.line}"
    values = [text for name, text, _ in table.complex if name == "values"]
    if len(values) != 1:
        raise ModelError(f"{where}: {table.name} holds {len(values)} values attributes")
    if table.argument == "scalar":
        variables, indices = [], {}
    elif table.argument in known:
        variables, indices = known[table.argument]
        indices = dict(indices)
    else:
        raise ModelError(f"{where}: template {table.argument} not defined")
    for name, text, line in table.complex:
        if name.startswith("index_"):
            indices[name] = numbers(text, f"{path}:{line}")
    axes = []
    for position, variable in enumerate(variables, 1):
        if variable in TIME_VARIABLES:
            scale, unit = time_scale, "ps"
        elif variable in CAPACITANCE_VARIABLES:
            scale, unit = load_scale, "fF"
        else:
            raise ModelError(f"{where}: table variable {variable} not known")
        index = indices.get(f"index_{position}")
        if index is None:
            raise ModelError(f"{where}: no index_{position} for {variable}")
        if any(later <= earlier for earlier, later in zip(index, index[1:])):
            raise ModelError(f"{where}: index_{position} does not rise")
        axes.append((variable, unit, [point * scale for point in index]))
    points = numbers(values[0], where)
    expected = math.prod(len(axis[2]) for axis in axes)
    if len(points) != expected:
        raise ModelError(f"{where}: {len(points)} values for {expected} index points")
    return axes, [point * time_scale for point in points]


# Read a model's arcs by pin and arc, with every table in ps
def model_arcs(path):
    library = read_model(path)
    time_scale, load_scale = library_units(library, path)
    known = templates(library, path)
    cells = [group for group in library.children if group.name == "cell"]
    if not cells:
        raise ModelError(f"{path}: no cell")
    arcs = {}
    for cell in cells:
        for pin in pins(cell):
            pin_name = f"{cell.argument}/{pin.argument}"
            if pin_name in arcs:
                raise ModelError(f"{path}:{pin.line}: second pin {pin_name}")
            arcs[pin_name] = {}
            for timing in (child for child in pin.children if child.name == "timing"):
                tables = {}
                for table in timing.children:
                    if table.name in tables:
                        raise ModelError(f"{path}:{table.line}: second {table.name} in one timing group")
                    tables[table.name] = table_of(table, known, time_scale, load_scale, path)
                arc = Arc(timing.simple.get("when"), tables)
                arcs[pin_name].setdefault(arc_label(timing), []).append(arc)
    return {"arcs": arcs, "time_unit": library.simple.get("time_unit"), "cells": [cell.argument for cell in cells]}


class Conditions:
    """Every setting of the pins that the models' conditions name, and each condition's value there."""

    def __init__(self, texts):
        self.parsed = {text: self.parse(text) for text in texts}
        self.names = sorted({name for tokens in self.parsed.values() for kind, name in tokens if kind == "pin"})
        if len(self.names) > 10:
            raise ModelError(f"conditions name {len(self.names)} pins, too many to try every setting")
        self.settings = list(range(2 ** len(self.names)))
        self.values = {}

    @staticmethod
    def parse(text):
        tokens = []
        position = 0
        while position < len(text.rstrip()):
            match = CONDITION_TOKEN.match(text, position)
            if not match:
                raise ModelError(f"condition {text!r} not read at {text[position:position + 10]!r}")
            tokens.append(("pin", match.group(1)) if match.group(1) else ("operator", match.group(2)))
            position = match.end()
        return tokens

    def holds(self, text, setting):
        if text is None:
            return True
        key = (text, setting)
        if key not in self.values:
            words = {"!": " not ", "&": " and ", "|": " or ", "(": "(", ")": ")"}
            expression = "".join(str((setting >> self.names.index(name)) & 1) if kind == "pin" else words[name]
                                 for kind, name in self.parsed[text])
            try:
                self.values[key] = bool(eval(expression, {"__builtins__": {}}))
            except SyntaxError:
                raise ModelError(f"condition {text!r} not read") from None
        return self.values[key]

    def label(self, setting):
        buses = {}
        for bit, name in enumerate(self.names):
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            base, index = (match.group(1), int(match.group(2))) if match else (name, 0)
            buses[base] = buses.get(base, 0) | (((setting >> bit) & 1) << index)
        return " ".join(f"{base}={value}" for base, value in sorted(buses.items()))


def grid_points(axes):
    points = [()]
    for _, _, index in axes:
        points = [point + (value,) for point in points for value in index]
    return points


def value_at(axes, values, point):
    """Value of a table at any point, interpolated and extrapolated linearly along each index as a timer does."""
    terms = [(0, 1.0)]
    for (_, _, index), coordinate in zip(axes, point):
        stride = len(index)
        if len(index) == 1:
            steps = [(0, 1.0)]
        else:
            low = min(max(bisect.bisect_right(index, coordinate) - 1, 0), len(index) - 2)
            share = (coordinate - index[low]) / (index[low + 1] - index[low])
            steps = [(low, 1.0 - share), (low + 1, share)]
        terms = [(flat * stride + step, weight * part) for flat, weight in terms for step, part in steps]
    return sum(values[flat] * weight for flat, weight in terms)


def where(axes, point):
    if not axes:
        return " (scalar)"
    return " at " + ", ".join(f"{VARIABLE_NAMES.get(variable, variable)} {value:g} {unit}"
                              for (variable, unit, _), value in zip(axes, point))


# Compare two arcs table by table, on the reference's index points and, where they differ, on the candidate's too
def compare_arcs(label, first, second, tolerance_ps, tolerance_ff, counts):
    problems = []
    largest = (0.0, None)
    for name in sorted(set(first.tables) - set(second.tables)):
        problems.append(f"{label} | {name}: table only in the reference")
    for name in sorted(set(second.tables) - set(first.tables)):
        problems.append(f"{label} | {name}: table only in the candidate")
    for name in sorted(set(first.tables) & set(second.tables)):
        (first_axes, first_values), (second_axes, second_values) = first.tables[name], second.tables[name]
        variables = [variable for variable, _, _ in first_axes]
        if variables != [variable for variable, _, _ in second_axes]:
            problems.append(f"{label} | {name}: index variables {variables} against "
                            f"{[variable for variable, _, _ in second_axes]}")
            continue
        counts["tables"] += 1
        same_grid = all(len(one[2]) == len(two[2]) and all(
            abs(a - b) <= (tolerance_ps if one[1] == "ps" else tolerance_ff) for a, b in zip(one[2], two[2]))
            for one, two in zip(first_axes, second_axes))
        if same_grid:
            pairs = [(point, a, b) for point, a, b in zip(grid_points(first_axes), first_values, second_values)]
        else:
            counts["regridded"] += 1
            pairs = [(point, a, value_at(second_axes, second_values, point))
                     for point, a in zip(grid_points(first_axes), first_values)]
            pairs += [(point, value_at(first_axes, first_values, point), b)
                      for point, b in zip(grid_points(second_axes), second_values)]
        for point, a, b in pairs:
            counts["values"] += 1
            gap = abs(a - b)
            if gap > largest[0] or largest[1] is None:
                largest = (gap, f"{label} | {name}{where(first_axes, point)} ({a:.3f} against {b:.3f} ps)")
            if gap > tolerance_ps:
                problems.append(f"{label} | {name}: {a:.3f} ps against {b:.3f} ps{where(first_axes, point)}, "
                                f"{gap:.3f} ps apart{'' if same_grid else ' (index points differ)'}")
    return problems, largest


# Compare one pair of models at every setting of their conditions
def compare_pair(reference_path, candidate_path, tolerance_ps, tolerance_ff):
    started = time.time()
    counts = dict.fromkeys(["arcs", "groups", "tables", "regridded", "values"], 0)
    result = {"reference": str(reference_path), "candidate": str(candidate_path), "failures": [],
              "counts": counts, "largest": (0.0, None), "notes": []}
    try:
        reference = model_arcs(reference_path)
        candidate = model_arcs(candidate_path)
        texts = {arc.when for model in (reference, candidate) for groups in model["arcs"].values()
                 for arcs in groups.values() for arc in arcs if arc.when is not None}
        conditions = Conditions(texts)
    except (OSError, ModelError) as error:
        result["failures"].append(f"cannot read: {error}")
        result["seconds"] = time.time() - started
        return result
    failures = result["failures"]
    result["notes"].append(f"time unit {reference['time_unit']} against {candidate['time_unit']}, "
                           f"{len(conditions.settings)} settings of {' '.join(conditions.names) or 'no condition pin'}")
    if reference["cells"] != candidate["cells"]:
        failures.append(f"cells {reference['cells']} against {candidate['cells']}")

    # Hold pins and arcs to each other
    for pin in sorted(set(reference["arcs"]) - set(candidate["arcs"])):
        failures.append(f"pin only in the reference: {pin}")
    for pin in sorted(set(candidate["arcs"]) - set(reference["arcs"])):
        failures.append(f"pin only in the candidate: {pin}")

    # Pair the groups that hold at each setting, earlier tables with earlier
    problems = {}
    compared = {}
    largest = (0.0, None)
    for pin in sorted(set(reference["arcs"]) & set(candidate["arcs"])):
        first_pin, second_pin = reference["arcs"][pin], candidate["arcs"][pin]
        for label in sorted(set(first_pin) - set(second_pin)):
            failures.append(f"arc only in the reference: {pin} | {label}")
        for label in sorted(set(second_pin) - set(first_pin)):
            failures.append(f"arc only in the candidate: {pin} | {label}")
        for label in sorted(set(first_pin) & set(second_pin)):
            counts["arcs"] += 1
            name = f"{pin} | {label}"
            for setting in conditions.settings:
                first = sorted((arc for arc in first_pin[label] if conditions.holds(arc.when, setting)), key=lambda arc: arc.mean)
                second = sorted((arc for arc in second_pin[label] if conditions.holds(arc.when, setting)), key=lambda arc: arc.mean)
                if len(first) != len(second):
                    problems.setdefault(f"{name}: {len(first)} timing groups in the reference, {len(second)} in the candidate",
                                        []).append(setting)
                    continue
                for one, two in zip(first, second):
                    key = (id(one), id(two))
                    if key not in compared:
                        counts["groups"] += 1
                        compared[key] = compare_arcs(name, one, two, tolerance_ps, tolerance_ff, counts)
                        if compared[key][1][0] > largest[0] or largest[1] is None:
                            largest = (compared[key][1][0], compared[key][1][1], setting)
                    for problem in compared[key][0]:
                        settings = problems.setdefault(problem, [])
                        if not settings or settings[-1] != setting:
                            settings.append(setting)
    for problem, settings in problems.items():
        failures.append(problem + (f", at {len(settings)} of {len(conditions.settings)} settings, first "
                                   f"{conditions.label(settings[0])}" if conditions.names else ""))
    if largest[1] is not None:
        result["largest"] = (largest[0], largest[1] + (f", first at {conditions.label(largest[2])}" if conditions.names else ""))
    result["seconds"] = time.time() - started
    return result


def pairs_of(arguments, pattern):
    if len(arguments) % 2:
        raise ModelError("give the models as pairs: REFERENCE CANDIDATE [REFERENCE CANDIDATE ...]")
    pairs = []
    problems = []
    for reference, candidate in zip(arguments[::2], arguments[1::2]):
        reference, candidate = Path(reference), Path(candidate)
        if reference.is_dir() and candidate.is_dir():
            first = {path.name for path in reference.glob(pattern)}
            second = {path.name for path in candidate.glob(pattern)}
            problems += [f"{reference / name} has no counterpart in {candidate}" for name in sorted(first - second)]
            problems += [f"{candidate / name} has no counterpart in {reference}" for name in sorted(second - first)]
            if not first and not second:
                problems.append(f"no model {pattern} in {reference} or {candidate}")
            pairs += [(reference / name, candidate / name) for name in sorted(first & second)]
        elif reference.is_file() and candidate.is_file():
            pairs.append((reference, candidate))
        else:
            problems.append(f"{reference} and {candidate} are not two folders or two files")
    return pairs, problems


def main():
    parser = argparse.ArgumentParser(description="Compare the timing arcs of two sets of Liberty models")
    parser.add_argument("models", nargs="+", metavar="REFERENCE CANDIDATE",
                        help="pairs of folders (models paired by file name) or of files")
    parser.add_argument("--tolerance-ps", type=float, default=1.0, help="largest difference of a value (default 1 ps)")
    parser.add_argument("--tolerance-ff", type=float, default=0.01,
                        help="largest difference of a load index point (default 0.01 fF)")
    parser.add_argument("--pattern", default="*.lib", help="models taken from a folder (default *.lib)")
    parser.add_argument("--jobs", type=int, default=4, help="pairs read at a time (at most 4)")
    args = parser.parse_args()
    started = time.time()

    try:
        pairs, problems = pairs_of(args.models, args.pattern)
    except ModelError as error:
        parser.error(str(error))
    for problem in problems:
        print(f"compare-models: FAIL {problem}", flush=True)
    print(f"compare-models: {len(pairs)} pairs, tolerance {args.tolerance_ps:g} ps, {min(args.jobs, 4)} at a time", flush=True)

    failed = 0
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        jobs = [pool.submit(compare_pair, reference, candidate, args.tolerance_ps, args.tolerance_ff)
                for reference, candidate in pairs]
        for job in jobs:
            result = job.result()
            name = Path(result["reference"]).name
            print(f"{name}: {result['reference']} against {result['candidate']} ({result['seconds']:.1f} s)")
            for note in result["notes"]:
                print(f"  {note}")
            gap, where = result["largest"]
            counts = result["counts"]
            print(f"  {counts['arcs']} arcs, {counts['groups']} pairs of timing groups, {counts['tables']} tables, "
                  f"{counts['values']} values compared")
            if counts["regridded"]:
                print(f"  {counts['regridded']} tables on other index points, compared on both tables' points by interpolation")
            if where is not None and gap == 0:
                print("  largest difference 0 ps, every value equal")
            elif where is not None:
                print(f"  largest difference {gap:.3f} ps at {where}")
            for failure in result["failures"][:REPORTED_FAILURES]:
                print(f"  FAIL {failure}")
            if len(result["failures"]) > REPORTED_FAILURES:
                print(f"  ... and {len(result['failures']) - REPORTED_FAILURES} more")
            verdict = "FAIL" if result["failures"] or counts["values"] == 0 else "PASS"
            if counts["values"] == 0 and not result["failures"]:
                print("  FAIL no value compared")
            count = len(result["failures"])
            print(f"  {verdict} {count} problem{'' if count == 1 else 's'}", flush=True)
            failed += verdict == "FAIL"

    print(f"compare-models: {len(pairs) - failed} of {len(pairs)} pairs within {args.tolerance_ps:g} ps, "
          f"{len(problems)} models without a counterpart, {time.time() - started:.0f} s")
    print("compare-models: only the tables of timing groups are compared, not pin capacitances, limits or notes")
    passed = pairs and not failed and not problems
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
