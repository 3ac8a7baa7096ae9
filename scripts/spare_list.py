#!/usr/bin/env python3
"""List of a level's spare cells from its routed DEF."""

import argparse
import os
import re
import sys

FUNCTIONS = [
    (r"^INV", "inverter"), (r"^BUF", "buffer"), (r"^NAND2", "NAND2"), (r"^NOR2", "NOR2"), (r"^AND2", "AND2"),
    (r"^OR2", "OR2"), (r"^XNOR2", "XNOR2"), (r"^XOR2", "XOR2"), (r"^AOI21", "AOI21"), (r"^OAI21", "OAI21"),
    (r"^AOI22", "AOI22"), (r"^SDFH", "scan flip-flop"), (r"^DFF", "flip-flop"), (r"^ICG", "clock gate"),
    (r"^TIELO", "tie low"), (r"^TIEHI", "tie high"),
]


def function_of(cell):
    for pattern, name in FUNCTIONS:
        if re.match(pattern, cell):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.def_file):
        sys.exit(f"spare list: no file {arguments.def_file}")
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        sys.exit(f"spare list: no COMPONENTS in {arguments.def_file}")
    rows = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", components.group(1), re.S):
        name, cell, rest = match.groups()
        if not name.startswith(arguments.prefix):
            continue
        place = re.search(r"\+\s+(?:FIXED|PLACED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not place:
            sys.exit(f"spare list: {name} is not placed")
        function = function_of(cell)
        if function is None:
            sys.exit(f"spare list: no function known for {cell} ({name})")
        rows.append((name, cell, function, int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)))
    if not rows:
        sys.exit(f"spare list: no instance named {arguments.prefix}* in {arguments.def_file}")

    with open(arguments.out, "w") as handle:
        handle.write("instance,cell,function,x_um,y_um,orientation\n")
        for row in sorted(rows):
            handle.write("%s,%s,%s,%.3f,%.3f,%s\n" % row)
    counts = {}
    for row in rows:
        counts[row[2]] = counts.get(row[2], 0) + 1
    print(f"spare list: {len(rows)} cells in {arguments.out}: " + ", ".join(f"{count} {name}" for name, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
