#!/usr/bin/env python3
import argparse
import functools
import gzip
import itertools
import json
import math
import re
import statistics
import sys
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE_MW = 0.05
QUIET_TOLERANCE = 0.05
MIN_QUIET_REGISTERS = 10
CANDIDATES = 15
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "max_length", "load_slew", "max_cap", "fanout", "clone")
PORT_PREFIXES = ("input", "output", "scan_in_buffer")
TOP_LEVEL = "(top level)"


class Failure(Exception):
    pass


def fail(reason):
    raise Failure(reason)


def open_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


# SIGN-OFF REPORT

def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return report


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        fail(f"{path} does not end with a newline, so it was cut short")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} does not start with the header {' '.join(HEADER)}")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power figure is not a number")
        # Liberty tables may hold slightly negative internal energy, so only a real draw below zero fails.
        if not all(math.isfinite(value) and value >= -1e-12 for value in values):
            fail(f"{path}:{number}: a power figure is negative or not finite")
        if abs(sum(values[:3]) - values[3]) > 1e-5 * values[3] + 1e-15:
            fail(f"{path}:{number}: total_w is not the sum of the three parts")
        if fields[0] in power:
            fail(f"{path}:{number}: instance {fields[0]} is listed twice")
        power[fields[0]] = (fields[1], values)
    if not power:
        fail(f"{path} lists no instance")
    return power


def read_locked(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open("rb") as stream:
        try:
            limits = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} does not parse: {error}")
    locked = limits.get("power", {}).get("macro_mw")
    if not isinstance(locked, dict) or not locked:
        fail(f"{path} has no [power.macro_mw] table")
    return {master: float(value) for master, value in locked.items()}


# LIBERTY

