#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Graph, Netlist, NetlistError, pin_directions

# Repair may also use the kit's clock inverters (CKINVDC) on the scan paths.
INVERTERS = ("INV", "CKINV")

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
EXTRA_BITS = 8


def fail(reason):
    print(f"scan_shift_sim: FAIL: {reason}")
    sys.exit(1)


# CHAIN FILE
# One line "chain N scan_in[N] scan_out[N] LENGTH" a chain. Indented lines below it may list the
# members from scan_in on (instance and clock, and "lockup" after the latch), and are then compared.
def read_chains(path):
    chains = {}
    current = None
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read the chain file {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].rstrip()
        if not text:
            continue
        fields = text.split()
        if fields[0] == "chain":
            header = re.fullmatch(r"chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\d+)", " ".join(fields))
            if not header:
                fail(f"{path}:{number}: unreadable chain line: {text.strip()}")
            current = int(header.group(1))
            chains[current] = {"in": header.group(2), "out": header.group(3), "length": int(header.group(4)),
                               "members": []}
        elif line[0].isspace() and current is not None:
            if len(fields) < 2 or (len(fields) == 3 and fields[2] != "lockup") or len(fields) > 3:
                fail(f"{path}:{number}: unreadable member line: {text.strip()}")
            if len(fields) == 2:
                chains[current]["members"].append(fields[0].replace("\\", ""))
        else:
            fail(f"{path}:{number}: unreadable line: {text.strip()}")
    if not chains:
        fail(f"{path} defines no chain")
    return chains


# CHAIN TRACE
# Walks back from scan_out through buffers, inverters and the lockup latch to scan_in, so that the
# length and the number of inversions come from the netlist itself.
def trace(graph, chain):
    start = graph.find(chain["in"])
    scan_enable = graph.find("scan_en")
    net = graph.find(chain["out"])
    members = []
    inversions = 0
    latches = 0
    for _ in range(10 * chain["length"] + 100):
        if net == start:
            members.reverse()
            return members, inversions, latches
        source = graph.driver.get(net)
        if source is None:
            return f"net {net} has no driver"
        name, pin = source
        master = graph.master[name]
        pins = graph.pins[name]
        if master.startswith("SDF"):
            if not follows_buffers(graph, pins.get("SE"), scan_enable):
                return f"{name} does not take scan_en on SE"
            members.append(name)
            inversions += pin == "QN"
            net = pins.get("SI")
        elif master.startswith(("DLL", "DHL")):
            latches += 1
            net = pins.get("D")
        elif master.startswith(INVERTERS):
            inversions += 1
            net = pins.get("A")
        elif master.startswith(("BUF", "HB")):
            net = pins.get("A")
        else:
            return f"the path passes through {name} ({master})"
        if net is None:
            return f"{name} has an open scan input"
    return "the path does not end at scan_in"


def follows_buffers(graph, net, target):
    inverted = False
    for _ in range(64):
        if net == target:
            return not inverted
        source = graph.driver.get(net)
        if source is None or not graph.master[source[0]].startswith(("BUF", "HB") + INVERTERS):
            return False
        inverted ^= graph.master[source[0]].startswith(INVERTERS)
        net = graph.pins[source[0]].get("A")
    return False


