#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SHAPE = re.compile(r"^\s*(LAYER|RECT|POLYGON|VIA)\b([^;]*);", re.M)


def fail(reason):
    print(f"check_lef_pins: FAIL: {reason}")
    sys.exit(1)


# PINS
# Coordinates are kept as decimals, so that 2.4 and 2.400 compare equal and nothing is rounded.
def read_pins(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        shapes = []
        layer = None
        for keyword, rest in SHAPE.findall(pin_body):
            words = rest.split()
            if keyword == "LAYER":
                layer = words[0]
                continue
            if words[:1] == ["MASK"]:
                words = words[2:]
            if keyword == "VIA":
                shape_layer, words = words[-1], words[:-1]
            else:
                shape_layer = layer
            try:
                shapes.append((shape_layer, keyword, tuple(Decimal(word) for word in words)))
            except InvalidOperation:
                fail(f"{path}: pin {pin} has an unreadable {keyword}: {rest.strip()}")
        if pin in pins:
            fail(f"{path} defines pin {pin} twice")
        pins[pin] = {"direction": direction.group(1) if direction else None, "shapes": sorted(shapes)}
    if not pins:
        fail(f"{path} has no pins in macro {name}")
    return name, pins


def describe(shapes):
    return ", ".join(f"{layer} {keyword} {' '.join(str(value) for value in values)}"
                     for layer, keyword, values in shapes[:3]) + (" ..." if len(shapes) > 3 else "")


def offset(reference, candidate):
    if len(reference) != 1 or len(candidate) != 1 or reference[0][:2] != candidate[0][:2]:
        return ""
    first, second = reference[0][2], candidate[0][2]
    if len(first) != len(second) or len(first) % 2:
        return ""
    dx = {second[index] - first[index] for index in range(0, len(first), 2)}
    dy = {second[index] - first[index] for index in range(1, len(first), 2)}
    if len(dx) == 1 and len(dy) == 1:
        return f" (moved by {dx.pop()}, {dy.pop()} um)"
    return ""


def main():
    parser = argparse.ArgumentParser(description="Pins of a block abstract against a reference abstract")
    parser.add_argument("reference", help="LEF whose pins must be kept")
    parser.add_argument("lef", help="LEF to check")
    args = parser.parse_args()

    reference_name, reference = read_pins(args.reference)
    name, pins = read_pins(args.lef)

    problems = []
    for pin in sorted(set(reference) - set(pins)):
        problems.append(f"pin {pin} of {reference_name} is missing")
    for pin in sorted(set(pins) - set(reference)):
        problems.append(f"pin {pin} is not a pin of {reference_name}")
    for pin in sorted(set(reference) & set(pins)):
        ours, theirs = pins[pin], reference[pin]
        if ours["direction"] != theirs["direction"]:
            problems.append(f"pin {pin} is {ours['direction']}, {theirs['direction']} in {reference_name}")
        if ours["shapes"] != theirs["shapes"]:
            problems.append(f"pin {pin} has {describe(ours['shapes'])}, {describe(theirs['shapes'])} in "
                            f"{reference_name}{offset(theirs['shapes'], ours['shapes'])}")

    shapes = sum(len(pin["shapes"]) for pin in reference.values())
    print(f"{name} ({args.lef}) against {reference_name} ({args.reference}): {len(reference)} pins, {shapes} shapes")
    for problem in problems[:20]:
        print(f"check_lef_pins: {problem}")
    if problems:
        fail(f"{len(problems)} pin differences")
    print("check_lef_pins: PASS")


if __name__ == "__main__":
    main()
