#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import Counter, defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
GROUPS = [("addr_in", re.compile(r"addr_in\[\d+\]$")), ("wd_in", re.compile(r"wd_in\[\d+\]$")),
          ("ce_in", re.compile(r"ce_in$")), ("we_in", re.compile(r"we_in$"))]
HOLD = re.compile(r"hold\d+$")
BUFFER = re.compile(r"BUF|HB")
POWER_COLUMN = "total_w"
PORT = "PIN"


class Failure(Exception):
    pass


def fail(reason):
    raise Failure(reason)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF

def read_lef(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            found = sorted(glob.glob(os.path.join(path, "*.lef")))
            if not found:
                fail(f"no LEF files in {path}")
            files.extend(found)
        elif os.path.isfile(path):
            files.append(path)
        else:
            fail(f"LEF {path} is missing")

    cells = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for master, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?!\S)", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                fail(f"{master} in {path} has no SIZE")
            pins = {}
            clocked = False
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?!\S)", body, re.S | re.M):
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                use = use.group(1) if use else "SIGNAL"
                if use in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                if not direction:
                    fail(f"pin {pin} of {master} in {path} has no DIRECTION")
                pins[pin] = direction.group(1)
                clocked = clocked or use == "CLOCK"
            area = float(size.group(1)) * float(size.group(2))
            if master in cells and cells[master]["area"] != area:
                fail(f"{master} has two sizes in the LEF files")
            cells[master] = {"area": area, "pins": pins, "clocked": clocked}
    if not cells:
        fail(f"no MACRO in {', '.join(files)}")
    return cells


# DEF

def read_connections(words, net):
    connections = []
    index = 0
    while index < len(words):
        if words[index] != "(":
            fail(f"net {net}: unparsed connection at '{' '.join(words[index:index + 4])}'")
        end = words.index(")", index) if ")" in words[index:] else -1
        inside = words[index + 1:end]
        if end < 0 or len(inside) not in (2, 4) or (len(inside) == 4 and inside[2:] != ["+", "SYNTHESIZED"]):
            fail(f"net {net}: unparsed connection at '{' '.join(words[index:index + 6])}'")
        connections.append((unescape(inside[0]), unescape(inside[1])))
        index = end + 1
    return connections


def first_option(words):
    depth = 0
    for index, word in enumerate(words):
        depth += (word == "(") - (word == ")")
        if word == "+" and depth == 0:
            return index
    return None


def read_def(path):
    if not os.path.isfile(path):
        fail(f"DEF {path} is missing")
    design = None
    components = {}
    nets = {}
    section = None
    statement = []
    head_done = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section and not statement:
                section = None
                continue

            # Keep only the words ahead of the first option, because routing can run to thousands of lines.
            if not head_done:
                option = first_option(words)
                if option is not None:
                    words = words[:option] + [";"] * (words[-1] == ";")
                    head_done = True
                statement.extend(words)
            elif words[-1] == ";":
                statement.append(";")
            if statement[-1] != ";":
                continue
            if len(statement) < 3 or statement[0] != "-":
                fail(f"unparsed {section} statement: {' '.join(statement[:6])}")
            name = unescape(statement[1])
            if section == "COMPONENTS":
                components[name] = statement[2]
            else:
                body = statement[2:-1] if statement[-1] == ";" else statement[2:]
                nets[name] = read_connections(body, name)
            statement = []
            head_done = False
    if statement:
        fail(f"{path} ends inside a {section} statement")
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or no NETS")
    return design, components, nets


# POWER

def read_power(path):
    if not os.path.isfile(path):
        fail(f"power table {path} is missing")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or POWER_COLUMN not in header:
            fail(f"{path} has no instance or {POWER_COLUMN} column (header: {' '.join(header)})")
        name_column = header.index("instance")
        value_column = header.index(POWER_COLUMN)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[name_column]] = float(fields[value_column])
            except (IndexError, ValueError):
                fail(f"{path} line {number} is unparsed")
    return power


# CONNECTIVITY

