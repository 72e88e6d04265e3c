import glob
import os
import re
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)")
CLOCK_GATE = re.compile(r"^ICG")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


def fail(reason):
    raise NetlistError(reason)


# PARSING
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, name, based, number, other in TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif name:
            tokens.append(("id", name))
        elif based:
            tokens.append(("const", based))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("op", other))
    return tokens


def constant_bits(text):
    size, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + bit for bit in bits]


class Netlist:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.position = 0
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        modules = [value for kind, value in self.tokens if kind == "id" and value == "module"]
        if len(modules) != 1:
            fail(f"expected one flat module, found {len(modules)} (flatten the netlist first)")
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            fail("the netlist ends in the middle of a statement")
        if expected is not None and token[1] != expected:
            fail(f"unparsed netlist text near token {self.position}: expected {expected!r}, got {token[1]!r}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def number(self):
        kind, value = self.take()
        if kind != "num":
            fail(f"expected a number, got {value!r}")
        return int(value)

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = self.number()
                if self.peek()[1] == ":":
                    self.take()
                    low = self.number()
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{value}[{high}]"]
            if value in self.widths:
                high, low = self.widths[value]
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            return [value]
        fail(f"unparsed expression at {value!r}")

    def declaration(self, kind):
        self.take()
        high = low = None
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
        while True:
            name = self.take()[1]
            if high is not None:
                self.widths[name] = (high, low)
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take()[1] == ";":
                return

    def instance(self):
        master = self.take()[1]
        if self.peek()[1] == "#":
            fail(f"parameterized instance of {master} in a gate netlist")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins)

    def parse(self):
        while self.peek()[0] != "end":
            kind, value = self.peek()
            if value == "module":
                self.skip_statement()
            elif value == "endmodule":
                self.take()
            elif value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(value)
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    fail(f"assign of {len(right)} bits to {len(left)} bits near {left[0]}")
                self.aliases.extend(zip(left, right))
            elif kind == "id":
                self.instance()
            else:
                fail(f"unparsed netlist text at {value!r}")


def pin_directions(folder):
    directions = {}
    files = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not files:
        fail(f"no LEF files in {folder}")
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for master, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?!\S)", text, re.S | re.M):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?!\S)", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            directions[master] = pins
    return directions


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, directions):
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        self.master = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                fail(f"cell {master} of {name} is in no LEF")
            self.master[name] = master
            connected = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and pin in directions[master]:
                    connected[pin] = bits[0]
                    continue
                for offset, bit in enumerate(bits):
                    connected[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            for pin, bit in connected.items():
                if pin not in directions[master]:
                    fail(f"{master} has no pin {pin} (instance {name})")
                net = self.find(bit)
                if directions[master][pin] == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.pins[name] = {pin: self.find(bit) for pin, bit in connected.items()}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # A constant stays the root, and otherwise the assigned name does, so port names survive.
            if right.startswith("'"):
                left, right = right, left
            self.parent[right] = left

    def forward_cone(self, start_nets):
        reached = set(start_nets)
        stack = list(start_nets)
        while stack:
            net = stack.pop()
            for name, _ in self.loads.get(net, ()):
                if SEQUENTIAL.match(self.master[name]):
                    continue
                for pin, out_net in self.pins[name].items():
                    if self.driver.get(out_net) == (name, pin) and out_net not in reached:
                        reached.add(out_net)
                        stack.append(out_net)
        return reached

    def clock_gates(self, net):
        gates = []
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                break
            name, _ = source
            master = self.master[name]
            if CLOCK_GATE.match(master):
                gates.append(name)
                net = self.pins[name].get("CLK")
            elif re.match(r"^(BUF|INV|HB|CKINV)", master):
                net = self.pins[name].get("A")
            else:
                break
        return gates
