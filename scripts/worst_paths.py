#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import SEQUENTIAL, Graph, Netlist, NetlistError, pin_directions  # noqa: E402

UNITS = (
    (r"^u_ingest\.", "ingest"),
    (r"^u_compact\.", "compaction"),
    (r"^u_(raw|compact)_buffer\.", "point buffers"),
    (r"^u_solver\.", "solver"),
    (r"^u_pass_ctrl\.g_lane\[\d+\]\.", "lanes"),
    (r"^u_pass_ctrl\.", "pass controller"),
    (r"^u_select\.", "selector"),
    (r"^u_csr\.", "register block"),
    (r"^(s_axil_|irq$)", "register block"),
    (r"^pt_t", "ingest"),
    (r"^res_t", "selector"),
    (r"^(clk$|axil_clk$|scan_|clkbuf_|clock_pad_|sram_clock_buffer_)", "clock/scan"),
)
AXIL_PORTS = re.compile(r"^(s_axil_|axil_rst_n$)")
ADDER = re.compile(r"^(FA|HA|MAJ)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN_ROW = re.compile(r"^(\S+)/(\S+) \((\S+)\)$")
PORT_ROW = re.compile(r"^(\S+) \((in|out)\)$")
TIME_ROWS = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \(\w+\)|"
                       r"(input|output) external delay|clock uncertainty|clock reconvergence pessimism|"
                       r"library (setup|hold) time|time borrowed from endpoint)$")
BORROW_ROW = re.compile(r"^(\S+ nominal pulse width|clock latency difference|library setup time|"
                        r"max time borrow|actual time borrow) -?\d+\.\d+$")

SETUP_REPORTS = (("func", "SS", "setup"), ("shift", "SS", "setup"))
HOLD_REPORTS = (("func", "FF", "hold"), ("shift", "FF", "hold"))
CLOCKS = ("clk", "axil_clk")
PS = 1000.0


class ReportError(Exception):
    pass


def fail(reason):
    print(f"worst_paths: FAIL: {reason}", file=sys.stderr)
    sys.exit(1)


