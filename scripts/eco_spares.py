#!/usr/bin/env python3
"""Maps the changed registers' cones of a new netlist onto the spare cells of a routed layout."""
import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import cell_functions, layout_name, plan  # noqa: E402
from gate_netlist import SEQUENTIAL, Graph, Netlist, NetlistError, fail, pin_directions  # noqa: E402

SPARE = re.compile(r"^spare_(g\d{4}|r\d+|i\d+|s\d+)_(\S+)_(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE\s+\S+\s+\+\s+)?(?:PLACED|FIXED|FIRM)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
DOMAINS = {"clk": "flop_core", "axil_clk": "flop_register"}


# CHANGE LIST
def read_changes(path):
    cones = []
    flops = []
    renames = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "cone" and len(words) == 2:
                cones.append(words[1])
            elif words[0] == "flop" and len(words) == 3 and words[2] in DOMAINS:
                flops.append((words[1], words[2]))
            elif words[0] == "renamed" and len(words) == 3:
                renames[words[2]] = words[1]
            else:
                fail(f"{path}:{number}: unparsed line")
    return cones, flops, renames


# VERILOG EXPRESSIONS
def expression(node, names):
    kind, body = node
    if kind == "pin":
        return names[body]
    if kind == "const":
        return f"1'b{body}"
    parts = [expression(child, names) for child in body]
    if kind == "not":
        return f"~({parts[0]})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(parts) + ")"


def write_cone(args):
    directions = pin_directions(args.lef_dir)
    functions = cell_functions(args.lib_dir)
    cones, flops, renames = read_changes(args.changes)
    found = plan(args.old, args.new, args.layout, args.changes, cones, [name for name, _ in flops], directions,
                 functions, args.rounds, allow_constants=True, renames=renames)
    if found["unexpected"] or found["changed_ports"]:
        fail(f"the new netlist changes registers or ports outside the change list: "
             f"{' '.join(found['unexpected'] + found['changed_ports'])}")
    if found["unseen"]:
        fail(f"listed registers not seen to change: {' '.join(found['unseen'])}")
    new_netlist, new_graph = found["graphs"]["new"]
    new_flops = dict(flops)

    # PORTS OF THE CONE
    wires = {}

    def wire(net):
        if net not in wires:
            wires[net] = f"w{len(wires)}"
        return wires[net]

    inputs = {}
    for net in sorted(found["leaves"]):
        if net.startswith("'"):
            continue
        port = f"in{len(inputs)}"
        if net in found["reused"]:
            inputs[port] = {"net": net, "layout_net": found["reused"][net]}
        else:
            name, pin = found["leaf_source"][net]
            if name in new_flops:
                inputs[port] = {"net": net, "new_flop": name, "pin": pin}
            else:
                inputs[port] = {"net": net, "instance": name, "pin": pin}
        wires[net] = port
    outputs = {}
    for name in found["targets"]:
        port = f"out{len(outputs)}"
        outputs[port] = {"register": name, "net": new_graph.pins[name]["D"],
                         "domain": new_flops.get(name)}

    # GATES
    lines = []
    for gate in found["gates"]:
        master = new_graph.master[gate]
        for pin, net in sorted(new_graph.pins[gate].items()):
            if new_graph.driver.get(net) != (gate, pin):
                continue
            function = functions.get(master, {}).get(pin)
            if function is None:
                fail(f"no Liberty function for {master}/{pin}")
            names = {}
            for input_pin, input_net in new_graph.pins[gate].items():
                if new_graph.driver.get(input_net) == (gate, input_pin):
                    continue
                names[input_pin] = f"1'b{1 if input_net == chr(39) + '1' else 0}" if input_net.startswith("'") \
                    else wire(input_net)
            lines.append(f"  assign {wire(net)} = {expression(function, names)};")
    # A gated next state has a wire of its own, since another cone may still copy the new netlist's net.
    for name, entry in found["gated"].items():
        side = f"~{wire(entry['side'])}" if entry["invert"] else wire(entry["side"])
        operator = {"and": "&", "or": "|"}[entry["gate"]]
        lines.append(f"  assign {wire('gated:' + name)} = {wire(entry['old'])} {operator} {side};")
    for port, entry in outputs.items():
        net = entry["net"]
        source = f"1'b{1 if net == chr(39) + '1' else 0}" if net.startswith("'") else wire(net)
        if entry["register"] in found["gated"]:
            source = wire("gated:" + entry["register"])
        lines.append(f"  assign {port} = {source};")

    internal = sorted(name for net, name in wires.items() if not name.startswith("in"))
    with open(args.cone_out, "w") as out:
        out.write(f"// Generated by scripts/eco_spares.py from {args.new} and {args.layout}.\n")
        out.write("module eco_cone (\n")
        out.write(",\n".join([f"  input  logic {port}" for port in inputs] +
                             [f"  output logic {port}" for port in outputs]))
        out.write("\n);\n\n")
        for name in internal:
            out.write(f"  logic {name};\n")
        out.write("\n" + "\n".join(lines) + "\n\nendmodule\n")
    with open(args.cone_json, "w") as out:
        json.dump({"inputs": inputs, "outputs": outputs, "gates": len(found["gates"]),
                   "dead": sorted(found["dead"]),
                   "reused": len(found["reused"]), "rejected": len(found["rejected"]),
                   "gated": {name: entry["gate"] + (" not " if entry["invert"] else " ") + entry["side"]
                             for name, entry in found["gated"].items()},
                   "changed": sorted(f"{name} {pin}" for name, pin in found["changed"])}, out, indent=1)
    print(f"eco_spares: cone of {len(found['gates'])} gates, {len(inputs)} inputs "
          f"({len(found['reused'])} layout nets reused), {len(outputs)} register inputs "
          f"({len(found['gated'])} as their layout next state behind one gate), "
          f"{len(found['dead'])} gates of the old cones left without a load")
    return 0