class Layout:
    def __init__(self, components, nets, cells):
        missing = sorted({master for master in components.values() if master not in cells})
        if missing:
            fail(f"masters in no LEF: {', '.join(missing[:10])}")
        self.master = components
        self.cells = cells
        self.pin_net = {}
        self.driver = {}
        for net, connections in nets.items():
            outputs = []
            ports = []
            for instance, pin in connections:
                if instance == PORT:
                    ports.append((PORT, pin))
                    continue
                if instance not in components:
                    fail(f"net {net} connects {instance}, which is no component")
                direction = cells[components[instance]]["pins"].get(pin)
                if direction is None:
                    fail(f"net {net} connects pin {pin} of {instance}, which {components[instance]} lacks")
                self.pin_net[(instance, pin)] = net
                if direction == "OUTPUT":
                    outputs.append((instance, pin))
            if len(outputs) > 1:
                fail(f"net {net} has {len(outputs)} drivers")
            if outputs:
                self.driver[net] = outputs[0]
            elif ports:
                self.driver[net] = ports[0]

    def is_buffer(self, instance):
        return instance != PORT and BUFFER.match(self.master[instance]) is not None

    def inputs(self, instance):
        pins = self.cells[self.master[instance]]["pins"]
        return [pin for pin, direction in pins.items() if direction == "INPUT"]

    def chain(self, instance, pin):
        """Buffers driving the pin, nearest first, and the first cell that is not a buffer."""
        buffers = []
        while True:
            net = self.pin_net.get((instance, pin))
            if net is None:
                fail(f"pin {pin} of {instance} is unconnected")
            if net not in self.driver:
                fail(f"net {net} at pin {pin} of {instance} has no driver")
            source = self.driver[net][0]
            if not self.is_buffer(source):
                return buffers, self.driver[net]
            if source in buffers:
                fail(f"buffer loop through {source}")
            buffers.append(source)
            inputs = self.inputs(source)
            if len(inputs) != 1:
                fail(f"buffer {source} ({self.master[source]}) has {len(inputs)} inputs")
            instance, pin = source, inputs[0]

    def behind_logic(self, source):
        """Buffers behind the inputs of a logic cell, which the chain stops at."""
        instance = source[0]
        if instance == PORT:
            return []
        cell = self.cells[self.master[instance]]
        if cell["clocked"] or self.master[instance].startswith("fakeram"):
            return []
        buffers = []
        for pin in self.inputs(instance):
            if (instance, pin) in self.pin_net:
                buffers.extend(self.chain(instance, pin)[0])
        return buffers


# CENSUS

def census(layout, macros):
    rows = []
    for macro in macros:
        pins = layout.cells[layout.master[macro]]["pins"]
        for group, pattern in GROUPS:
            names = sorted(pin for pin, direction in pins.items() if direction == "INPUT" and pattern.match(pin))
            if not names:
                fail(f"{macro} ({layout.master[macro]}) has no {group} pins")
            direct = set()
            behind = set()
            held_pins = 0
            for pin in names:
                buffers, source = layout.chain(macro, pin)
                holds = {buffer for buffer in buffers if HOLD.match(buffer)}
                held_pins += bool(holds)
                direct |= holds
                behind |= {buffer for buffer in layout.behind_logic(source) if HOLD.match(buffer)}
            rows.append({"macro": macro, "group": group, "pins": len(names), "held": held_pins,
                         "direct": direct, "behind": behind})
    return rows


def totals(label, rows):
    direct = set().union(*(row["direct"] for row in rows))
    behind = set().union(*(row["behind"] for row in rows)) - direct
    return {"macro": label, "group": "all", "pins": sum(row["pins"] for row in rows),
            "held": sum(row["held"] for row in rows), "direct": direct, "behind": behind}


def shared_buffers(rows, kind):
    owners = defaultdict(set)
    for row in rows:
        for buffer in row[kind]:
            owners[buffer].add(row["macro"])
    return {buffer for buffer, macros in owners.items() if len(macros) > 1}


# REPORT

def describe(row, layout, power, shared):
    buffers = row["direct"]
    masters = Counter(layout.master[buffer] for buffer in buffers)
    cells = ", ".join(f"{master} {count}" for master, count in sorted(masters.items())) or "none"
    area = sum(layout.cells[layout.master[buffer]]["area"] for buffer in buffers)
    missing = sorted(buffer for buffer in buffers if buffer not in power)
    if missing:
        fail(f"no power for {', '.join(missing[:10])}")
    milliwatts = sum(power[buffer] for buffer in buffers) * 1e3
    return [row["macro"], row["group"], str(row["pins"]), str(row["held"]), str(len(buffers)),
            str(len(buffers & shared)), cells, f"{area:.3f}", f"{milliwatts:.5f}",
            str(len(row["behind"] - buffers))]


