#!/usr/bin/env python3
"""Placeholder views of a slice (tcpnorm_slice or tcpnorm6_slice) for the top before its abstract exists"""

import argparse
import math
import pathlib
import re
import sys

SITE_W = 0.054
ROW_H = 0.270
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_W = 0.024
PIN_DEPTH = 0.480
# Cell name of the slice, from --name
NAME = "tcpnorm_slice"


def slice_ports(interface):
    """Read the slice's port table from the interface description."""
    text = interface.read_text()
    start = text.index("Ports of the slice")
    end = text.index("\nRegisters\n", start)
    ports = []
    for line in text[start:end].splitlines():
        match = re.match(r"``(\w+)``\s+(in|out)\s+(\d+)", line)
        if match:
            name, direction, width = match.groups()
            ports.append((name, "input" if direction == "in" else "output", int(width)))
    if not ports:
        sys.exit("slice_placeholder: no port table found in %s" % interface)
    return ports


def bits(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, direction
        else:
            for index in range(width):
                yield "%s[%d]" % (name, index), direction


def edge_order(ports):
    """Pins as the slice floorplan orders them: test and reset pins at the
    west end, the header controls, then the byte lanes with the clock in the
    middle."""
    widths = {name: width for name, _, width in ports}
    directions = {name: direction for name, direction, _ in ports}

    def expand(name):
        if name not in widths:
            return []
        if widths[name] == 1:
            return [(name, directions[name])]
        return [("%s[%d]" % (name, index), directions[name]) for index in range(widths[name])]

    order = []
    for name in ("rst_core_n", "test_mode", "scan_en", "scan_in", "scan_out",
                 "hdr_in_valid", "hdr_in_pass", "hdr_in_meta", "hdr_in_offset",
                 "hdr_out_valid", "hdr_out_verdict"):
        order += expand(name)
    lanes = widths["hdr_in_data"] // 8
    for lane in range(lanes):
        if lane == lanes // 2:
            order += expand("clk_core")
        for name in ("hdr_in_data", "hdr_out_data"):
            order += [("%s[%d]" % (name, 8 * lane + bit), directions[name]) for bit in range(8)]
    return order


def write_lef(path, width, height, order):
    tracks = int(math.floor((width - 2 * M5_OFFSET) / M5_PITCH))
    step = max(1, tracks // len(order))
    if step * len(order) > tracks:
        sys.exit("slice_placeholder: %d pins do not fit on %.3f um" % (len(order), width))
    first = (tracks - step * (len(order) - 1)) // 2
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO %s" % NAME,
        "  CLASS BLOCK ;",
        "  FOREIGN %s 0 0 ;" % NAME,
        "  ORIGIN 0 0 ;",
        "  SIZE %.3f BY %.3f ;" % (width, height),
        "  SYMMETRY X Y ;",
    ]
    for number, (name, direction) in enumerate(order):
        x = M5_OFFSET + (first + number * step) * M5_PITCH
        lines += [
            "  PIN %s" % name,
            "    DIRECTION %s ;" % direction.upper(),
            "    USE %s ;" % ("CLOCK" if name == "clk_core" else "SIGNAL"),
            "    PORT",
            "      LAYER M5 ;",
            "      RECT %.3f 0.000 %.3f %.3f ;" % (x - PIN_W / 2, x + PIN_W / 2, PIN_DEPTH),
            "    END",
            "  END %s" % name,
        ]

    # Supply straps on M6 across the block, alternating every 2.16 um
    for net, use, first_y in (("VDD", "POWER", 2.16), ("VSS", "GROUND", 3.24)):
        lines += ["  PIN %s" % net, "    DIRECTION INOUT ;", "    USE %s ;" % use, "    PORT",
                  "      LAYER M6 ;"]
        y = first_y
        while y + 0.288 < height - 1.0:
            lines.append("      RECT 0.500 %.3f %.3f %.3f ;" % (y, width - 0.5, y + 0.288))
            y += 2.16
        lines += ["    END", "  END %s" % net]

    # Routing inside the block uses M1 to M6, so M7 and above stay open
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M6"):
        lines += ["    LAYER %s ;" % layer, "      RECT 0.000 0.000 %.3f %.3f ;" % (width, height)]
    lines += ["    LAYER M5 ;", "      RECT 0.000 %.3f %.3f %.3f ;" % (PIN_DEPTH + 0.5, width, height)]
    lines += ["  END", "END %s" % NAME, "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_liberty(path, ports, width, height, period, input_share, output_share):
    bus_types = sorted({w for _, _, w in ports if w > 1})
    lines = [
        "library (%s_placeholder) {" % NAME,
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  leakage_power_unit : "1nW" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        "  capacitive_load_unit (1, ff) ;",
        "  nom_process : 1 ;",
        "  nom_voltage : 0.63 ;",
        "  nom_temperature : 100 ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
        "  slew_derate_from_library : 1 ;",
        "  default_max_transition : 320 ;",
    ]
    for bus_width in bus_types:
        lines += [
            "  type (bus_%d) {" % bus_width,
            "    base_type : array ;",
            "    data_type : bit ;",
            "    bit_width : %d ;" % bus_width,
            "    bit_from : %d ;" % (bus_width - 1),
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    lines += [
        "  cell (%s) {" % NAME,
        "    area : %.3f ;" % (width * height),
        "    dont_use : true ;",
        "    dont_touch : true ;",
        "    interface_timing : true ;",
        '    pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; }',
        '    pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; }',
    ]

    def timing(direction, name):
        if name == "clk_core":
            return ["      clock : true ;", "      capacitance : 2.0 ;"]
        if direction == "input":
            return [
                "      capacitance : 1.0 ;",
                "      timing () {",
                '        related_pin : "clk_core" ;',
                "        timing_type : setup_rising ;",
                '        rise_constraint (scalar) { values ("%.1f") ; }' % (period * input_share),
                '        fall_constraint (scalar) { values ("%.1f") ; }' % (period * input_share),
                "      }",
                "      timing () {",
                '        related_pin : "clk_core" ;',
                "        timing_type : hold_rising ;",
                '        rise_constraint (scalar) { values ("0.0") ; }',
                '        fall_constraint (scalar) { values ("0.0") ; }',
                "      }",
            ]
        return [
            "      max_capacitance : 40.0 ;",
            "      timing () {",
            '        related_pin : "clk_core" ;',
            "        timing_type : rising_edge ;",
            '        cell_rise (scalar) { values ("%.1f") ; }' % (period * output_share),
            '        cell_fall (scalar) { values ("%.1f") ; }' % (period * output_share),
            '        rise_transition (scalar) { values ("20.0") ; }',
            '        fall_transition (scalar) { values ("20.0") ; }',
            "      }",
        ]

    for name, direction, bus_width in ports:
        if bus_width == 1:
            lines += ["    pin (%s) {" % name, "      direction : %s ;" % direction]
            lines += timing(direction, name)
            lines.append("    }")
        else:
            lines += ["    bus (%s) {" % name, "      bus_type : bus_%d ;" % bus_width,
                      "      direction : %s ;" % direction]
            lines += timing(direction, name)
            lines.append("    }")
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def write_stub(path, ports):
    lines = ["(* blackbox *)", "module %s (" % NAME]
    body = []
    for name, direction, width in ports:
        vector = "" if width == 1 else "[%d:0] " % (width - 1)
        body.append("  %s wire %s%s" % (direction, vector, name))
    lines.append(",\n".join(body))
    lines += [");", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", default="tcpnorm_slice", help="cell name of the slice")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--width", type=float, default=132.0)
    parser.add_argument("--height", type=float, default=98.0)
    parser.add_argument("--period", type=float, default=1176.0)
    parser.add_argument("--input-share", type=float, default=0.5,
                        help="part of the period that the slice keeps after its inputs")
    parser.add_argument("--output-share", type=float, default=0.5,
                        help="part of the period that the slice keeps ahead of its outputs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    global NAME
    NAME = args.name

    ports = slice_ports(pathlib.Path(args.interface))
    width = round(args.width / SITE_W) * SITE_W
    height = round(args.height / ROW_H) * ROW_H
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    order = edge_order(ports)
    if sorted(order) != sorted(bits(ports)):
        sys.exit("slice_placeholder: pin order lost or repeated a pin")

    print("slice_placeholder: %d pins on a %.3f x %.3f um block" % (len(order), width, height))
    write_lef(out / (NAME + ".lef"), width, height, order)
    write_liberty(out / (NAME + ".lib"), ports, width, height, args.period, args.input_share, args.output_share)
    write_stub(out / (NAME + ".v"), ports)
    print("slice_placeholder: wrote %s" % out)


if __name__ == "__main__":
    main()