# LAYOUT
def read_layout(def_path):
    with open(def_path) as handle:
        text = handle.read()
    places = {}
    masters = {}
    for name, master, x, y in COMPONENT.findall(text):
        name = name.replace("\\", "")
        places[name] = (int(x), int(y))
        masters[name] = master
    if not places:
        fail(f"no placed component in {def_path}")
    return places, masters


def kind_of(master):
    return re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", master)


def assign(args):
    with open(args.cone_json) as handle:
        cone = json.load(handle)
    directions = pin_directions(args.lef_dir)
    with open(args.mapped) as handle:
        mapped_netlist = Netlist(handle.read())
    mapped = Graph(mapped_netlist, directions)
    with open(args.layout) as handle:
        layout_netlist = Netlist(handle.read())
    layout = Graph(layout_netlist, directions)
    places, masters = read_layout(args.def_file)

    # FREE SPARES
    # Spares that left the router with a violation in an earlier attempt are passed over.
    avoid = set(open(args.avoid).read().split()) if args.avoid and os.path.exists(args.avoid) else set()
    spares = defaultdict(list)
    for name, master in masters.items():
        found = SPARE.match(name)
        if not found or found.group(2).startswith("tie") or name in avoid:
            continue
        key = name.replace("[", "\\[").replace("]", "\\]")
        outputs = [net for pin, net in layout.pins.get(key, layout.pins.get(name, {})).items()
                   if layout.driver.get(net) == (key, pin) or layout.driver.get(net) == (name, pin)]
        loads = [load for net in outputs for load in layout.loads.get(net, ())
                 if not (load[1] == "SI" and found.group(2).startswith("flop"))]
        if loads:
            continue
        role = found.group(2)
        kind = role if role.startswith("flop") else kind_of(master)
        spares[kind].append(name)

    # ANCHORS
    def layout_place(instance):
        name = instance.replace("\\", "")
        if name not in places:
            fail(f"{instance} is not placed in the layout")
        return places[name]

    def driver_place(net):
        source = layout.driver.get(layout.find(net))
        if source is None:
            fail(f"layout net {net} has no driver")
        return layout_place(source[0])

    fixed = {}
    port_nets = {}
    for port, entry in cone["inputs"].items():
        port_nets[mapped.find(port)] = port
        if "layout_net" in entry:
            fixed[port] = driver_place(entry["layout_net"])
        elif "instance" in entry:
            fixed[port] = layout_place(layout_name(entry["instance"]))
    for port, entry in cone["outputs"].items():
        port_nets[mapped.find(port)] = port
        if entry["domain"] is None:
            fixed[port] = layout_place(layout_name(entry["register"]))

    # Cells of the cone, new flops among them, with the nets that join them.
    cells = {}
    for name, master in mapped.master.items():
        kind = kind_of(master)
        if SEQUENTIAL.match(master) or kind.startswith("TIE"):
            fail(f"the mapped cone holds {master} ({name}); it must be combinational")
        cells[name] = kind
    new_flops = {entry["new_flop"] for entry in cone["inputs"].values() if "new_flop" in entry}
    new_flops |= {entry["register"] for entry in cone["outputs"].values() if entry["domain"]}
    domains = {entry["register"]: entry["domain"] for entry in cone["outputs"].values() if entry["domain"]}
    for flop in new_flops:
        if flop not in domains:
            fail(f"new flop {flop} has no cone of its own")
        cells[f"flop:{flop}"] = DOMAINS[domains[flop]]

    neighbours = defaultdict(set)
    nets = defaultdict(set)
    for name in mapped.master:
        for pin, net in mapped.pins[name].items():
            nets[net].add(name)
    for port, entry in cone["inputs"].items():
        if "new_flop" in entry:
            nets[mapped.find(port)].add(f"flop:{entry['new_flop']}")
    for port, entry in cone["outputs"].items():
        if entry["domain"]:
            nets[mapped.find(port)].add(f"flop:{entry['register']}")
    for net, members in nets.items():
        anchors = {port_nets[net]} if net in port_nets and port_nets[net] in fixed else set()
        for member in members:
            neighbours[member] |= (members - {member}) | anchors

    # PLACE AND ASSIGN
    # Each cell sits at the mean of what it connects to, and then takes the nearest free spare of its kind.
    # Flops go first, since they are few and their spares stand farther apart.
    positions = dict(fixed)
    everything = [place for place in fixed.values()]
    centre = (sum(x for x, _ in everything) / len(everything), sum(y for _, y in everything) / len(everything))
    for name in cells:
        positions[name] = centre

    def relax(rounds):
        for _ in range(rounds):
            for name in cells:
                if name in chosen:
                    continue
                points = [positions[other] for other in neighbours[name] if other in positions]
                if points:
                    positions[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    chosen = {}
    used = set()
    relax(50)
    order = sorted(cells, key=lambda name: (not name.startswith("flop:"), name))
    for name in order:
        candidates = [spare for spare in spares.get(cells[name], []) if spare not in used]
        if not candidates:
            fail(f"no free spare of kind {cells[name]} for {name}")
        best = min(candidates, key=lambda spare: math.dist(places[spare], positions[name]))
        chosen[name] = best
        used.add(best)
        positions[name] = places[best]
        relax(10)

    # Once all stand, each cell in turn moves to the free spare nearest to the mean of its connections.
    for _ in range(4):
        for name in order:
            points = [positions[other] for other in neighbours[name] if other in positions]
            if not points:
                continue
            mean = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            used.discard(chosen[name])
            candidates = [spare for spare in spares[cells[name]] if spare not in used]
            best = min(candidates, key=lambda spare: math.dist(places[spare], mean))
            chosen[name] = best
            used.add(best)
            positions[name] = places[best]

    # PATCH
    def ref(net):
        if net in port_nets and port_nets[net] in cone["inputs"]:
            entry = cone["inputs"][port_nets[net]]
            if "layout_net" in entry:
                return f"[eco_existing {{{layout_name(entry['layout_net'])}}}]"
            if "new_flop" in entry:
                return f"[eco_output {{{chosen['flop:' + entry['new_flop']]}}} QN]"
            return f"[eco_output {{{layout_name(entry['instance'])}}} {entry['pin']}]"
        if net in port_nets:
            register = cone["outputs"][port_nets[net]]["register"]
            return f"[eco_net {{eco_{re.sub(r'[^A-Za-z0-9_]', '_', register)}_d}}]"
        if net.startswith("'"):
            fail("a mapped cone drives a register from a constant")
        return f"[eco_net {{eco_{re.sub(r'[^A-Za-z0-9_]', '_', net)}}}]"

    with open(args.tcl, "w") as tcl:
        tcl.write(f"# Generated by scripts/eco_spares.py from {args.mapped} and {args.def_file}.\n\n")
        tcl.write("# SPARES IN USE\n")
        for name in order:
            tcl.write(f"eco_spare {{{chosen[name]}}}\n")
        tcl.write("\n# CONE NETS\n")
        for name in sorted(mapped.master):
            for pin, net in sorted(mapped.pins[name].items()):
                tcl.write(f"eco_connect {{{chosen[name]}}} {pin} {ref(net)}\n")
        tcl.write("\n# REGISTER INPUTS\n")
        for port, entry in cone["outputs"].items():
            net = mapped.find(port)
            target = chosen[f"flop:{entry['register']}"] if entry["domain"] else layout_name(entry["register"])
            tcl.write(f"eco_connect {{{target}}} D {ref(net)}\n")

    # REPORT
    with open(args.report, "w") as report:
        report.write(f"cone gates before mapping: {cone['gates']}, after: {len(mapped.master)}\n")
        report.write(f"gates of the old cones left without a load: {len(cone['dead'])}\n")
        for kind, count in sorted(Counter(cells.values()).items()):
            report.write(f"  {kind} {count}\n")
        report.write("spares used (cell, spare, distance from its connections in um):\n")
        for name in order:
            points = [fixed[other] if other in fixed else places[chosen[other]] for other in neighbours[name]
                      if other in fixed or other in chosen]
            mean = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) \
                if points else places[chosen[name]]
            report.write(f"  {name} {chosen[name]} {math.dist(mean, places[chosen[name]]) / 1000:.1f}\n")
        clusters = Counter(SPARE.match(spare).group(1) for spare in used)
        report.write("clusters drawn on: " + ", ".join(f"{key} {count}" for key, count in sorted(clusters.items()))
                     + "\n")
        if args.near:
            anchor = layout_place(layout_name(args.near))
            report.write(f"nearest unused spare of each kind to {args.near}:\n")
            for kind, names in sorted(spares.items()):
                free = [spare for spare in names if spare not in used]
                if free:
                    best = min(free, key=lambda spare: math.dist(places[spare], anchor))
                    report.write(f"  {kind} {best} {math.dist(places[best], anchor) / 1000:.1f} um\n")
                else:
                    report.write(f"  {kind} none left\n")
    if args.rst:
        with open(args.rst, "w") as out:
            out.write(".. generated by scripts/eco_spares.py\n\n.. list-table::\n   :header-rows: 1\n"
                      "   :widths: 40 14 34 12\n\n   * - Cell of the mapped cones\n     - Kind\n     - Spare\n"
                      "     - Distance (um)\n")
            for name in order:
                points = [fixed[other] if other in fixed else places[chosen[other]] for other in neighbours[name]
                          if other in fixed or other in chosen]
                mean = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) \
                    if points else places[chosen[name]]
                label = name.replace("flop:", "") if name.startswith("flop:") else f"gate {name}"
                out.write(f"   * - ``{label}``\n     - {cells[name]}\n     - ``{chosen[name]}``\n"
                          f"     - {math.dist(mean, places[chosen[name]]) / 1000:.1f}\n")
    print(open(args.report).read(), end="")
    return 0


