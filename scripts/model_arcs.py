#!/usr/bin/env python3
"""Raise the tile model's check arcs to the direct timing of the same session.

The model writer does not take every arc of the kit's full adder from one
output pin to another (FAx1 CON to SN), which flat timing takes, so some of
the model's setup and hold arcs lie below the same checks timed directly.
flow/mlse_tile/model_arcs.tcl times every data input's setup and hold check at
each point of the model's slew grid, as the design is ("with") and with those
arcs disabled ("without"). This script, for each setup and hold table of the
model and each point of it:

- keeps the model's value where it is not below the direct timing by more than
  RAISE (the model's values are rounded to 0.01 ps);
- otherwise raises it to the direct timing, once the gap is seen to have the
  two causes found in the model writer: the adders' arcs (the model lies
  between the timings without and with them), and its data-slew term, which
  comes out low at every data slew above zero (by up to 4 ps on scan_en, whose
  net reaches every scan flop) while it agrees at zero slew. So at zero data
  slew, at the same clock slew, the model must hold the value timed without
  the adders' arcs to TOLERANCE; any other gap stops the script.

It also stops where a check is timed and the model has no table for it, where
a table's slews are not the timed ones, or where a row of the timing table is
missing or unreadable. The model is rewritten in place; the summary goes to
standard output.
"""

import argparse
import math
import os
import re
import sys

POINTS = 8
RAISE = 0.05
TOLERANCE = 0.5
SLEW_SPREAD = 0.002
CHECKS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")
KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
CONSTRAINTS = {"rise_constraint": "rise", "fall_constraint": "fall"}
HEADER = ["arcs", "clock_point", "data_point", "pin", "clock_slew", "data_slew", *CHECKS]


class ArcError(Exception):
    """Input that this script cannot take."""


def read_table(path):
    """{(arcs, clock point, data point, pin): (clock slew, data slew, {check: value or None})}"""
    values = {}
    header = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if header != HEADER:
                    raise ArcError(f"{path}:{number}: unexpected header {header}")
                continue
            if len(fields) != len(HEADER) or fields[0] not in ("with", "without"):
                raise ArcError(f"{path}:{number}: cannot read {line!r}")
            try:
                clock, data = int(fields[1]), int(fields[2])
                slews = (float(fields[4]), float(fields[5]))
            except ValueError:
                raise ArcError(f"{path}:{number}: cannot read {line!r}") from None
            if not (0 <= clock < POINTS and 0 <= data < POINTS):
                raise ArcError(f"{path}:{number}: point off the grid in {line!r}")
            row = {}
            for check, text in zip(CHECKS, fields[6:]):
                if text == "NA":
                    row[check] = None
                    continue
                try:
                    row[check] = float(text)
                except ValueError:
                    raise ArcError(f"{path}:{number}: cannot read {text!r}") from None
                if not math.isfinite(row[check]):
                    raise ArcError(f"{path}:{number}: {text!r} is not a number")
            key = (fields[0], clock, data, fields[3])
            if key in values:
                raise ArcError(f"{path}:{number}: {fields[3]} timed twice at one point")
            values[key] = (slews, row)
    if header is None:
        raise ArcError(f"{path}: empty")
    pins = {key[3] for key in values}
    if not pins:
        raise ArcError(f"{path}: no pins timed")
    for arcs in ("with", "without"):
        for clock in range(POINTS):
            for data in range(POINTS):
                for pin in pins:
                    if (arcs, clock, data, pin) not in values:
                        raise ArcError(f"{path}: {pin} not timed {arcs} the arcs at point "
                                       f"({clock}, {data})")
    return values, pins


def numbers(text):
    return [float(x) for x in text.split(",")]