def spelled(count):
    words = ("zero", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten")
    return words[count] if count < len(words) else f"{count:,}"


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "top level"


def short(name):
    return REGISTER_SUFFIX.sub("", name)


# REPORT PARSING
class Row:
    def __init__(self, numbers, text):
        self.numbers = numbers
        self.text = text
        self.inst = self.pin = self.master = None
        found = PIN_ROW.match(text)
        if found:
            self.inst, self.pin, self.master = found.groups()
        found = PORT_ROW.match(text)
        if found:
            self.inst, self.master = found.group(1), "port"

    @property
    def time(self):
        return self.numbers[-1]

    @property
    def delay(self):
        return self.numbers[-2]


def split_row(line, where):
    tokens = line.split()
    count = 0
    while count < len(tokens) and NUMBER.match(tokens[count]):
        count += 1
    numbers = [float(token) for token in tokens[:count]]
    rest = tokens[count:]
    if rest and rest[0] in ("^", "v"):
        rest.pop(0)
    row = Row(numbers, " ".join(rest))
    if count in (3, 5) and row.inst is None:
        raise ReportError(f"{where}: a pin row names no pin or port: {line.strip()}")
    if count == 2 and not TIME_ROWS.match(row.text):
        raise ReportError(f"{where}: unknown timing row: {line.strip()}")
    if count == 1 and row.text not in ("data arrival time", "data required time"):
        raise ReportError(f"{where}: unknown timing row: {line.strip()}")
    if count not in (1, 2, 3, 5):
        raise ReportError(f"{where}: cannot read this row: {line.strip()}")
    return row


def read_point(lines, index, key, path):
    found = re.match(rf"^{key}: (\S+)(.*)$", lines[index])
    if not found:
        raise ReportError(f"{path}:{index + 1}: expected '{key}:', got: {lines[index].strip()}")
    name, description = found.group(1), found.group(2).strip()
    index += 1
    if not description:
        if index >= len(lines) or not re.match(r"^\s+\(.*\)$", lines[index]):
            raise ReportError(f"{path}:{index + 1}: {key} {name} has no description line")
        description = lines[index].strip()
        index += 1
    clock = re.search(r"clocked by (\S+?)\)", description)
    return name, (clock.group(1) if clock else None), description, index


def parse_report(path, path_type):
    if not os.path.isfile(path):
        raise ReportError(f"missing report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    paths = []
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        first = index
        path_record = {"line": first + 1}
        try:
            start, launch, start_text, index = read_point(lines, index, "Startpoint", path)
            end, capture, end_text, index = read_point(lines, index, "Endpoint", path)
            path_record.update(start=start, launch=launch, end=end, capture=capture)
            path_record["start_port"] = "input port" in start_text
            path_record["end_port"] = "output port" in end_text
            path_record["start_latch"] = "latch" in start_text
            path_record["end_latch"] = "latch" in end_text
            group = re.match(r"^Path Group: (\S+)$", lines[index])
            kind = re.match(r"^Path Type: (\S+)$", lines[index + 1])
            if not group or not kind:
                raise ReportError(f"{path}:{index + 1}: path group or type missing")
            path_record["group"] = group.group(1)
            if kind.group(1) != path_type:
                raise ReportError(f"{path}:{index + 2}: path type {kind.group(1)}, expected {path_type}")
            index += 2
            while not lines[index].strip():
                index += 1
            if not lines[index].split()[:2] == ["Fanout", "Cap"]:
                raise ReportError(f"{path}:{index + 1}: table header missing")
            if not lines[index + 1].startswith("---"):
                raise ReportError(f"{path}:{index + 2}: table rule missing")
            index += 2

            arrival = []
            while True:
                row = split_row(lines[index], f"{path}:{index + 1}")
                index += 1
                if row.text == "data arrival time":
                    break
                arrival.append(row)
            while not lines[index].strip():
                index += 1
            required = []
            while True:
                row = split_row(lines[index], f"{path}:{index + 1}")
                index += 1
                if row.text == "data required time":
                    break
                required.append(row)
            if not lines[index].startswith("---"):
                raise ReportError(f"{path}:{index + 1}: summary rule missing")
            summary = [split_row(lines[index + 1], f"{path}:{index + 2}"),
                       split_row(lines[index + 2], f"{path}:{index + 3}")]
            if [row.text for row in summary] != ["data required time", "data arrival time"]:
                raise ReportError(f"{path}:{index + 2}: summary rows missing")
            if not lines[index + 3].startswith("---"):
                raise ReportError(f"{path}:{index + 4}: summary rule missing")
            slack = re.match(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$", lines[index + 4])
            if not slack:
                raise ReportError(f"{path}:{index + 5}: slack row missing")
            index += 5
            while index < len(lines) and not lines[index].strip():
                index += 1
            if index < len(lines) and lines[index].strip() == "Time Borrowing Information":
                index += 1
                while lines[index].strip():
                    if not lines[index].startswith("---") and not BORROW_ROW.match(" ".join(lines[index].split())):
                        raise ReportError(f"{path}:{index + 1}: unknown time borrowing row: {lines[index].strip()}")
                    index += 1
        except IndexError:
            raise ReportError(f"{path}: the report ends inside the path that starts at line {first + 1}")
        path_record["slack"] = float(slack.group(1))
        summarize(path_record, arrival, required, path)
        paths.append(path_record)
    if not paths:
        raise ReportError(f"{path}: no paths in the report")
    for clock in CLOCKS:
        if not any(record["group"] == clock for record in paths):
            raise ReportError(f"{path}: no paths of group {clock}")
    for group in {record["group"] for record in paths}:
        slacks = [record["slack"] for record in paths if record["group"] == group]
        if slacks != sorted(slacks):
            raise ReportError(f"{path}: paths of group {group} are not in slack order")
    return paths


def summarize(record, arrival, required, path):
    where = f"{path}:{record['line']}"
    launch = next((position for position, row in enumerate(arrival)
                   if row.inst == record["start"] and len(row.numbers) == 5), None)
    if launch is None:
        raise ReportError(f"{where}: no output row of start point {record['start']}")
    end_row = arrival[-1]
    if end_row.inst != record["end"]:
        raise ReportError(f"{where}: the data path ends at {end_row.inst}, not at {record['end']}")
    data = [row for row in arrival[launch + 1:] if len(row.numbers) == 5]
    record["cells"] = len(data)
    record["hold_buffers"] = sum(1 for row in data if HOLD_BUFFER.match(row.inst))
    record["adders"] = sum(1 for row in data if ADDER.match(row.master or ""))
    record["start_master"] = arrival[launch].master
    record["launch_delay"] = arrival[launch].delay
    record["end_pin"] = end_row.pin
    origin = arrival[launch - 1].time if launch else arrival[launch].time
    record["data_delay"] = end_row.time - origin
    widest = max(data, key=lambda row: row.delay, default=None)
    record["widest"] = (widest.inst, widest.master, widest.delay, widest.numbers[0]) if widest else None
    external = [row for row in arrival + required if row.text.endswith("external delay")]
    record["external"] = abs(external[0].delay) if external else None

    # Clock arrival at the launching and capturing pins, measured from each clock edge.
    edges = [position for position, row in enumerate(arrival) if row.text.startswith("clock ")
             and row.text.endswith("edge)")]
    launch_clock = None
    if edges and not record["start_port"] and launch > 0:
        launch_clock = arrival[launch - 1].time - arrival[edges[0]].time
    capture_edge = next((row for row in required if row.text.startswith("clock ") and row.text.endswith("edge)")),
                        None)
    capture_pin = next((row for row in required if row.inst == record["end"] and len(row.numbers) == 3), None)
    capture_clock = capture_pin.time - capture_edge.time if capture_pin and capture_edge else None
    record["skew"] = capture_clock - launch_clock if launch_clock is not None and capture_clock is not None else None


# HINTS
def setup_hint(record):
    if (record["start_master"] or "").startswith("fakeram"):
        return f"SRAM clock-to-Q ({record['launch_delay'] * PS:.0f} ps), then {record['cells']} cells"
    if record["start_latch"]:
        return f"lockup latch opens on the falling edge, then {record['cells']} cells"
    if record["end_latch"]:
        return "half-period capture at the lockup latch"
    if record["start_port"]:
        return f"input budget ({record['external'] * PS:.0f} ps outside the block)"
    if record["end_port"]:
        return f"output budget ({record['external'] * PS:.0f} ps outside the block)"
    if record["launch"] != record["capture"]:
        return f"{record['launch']} to {record['capture']} crossing, {record['cells']} cells"
    if record["adders"] >= 2:
        return f"multiplier depth ({record['adders']} adder cells)"
    if record["widest"] and record["widest"][2] > 0.3 * record["data_delay"]:
        inst, master, delay, fanout = record["widest"]
        return f"one slow stage ({master.split('_')[0]}, fanout {fanout:.0f}, {delay * PS:.0f} ps)"
    return f"logic depth ({record['cells']} cells)"


def hold_hint(record):
    buffers = record["hold_buffers"]
    padded = f", {buffers} hold buffer{'' if buffers == 1 else 's'}" if buffers else ""
    if record["start_port"]:
        return f"zero minimum input delay{padded}"
    if record["end_pin"] == "SI":
        return f"scan shift, output to SI{padded}"
    if record["launch"] != record["capture"]:
        return f"{record['launch']} to {record['capture']}{padded}"
    if record["skew"] is not None and record["skew"] > 0.010:
        return f"capture clock {record['skew'] * PS:.0f} ps late{padded}"
    return f"short path ({record['cells']} cells){padded}"


# HOLD BUFFERS
class HoldBuffers:
    def __init__(self, graph, ports):
        self.graph = graph
        self.ports = ports
        self.buffers = {name for name in graph.master if HOLD_BUFFER.match(name)}
        if not self.buffers:
            raise NetlistError("no hold buffers (hold<n>) in the netlist")
        self.domains = {}
        self.clock_memo = {}
        self.mixed_sram = 0

    def output(self, name):
        outputs = [net for pin, net in self.graph.pins[name].items() if self.graph.driver.get(net) == (name, pin)]
        if len(outputs) != 1:
            raise NetlistError(f"{name} does not drive exactly one net")
        return outputs[0]

    def input(self, name):
        inputs = [net for pin, net in self.graph.pins[name].items() if self.graph.driver.get(net) != (name, pin)]
        if len(inputs) != 1:
            raise NetlistError(f"{name} does not have exactly one input")
        return inputs[0]

    def is_port(self, net):
        return re.sub(r"\[\d+\]$", "", net) in self.ports

    def clock_root(self, net):
        start = net
        if net in self.clock_memo:
            return self.clock_memo[net]
        for _ in range(64):
            source = self.graph.driver.get(net)
            if source is None:
                break
            name, _pin = source
            master = self.graph.master[name]
            if master.startswith("ICG"):
                net = self.graph.pins[name].get("CLK")
            elif THROUGH.match(master):
                net = self.graph.pins[name].get("A")
            else:
                raise NetlistError(f"clock net {start} is driven by {name} ({master})")
        if net not in CLOCKS:
            raise NetlistError(f"clock net {start} leads to {net}, not to a clock port")
        self.clock_memo[start] = net
        return net

    def register_clock(self, name):
        pins = self.graph.pins[name]
        clock = pins.get("CLK", pins.get("clk"))
        if clock is None:
            raise NetlistError(f"register {name} has no clock pin")
        return self.clock_root(clock)

    # Clocks of every start point behind a net, through logic.
    def start_domains(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.domains:
                stack.pop()
                continue
            source = self.graph.driver.get(current)
            if source is None:
                if self.is_port(current) and current != "scan_en":
                    self.domains[current] = frozenset(["axil_clk" if AXIL_PORTS.match(current) else "clk"])
                else:
                    self.domains[current] = frozenset()
                stack.pop()
                continue
            name, _pin = source
            if SEQUENTIAL.match(self.graph.master[name]):
                self.domains[current] = frozenset([self.register_clock(name)])
                stack.pop()
                continue
            inputs = [other for pin, other in self.graph.pins[name].items()
                      if self.graph.driver.get(other) != (name, pin)]
            waiting = [other for other in inputs if other not in self.domains]
            if waiting:
                stack.extend(waiting)
                if len(stack) > 200000:
                    raise NetlistError(f"the logic behind {net} does not end (a loop?)")
                continue
            self.domains[current] = frozenset().union(*(self.domains[other] for other in inputs))
            stack.pop()
        return self.domains[net]

    # Timing end points in front of a net: register and macro pins and output ports.
    def end_points(self, net):
        reached = set()
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            if self.is_port(current):
                reached.add(("port", current))
            for name, pin in self.graph.loads.get(current, ()):
                master = self.graph.master[name]
                if SEQUENTIAL.match(master):
                    reached.add((name, pin))
                    continue
                for out_pin, out_net in self.graph.pins[name].items():
                    if self.graph.driver.get(out_net) == (name, out_pin) and out_net not in seen:
                        seen.add(out_net)
                        stack.append(out_net)
        return reached

    def chains(self):
        heads = sorted(name for name in self.buffers
                       if (self.graph.driver.get(self.input(name)) or ("",))[0] not in self.buffers)
        chains = []
        for head in heads:
            members = [head]
            tails = []
            position = 0
            while position < len(members):
                name = members[position]
                position += 1
                net = self.output(name)
                following = [load for load, _pin in self.graph.loads.get(net, ()) if load in self.buffers]
                members.extend(following)
                if len(following) < len(self.graph.loads.get(net, ())) or self.is_port(net):
                    tails.append(net)
            chains.append((head, members, tails))
        counted = sum(len(members) for _head, members, _tails in chains)
        if counted != len(self.buffers):
            raise NetlistError(f"{counted} hold buffers lie on chains, but the netlist has {len(self.buffers)}")
        return chains

    def classify(self, head, tails):
        source_net = self.input(head)
        source = self.graph.driver.get(source_net)
        while source and THROUGH.match(self.graph.master[source[0]]):
            source = self.graph.driver.get(self.input(source[0]))
        source_master = self.graph.master[source[0]] if source else "port"
        starts = self.start_domains(source_net)
        ends = set()
        for tail in tails:
            ends |= self.end_points(tail)
        if not ends:
            raise NetlistError(f"hold chain from {head} reaches no end point")
        end_domains = set()
        sram = False
        scan = True
        for name, pin in ends:
            if name == "port":
                scan = False
                end_domains.add("axil_clk" if AXIL_PORTS.match(pin) else "clk")
                continue
            master = self.graph.master[name]
            if master.startswith("fakeram"):
                sram = True
            if pin != "SI":
                scan = False
            end_domains.add(self.register_clock(name))
        scan_start = source_master.startswith("SDFH")
        if sram:
            if any(name == "port" or not self.graph.master[name].startswith("fakeram") for name, _pin in ends):
                self.mixed_sram += 1
            return "SRAM inputs"
        if len(starts | end_domains) > 1:
            return "between the clocks"
        domain = next(iter(starts | end_domains), "clk")
        if scan and scan_start and domain == "clk":
            return "scan shift within clk"
        if scan and scan_start:
            return f"other: scan shift within {domain}"
        if scan and source is None:
            return "other: scan input port to SI"
        if scan:
            return f"other: scan shift from a {source_master.split('_')[0]} output"
        if source is None:
            return "other: input port to register"
        return f"other: functional within {domain}"


# OUTPUT
def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lines.append(("   * - " if position == 0 else "     - ") + str(cell))
    lines.append("")
    return lines


def path_key(record):
    return record["start"], record["end"], record["slack"]


def path_rows(paths, hint):
    rows = []
    for record in paths:
        start_unit, end_unit = unit_of(record["start"]), unit_of(record["end"])
        unit = start_unit if start_unit == end_unit else f"{start_unit} to {end_unit}"
        rows.append([f"``{short(record['start'])}``", f"``{short(record['end'])}``", f"{record['slack'] * PS:+.1f}",
                     record["cells"], unit, hint(record)])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Worst sign-off paths and the hold buffers by class, as RST")
    parser.add_argument("--timing", required=True, help="sign-off timing folder (with func/ and shift/)")
    parser.add_argument("--netlist", required=True, help="final gate netlist")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--run", required=True, help="name of the run that made the reports")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--out", help="RST file to write (default: standard output)")
    args = parser.parse_args()

    sections = {}
    listed_paths = {}
    try:
        for mode, corner, check in SETUP_REPORTS + HOLD_REPORTS:
            path = os.path.join(args.timing, mode, corner, f"{check}.rpt")
            paths = parse_report(path, "max" if check == "setup" else "min")
            if len(paths) < args.count:
                raise ReportError(f"{path}: {len(paths)} paths, fewer than {args.count}")
            listed_paths[(mode, corner, check)] = paths
            sections[(mode, corner, check)] = sorted(paths, key=lambda record: record["slack"])[:args.count]
    except ReportError as error:
        fail(str(error))

    try:
        with open(args.netlist) as handle:
            netlist = Netlist(handle.read())
        graph = Graph(netlist, pin_directions(args.lef_dir))
        holds = HoldBuffers(graph, netlist.ports)
        by_class = defaultdict(lambda: [0, 0])
        for head, members, tails in holds.chains():
            counts = by_class[holds.classify(head, tails)]
            counts[0] += len(members)
            counts[1] += 1
        mixed = holds.mixed_sram
        masters = Counter(graph.master[name] for name in holds.buffers)
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error.strerror}")
    except NetlistError as error:
        fail(str(error))

    listed = min(Counter(record["group"] for record in paths).most_common()[-1][1] for paths in listed_paths.values())
    lines = [f".. Written by scripts/worst_paths.py from the sign-off timing reports and the final netlist of run "
             f"{args.run}.", ""]
    lines += ["Worst paths", "-----------", ""]
    lines += [f"The tables list the {spelled(args.count)} worst paths of each check in run {args.run}. They are "
              f"taken from the sign-off timing reports, which give at least the {spelled(listed)} worst paths of "
              "each clock's path group. "
              "Cells are those on the data path after the start point. The unit follows from the instance names of "
              "the start and end points, and register names are shown without the suffix that synthesis appends. "
              "The last column is a hint drawn from the path itself.", ""]
    titles = {("func", "SS", "setup"): "Setup at SS, function", ("shift", "SS", "setup"): "Setup at SS, shift",
              ("func", "FF", "hold"): "Hold at FF, function", ("shift", "FF", "hold"): "Hold at FF, shift"}
    header = ["Start", "End", "Slack (ps)", "Cells", "Unit", "Limited by"]
    for key, paths in sections.items():
        title = titles[key]
        lines += [title, "~" * len(title), ""]
        function_key = ("func",) + key[1:]
        if key[0] != "func" and [path_key(record) for record in paths] == \
                [path_key(record) for record in sections[function_key]]:
            lines += [f"The shift reports give the same {spelled(args.count)} paths with the same slacks as "
                      "function.", ""]
            continue
        lines += list_table(header, path_rows(paths, setup_hint if key[2] == "setup" else hold_hint),
                            [26, 26, 8, 6, 12, 22])

    total = sum(counts[0] for counts in by_class.values())
    lines += ["Hold buffers", "------------", ""]
    lines += [f"The final netlist holds {total:,} hold buffers "
              f"({', '.join(f'{count:,} {master}' for master, count in masters.most_common())}). A chain is a run "
              "of hold buffers from one driver. Each chain is classed by the clocks of the start points behind its "
              "driver and of the end points that it reaches through logic, and by the pins at those end points. A "
              "chain that reaches an SRAM input counts as an SRAM chain "
              f"({mixed} of them also reach register inputs).", ""]
    order = ["scan shift within clk", "SRAM inputs", "between the clocks"]
    rows = [[name, f"{by_class[name][0]:,}", f"{by_class[name][1]:,}"] for name in order]
    other = sorted(name for name in by_class if name.startswith("other"))
    rows.append(["other", f"{sum(by_class[name][0] for name in other):,}",
                 f"{sum(by_class[name][1] for name in other):,}"])
    rows.append(["total", f"{total:,}", f"{sum(counts[1] for counts in by_class.values()):,}"])
    lines += list_table(["Class", "Hold buffers", "Chains"], rows)
    if other:
        lines += ["The other chains break down as follows.", ""]
        lines += list_table(["Class", "Hold buffers", "Chains"],
                            [[name.split(": ", 1)[1], f"{by_class[name][0]:,}", f"{by_class[name][1]:,}"]
                             for name in other])

    text = "\n".join(lines)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