def report(title, sources, table, notes):
    lines = [title, "=" * len(title), ""]
    lines.extend(sources)
    lines.extend(["", ".. list-table::", "   :header-rows: 1", ""])
    header = ["Macro", "Pin group", "Pins", "Pins with hold buffers", "Hold buffers", "Shared", "Cells",
              "Area (um²)", "Power (mW)", "One logic cell back"]
    for row in [header] + table:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    lines.extend(notes)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers on the SRAM inputs of a signed-off layout.")
    parser.add_argument("run", nargs="?", help="sign-off run folder (layout/final.def, power/instances.tsv)")
    parser.add_argument("--def", dest="def_file", help="DEF, instead of the run folder's")
    parser.add_argument("--power", help="per-instance power table, instead of the run folder's")
    parser.add_argument("--lef", action="append",
                        help="LEF file or folder, repeatable (default: the platform's LEF folder)")
    parser.add_argument("--point-macros", default="u_raw_buffer.*,u_compact_buffer.*",
                        help="comma-separated name patterns of the point-buffer macros")
    parser.add_argument("--max-point", type=int, help="most distinct hold buffers allowed on or one logic cell behind the point-buffer macros' inputs")
    args = parser.parse_args()

    if not args.run and not (args.def_file and args.power):
        parser.error("give a run folder, or both --def and --power")
    def_file = args.def_file or os.path.join(args.run, "layout", "final.def")
    power_file = args.power or os.path.join(args.run, "power", "instances.tsv")
    lef = args.lef or [os.path.join(FLOW_HOME, "platforms/asap7/lef")]

    try:
        cells = read_lef(lef)
        design, components, nets = read_def(def_file)
        power = read_power(power_file)
        layout = Layout(components, nets, cells)

        macros = sorted(name for name, master in components.items() if master.startswith("fakeram"))
        if not macros:
            fail(f"no fakeram macro in {def_file}")
        patterns = [pattern for pattern in args.point_macros.split(",") if pattern]
        point = [macro for macro in macros if any(fnmatch.fnmatchcase(macro, pattern) for pattern in patterns)]
        for pattern in patterns:
            if not any(fnmatch.fnmatchcase(macro, pattern) for macro in macros):
                fail(f"--point-macros pattern {pattern} names no macro")

        rows = census(layout, macros)
        shared = shared_buffers(rows, "direct")
        table = []
        for macro in macros:
            own = [row for row in rows if row["macro"] == macro]
            table.extend(describe(row, layout, power, shared) for row in own)
            table.append(describe(totals(f"**{macro}**", own), layout, power, shared))
        point_total = totals(f"**Point-buffer macros ({len(point)})**", [row for row in rows if row["macro"] in point])
        all_total = totals(f"**All macros ({len(macros)})**", rows)
        table.append(describe(point_total, layout, power, shared))
        table.append(describe(all_total, layout, power, shared))

        holds = sorted(name for name in components if HOLD.match(name))
        run = os.path.basename(os.path.normpath(args.run)) if args.run else os.path.basename(def_file)
        title = f"Hold buffers on SRAM inputs, {design} run {run}"
        sources = [
            f"The layout is ``{def_file}`` and the power is column ``{POWER_COLUMN}`` of ``{power_file}``, "
            f"given here in mW. Areas are the LEF sizes.",
            "",
            "Each input pin of a macro is traced back through the buffers (``BUF*`` and ``HB*``) that drive it, "
            "up to the first other cell. Every ``hold<N>`` instance on that path counts for the pin. "
            "Totals count each buffer once, and the Shared column gives the buffers that also feed another "
            "macro, which appear in both macros' rows. The last column gives the hold buffers that stand behind "
            "the inputs of the logic cell where the path ends, one level back, and are not counted in the row.",
        ]
        notes = [
            f"The layout holds {len(holds)} ``hold<N>`` instances, of which {len(all_total['direct'])} drive "
            f"SRAM inputs through buffers alone and {len(all_total['behind'])} more stand one logic cell back.",
        ]
        shared_behind = shared_buffers(rows, "behind") - all_total["direct"]
        if shared or shared_behind:
            notes.append("")
            notes.append(f"Of the hold buffers that feed pins of two or more macros, {len(shared)} drive them through "
                         f"buffers alone and {len(shared_behind)} stand one logic cell back.")
        print(report(title, sources, table, notes), end="")
    except (Failure, OSError) as error:
        print(f"SRAM HOLD BUFFERS FAIL {error}", file=sys.stderr)
        sys.exit(1)

    if args.max_point is not None:
        # The bound counts the buffers one logic cell back too, as the release 1.5 count did.
        count = len(point_total["direct"] | point_total["behind"])
        if count > args.max_point:
            print(f"SRAM HOLD BUFFERS FAIL {count} distinct hold buffers on or one cell behind the point-buffer "
                  f"macros' inputs ({', '.join(point)}), more than {args.max_point}", file=sys.stderr)
            sys.exit(1)
        print(f"SRAM HOLD BUFFERS PASS {count} distinct hold buffers on or one cell behind the point-buffer "
              f"macros' inputs, at most {args.max_point}", file=sys.stderr)


if __name__ == "__main__":
    main()