CELL_HEADER = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", re.M)
PIN_HEADER = re.compile(r"\b(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
POWER_GROUP = re.compile(r"\binternal_power\s*\(\s*\)\s*\{")
ENERGY_TABLE = re.compile(r"\b(rise_power|fall_power)\s*\(\s*[^)]*\)\s*\{")


def block_end(text, open_brace):
    depth = 0
    for match in re.finditer(r"[{}]", text[open_brace:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return open_brace + match.end()
    fail("unbalanced braces in a Liberty group")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def energy_table(block):
    index = re.search(r"\bindex_1\s*\(\s*\"([^\"]*)\"", block)
    values = re.search(r"\bvalues\s*\(([^)]*)\)", block)
    if not values:
        fail("a Liberty power table has no values")
    if re.search(r"\bindex_2\b", block):
        fail("an input-pin power table has two dimensions")
    values = numbers(" ".join(re.findall(r"\"([^\"]*)\"", values.group(1))))
    if index is None:
        if len(values) != 1:
            fail("a Liberty power table without index_1 holds more than one value")
        return ([0.0], values)
    index = numbers(index.group(1))
    if len(index) != len(values):
        fail("a Liberty power table has index_1 and values of different lengths")
    return (index, values)


def clock_pin_groups(span):
    groups = []
    for header in POWER_GROUP.finditer(span):
        block = span[header.start():block_end(span, header.end() - 1)]
        when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", block)
        if re.search(r"\brelated_pin\b", block):
            fail("an internal_power group on a register clock pin names a related pin")
        tables = {}
        for table in ENERGY_TABLE.finditer(block):
            body = block[table.start():block_end(block, table.end() - 1)]
            tables[table.group(1)] = energy_table(body)
        if not tables:
            fail("an internal_power group on a register clock pin has no table")
        groups.append((when.group(1) if when else None, tables))
    return groups


def library_units(text, path):
    capacitance = re.search(r"\bcapacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*\"?(\w+)\"?\s*\)", text)
    voltage = re.search(r"\bvoltage_unit\s*:\s*\"?([\d.]+)\s*(\w*)V\"?", text)
    time_unit = re.search(r"\btime_unit\s*:\s*\"?([\d.]+)\s*(\w*)s\"?", text)
    if not (capacitance and voltage and time_unit):
        fail(f"{path} lacks its capacitance, voltage or time unit")
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
    try:
        farad = float(capacitance.group(1)) * scale[capacitance.group(2).lower()[0]]
        volt = float(voltage.group(1)) * scale[voltage.group(2).lower()]
        second = float(time_unit.group(1)) * scale[time_unit.group(2).lower()]
    except (KeyError, IndexError):
        fail(f"{path} states a unit that is not understood")
    return farad * volt * volt, second


@functools.cache
def parse_liberty(path):
    cells = {}
    text = open_text(path)
    joule, second = library_units(text, path)
    headers = list(CELL_HEADER.finditer(text))
    if not headers:
        fail(f"{path} defines no cell")
    for position, header in enumerate(headers):
        end = headers[position + 1].start() if position + 1 < len(headers) else len(text)
        body = text[header.end():end]
        pins = list(PIN_HEADER.finditer(body))
        head = body[:pins[0].start()] if pins else body
        cell = {"pins": {}, "clock_pins": set(), "functions": {}, "groups": {},
                "icg": bool(re.search(r"\bclock_gating_integrated_cell\s*:", head)),
                "memory": bool(re.search(r"\bmemory\s*\(", head)),
                "joule": joule, "second": second}
        cell["register"] = not cell["icg"] and bool(re.search(r"\b(ff|latch)\s*\(", body))
        for number, pin in enumerate(pins):
            stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
            span = body[pin.end():stop]
            direction = DIRECTION.search(span)
            if not direction:
                fail(f"{path}: pin {pin.group(2)} of {header.group(1)} has no direction")
            name = pin.group(2)
            cell["pins"][name] = direction.group(1)
            if pin.group(1) == "bus":
                cell["memory"] = True
            if re.search(r"(?<![\w])clock\s*:\s*\"?true", span):
                cell["clock_pins"].add(name)
                if cell["register"]:
                    cell["groups"][name] = clock_pin_groups(span)
            function = FUNCTION.search(span)
            if function:
                cell["functions"][name] = function.group(1)
        cells.setdefault(header.group(1), cell)
    return cells


def cell_kind(cell):
    if cell["icg"]:
        return "gate"
    if cell["register"]:
        return "register"
    if cell["memory"]:
        return "macro"
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", cell["functions"].get(outputs[0], ""))
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    return "logic"


def liberty_list(folder):
    path = folder / "power" / "power.tcl"
    if not path.is_file():
        fail(f"{path} is missing, so the Liberty files of the power run are unknown")
    found = re.search(r"set ::so::libs \[list ([^\]]*)\]", path.read_text())
    if not found:
        fail(f"{path} does not list the Liberty files")
    files = [Path(name) for name in re.findall(r"\"([^\"]+)\"", found.group(1))]
    for file in files:
        if not file.is_file():
            fail(f"Liberty file {file} is missing")
    return files


# NETLIST

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", int(number))
        else:
            yield ("sym", other)


class Netlist:
    def __init__(self, path):
        if not path.is_file():
            fail(f"{path} is missing")
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(^|\s)//[^\n]*", " ", text)
        self.path = path
        self.stream = tokens(text)
        self.lookahead = None
        self.vectors = {}
        self.ports = {}
        self.instances = {}
        self.parent = {}
        self.parse()
        self.build_loads()

    def next(self):
        if self.lookahead is not None:
            token, self.lookahead = self.lookahead, None
            return token
        return next(self.stream, ("end", None))

    def peek(self):
        if self.lookahead is None:
            self.lookahead = next(self.stream, ("end", None))
        return self.lookahead

    def expect(self, kind, value=None):
        token = self.next()
        if token[0] != kind or (value is not None and token[1] != value):
            fail(f"{self.path}: {value or kind} expected, {token[1]!r} found")
        return token[1]

    def skip_statement(self):
        while True:
            kind, word = self.next()
            if kind == "end":
                fail(f"{self.path} ends inside a statement, so it was cut short")
            if word == ";":
                return

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def parse(self):
        if self.next() != ("id", "module"):
            fail(f"{self.path} does not start with a module")
        self.top = self.expect("id")
        self.skip_statement()
        while True:
            kind, word = self.next()
            if kind == "end":
                fail(f"{self.path} ends before endmodule, so it was cut short")
            if word == "endmodule":
                break
            if word == "module":
                fail(f"{self.path} holds more than one module, so it is not flat")
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("sym", "=")
                right = self.expression()
                self.expect("sym", ";")
                if len(left) != len(right):
                    fail(f"{self.path}: assign with sides of different widths")
                for one, other in zip(left, right):
                    if one is not None and other is not None:
                        self.parent[self.root(one)] = self.root(other)
            elif kind == "id":
                self.instance(word)
            else:
                fail(f"{self.path}: unexpected {word!r}")

    def declaration(self, keyword):
        bounds = None
        if self.peek() == ("sym", "["):
            self.next()
            msb = self.expect("num")
            self.expect("sym", ":")
            lsb = self.expect("num")
            self.expect("sym", "]")
            bounds = (msb, lsb)
        while True:
            name = self.expect("id")
            if bounds:
                self.vectors[name] = bounds
            if keyword != "wire":
                self.ports[name] = keyword
            separator = self.expect("sym")
            if separator == ";":
                return
            if separator != ",":
                fail(f"{self.path}: unexpected {separator!r} in a declaration")

    def reference(self, name):
        if self.peek() == ("sym", "["):
            self.next()
            msb = self.expect("num")
            if self.peek() == ("sym", ":"):
                self.next()
                lsb = self.expect("num")
                self.expect("sym", "]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.expect("sym", "]")
            return [f"{name}[{msb}]"]
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        kind, word = self.next()
        if kind == "id":
            return self.reference(word)
        if kind == "const":
            width = int(word.split("'")[0])
            return [None] * width
        if (kind, word) == ("sym", "{"):
            nets = []
            while True:
                nets.extend(self.expression())
                separator = self.expect("sym")
                if separator == "}":
                    return nets
                if separator != ",":
                    fail(f"{self.path}: unexpected {separator!r} in a concatenation")
        fail(f"{self.path}: unexpected {word!r} in a connection")

    def instance(self, master):
        name = self.expect("id")
        if name in self.instances:
            fail(f"{self.path}: instance {name} appears twice")
        if self.peek() == ("sym", "#"):
            fail(f"{self.path}: instance {name} has parameters, so the netlist is not a gate netlist")
        self.expect("sym", "(")
        connections = []
        if self.peek() == ("sym", ")"):
            self.next()
        else:
            while True:
                self.expect("sym", ".")
                pin = self.expect("id")
                self.expect("sym", "(")
                nets = [] if self.peek() == ("sym", ")") else self.expression()
                self.expect("sym", ")")
                width = len(nets)
                for position, net in enumerate(nets):
                    if net is not None:
                        label = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                        connections.append((pin, label, net))
                separator = self.expect("sym")
                if separator == ")":
                    break
                if separator != ",":
                    fail(f"{self.path}: unexpected {separator!r} in instance {name}")
        self.expect("sym", ";")
        self.instances[name] = (master, connections)

    def build_loads(self):
        self.pins = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            resolved = []
            for pin, label, net in connections:
                net = self.root(net)
                resolved.append((pin, label, net))
                self.pins[net].append((name, pin))
            self.instances[name] = (master, resolved)
        self.port_nets = defaultdict(list)
        for port, direction in self.ports.items():
            for net in self.reference_bits(port):
                self.port_nets[self.root(net)].append((port, direction))

    def reference_bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


# ACTIVITY

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    activity = {}
    for number, line in enumerate(path.read_text().split("\n"), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        found = ACTIVITY_LINE.match(line)
        if not found:
            fail(f"{path}:{number}: line not understood")
        try:
            density, duty = float(found.group(2)), float(found.group(3))
        except ValueError:
            fail(f"{path}:{number}: activity is not a number")
        activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (density, duty)
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        fail(f"no activity for pin {key}")
    return activity[key]


def read_clock_ports(folder):
    path = folder / "power" / "mode.sdc"
    if not path.is_file():
        fail(f"{path} is missing, so the clock ports are unknown")
    clocks = {}
    for line in path.read_text().splitlines():
        if line.lstrip().startswith("create_clock"):
            name = re.search(r"-name\s+\{?(\S+?)\}?\s", line)
            port = re.search(r"\[get_ports\s+\{?([^}\]\s]+)\}?\s*\]", line)
            if not (name and port):
                fail(f"{path}: create_clock line not understood: {line.strip()}")
            clocks[name.group(1)] = port.group(1)
    if not clocks:
        fail(f"{path} creates no clock")
    return clocks


# WHEN CONDITIONS

@functools.cache
def when_rows(expression):
    text = expression.replace(" ", "")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    python = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    if "'" in python or re.search(r"[^\w\s()=!]", python):
        fail(f"the condition {expression} is not understood")
    try:
        rule = compile(python, "<when>", "eval")
    except SyntaxError:
        fail(f"the condition {expression} is not understood")
    rows = []
    for values in itertools.product((False, True), repeat=len(names)):
        if eval(rule, {"__builtins__": {}}, dict(zip(names, values))):
            rows.append(values)
    return names, rows


def when_probability(expression, duties):
    names, rows = when_rows(expression)
    for name in names:
        if name not in duties:
            fail(f"the condition {expression} names {name}, which has no activity")
    probability = 0.0
    for values in rows:
        weight = 1.0
        for name, value in zip(names, values):
            weight *= duties[name] if value else 1.0 - duties[name]
        probability += weight
    return probability


def interpolate(table, slew):
    index, values = table
    if len(index) == 1:
        return values[0]
    if slew <= index[0]:
        low = 0
    elif slew >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position in range(len(index) - 1) if index[position] <= slew)
    fraction = (slew - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


# The timer weights input-pin internal power the same way, taking the mean of rise and fall energy
# times the probability of the group's condition times the pin's transition density.
def clock_pin_power(cell, instance, pin, activity, slew_s):
    density = pin_activity(activity, instance, pin)[0]
    duties = {}
    for other in cell["pins"]:
        key = f"{instance}.{other}"
        if key in activity:
            duties[other] = activity[key][1]
    slew = slew_s / cell["second"]
    watts = 0.0
    for when, tables in cell["groups"].get(pin, []):
        energies = [interpolate(tables[edge], slew) for edge in ("rise_power", "fall_power") if edge in tables]
        energy = sum(energies) / len(energies) * cell["joule"]
        probability = when_probability(when, duties) if when else 1.0
        watts += energy * probability * density
    return watts


# ONE RUN

class Run:
    def __init__(self, label, folder, locked, slew_ps):
        self.label = label
        self.folder = folder
        self.notes = []
        self.report = read_report(folder)
        self.figures = self.report["figures"]
        self.power = read_instances(folder)
        self.cells = {}
        for path in liberty_list(folder):
            for name, cell in parse_liberty(path).items():
                self.cells.setdefault(name, cell)
        self.netlist = Netlist(folder / "layout" / "final.v")
        self.activity = read_activity(folder)
        self.clocks = read_clock_ports(folder)
        self.locked_table = locked
        self.slew_s = slew_ps * 1e-12
        self.check_instances()
        self.kinds = {name: self.kind(name) for name in self.power}
        self.trace_clocks()
        self.classify()
        self.check_totals()
        self.register_figures()
        self.check_clock_pin_model()
        self.attribute_units()

    def mw(self, name, part=3):
        return self.power[name][1][part] * 1e3

    # The netlist leaves out fill, decap and tap cells, which have no Liberty model and no power.
    def check_instances(self):
        missing = sorted(set(self.netlist.instances) - set(self.power))
        if missing:
            fail(f"{len(missing)} instances of final.v are not in instances.tsv (first {missing[:3]})")
        for name, (master, values) in self.power.items():
            if name not in self.netlist.instances:
                if master in self.cells or values[3] > 0.0:
                    fail(f"instance {name} ({master}) is in instances.tsv but not in final.v")
                continue
            if self.netlist.instances[name][0] != master:
                fail(f"instance {name} is a {master} in instances.tsv but not in final.v")
            if master not in self.cells and (self.netlist.instances[name][1] or values[3] > 0.0):
                fail(f"instance {name} has connections or power but its cell {master} is in no Liberty file")

    def kind(self, name):
        master = self.power[name][0]
        if master not in self.cells:
            return "physical"
        kind = cell_kind(self.cells[master])
        if (kind == "gate") != master.startswith("ICG"):
            fail(f"{name} ({master}) is {'' if kind == 'gate' else 'not '}an integrated clock gate in Liberty, "
                 "against its cell name")
        if master in self.locked_table and kind != "macro":
            fail(f"{master} has a locked power figure but is not a macro in Liberty")
        return kind

    def direction(self, name, pin):
        master = self.power[name][0]
        direction = self.cells[master]["pins"].get(pin)
        if direction is None:
            fail(f"pin {pin} of {name} is not in the Liberty cell {master}")
        return direction

    def outputs(self, name):
        return [net for pin, _, net in self.netlist.instances[name][1] if self.direction(name, pin) == "output"]

    # Buffers and inverters pass the clock on, a gate passes on its gated clock, and register and macro
    # clock pins end the walk.
    def trace_clocks(self):
        self.tree = {}
        self.gate_of = {}
        self.gate_parent = {}
        self.clock_of = {}
        self.stray_loads = []
        for clock, port in self.clocks.items():
            net = self.netlist.root(port)
            if net not in self.netlist.pins:
                fail(f"clock port {port} drives nothing in final.v")
            queue = [(net, None)]
            seen = {net}
            while queue:
                net, gate = queue.pop()
                for name, pin in self.netlist.pins[net]:
                    kind = self.kinds[name]
                    if kind == "physical" or self.direction(name, pin) != "input":
                        continue
                    cell = self.cells[self.power[name][0]]
                    follow = []
                    below = gate
                    if kind in ("buffer", "inverter"):
                        self.claim(self.tree, name, (clock, gate))
                        follow = self.outputs(name)
                    elif kind == "gate" and pin in cell["clock_pins"]:
                        self.claim(self.gate_parent, name, (clock, gate))
                        follow = self.outputs(name)
                        below = name
                    elif kind in ("register", "macro") and pin in cell["clock_pins"]:
                        self.claim(self.gate_of, name, (clock, gate))
                    else:
                        self.stray_loads.append((clock, name, pin))
                    for out in follow:
                        if out not in seen:
                            seen.add(out)
                            queue.append((out, below))
        for name, (clock, _) in itertools.chain(self.tree.items(), self.gate_parent.items(), self.gate_of.items()):
            self.clock_of[name] = clock
        for name, kind in self.kinds.items():
            if kind in ("register", "gate") and name not in self.clock_of:
                fail(f"{kind} {name} is reached by no clock port")
            if kind == "macro" and name not in self.clock_of:
                fail(f"macro {name} is reached by no clock port")
        if self.stray_loads:
            sample = ", ".join(f"{name}/{pin}" for _, name, pin in self.stray_loads[:5])
            self.notes.append(f"{len(self.stray_loads)} clock-net loads are data pins and were not followed "
                              f"({sample}).")

    def claim(self, table, name, value):
        if name in table and table[name] != value:
            fail(f"{name} is reached from two clock branches, {table[name]} and {value}")
        table[name] = value

    def classify(self):
        self.group_of = {}
        self.flat_buffers = Counter()
        for name, kind in self.kinds.items():
            master = self.power[name][0]
            if kind == "physical":
                group = "Fill, decap and tap cells"
            elif kind == "macro":
                group = f"Macro {name} ({master})"
            elif kind == "gate":
                group = "Clock gate cells"
            elif name in self.tree:
                clock, gate = self.tree[name]
                group = f"Clock tree, {clock}, " + ("behind gates" if gate else "ungated")
            elif kind == "register":
                clock, gate = self.gate_of[name]
                group = "Registers behind clock gates" if gate else f"Registers on the ungated {clock} tree"
            elif kind in ("buffer", "inverter") and re.fullmatch(r"hold\d+", name):
                group = "Hold buffers (hold*)"
            elif kind in ("buffer", "inverter") and name.startswith(PORT_PREFIXES):
                group = "Port buffers"
            elif kind in ("buffer", "inverter") and name.startswith(REPAIR_PREFIXES):
                group = "Repair buffers and inverters"
            else:
                group = "Combinational cells"
                if kind in ("buffer", "inverter") and "." not in name and not name.startswith("_"):
                    self.flat_buffers[re.sub(r"[\d_]+$", "", name)] += 1
            self.group_of[name] = group
        holds = [name for name in self.power if re.fullmatch(r"hold\d+", name)]
        off = [name for name in holds if self.group_of[name] != "Hold buffers (hold*)"]
        if off:
            self.notes.append(f"{len(off)} of the {len(holds)} cells named hold* are not plain buffers off the "
                              f"clock tree and were grouped elsewhere (first {off[0]}).")
        else:
            self.notes.append(f"All {len(holds)} cells named hold* are buffers off the clock tree.")
        if self.flat_buffers:
            listed = ", ".join(f"{prefix} {count}" for prefix, count in sorted(self.flat_buffers.items()))
            self.notes.append(f"Buffers and inverters with a flat name outside the repair prefixes are counted as "
                              f"combinational cells: {listed}.")

    def check_totals(self):
        self.locked = {name: self.locked_table.get(self.power[name][0], 0.0)
                       for name, kind in self.kinds.items() if kind == "macro"}
        parts = [sum(values[part] for _, values in self.power.values()) * 1e3 for part in range(4)]
        self.liberty_mw = parts[3]
        for part, figure in zip(parts[:3], ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
            if abs(part - self.figures[figure]) > TOLERANCE_MW:
                fail(f"instances.tsv sums to {part:.3f} mW where report.json gives {figure} "
                     f"{self.figures[figure]:.3f} mW")
        locked_mw = sum(self.locked.values())
        target = self.figures["power_mw"]
        if abs(self.liberty_mw - target) <= TOLERANCE_MW:
            self.locked_in_table = True
            self.added = {name: 0.0 for name in self.locked}
        elif abs(self.liberty_mw + locked_mw - target) <= TOLERANCE_MW:
            self.locked_in_table = False
            self.added = dict(self.locked)
        else:
            fail(f"instances.tsv sums to {self.liberty_mw:.3f} mW, with the locked macro power "
                 f"{self.liberty_mw + locked_mw:.3f} mW, and neither is power_mw {target:.3f} mW")
        macro_liberty = sum(self.mw(name) for name in self.locked)
        if abs(macro_liberty + sum(self.added.values()) - self.figures["macro_power_mw"]) > TOLERANCE_MW:
            fail(f"the macros sum to {macro_liberty + sum(self.added.values()):.3f} mW where report.json "
                 f"gives macro_power_mw {self.figures['macro_power_mw']:.3f} mW")
        self.groups = defaultdict(lambda: {"cells": 0, "parts": [0.0, 0.0, 0.0], "locked": 0.0})
        for name, group in self.group_of.items():
            entry = self.groups[group]
            entry["cells"] += 1
            for part in range(3):
                entry["parts"][part] += self.mw(name, part)
            entry["locked"] += self.added.get(name, 0.0)
        # The timer's own classes must come out of the traced groups, or the trace has missed a clock cell.
        classes = {"clock_power_mw": 0.0, "sequential_power_mw": 0.0, "combinational_power_mw": 0.0}
        for label, entry in self.groups.items():
            if label.startswith(("Clock tree", "Clock gate")):
                classes["clock_power_mw"] += sum(entry["parts"])
            elif label.startswith("Registers"):
                classes["sequential_power_mw"] += sum(entry["parts"])
            elif not label.startswith("Macro"):
                classes["combinational_power_mw"] += sum(entry["parts"])
        for figure, value in classes.items():
            if not isinstance(self.figures.get(figure), (int, float)):
                fail(f"report.json lacks the figure {figure}")
            if abs(value - self.figures[figure]) > TOLERANCE_MW:
                fail(f"the traced groups give {value:.3f} mW where report.json gives {figure} "
                     f"{self.figures[figure]:.3f} mW")
        group_sum = sum(sum(entry["parts"]) + entry["locked"] for entry in self.groups.values())
        if abs(group_sum - target) > TOLERANCE_MW:
            fail(f"the groups add up to {group_sum:.3f} mW, not power_mw {target:.3f} mW")
        self.group_sum = group_sum

    def register_figures(self):
        self.clock_pin_mw = {}
        self.data_rate = {}
        for name, kind in self.kinds.items():
            if kind != "register":
                continue
            cell = self.cells[self.power[name][0]]
            if len(cell["clock_pins"]) != 1 or "D" not in cell["pins"]:
                fail(f"register {name} has no single clock pin and D pin")
            clock_pin = next(iter(cell["clock_pins"]))
            self.clock_pin_mw[name] = clock_pin_power(cell, name, clock_pin, self.activity, self.slew_s) * 1e3
            clock_density = pin_activity(self.activity, name, clock_pin)[0]
            data_density = pin_activity(self.activity, name, "D")[0]
            self.data_rate[name] = data_density / (clock_density / 2.0) if clock_density > 0 else 0.0

    # A register whose other pins never toggle burns internal power only at its clock pin, so the
    # estimate must match the sign-off figure there.
    def check_clock_pin_model(self):
        ratios = []
        for name, mw in self.clock_pin_mw.items():
            if mw <= 0.0:
                continue
            cell = self.cells[self.power[name][0]]
            others = [pin for pin in cell["pins"] if pin not in cell["clock_pins"] and cell["pins"][pin] != "internal"]
            if all(self.activity.get(f"{name}.{pin}", (1.0, 0.0))[0] == 0.0 for pin in others):
                ratios.append(self.mw(name, 0) / mw)
        if len(ratios) < MIN_QUIET_REGISTERS:
            fail(f"only {len(ratios)} clocked registers are quiet, too few to check the clock-pin estimate")
        self.quiet = (len(ratios), statistics.median(ratios), min(ratios), max(ratios))
        if abs(self.quiet[1] - 1.0) > QUIET_TOLERANCE:
            fail(f"on {len(ratios)} quiet registers the sign-off internal power is {self.quiet[1]:.3f} times "
                 "the clock-pin estimate")

    def unit(self, name):
        if self.kinds[name] == "physical":
            return "(fill, decap and tap)"
        if name in self.tree or self.kinds[name] == "gate" and "." not in name:
            return "(clock tree)"
        if "." in name:
            return name.split(".", 1)[0]
        if self.kinds[name] in ("register", "macro"):
            return TOP_LEVEL
        return None

    # Cells without a hierarchical name are given the unit of the registers, macros and ports that their
    # outputs reach through other such cells.
    def attribute_units(self):
        named = {name: self.unit(name) for name in self.power}
        reach = {}
        for start in self.power:
            if named[start] is not None or start in reach:
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                name, expanded = stack.pop()
                if name in reach:
                    continue
                loads = []
                for net in self.outputs(name):
                    loads.extend(load for load, pin in self.netlist.pins[net]
                                 if load != name and self.direction(load, pin) != "output")
                pending = [load for load in loads if named[load] is None and load not in reach]
                if not expanded and pending:
                    if name in active:
                        fail(f"combinational loop through {name}")
                    active.add(name)
                    stack.append((name, True))
                    stack.extend((load, False) for load in pending)
                    continue
                units = set()
                for net in self.outputs(name):
                    if net in self.netlist.port_nets:
                        units.add("(ports)")
                for load in loads:
                    units |= {named[load]} if named[load] is not None else reach.get(load, set())
                reach[name] = units
                active.discard(name)
        self.unit_rows = defaultdict(lambda: [0, 0.0, 0, 0.0])
        for name in self.power:
            total = self.mw(name) + self.added.get(name, 0.0)
            if named[name] is not None:
                row = self.unit_rows[named[name]]
                row[0] += 1
                row[1] += total
            else:
                units = reach[name]
                label = next(iter(units)) if len(units) == 1 else ("(several units)" if units else "(no load)")
                row = self.unit_rows[label]
                row[2] += 1
                row[3] += total


# TABLES

def simple_table(header, rows, align=None):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(item) for item in column) for column in zip(header, *rows)]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{item:{side}{width}}" for item, side, width in zip(row, align, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def share(value, total):
    return f"{100.0 * value / total:.1f}"


GROUP_ORDER = ["Macro", "Clock gate cells", "Clock tree", "Registers", "Hold buffers", "Repair buffers",
               "Port buffers", "Combinational cells", "Fill, decap"]


def group_key(label):
    for position, prefix in enumerate(GROUP_ORDER):
        if label.startswith(prefix):
            return (position, label)
    return (len(GROUP_ORDER), label)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n\n"


def run_tables(run, suffix=""):
    out = []
    figures = run.figures
    out.append(heading(f"Power of {run.label}", "="))
    out.append(f"Sign-off output {run.folder} (verdict {run.report.get('verdict', 'not given')}). The report "
               f"gives power_mw {figures['power_mw']:.3f} mW at the typical corner on the workload test, of which "
               f"macro_power_mw is {figures['macro_power_mw']:.3f} mW.\n\n")
    locked_mw = sum(run.locked.values())
    if run.locked_in_table:
        out.append(f"The instance table sums to {run.liberty_mw:.3f} mW and already holds the locked macro power, "
                   f"which is shown apart below but not added.\n\n")
    else:
        out.append(f"The instance table sums to {run.liberty_mw:.3f} mW, which is Liberty power alone. The locked "
                   f"macro power ({locked_mw:.3f} mW over {len(run.locked)} macros) is not in it and is added "
                   f"here, giving {run.group_sum:.3f} mW.\n\n")

    out.append(heading("Groups" + suffix, "-"))
    rows = []
    for label in sorted(run.groups, key=group_key):
        entry = run.groups[label]
        total = sum(entry["parts"]) + entry["locked"]
        rows.append([label, entry["cells"], *(f"{part:.3f}" for part in entry["parts"]),
                     f"{entry['locked']:.3f}" if label.startswith("Macro") else "", f"{total:.3f}",
                     share(total, run.group_sum)])
    parts = [sum(entry["parts"][part] for entry in run.groups.values()) for part in range(3)]
    rows.append(["Total", len(run.power), *(f"{part:.3f}" for part in parts),
                 f"{sum(run.added.values()):.3f}", f"{run.group_sum:.3f}", "100.0"])
    out.append(simple_table(["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Locked mW",
                             "Total mW", "Share %"], rows))
    out.append("\n")
    out.append("Clock tree cells are the buffers and inverters met when tracing each clock port through the "
               "netlist to the gate and register clock pins. Those behind gates toggle only when their gate is "
               "open. The clock tree and gate rows add up to the report's clock_power_mw, the register rows to "
               "sequential_power_mw, and the buffer and combinational rows to combinational_power_mw. Repair "
               f"buffers carry the resizer's names ({', '.join(REPAIR_PREFIXES)}), and port buffers the names "
               f"that the flow gives them ({', '.join(PORT_PREFIXES)}).\n\n")
    for note in run.notes:
        out.append(note + "\n\n")

    out.append(heading("Registers by clock gate" + suffix, "-"))
    gates = sorted(run.gate_parent)
    behind = defaultdict(list)
    for name, (clock, gate) in run.gate_of.items():
        if gate is not None:
            behind[gate].append(name)
    tree_behind = defaultdict(list)
    for name, (clock, gate) in run.tree.items():
        if gate is not None:
            tree_behind[gate].append(name)
    rows = []
    for gate in gates:
        clock = run.gate_parent[gate][0]
        registers = [name for name in behind[gate] if run.kinds[name] == "register"]
        macros = [name for name in behind[gate] if run.kinds[name] == "macro"]
        gate_cell = run.cells[run.power[gate][0]]
        gate_clock = next(iter(gate_cell["clock_pins"]))
        clock_density = pin_activity(run.activity, gate, gate_clock)[0]
        gated = [pin for pin, direction in gate_cell["pins"].items() if direction == "output"]
        if len(gated) != 1:
            fail(f"clock gate {gate} has no single output")
        open_share = pin_activity(run.activity, gate, gated[0])[0] / clock_density if clock_density else 0.0
        label = gate[:-len(".u_icg")] if gate.endswith(".u_icg") else gate
        rows.append([label, clock, len(registers),
                     f"{sum(run.mw(name) for name in registers):.3f}",
                     f"{sum(run.clock_pin_mw[name] for name in registers):.3f}",
                     len(macros), f"{sum(run.mw(name) + run.added[name] for name in macros):.3f}",
                     len(tree_behind[gate]), f"{sum(run.mw(name) for name in tree_behind[gate]):.3f}",
                     f"{run.mw(gate):.3f}", f"{100.0 * open_share:.1f}"])
    out.append(simple_table(["Gate", "Clock", "Registers", "Registers mW", "Clock pins mW", "Macros", "Macros mW",
                             "Tree cells", "Tree mW", "Gate mW", "Open %"], rows))
    out.append("\n")
    nested = [gate for gate in gates if run.gate_parent[gate][1] is not None]
    out.append(f"The table lists {len(gates)} gates ({len(nested)} of them behind another gate). Open % is the "
               "share of clock edges that the gate passes, from the toggle rate of its gated clock. Clock pins "
               "are the registers' internal power at their clock pins (see the estimate below). Macro power "
               "includes the locked figure.\n\n")

    ungated = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (clock, gate) in run.gate_of.items():
        if gate is None and run.kinds[name] == "register":
            unit = name.split(".", 1)[0] if "." in name else TOP_LEVEL
            row = ungated[(unit, clock)]
            row[0] += 1
            row[1] += run.mw(name)
            row[2] += run.clock_pin_mw[name]
    rows = [[unit, clock, count, f"{mw:.3f}", f"{pin_mw:.3f}"]
            for (unit, clock), (count, mw, pin_mw) in sorted(ungated.items(), key=lambda item: -item[1][1])]
    rows.append(["Total", "", sum(row[0] for row in ungated.values()), f"{sum(row[1] for row in ungated.values()):.3f}",
                 f"{sum(row[2] for row in ungated.values()):.3f}"])
    out.append("Registers on the ungated tree, by unit:\n\n")
    out.append(simple_table(["Unit", "Clock", "Registers", "Registers mW", "Clock pins mW"], rows))
    out.append("\n")

    out.append(heading("Power by unit" + suffix, "-"))
    rows = []
    for unit, (named_cells, named_mw, attributed_cells, attributed_mw) in sorted(
            run.unit_rows.items(), key=lambda item: (item[0].startswith("("), -(item[1][1] + item[1][3]))):
        total = named_mw + attributed_mw
        rows.append([unit, named_cells, f"{named_mw:.3f}", attributed_cells, f"{attributed_mw:.3f}",
                     f"{total:.3f}", share(total, run.group_sum)])
    rows.append(["Total", sum(row[0] for row in run.unit_rows.values()),
                 f"{sum(row[1] for row in run.unit_rows.values()):.3f}",
                 sum(row[2] for row in run.unit_rows.values()),
                 f"{sum(row[3] for row in run.unit_rows.values()):.3f}",
                 f"{sum(row[1] + row[3] for row in run.unit_rows.values()):.3f}", "100.0"])
    out.append(simple_table(["Unit", "Named cells", "Named mW", "Other cells", "Other mW", "Total mW", "Share %"],
                            rows))
    out.append("\n")
    out.append("A unit is the first component of the instance name, and macros count with their locked figure. "
               "Synthesis and the layout flow leave most logic cells without a hierarchical name. Those cells "
               "(Other) are given the unit of the registers, macros and ports that their outputs reach through "
               "other such cells, and the ones that reach more than one unit are listed together. Clock tree "
               "buffers are kept apart.\n\n")

    out.append(heading("Ungated register candidates" + suffix, "-"))
    candidates = defaultdict(lambda: {"bits": 0, "pin": 0.0, "total": 0.0, "rates": [], "clock": set()})
    for name, (clock, gate) in run.gate_of.items():
        if gate is not None or run.kinds[name] != "register":
            continue
        rtl = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_.*$", "", name))
        entry = candidates[rtl]
        entry["bits"] += 1
        entry["pin"] += run.clock_pin_mw[name]
        entry["total"] += run.mw(name)
        entry["rates"].append(run.data_rate[name])
        entry["clock"].add(clock)
    ranked = sorted(candidates.items(), key=lambda item: -item[1]["pin"])[:CANDIDATES]
    rows = [[rank, rtl, "/".join(sorted(entry["clock"])), entry["bits"], f"{entry['pin']:.3f}",
             f"{entry['total']:.3f}", f"{statistics.fmean(entry['rates']):.4f}"]
            for rank, (rtl, entry) in enumerate(ranked, start=1)]
    out.append(simple_table(["Rank", "Register", "Clock", "Bits", "Clock pins mW", "Registers mW",
                             "D toggles per cycle"], rows, ["<", "<", "<", ">", ">", ">", ">"]))
    out.append("\n")
    count, median, low, high = run.quiet
    out.append("Registers are grouped by their RTL name (the instance name without bit index and synthesis "
               "suffix). The D pin's toggle rate is taken against the register's own clock, so a figure near "
               "zero marks a register that holds for most of a frame. The clock-pin power is estimated from the "
               "Liberty clock-pin energy, weighted by the state probabilities from the activity file, at an "
               f"input slew of {run.slew_s * 1e12:.0f} ps. On the {count} clocked registers whose other pins "
               f"never toggle, the sign-off internal power is {median:.3f} times the estimate (from {low:.3f} to "
               f"{high:.3f}).\n\n")
    return "".join(out)


def comparison_tables(runs):
    out = [heading("Comparison", "=")]
    labels = [run.label for run in runs]
    groups = sorted(set().union(*(run.groups for run in runs)), key=group_key)

    def group_total(run, label):
        entry = run.groups.get(label)
        return sum(entry["parts"]) + entry["locked"] if entry else 0.0

    rows = []
    for label in groups:
        values = [group_total(run, label) for run in runs]
        rows.append([label, *(f"{value:.3f}" for value in values), f"{values[-1] - values[0]:+.3f}"])
    totals = [run.group_sum for run in runs]
    rows.append(["Total", *(f"{value:.3f}" for value in totals), f"{totals[-1] - totals[0]:+.3f}"])
    out.append(heading("Groups compared", "-"))
    out.append(simple_table(["Group", *(f"{label} mW" for label in labels), "Difference mW"], rows))
    out.append("\n")

    units = sorted(set().union(*(run.unit_rows for run in runs)), key=lambda unit: (unit.startswith("("), unit))
    rows = []
    for unit in units:
        values = [sum(run.unit_rows[unit][1::2]) if unit in run.unit_rows else 0.0 for run in runs]
        rows.append([unit, *(f"{value:.3f}" for value in values), f"{values[-1] - values[0]:+.3f}"])
    out.append(heading("Units compared", "-"))
    out.append(simple_table(["Unit", *(f"{label} mW" for label in labels), "Difference mW"], rows))
    out.append("\n")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description="Power tables by group, gate, unit and register from sign-off output.")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER",
                        help="sign-off output folder, the first one is the baseline")
    parser.add_argument("--out", required=True, type=Path, help="reStructuredText file to write")
    parser.add_argument("--limits", type=Path, action="append",
                        help="limits file holding [power.macro_mw], once for each level compared "
                             "(default: the base's)")
    parser.add_argument("--clock-slew-ps", type=float, default=20.0,
                        help="input slew at which register clock-pin energy is read")
    arguments = parser.parse_args()
    if len(arguments.run) > 2:
        print("power_table: FAIL: at most two runs can be compared")
        return 1
    started = time.monotonic()
    try:
        locked = {}
        for path in arguments.limits or [Path(__file__).resolve().parent.parent / "signoff" / "getxo_ete.limits.toml"]:
            locked.update(read_locked(path))
        runs = []
        for item in arguments.run:
            label, separator, folder = item.partition("=")
            if not separator or not label or not folder:
                fail(f"--run {item} is not NAME=FOLDER")
            folder = Path(folder)
            if not folder.is_dir():
                fail(f"{folder} is not a folder")
            runs.append(Run(label, folder, locked, arguments.clock_slew_ps))
        text = "".join(run_tables(run, f" of {run.label}" if len(runs) == 2 else "") for run in runs)
        if len(runs) == 2:
            text += comparison_tables(runs)
    except Failure as failure:
        print(f"power_table: FAIL: {failure}")
        return 1
    arguments.out.write_text(text)
    for run in runs:
        print(f"power_table: {run.label}: {run.group_sum:.3f} mW in groups against power_mw "
              f"{run.figures['power_mw']:.3f} mW")
    print(f"power_table: wrote {arguments.out} in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
