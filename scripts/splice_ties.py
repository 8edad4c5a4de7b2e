#!/usr/bin/env python3
"""Tie net routes spliced into the layout with spares"""

import argparse
import re
import sys
from pathlib import Path


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = text.index(f"\nEND {name}\n", start.end()) + 1
    return start, end


def net_entries(text):
    """Each net's text in the NETS section, by name"""
    start, end = section(text, "NETS")
    body = text[start.end():end]
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
    return entries


def via_names(text):
    start, end = section(text, "VIAS") if re.search(r"^VIAS ", text, re.M) else (None, None)
    if start is None:
        return {}
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^    - (\S+) .*?;\n", text[start.end():end], re.M | re.S)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF with the spares placed and tied, tie nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session, tie nets routed")
    parser.add_argument("--pattern", default=r"spare_c\d+_tielo")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Path(args.layout).read_text()
    routed = Path(args.routed).read_text()
    layout_nets = net_entries(layout)
    routed_nets = net_entries(routed)
    ties = sorted(name for name in layout_nets if re.fullmatch(args.pattern, name))
    if not ties:
        sys.exit("splice_ties: FAIL, no tie nets in the layout")

    # Replace each tie net's entry, with the same pins, by its routed entry
    pins = lambda entry: sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]))
    used_vias = set()
    for name in ties:
        if name not in routed_nets:
            sys.exit(f"splice_ties: FAIL, {name} is not in {args.routed}")
        if pins(layout_nets[name]) != pins(routed_nets[name]):
            sys.exit(f"splice_ties: FAIL, {name} has other pins in {args.routed}")
        if "+ ROUTED" not in routed_nets[name]:
            sys.exit(f"splice_ties: FAIL, {name} is not routed in {args.routed}")
        used_vias.update(re.findall(r"\) (\S+)(?= *\n| NEW)", routed_nets[name]))
        layout = layout.replace(layout_nets[name], routed_nets[name], 1)

    # Carry over any via that the scratch session generated
    layout_vias = via_names(layout)
    routed_vias = via_names(routed)
    added = [routed_vias[name] for name in sorted(used_vias) if name in routed_vias and name not in layout_vias]
    if added:
        start, end = section(layout, "VIAS")
        count = int(start.group(1)) + len(added)
        layout = layout[:start.start()] + f"VIAS {count} ;\n" + layout[start.end():end] + "".join(added) + layout[end:]
    Path(args.out).write_text(layout)
    print(f"splice_ties: {len(ties)} tie nets routed into {args.out}, {len(added)} vias added")


if __name__ == "__main__":
    main()