def read_templates(text, path):
    templates = {}
    for match in re.finditer(r"lu_table_template\(([^)]*)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indices = {k: numbers(v) for k, v in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', body)}
        templates[match.group(1).strip()] = (variables, indices)
    if not templates:
        raise ArcError(f"{path}: no table templates")
    return templates


def format_value(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def check_slews(values, pin, clock_index, data_index, where):
    if len(clock_index) != POINTS or len(data_index) != POINTS:
        raise ArcError(f"{where}: table is not {POINTS} by {POINTS}")
    for clock in range(POINTS):
        for data in range(POINTS):
            slews, _ = values[("with", clock, data, pin)]
            if (abs(slews[0] - clock_index[clock]) > SLEW_SPREAD
                    or abs(slews[1] - data_index[data]) > SLEW_SPREAD):
                raise ArcError(f"{where}: index ({clock_index[clock]}, {data_index[data]}) "
                               f"was timed at {slews}")


def mend(model, values, pins, clock_pin):
    text = open(model).read()
    templates = read_templates(text, model)
    lines = text.split("\n")
    output = []
    pin = related = kind = None
    seen = set()
    summary = {"tables": 0, "mended": 0, "points": 0, "largest": 0.0, "largest_at": "",
               "adders": 0.0, "slew": 0.0, "pins": set()}
    number = 0
    while number < len(lines):
        line = lines[number]
        match = re.match(r'\s*pin\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if match:
            pin = match.group(1)
            related = kind = None
        if re.match(r"\s*timing\(\s*\)\s*\{", line):
            related = kind = None
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]*)"?\s*;', line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kind = KINDS.get(match.group(1))
        match = re.match(r"(\s*)(rise_constraint|fall_constraint)\(\s*([^)]*)\)\s*\{", line)
        if not (match and kind and related == clock_pin):
            output.append(line)
            number += 1
            continue
        if pin not in pins:
            raise ArcError(f"{model}: {pin} has a {kind} arc but was not timed")
        check = f"{kind}_{CONSTRAINTS[match.group(2)]}"
        where = f"{model}: {pin} {check}"
        template = match.group(3).strip()
        if template not in templates:
            raise ArcError(f"{where} names no template ({template})")
        variables, indices = templates[template]
        order = (variables.get("variable_1"), variables.get("variable_2"))
        if order == ("related_pin_transition", "constrained_pin_transition"):
            transpose = False
        elif order == ("constrained_pin_transition", "related_pin_transition"):
            transpose = True
        else:
            raise ArcError(f"{where}: template {template} has variables {order}")
        first, second = indices.get("index_1", []), indices.get("index_2", [])
        clock_index, data_index = (second, first) if transpose else (first, second)
        check_slews(values, pin, clock_index, data_index, where)
        # Gather the values group
        block = [line]
        number += 1
        while "values" not in lines[number]:
            if "index_" in lines[number]:
                raise ArcError(f"{where} has its own index, which this script does not read")
            block.append(lines[number])
            number += 1
        start = number
        while not lines[number].rstrip().endswith(");"):
            number += 1
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', " ".join(lines[start:number + 1]))]
        if len(rows) != POINTS or any(len(row) != POINTS for row in rows):
            raise ArcError(f"{where}: table is not {POINTS} by {POINTS}")
        table = [[rows[j][i] for j in range(POINTS)] for i in range(POINTS)] if transpose else rows
        timed = {arcs: [[values[(arcs, c, d, pin)][1][check] for d in range(POINTS)] for c in range(POINTS)]
                 for arcs in ("with", "without")}
        new_model = [row[:] for row in table]
        changed = False
        for clock in range(POINTS):
            for data in range(POINTS):
                have = table[clock][data]
                with_arcs = timed["with"][clock][data]
                without = timed["without"][clock][data]
                if with_arcs is None or without is None:
                    raise ArcError(f"{where} has a table but no check was timed at point ({clock}, {data})")
                if with_arcs < without - 0.001:
                    raise ArcError(f"{where}: the adders' arcs make the check {without - with_arcs:.3f} ps "
                                   f"smaller at point ({clock}, {data}), which more arcs cannot do")
                raised = with_arcs - have
                if raised <= RAISE:
                    continue
                at_zero = timed["without"][clock][0] - table[clock][0]
                if at_zero > TOLERANCE:
                    raise ArcError(f"{where}: the model lies {raised:.3f} ps below the direct timing at "
                                   f"point ({clock}, {data}), and {at_zero:.3f} ps below the timing "
                                   f"without the adders' arcs at zero data slew, which neither cause explains")
                summary["points"] += 1
                summary["adders"] = max(summary["adders"], with_arcs - without)
                summary["slew"] = max(summary["slew"], without - have - at_zero)
                changed = True
                if raised > summary["largest"]:
                    summary["largest"] = raised
                    summary["largest_at"] = f"{pin} {check} at point ({clock}, {data})"
                new_model[clock][data] = with_arcs
        if transpose:
            new_model = [[new_model[j][i] for j in range(POINTS)] for i in range(POINTS)]
        mended = [[format_value(value) for value in row] for row in new_model]
        seen.add((pin, check))
        summary["tables"] += 1
        if changed:
            summary["mended"] += 1
            summary["pins"].add(pin)
            indent = re.match(r"\s*", lines[start]).group(0)
            output.extend(block)
            output.append(f'{indent}values("{",".join(mended[0])}",\\')
            for row in mended[1:-1]:
                output.append(f'{indent}"{",".join(row)}",\\')
            output.append(f'{indent}"{",".join(mended[-1])}");')
        else:
            output.extend(block)
            output.extend(lines[start:number + 1])
        number += 1
    # Checks that the model lacks
    for pin in sorted(pins):
        for check in CHECKS:
            if (pin, check) in seen:
                continue
            checked = [values[("with", c, d, pin)][1][check] for c in range(POINTS) for d in range(POINTS)]
            if any(value is not None for value in checked):
                raise ArcError(f"{model}: {pin} {check} is timed but the model has no table for it")
    if summary["tables"] == 0:
        raise ArcError(f"{model}: no setup or hold tables")
    temporary = f"{model}.mending"
    with open(temporary, "w") as target:
        target.write("\n".join(output))
    os.replace(temporary, model)
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True, help="Liberty model to mend in place")
    parser.add_argument("--table", required=True, help="table of flow/mlse_tile/model_arcs.tcl")
    parser.add_argument("--clock", default="clk", help="clock pin of the model")
    arguments = parser.parse_args()
    try:
        values, pins = read_table(arguments.table)
        summary = mend(arguments.model, values, pins, arguments.clock)
    except (ArcError, OSError, IndexError, KeyError) as error:
        print(f"model_arcs: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"model_arcs: {arguments.model}: {summary['tables']} check tables, "
          f"{summary['mended']} raised on {len(summary['pins'])} pins at {summary['points']} points, "
          f"by up to {summary['largest']:.2f} ps ({summary['largest_at'] or 'none'}); "
          f"the adders' arcs gave up to {summary['adders']:.2f} ps and the data-slew term up to "
          f"{summary['slew']:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
