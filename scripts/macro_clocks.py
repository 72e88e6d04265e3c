#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys


def parse(text):
    reports = {}
    current = None
    for line in text.splitlines():
        if line.startswith("REPORT END"):
            current = None
            reports["end"] = True
            continue
        match = re.match(r"REPORT (\S+) (\S+)$", line)
        if match:
            current = (match.group(1), match.group(2))
            reports[current] = []
            continue
        if current:
            reports[current].append(line)
    if "end" not in reports:
        raise SystemExit("macro_clocks: FAIL the timing session ended early")
    return reports


def path_figures(lines, macro, kind):
    delays = [float(m.group(1)) for m in (re.match(r"\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay", l) for l in lines) if m]
    slack = [float(m.group(1)) for m in (re.match(r"\s*(-?[\d.]+)\s+slack", l) for l in lines) if m]
    if len(delays) != 2 or len(slack) != 1:
        raise SystemExit(f"macro_clocks: FAIL no {kind} path of {macro} could be read")
    return delays[0], delays[1], slack[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", type=int, default=9, help="number of SRAM macros the layout must hold")
    args = parser.parse_args()

    rows = []
    for corner in ("SS", "FF"):
        env = dict(os.environ, REPORT_CORNER=corner, REPORT_RUN=args.run, REPORT_SDC=args.sdc)
        result = subprocess.run(["openroad", "-exit", "-no_init", os.path.join(os.path.dirname(__file__), "macro_clocks.tcl")],
                                env=env, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0:
            sys.exit(f"macro_clocks: FAIL the timing session exited with {result.returncode}")
        reports = parse(result.stdout)
        macros = sorted({key[0] for key in reports if key != "end"})
        if len(macros) != args.macros:
            sys.exit(f"macro_clocks: FAIL {len(macros)} macros reported, not {args.macros}")
        for macro in macros:
            launch, macro_in, input_slack = path_figures(reports[(macro, "input")], macro, "input")
            macro_out, capture, read_slack = path_figures(reports[(macro, "read")], macro, "read")
            gate_launch, gate_clock, enable_slack = path_figures(reports[(macro, "enable")], macro, "enable")
            rows.append((corner, macro, macro_in, launch, capture, input_slack, read_slack, gate_clock, enable_slack))

    with open(args.out, "w") as table:
        table.write(".. list-table::\n   :header-rows: 1\n\n")
        heads = ["Corner", "SRAM", "Macro clock ps", "Launching register ps", "Capturing register ps",
                 "Input slack ps", "Read slack ps", "Gate clock ps", "Enable slack ps"]
        table.write("   * - " + "\n     - ".join(heads) + "\n")
        for row in rows:
            cells = [row[0], row[1].replace(".u_macro", "")] + [f"{value:.1f}" for value in row[2:]]
            table.write("   * - " + "\n     - ".join(cells) + "\n")
    print(f"macro_clocks: wrote {len(rows)} rows to {args.out} (setup at SS, hold at FF)")


if __name__ == "__main__":
    main()
