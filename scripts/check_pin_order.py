#!/usr/bin/env python3
import argparse
import re
import sys

SIDE_RULES = (
    ("west", re.compile(r"^(s_axil_.*|irq)$")),
    ("south", re.compile(r"^(clk|axil_clk|rst_n|axil_rst_n|scan_.*)$")),
)


def fail(reason):
    print(f"check_pin_order: FAIL: {reason}")
    sys.exit(1)


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
    if not units or not die or not section:
        fail(f"{path} lacks UNITS, a rectangular DIEAREA or a PINS section")

    pins = {}
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            fail(f"unreadable pin entry: {statement.strip()[:60]}")
        name = name.group(1).replace("\\", "")
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not placed:
            fail(f"pin {name} is not placed")
        if name not in pins:
            pins[name] = (int(placed.group(1)), int(placed.group(2)))
    if len(pins) == 0:
        fail(f"no signal pins in {path}")
    return int(units.group(1)), [int(value) for value in die.groups()], pins


def side_of(location, die, tolerance):
    x, y = location
    left, bottom, right, top = die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    side = min(distances, key=distances.get)
    if distances[side] > tolerance:
        return None
    return side


def main():
    parser = argparse.ArgumentParser(description="Pin sides and the north pin order of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("order_file")
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    try:
        with open(args.order_file) as handle:
            order = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {args.order_file}: {error.strerror}")
    if not order:
        fail(f"{args.order_file} names no pin")
    if len(set(order)) != len(order):
        fail(f"{args.order_file} names a pin twice")

    # A pin counts as on an edge when its placement point lies within 1 um of it.
    tolerance = units

    missing = [name for name in order if name not in pins]
    if missing:
        fail(f"{len(missing)} pins of the order file are not in the DEF, first {missing[0]}")
    previous = None
    for name in order:
        side = side_of(pins[name], die, tolerance)
        if side != "north":
            fail(f"{name} is on the {side or 'inside'} edge, not north")
        if previous is not None and pins[name][0] <= pins[previous][0]:
            fail(f"{name} at x {pins[name][0] / units:.3f} is not east of {previous} at {pins[previous][0] / units:.3f}")
        previous = name

    counts = {"north": len(order), "west": 0, "south": 0}
    for name, location in pins.items():
        if name in order:
            continue
        wanted = next((side for side, rule in SIDE_RULES if rule.match(name)), None)
        if wanted is None:
            fail(f"port {name} is neither in the order file nor covered by a side rule")
        side = side_of(location, die, tolerance)
        if side != wanted:
            fail(f"{name} is on the {side or 'inside'} edge, not {wanted}")
        counts[wanted] += 1

    print(f"pins north {counts['north']} (in order), west {counts['west']}, south {counts['south']}")
    print("check_pin_order: PASS")


if __name__ == "__main__":
    main()
