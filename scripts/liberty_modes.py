#!/usr/bin/env python3
"""Tile model for both modes"""

import argparse
import pathlib
import re
import sys
import time

from liberty_merge import CLOCK_BOUNDS, Group, MergeError, Model, attribute, bound, signature, write


def pins_of(cell):
    found = {}
    for item in cell.groups():
        for pin in [item] + item.groups("pin"):
            if pin.name == "pin":
                found[pin.args] = pin
    return found


def key(group, templates):
    """What tells two timing groups apart, their condition included."""
    return attribute(group, "when"), signature(group, templates)


def timing_type(group):
    return attribute(group, "timing_type") or "combinational"


def conditioned(group, pin, templates=None, names=None):
    """A copy of a timing group that holds only while the given pin term is true."""
    if templates is not None:
        group = renamed(group, templates, names)
    when = attribute(group, "when")
    condition = pin if when is None else f"({when.strip(chr(34))}) & {pin}"
    items = [item for item in group.items if isinstance(item, Group) or item[1] not in ("when", "sdf_cond")]
    position = next((index for index, item in enumerate(items)
                     if not isinstance(item, Group) and item[1] == "timing_type"), 0)
    items.insert(position + 1, ("simple", "when", f'"{condition}"'))
    copy = Group(group.name, group.args, group.line)
    copy.items = items
    return copy


def renamed(group, templates, names):
    """A copy of a group whose tables name the other library's templates of the same content."""
    copy = Group(group.name, group.args, group.line)
    if len(group.args) == 1 and group.args[0] in templates:
        if templates[group.args[0]] not in names:
            raise MergeError(f"{group.label()}: no template of the same content in the shift model")
        copy.args = (names[templates[group.args[0]]],)
    copy.items = [renamed(item, templates, names) if isinstance(item, Group) else item for item in group.items]
    return copy


def combine(func, shift, enable):
    """Put the arcs that differ between the modes under a condition on the scan enable.

    Arcs alike in both modes stay plain. A shift arc that func lacks holds while
    the enable is high, and a func arc that shift lacks while it is low. Held low,
    as in func, the enable selects exactly the func model; timed, as in shift, it
    leaves both sets, whose bound is the shift model, because scan_en held low
    only removes states of the gates it reaches.
    """
    func_pins = pins_of(func.cell)
    shift_pins = pins_of(shift.cell)
    if set(func_pins) != set(shift_pins):
        raise MergeError(f"the modes' models have other pins: {sorted(set(func_pins) ^ set(shift_pins))[:5]}")
    if not any(name[0].strip('"') == enable for name in shift_pins):
        raise MergeError(f"no pin {enable} in the shift model")
    counts = {"alike": 0, "shift only": 0, "func only": 0, "enable": 0, "bounded": 0}
    names = {template: name for name, template in shift.templates.items()}
    for name, pin in shift_pins.items():
        func_groups = {}
        for group in func_pins[name].groups("timing"):
            func_groups.setdefault(key(group, func.templates), []).append(group)
        items = []
        for item in pin.items:
            if not (isinstance(item, Group) and item.name == "timing"):
                items.append(item)
                continue
            found = key(item, shift.templates)
            if func_groups.get(found):
                func_groups[found].pop()
                items.append(item)
                counts["alike"] += 1
            elif timing_type(item) in CLOCK_BOUNDS:
                kind = timing_type(item)
                partner = [group for groups in func_groups.values() for group in groups
                           if timing_type(group) == kind and attribute(group, "related_pin") == attribute(item, "related_pin")]
                if len(partner) != 1:
                    raise MergeError(f"pin {name[0]}: {kind} is not once in the func model")
                for groups in func_groups.values():
                    if partner[0] in groups:
                        groups.remove(partner[0])
                items.append(bound([item, renamed(partner[0], func.templates, names)], CLOCK_BOUNDS[kind],
                                   f"pin {name[0]} {kind}"))
                counts["bounded"] += 1
            elif name[0].strip('"') == enable:
                # Keep the enable's own checks plain; held low, it times nothing.
                items.append(item)
                counts["enable"] += 1
            else:
                items.append(conditioned(item, enable))
                counts["shift only"] += 1
        for group in [group for groups in func_groups.values() for group in groups]:
            if timing_type(group) in CLOCK_BOUNDS or name[0].strip('"') == enable:
                raise MergeError(f"pin {name[0]}: func {timing_type(group)} from {attribute(group, 'related_pin')} "
                                 f"differs from every shift arc")
            items.append(conditioned(group, f"!{enable}", func.templates, names))
            counts["func only"] += 1
        pin.items = items
    return counts


