#!/usr/bin/env python3
"""Placement picture by unit"""

import argparse
import csv
import pathlib
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy

UNIT_ORDER = ["u_front", "u_lines", "u_decision", "u_node", "u_targets", "u_resolve", "tile level"]
UNIT_COLOURS = {
    "u_front": (88, 128, 196),
    "u_lines": (104, 170, 112),
    "u_decision": (222, 150, 78),
    "u_node": (152, 112, 196),
    "u_targets": (70, 176, 176),
    "u_resolve": (196, 180, 70),
    "tile level": (200, 112, 140),
}
SPARE_COLOURS = [(140, 100, 70), (110, 140, 60), (90, 90, 160)]
CLASS_COLOURS = {
    "port to port logic": (150, 150, 150),
    "clock tree": (255, 0, 255),
    "clock gates": (120, 0, 120),
    "scan buffers": (255, 210, 0),
    "port buffers": (225, 205, 160),
    "repair buffers": (95, 95, 95),
    "hold buffers": (235, 0, 0),
    "fill, tap, decap": (236, 236, 236),
}
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
SUPERSAMPLE = 4
SCAN_PINS = {"SI", "SE"}
FILL_PREFIXES = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")
BUFFER_PREFIXES = ("BUF", "INV", "CKINV", "HB")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")

# Letters of 5 by 7 pixels for the legend
GLYPHS = {
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "####. ....# ....# .###. ....# ....# ####.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "_": "..... ..... ..... ..... ..... ..... #####",
    "-": "..... ..... ..... ##### ..... ..... .....",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "/": "....# ....# ...#. ..#.. .#... #.... #....",
    " ": "..... ..... ..... ..... ..... ..... .....",
}


def fail(message):
    print(f"unit_picture: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    """Size, pin directions and class of every macro."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = {"size": None, "class": "", "pins": {}, "clock_pins": set()}
                    macros[words[1]] = macro
                    name = words[1]
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) >= 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = None
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif pin is not None and words[0] == "USE" and words[1] == "CLOCK":
                    macro["clock_pins"].add(pin)
                elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif pin is None and words[0] == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
    return macros


def read_def(path):
    """Die area, placed components and net connections of a DEF."""
    scale = None
    design = None
    die = None
    components = {}
    declared = None
    nets = []
    net_count = None
    section = None
    closed = set()
    statement = []
    wiring = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif head == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif head in ("COMPONENTS", "NETS"):
                    section = head
                    if head == "COMPONENTS":
                        declared = int(words[1])
                    else:
                        net_count = int(words[1])
                continue
            if head == "END" and len(words) >= 2 and words[1] == section and not statement:
                closed.add(section)
                section = None
                continue

            # Skip the wires of a net, keeping its connections
            if wiring and not words[-1].endswith(";"):
                continue
            for word in words:
                if word.endswith(";"):
                    if word != ";" and not wiring:
                        statement.append(word[:-1])
                    if section == "COMPONENTS":
                        parse_component(statement, components)
                    else:
                        parse_net(statement, nets)
                    statement = []
                    wiring = False
                elif wiring:
                    continue
                elif section == "NETS" and word.startswith("+"):
                    wiring = True
                else:
                    statement.append(word)

    if scale is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if die is None:
        fail(f"{path}: no DIEAREA")
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if "COMPONENTS" not in closed:
        fail(f"{path}: COMPONENTS section is not closed (truncated DEF?)")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS declares {declared} but {len(components)} were read")
    if net_count is None or "NETS" not in closed:
        fail(f"{path}: no complete NETS section (truncated DEF?)")
    if len(nets) != net_count:
        fail(f"{path}: NETS declares {net_count} but {len(nets)} were read")
    return design or pathlib.Path(path).stem, scale, die, components, nets


def parse_component(words, components):
    if words[0] != "-" or len(words) < 3:
        fail(f"unparsed component statement: {' '.join(words[:8])}")
    name, macro = words[1], words[2]
    location = None
    timing = False
    try:
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                location = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            elif word == "SOURCE" and words[index + 1] == "TIMING":
                timing = True
    except (IndexError, ValueError):
        fail(f"unparsed component statement: {' '.join(words[:12])}")
    if location is None:
        fail(f"component {name} is not placed")
    components[name] = {"macro": macro, "location": location, "timing": timing}


