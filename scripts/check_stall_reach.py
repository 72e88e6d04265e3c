#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Graph, Netlist, NetlistError, pin_directions

BROADCAST_PATH = ["read_valid_q", "read_index_q", "next_index_q", "data_valid_q", "skid_u_q", "skid_v_q",
                  "skid_full_q", "drain_q"]
EXCEPTION = re.compile(r"\b(set_false_path|set_multicycle_path|set_max_delay)\b")
BASE_BANKS = " ".join(f"u_compact_buffer.u_bank{bank}.u_macro" for bank in range(4))
LANE = re.compile(r"\bg_lane\[(\d+)\]")


def fail(reason):
    print(f"check_stall_reach: FAIL: {reason}")
    sys.exit(1)


# REGISTER NAMES
def register_name(instance):
    head, _, leaf = instance.rpartition(".")
    return head, re.split(r"[\[$]", leaf, maxsplit=1)[0]


def main():
    parser = argparse.ArgumentParser(description="Reach of stall_q over the lane and broadcast registers")
    parser.add_argument("netlist", help="flat gate-level Verilog")
    parser.add_argument("--sdc", nargs="*", default=os.environ.get("CHECK_STALL_SDC", "").split() or None,
                        help="constraint files (default CHECK_STALL_SDC, else constraints/*.sdc)")
    parser.add_argument("--banks", nargs="+", default=os.environ.get("CHECK_STALL_BANKS", BASE_BANKS).split(),
                        help="compacted-buffer macros (default CHECK_STALL_BANKS, else the base's four)")
    parser.add_argument("--lanes", type=int, default=int(os.environ.get("CHECK_STALL_LANES", 4)),
                        help="scoring lanes (default CHECK_STALL_LANES, else the base's 4)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    # CONSTRAINTS
    sdc_files = args.sdc if args.sdc is not None else sorted(glob.glob("constraints/*.sdc"))
    if not sdc_files:
        fail("no constraint files to search")
    for path in sdc_files:
        try:
            with open(path) as handle:
                text = handle.read().replace("\\\n", " ")
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for line in text.splitlines():
            command = line.split("#", 1)[0]
            if EXCEPTION.search(command) and "stall" in command.lower():
                fail(f"{path} names the stall in a timing exception: {command.strip()}")

    # NETLIST
    try:
        with open(args.netlist) as handle:
            graph = Graph(Netlist(handle.read()), pin_directions(args.lef_dir))
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error.strerror}")
    except NetlistError as error:
        fail(str(error))

    registers = [name for name, master in graph.master.items() if re.match(r"^(DFF|SDF|ASYNC)", master)]
    stall = [name for name in registers if register_name(name) == ("u_pass_ctrl", "stall_q")]
    if not stall:
        fail("no register u_pass_ctrl.stall_q in the netlist")
    stall_nets = [net for name in stall for pin, net in graph.pins[name].items() if graph.driver.get(net) == (name, pin)]
    reach = graph.forward_cone(stall_nets)

    # REACH PER REGISTER
    counts = defaultdict(lambda: {"gated": 0, "d_cone": 0, "missed": []})
    lane_counts = defaultdict(lambda: {"gated": 0, "d_cone": 0, "missed": []})
    for name in registers:
        head, base = register_name(name)
        if name in stall or not head.startswith("u_pass_ctrl"):
            continue
        lane = LANE.search(head)
        if ".u_lane" in head or head.startswith("u_lane"):
            group = "lane"
        elif head == "u_pass_ctrl" and base in BROADCAST_PATH:
            group = "broadcast"
        else:
            group = "other"
        pins = graph.pins[name]
        gates = graph.clock_gates(pins.get("CLK"))
        if any(graph.pins[gate].get("ENA") in reach for gate in gates):
            reached = "gated"
        elif pins.get("D") in reach:
            reached = "d_cone"
        else:
            reached = None
        for tally in [counts[group]] + ([lane_counts[int(lane.group(1))]] if group == "lane" and lane else []):
            if reached:
                tally[reached] += 1
            else:
                tally["missed"].append(name)

    lanes = counts["lane"]
    broadcast = counts["broadcast"]
    other = counts["other"]
    print(f"stall register {', '.join(stall)} reaches {len(reach)} nets in one cycle")
    for label, group in (("lane", lanes), ("broadcast", broadcast), ("other pass-controller", other)):
        print(f"{label} registers: {group['gated']} behind a gated clock, {group['d_cone']} by the D input, "
              f"{len(group['missed'])} not reached")
    for lane, group in sorted(lane_counts.items()):
        print(f"lane {lane}: {group['gated'] + group['d_cone']} registers see the stall, {len(group['missed'])} not reached")
    print(f"FIGURE stall_lane_registers {lanes['gated'] + lanes['d_cone']}")
    print(f"FIGURE stall_broadcast_registers {broadcast['gated'] + broadcast['d_cone']}")

    banks = args.banks
    enables_reached = sum(1 for bank in banks if graph.pins.get(bank, {}).get("ce_in") in reach)
    print(f"compacted banks whose chip enable sees the stall: {enables_reached} of {len(banks)}")

    if lanes["gated"] + lanes["d_cone"] + len(lanes["missed"]) == 0:
        fail("no lane registers under u_pass_ctrl")
    # Each lane on its own
    missing_lanes = [lane for lane in range(args.lanes) if lane_counts[lane]["gated"] + lane_counts[lane]["d_cone"] == 0]
    if missing_lanes:
        fail(f"no register of lane {', '.join(map(str, missing_lanes))} sees the stall, of {args.lanes} lanes")
    extra_lanes = sorted(lane for lane in lane_counts if lane >= args.lanes)
    if extra_lanes:
        fail(f"lane {', '.join(map(str, extra_lanes))} found, but the design has {args.lanes} lanes")
    found = {register_name(name)[1] for name in registers if register_name(name)[0] == "u_pass_ctrl"}
    absent = [base for base in BROADCAST_PATH if base not in found]
    if absent:
        fail(f"broadcast registers missing from the netlist: {', '.join(absent)}")
    missed = lanes["missed"] + broadcast["missed"]
    if missed:
        fail(f"{len(missed)} registers do not see stall_q within one cycle, first {missed[0]}")
    if enables_reached != len(banks):
        fail(f"only {enables_reached} of {len(banks)} compacted-buffer chip enables see stall_q")
    print("check_stall_reach: PASS")


if __name__ == "__main__":
    main()
