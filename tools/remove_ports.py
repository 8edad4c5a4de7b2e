#!/usr/bin/env python3
"""Copy of a synthesized netlist without some output ports of its top."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    start = re.search(rf"^module {re.escape(top)}\s*\(", text, re.MULTILINE)
    if start is None:
        sys.exit(f"remove_ports: no module {top}")
    end = text.index("endmodule", start.end())
    module = text[start.start():end]

    # Drop the names from the port list
    header_end = module.index(");")
    names = [name.strip() for name in module[module.index("(") + 1:header_end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    module = module[:module.index("(") + 1] + ", ".join(kept) + module[header_end:]

    # Turn the output declarations into wires
    for port in ports:
        name = re.escape(port)
        output = re.compile(rf"^([ \t]*)output([ \t]+(?:\[[^\]]*\]\s*)?){name}\s*;\n", re.MULTILINE)
        match = output.search(module)
        if match is None:
            sys.exit(f"remove_ports: {port} is not an output of {top}")
        wire = re.compile(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{name}\s*;", re.MULTILINE)
        if wire.search(module):
            module = module[:match.start()] + module[match.end():]
        else:
            module = module[:match.start()] + f"{match.group(1)}wire{match.group(2)}{port};\n" + module[match.end():]

    return text[:start.start()] + module + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    text = remove_ports(text, arguments.top, arguments.port)
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"remove_ports: {arguments.output} without {' '.join(arguments.port)}")


if __name__ == "__main__":
    main()