def parse_net(words, nets):
    if words[0] != "-" or len(words) < 2:
        fail(f"unparsed net statement: {' '.join(words[:8])}")
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    nets.append((words[1], pins))


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    first = re.split(r"[./]", plain(name), maxsplit=1)[0]
    return first if first.startswith("u_") else "tile level"


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    rows[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def draw_text(image, x, y, text, size, colour):
    for character in text.upper():
        rows = GLYPHS.get(character, GLYPHS[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "#":
                    top = y + row * size
                    left = x + column * size
                    image[top:top + size, left:left + size] = colour
        x += 6 * size
    return x


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF coloured by RTL unit.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology or cell LEF (repeatable)")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per micron (default 8)")
    parser.add_argument("--hold-list", help="file of instance names to mark as hold buffers")
    parser.add_argument("--table", help="CSV of the colour table (default: beside the PNG)")
    arguments = parser.parse_args()

    # Check the inputs
    paths = [arguments.def_path] + arguments.lef + ([arguments.hold_list] if arguments.hold_list else [])
    for path in paths:
        if not pathlib.Path(path).is_file():
            fail(f"missing file {path}")
    if arguments.scale <= 0:
        fail("--scale must be positive")
    output = pathlib.Path(arguments.out)
    table_path = pathlib.Path(arguments.table) if arguments.table else output.with_suffix(".csv")

    # Read the cell library
    print(f"Reading {len(arguments.lef)} LEF files")
    macros = read_lefs(arguments.lef)
    sized = sum(1 for macro in macros.values() if macro["size"])
    print(f"  {sized} macros with a size")

    # Read the layout
    print(f"Reading {arguments.def_path}")
    design, dbu, die, components, nets = read_def(arguments.def_path)
    print(f"  {len(components)} components, {len(nets)} nets, die {(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um")
    for name, component in components.items():
        macro = macros.get(component["macro"])
        if macro is None or macro["size"] is None:
            fail(f"component {name}: macro {component['macro']} has no SIZE in the LEF files")

    # Read the hold list
    hold_names = set()
    if arguments.hold_list:
        with open(arguments.hold_list) as handle:
            listed = {plain(line.strip()) for line in handle if line.strip() and not line.startswith("#")}
        known = {plain(name): name for name in components}
        hold_names = {known[name] for name in listed if name in known}
        print(f"  hold list: {len(listed)} names, {len(hold_names)} found in the DEF")
        if listed and not hold_names:
            fail(f"{arguments.hold_list}: no listed name is a component of the DEF")

    # Index pins by net
    drivers = {}
    loads = defaultdict(list)
    cell_inputs = defaultdict(list)
    cell_outputs = defaultdict(list)
    for net, pins in nets:
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if instance not in components:
                fail(f"net {net}: no component {instance}")
            direction = macros[components[instance]["macro"]]["pins"].get(pin)
            if direction is None:
                fail(f"net {net}: macro {components[instance]['macro']} has no pin {pin} in the LEF files")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
                cell_outputs[instance].append(net)
            else:
                loads[net].append((instance, pin))
                cell_inputs[instance].append((net, pin))

    # Sort cells into classes
    # Flops and clock gates are the cells with a clock pin; they keep the unit
    # of their own names.
    classes = {}
    registers = {}
    for name, component in components.items():
        macro_name = component["macro"]
        macro = macros[macro_name]
        if macro_name.startswith(FILL_PREFIXES) or macro["class"] in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"):
            classes[name] = "fill, tap, decap"
        elif name in hold_names or plain(name).startswith("hold"):
            classes[name] = "hold buffers"
        elif macro_name.startswith("ICG"):
            classes[name] = "clock gates"
            registers[name] = unit_of(name)
        elif macro["clock_pins"]:
            classes[name] = "register"
            registers[name] = unit_of(name)
        elif plain(name).startswith("clk"):
            classes[name] = "clock tree"
        elif plain(name).startswith("scan_"):
            classes[name] = "scan buffers"
        elif PORT_BUFFER.match(plain(name)):
            classes[name] = "port buffers"
        elif component["timing"] and macro_name.startswith(BUFFER_PREFIXES):
            classes[name] = "repair buffers"
        else:
            classes[name] = "logic"

    # Trace the clock tree back from the clock pins
    clock_nets = set()
    for name in registers:
        clock_pins = macros[components[name]["macro"]]["clock_pins"]
        clock_nets.update(net for net, pin in cell_inputs[name] if pin in clock_pins)
    pending = list(clock_nets)
    while pending:
        net = pending.pop()
        driver = drivers.get(net)
        if driver is None:
            continue
        instance = driver[0]
        if classes[instance] in ("logic", "repair buffers", "clock tree"):
            classes[instance] = "clock tree"
            for input_net, _ in cell_inputs[instance]:
                if input_net not in clock_nets:
                    clock_nets.add(input_net)
                    pending.append(input_net)

    # Take in dummy loads that hang on the clock nets
    for name, kind in classes.items():
        if kind in ("logic", "repair buffers") and cell_inputs[name]:
            if all(net in clock_nets for net, _ in cell_inputs[name]):
                classes[name] = "clock tree"

    # Trace the scan enable tree back from the SE and SI pins
    def scan_only(instance):
        outputs = cell_outputs[instance]
        if not outputs:
            return False
        for net in outputs:
            for load, pin in loads[net]:
                if not (pin in SCAN_PINS and load in registers) and classes[load] != "scan buffers":
                    return False
        return True

    pending = [net for name in registers for net, pin in cell_inputs[name] if pin in SCAN_PINS]
    while pending:
        driver = drivers.get(pending.pop())
        if driver is None:
            continue
        instance = driver[0]
        if classes[instance] in ("logic", "repair buffers") \
                and components[instance]["macro"].startswith(BUFFER_PREFIXES) and scan_only(instance):
            classes[instance] = "scan buffers"
            pending.extend(net for net, _ in cell_inputs[instance])

    # Assign the rest to units by connectivity
    # Each cell that drives a register's data or enable pin takes the units of
    # those registers. Going back through the logic, level by level, a cell
    # takes the mean vote of the cells it drives that lie one level nearer to a
    # register, so the nearest registers decide. Cells that reach no register
    # (logic that only feeds output ports) take the vote the same way forward
    # from the registers that feed them. The strongest unit wins.
    traced = {name for name, kind in classes.items()
              if kind in ("logic", "repair buffers", "hold buffers", "port buffers", "scan buffers")}

    def fanout(instance):
        for net in cell_outputs[instance]:
            for load, pin in loads[net]:
                yield load, pin

    def fanin(instance):
        for net, pin in cell_inputs[instance]:
            driver = drivers.get(net)
            if driver is not None:
                yield driver[0], pin

    def is_data_pin(instance, pin):
        return pin not in SCAN_PINS and pin not in macros[components[instance]["macro"]]["clock_pins"]

    def spread(start_votes, step):
        votes = dict(start_votes)
        level = list(start_votes)
        depth = 1
        while level:
            following = defaultdict(Counter)
            for instance in level:
                total = sum(votes[instance].values())
                for neighbour in step(instance):
                    if neighbour in traced and neighbour not in votes:
                        for unit, weight in votes[instance].items():
                            following[neighbour][unit] += weight / total
            votes.update(following)
            level = list(following)
            depth += 1
        return votes, depth

    backward_start = defaultdict(Counter)
    forward_start = defaultdict(Counter)
    for register, unit in registers.items():
        for source, pin in fanin(register):
            if source in traced and is_data_pin(register, pin):
                backward_start[source][unit] += 1
        if classes[register] == "register":
            for load, pin in fanout(register):
                if load in traced:
                    forward_start[load][unit] += 1
    backward, backward_depth = spread(backward_start, lambda instance: (source for source, _ in fanin(instance)))
    forward, forward_depth = spread(forward_start, lambda instance: (load for load, _ in fanout(instance)))
    print(f"  traced {len(backward)} cells towards registers ({backward_depth - 1} levels), "
          f"{len(forward)} from registers ({forward_depth - 1} levels)")

    order = {unit: index for index, unit in enumerate(UNIT_ORDER)}
    units = {}
    for name in traced:
        vote = backward.get(name) or forward.get(name)
        if vote:
            units[name] = min(vote, key=lambda unit: (-vote[unit], order.get(unit, len(order)), unit))
    units.update((name, unit) for name, unit in registers.items() if classes[name] == "register")

    # Settle the legend
    legend_units = [unit for unit in UNIT_ORDER if unit in set(units.values())]
    legend_units += sorted(set(units.values()) - set(UNIT_ORDER))
    colours = {}
    for index, unit in enumerate(legend_units):
        colours[unit] = UNIT_COLOURS.get(unit) or SPARE_COLOURS[index % len(SPARE_COLOURS)]
    colours.update(CLASS_COLOURS)

    def colour_key(name):
        kind = classes[name]
        if kind in ("logic", "register"):
            return units.get(name, "port to port logic")
        return kind

    keys = {name: colour_key(name) for name in components}
    counts = Counter(keys.values())
    registers_by_unit = Counter(unit for name, unit in units.items() if classes[name] == "register")
    logic_by_unit = Counter(unit for name, unit in units.items() if classes[name] == "logic")
    buffers_by_unit = Counter((classes[name], unit) for name, unit in units.items()
                              if classes[name] not in ("logic", "register"))

    # Rasterize at a finer grid, then average down
    scale = arguments.scale
    margin = 6
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    width = int(round(die_width * scale))
    height = int(round(die_height * scale))
    print(f"Drawing {width} x {height} px at {scale:g} px/um")
    fine = scale * SUPERSAMPLE
    canvas = numpy.empty((height * SUPERSAMPLE, width * SUPERSAMPLE, 3), dtype=numpy.uint8)
    canvas[:] = BACKGROUND
    drawn = 0
    centres = []
    for name, component in components.items():
        cell_width, cell_height = macros[component["macro"]]["size"]
        x, y, orientation = component["location"]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left = (x - die[0]) / dbu
        top = die_height - (y - die[1]) / dbu - cell_height

        # Give a hold buffer the colour of its unit here and a dot later
        key = keys[name]
        if key == "hold buffers":
            centres.append((left + cell_width / 2, top + cell_height / 2))
            key = units.get(name, "port to port logic")
        column_first = max(int(round(left * fine)), 0)
        column_last = max(int(round((left + cell_width) * fine)), 0)
        row_first = max(int(round(top * fine)), 0)
        row_last = max(int(round((top + cell_height) * fine)), 0)
        canvas[row_first:row_last, column_first:column_last] = colours[key]
        drawn += 1
    if drawn == 0:
        fail("no cells drawn")
    picture = canvas.reshape(height, SUPERSAMPLE, width, SUPERSAMPLE, 3).mean(axis=(1, 3))

    # Mark hold buffers on top, two pixels wide
    for column, row in centres:
        column = min(max(int(round(column * scale)) - 1, 0), width - 2)
        row = min(int(row * scale), height - 1)
        picture[row, column:column + 2] = colours["hold buffers"]
    marked = len(centres)

    # Frame the die and add the legend band
    text_size = 2
    line_height = 12 * text_size
    legend_keys = legend_units + list(CLASS_COLOURS)
    legend_width = 6 * text_size * 22 + 3 * line_height
    legend_height = (len(legend_keys) + 4) * line_height
    full_width = width + 2 * margin + legend_width
    full_height = max(height + 2 * margin, legend_height + 2 * margin)
    image = numpy.empty((full_height, full_width, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND
    image[margin:margin + height, margin:margin + width] = numpy.clip(numpy.rint(picture), 0, 255).astype(numpy.uint8)
    image[margin - 1, margin - 1:margin + width + 1] = OUTLINE
    image[margin + height, margin - 1:margin + width + 1] = OUTLINE
    image[margin - 1:margin + height + 1, margin - 1] = OUTLINE
    image[margin - 1:margin + height + 1, margin + width] = OUTLINE

    x = width + 2 * margin + line_height
    y = margin
    draw_text(image, x, y, f"{design} by unit", text_size, OUTLINE)
    y += line_height * 3 // 2
    for key in legend_keys:
        swatch = line_height * 2 // 3
        image[y:y + swatch, x:x + swatch] = colours[key]
        image[y, x:x + swatch] = OUTLINE
        image[y + swatch - 1, x:x + swatch] = OUTLINE
        image[y:y + swatch, x] = OUTLINE
        image[y:y + swatch, x + swatch - 1] = OUTLINE
        draw_text(image, x + swatch + 2 * text_size * 3, y + (swatch - 7 * text_size) // 2,
                  f"{key} {counts.get(key, 0)}", text_size, OUTLINE)
        y += line_height

    # Draw a 10 um scale bar
    y += line_height // 2
    bar = int(round(10 * scale))
    image[y:y + 2 * text_size, x:x + bar] = OUTLINE
    draw_text(image, x + bar + 3 * text_size, y - 5 * text_size // 2, "10 um", text_size, OUTLINE)

    # Write the picture and the table
    output.parent.mkdir(parents=True, exist_ok=True)
    write_png(output, image)
    print(f"Wrote {output} ({full_width} x {full_height} px, {drawn} cells, {marked} hold buffers marked)")

    table_path.parent.mkdir(parents=True, exist_ok=True)
    with open(table_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["class", "red", "green", "blue", "hex", "cells", "registers", "logic", "note"])
        for key in legend_keys:
            red, green, blue = colours[key]
            note = ""
            if key in legend_units:
                note = "unit"
            elif key == "port to port logic":
                note = "logic with no register on either side"
            elif key == "hold buffers":
                note = "red dot on a body in the colour of its unit"
            writer.writerow([key, red, green, blue, f"#{red:02x}{green:02x}{blue:02x}", counts.get(key, 0),
                             registers_by_unit.get(key, ""), logic_by_unit.get(key, ""), note])
    print(f"Wrote {table_path}")

    # Print the colour table and the counts
    print(f"{'class':<18} {'colour':<15} {'cells':>7} {'registers':>9} {'logic':>7}")
    for key in legend_keys:
        red, green, blue = colours[key]
        print(f"{key:<18} {f'({red},{green},{blue})':<15} {counts.get(key, 0):>7} "
              f"{registers_by_unit.get(key, ''):>9} {logic_by_unit.get(key, ''):>7}")
    print(f"{'total':<18} {'':<15} {sum(counts.values()):>7}")
    print("Buffers by the unit their connections give:")
    for kind in ("hold buffers", "repair buffers", "port buffers", "scan buffers"):
        split = ", ".join(f"{unit} {count}" for (other, unit), count in sorted(buffers_by_unit.items())
                          if other == kind)
        print(f"  {kind}: {split or 'none'}")


if __name__ == "__main__":
    main()