def holds(when, values):
    """Evaluate a condition of position and enable pins at given pin values."""
    if when is None:
        return True
    text = when.strip('"')
    for name, value in sorted(values.items(), key=lambda item: -len(item[0])):
        text = text.replace(name, str(value))
    if not re.fullmatch(r"[01!&|() ]*", text):
        raise MergeError(f"condition {when} names other pins than {', '.join(values)}")
    return bool(eval(text.replace("!", " not ").replace("&", " and ").replace("|", " or ")))


def verify(combined, func, shift, enable, bits, position_pin):
    """Check that each position in each mode selects exactly its own model's arcs."""
    models = {0: func, 1: shift}
    for position in range(1 << bits):
        values = {f"{position_pin}[{bit}]": (position >> bit) & 1 for bit in range(bits)}
        for level, model in models.items():
            chosen = dict(values, **{enable: level})
            for name, pin in pins_of(combined.cell).items():
                if name[0].strip('"') == enable:
                    continue
                found = sorted(signature(group, combined.templates) for group in pin.groups("timing")
                               if holds(attribute(group, "when"), chosen) and timing_type(group) not in CLOCK_BOUNDS)
                expected = sorted(signature(group, model.templates) for group in pins_of(model.cell)[name].groups("timing")
                                  if holds(attribute(group, "when"), values) and timing_type(group) not in CLOCK_BOUNDS)
                if found != expected:
                    raise MergeError(f"check: pin {name[0]} at position {position} with {enable} {level} selects "
                                     f"other arcs than the {'shift' if level else 'func'} model")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", type=pathlib.Path, required=True, help="the func model, merged over the positions")
    parser.add_argument("--shift", type=pathlib.Path, required=True, help="the shift model, merged over the positions")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--enable", default="scan_en", help="the scan enable pin")
    parser.add_argument("--position-pin", default="tile_pos")
    parser.add_argument("--bits", type=int, default=4)
    args = parser.parse_args()

    started = time.monotonic()
    try:
        for path in (args.func, args.shift):
            if not path.is_file():
                raise MergeError(f"missing {path}")

        # Read both modes
        func = Model(args.func)
        shift = Model(args.shift)
        print(f"liberty modes: func {func.arcs} timing groups, shift {shift.arcs} timing groups "
              f"({time.monotonic() - started:.0f} s)", flush=True)

        # Combine and write
        counts = combine(func, shift, args.enable)
        print(f"liberty modes: {counts['alike']} arcs alike in both modes, {counts['shift only']} shift arcs "
              f"conditioned on {args.enable}, {counts['func only']} func arcs conditioned on !{args.enable}, {counts['enable']} checks of {args.enable} itself, {counts['bounded']} clock groups bounded over both modes", flush=True)
        note = (f"Combined by liberty_modes.py from {args.func.name} and {args.shift.name}. Arcs that only the "
                f"shift model has hold while {args.enable} is high; with {args.enable} held low, as in func, the "
                f"func model's arcs remain. Clock groups are the shift model's.")
        partial = args.output.with_name(args.output.name + ".partial")
        write(shift.root, shift.library, partial, note)
        check = Model(partial)
        if check.arcs != shift.arcs + counts["func only"]:
            raise MergeError(f"wrote {check.arcs} timing groups for {shift.arcs + counts['func only']}")
        verify(check, Model(args.func), Model(args.shift), args.enable, args.bits, args.position_pin)
        print(f"liberty modes: every position selects exactly its func model's arcs with {args.enable} low and its "
              f"shift model's with {args.enable} high", flush=True)
        partial.replace(args.output)
        print(f"liberty modes: wrote {args.output} in {time.monotonic() - started:.0f} s")
    except MergeError as error:
        print(f"liberty modes: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
