import glob
import gzip
import os
import random
import re
from collections import defaultdict

from gate_netlist import SEQUENTIAL, Graph, Netlist, NetlistError, fail, pin_directions

CLOCK_PINS = {"CLK", "clk"}
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


# LIBERTY FUNCTIONS
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+^&|']", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.alternatives()
        if self.peek() is not None:
            fail(f"unparsed Liberty function text at {self.peek()!r}")
        return tree

    def alternatives(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.exclusive())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def exclusive(self):
        terms = [self.product()]
        while self.peek() == "^":
            self.take()
            terms.append(self.product())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def product(self):
        terms = [self.factor()]
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.factor())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def factor(self):
        token = self.take()
        if token == "!":
            node = ("not", [self.factor()])
        elif token == "(":
            node = self.alternatives()
            if self.take() != ")":
                fail("unbalanced parenthesis in a Liberty function")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None:
            fail("a Liberty function ends early")
        else:
            node = ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node


def evaluate(node, values, mask=MASK):
    kind, body = node
    if kind == "pin":
        return values[body]
    if kind == "const":
        return mask if body else 0
    parts = [evaluate(child, values, mask) for child in body]
    if kind == "not":
        return parts[0] ^ mask
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


def cell_functions(lib_dir):
    functions = defaultdict(dict)
    files = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_2*.lib*")))
    if not files:
        fail(f"no slow-corner cell libraries in {lib_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = Expression(match.group(1)).parse()
    return functions


# SIMULATION
# Every register state, macro output and input port gets random words, shared by name between the
# two netlists, and each endpoint's next value is compared. A change that needs more than about
# one input pattern in 65,536 can pass unseen, so the equivalence check stays the judge.
class Simulator:
    def __init__(self, graph, netlist, functions, words, mask=MASK):
        self.graph = graph
        self.netlist = netlist
        self.functions = functions
        self.words = words
        self.mask = mask
        self.values = {}

    def leaf(self, key):
        if key not in self.words:
            self.words[key] = self.words["__draw__"]()
        return self.words[key]

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("'"):
                self.values[current] = self.mask if current == "'1" else 0
                stack.pop()
                continue
            source = self.graph.driver.get(current)
            if source is None:
                base = current.split("[")[0]
                if base not in self.netlist.ports:
                    fail(f"net {current} has no driver")
                self.values[current] = self.leaf(("port", current))
                stack.pop()
                continue
            name, pin = source
            master = self.graph.master[name]
            if SEQUENTIAL.match(master):
                state = self.leaf(("state", name, "" if pin in ("Q", "QN") else pin))
                self.values[current] = state ^ self.mask if pin == "QN" else state
                stack.pop()
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                fail(f"no Liberty function for {master}/{pin}")
            inputs = {p: n for p, n in self.graph.pins[name].items() if self.graph.driver.get(n) != (name, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = evaluate(function, {p: self.values[n] for p, n in inputs.items()}, self.mask)
            stack.pop()
        return self.values[net]


def endpoints(graph, netlist):
    points = {}
    for name, master in graph.master.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, net in graph.pins[name].items():
            if pin in CLOCK_PINS or graph.driver.get(net) == (name, pin):
                continue
            points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction != "output":
            continue
        bits = [port] if port not in netlist.widths else \
            [f"{port}[{index}]" for index in range(min(netlist.widths[port]), max(netlist.widths[port]) + 1)]
        for bit in bits:
            points[("port", bit)] = graph.find(bit)
    return points


def changed_endpoints(old, new, functions, rounds):
    changed = set()
    for round_index in range(rounds):
        random.seed(round_index)
        sparse = round_index % 2 == 1

        # Odd rounds bias each leaf towards 0 or 1, so that wide decodes are reached.
        def draw():
            if not sparse:
                return random.getrandbits(WIDTH)
            word = random.getrandbits(WIDTH) & random.getrandbits(WIDTH) & random.getrandbits(WIDTH)
            return word if random.random() < 0.5 else word ^ MASK
        words = {"__draw__": draw}
        results = []
        for netlist, graph in (old, new):
            simulator = Simulator(graph, netlist, functions, words)
            results.append({point: simulator.net(net) for point, net in endpoints(graph, netlist).items()})
        for point in results[0].keys() & results[1].keys():
            if results[0][point] != results[1][point]:
                changed.add(point)

    # Whatever a new register reaches has changed, whatever the patterns show.
    old_registers = {name for name, master in old[1].master.items() if SEQUENTIAL.match(master)}
    new_graph = new[1]
    starts = [net for name, master in new_graph.master.items()
              if SEQUENTIAL.match(master) and name not in old_registers
              for pin, net in new_graph.pins[name].items() if new_graph.driver.get(net) == (name, pin)]
    reached = new_graph.forward_cone(starts)
    for point, net in endpoints(new_graph, new[0]).items():
        if net in reached and point[0] in old_registers | {"port"}:
            changed.add(point)
    return changed


def leaf_key(graph, net):
    source = graph.driver.get(net)
    if net.startswith("'"):
        return None
    if source is None:
        return ("port", net)
    name, pin = source
    return ("state", name, "" if pin in ("Q", "QN") else pin)


# A candidate from the random patterns is taken only when an exhaustive run over the union of both
# supports proves it, so a decode that differs in one pattern of millions is never reused.
EXACT_LIMIT = 20


# Every assignment of the keys, one bit position each
def exhaustive_words(keys):
    width = 1 << len(keys)
    mask = (1 << width) - 1
    words = {}
    for index, key in enumerate(keys):
        period = 1 << index
        block = ((1 << period) - 1) << period
        words[key] = (block * (mask // ((1 << (2 * period)) - 1))) & mask
    words["__draw__"] = lambda: 0
    return words, mask


def exactly_equal(first, first_net, second, second_net, functions):
    supports = []
    for (netlist, graph), net in ((first, first_net), (second, second_net)):
        _, _, leaves = cone(graph, net)
        supports.append({leaf_key(graph, leaf) for leaf in leaves} - {None})
    keys = sorted(supports[0] | supports[1])
    if len(keys) > EXACT_LIMIT:
        return False
    words, mask = exhaustive_words(keys)
    values = []
    for (netlist, graph), net in ((first, first_net), (second, second_net)):
        values.append(Simulator(graph, netlist, functions, dict(words), mask).net(net))
    return values[0] == values[1]


# A changed next state that is the layout's own next state gated by one net that the layout has, as when
# a condition is added in front of a register, becomes that single gate, and the layout's cone stays in
# use. The random patterns propose the gate, and an exhaustive run over the union of the supports
# proves it.
GATES = {
    ("and", False): lambda old, side, mask: old & side,
    ("and", True): lambda old, side, mask: old & (side ^ mask),
    ("or", False): lambda old, side, mask: old | side,
    ("or", True): lambda old, side, mask: old | (side ^ mask),
}
GATED_LIMIT = 22


def exactly_gated(new, new_net, layout, old_net, side_net, gate, functions):
    supports = set()
    for (netlist, graph), net in ((new, new_net), (layout, old_net), (layout, side_net)):
        _, _, leaves = cone(graph, net)
        supports |= {leaf_key(graph, leaf) for leaf in leaves} - {None}
    keys = sorted(supports)
    if len(keys) > GATED_LIMIT:
        return False
    words, mask = exhaustive_words(keys)
    new_value = Simulator(new[1], new[0], functions, dict(words), mask).net(new_net)
    layout_simulator = Simulator(layout[1], layout[0], functions, dict(words), mask)
    return new_value == GATES[gate](layout_simulator.net(old_net), layout_simulator.net(side_net), mask)


# CONES
def cone(graph, net, existing=None):
    gates = []
    nets = set()
    leaves = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets or current in leaves:
            continue
        source = graph.driver.get(current)
        if current.startswith("'") or source is None or SEQUENTIAL.match(graph.master[source[0]]) or \
                (existing is not None and current != net and existing(current) is not None):
            leaves.add(current)
            continue
        nets.add(current)
        name = source[0]
        gates.append(name)
        for pin, input_net in graph.pins[name].items():
            if graph.driver.get(input_net) != (name, pin):
                stack.append(input_net)
    return gates, nets, leaves


def dead_gates(graph, targets, reused):
    retargeted = {(name, "D") for name in targets}
    candidates = set()
    for name in targets:
        gates, _, _ = cone(graph, graph.pins[name]["D"])
        candidates.update(gates)
    dead = set()
    changed = True
    while changed:
        changed = False
        for gate in sorted(candidates - dead):
            outputs = [net for pin, net in graph.pins[gate].items() if graph.driver.get(net) == (gate, pin)]
            loads = [load for net in outputs for load in graph.loads.get(net, ())]
            if any(net in graph.netlist_outputs or net in reused for net in outputs):
                continue
            if all(load in retargeted or load[0] in dead for load in loads):
                dead.add(gate)
                changed = True
    return dead


def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# CHANGE PLAN
# The new cones of the changed and new registers, with every net that the layout already has with the same
# function taken from the layout.
def plan(old_path, new_path, layout_path, changes_name, cones, flop_names, directions, functions, rounds,
         allow_constants=False, renames=None):
    # NETLISTS
    # Synthesis may name a register of the new netlist by another cell kind than the layout does. Such a
    # register takes its layout name, from the renamed lines of the change list.
    graphs = {}
    for key, path in (("old", old_path), ("new", new_path), ("layout", layout_path)):
        with open(path) as handle:
            text = handle.read()
        if key == "new":
            for new_name, old_name in (renames or {}).items():
                if text.count(f"\\{new_name} ") != 1:
                    fail(f"renamed register {new_name} is not declared once in {path}")
                text = text.replace(f"\\{new_name} ", f"\\{old_name} ")
        netlist = Netlist(text)
        graph = Graph(netlist, directions)
        graph.netlist_outputs = {graph.find(port) for port, kind in netlist.ports.items() if kind == "output"}
        graphs[key] = (netlist, graph)
    old_netlist, old_graph = graphs["old"]
    new_netlist, new_graph = graphs["new"]
    layout_netlist, layout_graph = graphs["layout"]

    def registers(graph):
        return {name for name, master in graph.master.items() if SEQUENTIAL.match(master)}

    added = sorted(registers(new_graph) - registers(old_graph))
    removed = sorted(registers(old_graph) - registers(new_graph))
    if removed:
        fail(f"the changed RTL loses registers: {' '.join(removed)}")
    if sorted(flop_names) != added:
        fail(f"new registers {added} differ from the flops of {changes_name}")
    for name in cones:
        if name not in registers(new_graph) or name not in layout_graph.master:
            fail(f"cone register {name} is missing from a netlist")

    # CHANGED ENDPOINTS
    changed = changed_endpoints(graphs["old"], graphs["new"], functions, rounds)
    changed_registers = sorted({name for name, pin in changed if name != "port"})
    changed_ports = sorted(pin for name, pin in changed if name == "port")
    unexpected = [name for name in changed_registers if name not in cones]
    unseen = [name for name in cones if name not in changed_registers]

    # LOGIC THAT THE LAYOUT ALREADY HAS
    # A net of the new netlist whose patterns equal those of a net in the layout is taken from there,
    # so that only the logic that really changes is copied. The equivalence check judges the result.
    random.seed(1000)
    words = {"__draw__": lambda: random.getrandbits(WIDTH)}
    new_simulator = Simulator(new_graph, new_netlist, functions, words)
    layout_simulator = Simulator(layout_graph, layout_netlist, functions, words)
    for point, net in endpoints(layout_graph, layout_netlist).items():
        layout_simulator.net(net)
    signatures = {}
    for net, value in layout_simulator.values.items():
        source = layout_graph.driver.get(net)
        if source is None or net.startswith("'") or value in (0, MASK):
            continue
        if SEQUENTIAL.match(layout_graph.master[source[0]]) and source[1] not in ("Q", "QN"):
            continue
        signatures.setdefault(value, []).append(net)
    targets = cones + added
    for name in targets:
        new_simulator.net(new_graph.pins[name]["D"])
    matches = {}
    rejected = []

    def existing(net):
        if net not in matches:
            matches[net] = None
            for candidate in signatures.get(new_simulator.values.get(net), ()):
                if exactly_equal(graphs["new"], net, graphs["layout"], candidate, functions):
                    matches[net] = candidate
                    break
            else:
                if net in new_simulator.values and new_simulator.values[net] in signatures:
                    rejected.append(net)
        return matches[net]

    # GATED NEXT STATES
    gated = {}
    for name in cones:
        new_net = new_graph.pins[name]["D"]
        old_net = layout_graph.pins[name]["D"]
        new_value = new_simulator.values.get(new_net)
        old_value = layout_simulator.values.get(old_net)
        if new_value is None or old_value is None:
            continue
        _, _, cone_leaves = cone(new_graph, new_net, existing)
        for side in sorted(cone_leaves):
            side_value = new_simulator.values.get(side)
            if side_value is None or existing(side) is None:
                continue
            found = next((gate for gate, rule in GATES.items() if new_value == rule(old_value, side_value, MASK)), None)
            if found and exactly_gated(graphs["new"], new_net, graphs["layout"], old_net, existing(side), found,
                                       functions):
                gated[name] = {"gate": found[0], "invert": found[1], "side": side, "old": f"layout:{old_net}"}
                break

    # NEW CONES
    gates = []
    nets = set()
    leaves = set()
    for name in targets:
        if name in gated:
            continue
        cone_gates, cone_nets, cone_leaves = cone(new_graph, new_graph.pins[name]["D"], existing)
        gates += [gate for gate in cone_gates if gate not in gates]
        nets |= cone_nets
        leaves |= cone_leaves
    leaf_source = {}
    reused = {}
    # An input port is read through the layout's net of equal function, its port buffer's output.
    for net in sorted(leaves):
        source = new_graph.driver.get(net)
        if existing(net) is not None and (source is None or not SEQUENTIAL.match(new_graph.master[source[0]])):
            reused[net] = existing(net)
            continue
        if net.startswith("'"):
            if not allow_constants:
                fail(f"a cone reads the constant {net}; the change script places no tie cells")
            continue
        source = new_graph.driver.get(net)
        if source is None:
            fail(f"a cone reads the input port {net}; the change script joins no port nets")
        leaf_source[net] = source
    for name, entry in gated.items():
        leaves |= {entry["side"], entry["old"]}
        reused[entry["side"]] = existing(entry["side"])
        reused[entry["old"]] = layout_graph.pins[name]["D"]

    # Gates of the old cones that the new cones leave without a load.
    dead = dead_gates(layout_graph, cones, set(reused.values()))

    return {
        "dead": dead, "graphs": graphs, "added": added, "changed": changed, "changed_registers": changed_registers,
        "changed_ports": changed_ports, "unexpected": unexpected, "unseen": unseen, "targets": targets,
        "gates": gates, "nets": nets, "leaves": leaves, "reused": reused, "leaf_source": leaf_source,
        "rejected": rejected, "gated": gated,
    }
