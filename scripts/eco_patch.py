#!/usr/bin/env python3
"""Functional patch for a metal-only ECO."""

import argparse
import hashlib
import itertools
import json
import math
import os
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
REACH_UM = 150.0
FANOUT = 8
LONG_UM = 250.0
GRID_UM = 10.0

# Spare kinds and the pins of their masters
SPARE_PINS = {
    "and2": {"inputs": ["A", "B"], "output": "X"},
    "nand2": {"inputs": ["A", "B"], "output": "Y"},
    "nor2": {"inputs": ["A", "B"], "output": "Y"},
    "inv": {"inputs": ["A"], "output": "Y"},
    "buf": {"inputs": ["A"], "output": "X"},
    "mux2": {"inputs": ["A0", "A1", "S"], "output": "X"},
    "a21oi": {"inputs": ["A1", "A2", "B1"], "output": "Y"},
    "o21ai": {"inputs": ["A1", "A2", "B1"], "output": "Y"},
    "xor2": {"inputs": ["A", "B"], "output": "X"},
    "sdff": {"inputs": ["D", "RESET_B"], "output": "Q"},
}

# Inputs of a spare that makes a NAND of two signals (the third input stays tied low), and those of one that
# inverts a signal with its inputs joined
NAND_PINS = {"nand2": ("A", "B"), "a21oi": ("A1", "A2"), "o21ai": ("A1", "B1")}
INVERTER_PINS = {"inv": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "a21oi": ["A1", "A2"], "o21ai": ["A1", "B1"]}


def say(text):
    print(f"eco patch: {text}", flush=True)


def fail(text):
    print(f"eco patch: FAIL {text}", flush=True)
    sys.exit(1)


# Liberty functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[\(:]', body))
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                depth = 1
                cursor = pin_start
                while depth and cursor < len(body):
                    if body[cursor] == "{":
                        depth += 1
                    elif body[cursor] == "}":
                        depth -= 1
                    cursor += 1
                pin_body = body[pin_start:cursor]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            for bus in re.finditer(r'\bbus\s*\(\s*"?([\w]+)"?\s*\)\s*\{[^}]*?direction\s*:\s*"?(\w+)"?', body):
                pins[bus.group(1)] = (bus.group(2), None)
            cells[name] = {"sequential": sequential or name.startswith("RM_"), "pins": pins}
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, "<liberty>", "eval")
    return names, code


# Netlist reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.:;=]")


def tokens_of(text):
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        fail(f"{path} holds no module")
    statements = module.group(1).split(";")[1:]
    widths = {}
    ports = {}
    instances = []
    assigns = []
    for statement in statements:
        words = tokens_of(statement)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "wire", "inout"):
            span = None
            rest = words[1:]
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                span = (min(low, high), max(low, high))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                widths[name] = span
                if keyword in ("input", "output"):
                    ports[name] = keyword
            continue
        if keyword == "assign":
            equal = words.index("=")
            assigns.append((words[1:equal], words[equal + 1:]))
            continue
        cell, name = words[0], words[1]
        connections = {}
        position = 3
        while position < len(words):
            if words[position] == ".":
                pin = words[position + 1]
                depth = 0
                cursor = position + 2
                expression = []
                while cursor < len(words):
                    token = words[cursor]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            cursor += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(token)
                    cursor += 1
                connections[pin] = expression
                position = cursor + 1
            else:
                position += 1
        instances.append((cell, name, connections))
    return widths, ports, instances, assigns