# ROUTER VIOLATIONS
# A violation that the router leaves is charged to the spares in use within 1 um of it, which the next
# attempt passes over.
def blame(args):
    places, masters = read_layout(args.def_file)
    used = open(args.used).read().split()
    with open(args.drc) as handle:
        boxes = [tuple(float(value) for value in found) for found in re.findall(
            r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", handle.read())]
    if not boxes:
        fail(f"{args.drc} holds no violation to charge")
    charged = set()
    for left, bottom, right, top in boxes:
        for name in used:
            x, y = (value / 1000 for value in places[name])
            if left - 2.0 <= x <= right + 1.0 and bottom - 1.0 <= y <= top + 1.0:
                charged.add(name)
    if not charged:
        fail(f"no spare in use lies within 1 um of the {len(boxes)} violations of {args.drc}")
    with open(args.out, "a") as out:
        for name in sorted(charged):
            out.write(name + "\n")
    print(f"eco_spares: {len(boxes)} violations charged to {' '.join(sorted(charged))}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cone_parser = commands.add_parser("cone", help="write the new cones as a module to map onto the spare cells")
    cone_parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    cone_parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    cone_parser.add_argument("--layout", required=True, help="netlist of the routed database")
    cone_parser.add_argument("--changes", required=True)
    cone_parser.add_argument("--lef-dir", required=True)
    cone_parser.add_argument("--lib-dir", required=True)
    cone_parser.add_argument("--rounds", type=int, default=4)
    cone_parser.add_argument("--cone-out", required=True)
    cone_parser.add_argument("--cone-json", required=True)
    assign_parser = commands.add_parser("assign", help="give each mapped cell a spare and write the edit script")
    assign_parser.add_argument("--mapped", required=True, help="the cone mapped onto the spare cell kinds")
    assign_parser.add_argument("--cone-json", required=True)
    assign_parser.add_argument("--layout", required=True, help="netlist of the routed database")
    assign_parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    assign_parser.add_argument("--lef-dir", required=True)
    assign_parser.add_argument("--near", help="register beside which the unused spares are listed")
    assign_parser.add_argument("--avoid", help="file of spares not to use; it need not exist")
    assign_parser.add_argument("--rst", help="table of the spares taken, for the documents")
    assign_parser.add_argument("--tcl", required=True)
    assign_parser.add_argument("--report", required=True)
    blame_parser = commands.add_parser("blame", help="charge the router's violations to the spares beside them")
    blame_parser.add_argument("--drc", required=True, help="violation report of the detailed router")
    blame_parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    blame_parser.add_argument("--used", required=True, help="file of the spares in use")
    blame_parser.add_argument("--out", required=True, help="file of spares to pass over, appended to")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    return {"cone": write_cone, "assign": assign, "blame": blame}[args.command](args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"eco_spares: FAIL: {error}")
        sys.exit(1)
