#!/usr/bin/env python3
"""Scan shift simulation of every chain"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

# Cell classes of the kit, by master name
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICGx")
SCAN_DATA, SCAN_ENABLE, SCAN_OUTPUT = "SI", "SE", "QN"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # (name, direction, msb, lsb) in declaration order
        self.ranges = {}          # declared buses
        self.instances = {}       # name -> (master, {pin: [bits, msb first]})
        self.assigns = {}         # left bit -> right bit
        self._drivers = None

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


def parse_expression(tokens, at, module):
    """Bits of one connection, msb first, and the position after it."""
    token = tokens[at]
    if token == "{":
        bits = []
        at += 1
        while tokens[at] != "}":
            if tokens[at] == ",":
                at += 1
                continue
            more, at = parse_expression(tokens, at, module)
            bits.extend(more)
        return bits, at + 1
    if "'" in token:
        width, value = token.split("'", 1)
        base = value.lstrip("sS")[0].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        width = int(width) if width else 32
        if base == "b":
            text = digits
        elif base == "h":
            text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
        else:
            text = format(int(digits), "b")
        text = text.rjust(width, "0")[-width:]
        return ["1'b" + c.lower() for c in text], at + 1
    if token.isdigit():
        return ["1'b" + c for c in format(int(token), "032b")], at + 1
    name = token
    if at + 1 < len(tokens) and tokens[at + 1] == "[":
        if tokens[at + 3] == ":":
            msb, lsb = int(tokens[at + 2]), int(tokens[at + 4])
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)], at + 6
        return ["%s[%s]" % (name, tokens[at + 2])], at + 4
    return module.port_bits(name), at + 1


def read_netlist(paths):
    """Modules of structural Verilog files, by name."""
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError("no netlist at %s" % path)
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        at = 0
        module = None
        while at < len(tokens):
            token = tokens[at]
            if module is None:
                if token != "module":
                    raise NetlistError("%s: expected a module, found '%s'" % (path, token))
                module = Module(tokens[at + 1])
                at = tokens.index(";", at) + 1
                continue
            if token == "endmodule":
                modules[module.name] = module
                module = None
                at += 1
                continue
            end = tokens.index(";", at)
            words = tokens[at:end]
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                rest = words[1:]
                msb = lsb = None
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if token in ("input", "output", "inout"):
                        module.ports.append((name, token, msb, lsb))
            elif token == "assign":
                equal = words.index("=")
                left, _ = parse_expression(words, 1, module)
                right, _ = parse_expression(words, equal + 1, module)
                if len(left) != len(right):
                    raise NetlistError("%s: assign of %d bits from %d" % (module.name, len(left), len(right)))
                module.assigns.update(zip(left, right))
            elif len(words) >= 3:
                master = token
                name_at = 1
                if words[1] == "#":
                    depth, name_at = 0, 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(words[name_at], 0)
                        name_at += 1
                        if depth == 0:
                            break
                name = words[name_at]
                pins = {}
                pos = name_at + 2
                while pos < len(words) - 1:
                    if words[pos] == ".":
                        pin = words[pos + 1]
                        if words[pos + 3] == ")":
                            pins[pin] = []
                            pos += 4
                        else:
                            bits, pos = parse_expression(words, pos + 3, module)
                            pins[pin] = bits
                            pos += 1
                    else:
                        pos += 1
                module.instances[name] = (master, pins)
            at = end + 1
        if module is not None:
            raise NetlistError("%s: module %s has no endmodule" % (path, module.name))
    return modules


def read_cell_pins(paths):
    """Directions of the pins of every cell or macro model."""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule\b",
                                 text, re.S):
            name, header, body = match.groups()
            header = header or ""
            pins = {}
            for part in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                for word in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[.*?\]", " ", part.group(2))):
                    if word not in ("wire", "reg", "logic", "signed"):
                        pins[word] = part.group(1)
            for part in re.finditer(r"\b(input|output|inout)\b([^,]*)", header):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[.*?\]", " ", part.group(2)))
                if words:
                    pins[words[-1]] = part.group(1)
            directions[name] = pins
    return directions


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.chains = {}

    def direction(self, master, pin):
        if master in self.modules:
            for name, direction, _, _ in self.modules[master].ports:
                if name == pin:
                    return direction
        return self.cells.get(master, {}).get(pin)

    def drivers(self, module):
        if module._drivers is None:
            drivers = {}
            for name, direction, _, _ in module.ports:
                if direction == "input":
                    for bit in module.port_bits(name):
                        drivers[bit] = ("port", bit, None)
            for inst, (master, pins) in module.instances.items():
                if master not in self.modules and master not in self.cells:
                    raise NetlistError("%s: no model of %s (instance %s)" % (module.name, master, inst))
                for pin, bits in pins.items():
                    if self.direction(master, pin) != "output":
                        continue
                    for index, bit in enumerate(bits):
                        drivers[bit] = ("inst", inst, (pin, index, len(bits)))
            for left, right in module.assigns.items():
                drivers[left] = ("assign", right, None)
            module._drivers = drivers
        return module._drivers

    def pin_bit(self, module, inst, pin, index_from_lsb=0):
        bits = module.instances[inst][1].get(pin, [])
        if not bits:
            return None
        return bits[len(bits) - 1 - index_from_lsb]

    def trace_root(self, module, bit, through_gates, memo):
        """Input port and inversion count behind a clock or enable net."""
        start = bit
        inversions = 0
        for _ in range(10000):
            if bit in memo:
                port, more = memo[bit]
                memo[start] = (port, inversions + more)
                return memo[start]
            kind, what, detail = self.drivers(module).get(bit, (None, None, None))
            if kind == "port":
                memo[start] = (what, inversions)
                return memo[start]
            if kind == "assign":
                bit = what
                continue
            if kind != "inst":
                return ("undriven %s" % bit, inversions)
            master = module.instances[what][0]
            if BUFFER.match(master):
                bit = self.pin_bit(module, what, "A")
            elif INVERTER.match(master):
                inversions += 1
                bit = self.pin_bit(module, what, "A")
            elif through_gates and CLOCK_GATE.match(master):
                bit = self.pin_bit(module, what, "CLK")
            else:
                return ("%s (%s)" % (what.lstrip("\\"), master), inversions)
        raise NetlistError("%s: loop behind %s" % (module.name, start))

    def trace_chain(self, module_name, out_bit, in_port):
        """Flops of one chain from its input port to out_bit, in shift order."""
        key = (module_name, out_bit)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        drivers = self.drivers(module)
        flops, inversions, segments = [], 0, []
        clocks, enables = defaultdict(int), defaultdict(int)
        clock_memo, enable_memo = {}, {}
        bit = out_bit
        visited = set()
        while True:
            if bit in visited:
                raise NetlistError("%s: chain at %s closes a loop" % (module_name, out_bit))
            visited.add(bit)
            kind, what, detail = drivers.get(bit, (None, None, None))
            if kind == "port":
                if not what.startswith(in_port + "["):
                    raise NetlistError("%s: chain at %s starts at port %s" % (module_name, out_bit, what))
                start_port = what
                break
            if kind == "assign":
                bit = what
                continue
            if kind is None:
                raise NetlistError("%s: chain at %s breaks at net %s, which nothing drives" % (module_name, out_bit, bit))
            inst = what
            master, pins = module.instances[inst]
            pin, index, width = detail
            if BUFFER.match(master):
                bit = self.pin_bit(module, inst, "A")
            elif INVERTER.match(master):
                inversions += 1
                bit = self.pin_bit(module, inst, "A")
            elif SCAN_FLOP.match(master) and pin == SCAN_OUTPUT:
                flops.append(inst.lstrip("\\"))
                inversions += 1
                clock = self.trace_root(module, self.pin_bit(module, inst, "CLK"), True, clock_memo)
                clocks[clock] += 1
                enable = self.trace_root(module, self.pin_bit(module, inst, SCAN_ENABLE), False, enable_memo)
                enables[enable] += 1
                bit = self.pin_bit(module, inst, SCAN_DATA)
            elif master in self.modules:
                # Cross a block: its chain on this output, then on from its input
                inner_out = self.modules[master].port_bits(pin)[index]
                inner = self.trace_chain(master, inner_out, in_port)
                in_index = int(re.search(r"\[(\d+)\]$", inner["start"]).group(1))
                segments.append({"instance": inst.lstrip("\\"), "block": master, "chain": in_index,
                                 "length": inner["length"]})
                flops.extend("%s/%s" % (inst.lstrip("\\"), name) for name in reversed(inner["flops"]))
                inversions += inner["inversions"]
                for roots, outer, memo, gates in ((inner["clocks"], clocks, clock_memo, True),
                                                  (inner["enables"], enables, enable_memo, False)):
                    for (port, count), number in roots.items():
                        pin_name = re.sub(r"\[\d+\]$", "", port)
                        offset = 0
                        if pin_name != port:
                            offset = int(re.search(r"\[(\d+)\]$", port).group(1))
                        outer_bit = self.pin_bit(module, inst, pin_name, offset)
                        if outer_bit is None:
                            outer[("unconnected %s/%s" % (inst.lstrip("\\"), port), count)] += number
                            continue
                        root, more = self.trace_root(module, outer_bit, gates, memo)
                        outer[(root, count + more)] += number
                bit = self.pin_bit(module, inst, in_port, in_index)
            else:
                raise NetlistError("%s: chain at %s breaks at %s (%s, pin %s)"
                                   % (module_name, out_bit, inst.lstrip("\\"), master, pin))
            if bit is None:
                raise NetlistError("%s: chain at %s breaks at an unconnected input of %s" % (module_name, out_bit, inst))
        flops.reverse()
        segments.reverse()
        chain = {"start": start_port, "end": out_bit, "length": len(flops), "flops": flops,
                 "inversions": inversions, "clocks": dict(clocks), "enables": dict(enables), "segments": segments}
        self.chains[key] = chain
        return chain


def read_report(path):
    """Chains of a stitch report: bit -> (clock, length, first, last)."""
    if not os.path.isfile(path):
        raise NetlistError("no stitch report at %s" % path)
    chains = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        match = re.match(r"^(\S+)\s+chain\s+(\d+)\s+(\d+)\s+(\S+)\s+\.\.\s+(\S+)\s*$", line)
        if not match:
            raise NetlistError("%s:%d: cannot read '%s'" % (path, number, line.rstrip()))
        clock, bit, length, first, last = match.groups()
        chains[int(bit)] = (clock, int(length), first.replace("\\", ""), last.replace("\\", ""))
    if not chains:
        raise NetlistError("%s lists no chain" % path)
    return chains


def testbench(module, chains, holds, period_ns):
    """Testbench that shifts a pseudo-random stream through each clock domain."""
    domains = defaultdict(list)
    for bit, chain in sorted(chains.items()):
        domains[chain["clock"]].append(bit)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, direction, msb, lsb in module.ports:
        width = "" if msb is None else "[%d:%d] " % (msb, lsb)
        if direction == "input":
            lines.append("  logic %s%s;" % (width, name))
        else:
            lines.append("  wire %s%s;" % (width, name))
        connections.append("    .%s(%s)" % (name, name))
    lines.append("  %s dut (\n%s\n  );" % (module.name, ",\n".join(connections)))

    # Hold the test controls and every other input
    lines.append("  initial begin")
    for name, direction, msb, lsb in module.ports:
        if direction != "input" or name in domains or name == "scan_in":
            continue
        lines.append("    %s = '%s;" % (name, holds.get(name, "0")))
    lines.append("  end")

    # Run each domain's clock, the later ones a quarter period apart
    half = period_ns / 2.0
    for order, clock in enumerate(domains):
        lines.append("  initial begin %s = 1'b0; #%.3f; forever #%.3f %s = ~%s; end"
                     % (clock, half + order * period_ns / 4.0, half, clock, clock))

    # Shift each domain: drive at the falling edge, log what the rising edge took
    lines.append("  initial begin")
    lines.append("    fork")
    for clock, bits in domains.items():
        length = max(chains[bit]["length"] for bit in bits)
        cycles = 2 * length + 32
        ins = ", ".join("scan_in[%d]" % bit for bit in bits)
        lines += [
            "      begin : shift_%s" % clock,
            "        logic [31:0] state [%d];" % len(bits),
            "        logic [%d:0] taken;" % (len(bits) - 1),
            "        for (int chain = 0; chain < %d; chain++) state[chain] = (32'h1234567 + 32'h9e3779b9 * chain) | 1;"
            % len(bits),
        ]
        for index, bit in enumerate(bits):
            lines.append("        scan_in[%d] = state[%d][0];" % (bit, index))
        lines += [
            "        for (int cycle = 0; cycle < %d; cycle++) begin" % cycles,
            "          @(posedge %s);" % clock,
            "          taken = {%s};" % ins,
            "          @(negedge %s);" % clock,
            "          $display(\"SHIFT %s %%0d %%b %%b\", cycle, taken, {%s});"
            % (clock, ", ".join("scan_out[%d]" % bit for bit in bits)),
            "          for (int chain = 0; chain < %d; chain++) begin" % len(bits),
            "            state[chain] ^= state[chain] << 13;",
            "            state[chain] ^= state[chain] >> 17;",
            "            state[chain] ^= state[chain] << 5;",
            "          end",
        ]
        for index, bit in enumerate(bits):
            lines.append("          scan_in[%d] = state[%d][0];" % (bit, index))
        lines += ["        end", "      end"]
    lines += ["    join", "    $display(\"SHIFT done\");", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(line for line in lines if line != ""), domains


def measure(taken, seen, length_hint):
    """Delay and inversion that take the input stream to the output, or None."""
    cycles = len(taken)
    if sum(taken[t] != taken[t - 1] for t in range(1, cycles)) < cycles // 4:
        return None
    candidates = [length_hint - 1] + [d for d in range(cycles // 2) if d != length_hint - 1]
    for delay in candidates:
        if delay < 0 or cycles - delay < length_hint:
            continue
        for inverted in (0, 1):
            good = True
            for t in range(delay, cycles):
                want = taken[t - delay]
                if want not in "01" or seen[t] != str(int(want) ^ inverted):
                    good = False
                    break
            if good:
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--block-report", action="append", default=[], help="BLOCK=stitch report of a block")
    parser.add_argument("--report", required=True, help="stitch report of the level")
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--cells", required=True, help="folder of the cell models")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    failures = []
    chains = {}

    def fail(text):
        failures.append(text)
        print("scan shift: error: %s" % text)

    def finish():
        if not chains and not failures:
            failures.append("no chain found")
        if failures:
            print("FAIL scan shift %s: %d problem(s), first: %s" % (args.level, len(failures), failures[0]))
            sys.exit(1)
        print("PASS scan shift %s: %d chains shift through" % (args.level, len(chains)))
        sys.exit(0)

    # Read the netlists and the cell models
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    cell_files = sorted(os.path.join(args.cells, name) for name in os.listdir(args.cells)
                        if name.endswith(".v")) if os.path.isdir(args.cells) else []
    if not cell_files:
        print("FAIL scan shift %s: no cell models in %s" % (args.level, args.cells))
        sys.exit(1)
    try:
        print("scan shift: reading %s" % " ".join([args.netlist] + args.block))
        level = read_netlist([args.netlist])
        modules = dict(read_netlist(args.block), **level)
        used = {master for module in level.values() for master, _ in module.instances.values()}
        tops = [name for name in level if name not in used]
        if len(tops) != 1:
            raise NetlistError("%s has %d top modules" % (args.netlist, len(tops)))
        module = modules[tops[0]]
        cells = read_cell_pins(cell_files + args.model)
        design = Design(modules, cells)
        report = read_report(args.report)
        block_reports = {}
        for entry in args.block_report:
            block, path = entry.split("=", 1)
            block_reports[block] = read_report(path)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print("FAIL scan shift %s: %s" % (args.level, error))
        sys.exit(1)
    holds = dict(entry.split("=", 1) for entry in args.hold)

    # Trace every chain back from its output port
    out_bits = module.port_bits("scan_out")
    print("scan shift: %s has %d scan outputs" % (module.name, len(out_bits)))
    for out_bit in out_bits:
        bit = int(re.search(r"\[(\d+)\]$", out_bit).group(1)) if "[" in out_bit else 0
        try:
            chain = design.trace_chain(module.name, out_bit, "scan_in")
        except NetlistError as error:
            fail(str(error))
            continue
        if chain["start"] != "scan_in[%d]" % bit:
            fail("chain %d runs from %s to %s" % (bit, chain["start"], out_bit))
        if not chain["length"]:
            fail("chain %d has no flop" % bit)
            continue
        if len(chain["clocks"]) != 1:
            fail("chain %d mixes clocks: %s" % (bit, chain["clocks"]))
            continue
        (clock, clock_inversions), = chain["clocks"].keys()
        if clock not in [name for name, direction, _, _ in module.ports if direction == "input"]:
            fail("chain %d is clocked from %s, not a clock port" % (bit, clock))
            continue
        if clock_inversions % 2:
            fail("chain %d shifts on the falling edge of %s" % (bit, clock))
        for (enable, enable_inversions), count in chain["enables"].items():
            value = holds.get(enable)
            if value is None or (int(value) ^ (enable_inversions % 2)) != 1:
                fail("chain %d: %d flops take their scan enable from %s, which is not held active"
                     % (bit, count, enable))
        chain["clock"] = clock
        chain["bit"] = bit
        chains[bit] = chain

    # Compare the chains with the stitch reports
    print("scan shift: comparing with %s" % args.report)
    for bit, chain in sorted(chains.items()):
        own = chain["length"] - sum(segment["length"] for segment in chain["segments"])
        for segment in chain["segments"]:
            block = block_reports.get(segment["block"])
            if block is None:
                fail("chain %d crosses %s, whose stitch report was not given" % (bit, segment["block"]))
                continue
            entry = block.get(segment["chain"])
            if entry is None or entry[1] != segment["length"]:
                fail("chain %d: %s chain %d has %d flops in the netlist and %s in its report"
                     % (bit, segment["instance"], segment["chain"], segment["length"],
                        entry[1] if entry else "none"))
        entry = report.get(bit)
        if own and entry is None:
            fail("chain %d has %d flops of its own and no line in the report" % (bit, own))
        elif entry:
            clock, length, first, last = entry
            if length != own:
                fail("chain %d has %d flops in the netlist and %d in the report" % (bit, own, length))
            if clock != chain["clock"]:
                fail("chain %d shifts on %s in the netlist and on %s in the report" % (bit, chain["clock"], clock))
            own_flops = [name for name in chain["flops"] if "/" not in name]
            if own_flops and (own_flops[0] != first or own_flops[-1] != last):
                fail("chain %d runs %s .. %s in the netlist and %s .. %s in the report"
                     % (bit, own_flops[0], own_flops[-1], first, last))
    for bit in sorted(set(report) - set(chains)):
        fail("chain %d of the report is not in the netlist" % bit)
    if not chains:
        finish()

    # Write the testbench and the file list
    bench, domains = testbench(module, chains, holds, args.period)
    bench_path = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench_path, "w") as file:
        file.write(bench)
    list_path = os.path.abspath(os.path.join(args.out, "files.f"))
    with open(list_path, "w") as file:
        for path in [bench_path, args.netlist] + args.block + args.model + cell_files:
            file.write(os.path.abspath(path) + "\n")
    blocks = sorted({segment["instance"] for chain in chains.values() for segment in chain["segments"]})
    if blocks:
        print("scan shift: blocks simulated as their netlists: %s" % ", ".join(blocks))
    for clock, bits in domains.items():
        print("scan shift: %s shifts chains %s, up to %d flops"
              % (clock, ",".join(str(bit) for bit in bits), max(chains[bit]["length"] for bit in bits)))

    # Run the simulator
    command = args.simulator.replace("{top}", "scan_shift_tb").replace("{files}", shlex.quote(list_path))
    log_path = os.path.join(args.out, "sim.log")
    print("scan shift: simulating, log in %s" % log_path)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=args.out)
    except subprocess.TimeoutExpired:
        fail("the simulation ran past %d s" % args.timeout)
        finish()
    text = open(log_path, errors="replace").read()
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-15:]))
        fail("the simulator exited with %d" % result.returncode)
        finish()
    if "SHIFT done" not in text:
        fail("the simulation ended before the shift was done")
        finish()

    # Read the streams of each domain
    streams = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) != 5 or words[0] != "SHIFT":
            continue
        clock, cycle, taken, seen = words[1], int(words[2]), words[3].lower(), words[4].lower()
        streams.setdefault(clock, []).append((cycle, taken, seen))
    print("scan shift: %-6s %-9s %8s %8s %8s %10s  %s" % ("chain", "clock", "netlist", "report", "measured",
                                                          "inversion", "result"))
    for bit, chain in sorted(chains.items()):
        rows = streams.get(chain["clock"], [])
        index = domains[chain["clock"]].index(bit)
        if len(rows) < 2 * chain["length"] or [row[0] for row in rows] != list(range(len(rows))):
            fail("chain %d: the log holds %d cycles of %s" % (bit, len(rows), chain["clock"]))
            continue
        taken = "".join(row[1][index] for row in rows)
        seen = "".join(row[2][index] for row in rows)
        # The output after edge t holds what the first flop took at edge t - length + 1
        found = measure(taken, seen, chain["length"])
        expected_inverted = chain["inversions"] % 2
        entry = report.get(bit)
        report_length = entry[1] if entry else sum(s["length"] for s in chain["segments"])
        if found is None:
            known = [t for t, value in enumerate(seen) if value in "01"]
            where = "never known" if not known else "known from cycle %d, no delay fits" % known[0]
            result = "FAIL (%s)" % where
            fail("chain %d: the output does not follow the input (%s)" % (bit, where))
            measured, inverted = "-", "-"
        else:
            measured, inverted = found[0] + 1, found[1]
            result = "ok"
            if measured != chain["length"]:
                result = "FAIL"
                fail("chain %d: shifted through %d flops, the netlist has %d" % (bit, measured, chain["length"]))
            elif inverted != expected_inverted:
                result = "FAIL"
                fail("chain %d: output %s, the netlist has %d inversions" % (bit, "inverted" if inverted else "true",
                                                                             chain["inversions"]))
            inverted = "yes" if inverted else "no"
        print("scan shift: %-6d %-9s %8d %8d %8s %10s  %s" % (bit, chain["clock"], chain["length"], report_length,
                                                              measured, inverted, result))
    print("scan shift: %.0f s" % (time.time() - started))
    finish()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print("FAIL scan shift: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