def bits_of(expression, widths):
    """Expand a connection expression to a list of bit names, most significant first."""
    bits = []
    position = 0
    items = [token for token in expression if token not in ("{", "}")]
    while position < len(items):
        token = items[position]
        if token == ",":
            position += 1
            continue
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            size = int(constant.group(1))
            base = {"b": 2, "h": 16, "d": 10}[constant.group(2)]
            value = int(constant.group(3).replace("_", "").lower().replace("x", "0").replace("z", "0"), base)
            bits.extend("1'b1" if value >> index & 1 else "1'b0" for index in reversed(range(size)))
            position += 1
            continue
        if position + 1 < len(items) and items[position + 1] == "[":
            if items[position + 3] == ":":
                high, low = int(items[position + 2]), int(items[position + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{token}[{index}]" for index in range(high, low + step, step))
                position += 6
            else:
                bits.append(f"{token}[{items[position + 2]}]")
                position += 4
            continue
        span = widths.get(token)
        if span:
            bits.extend(f"{token}[{index}]" for index in reversed(range(span[0], span[1] + 1)))
        else:
            bits.append(token)
        position += 1
    return bits


class Netlist:
    """A flat gate netlist with one driver for each net."""

    def __init__(self, path, library):
        self.path = path
        widths, ports, instances, assigns = read_netlist(path)
        self.inputs = []
        self.outputs = []
        for name, direction in ports.items():
            span = widths.get(name)
            names = [f"{name}[{index}]" for index in range(span[0], span[1] + 1)] if span else [name]
            (self.inputs if direction == "input" else self.outputs).extend(names)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        for cell, name, connections in instances:
            if cell not in library:
                fail(f"{path}: cell {cell} of {name} is not in the Liberty views")
            pins = library[cell]["pins"]
            connected = {}
            for pin, expression in connections.items():
                bits = bits_of(expression, widths)
                if len(bits) == 1:
                    connected[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connected[f"{pin}[{index}]"] = bit
            self.cells[name] = (cell, connected)
            for pin, net in connected.items():
                direction = pins.get(pin.split("[")[0], ("", None))[0]
                if direction == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in assigns:
            targets = bits_of(left, widths)
            sources = bits_of(right, widths)
            for target, source in zip(targets, sources):
                self.alias[target] = source

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def random_word(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(WIDTH // 8), "little")


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]*?_(\d+_)?$", "", name)


class Simulator:
    """Signatures of every net from random values on the sources."""

    def __init__(self, netlist, library, overrides=None):
        self.netlist = netlist
        self.library = library
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.overrides = overrides or {}
        self.compiled = {}

    def source(self, key):
        if key in self.overrides:
            return self.overrides[key]
        return random_word(key)

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.values[current] = self.source(f"port:{current}") if current in self.netlist.inputs else 0
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell, connected = self.netlist.cells[name]
            entry = self.library[cell]
            function = entry["pins"].get(pin.split("[")[0], ("", None))[1]
            if entry["sequential"] or function is None:
                if pin in ("Q_N", "QN"):
                    self.values[current] = ~self.source(f"reg:{register_key(name)}") & MASK
                elif pin in ("Q", "IQ"):
                    self.values[current] = self.source(f"reg:{register_key(name)}")
                else:
                    self.values[current] = self.source(f"out:{register_key(name)}:{pin}")
                stack.pop()
                continue
            if cell not in self.compiled or pin not in self.compiled[cell]:
                self.compiled.setdefault(cell, {})[pin] = compile_function(function)
            names, code = self.compiled[cell][pin]
            missing = [connected.get(argument, "1'b0") for argument in names
                       if self.netlist.resolve(connected.get(argument, "1'b0")) not in self.values]
            if missing:
                stack.extend(self.netlist.resolve(item) for item in missing)
                continue
            arguments = {argument: self.values[self.netlist.resolve(connected.get(argument, "1'b0"))] for argument in names}
            self.values[current] = eval(code, {}, arguments) & MASK
            stack.pop()
        return self.values[net]


def registers_of(netlist, library):
    """Registers by key, with their D net, reset net and clock net."""
    found = {}
    for name, (cell, connected) in netlist.cells.items():
        if not library[cell]["sequential"] or cell.startswith("RM_") or "gcp" in cell:
            continue
        if "D" not in connected:
            continue
        found[register_key(name)] = {
            "instance": name,
            "cell": cell,
            "d": connected["D"],
            "reset": connected.get("RESET_B"),
            "clock": connected.get("CLK"),
        }
    return found


# Truth tables and their decomposition into two-input gates and muxes

def table_of(target, frontier, netlist, library, inverted, variable_of):
    """Truth table of target over the frontier nets, by simulation of every assignment.

    A frontier net marked inverted is the complement of the start's net that stands for it.
    """
    count = max(variable_of) + 1 if variable_of else 0
    rows = 1 << count
    overrides = {}
    words = []
    for index in range(count):
        word = 0
        for row in range(rows):
            if row >> index & 1:
                word |= 1 << row
        words.append(word)
    simulator = Simulator(netlist, library)
    full = (1 << rows) - 1
    for net, variable, flip in zip(frontier, variable_of, inverted):
        word = words[variable]
        simulator.values[netlist.resolve(net)] = word ^ full if flip else word
    return simulator.value(target) & ((1 << rows) - 1), rows


def cofactor(table, rows, index, value):
    result = 0
    out = 0
    for row in range(rows):
        if (row >> index & 1) == value:
            low = row & ((1 << index) - 1)
            high = row >> (index + 1)
            reduced = low | (high << index)
            if table >> row & 1:
                result |= 1 << reduced
            out += 1
    return result


def decompose(table, variables, memo):
    """Gates for a function of the named variables: a list of (kind, output, inputs) and the output name."""
    count = len(variables)
    rows = 1 << count
    full = (1 << rows) - 1
    key = (table, tuple(variables))
    if key in memo:
        return memo[key]
    if table == 0:
        return [], "1'b0"
    if table == full:
        return [], "1'b1"
    for index, name in enumerate(variables):
        pattern = 0
        for row in range(rows):
            if row >> index & 1:
                pattern |= 1 << row
        if table == pattern:
            memo[key] = ([], name)
            return memo[key]
        if table == full ^ pattern:
            result = ([("inv", f"~{name}", [name])], f"~{name}")
            memo[key] = result
            return result
    best = None
    for index, name in enumerate(variables):
        rest = variables[:index] + variables[index + 1:]
        high = cofactor(table, rows, index, 1)
        low = cofactor(table, rows, index, 0)
        if high == low:
            best = decompose(high, rest, memo)
            break
        high_gates, high_net = decompose(high, rest, memo)
        low_gates, low_net = decompose(low, rest, memo)
        gates = []
        for gate in high_gates + low_gates:
            if gate not in gates:
                gates.append(gate)
        if low_net == "1'b0":
            output = f"and({name},{high_net})"
            gates.append(("and", output, [name, high_net]))
        elif high_net == "1'b0":
            inverted = f"~{name}"
            if ("inv", inverted, [name]) not in gates:
                gates.append(("inv", inverted, [name]))
            output = f"and({inverted},{low_net})"
            gates.append(("and", output, [inverted, low_net]))
        else:
            output = f"mux({name},{low_net},{high_net})"
            gates.append(("mux", output, [name, low_net, high_net]))
        if best is None or len(gates) < len(best[0]):
            best = (gates, output)
    memo[key] = best
    return best


def smallest(table, variables):
    """The cheapest of the function and of its complement with an inverter."""
    rows = 1 << len(variables)
    full = (1 << rows) - 1
    plain = decompose(table, variables, {})
    gates, output = decompose(full ^ table, variables, {})
    if output not in ("1'b0", "1'b1") and len(gates) + 1 < len(plain[0]):
        gates = gates + [("inv", f"~{output}", [output])]
        return gates, f"~{output}"
    return plain


# Layout positions

def read_def_components(path):
    places = {}
    units = 1000
    with open(path) as handle:
        inside = False
        pending = ""
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", pending, flags=re.S)
            pending = ""
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
    return places


def spare_kind(name):
    match = re.fullmatch(r"spare_(\d+)_([a-z0-9]+)_(\d+)", name)
    return match.group(2) if match else None


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def centre(points):
    points = [point for point in points if point]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))



class Path:
    """A route on the grid, as a list of points."""

    def __init__(self, points):
        self.points = points

    def length(self):
        return sum(distance(first, second) for first, second in zip(self.points, self.points[1:]))

    def points_every(self, step):
        """Points at each multiple of step along the path, short of its end."""
        found = []
        travelled = 0.0
        mark = step
        total = self.length()
        for first, second in zip(self.points, self.points[1:]):
            segment = distance(first, second)
            while segment and travelled + segment >= mark and mark < total - step / 4:
                fraction = (mark - travelled) / segment
                found.append((first[0] + (second[0] - first[0]) * fraction, first[1] + (second[1] - first[1]) * fraction))
                mark += step
            travelled += segment
        return found


class MacroMap:
    """Shortest Manhattan paths round the macros, on a grid of GRID_UM."""

    def __init__(self, places):
        self.blocked = set()
        sizes = {}
        lef_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
        for name, (master, x, y, orient) in places.items():
            if not master.startswith("RM_"):
                continue
            if master not in sizes:
                with open(os.path.join(lef_dir, master + ".lef")) as handle:
                    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
                sizes[master] = (float(size.group(1)), float(size.group(2)))
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            for column in range(int(x // GRID_UM), int((x + width) // GRID_UM) + 1):
                for row in range(int(y // GRID_UM), int((y + height) // GRID_UM) + 1):
                    self.blocked.add((column, row))
        extents = [(place[1], place[2]) for place in places.values()]
        self.columns = int(max(point[0] for point in extents) // GRID_UM) + 2
        self.rows = int(max(point[1] for point in extents) // GRID_UM) + 2
        self.cache = {}

    def cell(self, point):
        return (int(point[0] // GRID_UM), int(point[1] // GRID_UM))

    def path(self, start, end):
        key = (self.cell(start), self.cell(end))
        if key in self.cache:
            return self.cache[key]
        first, last = key
        previous = {first: None}
        frontier = [first]
        while frontier and last not in previous:
            following = []
            for column, row in frontier:
                for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                    neighbour = (column + step[0], row + step[1])
                    if neighbour in previous or not (0 <= neighbour[0] < self.columns and 0 <= neighbour[1] < self.rows):
                        continue
                    if neighbour in self.blocked and neighbour != last:
                        continue
                    previous[neighbour] = (column, row)
                    following.append(neighbour)
            frontier = following
        if last not in previous:
            fail(f"no path round the macros from {start} to {end}")
        cells = []
        current = last
        while current is not None:
            cells.append(current)
            current = previous[current]
        cells.reverse()
        points = [start] + [((column + 0.5) * GRID_UM, (row + 0.5) * GRID_UM) for column, row in cells[1:-1]] + [end]
        self.cache[key] = Path(points)
        return self.cache[key]

    def length(self, start, end):
        return self.path(start, end).length()


def main():
    parser = argparse.ArgumentParser(description="Compute a functional patch and map it onto spare cells")
    parser.add_argument("--base", required=True, help="final netlist of the start layout")
    parser.add_argument("--base-def", required=True, help="final DEF of the start layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--report", required=True, help="JSON record of the patch to write")
    parser.add_argument("--max-inputs", type=int, default=7)
    parser.add_argument("--plan-only", action="store_true", help="write the gates of the patch and stop")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    say(f"{len(library)} cells read from the Liberty views")
    base = Netlist(arguments.base, library)
    patched = Netlist(arguments.patched, library)
    say(f"start netlist {len(base.cells)} cells, patched netlist {len(patched.cells)} cells")

    # Compare the registers' next states
    base_registers = registers_of(base, library)
    patched_registers = registers_of(patched, library)
    base_simulator = Simulator(base, library)
    patched_simulator = Simulator(patched, library)
    new_registers = sorted(set(patched_registers) - set(base_registers))
    lost_registers = sorted(set(base_registers) - set(patched_registers))
    changed = []
    for key in sorted(set(base_registers) & set(patched_registers)):
        if base_simulator.value(base_registers[key]["d"]) != patched_simulator.value(patched_registers[key]["d"]):
            changed.append(key)
    say(f"{len(new_registers)} new registers, {len(changed)} with a new next state, {len(lost_registers)} in the start only")
    for key in new_registers:
        say(f"new register {key}")
    if lost_registers:
        say(f"registers of the start only (first 10): {lost_registers[:10]}")

    # Compare the outputs and the macro inputs
    for output in patched.outputs:
        if output.startswith("scan_out"):
            continue
        if base_simulator.value(output) != patched_simulator.value(output):
            fail(f"output {output} changes, which this script does not patch")
    for name, (cell, connected) in patched.cells.items():
        if not cell.startswith("RM_"):
            continue
        base_cell = base.cells.get(name)
        if base_cell is None:
            fail(f"macro {name} not in the start netlist")
        for pin, net in connected.items():
            if library[cell]["pins"].get(pin.split("[")[0], ("", None))[0] == "output":
                continue
            if pin not in base_cell[1]:
                continue
            if base_simulator.value(base_cell[1][pin]) != patched_simulator.value(net):
                fail(f"macro input {name}/{pin} changes, which this script does not patch")

    # Find start nets by signature
    signatures = {0: "1'b0", MASK: "1'b1"}
    for net in base.inputs + list(base.driver):
        signatures.setdefault(base_simulator.value(net), net)
    for key in new_registers:
        signatures[random_word(f"reg:{key}")] = f"new:{key}"

    complements = {}
    for value, name in signatures.items():
        if not name.startswith("new:") and not name.startswith("1'b"):
            complements.setdefault(~value & MASK, name)

    def start_net(net):
        return signatures.get(patched_simulator.value(net))

    def start_complement(net):
        return complements.get(patched_simulator.value(net))

    def frontier_of(net):
        """Nets of the patched cone that the start already has, up to a bound on their number."""
        frontier = []
        stack = [patched.resolve(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found = start_net(current) or start_complement(current)
            if found is not None and current != patched.resolve(net):
                frontier.append(current)
                continue
            if current not in patched.driver:
                fail(f"net {current} of the patch has no driver and no equal in the start")
            name, pin = patched.driver[current]
            cell, connected = patched.cells[name]
            if library[cell]["sequential"]:
                fail(f"the cone of {net} reaches register {name}, which the start lacks")
            names = compile_function(library[cell]["pins"][pin][1])[0]
            stack.extend(patched.resolve(connected[argument]) for argument in names if argument in connected)
            if len(frontier) + len(stack) > 64:
                return None
        return frontier

    # Rectify each changed register as its start function joined with a function of few sources
    # The join and the support are found from the signatures: the support holds every new register in the cone
    # and up to three other sources, and the join's table must be defined and consistent on every sample.
    gates = []
    rewires = []
    functions = {}
    operations = ("and", "or", "xor")

    def sources_of(net):
        found = []
        stack = [patched.resolve(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in patched.driver:
                found.append(current)
                continue
            name, pin = patched.driver[current]
            cell, connected = patched.cells[name]
            if library[cell]["sequential"]:
                found.append(current)
                continue
            for pin_name, item in connected.items():
                if library[cell]["pins"].get(pin_name, ("", None))[0] == "input":
                    stack.append(patched.resolve(item))
        return sorted(found)

    def join_table(start_value, target, support, operation):
        values = [patched_simulator.value(net) for net in support]
        table = {}
        for position in range(WIDTH):
            start_bit = start_value >> position & 1
            target_bit = target >> position & 1
            if operation == "and":
                if not start_bit:
                    if target_bit:
                        return None
                    continue
                wanted = target_bit
            elif operation == "or":
                if start_bit:
                    if not target_bit:
                        return None
                    continue
                wanted = target_bit
            else:
                wanted = target_bit ^ start_bit
            row = sum((value >> position & 1) << index for index, value in enumerate(values))
            if table.setdefault(row, wanted) != wanted:
                return None
        if len(table) != 1 << len(support):
            return None
        return sum(bit << row for row, bit in table.items())

    for key in changed:
        start_value = base_simulator.value(base_registers[key]["d"])
        target = patched_simulator.value(patched_registers[key]["d"])
        leaves = sources_of(patched_registers[key]["d"])
        new_leaves = [net for net in leaves if str(start_net(net)).startswith("new:")]
        others = [net for net in leaves if net not in new_leaves]
        found = None
        for size in range(4):
            for extra in itertools.combinations(others, size):
                support = new_leaves + list(extra)
                for operation in operations:
                    table = join_table(start_value, target, support, operation)
                    if table is not None:
                        found = (operation, tuple(support), table)
                        break
                if found:
                    break
            if found:
                break
        if found is None:
            fail(f"register {key}: its new next state is no join of its start function and a function of "
                 f"its new registers and up to three other sources ({len(leaves)} sources)")
        functions.setdefault(found, []).append(key)
    say(f"{len(functions)} new functions join the changed registers: "
        + ", ".join(f"{operation} of {len(support)} sources ({len(users)} registers)"
                    for (operation, support, table), users in functions.items()))

    # Build each new signal from nets that the start has
    built = {}

    def build(net, tag):
        net = patched.resolve(net)
        if net in built:
            return built[net]
        found = start_net(net)
        if found is not None:
            built[net] = ("start", found)
            return built[net]
        frontier = frontier_of(net)
        if frontier is None or len(frontier) > arguments.max_inputs:
            fail(f"{net}: its cone has too many inputs for a patch")
        bases = [start_net(item) or start_complement(item) for item in frontier]
        variables = sorted(set(bases))
        inverted = [start_net(item) is None for item in frontier]
        table, rows = table_of(net, frontier, patched, library, inverted, [variables.index(item) for item in bases])
        names = [f"in{index}" for index in range(len(variables))]
        parts, output = smallest(table, names)
        mapping = dict(zip(names, variables))
        local = {}
        for kind, gate_output, inputs in parts:
            gate_name = f"{tag}_{len(gates)}"
            resolved = [local.get(item, mapping.get(item, item)) for item in inputs]
            gates.append({"name": gate_name, "function": kind, "inputs": resolved})
            local[gate_output] = f"gate:{gate_name}"
        built[net] = ("gate", local.get(output, mapping.get(output, output)))
        return built[net]

    for key in new_registers:
        register = patched_registers[key]
        d_net = build(register["d"], "hold")[1]
        reset = start_net(register["reset"]) if register["reset"] else "1'b1"
        if reset is None:
            fail(f"register {key}: its reset net has no equal in the start")
        clock = register["clock"]
        if patched.resolve(clock) != "clk_core":
            fail(f"register {key}: clocked by {clock}, not by the ungated clk_core")
        gates.append({"name": f"reg_{len(gates)}", "function": "dff", "inputs": [d_net, reset], "register": key,
                      "instance": register["instance"]})
        signatures[random_word(f"reg:{key}")] = f"gate:reg_{len(gates) - 1}"
    for (operation, support, table), users in functions.items():
        names = [f"in{index}" for index in range(len(support))]
        parts, output = smallest(table, names)
        mapping = {name: start_net(item) for name, item in zip(names, support)}
        local = {}
        for kind, gate_output, inputs in parts:
            gate_name = f"select_{len(gates)}"
            gates.append({"name": gate_name, "function": kind,
                          "inputs": [local.get(item, mapping.get(item, item)) for item in inputs]})
            local[gate_output] = f"gate:{gate_name}"
        source = local.get(output, mapping.get(output, output))
        for key in users:
            name = f"join_{len(gates)}"
            gates.append({"name": name, "function": operation, "inputs": [base_registers[key]["d"], source]})
            rewires.append({"register": base_registers[key]["instance"], "pin": "D", "net": f"gate:{name}"})

    # Resolve references to new registers' outputs
    register_gates = {gate["register"]: gate["name"] for gate in gates if gate["function"] == "dff"}
    for gate in gates:
        gate["inputs"] = [f"gate:{register_gates[item[4:]]}" if item.startswith("new:") else item for item in gate["inputs"]]
    counts = {}
    for gate in gates:
        counts[gate["function"]] = counts.get(gate["function"], 0) + 1
    say(f"patch of {len(gates)} gates before buffering: {counts}")
    if arguments.plan_only:
        with open(arguments.report, "w") as handle:
            json.dump({"gates": gates, "rewires": rewires}, handle, indent=1)
        say(f"wrote {arguments.report}")
        return

    # Place the gates on spares
    places = read_def_components(arguments.base_def)
    spares = {name: (place[1], place[2]) for name, place in places.items() if spare_kind(name)}
    router = MacroMap(places)
    free = {}
    for name, point in spares.items():
        free.setdefault(spare_kind(name), {})[name] = point
    say(f"{len(spares)} spares in the start layout: " + ", ".join(f"{kind} {len(items)}" for kind, items in sorted(free.items())))
    if not spares:
        fail("the start layout has no spare cells")
    by_name = {gate["name"]: gate for gate in gates}

    def driver_point(net):
        net = base.resolve(net)
        if net in base.driver and base.driver[net][0] in places:
            return places[base.driver[net][0]][1:3]
        return None

    def take(kind, point):
        pool = free.get(kind, {})
        if not pool:
            return None
        name = min(pool, key=lambda spare: distance(pool[spare], point))
        return name, pool.pop(name)

    # Realisations of each function by spare kinds, first choice first
    # A NAND2, an A21OI with B1 low or an O21AI with A2 low makes a NAND, which an inverter or a NOR2 with
    # joined inputs turns into an AND, as the spare pool's AND capacity counts them.
    nands = ["nand2", "a21oi", "o21ai"]
    realisations = {
        "and": [["and2"], ["mux2"]] + [[nand, inverter] for inverter in ("inv", "nor2") for nand in nands],
        "inv": [["inv"], ["nand2"], ["nor2"], ["a21oi"], ["o21ai"]],
        "buf": [["buf"], ["and2"], ["inv", "inv"]],
        "mux": [["mux2"]],
        "or": [["nor2", "inv"]],
        "xor": [["xor2"]],
        "dff": [["sdff"]],
    }

    def put(gate, point):
        gate["anchor"] = point
        for kinds in realisations[gate["function"]]:
            chosen = [take(kind, point) for kind in kinds]
            if all(chosen):
                gate["spares"] = [item[0] for item in chosen]
                gate["kinds"] = kinds
                gate["place"] = chosen[0][1]
                return
            for item, kind in zip(chosen, kinds):
                if item:
                    free[kind][item[0]] = item[1]
        fail(f"no spare left for {gate['name']} ({gate['function']}) near {point[0]:.0f}, {point[1]:.0f} um")

    def loads_of(name):
        found = []
        for gate in gates:
            for index, item in enumerate(gate["inputs"]):
                if item == f"gate:{name}":
                    found.append((gate, index))
        for rewire in rewires:
            if rewire["net"] == f"gate:{name}":
                found.append((rewire, None))
        return found

    def load_point(load):
        holder, index = load
        if index is None:
            return places[holder["register"]][1:3]
        return holder.get("place")

    # Anchor each gate
    # The patch's state stays beside the sources that it copies, and the rest beside the registers that it feeds;
    # long nets between the two get repeaters below.
    state = [gate for gate in gates if gate["name"].startswith(("hold_", "reg_"))]
    rest = [gate for gate in gates if gate not in state]
    for gate in [gate for gate in rest if gate["name"].startswith("join_")] + \
            list(reversed([gate for gate in rest if not gate["name"].startswith("join_")])):
        points = [load_point(load) for load in loads_of(gate["name"])]
        points += [driver_point(item) for item in gate["inputs"] if not item.startswith(("gate:", "1'b"))]
        point = centre(points)
        if point is None:
            fail(f"{gate['name']} has no placed input or load")
        put(gate, point)
    for gate in state:
        if gate["function"] == "dff":
            point = by_name[gate["inputs"][0][5:]]["place"]
        else:
            point = centre([driver_point(item) for item in gate["inputs"] if not item.startswith(("gate:", "1'b"))])
        if point is None:
            fail(f"{gate['name']} has no placed input")
        put(gate, point)

    # Buffer a new net with more loads than the fanout limit
    for name in [gate["name"] for gate in gates]:
        loads = loads_of(name)
        if len(loads) <= FANOUT:
            continue
        groups = math.ceil(len(loads) / FANOUT)
        ranked = sorted(loads, key=lambda load: (load_point(load)[1], load_point(load)[0]))
        size = math.ceil(len(ranked) / groups)
        for index in range(groups):
            part = ranked[index * size:(index + 1) * size]
            buffer = {"name": f"fanout_{len(gates)}", "function": "buf", "inputs": [f"gate:{name}"]}
            gates.append(buffer)
            by_name[buffer["name"]] = buffer
            put(buffer, centre([load_point(load) for load in part]))
            for holder, position in part:
                if position is None:
                    holder["net"] = f"gate:{buffer['name']}"
                else:
                    holder["inputs"][position] = f"gate:{buffer['name']}"
        say(f"net of {name} buffered by {groups} spare buffers for its {len(loads)} loads")

    # Take, for each input from the start, the equal net whose driver is nearest and has room for a load
    equals = {}
    for net in base.inputs + list(base.driver):
        value = base_simulator.value(net)
        if value in (0, MASK):
            continue
        equals.setdefault(value, []).append(net)
    added = {}
    for gate in gates:
        for index, item in enumerate(gate["inputs"]):
            if item.startswith(("gate:", "1'b")):
                continue
            candidates = equals.get(base_simulator.value(item), [item])
            roomy = [net for net in candidates
                     if len(base.loads.get(net, [])) + added.get(net, 0) < FANOUT and driver_point(net)]
            if not roomy:
                fail(f"{gate['name']}: every net equal to {item} is at the fanout limit")
            chosen = min(roomy, key=lambda net: distance(driver_point(net), gate["place"]))
            gate["inputs"][index] = chosen
            added[chosen] = added.get(chosen, 0) + 1

    # Repeat a long net from its driver towards its far loads
    repeated = 0

    def repeat(source, source_point, loads):
        nonlocal repeated
        far = [load for load in loads if router.length(source_point, load_point(load)) > LONG_UM]
        if not far:
            return
        target = centre([load_point(load) for load in far])
        path = router.path(source_point, target)
        previous = source
        for point in path.points_every(LONG_UM):
            buffer = {"name": f"repeat_{len(gates)}", "function": "buf", "inputs": [previous]}
            gates.append(buffer)
            by_name[buffer["name"]] = buffer
            put(buffer, point)
            previous = f"gate:{buffer['name']}"
            repeated += 1
        for holder, position in far:
            if position is None:
                holder["net"] = previous
            else:
                holder["inputs"][position] = previous

    for gate in list(gates):
        if not gate["name"].startswith("repeat_"):
            repeat(f"gate:{gate['name']}", gate["place"], loads_of(gate["name"]))
    for net in sorted(added):
        loads = [(gate, index) for gate in gates for index, item in enumerate(gate["inputs"]) if item == net]
        if driver_point(net):
            repeat(net, driver_point(net), loads)
    say(f"{repeated} repeaters on nets over {LONG_UM:.0f} um")

    # Write the edits
    net_names = {}
    lines = ["# Generated by scripts/eco_patch.py: pin edits of a metal-only ECO on spare cells", ""]

    def net_of(item):
        if item.startswith("gate:"):
            return net_names[item[5:]]
        if item == "1'b0":
            return "LOW"
        if item == "1'b1":
            return "HIGH"
        return base.resolve(item)

    # A spare whose output already has a net, such as a flip-flop's Q on its scan chain, keeps it
    for gate in gates:
        first = gate["spares"][0]
        pin = SPARE_PINS[gate["kinds"][0]]["output"] if len(gate["kinds"]) == 1 else None
        existing = base.cells.get(first, ("", {}))[1].get(pin) if pin else None
        net_names[gate["name"]] = base.resolve(existing) if existing else f"eco_{gate['name']}"
    used = {}
    for gate in gates:
        kinds = gate["kinds"]
        spares_used = gate["spares"]
        output = net_names[gate["name"]]
        inputs = [net_of(item) for item in gate["inputs"]]
        for kind, spare in zip(kinds, spares_used):
            used.setdefault(kind, []).append(spare)
        function = gate["function"]
        first = spares_used[0]
        if function == "and" and kinds == ["and2"]:
            plan = [(first, "A", inputs[0]), (first, "B", inputs[1]), (first, "X", output)]
        elif function == "and" and kinds == ["mux2"]:
            plan = [(first, "S", inputs[0]), (first, "A1", inputs[1]), (first, "X", output)]
        elif function == "and":
            middle = f"{output}_n"
            first_pins, second_pins = NAND_PINS[kinds[0]]
            plan = [(first, first_pins, inputs[0]), (first, second_pins, inputs[1]), (first, "Y", middle)]
            plan += [(spares_used[1], pin, middle) for pin in INVERTER_PINS[kinds[1]]] + [(spares_used[1], "Y", output)]
        elif function == "mux":
            plan = [(first, "S", inputs[0]), (first, "A0", inputs[1]), (first, "A1", inputs[2]), (first, "X", output)]
        elif function == "inv":
            plan = [(first, pin, inputs[0]) for pin in INVERTER_PINS[kinds[0]]] + [(first, "Y", output)]
        elif function == "buf" and kinds == ["buf"]:
            plan = [(first, "A", inputs[0]), (first, "X", output)]
        elif function == "buf" and kinds == ["and2"]:
            plan = [(first, "A", inputs[0]), (first, "B", inputs[0]), (first, "X", output)]
        elif function == "buf":
            middle = f"{output}_n"
            plan = [(first, "A", inputs[0]), (first, "Y", middle), (spares_used[1], "A", middle), (spares_used[1], "Y", output)]
        elif function == "or":
            middle = f"{output}_n"
            plan = [(first, "A", inputs[0]), (first, "B", inputs[1]), (first, "Y", middle),
                    (spares_used[1], "A", middle), (spares_used[1], "Y", output)]
        elif function == "xor":
            plan = [(first, "A", inputs[0]), (first, "B", inputs[1]), (first, "X", output)]
        elif function == "dff":
            plan = [(first, "D", inputs[0]), (first, "RESET_B", inputs[1]), (first, "Q", output)]
        else:
            fail(f"no wiring for {function} on {kinds}")
        lines.append(f"# {gate['name']}: {function} on {' '.join(spares_used)}")
        for instance, pin, net in plan:
            if net in ("LOW", "HIGH"):
                continue
            lines.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
        if function == "dff":
            # Escape the brackets of the name, as the database holds the names of the netlist's escaped identifiers;
            # an unescaped name reads as a bus bit, and sign-off's extraction then leaves the cell's nets partial.
            escaped = gate["instance"].replace("[", "\\[").replace("]", "\\]")
            lines.append(f"eco_rename {{{first}}} {{{escaped}}}")
    lines.append("")
    lines.append("# Registers whose data input the patch now drives")
    for rewire in rewires:
        lines.append(f"eco_connect {{{rewire['register']}}} {rewire['pin']} {{{net_of(rewire['net'])}}}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Record the patch
    left = {kind: len(items) for kind, items in free.items()}
    used_counts = {kind: len(items) for kind, items in used.items()}
    longest = 0.0
    for gate in gates:
        if gate.get("anchor"):
            longest = max(longest, distance(gate["anchor"], gate["place"]))
    record = {
        "new_registers": new_registers,
        "changed_registers": changed,
        "gates": [{key: value for key, value in gate.items() if key in ("name", "function", "inputs", "kinds", "spares", "place", "register")}
                  for gate in gates],
        "spares_used": used_counts,
        "spares_left": left,
        "cells": sum(used_counts.values()),
        "farthest_um": round(longest, 1),
    }
    with open(arguments.report, "w") as handle:
        json.dump(record, handle, indent=1)
    say(f"{sum(used_counts.values())} spare cells used: " + ", ".join(f"{kind} {count}" for kind, count in sorted(used_counts.items())))
    say(f"spares left: " + ", ".join(f"{kind} {count}" for kind, count in sorted(left.items())))
    say(f"farthest spare from its anchor {longest:.0f} um")
    say(f"wrote {arguments.tcl} and {arguments.report}")


if __name__ == "__main__":
    main()
