#!/usr/bin/env python3
"""Threshold-voltage census of netlists and layouts"""

import argparse
import os
import re
import sys
from collections import Counter

from scan_shift import NetlistError, read_netlist

FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM-Vt"))
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FORBIDDEN = "SLVT"
VIA = re.compile(r"^(VIA|via)")


def flavour(master):
    match = SUFFIX.search(master)
    if not match:
        return "other"
    return dict(FLAVOURS)[match.group(1)]


def count_netlist(path):
    """Instances of the netlist's top module, by master."""
    modules = read_netlist([path])
    used = {master for module in modules.values() for master, _ in module.instances.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError("%s has %d top modules" % (path, len(tops)))
    masters = Counter()

    # Count through modules of the same file, so a hierarchical netlist counts in full
    def add(name, times):
        for master, _ in modules[name].instances.values():
            if master in modules:
                add(master, times)
            else:
                masters[master] += times
    add(tops[0], 1)
    return tops[0], masters, set(masters)


def count_gds(path):
    """Instances placed in the top cell, by cell, and every cell referenced below it."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise NetlistError("%s has %d top cells" % (path, len(tops)))
    top = tops[0]
    masters = Counter()
    vias = 0
    for inst in top.each_inst():
        name = re.sub(r"\$\d+$", "", inst.cell.name)
        if VIA.match(name):
            vias += inst.cell_inst.size()
            continue
        masters[name] += inst.cell_inst.size()
    if vias:
        print("vt census: %s: %d via instances left out" % (path, vias))
    referenced = {re.sub(r"\$\d+$", "", layout.cell(index).name) for index in top.called_cells()}
    return top.name, masters, referenced


def read_sizes(paths):
    """Area in um2 of every MACRO of the LEF files."""
    sizes = {}
    macro = None
    for path in paths:
        print("vt census: reading sizes from %s" % path)
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=FILE")
    parser.add_argument("--gds", action="append", default=[], help="LEVEL=FILE")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose sizes give the area of each class")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)

    entries = [("netlist", entry) for entry in args.netlist] + [("gds", entry) for entry in args.gds]
    if not entries:
        print("FAIL vt census: nothing to count")
        sys.exit(1)

    # Count each file
    rows = []
    problems = []
    for kind, entry in entries:
        level, _, path = entry.partition("=")
        if not path:
            problems.append("'%s' is not LEVEL=FILE" % entry)
            continue
        print("vt census: reading %s %s of %s" % (kind, path, level))
        if not os.path.isfile(path):
            problems.append("no %s at %s" % (kind, path))
            continue
        try:
            cell, masters, referenced = (count_netlist if kind == "netlist" else count_gds)(path)
        except Exception as error:
            problems.append("cannot read %s: %s" % (path, error))
            continue
        if not masters:
            problems.append("%s places no instance" % path)
        counts = Counter()
        areas = Counter()
        for master, number in masters.items():
            counts[flavour(master)] += number
            if sizes:
                if master not in sizes:
                    problems.append("%s of %s: no LEF size for %s" % (kind, level, master))
                    continue
                areas[flavour(master)] += number * sizes[master]
        forbidden = sorted(master for master in referenced if flavour(master) == FORBIDDEN)
        if forbidden:
            problems.append("%s of %s uses %s masters: %s" % (kind, level, FORBIDDEN, ", ".join(forbidden[:10])))
        others = sorted((master, number) for master, number in masters.items() if flavour(master) == "other")
        rows.append((level, kind, cell, counts, others, areas))

    # Print the table
    names = [name for _, name in FLAVOURS]
    print("vt census: %-15s %-8s %9s %9s %9s %9s %9s %9s"
          % ("level", "source", *names, "other", "total"))
    for level, kind, cell, counts, others, areas in rows:
        total = sum(counts.values())
        print("vt census: %-15s %-8s %9d %9d %9d %9d %9d %9d"
              % (level, kind, *[counts[name] for name in names], counts["other"], total))
    if sizes:
        print("vt census: area in um2")
        for level, kind, cell, counts, others, areas in rows:
            print("vt census: %-15s %-8s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f"
                  % (level, kind, *[areas[name] for name in names], areas["other"], sum(areas.values())))
    for level, kind, cell, counts, others, areas in rows:
        if others:
            print("vt census: other in %s %s: %s" % (level, kind, ", ".join("%s %d" % item for item in others)))
    for problem in problems:
        print("vt census: error: %s" % problem)
    if problems:
        print("FAIL vt census: %d problem(s), first: %s" % (len(problems), problems[0]))
        sys.exit(1)
    print("PASS vt census: no %s master in %d file(s)" % (FORBIDDEN, len(rows)))


if __name__ == "__main__":
    main()
