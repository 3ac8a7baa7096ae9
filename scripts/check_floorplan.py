#!/usr/bin/env python3
"""Floorplan and scan targets of the slice, checked on its placed DEF."""

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

# Targets from the architecture ("Floorplan", "Clock tree and scan")
SPARE_PREFIX = "spare_"
UTILIZATION_TOLERANCE = 2.0  # percentage points around the start target
TOP_LAYER = 6                # M1 to M6 for the slice
EDGE_SNAP_UM = 0.05          # SRAM to core edge, and SRAM to SRAM
MIN_STRIP_UM = 14.0          # rows narrower than this get no taps


def read_lef(paths):
    """Size, pins and their directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def statements(text, section):
    """The ';'-ended statements of one DEF section, as word lists."""
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.split() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5])
        design["components"][name] = {"master": master, "place": place}

    for words in statements(text, "PINS"):
        pin = {"net": words[words.index("NET") + 1], "layer": None, "place": None}
        if "LAYER" in words:
            pin["layer"] = words[words.index("LAYER") + 1]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                pin["place"] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
        design["pins"][words[1]] = pin

    for words in statements(text, "NETS"):
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design["nets"][words[1]] = connections

    for words in statements(text, "BLOCKAGES"):
        if words[1] == "PLACEMENT" and "RECT" in words:
            at = words.index("RECT")
            box = [float(words[at + i]) / units for i in (2, 3, 6, 7)]
            design["blockages"].append(box)

    for words in statements(text, "SPECIALNETS"):
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and at + 1 < len(words) and words[at + 1].startswith("M"):
                design["special_layers"].add(words[at + 1])
    return design


# Pin edges face each other across the channel in these pairs of orientations
DEF_ORIENTS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bbox(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def check_chains(placed, masters, settings, report):
    """Scan chains, traced from the scan inputs."""
    flop_from, flop_to = settings["SCAN_SWAP"].split()
    scan_data, scan_output = settings["SCAN_DATA"], settings["SCAN_OUTPUT"]
    loads = defaultdict(list)
    driver = {}
    for net, connections in placed["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                continue
            direction = masters[placed["components"][component]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    pin_net = {}
    for net, connections in placed["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    port_net = {name: pin["net"] for name, pin in placed["pins"].items()}

    chains = settings["SCAN_CHAINS"].split()
    expected = [(chains[i], int(chains[i + 1]), int(chains[i + 2])) for i in range(0, len(chains), 3)]
    scan_flops = {name for name, c in placed["components"].items() if c["master"].startswith(flop_to)}
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    plain_flops = [name for name, c in placed["components"].items() if c["master"].startswith(flop_from)
                   and not any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in excluded)]
    report.result("scan swap", not plain_flops, f"{len(scan_flops)} scan flops, {len(plain_flops)} flops left plain")

    def clock_root(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [c[1] for c in placed["nets"].get(net, []) if c[0] == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            cell, _ = driver[net]
            pins = masters[placed["components"][cell]["master"]]["pins"]
            inputs = [p for p in ("CLK", "A") if p in pins]
            net = pin_net.get((cell, inputs[0])) if inputs else None
        return None

    # Scan inputs that a net reaches, directly or through buffers and inverters
    def scan_followers(net):
        found, front, visited = [], [net], set()
        while front:
            current = front.pop()
            if current in visited:
                continue
            visited.add(current)
            for component, pin in loads.get(current, []):
                master = placed["components"][component]["master"]
                if pin == scan_data and component in scan_flops and component not in seen:
                    found.append(component)
                elif pin == "A" and re.match(r"(BUF|INV)", master) and (component, "Y") in pin_net:
                    front.append(pin_net[(component, "Y")])
        return found

    seen = set()
    lengths = []
    chain_ends = {}
    for clock, count, first in expected:
        for bit in range(first, first + count):
            name = f"{settings['SCAN_IN']}[{bit}]"
            net = port_net.get(name)
            chain = []
            domains = set()
            while net is not None:
                followers = scan_followers(net)
                if not followers:
                    break
                flop = followers[0]
                seen.add(flop)
                chain.append(flop)
                domains.add(clock_root(flop))
                net = pin_net.get((flop, scan_output))
            # The chain's last scan output reaches its port through buffers
            # and inverters, which timing repair may have added in pairs
            out_ports, front, visited = [], [net] if net is not None else [], set()
            while front and len(visited) < 64:
                current = front.pop(0)
                if current in visited:
                    continue
                visited.add(current)
                out_ports += [p for c, p in placed["nets"].get(current, []) if c == "PIN"]
                for component, pin in loads.get(current, []):
                    if pin == "A" and re.match(r"(BUF|INV)", placed["components"][component]["master"]) \
                            and (component, "Y") in pin_net:
                        front.append(pin_net[(component, "Y")])
            lengths.append(len(chain))
            chain_ends[bit] = (chain[0], chain[-1], frozenset(chain)) if chain else None
            report.result(f"chain {bit}", 0 < len(chain) <= int(settings["SCAN_MAX_LENGTH"])
                          and domains == {clock} and f"{settings['SCAN_OUT']}[{bit}]" in out_ports,
                          f"{len(chain)} flops on {' '.join(sorted(str(d) for d in domains))}, "
                          f"ends at {' '.join(out_ports) or 'nothing'}")
    # Spare flip-flops stay off the chains, since their clocks are tied
    spares = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    stray = len(scan_flops - seen - spares)
    found = len([length for length in lengths if length])
    report.result("chain count", found == sum(c for _, c, _ in expected) and stray == 0,
                  f"{found} chains, {stray} scan flops on no chain")
    chained_spares = sorted(spares & seen)
    report.result("spare flops", not chained_spares,
                  f"{len(spares)} spare flops, {len(chained_spares)} of them on a chain"
                  + (f" ({', '.join(chained_spares[:3])})" if chained_spares else ""))
    return chain_ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="flow settings of the level (JSON)")
    parser.add_argument("--start", help="DEF at the start of placement, scan flops in")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains-only", action="store_true", help="check the scan chains alone, on any level")
    parser.add_argument("--ends-from", help="DEF whose chains must have the same flops at both ends")
    args = parser.parse_args()
    if not args.chains_only and not args.start:
        parser.error("--start is needed unless --chains-only is given")

    settings = json.load(open(args.settings))
    masters = read_lef(args.lef)
    report = Report()
    print(f"check_floorplan: {settings['LEVEL']}, {args.placed}")
    if args.chains_only:
        chain_ends = check_chains(read_def(args.placed), masters, settings, report)
        if args.ends_from:
            print(f"check_floorplan: chain ends of {args.ends_from}")
            before = check_chains(read_def(args.ends_from), masters, settings, Report())
            for bit in sorted(before):
                now = chain_ends.get(bit)
                same = before[bit] is not None and now == before[bit]
                report.result(f"chain {bit} ends", same, "the same flops, first and last flop" if same else
                              f"{before[bit] and before[bit][:2]} with {before[bit] and len(before[bit][2])} flops before, "
                              f"{now and now[:2]} with {now and len(now[2])} now")
        print(f"check_floorplan: {report.failures} failed")
        return 1 if report.failures else 0

    # Utilization at the start, cells and macros over the core
    start = read_def(args.start)
    margin = float(settings["CORE_MARGIN"])
    die = start["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in start["components"].items():
        width, height = masters[component["master"]]["size"]
        used += width * height
    utilization = 100.0 * used / core_area
    target = float(settings["UTILIZATION"])
    report.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% at the start, target {target:.0f}% +- {UTILIZATION_TOLERANCE}")

    placed = read_def(args.placed)
    die = placed["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)

    # SRAMs: face-to-face pairs along the north edge, backs abutting
    srams = sorted((bbox(c, masters), c["place"][2], name)
                   for name, c in placed["components"].items() if c["master"] == settings["SRAM_CELL"])
    orients = settings["MACRO_ORIENTS"].split()
    channel = float(settings["SRAM_CHANNEL"])
    report.result("sram count", len(srams) == 8, f"{len(srams)} SRAMs, 8 expected")
    pairs = [srams[i:i + 2] for i in range(0, len(srams) - 1, 2)]
    channels = []
    for index, pair in enumerate(pairs):
        (left, left_orient, left_name), (right, right_orient, right_name) = pair
        expected = [DEF_ORIENTS.get(orient) for orient in orients]
        report.result(f"pair {index} orientation", [left_orient, right_orient] == expected
                      and None not in expected and len(expected) == 2,
                      f"{left_name} {left_orient}, {right_name} {right_orient}, "
                      f"{' and '.join(str(orient) for orient in expected)} expected")
        gap = right[0] - left[2]
        report.result(f"pair {index} channel", abs(gap - channel) < EDGE_SNAP_UM and left[1] == right[1],
                      f"{gap:.3f} um between the pin edges, {channel} expected")
        channels.append((left[2], left[1], right[0], left[3]))
        if index + 1 < len(pairs):
            back = pairs[index + 1][0][0][0] - right[2]
            report.result(f"pair {index} back", abs(back) < EDGE_SNAP_UM, f"{back:.3f} um to the next pair")
    if srams:
        north = max(abs(core[3] - box[3]) for box, _, _ in srams)
        report.result("north edge", north < EDGE_SNAP_UM, f"SRAM tops within {north:.3f} um of the core top")

    # Row against the west edge, with one strip of rows east of it
    if srams and settings.get("SRAM_ALIGN") == "west":
        west = min(box[0] for box, _, _ in srams) - core[0]
        east = core[2] - max(box[2] for box, _, _ in srams)
        expected = float(settings["SRAM_WEST"])
        report.result("west edge", abs(west - expected) < EDGE_SNAP_UM,
                      f"SRAM row {west:.3f} um from the core's west edge, {expected} expected")
        report.result("east strip", east >= MIN_STRIP_UM,
                      f"{east:.3f} um of core east of the SRAM row, at least {MIN_STRIP_UM} for rows with taps")

    # Channels kept for wires
    for index, box in enumerate(channels):
        covered = any(b[0] <= box[0] + 1e-3 and b[1] <= box[1] + 1e-3 and b[2] >= box[2] - 1e-3 and b[3] >= box[3] - 1e-3
                      for b in placed["blockages"])
        report.result(f"channel {index} blockage", covered, "placement blockage over the channel" if covered
                      else "no placement blockage covers the channel")
        inside = [name for name, c in placed["components"].items()
                  if c["place"] and c["master"] != settings["SRAM_CELL"] and overlaps(bbox(c, masters), box)]
        report.result(f"channel {index} empty", not inside,
                      f"{len(inside)} cells in the channel" + (f", first {inside[0]}" if inside else ""))

    # Pins on the south edge, on the allowed layers
    off_edge = [name for name, pin in placed["pins"].items()
                if pin["place"] and pin["net"] not in ("VDD", "VSS") and abs(pin["place"][1] - die[1]) > 0.5]
    report.result("pin side", not off_edge, f"{len(off_edge)} signal pins off the south edge"
                  + (f", first {off_edge[0]}" if off_edge else ""))
    high = sorted({pin["layer"] for pin in placed["pins"].values()
                   if layer_number(pin["layer"]) is None or layer_number(pin["layer"]) > TOP_LAYER})
    report.result("pin layers", not high, "pins on M1 to M6" if not high else "pins on " + " ".join(high))
    supply = {pin["net"] for pin in placed["pins"].values() if pin["layer"] == f"M{TOP_LAYER}"}
    report.result("supply pins", {"VDD", "VSS"} <= supply, f"supply pins on M{TOP_LAYER}: {' '.join(sorted(supply))}")

    # Pin order: controls, then each lane's input byte before its output byte
    def x_of(name):
        return placed["pins"][name]["place"][0] if name in placed["pins"] and placed["pins"][name]["place"] else None
    lanes = len([p for p in placed["pins"] if p.startswith("hdr_in_data[")]) // 8
    sequence = ["hdr_in_valid", "hdr_in_pass", "hdr_out_valid"]
    for lane in range(lanes):
        sequence += [f"hdr_in_data[{8 * lane + b}]" for b in range(8)]
        sequence += [f"hdr_out_data[{8 * lane + b}]" for b in range(8)]
    xs = [x_of(name) for name in sequence]
    ordered = None not in xs and all(a < b for a, b in zip(xs, xs[1:])) and lanes > 0
    report.result("pin order", ordered, f"controls then {lanes} byte lanes, input byte before output byte"
                  if ordered else "the header pins are out of the band's order")

    # Routing layers of the flow and of the supply wiring
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        low, high_layer = (layer_number(layer) for layer in settings[key].split("-"))
        report.result(key.lower().replace("_", " "), low is not None and high_layer is not None
                      and 1 <= low <= high_layer <= TOP_LAYER, f"{settings[key]}, M1 to M{TOP_LAYER} allowed")
    special = sorted(placed["special_layers"], key=lambda l: layer_number(l) or 99)
    report.result("supply layers", all((layer_number(l) or 99) <= TOP_LAYER for l in special),
                  "supply wiring on " + " ".join(special))

    check_chains(placed, masters, settings, report)

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
