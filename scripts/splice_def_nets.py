#!/usr/bin/env python3
# ============================================================================
# splice_def_nets.py  Routed nets of one DEF into another
# ============================================================================
"""Replaces the NETS entries of the listed nets in a DEF by their entries
in a second DEF of the same design, in which only those nets were routed.

Every other line of the first DEF is kept as it is. The script stops when a
listed net is missing from either DEF, when the pins of a net differ between
the two, when a routed entry uses a via that the first DEF does not define
the same way, or when the second DEF routed an unlisted net.
"""

import argparse
import re
import sys
from pathlib import Path


class SpliceError(Exception):
    pass


def section(lines, name):
    """First and last line index of a DEF section."""
    start = next((index for index, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        raise SpliceError(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries of a section by name, each as its list of lines."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            current = match.group(1)
            if current in found:
                raise SpliceError(f"{current} appears twice")
            found[current] = [line]
            order.append(current)
        elif current is None:
            raise SpliceError(f"line outside an entry: {line.strip()[:60]}")
        else:
            found[current].append(line)
    return found, order


def pins(entry):
    """Pins of a net entry, from the text ahead of its first option."""
    text = " ".join(line.strip() for line in entry)
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routed(entry):
    return any(re.search(r"\+\s*ROUTED\b", line) for line in entry)


def vias_used(entry):
    text = " ".join(line.strip() for line in entry)
    return set(re.findall(r"\)\s+([A-Za-z]\w*)(?=\s|$|;)", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="base", required=True, help="DEF whose listed nets are replaced")
    parser.add_argument("--routed", required=True, help="DEF in which the listed nets were routed")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    listed = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    if not listed:
        raise SpliceError(f"{args.nets} lists no net")
    base = Path(args.base).read_text().splitlines(keepends=True)
    other = Path(args.routed).read_text().splitlines(keepends=True)

    base_start, base_end = section(base, "NETS")
    other_start, other_end = section(other, "NETS")
    base_nets, base_order = entries(base, base_start, base_end)
    other_nets, _ = entries(other, other_start, other_end)

    # Vias of the base DEF, by name and definition
    base_vias = {}
    other_vias = {}
    for lines, table in ((base, base_vias), (other, other_vias)):
        try:
            start, end = section(lines, "VIAS")
        except SpliceError:
            continue
        found, _ = entries(lines, start, end)
        table.update({name: "".join(text) for name, text in found.items()})

    spliced = 0
    for name in listed:
        if name not in base_nets:
            raise SpliceError(f"{name} is not in {args.base}")
        if name not in other_nets:
            raise SpliceError(f"{name} is not in {args.routed}")
        if pins(base_nets[name]) != pins(other_nets[name]):
            raise SpliceError(f"{name} has other pins in {args.routed}")
        if routed(base_nets[name]):
            raise SpliceError(f"{name} is already routed in {args.base}")
        for via in vias_used(other_nets[name]):
            if via in other_vias and base_vias.get(via) != other_vias[via]:
                raise SpliceError(f"{name} uses via {via}, which {args.base} does not define the same way")
        if len(pins(other_nets[name])) > 1 and not routed(other_nets[name]):
            raise SpliceError(f"{name} has no wiring in {args.routed}")
        base_nets[name] = other_nets[name]
        spliced += 1

    stray = [name for name, entry in other_nets.items() if routed(entry) and name not in listed]
    if stray:
        raise SpliceError(f"{args.routed} also routes unlisted nets: {' '.join(stray[:5])}")

    body = [line for name in base_order for line in base_nets[name]]
    Path(args.output).write_text("".join(base[:base_start + 1] + body + base[base_end:]))
    print(f"splice: {spliced} nets taken from {args.routed} into {args.output}")


if __name__ == "__main__":
    try:
        main()
    except SpliceError as error:
        print(f"splice: {error}", file=sys.stderr)
        sys.exit(1)
