#!/usr/bin/env python3
"""Metal-only patch of a routed netlist onto its spare cells."""

import argparse
import fnmatch
import gzip
import itertools
import math
import random
import re
import sys
from collections import defaultdict


# Liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.macro = False
        self.constant = None
        self.max_capacitance = {}


def read_liberty(paths, cells):
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", re.M)
    for path in paths:
        text = read_text(path)
        # Capacitance in fF, whatever unit the library gives
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        scale = float(unit.group(1)) * {"ff": 1.0, "pf": 1000.0}[unit.group(2).lower()] if unit else 1.0
        starts = [(match.start(), match.group(1)) for match in cell_pattern.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if name in cells:
                continue
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell|memory\s*\(", body))
            for kind, pin_name, pin_body in iter_pins(body):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                width = 1
                if kind == "bus":
                    cell.macro = True
                    width = bus_width(text, pin_body)
                names = [pin_name] if width == 1 else [f"{pin_name}[{bit}]" for bit in range(width)]
                for name_bit in names:
                    if direction == "input":
                        cell.inputs.append(name_bit)
                    elif direction == "output":
                        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                        cell.outputs[name_bit] = function.group(1) if function else None
                        limit = re.search(r"\bmax_capacitance\s*:\s*([\d.eE+-]+)", pin_body)
                        cell.max_capacitance[name_bit] = float(limit.group(1)) * scale if limit else None
            if cell.macro:
                cell.sequential = True
            cells[name] = cell
    return cells


def iter_pins(body):
    pattern = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{")
    for match in pattern.finditer(body):
        depth = 0
        position = match.end() - 1
        while position < len(body):
            if body[position] == "{":
                depth += 1
            elif body[position] == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        yield match.group(1), match.group(2), body[match.end():position]


def bus_width(text, pin_body):
    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", pin_body)
    if not bus_type:
        raise SystemExit("eco: a bus without bus_type")
    block = re.search(r"type\s*\(\s*\"?%s\"?\s*\)\s*\{([^}]*)\}" % re.escape(bus_type.group(1)), text)
    width = re.search(r"bit_width\s*:\s*(\d+)", block.group(1))
    return int(width.group(1))


# Boolean functions of Liberty

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = factor()
        while peek() in ("*", "&", "^") or (peek() not in (None, ")", "+", "|") and peek() != "'"):
            if peek() == "^":
                take()
                node = ("xor", node, factor())
            else:
                if peek() in ("*", "&"):
                    take()
                node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return expression()


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values, mask) & mask
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(node, found):
    if node[0] == "var":
        found.add(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables(child, found)
    return found


# Gate-level Verilog

def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return [part.strip() for part in parts]


def read_verilog(path, cells):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    ranges = {}
    ports = {}
    instances = {}
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule")):
            statement = statement.replace("endmodule", "").strip()
            if not statement or statement.startswith("module"):
                continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            for name in split_top(declaration.group(5)):
                name = name.strip().lstrip("\\")
                if declaration.group(2):
                    ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) != "wire":
                    ports[name] = declaration.group(1)
            continue
        assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            assigns.append((assign.group(1), assign.group(2)))
            continue
        instance = re.match(r"^%s\s+%s\s*\((.*)\)\s*$" % (identifier, identifier), statement, re.S)
        if not instance:
            raise SystemExit(f"eco: cannot read the netlist statement '{statement[:80]}'")
        master = instance.group(1).lstrip("\\")
        name = instance.group(2).lstrip("\\")
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)\s*(?:,|$)", instance.group(3), re.S):
            connections[pin] = expression
        instances[name] = (master, connections)

    def bits(expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_top(expression[1:-1]):
                result += bits(part)
            return result
        constant = re.match(r"^(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        expression = expression.lstrip("\\").strip()
        select = re.match(r"^(.*)\[(\d+)\]$", expression)
        if select and select.group(1) in ranges:
            return [f"{select.group(1)}[{select.group(2)}]"]
        if expression in ranges:
            high, low = ranges[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression]

    netlist = {"ports": {}, "instances": {}, "assigns": [], "port_nets": {}}
    for name, direction in ports.items():
        for bit in bits(name):
            netlist["ports"][bit] = direction
    for name, (master, connections) in instances.items():
        cell = cells.get(master)
        if cell is None:
            raise SystemExit(f"eco: no Liberty view of {master}")
        pins = {}
        for pin, expression in connections.items():
            nets = bits(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        netlist["instances"][name] = (master, pins)
    for left, right in assigns:
        for target, source in zip(bits(left), bits(right)):
            netlist["assigns"].append((target, source))
    return netlist


def read_dump(path):
    netlist = {"ports": {}, "instances": {}, "assigns": [], "places": {}, "raw": {}, "raw_nets": {}, "port_nets": {},
               "pin_places": {}, "port_places": {}, "dbu": None}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "U":
                netlist["dbu"] = int(fields[1])
            elif fields[0] == "I":
                name = plain(fields[1])
                netlist["instances"][name] = (fields[2], {})
                netlist["places"][name] = (int(fields[3]), int(fields[4]), int(fields[5]), int(fields[6]))
                netlist["raw"][name] = fields[1]
            elif fields[0] == "P":
                name = plain(fields[1])
                if fields[3]:
                    netlist["instances"][name][1][fields[2]] = plain(fields[3])
                    netlist["raw_nets"][plain(fields[3])] = fields[3]
                if len(fields) > 5:
                    netlist["pin_places"][(name, fields[2])] = (float(fields[4]), float(fields[5]))
            elif fields[0] == "B":
                netlist["ports"][plain(fields[1])] = fields[3]
                if fields[2]:
                    netlist["port_nets"][plain(fields[1])] = plain(fields[2])
                    netlist["raw_nets"][plain(fields[2])] = fields[2]
                if len(fields) > 5:
                    netlist["port_places"][plain(fields[1])] = (float(fields[4]), float(fields[5]))
    return netlist


def plain(name):
    return name.replace("\\", "")


# Simulation by random words

class Design:
    def __init__(self, netlist, cells, patterns, held):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << patterns) - 1
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist["instances"].items():
            cell = cells[master]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.drivers[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))
        for net, source in netlist["assigns"]:
            self.drivers[net] = ("alias", source)
        for port, direction in netlist["ports"].items():
            net = netlist["port_nets"].get(port, port)
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        self.held = held
        self.values = {}
        self.functions = {}

    def source_value(self, key, random_words):
        # In one pattern of eight every source takes the same value, so that
        # buses compare equal there. Random values alone almost never make
        # two buses equal, and then a compare looks like a constant.
        if key not in random_words:
            if "common" not in random_words:
                width = self.mask.bit_length()
                random_words["shared"] = int("00000001" * (width // 8), 2)
                random_words["common"] = random.getrandbits(width) & random_words["shared"]
            word = random.getrandbits(self.mask.bit_length())
            random_words[key] = (word & ~random_words["shared"]) | random_words["common"]
        return random_words[key]

    def value(self, net, random_words):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = self.mask if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            owner, pin = driver
            if owner == "port":
                if pin.startswith("1'b"):
                    self.values[current] = self.mask if pin.endswith("1") else 0
                elif pin in self.held:
                    self.values[current] = self.mask if self.held[pin] else 0
                else:
                    self.values[current] = self.source_value(("port", pin), random_words)
                stack.pop()
                continue
            if owner == "alias":
                if pin.startswith("1'b"):
                    self.values[current] = self.mask if pin.endswith("1") else 0
                    stack.pop()
                elif pin in self.values:
                    self.values[current] = self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = self.netlist["instances"][owner]
            cell = self.cells[master]
            function = cell.outputs.get(pin)
            if cell.sequential or function is None:
                self.values[current] = self.source_value(("cell", owner, pin), random_words)
                stack.pop()
                continue
            tree = self.function(master, pin)
            missing = [pins[name] for name in variables(tree, set()) if name in pins and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: (self.values[pins[name]] if name in pins else 0) for name in variables(tree, set())}
            self.values[current] = evaluate(tree, inputs, self.mask)
            stack.pop()
        return self.values[net]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = parse_function(self.cells[master].outputs[pin])
        return self.functions[key]

    def nets(self):
        names = set(self.drivers) | set(self.loads)
        for master, pins in self.netlist["instances"].values():
            names.update(pins.values())
        return names


# Spare functions

def truth_table(tree, names):
    size = 1 << len(names)
    mask = (1 << size) - 1
    values = {}
    for index, name in enumerate(names):
        word = 0
        for row in range(size):
            if (row >> index) & 1:
                word |= 1 << row
        values[name] = word
    return evaluate(tree, values, mask)


def permute_table(table, arity, order):
    result = 0
    for row in range(1 << arity):
        source = 0
        for index, position in enumerate(order):
            if (row >> position) & 1:
                source |= 1 << index
        if (table >> source) & 1:
            result |= 1 << row
    return result


class Mapper:
    """Covers a truth table with spare gates, by exact match or Shannon expansion.

    A cover is (gates, output): each gate is (master, [(pin, source)]), and a
    source or the output is ("in", index), ("gate", number) or ("const", value).
    """

    def __init__(self, kinds):
        self.library = {}
        for master, (pins, table) in sorted(kinds.items()):
            arity = len(pins)
            for order in itertools.permutations(range(arity)):
                # Pin j takes input order[j]
                key = (arity, permute_table(table, arity, order))
                by_input = [None] * arity
                for pin_index, input_index in enumerate(order):
                    by_input[input_index] = pins[pin_index]
                self.library.setdefault(key, (master, by_input))
        self.inverter = self.library.get((1, 0b01))
        self.nand = self.library.get((2, 0b0111))
        if self.inverter is None or self.nand is None:
            raise SystemExit("eco: the spare cells need an inverter and a NAND2")
        self.memo = {}

    def cover(self, table, arity):
        key = (table, arity)
        if key in self.memo:
            return self.memo[key]
        full = (1 << (1 << arity)) - 1
        if table == 0 or table == full:
            result = ([], ("const", table & 1))
        else:
            result = self.single(table, arity)
            if result is None or len(result[0]) > 1:
                for candidate in self.decompose(table, arity):
                    if any(source[0] == "const" for master, pins in candidate[0] for pin, source in pins):
                        continue
                    if result is None or len(candidate[0]) < len(result[0]):
                        result = candidate
        self.memo[key] = result
        return result

    def timed(self, table, arity, arrivals):
        """A cover as (gates, output, arrival), the latest inputs entering last."""
        key = (table, arity, tuple(arrivals))
        if key in self.memo:
            return self.memo[key]
        full = (1 << (1 << arity)) - 1
        best = None

        def consider(gates, output, arrival):
            nonlocal best
            if any(source[0] == "const" for master, pins in gates for pin, source in pins):
                return
            if best is None or (arrival, len(gates)) < (best[2], len(best[0])):
                best = (gates, output, arrival)

        if table == 0 or table == full:
            best = ([], ("const", table & 1), 0)
        else:
            latest = max(arrivals) if arrivals else 0
            single = self.single(table, arity)
            if single is not None:
                consider(single[0], single[1], latest + len(single[0]))
            for variable in range(arity):
                others = [index for index in range(arity) if index != variable]
                rest = [arrivals[index] for index in others]
                low = cofactor(table, arity, variable, 0)
                high = cofactor(table, arity, variable, 1)
                if low == high:
                    gates, output, arrival = self.timed(low, arity - 1, rest)
                    gates, output = remap((gates, output), others, [])
                    consider(gates, output, arrival)
                    break
                sub_full = (1 << (1 << (arity - 1))) - 1
                for (arity_kind, kind), (master, pins) in list(self.library.items()):
                    if arity_kind != 2:
                        continue
                    forms = {value: ((kind >> value) & 1, (kind >> (value | 2)) & 1) for value in (0, 1)}
                    for inverted in (False, True):
                        literal_low, literal_high = (high, low) if inverted else (low, high)
                        inner = next(self.inner_candidates(literal_low, literal_high, forms, sub_full), None)
                        if inner is None:
                            continue
                        inner_gates, inner_output, inner_arrival = self.timed(inner, arity - 1, rest)
                        gates, inner_output = remap((inner_gates, inner_output), others, [])
                        gates = list(gates)
                        literal = ("in", variable)
                        literal_arrival = arrivals[variable]
                        if inverted:
                            gates.append((self.inverter[0], [(self.inverter[1][0], literal)]))
                            literal = ("gate", len(gates) - 1)
                            literal_arrival += 1
                        gates.append((master, [(pins[0], literal), (pins[1], inner_output)]))
                        consider(gates, ("gate", len(gates) - 1), max(literal_arrival, inner_arrival) + 1)
                aoi = self.library.get((4, 0b0000011101110111))
                if aoi:
                    low_gates, low_output, low_arrival = self.timed(~low & sub_full, arity - 1, rest)
                    high_gates, high_output, high_arrival = self.timed(~high & sub_full, arity - 1, rest)
                    gates, low_output = remap((low_gates, low_output), others, [])
                    gates = list(gates)
                    more, high_output = remap((high_gates, high_output), others, gates)
                    gates += more
                    gates.append((self.inverter[0], [(self.inverter[1][0], ("in", variable))]))
                    inverse = ("gate", len(gates) - 1)
                    master, pins = aoi
                    gates.append((master, [(pins[0], ("in", variable)), (pins[1], high_output),
                                           (pins[2], inverse), (pins[3], low_output)]))
                    consider(gates, ("gate", len(gates) - 1),
                             max(arrivals[variable] + 1, low_arrival, high_arrival) + 1)
            if best is None:
                gates, output = self.cover(table, arity)
                best = (gates, output, (max(arrivals) if arrivals else 0) + len(gates))
        self.memo[key] = best
        return best

    def single(self, table, arity):
        full = (1 << (1 << arity)) - 1
        for variable in range(arity):
            if not depends(table, arity, variable):
                return None
        if arity == 1 and table == 0b10:
            return ([], ("in", 0))
        if (arity, table) in self.library:
            master, pins = self.library[(arity, table)]
            return ([(master, [(pin, ("in", index)) for index, pin in enumerate(pins)])], ("gate", 0))
        if (arity, ~table & full) in self.library:
            master, pins = self.library[(arity, ~table & full)]
            return ([(master, [(pin, ("in", index)) for index, pin in enumerate(pins)]),
                     (self.inverter[0], [(self.inverter[1][0], ("gate", 0))])], ("gate", 1))
        return None

    def decompose(self, table, arity):
        """Covers that split off one input through a two-input gate, or a mux on it."""
        full = (1 << (1 << (arity - 1))) - 1
        results = []
        for variable in range(arity):
            others = [index for index in range(arity) if index != variable]
            low = cofactor(table, arity, variable, 0)
            high = cofactor(table, arity, variable, 1)
            if low == high:
                inner = self.cover(low, arity - 1)
                results.append(remap(inner, others, []))
                continue

            # One two-input gate on the input and a function of the rest
            for (arity_kind, kind), (master, pins) in list(self.library.items()):
                if arity_kind != 2:
                    continue
                for inverted in (False, True):
                    literal_low, literal_high = (high, low) if inverted else (low, high)
                    forms = {}
                    for value in (0, 1):
                        # The gate's output with the input at value, as a function of its other pin
                        at_zero = (kind >> (value)) & 1
                        at_one = (kind >> (value | 2)) & 1
                        forms[value] = (at_zero, at_one)
                    needed = None
                    for inner in self.inner_candidates(literal_low, literal_high, forms, full):
                        needed = inner
                        break
                    if needed is None:
                        continue
                    inner_gates, inner_output = remap(self.cover(needed, arity - 1), others, [])
                    gates = list(inner_gates)
                    literal = ("in", variable)
                    if inverted:
                        gates.append((self.inverter[0], [(self.inverter[1][0], literal)]))
                        literal = ("gate", len(gates) - 1)
                    gates.append((master, [(pins[0], literal), (pins[1], inner_output)]))
                    results.append((gates, ("gate", len(gates) - 1)))

            # A mux on the input: not (x and not high, or not x and not low)
            aoi = self.library.get((4, 0b0000011101110111))
            inner_low = remap(self.cover(~low & full, arity - 1), others, [])
            gates = list(inner_low[0])
            low_output = inner_low[1]
            inner_high = remap(self.cover(~high & full, arity - 1), others, gates)
            gates += inner_high[0]
            high_output = inner_high[1]
            gates.append((self.inverter[0], [(self.inverter[1][0], ("in", variable))]))
            inverse = ("gate", len(gates) - 1)
            if aoi:
                master, pins = aoi
                gates.append((master, [(pins[0], ("in", variable)), (pins[1], high_output),
                                       (pins[2], inverse), (pins[3], low_output)]))
            else:
                nand, (first, second) = self.nand
                gates.append((self.inverter[0], [(self.inverter[1][0], high_output)]))
                high_true = ("gate", len(gates) - 1)
                gates.append((self.inverter[0], [(self.inverter[1][0], low_output)]))
                low_true = ("gate", len(gates) - 1)
                gates.append((nand, [(first, ("in", variable)), (second, high_true)]))
                upper = ("gate", len(gates) - 1)
                gates.append((nand, [(first, inverse), (second, low_true)]))
                lower = ("gate", len(gates) - 1)
                gates.append((nand, [(first, upper), (second, lower)]))
            results.append((gates, ("gate", len(gates) - 1)))
        return results

    @staticmethod
    def inner_candidates(low, high, forms, full):
        """The functions g of the other inputs with gate(0, g) = low and gate(1, g) = high."""
        for inner in (low, high, ~low & full, ~high & full):
            good = True
            for value, target in ((0, low), (1, high)):
                at_zero, at_one = forms[value]
                result = (at_zero * full) & ~inner & full | (at_one * full) & inner
                if result != target:
                    good = False
            if good:
                yield inner


def depends(table, arity, variable):
    for row in range(1 << arity):
        if not (row >> variable) & 1 and ((table >> row) & 1) != ((table >> (row | 1 << variable)) & 1):
            return True
    return False


def cofactor(table, arity, variable, value):
    result = 0
    target = 0
    for row in range(1 << arity):
        if ((row >> variable) & 1) != value:
            continue
        if (table >> row) & 1:
            result |= 1 << target
        target += 1
    return result


def remap(cover, indices, existing):
    """Renumbers a cover's inputs to indices and its gates past the existing ones."""
    gates, output = cover
    offset = len(existing)

    def source(item):
        if item[0] == "in":
            return ("in", indices[item[1]])
        if item[0] == "gate":
            return ("gate", item[1] + offset)
        return item

    return [(master, [(pin, source(item)) for pin, item in pins]) for master, pins in gates], source(output)


# Patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist dump of the routed database")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that the layout adds, such as scan outputs")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-gates", type=int, default=120)
    parser.add_argument("--load-cost", type=float, default=4000, help="database units of distance a load of a net counts as")
    parser.add_argument("--reach", type=float, default=0.8,
                        help="um of net half-perimeter that a spare may drive for each fF of its output's max_capacitance")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}

    print("eco: reading the Liberty views", flush=True)
    cells = read_liberty(arguments.liberty, {})
    print("eco: reading the routed and the changed netlist", flush=True)
    old = read_dump(arguments.routed)
    new = read_verilog(arguments.changed, cells)
    for name, (master, pins) in old["instances"].items():
        if master not in cells:
            raise SystemExit(f"eco: no Liberty view of {master} ({name})")

    old_design = Design(old, cells, arguments.patterns, held)
    new_design = Design(new, cells, arguments.patterns, held)
    words = {}

    # Give matching sources the same words
    print("eco: simulating both netlists on %d random patterns" % arguments.patterns, flush=True)
    old_nets = sorted(old_design.nets())
    for net in old_nets:
        old_design.value(net, words)
    new_nets = sorted(new_design.nets())
    for net in new_nets:
        new_design.value(net, words)
    mask = old_design.mask

    # Take a renamed register for the routed one with the same next state and
    # clock, and simulate again with its name
    old_registers = defaultdict(list)
    for name, (master, pins) in old["instances"].items():
        cell = cells[master]
        if cell.sequential and not cell.macro and "D" in pins and "CLK" in pins and not name.startswith(arguments.spare_prefix):
            old_registers[(old_design.values.get(pins["D"]), old_design.values.get(pins["CLK"]))].append(name)
    for round_number in range(3):
        renamed = {}
        taken = set(name for name in new["instances"] if name in old["instances"])
        for name, (master, pins) in new["instances"].items():
            cell = cells[master]
            if name in old["instances"] or not cell.sequential or cell.macro or "D" not in pins or "CLK" not in pins:
                continue
            key = (new_design.values.get(pins["D"]), new_design.values.get(pins["CLK"]))
            for candidate in old_registers.get(key, []):
                if candidate not in taken and candidate not in new["instances"]:
                    renamed[name] = candidate
                    taken.add(candidate)
                    break
        if not renamed:
            break
        for name, candidate in renamed.items():
            print(f"eco: register {name} of the changed netlist is the routed {candidate}")
            new["instances"][candidate] = new["instances"].pop(name)
        new_design = Design(new, cells, arguments.patterns, held)
        new_nets = sorted(new_design.nets())
        for net in new_nets:
            new_design.value(net, words)

    # Index the routed nets by their words
    by_word = defaultdict(list)
    for net in old_nets:
        word = old_design.values[net]
        if net.startswith("1'b") or word in (0, mask):
            continue
        if old_design.drivers.get(net) is None:
            continue
        by_word[word].append(net)

    def place_of(net):
        driver = old_design.drivers.get(net)
        if driver and driver[0] in old["places"]:
            x, y, width, height = old["places"][driver[0]]
            return (x + width / 2, y + height / 2)
        return None

    def instance_centre(name):
        x, y, width, height = old["places"][name]
        return (x + width / 2, y + height / 2)

    # Find the endpoints whose function changed
    endpoints = []
    for name, (master, pins) in new["instances"].items():
        cell = cells[master]
        if not cell.sequential:
            continue
        for pin, net in pins.items():
            if pin not in cell.inputs:
                continue
            word = new_design.value(net, words)
            if name in old["instances"]:
                old_net = old["instances"][name][1].get(pin)
                old_word = old_design.values.get(old_net, 0) if old_net else 0
                if old_net is None and word == 0:
                    continue
                if old_word != word:
                    endpoints.append((name, pin, net))
            else:
                endpoints.append((name, pin, net))
    for port, direction in new["ports"].items():
        if direction != "output" or any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.ignore):
            continue
        net = new["port_nets"].get(port, port)
        old_net = old["port_nets"].get(port)
        if old_net is None or new_design.value(net, words) != old_design.value(old_net, words):
            endpoints.append(("port", port, net))
    new_registers = sorted({name for name, pin, net in endpoints if name != "port" and name not in old["instances"]})
    print(f"eco: {len(endpoints)} changed endpoints, {len(new_registers)} new registers", flush=True)
    for name, pin, net in endpoints:
        print(f"eco: endpoint {name}/{pin}")
    if not endpoints:
        raise SystemExit("eco: the changed netlist equals the routed one, nothing to patch")

    # Spare cells
    spares = defaultdict(list)
    for name, (master, pins) in old["instances"].items():
        if not name.startswith(arguments.spare_prefix) or "_tie" in name:
            continue
        cell = cells[master]
        outputs_free = all(not pins.get(pin) for pin in cell.outputs)
        inputs_tied = all(pins.get(pin, "").startswith(arguments.spare_prefix) for pin in cell.inputs)
        if outputs_free and inputs_tied:
            spares[master].append(name)
    kinds = {}
    for master in spares:
        cell = cells[master]
        if cell.sequential or len(cell.outputs) != 1:
            continue
        output, function = next(iter(cell.outputs.items()))
        tree = parse_function(function)
        pins = sorted(variables(tree, set()))
        kinds[master] = (pins, truth_table(tree, pins))
    mapper = Mapper(kinds)
    print("eco: free spare cells: " + ", ".join(f"{master} {len(names)}" for master, names in sorted(spares.items())), flush=True)

    # Resolve each changed endpoint back to nets of the routed design
    resolved = {}
    patch_gates = []
    register_sources = {}

    def resolve(net, near):
        if net in resolved:
            return resolved[net]
        driver = new_design.drivers.get(net)
        word = new_design.values[net]
        handle = None
        if net.startswith("1'b") or (driver and driver[0] == "port" and driver[1].startswith("1'b")):
            handle = ("const", word & 1)
        elif driver and driver[0] == "port":
            handle = ("old", old["port_nets"].get(driver[1], driver[1]))
        elif driver and driver[0] in new_registers:
            handle = ("register", driver[0], driver[1])
        elif driver and driver[0] != "alias" and cells[new["instances"][driver[0]][0]].sequential:
            old_pins = old["instances"].get(driver[0], (None, {}))[1]
            if driver[1] in old_pins:
                handle = ("old", old_pins[driver[1]])
            elif driver[0] in old["instances"]:
                handle = ("register", driver[0], driver[1])
        if handle is None and word in (0, mask) and driver and driver[0] not in ("alias", "port"):
            master = new["instances"][driver[0]][0]
            if not cells[master].inputs:
                handle = ("const", word & 1)
        if handle is None and word not in (0, mask):
            for candidate_word, inverted in ((word, False), (~word & mask, True)):
                candidates = by_word.get(candidate_word)
                if candidates:
                    # Prefer a lightly loaded copy of the signal, so that
                    # the patch slows no busy net of the released design
                    best = min(candidates, key=lambda name: distance(place_of(name), near)
                               + arguments.load_cost * len(old_design.loads.get(name, [])))
                    handle = ("not", ("old", best)) if inverted else ("old", best)
                    break
        if handle is None:
            if driver is None:
                raise SystemExit(f"eco: net {net} of the changed netlist has no driver")
            if driver[0] == "alias":
                handle = resolve(driver[1], near)
            else:
                master, pins = new["instances"][driver[0]]
                tree = new_design.function(master, driver[1])
                names = sorted(variables(tree, set()))
                inputs = [resolve(pins[name], near) for name in names]
                patch_gates.append((driver[0], master, tree, names, inputs))
                if len(patch_gates) > arguments.max_gates:
                    raise SystemExit(f"eco: the patch needs over {arguments.max_gates} gates of the changed netlist")
                handle = ("gate", len(patch_gates) - 1)
        resolved[net] = handle
        return handle

    endpoint_handles = []
    for name, pin, net in endpoints:
        near = instance_centre(name) if name in old["places"] else None
        endpoint_handles.append((name, pin, resolve(net, near)))
    print(f"eco: {len(patch_gates)} gates of the changed netlist form the patch", flush=True)
    for instance, master, tree, names, inputs in patch_gates:
        print(f"eco: patch gate {instance} ({master}), inputs {', '.join(str(handle) for handle in inputs)}")

    # Logic depth of the routed nets, counted in cells from registers and ports
    depth = {}
    for net in old_nets:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            driver = old_design.drivers.get(current)
            if not driver or driver[0] in ("port", "alias") or cells[old["instances"][driver[0]][0]].sequential:
                depth[current] = 0
                stack.pop()
                continue
            inputs = [pin_net for pin, pin_net in old["instances"][driver[0]][1].items()
                      if pin in cells[old["instances"][driver[0]][0]].inputs]
            missing = [pin_net for pin_net in inputs if pin_net not in depth]
            if missing:
                stack.extend(missing)
                continue
            depth[current] = 1 + max((depth[pin_net] for pin_net in inputs), default=0)
            stack.pop()

    # Map the patch onto spare functions. Each patch gate is merged with the
    # latest of the patch gates behind it while it has at most six inputs,
    # so that the latest signals pass the fewest spare gates.
    nodes = []
    gate_outputs = {}
    gate_arrivals = {}

    def base(handle):
        inverted = False
        while handle[0] == "not":
            handle = handle[1]
            inverted = not inverted
        return handle, inverted

    def estimate(handle):
        handle, inverted = base(handle)
        if handle[0] == "old":
            return depth.get(handle[1], 0)
        if handle[0] == "gate":
            return 1 + max((estimate(inner) for inner in patch_gates[handle[1]][4]), default=0)
        return 0

    def arrival(handle):
        handle, inverted = base(handle)
        if handle[0] == "old":
            return depth.get(handle[1], 0)
        if handle[0] == "gate":
            map_gate(handle[1])
            return gate_arrivals[handle[1]]
        return 0

    def map_gate(index):
        if index in gate_outputs:
            return gate_outputs[index]
        merged = {index}
        leaves = leaves_of(merged, index)
        while True:
            choices = sorted((leaf for leaf in leaves if leaf[0] == "gate"), key=estimate, reverse=True)
            grown = False
            for choice in choices:
                trial = merged | {choice[1]}
                trial_leaves = leaves_of(trial, index)
                if len(trial_leaves) <= 6:
                    merged, leaves, grown = trial, trial_leaves, True
                    break
            if not grown:
                break
        table = cone_table(index, merged, leaves)
        sources = []
        for leaf in leaves:
            if leaf[0] == "gate":
                sources.append(map_gate(leaf[1]))
            else:
                sources.append(leaf)
        times = [arrival(leaf) for leaf in leaves]
        gates, output, out_arrival = mapper.timed(table, len(leaves), times)
        first = len(nodes)

        def place_source(item):
            if item[0] == "in":
                return sources[item[1]]
            if item[0] == "gate":
                return ("node", first + item[1])
            return item

        for master_cover, pins in gates:
            nodes.append((master_cover, [(pin, place_source(item)) for pin, item in pins]))
        gate_outputs[index] = place_source(output)
        gate_arrivals[index] = out_arrival
        return gate_outputs[index]

    def leaves_of(merged, root):
        found = []
        for member in sorted(merged):
            for handle in patch_gates[member][4]:
                handle, inverted = base(handle)
                if handle[0] == "gate" and handle[1] in merged:
                    continue
                if handle[0] == "const":
                    continue
                if handle not in found:
                    found.append(handle)
        return found

    def cone_table(root, merged, leaves):
        size = 1 << len(leaves)
        full = (1 << size) - 1
        words = {}
        for position, leaf in enumerate(leaves):
            word = 0
            for row in range(size):
                if (row >> position) & 1:
                    word |= 1 << row
            words[leaf] = word

        def value(handle):
            handle, inverted = base(handle)
            if handle[0] == "const":
                result = full if handle[1] else 0
            elif handle[0] == "gate" and handle[1] in merged:
                instance, master, tree, names, inputs = patch_gates[handle[1]]
                result = evaluate(tree, {name: value(inner) for name, inner in zip(names, inputs)}, full)
            else:
                result = words[handle]
            return ~result & full if inverted else result

        return value(("gate", root))

    def node_for(handle):
        handle, inverted = base(handle)
        if handle[0] == "gate":
            output = map_gate(handle[1])
        else:
            output = handle
        if not inverted:
            return output
        if output[0] == "const":
            return ("const", 1 - output[1])
        key = ("inverted", output)
        if key not in gate_outputs:
            nodes.append((mapper.inverter[0], [(mapper.inverter[1][0], output)]))
            gate_outputs[key] = ("node", len(nodes) - 1)
        return gate_outputs[key]

    endpoint_nodes = [(name, pin, node_for(handle)) for name, pin, handle in endpoint_handles]

    # Drop constants: a const handle ties the pin to its island's tie net or its inverse
    print(f"eco: {len(nodes)} spare gates and {len(new_registers)} spare flops to place", flush=True)

    # Place the patch by pulling each gate and register towards its
    # neighbours, with the routed cells fixed, then give each the nearest free
    # spare of its function, registers first since they are fewest.
    edges = defaultdict(list)

    def link(first, second):
        edges[first].append(second)
        edges[second].append(first)

    def item(source):
        if source[0] == "node":
            return ("node", source[1])
        if source[0] == "register" and source[1] in new_registers:
            return ("register", source[1])
        if source[0] == "register":
            return ("fixed", instance_centre(source[1]))
        if source[0] == "old":
            point = place_of(source[1])
            return ("fixed", point) if point else None
        return None

    for index, (master, connections) in enumerate(nodes):
        for pin, source in connections:
            other = item(source)
            if other:
                link(("node", index), other)
    for name, pin, source in endpoint_nodes:
        owner = ("register", name) if name in new_registers else ("fixed", instance_centre(name)) if name in old["places"] else None
        other = item(source)
        if owner and other and not (pin == "CLK" and source[0] == "old"):
            link(owner, other)
    movables = [("node", index) for index in range(len(nodes))] + [("register", name) for name in new_registers]
    anchors = [key[1] for key in edges if key[0] == "fixed"]
    middle = centre(anchors)
    position = {key: middle for key in movables}
    for _ in range(50):
        for key in movables:
            points = [other[1] if other[0] == "fixed" else position[other] for other in edges[key]]
            if points:
                position[key] = centre(points)

    assignment = {}
    register_assignment = {}
    used = set()

    def spare_place(name):
        return instance_centre(name)

    def free_nearest(master, target):
        candidates = [name for name in spares.get(master, []) if name not in used]
        if not candidates:
            raise SystemExit(f"eco: no free spare {master} left")
        best = min(candidates, key=lambda name: distance(spare_place(name), target))
        used.add(best)
        return best

    for name in new_registers:
        master = new["instances"][name][0]
        spare_master = next((candidate for candidate in sorted(spares) if cells[candidate].sequential
                             and set(cells[master].outputs) <= set(cells[candidate].outputs)
                             and {pin for pin in new["instances"][name][1] if pin in cells[master].inputs}
                             <= set(cells[candidate].inputs)), None)
        if spare_master is None:
            raise SystemExit(f"eco: no spare flop for {name} ({master})")
        register_assignment[name] = free_nearest(spare_master, position[("register", name)])
        position[("register", name)] = spare_place(register_assignment[name])
    for _ in range(50):
        for key in movables:
            if key[0] == "register":
                continue
            points = [other[1] if other[0] == "fixed" else position[other] for other in edges[key]]
            if points:
                position[key] = centre(points)
    for index in reversed(range(len(nodes))):
        assignment[index] = free_nearest(nodes[index][0], position[("node", index)])
        position[("node", index)] = spare_place(assignment[index])

    # Drive strength. A spare gate or flop drives at most its reach of net,
    # counted as the half-perimeter of the net's pins: the reach is --reach
    # um for each fF of its output's max_capacitance in the Liberty view
    # (0.8 um a fF gives an x1 cell 37 um). Each spare gate is first moved to
    # the free spare of its function that shortens its nets most, with a net
    # over its reach counted eleven times; a net still over its reach then
    # gets a spare buffer ahead of its farthest loads, and the gates are
    # moved again. A net of the routed design that the patch extends is held
    # to the larger of its driver's reach and its routed span.
    dbu = old["dbu"] or 1000
    buffer_kind = mapper.library.get((1, 0b10))

    def reach_of(master):
        cell = cells.get(master)
        limits = [cell.max_capacitance.get(pin) for pin in cell.outputs] if cell else []
        limits = [limit for limit in limits if limit]
        return arguments.reach * min(limits) * dbu if limits else float("inf")

    def net_members():
        members = defaultdict(list)
        for index, (master, connections) in enumerate(nodes):
            for slot, (pin, source) in enumerate(connections):
                if source[0] in ("node", "register", "old"):
                    members[source].append(("node", index, slot))
        for slot, (name, pin, source) in enumerate(endpoint_nodes):
            if pin != "CLK" and name != "port" and source[0] in ("node", "register", "old"):
                members[source].append(("end", slot))
        return members

    def load_point(ref):
        if ref[0] == "node":
            return spare_place(assignment[ref[1]])
        name, pin, source = endpoint_nodes[ref[1]]
        target = register_assignment.get(name, name)
        if target not in old["places"]:
            return None
        return old["pin_places"].get((target, pin)) or instance_centre(target)

    def driver_point(source):
        if source[0] == "node":
            return spare_place(assignment[source[1]])
        if source[0] == "register":
            target = register_assignment.get(source[1], source[1])
            return old["pin_places"].get((target, source[2])) or (instance_centre(target) if target in old["places"] else None)
        return place_of(source[1])

    def driver_master(source):
        if source[0] == "node":
            return nodes[source[1]][0]
        if source[0] == "register":
            target = register_assignment.get(source[1], source[1])
            return old["instances"][target][0] if target in old["instances"] else new["instances"][source[1]][0]
        driver = old_design.drivers.get(source[1])
        return old["instances"][driver[0]][0] if driver and driver[0] in old["instances"] else None

    def routed_points(source):
        if source[0] != "old":
            return []
        return [instance_centre(load) for load, pin in old_design.loads.get(source[1], []) if load in old["places"]]

    def span(points):
        points = [point for point in points if point]
        if len(points) < 2:
            return 0.0
        return max(point[0] for point in points) - min(point[0] for point in points) \
            + max(point[1] for point in points) - min(point[1] for point in points)

    def limit_of(source):
        limit = reach_of(driver_master(source))
        if source[0] == "old":
            limit = max(limit, span([driver_point(source)] + routed_points(source)))
        return limit

    def net_span(source, members):
        return span([driver_point(source)] + routed_points(source) + [load_point(ref) for ref in members.get(source, [])])

    def node_cost(index, members):
        sources = {("node", index)} | {source for pin, source in nodes[index][1] if source[0] in ("node", "register", "old")}
        total = 0.0
        for source in sources:
            length = net_span(source, members)
            total += length + 10 * max(0.0, length - limit_of(source))
        return total

    def improve():
        for _ in range(4):
            members = net_members()
            moved = False
            for index in range(len(nodes)):
                current = assignment[index]
                best, best_cost = current, node_cost(index, members)
                for candidate in spares[nodes[index][0]]:
                    if candidate in used:
                        continue
                    assignment[index] = candidate
                    cost = node_cost(index, members)
                    if cost < best_cost - 1:
                        best, best_cost = candidate, cost
                assignment[index] = best
                if best != current:
                    used.discard(current)
                    used.add(best)
                    moved = True
            if not moved:
                break

    def over_reach():
        members = net_members()
        found = []
        for source in sorted(members, key=str):
            length, limit = net_span(source, members), limit_of(source)
            if length > limit:
                found.append((source, length, limit))
        return found

    def source_name(source):
        if source[0] == "node":
            return f"{assignment[source[1]]} ({nodes[source[1]][0]})"
        if source[0] == "register":
            return f"register {source[1]}/{source[2]}"
        return f"net {source[1]}"

    improve()
    buffers_added = []
    for source, length, limit in over_reach():
        print(f"eco: {source_name(source)} spans {length / dbu:.1f} um, over its reach of {limit / dbu:.1f} um", flush=True)
    for _ in range(8):
        long_nets = over_reach()
        if not long_nets or buffer_kind is None:
            break
        inserted = False
        for source, length, limit in long_nets:
            members = net_members()
            loads = [ref for ref in members[source] if load_point(ref)]
            origin = driver_point(source)
            free = [name for name in spares.get(buffer_kind[0], []) if name not in used]
            if not loads or origin is None or not free:
                continue
            buffer_reach = reach_of(buffer_kind[0])
            ordered = sorted(loads, key=lambda ref: (-distance(load_point(ref), origin), str(ref)))
            group = [ordered[0]]
            for ref in ordered[1:]:
                if span([load_point(item) for item in group + [ref]]) <= buffer_reach / 2:
                    group.append(ref)
            rest = [load_point(ref) for ref in loads if ref not in group] + routed_points(source) + [origin]
            far = [load_point(ref) for ref in group]

            def score(name):
                point = spare_place(name)
                first, second = span(rest + [point]), span(far + [point])
                return (max(first / limit, second / buffer_reach), first + second, name)

            choice = min(free, key=score)
            if score(choice)[0] >= length / limit:
                continue
            used.add(choice)
            nodes.append((buffer_kind[0], [(buffer_kind[1][0], source)]))
            index = len(nodes) - 1
            assignment[index] = choice
            for ref in group:
                if ref[0] == "node":
                    pin, old_source = nodes[ref[1]][1][ref[2]]
                    nodes[ref[1]][1][ref[2]] = (pin, ("node", index))
                else:
                    name, pin, old_source = endpoint_nodes[ref[1]]
                    endpoint_nodes[ref[1]] = (name, pin, ("node", index))
            buffers_added.append((index, source_name(source), len(group)))
            print(f"eco: {choice} buffers {len(group)} loads of {source_name(source)}", flush=True)
            inserted = True
            break
        if not inserted:
            break
        improve()
    still_long = over_reach()
    for source, length, limit in still_long:
        print(f"eco: warning: {source_name(source)} still spans {length / dbu:.1f} um, over its reach of {limit / dbu:.1f} um",
              flush=True)
    final_members = net_members()
    spans = sorted(((net_span(source, final_members), limit_of(source), source_name(source))
                    for source in final_members if source[0] in ("node", "register")), reverse=True)

    # Write the edits
    new_net_count = 0
    node_nets = {}
    changed = set()
    lines = ["# Metal-only patch, written by the flow's ECO stage", "set block [ord::get_db_block]"]

    def raw(net):
        return old["raw_nets"].get(net, net)

    def tie_net(spare):
        pins = old["instances"][spare][1]
        return next(net for net in pins.values() if net.startswith(arguments.spare_prefix))

    def net_of(source, spare):
        nonlocal new_net_count
        if source[0] == "old":
            return raw(source[1])
        if source[0] == "node":
            if source[1] not in node_nets:
                new_net_count += 1
                node_nets[source[1]] = f"eco_net_{new_net_count}"
            return node_nets[source[1]]
        if source[0] == "register":
            key = ("register", source[1], source[2])
            if key not in node_nets:
                new_net_count += 1
                node_nets[key] = f"eco_net_{new_net_count}"
            return node_nets[key]
        if source[0] == "const":
            if source[1] == 0:
                return raw(tie_net(spare)) if spare else None
            raise SystemExit("eco: a pin needs a constant 1, which the spare islands do not hold")
        raise SystemExit(f"eco: cannot connect {source}")

    connected = set()

    def connect(instance, pin, net):
        if f"{instance}/{pin}" in connected:
            return
        connected.add(f"{instance}/{pin}")
        old_net = old["instances"].get(plain(instance), (None, {}))[1].get(pin)
        if old_net:
            changed.add(raw(old_net))
        changed.add(net)
        lines.append(f"eco_connect {{{old['raw'].get(plain(instance), instance)}}} {pin} {{{net}}}")

    for index, (master, connections) in enumerate(nodes):
        spare = assignment[index]
        output = next(iter(cells[master].outputs))
        connect(spare, output, net_of(("node", index), spare))
        for pin, source in connections:
            connect(spare, pin, net_of(source, spare))
    for name in new_registers:
        spare = register_assignment[name]
        master, pins = new["instances"][name]
        for pin, net in pins.items():
            if pin in cells[master].outputs:
                connect(spare, pin, net_of(("register", name, pin), spare))
    for key, net in list(node_nets.items()):
        if isinstance(key, tuple) and key[0] == "register" and key[1] in old["instances"]:
            connect(key[1], key[2], net)
    for name, pin, source in endpoint_nodes:
        target = register_assignment.get(name, name)
        if pin == "CLK" and source[0] == "old" and target in old["places"]:
            # Take the clock from the nearest leaf net of the same clock
            word = old_design.values[source[1]]
            leaves = [net for net in by_word.get(word, []) if old_design.loads.get(net) and all(
                load in old["instances"] and cells[old["instances"][load][0]].sequential
                for load, load_pin in old_design.loads.get(net, []))]
            if leaves:
                point = spare_place(target)
                source = ("old", min(leaves, key=lambda net: distance(place_of(net), point)))
        spare = target if target.startswith(arguments.spare_prefix) else None
        connect(target, pin, net_of(source, spare))
    for key, net in list(node_nets.items()):
        if isinstance(key, tuple) and key[0] == "register" and key[1] in old["instances"] and f"{key[1]}/{key[2]}" not in connected:
            connect(key[1], key[2], net)

    # Give each spare flop the name of the register that it now is, so that
    # registers keep their names through the change
    for name, spare in sorted(register_assignment.items()):
        odb_name = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"eco_rename {{{spare}}} {{{odb_name}}}")

    # Report
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write("set ::eco_changed_nets [list " + " ".join("{%s}" % net for net in sorted(changed) if net) + "]\n")
    used_by_master = defaultdict(int)
    for spare in list(assignment.values()) + list(register_assignment.values()):
        used_by_master[old["instances"][spare][0]] += 1
    with open(arguments.report, "w") as handle:
        handle.write("Changed endpoints\n")
        for name, pin, net in endpoints:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"Patch: {len(patch_gates)} gates of the changed netlist, {len(nodes)} spare gates, "
                     f"{len(new_registers)} spare flops\n")
        handle.write("Spare cells used\n")
        for master, count in sorted(used_by_master.items()):
            handle.write(f"  {master:<24} {count}\n")
        handle.write("Spare cells given\n")
        for index, spare in sorted(assignment.items()):
            handle.write(f"  {spare} {nodes[index][0]}\n")
        for name, spare in sorted(register_assignment.items()):
            handle.write(f"  {spare} register {name}\n")
        handle.write(f"Spare buffers for reach: {len(buffers_added)}\n")
        for index, driver, count in buffers_added:
            handle.write(f"  {assignment[index]} drives {count} loads of {driver}\n")
        handle.write(f"Nets of the patch, half-perimeter against the driver's reach (um), longest first\n")
        for length, limit, driver in spans:
            handle.write(f"  {length / dbu:7.1f} {limit / dbu:7.1f} {'over ' if length > limit else ''}{driver}\n")
        handle.write(f"Nets to route again: {len(changed)}\n")
        for net in sorted(changed):
            handle.write(f"  {net}\n")
    print(f"eco: {sum(used_by_master.values())} spare cells used, {len(changed)} nets to route again", flush=True)


def substitute(tree, names, positions):
    mapping = {name: position for name, position in zip(names, positions)}

    def walk(node):
        if node[0] == "var":
            position = mapping.get(node[1])
            if isinstance(position, tuple):
                return position
            return ("var", f"x{position}")
        if node[0] == "const":
            return node
        return (node[0],) + tuple(walk(child) for child in node[1:])

    return walk(tree)


def distance(point, target):
    if point is None or target is None:
        return 0.0
    return abs(point[0] - target[0]) + abs(point[1] - target[1])


def centre(points):
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


if __name__ == "__main__":
    main()
