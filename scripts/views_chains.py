#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Graph, Netlist, NetlistError, pin_directions

# Repair may also use the kit's clock inverters (CKINVDC) on the scan paths.
INVERTERS = ("INV", "CKINV")

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def fail(reason):
    print(f"views_chains: FAIL: {reason}")
    sys.exit(1)


# CHAIN TRACE
# Walks back from scan_out through buffers, inverters and the lockup latch to scan_in. Each member gets the
# number of inversions between scan_in and its scan input, so the order and polarity are those of the
# netlist itself and not of a chain file that the flow wrote.
def trace(graph, scan_in, scan_out):
    start = graph.find(scan_in)
    net = graph.find(scan_out)
    found = []
    inversions = 0
    for _ in range(100000):
        if net == start:
            break
        source = graph.driver.get(net)
        if source is None:
            fail(f"{scan_out}: net {net} has no driver")
        name, pin = source
        master = graph.master[name]
        if master.startswith("SDF"):
            found.append([name, "flop", inversions])
            inversions += pin == "QN"
            net = graph.pins[name].get("SI")
        elif master.startswith(("DLL", "DHL")):
            found.append([name, "lockup", inversions])
            net = graph.pins[name].get("D")
        elif master.startswith(INVERTERS):
            inversions += 1
            net = graph.pins[name].get("A")
        elif master.startswith(("BUF", "HB")):
            net = graph.pins[name].get("A")
        else:
            fail(f"{scan_out}: the chain passes through {name} ({master})")
        if net is None:
            fail(f"{scan_out}: {name} has an open scan input")
    else:
        fail(f"{scan_out} does not lead back to {scan_in}")
    # Inversions were counted from scan_out, so turn them into counts from scan_in.
    found.reverse()
    for member in found:
        member[2] = inversions - member[2]
    return found, inversions


def clock_port(graph, ports, net):
    for _ in range(64):
        if net in ports:
            return net
        source = graph.driver.get(net)
        if source is None:
            return None
        name, _ = source
        master = graph.master[name]
        if master.startswith("ICG"):
            net = graph.pins[name].get("CLK")
        elif re.match(r"^(BUF|INV|HB|CKINV)", master):
            net = graph.pins[name].get("A")
        else:
            return None
    return None


# PLACEMENT ORDER
def recorded_order(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if fields[0] == "chain":
                current = int(fields[1])
                chains[current] = []
            elif current is not None:
                chains[current].append(fields[0].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain definitions from a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--recorded", help="chain file that the flow wrote, compared and reported")
    parser.add_argument("--lef-dir", default=os.path.join(FLOW_HOME, "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = Netlist(handle.read())
        graph = Graph(netlist, pin_directions(args.lef_dir))
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error.strerror}")
    except NetlistError as error:
        fail(str(error))
    ports = {graph.find(name): name for name, direction in netlist.ports.items() if direction == "input"}
    if "scan_in" not in netlist.widths:
        fail(f"{args.netlist} has no scan_in bus")
    high, low = netlist.widths["scan_in"]

    # CHAINS
    chains = []
    for index in range(abs(high - low) + 1):
        members, inversions = trace(graph, f"scan_in[{index}]", f"scan_out[{index}]")
        for member in members:
            clock = clock_port(graph, ports, graph.pins[member[0]].get("CLK"))
            if clock is None:
                fail(f"chain {index}: the clock of {member[0]} comes from no port")
            member.append(ports[clock])
        chains.append((members, inversions))
    scan_flops = sum(1 for master in graph.master.values() if master.startswith("SDF"))
    chained = sum(1 for members, _ in chains for member in members if member[1] == "flop")
    if chained != scan_flops:
        fail(f"the chains hold {chained} flops but the netlist has {scan_flops} scan flops")

    # RECORD
    lines = [
        f"# Scan chains of getxo_ete, written by scripts/views_chains.py from {os.path.basename(args.netlist)}.",
        "# Shift with scan_en at 1 and clk and axil_clk pulsing together (shift mode constraints).",
        "# Each chain line gives scan_in, scan_out and the number of flops. The members follow from scan_in to",
        "# scan_out, an instance and its clock port a line, and the lockup latch line ends in \"lockup\". The",
        "# comment after a flop says whether it holds the bit that entered at scan_in true or inverted.",
    ]
    segments = []
    for members, _ in chains:
        segments.append([])
        for member in members:
            if member[1] == "flop":
                if not segments[-1] or segments[-1][-1][0] != member[3]:
                    segments[-1].append([member[3], 0])
                segments[-1][-1][1] += 1
    for index, (members, inversions) in enumerate(chains):
        lines.append("")
        lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] {sum(size for _, size in segments[index])}")
        lines.append(f"  # scan_out gives the scan_in bit {'inverted' if inversions % 2 else 'true'} "
                     f"({inversions} inversions)")
        position = 0
        starts = {}
        for number, (clock, size) in enumerate(segments[index], 1):
            starts[position] = f"  # segment {number}: {clock}, flops {position + 1} to {position + size}"
            position += size
        position = 0
        for name, kind, inverted, clock in members:
            if kind == "lockup":
                lines.append(f"  {name} {clock} lockup")
                continue
            if position in starts:
                lines.append(starts[position])
            position += 1
            lines.append(f"  {name} {clock}  # {'inverted' if inverted % 2 else 'true'}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # REPORT
    for index, (members, _) in enumerate(chains):
        latches = [member[0] for member in members if member[1] == "lockup"]
        print(f"chain {index}: {sum(size for _, size in segments[index])} flops, segments "
              f"{' '.join(clock for clock, _ in segments[index])}, lockup {' '.join(latches) or 'none'}")
    if args.recorded:
        recorded = recorded_order(args.recorded)
        same = sum(1 for index, (members, _) in enumerate(chains)
                   if recorded.get(index) == [member[0] for member in members])
        print(f"order as the flow recorded it: {same} of {len(chains)} chains")
    print(f"views_chains: wrote {args.output}")


if __name__ == "__main__":
    main()
