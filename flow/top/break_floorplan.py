#!/usr/bin/env python3
"""Copy of a placed top DEF with known floorplan faults, for the check's own test"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed")
    parser.add_argument("broken")
    parser.add_argument("--slice", default="tcpnorm_slice", help="cell name of the hardened slice")
    args = parser.parse_args()
    text = open(args.placed).read()

    # Swap the places of two header pins
    places = {}
    for name in ("hdr_in_meta[3]", "hdr_in_meta[4]"):
        match = re.search(r"(- %s \+ NET .*?\+ (?:FIXED|PLACED) )(\( -?\d+ -?\d+ \))" % re.escape(name), text, re.S)
        places[name] = match
    first, second = places["hdr_in_meta[3]"], places["hdr_in_meta[4]"]
    text = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)]
            + first.group(2) + text[second.end(2):])
    print("break_floorplan: swapped hdr_in_meta[3] and hdr_in_meta[4]")

    # Turn one slice of the bottom row to R0
    text, count = re.subn(r"(u_slice %s \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \)) FS" % re.escape(args.slice), r"\1 N",
                          text, count=1)
    print("break_floorplan: turned %d bottom slice to R0" % count)

    # Drop a column region
    text, count = re.subn(r"^    - column_0 .*?;\n", "", text, count=1, flags=re.M | re.S)
    print("break_floorplan: removed %d region" % count)

    open(args.broken, "w").write(text)


if __name__ == "__main__":
    main()
