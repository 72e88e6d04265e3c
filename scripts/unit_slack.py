#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d) \((MET|VIOLATED)\)$")
UNITS = [
    ("u_pass_ctrl.g_lane", "lanes"),
    ("u_pass_ctrl", "pass controller"),
    ("u_solver.u_seq.g_row", "solver matrix"),
    ("u_solver.u_seq", "solver engine"),
    ("u_solver", "solver frame"),
    ("u_ingest", "ingest"),
    ("u_raw_buffer", "raw buffer"),
    ("u_compact_buffer", "compacted buffer"),
    ("u_compact", "compaction"),
    ("u_select", "selection"),
    ("u_csr", "register block"),
]
NEAR_PS = 30.0


def unit(pin):
    name = pin.replace("\\", "")
    for prefix, label in UNITS:
        if name.startswith(prefix) and name[len(prefix):len(prefix) + 1] in (".", "/", "["):
            return label
    if "/" not in name:
        return "output ports"
    return "top level"


def timing_session(run, sdc, corner, ends=None):
    env = dict(os.environ, REPORT_CORNER=corner, REPORT_RUN=run, REPORT_SDC=sdc)
    if ends:
        env["REPORT_ENDS"] = " ".join(ends)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "unit_slack.tcl")
    result = subprocess.run(["openroad", "-exit", "-no_init", script], env=env, capture_output=True, text=True,
                            timeout=1800)
    if result.returncode != 0 or "REPORT END" not in result.stdout:
        sys.exit(f"unit_slack: FAIL the {corner} timing session exited with {result.returncode} or was cut short")
    return result.stdout


def endpoints(text):
    found = []
    text = text.split("\nPORTS ", 1)[0]
    for line in text.split("\n"):
        match = ENDPOINT.match(line.strip())
        if match:
            found.append((match.group(1), float(match.group(5))))
    if not found:
        sys.exit("unit_slack: FAIL no endpoint line was read")
    return found


def port_groups(text):
    groups = []
    for block in text.split("\nPORTS ")[1:]:
        name, body = block.split("\n", 1)
        body = body.split("\nPORTS ", 1)[0].split("REPORT END", 1)[0]
        found = endpoints(body)
        groups.append((name, found[0][1]))
    if len(groups) != 9:
        sys.exit(f"unit_slack: FAIL {len(groups)} port groups reported, not 9")
    return groups


def path_cells(text, end):
    block = text.split(f"REPORT {end}\n", 1)[1].split("\nREPORT ", 1)[0]
    if "Startpoint:" not in block:
        sys.exit(f"unit_slack: FAIL no path was reported to {end}")
    start = re.search(r"Startpoint: (\S+)", block).group(1)
    arrival = block.split("data arrival time")[0]
    cells = set()
    for line in arrival.split("\n"):
        match = re.search(r"\s(\S+)/\S+ \(([A-Za-z0-9_]+)\)$", line.rstrip())
        if match and match.group(2) not in ("in", "out"):
            cells.add(match.group(1))
    return start, len(cells) - 1 if cells else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--name", help="name of the run, for the file's first line")
    args = parser.parse_args()

    title = f"Endpoint slack by unit, run {args.name or args.run}"
    lines = [f".. Written by scripts/unit_slack.py from the sign-off reports of run {args.name or args.run}.", "",
             title, "=" * len(title), ""]
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        report = timing_session(args.run, args.sdc, corner)
        ends = endpoints(report)
        ports = port_groups(report)
        groups = defaultdict(list)
        for pin, slack in ends:
            groups[unit(pin)].append((slack, pin))
        worst = {label: min(items) for label, items in groups.items()}
        paths = timing_session(args.run, args.sdc, corner, [pin for _, pin in worst.values()])
        lines += [f"{check.capitalize()} at {corner}", "~" * (len(check) + 6), "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - Unit", "     - Endpoints", "     - Failing", "     - TNS (ps)",
                  f"     - Within {NEAR_PS:.0f} ps", "     - Worst (ps)", "     - Worst path"]
        for label in sorted(groups, key=lambda name: worst[name][0]):
            slacks = [slack for slack, _ in groups[label]]
            slack, pin = worst[label]
            start, cells = path_cells(paths, pin)
            tns = sum(value for value in slacks if value < 0)
            lines += [f"   * - {label}", f"     - {len(slacks)}", f"     - {sum(value < 0 for value in slacks)}",
                      f"     - {tns:.1f}", f"     - {sum(value < NEAR_PS for value in slacks)}", f"     - {slack:+.1f}",
                      f"     - ``{start}`` to ``{pin}``, {cells} cells"]
        lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - Ports", f"     - Worst {check} slack (ps)"]
        for name, slack in ports:
            lines += [f"   * - {name}", f"     - {slack:+.1f}"]
        lines.append("")
    with open(args.out, "w") as table:
        table.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
