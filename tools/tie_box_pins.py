#!/usr/bin/env python3
"""Copy of a netlist whose black-box instances have some input pins tied to constants."""

import argparse
import re
import sys


def tie_pins(text, master, ties):
    instance = re.compile(rf"^\s*{re.escape(master)}\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    count = 0
    pieces = []
    last = 0
    for match in instance.finditer(text):
        body = match.group(2)
        for pin, value in ties.items():
            connection = re.compile(rf"\.{re.escape(pin)}\s*\((?:[^()]|\([^()]*\))*\)", re.DOTALL)
            body, found = connection.subn(f".{pin}({value})", body)
            if found != 1:
                sys.exit(f"tie_box_pins: {match.group(1)} has {found} connections of {pin}")
        pieces.append(text[last:match.start(2)])
        pieces.append(body)
        last = match.end(2)
        count += 1
    pieces.append(text[last:])
    if count == 0:
        sys.exit(f"tie_box_pins: no instance of {master}")
    return "".join(pieces), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--master", required=True)
    parser.add_argument("--tie", action="append", required=True, help="PIN=VALUE, such as scan_in=2'b00")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    ties = dict(tie.split("=", 1) for tie in arguments.tie)
    with open(arguments.netlist) as source:
        text = source.read()
    text, count = tie_pins(text, arguments.master, ties)
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"tie_box_pins: {arguments.output} with {', '.join(arguments.tie)} on {count} instances of {arguments.master}")


if __name__ == "__main__":
    main()
