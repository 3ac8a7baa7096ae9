#!/usr/bin/env python3
"""Release figures from the census reports and the sign-off reports."""
import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ["tcpnorm_slice", "tcpnorm"]
CORNERS = ["SS", "FF"]
POWER = [
    ("total", "power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
]
NUMBER = r"(-?\d+\.\d+)"
OPTIONAL = r"(-?\d+\.\d+|-)"


class Failure(Exception):
    pass


def progress(message):
    print(f"release figures: {message}", file=sys.stderr, flush=True)


def read_lines(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    progress(f"reading {path}")
    return path.read_text().splitlines()


def parse(path, rules):
    """Match every line of a report against (pattern, handler) rules, first match wins."""
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        for pattern, handler in rules:
            match = re.fullmatch(pattern, line.rstrip())
            if match:
                handler(*match.groups())
                break
        else:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")


def require(found, keys, path):
    for key in keys:
        if key not in found:
            raise Failure(f"{path} has no '{key}' line")


# Hold census
def read_hold(path):
    found = {"classes": {}}

    def header(*_):
        found["header"] = True

    def old_header():
        raise Failure(f"{path} has no area column, so it was written before the census had one")

    def class_line(name, buffers, endpoints, area):
        found["classes"][name] = (int(buffers), float(area))

    rules = [
        (r"Hold buffers of (.+) \((slice|top)\), cells named (\S+)", lambda *_: found.setdefault("title", True)),
        (r"class\s+buffers\s+endpoints\s+area um2", header),
        (r"class\s+buffers\s+endpoints", old_header),
        (r"total\s+(\d+)", lambda total: found.setdefault("total", int(total))),
        (r"hold buffer area " + NUMBER + " um2", lambda area: found.setdefault("area", float(area))),
        (r"(.+?)\s+(\d+)\s+(\d+)\s+" + NUMBER, class_line),
    ]
    parse(path, rules)
    require(found, ["title", "header", "total", "area"], path)
    if not found["classes"]:
        raise Failure(f"{path} lists no class")
    counted = sum(buffers for buffers, _ in found["classes"].values())
    if counted != found["total"]:
        raise Failure(f"{path}: the classes hold {counted} buffers and the total is {found['total']}")
    return found


# Clock census
def read_clock(path):
    found = {"tree": {}, "arrivals": {}, "pins": [], "cells": {}}

    def title(database, level, corner, clock):
        found.update(level=level, corner=corner, clock=clock)

    def tree(kind, cells, area):
        found["tree"][kind] = (int(cells), float(area))

    def arrivals(group, pins, earliest, mean, latest):
        values = [None if value == "-" else float(value) for value in (earliest, mean, latest)]
        if int(pins) and None in values:
            raise Failure(f"{path}: {group} has {pins} pins and no arrival")
        found["arrivals"][group] = (int(pins), *values)

    def pin(name, kind, arrival, lead):
        found["pins"].append((name, kind, float(arrival), float(lead)))

    def cells(group, count, area):
        found["cells"][group] = (int(count), float(area))

    rules = [
        (r"Clock census of (.+) \((slice|top)\) at (\S+), clock (\S+)", title),
        (r"Parasitics (.+)", lambda spef: found.setdefault("spef", spef)),
        (r"Arrivals are the mean of the early and late rising arrival\. Wire length is the sum of dbWire lengths\.",
         lambda: None),
        (r"clock tree\s+cells\s+area um2", lambda: None),
        (r"(buffers|inverters|clock gates)\s+(\d+)\s+" + NUMBER, tree),
        (r"other loads\s+(\d+)", lambda count: found.setdefault("other loads", int(count))),
        (r"clock nets\s+(\d+)", lambda count: found.setdefault("clock nets", int(count))),
        (r"clock wire length um\s+" + NUMBER, lambda length: found.setdefault("wire length", float(length))),
        (r"arrival ps\s+pins\s+earliest\s+mean\s+latest", lambda: None),
        (r"(registers|SRAM clock pins|slice clock pins)\s+(\d+)\s+" + r"\s+".join([OPTIONAL] * 3), arrivals),
        (r"macro clock pin\s+kind\s+arrival ps\s+lead ps", lambda: None),
        (r"(\S+)\s+(sram|slice)\s+" + NUMBER + r"\s+" + NUMBER, pin),
        (r"spread\s+ps", lambda: None),
        (r"latest register less earliest macro\s+" + NUMBER, lambda ps: found.setdefault("spread macros", float(ps))),
        (r"registers and macros, latest less earliest\s+" + NUMBER,
         lambda ps: found.setdefault("spread all", float(ps))),
        (r"cells\s+cells\s+area um2", lambda: None),
        (r"(standard cells|LVT cells|taps|fill|macros)\s+(\d+)\s+" + NUMBER, cells),
    ]
    parse(path, rules)
    require(found, ["level", "spef", "other loads", "clock nets", "wire length", "spread macros", "spread all"], path)
    for group, keys in [("tree", ["buffers", "inverters", "clock gates"]),
                        ("arrivals", ["registers", "SRAM clock pins", "slice clock pins"]),
                        ("cells", ["standard cells", "LVT cells", "taps", "fill", "macros"])]:
        require(found[group], keys, path)
    if not found["arrivals"]["registers"][0] or not found["pins"]:
        raise Failure(f"{path} has no register or macro clock pin")
    return found


# Cell counts
def read_counts(path):
    found = {}
    rules = [
        (r"cell counts: reading (.+)", lambda _: None),
        (r"layout\s+cells\s+taps\s+fill\s+macros", lambda: None),
        (r"(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)",
         lambda label, *counts: found.setdefault(label, tuple(int(count) for count in counts))),
    ]
    parse(path, rules)
    return found


# Sign-off report
def read_power(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    progress(f"reading {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{path} has no figures ({error})")
    power = {}
    for label, key in POWER:
        value = figures.get(key)
        if not isinstance(value, (int, float)):
            raise Failure(f"{path}: figures.{key} is {value!r}, not a number")
        power[label] = float(value)
    power["logic"] = power["total"] - power["macro"]
    return power


# One release
def release(folder, reports, levels, corners):
    hold = {level: read_hold(folder / f"hold_census_{level}.txt") for level in levels}
    clock = {(level, corner): read_clock(folder / f"clock_census_{level}_{corner}.txt")
             for level in levels for corner in corners}
    counts = read_counts(folder / "cell_counts.txt")
    power = {level: read_power(reports.get(level, folder / f"signoff_{level}.json")) for level in levels}
    for level in levels:
        for stage in ("place", "final"):
            if f"{level}_{stage}" not in counts:
                raise Failure(f"{folder / 'cell_counts.txt'} has no row {level}_{stage}")
        first = clock[(level, corners[0])]
        for corner in corners[1:]:
            other = clock[(level, corner)]
            for key in ("tree", "cells", "wire length", "clock nets"):
                if other[key] != first[key]:
                    raise Failure(f"the {key} of {level} differ between {corners[0]} and {corner}")
        if first["cells"]["standard cells"][0] != counts[f"{level}_final"][0]:
            progress(f"{level} has {first['cells']['standard cells'][0]} standard cells in the sign-off layout "
                     f"and {counts[f'{level}_final'][0]} in the final layout")
    return topics(hold, clock, counts, power, levels, corners)


def topics(hold, clock, counts, power, levels, corners):
    """Return [(title, row heading, [row, ...], [column, ...], {(row, column): (value, decimals)})]."""
    result = []

    # Hold buffers
    classes = []
    for level in levels:
        classes += [name for name in hold[level]["classes"] if name not in classes]
    values = {}
    for level in levels:
        for name in classes:
            buffers, area = hold[level]["classes"].get(name, (0, 0.0))
            values[(name, f"{level} buffers")] = (buffers, 0)
            values[(name, f"{level} area um2")] = (area, 1)
        values[("total", f"{level} buffers")] = (hold[level]["total"], 0)
        values[("total", f"{level} area um2")] = (hold[level]["area"], 1)
    columns = [f"{level} {name}" for level in levels for name in ("buffers", "area um2")]
    result.append(("Hold buffers by class", "class", classes + ["total"], columns, values))

    # Cells and area
    values = {}
    for level in levels:
        census = clock[(level, corners[0])]["cells"]
        place, final = counts[f"{level}_place"], counts[f"{level}_final"]
        values[(level, "cells at placement")] = (place[0], 0)
        values[(level, "cells")] = (final[0], 0)
        values[(level, "cell area um2")] = (census["standard cells"][1], 1)
        values[(level, "taps")] = (final[1], 0)
        values[(level, "fill")] = (final[2], 0)
        values[(level, "macros")] = (final[3], 0)
        values[(level, "macro area um2")] = (census["macros"][1], 1)
    columns = ["cells at placement", "cells", "cell area um2", "taps", "fill", "macros", "macro area um2"]
    result.append(("Cells and area", "level", levels, columns, values))

    # Clock tree
    values = {}
    for level in levels:
        census = clock[(level, corners[0])]
        for kind in ("buffers", "inverters", "clock gates"):
            cells, area = census["tree"][kind]
            values[(level, kind)] = (cells, 0)
            values[(level, f"{kind} um2")] = (area, 2)
        values[(level, "other loads")] = (census["other loads"], 0)
        values[(level, "nets")] = (census["clock nets"], 0)
        values[(level, "wire um")] = (census["wire length"], 1)
    columns = ["buffers", "buffers um2", "inverters", "inverters um2", "clock gates", "clock gates um2",
               "other loads", "nets", "wire um"]
    result.append(("Clock tree", "level", levels, columns, values))

    # Clock arrivals
    values = {}
    rows = []
    for level in levels:
        for corner in corners:
            census = clock[(level, corner)]
            row = f"{level} {corner}"
            rows.append(row)
            _, earliest, mean, latest = census["arrivals"]["registers"]
            leads = [lead for *_, lead in census["pins"]]
            macro_times = [arrival for _, _, arrival, _ in census["pins"]]
            values[(row, "registers earliest")] = (earliest, 1)
            values[(row, "registers mean")] = (mean, 1)
            values[(row, "registers latest")] = (latest, 1)
            values[(row, "macros earliest")] = (min(macro_times), 1)
            values[(row, "macros latest")] = (max(macro_times), 1)
            values[(row, "least lead")] = (min(leads), 1)
            values[(row, "most lead")] = (max(leads), 1)
            values[(row, "spread to macros")] = (census["spread macros"], 1)
            values[(row, "spread all")] = (census["spread all"], 1)
    columns = ["registers earliest", "registers mean", "registers latest", "macros earliest", "macros latest",
               "least lead", "most lead", "spread to macros", "spread all"]
    result.append(("Clock arrivals in ps", "level and corner", rows, columns, values))

    # Macro clock pins
    for level in levels:
        values = {}
        rows = []
        for corner in corners:
            for name, _, arrival, lead in clock[(level, corner)]["pins"]:
                if name not in rows:
                    rows.append(name)
                values[(name, f"{corner} arrival")] = (arrival, 1)
                values[(name, f"{corner} lead")] = (lead, 1)
        columns = [f"{corner} {name}" for corner in corners for name in ("arrival", "lead")]
        kind = "SRAM" if clock[(level, corners[0])]["level"] == "slice" else "slice"
        result.append((f"{kind} clock pins of {level} in ps", "pin", rows, columns, values))

    # Power
    values = {}
    for level in levels:
        for label in [label for label, _ in POWER] + ["logic"]:
            values[(level, label)] = (power[level][label], 3)
    columns = [label for label, _ in POWER] + ["logic"]
    result.append(("Power in mW", "level", levels, columns, values))

    # LVT cells
    values = {}
    for level in levels:
        census = clock[(level, corners[0])]["cells"]
        lvt, standard = census["LVT cells"], census["standard cells"]
        values[(level, "LVT cells")] = (lvt[0], 0)
        values[(level, "LVT area um2")] = (lvt[1], 2)
        values[(level, "cells")] = (standard[0], 0)
        values[(level, "area um2")] = (standard[1], 1)
        values[(level, "LVT cells %")] = (100.0 * lvt[0] / standard[0], 2)
        values[(level, "LVT area %")] = (100.0 * lvt[1] / standard[1], 2)
    columns = ["LVT cells", "LVT area um2", "cells", "area um2", "LVT cells %", "LVT area %"]
    result.append(("LVT cells", "level", levels, columns, values))
    return result


# Tables
def number(entry):
    if entry is None:
        return "-"
    value, decimals = entry
    return f"{value:.{decimals}f}"


def table(title, header, rows):
    widths = [max(len(line[index]) for line in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule]
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        cells = [cell.rjust(width) if re.fullmatch(r"[-+]?\d+(\.\d+)?|-", cell) else cell.ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def single(figures):
    out = []
    for title, heading, rows, columns, values in figures:
        body = [[row] + [number(values.get((row, column))) for column in columns] for row in rows]
        out.append(table(title, [heading] + columns, body))
    return out


def compare(before, after):
    out = []
    for (title, heading, rows, columns, old), (_, _, new_rows, new_columns, new) in zip(before, after):
        body = []
        for row in rows + [row for row in new_rows if row not in rows]:
            for column in columns + [column for column in new_columns if column not in columns]:
                first, second = old.get((row, column)), new.get((row, column))
                if first is None and second is None:
                    continue
                change = "-"
                if first is not None and second is not None:
                    decimals = max(first[1], second[1])
                    change = f"{second[0] - first[0]:+.{decimals}f}"
                body.append([row, column, number(first), number(second), change])
        out.append(table(title, [heading, "figure", "before", "after", "change"], body))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, help="folder of one release's reports")
    parser.add_argument("--before", type=Path, help="folder of the earlier release")
    parser.add_argument("--after", type=Path, help="folder of the later release")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE",
                        help="sign-off report.json of a level (default DIR/signoff_LEVEL.json)")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()

    try:
        reports = {}
        for item in args.report:
            level, _, path = item.partition("=")
            if not path or level not in args.levels:
                raise Failure(f"'{item}' is not LEVEL=FILE for one of {', '.join(args.levels)}")
            reports[level] = Path(path)
        if args.dir and not (args.before or args.after):
            title = f"Release figures of {args.dir}"
            tables = single(release(args.dir, reports, args.levels, args.corners))
        elif args.before and args.after and not args.dir:
            if reports:
                raise Failure("--report goes with --dir only; each compared folder holds its signoff_LEVEL.json")
            title = f"Release figures, {args.before} before and {args.after} after"
            tables = compare(release(args.before, {}, args.levels, args.corners),
                             release(args.after, {}, args.levels, args.corners))
        else:
            raise Failure("give --dir, or --before and --after")
    except Failure as error:
        print(f"FAIL release figures: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"FAIL release figures: {error}", file=sys.stderr)
        return 1

    print("\n".join([title, "=" * len(title), ""] + tables))
    progress(f"{len(tables)} tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
