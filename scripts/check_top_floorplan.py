#!/usr/bin/env python3
"""Floorplan checks of the dispatch top on its placed DEF"""

import argparse
import re
import sys

HEADER_BUSES = (("hdr_in_meta", 64), ("hdr_out_verdict", 8))


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[name] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        else:
            components[name] = (master, None, None, None)

    pins = {}
    for block in re.split(r"\n\s*- ", section("PINS"))[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", block)
        if not layer or not place:
            pins[name] = None
            continue
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        pins[name] = (layer.group(1), x, y)

    rows = [int(m.group(1)) / units for m in re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)]

    straps = []
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                             section("SPECIALNETS")):
        layer, width, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        straps.append((layer, int(width) / units, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))

    regions = {}
    for match in re.finditer(r"- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", section("REGIONS")):
        boxes = [int(v) / units for v in re.findall(r"-?\d+", match.group(2))]
        regions[match.group(1)] = [boxes[i:i + 4] for i in range(0, len(boxes), 4)]
    return die, components, pins, rows, straps, regions


def read_blocks(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            body = match.group(2)
            if re.search(r"CLASS BLOCK", body):
                width, height = re.search(r"SIZE (\S+) BY (\S+)", body).groups()
                sizes[match.group(1)] = (float(width), float(height))
    return sizes


def header_order(lanes):
    order = ["hdr_in_valid"] + ["hdr_in_meta[%d]" % bit for bit in range(64)]
    order += ["hdr_out_valid"] + ["hdr_out_verdict[%d]" % bit for bit in range(8)]
    for lane in range(lanes):
        for bus in ("hdr_in_data", "hdr_out_data"):
            order += ["%s[%d]" % (bus, 8 * lane + bit) for bit in range(8)]
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that hold the slice abstract")
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--column-gap", type=float, default=10.0)
    parser.add_argument("--ratio", type=float, default=2.2)
    parser.add_argument("--ratio-tolerance", type=float, default=0.03)
    parser.add_argument("--pin-layer", default="M7")
    parser.add_argument("--lanes", type=int, default=64)
    parser.add_argument("--slice", default="tcpnorm_slice", help="cell name of the hardened slice")
    parser.add_argument("--slices", type=int, default=8, help="number of slices that the top places")
    args = parser.parse_args()

    die, components, pins, rows, straps, regions = read_def(args.def_file)
    blocks = read_blocks(args.lef)
    results = []

    def check(name, passed, detail):
        results.append(passed)
        print("%s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    check("outline", abs(ratio / args.ratio - 1) <= args.ratio_tolerance,
          "die %.3f x %.3f um, ratio %.3f (target %.2f within %.0f%%)"
          % (width, height, ratio, args.ratio, 100 * args.ratio_tolerance))

    # Slices in two rows, the top row facing down and the bottom row up
    slices = {name: value for name, value in components.items() if value[0] in blocks}
    if not slices:
        check("slices", False, "no instance of a block in %s" % " ".join(args.lef))
        return 1
    masters = sorted(set(value[0] for value in slices.values()))
    check("slice cells", masters == [args.slice] and len(slices) == args.slices,
          "%d slices of %s (expected %d of %s)" % (len(slices), " ".join(masters), args.slices, args.slice))
    slice_width, slice_height = blocks[next(iter(slices.values()))[0]]
    top = {name: v for name, v in slices.items() if v[2] is not None and v[2] > die[3] / 2 - slice_height / 2}
    bottom = {name: v for name, v in slices.items() if name not in top}
    check("slice rows", len(top) == len(bottom) and len(slices) % 2 == 0,
          "%d slices, %d above the band and %d below" % (len(slices), len(top), len(bottom)))
    wrong = [n for n, v in top.items() if v[3] != "N"] + [n for n, v in bottom.items() if v[3] != "FS"]
    check("slice orientation", not wrong,
          "top row R0 (N) and bottom row MX (FS)" if not wrong else "turned wrong: " + " ".join(sorted(wrong)))

    top_x = sorted(v[1] for v in top.values())
    bottom_x = sorted(v[1] for v in bottom.values())
    gaps = [round(b - a - slice_width, 3) for a, b in zip(top_x, top_x[1:])]
    check("columns", top_x == bottom_x and all(abs(g - args.column_gap) < 0.1 for g in gaps),
          "column gaps %s um (target %.1f)" % (gaps, args.column_gap))

    band_bottom = max(v[2] + slice_height for v in bottom.values())
    band_top = min(v[2] for v in top.values())
    below = min(v[2] for v in bottom.values()) - die[1]
    above = die[3] - max(v[2] + slice_height for v in top.values())
    check("margins", below >= args.margin - 0.01 and above >= args.margin - 0.01,
          "%.3f um below and %.3f um above the slices (at least %.1f)" % (below, above, args.margin))
    check("band", band_top > band_bottom, "band %.3f um tall, from %.3f to %.3f um"
          % (band_top - band_bottom, band_bottom, band_top))

    # Rows, cells and regions in the band only
    stray_rows = [y for y in rows if y < band_bottom or y >= band_top]
    check("rows", rows and not stray_rows, "%d rows, %d outside the band" % (len(rows), len(stray_rows)))
    stray_cells = [n for n, v in components.items()
                   if n not in slices and v[2] is not None and (v[2] < band_bottom or v[2] >= band_top)]
    unplaced = [n for n, v in components.items() if v[2] is None]
    check("cells in band", not stray_cells and not unplaced,
          "%d cells outside the band, %d unplaced%s" % (len(stray_cells), len(unplaced),
                                                        (": " + " ".join(sorted(stray_cells)[:5])) if stray_cells else ""))
    centres = [x + slice_width / 2 for x in top_x]
    bad_regions = []
    for name, boxes in regions.items():
        for x1, y1, x2, y2 in boxes:
            held = [c for c in centres if x1 <= c <= x2]
            if y1 < band_bottom or y2 > band_top or len(held) != 1:
                bad_regions.append(name)
    check("column regions", len(regions) == len(top_x) and not bad_regions,
          "%d regions for %d columns%s" % (len(regions), len(top_x),
                                          ", not one column each inside the band: " + " ".join(bad_regions)
                                          if bad_regions else ", one column each inside the band"))

    # Header pins on the bottom edge in the pipeline's bit order
    order = header_order(args.lanes)
    missing = [name for name in order if pins.get(name) is None]
    check("header pins placed", not missing, "%d header pins%s" % (len(order), ", missing: " + " ".join(missing[:5]) if missing else ""))
    if missing:
        return 1
    off_edge = [n for n in order if pins[n][2] > 1.0 or pins[n][0] != args.pin_layer]
    check("header pins edge", not off_edge,
          "all on the bottom edge on %s" % args.pin_layer if not off_edge else "off the bottom edge or layer: " + " ".join(off_edge[:5]))
    xs = [pins[n][1] for n in order]
    swapped = [order[i + 1] for i in range(len(xs) - 1) if xs[i + 1] <= xs[i]]
    check("header pin order", not swapped,
          "left to right in the bit order" if not swapped else "out of order at: " + " ".join(swapped[:5]))
    others = [n for n, p in pins.items() if n not in order]
    not_top = [n for n in others if pins[n] is None or pins[n][2] < die[3] - 1.0]
    check("top edge pins", not not_top,
          "%d other pins on the top edge" % len(others) if not not_top else "not on the top edge: " + " ".join(not_top[:5]))

    # No header pin under a strap of its own layer
    covered = []
    for name in order:
        x = pins[name][1]
        for layer, strap_width, x1, y1, x2, y2 in straps:
            if layer == args.pin_layer and x1 == x2 and abs(x - x1) < strap_width / 2 + 0.05 and min(y1, y2) < 1.0:
                covered.append(name)
                break
    check("header pins clear", not covered,
          "no header pin under a %s strap" % args.pin_layer if not covered else "under a strap: " + " ".join(covered[:5]))

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
