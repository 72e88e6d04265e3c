#!/usr/bin/env python3
import argparse
import os
import re
import sys

HELPER = "sdc.tcl"
DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+(.*)$", re.S)
ARRIVAL = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$")
NUMBER = re.compile(r"^-?\d+(\.\d*)?$")
EXPRESSION = re.compile(r"\[expr \{([^{}\[\]]*)\}\]")


def fail(reason):
    print(f"views_sdc: FAIL: {reason}")
    sys.exit(1)


# COMMANDS
# Joins continued lines, so that a command with a port list over several lines stays one command.
def commands(text):
    pending = []
    for line in text.splitlines():
        if not pending and line.lstrip().startswith("#"):
            yield line
            continue
        pending.append(line)
        joined = "\n".join(pending)
        depth = joined.count("{") - joined.count("}") + joined.count("[") - joined.count("]")
        if depth > 0 or joined.endswith("\\"):
            continue
        yield joined
        pending = []
    if pending:
        fail("the constraints end inside a command")


def read_arrivals(path, corner):
    arrivals = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 6 and fields[0] == corner:
                    arrivals[fields[1]] = {"mean": float(fields[2]), "early": float(fields[3]),
                                           "late": float(fields[4]), "pin": fields[5]}
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError:
        fail(f"{path} holds an arrival that is no number")
    if not arrivals:
        fail(f"{path} gives no clock arrival at {corner}")
    return arrivals


# A delay given as a Tcl expression (a budget that follows the period) stays one, with the arrival
# added, so that the hand-off keeps following the period that a session sets.
def rewrite(kind, clock, words, arrival, expressions):
    sides = [word for word in words if word in ("-max", "-min")]
    values = [index for index, word in enumerate(words) if NUMBER.match(word) or word in expressions]
    if not values or words[values[0] - 1] in ("-clock", "-reference_pin"):
        fail(f"no delay value in set_{kind}_delay {' '.join(words)}")
    rest = [word for word in words if word not in ("-max", "-min")]
    position = rest.index(words[values[0]])
    lines = []
    for side in sides or ["-max", "-min"]:
        moved = arrival["late" if side == "-max" else "early"]
        if words[values[0]] in expressions:
            sign = "+" if kind == "input" else "-"
            delay = f"[expr {{({expressions[words[values[0]]]}) {sign} {moved:.1f}}}]"
        else:
            budget = float(words[values[0]])
            delay = f"{budget + moved if kind == 'input' else budget - moved:.1f}"
        updated = rest[:position] + [delay] + rest[position + 1:]
        lines.append(f"set_{kind}_delay -clock {clock} {side} {' '.join(updated)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints with the clock arrival as numbers")
    parser.add_argument("sdc")
    parser.add_argument("arrivals", help="corner, clock, mean, early, late and register a line")
    parser.add_argument("corner")
    parser.add_argument("output")
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals, args.corner)
    try:
        with open(args.sdc) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.sdc}: {error.strerror}")
    mode = re.sub(r"^getxo_ete_|\.sdc$", "", os.path.basename(args.sdc))

    lines = [f"# Hand-off constraints of getxo_ete in mode {mode} at {args.corner}, written by scripts/views_sdc.py",
             f"# from {args.sdc} and the clock arrival of this layout.", ""]
    variables = {}
    for command in commands(text):
        stripped = command.strip()
        if stripped.startswith("source "):
            if os.path.basename(stripped.split()[-1]) != HELPER:
                fail(f"the constraints read another file, which the hand-off cannot carry: {stripped}")
            lines += ["# CLOCK ARRIVAL",
                      "# The port budgets count from the clock arrival at the block's registers. The sign-off constraints",
                      "# time them against the register nearest the mean arrival, which arrives at this corner:"]
            for clock, arrival in sorted(arrivals.items()):
                lines.append(f"#   {clock}: {arrival['early']:.1f} ps early, {arrival['late']:.1f} ps late "
                             f"(mean {arrival['mean']:.1f} ps), at {arrival['pin']}")
            lines += ["# Each budget is moved here onto the clock port. The late arrival is added to every -max input",
                      "# delay and taken from every -max output delay, and the early arrival does the same for -min,",
                      "# as the timer did with that register. The tree is much faster at FF, so each corner has a file of",
                      "# its own."]
            continue
        found = ARRIVAL.match(stripped)
        if found:
            if found.group(2) not in arrivals:
                fail(f"no arrival of clock {found.group(2)} at {args.corner}")
            variables[found.group(1)] = found.group(2)
            continue
        found = DELAY.match(stripped)
        if found:
            kind, variable, rest = found.groups()
            if variable not in variables:
                fail(f"${variable} is not a clock arrival: {stripped}")
            clock = variables[variable]
            expressions = {}
            for number, match in enumerate(EXPRESSION.finditer(rest)):
                expressions[f"@expression{number}"] = match.group(1)
            for name, expression in expressions.items():
                rest = rest.replace(f"[expr {{{expression}}}]", name, 1)
            lines += rewrite(kind, clock, rest.split(" "), arrivals[clock], expressions)
            continue
        if re.search(r"mean_arrival|mean_clock_arrival|\{\*\}", stripped) or \
                any(re.search(rf"\${name}\b", stripped) for name in variables):
            fail(f"a use of the clock arrival that the hand-off cannot write as numbers: {stripped}")
        lines.append(command)

    if not variables:
        fail(f"{args.sdc} takes no clock arrival, so nothing was moved")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"views_sdc: wrote {args.output}")


if __name__ == "__main__":
    main()
