#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Netlist, NetlistError

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM_DIR = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
# A model port may differ from the netlist by this much before the difference needs its reason.
MODEL_TOLERANCE_PS = 3.0

failures = []


def fail(reason):
    print(f"check_views_timing: FAIL: {reason}")
    failures.append(reason)


def stop(reason):
    fail(reason)
    sys.exit(1)


# SESSIONS
def run_session(job):
    name, environment, folder, timeout = job
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "sta.log")
    figures = os.path.join(folder, "figures.txt")
    if os.path.exists(figures):
        os.remove(figures)
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "check_views_timing.tcl")]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, **environment, "CHECK_FIGURES": figures,
                                         "PLATFORM_DIR": PLATFORM_DIR})
        except FileNotFoundError:
            return name, "the timer (sta) is not installed"
        except subprocess.TimeoutExpired:
            return name, f"the timer took longer than {timeout} s"
    if result.returncode != 0:
        return name, f"the timer stopped with code {result.returncode}, see {log}"
    return name, None


def read_figures(folder):
    path = os.path.join(folder, "figures.txt")
    figures = {"ports": {}, "model": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "worst":
                figures[fields[1]] = float(fields[2])
            elif fields[0] == "unconstrained":
                figures["unconstrained"] = int(fields[1])
            elif fields[0] == "port":
                figures["ports"][fields[1]] = {"direction": fields[2], "clocks": fields[3], "setup": number(fields[4]),
                                               "hold": number(fields[5])}
            elif fields[0] == "model":
                figures["model"][fields[1]] = {"direction": fields[2], "clocks": fields[3]}
    for key in ("setup", "hold", "unconstrained"):
        if key not in figures:
            raise ValueError(f"{path} gives no {key}")
    return figures


def number(text):
    return None if text == "-" else float(text)


def unmatched(folder):
    with open(os.path.join(folder, "sta.log")) as handle:
        text = handle.read()
    start = text.find("CHECK constraints\n")
    end = text.find("CHECK constraints read\n")
    if start < 0 or end < 0:
        return ["the constraints were not read to the end"]
    return [line for line in text[start:end].splitlines() if re.search(r"not found|Error", line)]


# WRAPPER
# One instance of the model with the netlist's own ports, so that a port that the model lacks shows.
def write_wrapper(netlist_path, path):
    with open(netlist_path) as handle:
        netlist = Netlist(handle.read())
    ports = []
    declarations = []
    for name, direction in netlist.ports.items():
        ports.append(name)
        width = netlist.widths.get(name)
        declarations.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    with open(path, "w") as handle:
        handle.write(f"module getxo_ete_wrapper ({', '.join(ports)});\n" + "\n".join(declarations) +
                     f"\n  getxo_ete u_block (\n{connections}\n  );\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off netlist, SPEF, SDC and Liberty models")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--jobs", type=int, default=4, help="timer sessions at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one timer session")
    args = parser.parse_args()

    views = args.views
    netlist = os.path.join(views, "getxo_ete.v")
    spef = os.path.join(views, "getxo_ete.spef")
    record = os.path.join(views, "getxo_ete_signoff.json")
    needed = [netlist, spef, record] + [os.path.join(views, f"getxo_ete_{mode}_{corner.lower()}.sdc")
                                        for mode in MODES for corner in CORNERS]
    needed += [os.path.join(views, f"getxo_ete_{corner.lower()}.lib") for corner in CORNERS]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        stop(f"missing views: {', '.join(missing)}")
    with open(record) as handle:
        report = json.load(handle)
    reported = report.get("figures", {})
    if "period_clk_ns" not in reported:
        stop(f"{record} gives no period_clk_ns")
    tolerance = 0.02 * reported["period_clk_ns"] * 1000

    os.makedirs(args.out, exist_ok=True)
    wrapper = os.path.join(args.out, "getxo_ete_wrapper.v")
    try:
        write_wrapper(netlist, wrapper)
    except NetlistError as error:
        stop(f"cannot read the ports of {netlist}: {error}")

    jobs = []
    for mode in MODES:
        for corner in CORNERS:
            jobs.append((f"{mode}_{corner}", {
                "CHECK_CORNER": corner, "CHECK_NETLIST": netlist, "CHECK_SPEF": spef, "CHECK_MODEL": "",
                "CHECK_SDC": os.path.join(views, f"getxo_ete_{mode}_{corner.lower()}.sdc")},
                os.path.join(args.out, f"{mode}_{corner.lower()}"), args.timeout))
    for corner in CORNERS:
        jobs.append((f"model_{corner}", {
            "CHECK_CORNER": corner, "CHECK_NETLIST": wrapper, "CHECK_SPEF": "",
            "CHECK_MODEL": os.path.join(views, f"getxo_ete_{corner.lower()}.lib"),
            "CHECK_SDC": os.path.join(views, f"getxo_ete_func_{corner.lower()}.sdc")},
            os.path.join(args.out, f"model_{corner.lower()}"), args.timeout))
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(run_session, jobs))
    figures = {}
    for (name, error), job in zip(results, jobs):
        if error:
            fail(f"{name}: {error}")
            continue
        try:
            figures[name] = read_figures(job[2])
        except (OSError, ValueError, IndexError) as problem:
            fail(f"{name}: unreadable figures: {problem}")
            continue
        for line in unmatched(job[2]):
            fail(f"{name}: {line.strip()}")
    if len(figures) != len(jobs):
        sys.exit(1)

    # SIGN-OFF FIGURES
    print(f"hand-off constraints against sign-off, tolerance {tolerance:.1f} ps")
    print(f"{'mode':6} {'corner':6} {'check':6} {'hand-off':>10} {'sign-off':>10} {'difference':>10}")
    for mode in MODES:
        for corner in CORNERS:
            found = figures[f"{mode}_{corner}"]
            if found["unconstrained"]:
                fail(f"{mode} at {corner}: {found['unconstrained']} unconstrained endpoints")
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in reported:
                    fail(f"the sign-off record gives no {key}")
                    continue
                theirs = reported[key] * 1000
                ours = found[check]
                print(f"{mode:6} {corner:6} {check:6} {ours:10.1f} {theirs:10.1f} {ours - theirs:+10.1f}")
                if abs(ours - theirs) > tolerance:
                    fail(f"{check} slack of {mode} at {corner} is {ours:.1f} ps, sign-off gave {theirs:.1f} ps")

    # MODEL PORTS
    for corner in CORNERS:
        block = figures[f"func_{corner}"]["ports"]
        model = figures[f"model_{corner}"]
        for name, port in sorted(model["model"].items()):
            if port["direction"] == "missing":
                fail(f"model at {corner}: no pin {name}")
                continue
            if name not in block:
                continue
            if port["direction"] != block[name]["direction"]:
                fail(f"model at {corner}: {name} is {port['direction']}, the netlist has {block[name]['direction']}")
            if port["clocks"] != block[name]["clocks"]:
                fail(f"model at {corner}: {name} is related to {port['clocks']}, the netlist times it against "
                     f"registers on {block[name]['clocks']}")

        # PORT SLACK
        # A model that is optimistic by more than a few ps would hide a violation at the chip level, so that
        # fails. A pessimistic one is listed, and fails only beyond the tolerance of the sign-off figures.
        table = os.path.join(args.out, f"port_slack_{corner.lower()}.tsv")
        groups = {}
        listed = []
        with open(table, "w") as handle:
            handle.write("port\tcheck\tnetlist_ps\tmodel_ps\tdifference_ps\n")
            for name in sorted(block):
                for check in ("setup", "hold"):
                    ours = block[name][check]
                    theirs = model["ports"].get(name, {}).get(check)
                    if ours is None and theirs is None:
                        continue
                    if ours is None or theirs is None:
                        fail(f"model at {corner}: {name} is timed for {check} in "
                             f"{'the model' if ours is None else 'the netlist'} only")
                        continue
                    difference = theirs - ours
                    handle.write(f"{name}\t{check}\t{ours:.2f}\t{theirs:.2f}\t{difference:.2f}\n")
                    key = (re.sub(r"\[\d+\]$", "", name), check)
                    low, high = groups.get(key, (difference, difference))
                    groups[key] = (min(low, difference), max(high, difference))
                    if difference > MODEL_TOLERANCE_PS:
                        fail(f"model at {corner}: {check} slack of {name} is {difference:.1f} ps better than the netlist")
                    elif -difference > tolerance:
                        fail(f"model at {corner}: {check} slack of {name} is {-difference:.1f} ps worse than the netlist")
                    elif -difference > MODEL_TOLERANCE_PS:
                        listed.append(f"{name} {check}: model {theirs:.1f} ps, netlist {ours:.1f} ps, "
                                      f"model pessimistic by {-difference:.1f} ps")
        print(f"\nport slack at {corner}, model minus netlist in ps, by port (all in {table})")
        for (name, check), (low, high) in sorted(groups.items()):
            print(f"  {name:16} {check:6} {low:+6.1f} to {high:+6.1f}")
        for line in listed:
            print(f"  over {MODEL_TOLERANCE_PS:.0f} ps: {line}")
        print(f"  ports without any timed path in either: "
              f"{', '.join(sorted(name for name in block if block[name]['setup'] is None and block[name]['hold'] is None)) or 'none'}")

    if failures:
        print(f"check_views_timing: FAIL: {len(failures)} problems")
        sys.exit(1)
    print("check_views_timing: PASS")


if __name__ == "__main__":
    main()
