#!/usr/bin/env python3
# ============================================================================
# rerouted_nets.py  Nets whose wiring an ECO changed
# ============================================================================
"""Compares the routed wiring of every net of two DEFs and sorts the nets
that differ into new nets, nets whose pins changed and nets that the router
moved with their pins unchanged; the last kind is listed by name."""

import argparse
import re
import sys
from pathlib import Path


def nets(path):
    text = path.read_text()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        raise ValueError(f"{path}: no NETS section")
    result = {}
    for match in re.finditer(r"^\s+- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        body = match.group(2)
        head, _, wiring = body.partition("+ ROUTED")
        pins = sorted(re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", head))
        segments = sorted(" ".join(part.split()) for part in re.split(r"\bNEW\b", wiring) if part.strip())
        result[match.group(1)] = (pins, segments)
    if not result:
        raise ValueError(f"{path}: no nets read")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, type=Path)
    parser.add_argument("--eco", required=True, type=Path)
    args = parser.parse_args()
    try:
        before = nets(args.start)
        after = nets(args.eco)
    except (OSError, ValueError) as error:
        print(f"rerouted nets: cannot run: {error}")
        return 1

    new = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    pins_changed = sorted(name for name in after if name in before and after[name][0] != before[name][0])
    moved = sorted(name for name in after if name in before and after[name][0] == before[name][0]
                   and after[name][1] != before[name][1])
    print(f"nets in the start DEF      {len(before)}")
    print(f"nets in the ECO DEF        {len(after)}")
    print(f"new nets                   {len(new)}")
    print(f"removed nets               {len(removed)}")
    print(f"nets whose pins changed    {len(pins_changed)}")
    print(f"nets moved, pins unchanged {len(moved)}")
    for name in pins_changed:
        print(f"pins changed: {name}")
    for name in moved:
        print(f"moved: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
