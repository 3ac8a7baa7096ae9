#!/usr/bin/env python3
"""Count the placed cells of a DEF by kind: standard cells, taps, fill, macros."""
import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("defs", nargs="+", help="LABEL=FILE.def")
parser.add_argument("--taps", nargs="+", default=["TAPCELL*"])
parser.add_argument("--fill", nargs="+", default=["FILLER*"])
parser.add_argument("--macros", nargs="+", default=[], help="macro and block cell names")
args = parser.parse_args()

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
rows = []
for item in args.defs:
    label, _, path = item.partition("=")
    if not path:
        sys.exit(f"FAIL cell counts: '{item}' is not LABEL=FILE")
    counts = {"cells": 0, "taps": 0, "fill": 0, "macros": 0}
    inside = False
    seen = 0
    declared = None
    print(f"cell counts: reading {path}", flush=True)
    if not os.path.isfile(path):
        sys.exit(f"FAIL cell counts: no file {path}")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = component.match(line)
            if not match:
                continue
            seen += 1
            master = match.group(2)
            if any(fnmatch.fnmatch(master, pattern) for pattern in args.taps):
                counts["taps"] += 1
            elif any(fnmatch.fnmatch(master, pattern) for pattern in args.fill):
                counts["fill"] += 1
            elif master in args.macros:
                counts["macros"] += 1
            else:
                counts["cells"] += 1
    if declared is None or seen != declared:
        sys.exit(f"FAIL cell counts: {path} declares {declared} components and lists {seen}")
    rows.append((label, counts))

print(f"{'layout':<28} {'cells':>8} {'taps':>7} {'fill':>8} {'macros':>7}")
for label, counts in rows:
    print(f"{label:<28} {counts['cells']:>8} {counts['taps']:>7} {counts['fill']:>8} {counts['macros']:>7}")
