#!/usr/bin/env python3
"""Merge of the tile's position models"""

import argparse
import pathlib
import re
import sys
import time

import sympy

TOKEN = re.compile(r"""
    (?P<space>(?:[ \t\r\f\n]|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"\n]*")
  | (?P<punct>[{}():;,])
  | (?P<word>(?:[^\s{}():;,"/\\]|/(?!\*))+)
""", re.VERBOSE | re.DOTALL)

# Clock pin groups hold one figure for the whole tile and take no condition, so
# positions that differ are merged to the bound that covers them all.
CLOCK_BOUNDS = {"min_pulse_width": max, "minimum_period": max, "max_clock_tree_path": max,
                "min_clock_tree_path": min}

# Path notes of the model writer describe the paths behind a pin, which change
# with the position; a note is kept where every position gives the same one.
PATH_NOTES = {"same_signal", "ways_through", "behind_joint_inputs"}


class MergeError(Exception):
    """Input that the merge cannot take."""


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.items = []

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and (name is None or item.name == name)]

    def label(self):
        return f"{self.name}({', '.join(self.args)})"


def tokens(text, source):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise MergeError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind != "space":
            yield kind, value, line
        line += value.count("\n")
        position = match.end()
    if position != len(text):
        raise MergeError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")


def parse(path):
    """Read a Liberty file into a root group of comments and groups."""
    stream = list(tokens(path.read_text(), path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise MergeError(f"{path}: ends inside a group")
        kind, value, line = stream[index]
        if expected and value != expected:
            raise MergeError(f"{path}:{line}: expected {expected!r}, found {value!r}")
        index += 1
        return kind, value, line

    def statements(group, closed):
        nonlocal index
        while True:
            if index >= len(stream):
                if closed:
                    raise MergeError(f"{path}: group {group.label()} from line {group.line} is not closed")
                return
            kind, value, line = take()
            if value == "}" and closed:
                return
            if kind == "comment":
                group.items.append(("comment", value))
                continue
            if kind != "word":
                raise MergeError(f"{path}:{line}: expected a name, found {value!r}")
            _, mark, _ = take()
            if mark == ":":
                value_kind, content, _ = take()
                if value_kind not in ("word", "string"):
                    raise MergeError(f"{path}:{line}: attribute {value} has no value")
                take(";")
                group.items.append(("simple", value, content))
            elif mark == "(":
                args = []
                while True:
                    arg_kind, arg, arg_line = take()
                    if arg == ")" and not args:
                        break
                    if arg_kind not in ("word", "string"):
                        raise MergeError(f"{path}:{arg_line}: unexpected {arg!r} in {value}()")
                    args.append(arg)
                    _, separator, separator_line = take()
                    if separator == ")":
                        break
                    if separator != ",":
                        raise MergeError(f"{path}:{separator_line}: unexpected {separator!r} in {value}()")
                _, end, end_line = take()
                if end == ";":
                    group.items.append(("complex", value, tuple(args)))
                elif end == "{":
                    child = Group(value, tuple(args), line)
                    statements(child, True)
                    group.items.append(child)
                else:
                    raise MergeError(f"{path}:{end_line}: expected ';' or '{{' after {value}(), found {end!r}")
            else:
                raise MergeError(f"{path}:{line}: expected ':' or '(' after {value}, found {mark!r}")

    root = Group("root", (), 0)
    statements(root, False)
    libraries = root.groups("library")
    if len(libraries) != 1 or len(root.groups()) != 1:
        raise MergeError(f"{path}: expected one library group at the top")
    return root


def canonical(item, templates):
    """Comparable form of an item, with table templates replaced by their content."""
    if isinstance(item, Group):
        args = item.args
        if len(args) == 1 and args[0] in templates:
            args = (templates[args[0]],)
        return (item.name, args, tuple(canonical(child, templates) for child in item.items))
    return item


def template_table(library, source):
    templates = {}
    for group in library.groups("lu_table_template"):
        if len(group.args) != 1:
            raise MergeError(f"{source}: template {group.label()} has no single name")
        templates[group.args[0]] = ("template", tuple(canonical(item, {}) for item in group.items))
    return templates


def uses_templates(group, templates, source):
    """Check that every table names a known template."""
    for child in group.groups():
        if child.name not in ("timing", "pin", "bus", "bundle", "pg_pin") and len(child.args) == 1 \
                and child.args[0] != "scalar" and child.args[0] not in templates:
            raise MergeError(f"{source}: {child.label()} in {group.label()} names no template")
        uses_templates(child, templates, source)


class Model:
    """One position's model: its library, cell, templates and pins by name."""

    def __init__(self, path):
        self.path = path
        self.root = parse(path)
        self.library = self.root.groups("library")[0]
        cells = self.library.groups("cell")
        if len(cells) != 1:
            raise MergeError(f"{path}: expected one cell, found {len(cells)}")
        self.cell = cells[0]
        self.templates = template_table(self.library, path)
        uses_templates(self.cell, self.templates, path)
        self.pins = {}
        for group in self.cell.groups():
            if group.name in ("pin", "pg_pin"):
                self.pins[group.args] = group
            for pin in group.groups("pin"):
                self.pins[pin.args] = pin
        self.arcs = sum(len(pin.groups("timing")) for pin in self.pins.values())


def attribute(group, name):
    values = [item[2] for item in group.items if isinstance(item, tuple) and item[0] == "simple" and item[1] == name]
    return values[0] if values else None


def skeleton(group, templates):
    """Everything of a group but its timing groups and path notes."""
    items = []
    for item in group.items:
        if isinstance(item, Group):
            if item.name != "timing":
                items.append(skeleton(item, templates))
        elif not (item[0] == "simple" and item[1] in PATH_NOTES):
            items.append(canonical(item, templates))
    return (group.name, group.args, tuple(items))


def first_difference(left, right):
    """Short description of where two skeletons part."""
    if left[:2] != right[:2]:
        return f"{left[0]}{left[1]} against {right[0]}{right[1]}"
    for one, other in zip(left[2], right[2]):
        if one != other:
            if isinstance(one, tuple) and len(one) == 3 and isinstance(one[2], tuple) \
                    and isinstance(other, tuple) and len(other) == 3 and one[:2] == other[:2]:
                return f"{left[0]}{left[1]}: " + first_difference(one, other)
            return f"{left[0]}{left[1]}: {one!r:.120} against {other!r:.120}"
    return f"{left[0]}{left[1]}: {len(left[2])} items against {len(right[2])}"


class Conditions:
    """Smallest sum of products over the position pins, true exactly at given positions."""

    def __init__(self, pin, bits):
        self.names = [f"{pin}[{bit}]" for bit in range(bits)]
        self.bits = bits
        self.cache = {}

    def text(self, positions):
        if positions not in self.cache:
            symbols = sympy.symbols(f"p0:{self.bits}")
            minterms = [[(k >> bit) & 1 for bit in range(self.bits)] for k in sorted(positions)]
            expression = str(sympy.logic.SOPform(symbols, minterms))
            expression = re.sub(r"p(\d+)", lambda match: self.names[int(match.group(1))], expression)
            self.cache[positions] = expression.replace("~", "!")
        return self.cache[positions]

    def holds(self, text, position):
        """Evaluate a condition at one position, from its text alone."""
        expression = text
        for bit, name in enumerate(self.names):
            expression = expression.replace(name, str((position >> bit) & 1))
        expression = expression.replace("!0", "1").replace("!1", "0")
        if not re.fullmatch(r"[01()&| ]+", expression):
            raise MergeError(f"condition {text!r} is not a sum of products over the position pins")
        return bool(eval(expression, {"__builtins__": {}}))


def bound(groups, choose, label):
    """One timing group that bounds several positions' tables point by point."""
    merged = Group(groups[0].name, groups[0].args, groups[0].line)
    for items in zip(*(group.items for group in groups)):
        first = items[0]
        if not isinstance(first, Group):
            if any(item != first for item in items):
                raise MergeError(f"{label}: attribute {first!r} differs between positions")
            merged.items.append(first)
            continue
        if any(not isinstance(item, Group) or (item.name, item.args) != (first.name, first.args) for item in items):
            raise MergeError(f"{label}: {first.name} tables differ in template between positions")
        table = Group(first.name, first.args, first.line)
        for parts in zip(*(item.items for item in items)):
            head = parts[0]
            if head[0] == "complex" and head[1] == "values":
                rows = []
                for row in zip(*(part[2] for part in parts)):
                    numbers = [cell.strip('"').split(",") for cell in row]
                    if len({len(values) for values in numbers}) != 1:
                        raise MergeError(f"{label}: {first.name} tables differ in size between positions")
                    rows.append('"' + ",".join(choose(column, key=float) for column in zip(*numbers)) + '"')
                table.items.append(("complex", "values", tuple(rows)))
            elif any(part != head for part in parts):
                raise MergeError(f"{label}: {first.name} {head[1]} differs between positions")
            else:
                table.items.append(head)
        merged.items.append(table)
    return merged


class Merge:
    def __init__(self, models, conditions):
        self.models = models
        self.conditions = conditions
        self.everywhere = frozenset(range(len(models)))
        self.templates = {}
        self.counts = dict.fromkeys(["whole", "conditioned", "groups", "bounded", "notes kept", "notes dropped"], 0)

    def template(self, key):
        if key not in self.templates:
            self.templates[key] = f"template_{len(self.templates) + 1}"
        return self.templates[key]

    def renamed(self, group, templates):
        """Copy of a group whose tables name the merged templates."""
        copy = Group(group.name, group.args, group.line)
        if len(group.args) == 1 and group.args[0] in templates:
            copy.args = (self.template(templates[group.args[0]]),)
        copy.items = [self.renamed(item, templates) if isinstance(item, Group) else item for item in group.items]
        return copy

    def arcs(self, name):
        """Each position's timing groups of one pin, by key, with the content that tells tables apart."""
        by_key = {}
        order = []
        for position, model in enumerate(self.models):
            pin = model.pins[name]
            seen = set()
            for group in pin.groups("timing"):
                key = tuple(sorted(item for item in group.items if not isinstance(item, Group)))
                if any(item[1] == "when" for item in key):
                    raise MergeError(f"{model.path}: pin {name[0]} already has a conditioned timing group")
                if key in seen:
                    raise MergeError(f"{model.path}: pin {name[0]} has two timing groups with one key {key}")
                seen.add(key)
                content = tuple(canonical(item, model.templates) for item in group.items if isinstance(item, Group))
                if key not in by_key:
                    by_key[key] = {}
                    order.append(key)
                by_key[key][position] = (content, group)
        return order, by_key

    def timing(self, name):
        """Merged timing groups of one pin."""
        merged = []
        order, by_key = self.arcs(name)
        for key in order:
            found = by_key[key]
            timing_type = dict((item[1], item[2]) for item in key if item[0] == "simple").get("timing_type")
            tables = {}
            for position, (content, group) in sorted(found.items()):
                tables.setdefault(content, []).append(position)
            first = found[min(found)]
            source = self.models[min(found)]
            if len(tables) == 1 and frozenset(found) == self.everywhere:
                merged.append(self.renamed(first[1], source.templates))
                self.counts["whole"] += 1
                continue
            if timing_type in CLOCK_BOUNDS:
                if frozenset(found) != self.everywhere:
                    raise MergeError(f"pin {name[0]}: {timing_type} is missing at positions "
                                     f"{sorted(self.everywhere - frozenset(found))}")
                renamed = [self.renamed(group, self.models[position].templates) for position, (_, group) in sorted(found.items())]
                merged.append(bound(renamed, CLOCK_BOUNDS[timing_type], f"pin {name[0]} {timing_type}"))
                self.counts["bounded"] += 1
                continue
            self.counts["conditioned"] += 1
            for content, positions in tables.items():
                position = positions[0]
                group = self.renamed(found[position][1], self.models[position].templates)
                group.items = [item for item in group.items if not (isinstance(item, tuple) and item[1] == "sdf_cond")]
                attributes = [index for index, item in enumerate(group.items) if not isinstance(item, Group)]
                condition = ("simple", "when", f'"{self.conditions.text(frozenset(positions))}"')
                group.items.insert(attributes[-1] + 1 if attributes else 0, condition)
                merged.append(group)
                self.counts["groups"] += 1
        return merged

    def pin(self, group):
        """A pin of the first position, with its path notes checked and its timing merged."""
        copy = Group(group.name, group.args, group.line)
        pins = [model.pins[group.args] for model in self.models]
        for note in PATH_NOTES:
            values = {attribute(pin, note) for pin in pins}
            if len(values) > 1:
                self.counts["notes dropped"] += 1
            elif values != {None}:
                self.counts["notes kept"] += 1
        for item in group.items:
            if isinstance(item, Group):
                if item.name != "timing":
                    copy.items.append(self.renamed(item, self.models[0].templates))
            elif item[0] == "simple" and item[1] in PATH_NOTES:
                if len({attribute(pin, item[1]) for pin in pins}) == 1:
                    copy.items.append(item)
            else:
                copy.items.append(item)
        if group.name == "pin":
            copy.items.extend(self.timing(group.args))
        return copy

    def cell(self):
        first = self.models[0]
        shape = skeleton(first.cell, first.templates)
        for model in self.models[1:]:
            other = skeleton(model.cell, model.templates)
            if other != shape:
                raise MergeError(f"{model.path} differs from {first.path} outside its timing groups: "
                                 + first_difference(shape, other))
        cell = Group(first.cell.name, first.cell.args, first.cell.line)
        for item in first.cell.items:
            if isinstance(item, Group) and item.name in ("pin", "pg_pin"):
                cell.items.append(self.pin(item))
            elif isinstance(item, Group):
                bus = Group(item.name, item.args, item.line)
                bus.items = [self.pin(child) if isinstance(child, Group) and child.name == "pin" else child
                             for child in item.items]
                if any(isinstance(child, Group) and child.name != "pin" for child in item.items):
                    raise MergeError(f"{first.path}: {item.label()} holds a group other than pins")
                cell.items.append(bus)
            else:
                cell.items.append(item)
        return cell

    def library(self):
        first = self.models[0]
        outside = [canonical(item, {}) for item in first.library.items
                   if not (isinstance(item, Group) and item.name in ("lu_table_template", "cell"))]
        for model in self.models[1:]:
            other = [canonical(item, {}) for item in model.library.items
                     if not (isinstance(item, Group) and item.name in ("lu_table_template", "cell"))]
            if other != outside:
                difference = next((f"{one!r:.120} against {two!r:.120}" for one, two in zip(outside, other) if one != two),
                                  f"{len(outside)} items against {len(other)}")
                raise MergeError(f"{model.path} differs from {first.path} in its library attributes: {difference}")
        cell = self.cell()
        library = Group(first.library.name, first.library.args, first.library.line)
        placed = False
        for item in first.library.items:
            if isinstance(item, Group) and item.name == "lu_table_template":
                if not placed:
                    for key, name in self.templates.items():
                        template = Group("lu_table_template", (name,), 0)
                        template.items = list(key[1])
                        library.items.append(template)
                    placed = True
            elif isinstance(item, Group) and item.name == "cell":
                library.items.append(cell)
            else:
                library.items.append(item)
        if not placed and self.templates:
            raise MergeError(f"{first.path}: tables name templates but the library defines none")
        return library

    def verify(self, cell):
        """Select each position's groups by their conditions and compare them with that position's model."""
        pins = {}
        for item in cell.groups():
            for pin in [item] + item.groups("pin"):
                if pin.name == "pin":
                    pins[pin.args] = pin
        names = {name: template for template, name in self.templates.items()}
        for position, model in enumerate(self.models):
            for name, pin in pins.items():
                chosen = []
                for group in pin.groups("timing"):
                    when = attribute(group, "when")
                    if when is None or self.conditions.holds(when.strip('"'), position):
                        chosen.append(group)
                expected = sorted(signature(group, model.templates) for group in model.pins[name].groups("timing"))
                found = sorted(signature(group, names) for group in chosen)
                if [key for key, _ in expected] != [key for key, _ in found]:
                    raise MergeError(f"check: pin {name[0]} at position {position} selects other arcs than its model")
                for (key, own), (_, merged) in zip(expected, found):
                    timing_type = dict(item[1:] for item in key if item[0] == "simple").get("timing_type")
                    if own != merged and timing_type not in CLOCK_BOUNDS:
                        raise MergeError(f"check: pin {name[0]} at position {position} selects other tables than its model")


def signature(group, templates):
    """Key and tables of a timing group, without the marks that the merge rewrites."""
    key = tuple(sorted(item for item in group.items
                       if not isinstance(item, Group) and item[1] not in ("when", "sdf_cond")))
    content = tuple(canonical(item, templates) for item in group.items if isinstance(item, Group))
    return key, content


def write(root, library, path, note):
    lines = []

    def emit(item, depth):
        indent = "  " * depth
        if isinstance(item, Group):
            lines.append(f"{indent}{item.name}({', '.join(item.args)}) {{")
            for child in item.items:
                emit(child, depth + 1)
            lines.append(f"{indent}}}")
        elif item[0] == "comment":
            lines.append(f"{indent}{item[1]}")
        elif item[0] == "simple":
            lines.append(f"{indent}{item[1]} : {item[2]};")
        elif len(item[2]) > 1 and item[1] == "values":
            lines.append(f"{indent}{item[1]}(" + ", \\\n".join(f"{indent}  {arg}" if number else arg
                                                           for number, arg in enumerate(item[2])) + ");")
        else:
            lines.append(f"{indent}{item[1]}({', '.join(item[2])});")

    for item in root.items:
        if isinstance(item, Group):
            lines.append(f"/* {note} */")
            emit(library, 0)
        else:
            emit(item, 0)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", type=pathlib.Path, help="one model a position, in position order")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--position-pin", default="tile_pos")
    parser.add_argument("--bits", type=int, default=4)
    args = parser.parse_args()

    started = time.monotonic()
    try:
        positions = 1 << args.bits
        if len(args.models) != positions:
            raise MergeError(f"{len(args.models)} models given for {positions} positions")
        missing = [str(path) for path in args.models if not path.is_file()]
        if missing:
            raise MergeError(f"missing {', '.join(missing)}")

        # Read every position
        models = []
        for position, path in enumerate(args.models):
            model = Model(path)
            models.append(model)
            print(f"liberty merge: position {position}: {len(model.pins)} pins, {model.arcs} timing groups "
                  f"from {path} ({time.monotonic() - started:.0f} s)", flush=True)

        # Merge and check the result against every position
        merge = Merge(models, Conditions(args.position_pin, args.bits))
        library = merge.library()
        merge.verify(library.groups("cell")[0])
        counts = merge.counts
        print(f"liberty merge: {counts['whole']} arcs alike at every position, {counts['conditioned']} arcs "
              f"conditioned on {args.position_pin} in {counts['groups']} timing groups, {counts['bounded']} clock "
              f"groups bounded over the positions", flush=True)
        print(f"liberty merge: {len(merge.templates)} templates; path notes kept on {counts['notes kept']} pins, "
              f"dropped from {counts['notes dropped']} where positions differ", flush=True)
        print("liberty merge: every position selects exactly its own model's arcs", flush=True)

        # Write the merged library
        args.output.parent.mkdir(parents=True, exist_ok=True)
        note = (f"Merged by liberty_merge.py from {positions} models with {args.position_pin} tied, "
                f"{args.models[0].name} to {args.models[-1].name}. Conditions on {args.position_pin} select "
                f"each position's arcs. Conditioned groups carry no sdf_cond, so where a position has an early "
                f"and a late group for one arc, both hold there and the timer takes the earlier and the later.")
        partial = args.output.with_name(args.output.name + ".partial")
        write(models[0].root, library, partial, note)
        Model(partial)
        partial.replace(args.output)
        size = args.output.stat().st_size / 1e6
        print(f"liberty merge: wrote {args.output} ({size:.1f} MB) in {time.monotonic() - started:.0f} s")
    except MergeError as error:
        print(f"liberty merge: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