# TESTBENCH
def testbench(netlist, chains, patterns, inversions):
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;", "  reg clock = 1'b0;", "  reg [7:0] scan_in = 8'd0;",
             "  wire [7:0] scan_out;", "  integer cycle;", "  integer errors = 0;"]
    connections = []
    for port, direction in netlist.ports.items():
        if port in ("clk", "axil_clk"):
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in ("rst_n", "axil_rst_n"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}({'{'}{width(netlist, port)}{{1'b0}}{'}'})")
    lines.append(f"  getxo_ete dut ({', '.join(connections)});")
    for index, pattern in patterns.items():
        bits = "".join(str(bit) for bit in reversed(pattern))
        lines.append(f"  localparam [{len(pattern) - 1}:0] PATTERN_{index} = {len(pattern)}'b{bits};")
    total = max(len(patterns[index]) + chains[index]["length"] for index in patterns)
    lines.append("  initial begin")
    lines.append(f"    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin")
    for index, pattern in patterns.items():
        lines.append(f"      scan_in[{index}] = (cycle < {len(pattern)}) ? PATTERN_{index}[cycle] : 1'b0;")
    lines += ["      #2.5 clock = 1'b1;", "      #2.5 clock = 1'b0;"]
    for index, pattern in patterns.items():
        length = chains[index]["length"]
        flip = "~" if inversions[index] % 2 else ""
        lines += [
            f"      if (cycle >= {length - 1} && cycle - {length - 1} < {len(pattern)}"
            f" && scan_out[{index}] !== {flip}PATTERN_{index}[cycle - {length - 1}]) begin",
            f"        if (errors < 20) $display(\"SCAN chain {index} bit %0d: got %b\", cycle - {length - 1}, scan_out[{index}]);",
            "        errors = errors + 1;",
            "      end",
        ]
    lines += ["    end", "    $display(\"SCAN errors %0d\", errors);", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def width(netlist, port):
    if port not in netlist.widths:
        return 1
    high, low = netlist.widths[port]
    return abs(high - low) + 1


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the stitched netlist")
    parser.add_argument("--netlist", default="build/getxo_ete/final/getxo_ete.v")
    parser.add_argument("--chains", default="build/getxo_ete/final/scan_chains.txt")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob("tests/models/fakeram*.sv")),
                        help="models of the SRAM macros")
    parser.add_argument("--out", default="build/getxo_ete/checks/scan", help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    parser.add_argument("--lef-dir", default=os.path.join(FLOW_HOME, "platforms/asap7/lef"))
    args = parser.parse_args()

    chains = read_chains(args.chains)
    try:
        with open(args.netlist) as handle:
            text = handle.read()
        netlist = Netlist(text)
        graph = Graph(netlist, pin_directions(args.lef_dir))
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error.strerror}")
    except NetlistError as error:
        fail(str(error))

    # STRUCTURE
    scan_flops = sum(1 for master in graph.master.values() if master.startswith("SDF"))
    inversions = {}
    for index, chain in sorted(chains.items()):
        found = trace(graph, chain)
        if isinstance(found, str):
            fail(f"chain {index}: {found}")
        members, inversion_count, latches = found
        if len(members) != chain["length"]:
            fail(f"chain {index} holds {len(members)} flops in the netlist, the chain file says {chain['length']}")
        if chain["members"] and chain["members"] != members:
            first = next(position for position, pair in enumerate(zip(chain["members"], members)) if pair[0] != pair[1])
            fail(f"chain {index} differs from the chain file at flop {first} ({members[first]})")
        inversions[index] = inversion_count
        print(f"chain {index}: {len(members)} flops, {inversion_count} inversions, {latches} lockup latches")
    chained = sum(chain["length"] for chain in chains.values())
    if chained != scan_flops:
        fail(f"the chains hold {chained} flops but the netlist has {scan_flops} scan flops")

    # PATTERNS
    # The first half alternates and the rest is random, so both stuck bits and lost cycles show.
    generator = random.Random(args.seed)
    patterns = {}
    for index, chain in chains.items():
        size = chain["length"] + EXTRA_BITS
        patterns[index] = [position % 2 if position < size // 2 else generator.randint(0, 1) for position in range(size)]

    # SIMULATION
    # The kit's cell models exist only in RVT, and the other thresholds have the same function.
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        fail("Icarus Verilog (iverilog, vvp) is not installed")
    cell_files = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*.v")))
    if not cell_files:
        fail(f"no cell models in {CELL_MODELS}")
    if not args.models:
        fail("no SRAM macro models given")
    os.makedirs(args.out, exist_ok=True)
    netlist_copy = os.path.join(args.out, "netlist_rvt.v")
    with open(netlist_copy, "w") as handle:
        handle.write(re.sub(r"^(\s*\w+?)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text, flags=re.M))
    bench = os.path.join(args.out, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(netlist, chains, patterns, inversions))
    binary = os.path.join(args.out, "scan_shift_tb.vvp")
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary, bench, netlist_copy] + cell_files + args.models
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print("\n".join(result.stderr.splitlines()[-10:]))
        fail("Icarus could not build the netlist and its models")
    try:
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation took longer than {args.timeout} s")
    with open(os.path.join(args.out, "scan_shift.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("SCAN chain"):
            print(line)
    errors = re.search(r"^SCAN errors (\d+)$", result.stdout, re.M)
    if result.returncode != 0 or not errors:
        fail(f"the simulation ended without a result, see {args.out}/scan_shift.log")
    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_flops {chained}")
    print(f"FIGURE scan_shift_errors {errors.group(1)}")
    if int(errors.group(1)) != 0:
        fail(f"{errors.group(1)} shifted bits came back wrong")
    print("scan_shift_sim: PASS")


if __name__ == "__main__":
    main()
