#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise SystemExit(f"MACRO CLOCKS FAIL unparsed {section} statement: {' '.join(statement[:6])}")
            if section == "COMPONENTS":
                components[statement[1]] = statement[2]
            else:
                head = " ".join(statement[2:])
                head = head.split(" + ")[0]
                nets[statement[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            statement = []
    if not components or not nets:
        raise SystemExit(f"MACRO CLOCKS FAIL {path} has no COMPONENTS or NETS")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--macros", type=int, default=int(os.environ.get("CHECK_MACRO_COUNT", 9)),
                        help="number of macros (default CHECK_MACRO_COUNT, else the base's 9)")
    parser.add_argument("--pattern", default="fakeram*")
    args = parser.parse_args()

    components, nets = read_def(args.def_file)
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    master_pattern = re.compile(args.pattern.replace("*", ".*") + "$")
    macros = sorted(name for name, master in components.items() if master_pattern.match(master))

    failures = []
    if len(macros) != args.macros:
        failures.append(f"{len(macros)} macros found, not {args.macros}")
    for macro in macros:
        net = pin_net.get((macro, "clk"))
        gate = re.sub(r"\.u_macro$", ".u_clock_gate.u_icg", macro)
        if net is None:
            failures.append(f"{macro}: clock pin unconnected")
            continue
        others = [(inst, pin) for inst, pin in nets[net] if (inst, pin) != (macro, "clk")]
        if others != [(gate, "GCLK")] or not components.get(gate, "").startswith("ICG"):
            failures.append(f"{macro}: clock net {net} carries {others or 'nothing else'}, not its own gate {gate} alone")
            continue
        print(f"MACRO CLOCK {macro} on {net}, driven by {gate} ({components[gate]}) alone")

    for failure in failures:
        print(f"MACRO CLOCKS FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"MACRO CLOCKS PASS {len(macros)} macros, each behind its own gate")


if __name__ == "__main__":
    main()
