#!/usr/bin/env python3
"""Count the cells of a flat gate netlist by kind."""
import argparse
import collections
import fnmatch
import re
import sys

KINDS = {
    "flops": ["DFF*", "SDF*"],
    "clock_gates": ["ICG*"],
    "buffers": ["BUF*", "HB*"],
    "inverters": ["INV*"],
    "ties": ["TIE*"],
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--macros", nargs="*", default=[], help="macro cell names")
parser.add_argument("--forbid", nargs="*", default=[], help="cell patterns that must not appear")
args = parser.parse_args()

instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
masters = collections.Counter()
in_module = False
for line in open(args.netlist):
    if line.startswith("module "):
        in_module = True
        continue
    match = instance.match(line)
    if in_module and match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
        masters[match.group(1)] += 1

counts = {"cells": sum(masters.values()), "macros": sum(masters[m] for m in args.macros)}
for kind, patterns in KINDS.items():
    counts[kind] = sum(n for m, n in masters.items() if any(fnmatch.fnmatch(m, p) for p in patterns))
for kind, number in counts.items():
    print(f"{kind:12} {number}")

forbidden = sorted(m for m in masters if any(fnmatch.fnmatch(m, p) for p in args.forbid))
if forbidden:
    print("forbidden cells: " + " ".join(forbidden))
    sys.exit(1)
