#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pin_order import SIDE_RULES, side_of

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SUPPLY = ("POWER", "GROUND")

failures = []


def fail(reason):
    print(f"check_views_lef: FAIL: {reason}")
    failures.append(reason)


def stop(reason):
    fail(reason)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


# ABSTRACT
def read_abstract(path, units):
    text = read(path)
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        stop(f"{path} holds no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        stop(f"{path} gives no SIZE")
    dbu = lambda value: round(float(value) * units)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for word, rest in re.findall(r"^\s*(LAYER|RECT)\s+([^;]*);", pin_body, re.M):
            if word == "LAYER":
                layer = rest.split()[0]
            else:
                shapes.append((layer, tuple(dbu(value) for value in rest.split()[-4:])))
        pins[name] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
                      "shapes": sorted(shapes)}
    obstructions = {}
    section = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if section:
        layer = None
        for word, rest in re.findall(r"^\s*(LAYER|RECT)\s+([^;]*);", section.group(1), re.M):
            if word == "LAYER":
                layer = rest.split()[0]
            else:
                obstructions.setdefault(layer, []).append(tuple(dbu(value) for value in rest.split()[-4:]))
    return (dbu(size.group(1)), dbu(size.group(2))), pins, obstructions


# LAYOUT
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def placed_rect(rect, origin, orient):
    a, b, c, d = ORIENT[orient]
    points = [(a * x + b * y + origin[0], c * x + d * y + origin[1]) for x in rect[0::2] for y in rect[1::2]]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_layout(path):
    text = read(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        stop(f"{path} lacks UNITS or a rectangular DIEAREA")
    sections = {}
    for name in ("PINS", "SPECIALNETS", "NETS", "COMPONENTS", "VIAS"):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\s*$", text, re.S | re.M)
        sections[name] = found.group(1) if found else ""
    if not sections["PINS"] or not sections["COMPONENTS"]:
        stop(f"{path} lacks a PINS or COMPONENTS section")

    pins = {}
    for statement in sections["PINS"].split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        name = name.group(1).replace("\\", "")
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not placed:
            fail(f"DEF pin {name} is not placed")
            continue
        origin = (int(placed.group(1)), int(placed.group(2)))
        shapes = [(layer, placed_rect(tuple(int(value) for value in corners), origin, placed.group(3)))
                  for layer, *corners in re.findall(
                      r"LAYER\s+(\S+)(?:\s+\+\s*\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      statement)]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        entry = pins.setdefault(name, {"direction": direction.group(1) if direction else None,
                                       "use": use.group(1) if use else "SIGNAL", "shapes": [],
                                       "net": net.group(1) if net else name})
        entry["shapes"] = sorted(entry["shapes"] + shapes)

    # Wires and vias of the supply nets, by net and layer, and the via definitions that they use.
    vias = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", sections["VIAS"], re.S | re.M):
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", body)
        vias[name] = set(layers.groups()) if layers else set(re.findall(r"RECT\s+(\S+)", body))
    special = []
    for statement in sections["SPECIALNETS"].split(";"):
        net = re.match(r"\s*-\s+(\S+)", statement)
        if not net:
            continue
        for layer, width, first, second, via in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s*SHAPE\s+\w+)?\s+\(\s*([^)]*)\)"
                r"(?:\s*\(\s*([^)]*)\))?(?:\s+(?!NEW\b|ROUTED\b)(\w+))?",
                statement):
            start = first.split()[:2]
            end = second.split()[:2] if second else start
            end = [start[index] if value == "*" else value for index, value in enumerate(end)]
            x1, y1, x2, y2 = (int(value) for value in start + end)
            # Special wires end flush with their points, so only the width widens them.
            half = int(width) // 2
            across_x = half if x1 == x2 else 0
            across_y = half if y1 == y2 and x1 != x2 else 0
            special.append((net.group(1), layer, (min(x1, x2) - across_x, min(y1, y2) - across_y,
                                                  max(x1, x2) + across_x, max(y1, y2) + across_y)))
            if via and via in vias:
                for via_layer in vias[via]:
                    special.append((net.group(1), via_layer, (x1, y1, x1, y1)))
    routed = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", sections["NETS"]))
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", sections["COMPONENTS"], re.M))
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins, special, routed, masters


# KIT
def routing_layers(lef_dir):
    layers = []
    for path in sorted(glob.glob(os.path.join(lef_dir, "*tech*.lef"))):
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\s*$", read(path), re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", body):
                layers.append(name)
    if not layers:
        stop(f"no routing layers in the technology LEF of {lef_dir}")
    return layers


def master_layers(lef_dir, masters):
    layers = set()
    found = set()
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", read(path), re.S | re.M):
            if name in masters:
                found.add(name)
                layers.update(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    missing = masters - found
    if missing:
        fail(f"{len(missing)} masters of the DEF are in no LEF of {lef_dir}, first {sorted(missing)[0]}")
    return layers


def covers(rectangles, target):
    # Coordinate compression: every cell of the grid that lies in the target must lie in some rectangle.
    left, bottom, right, top = target
    if left == right or bottom == top:
        return any(r[0] <= left and right <= r[2] and r[1] <= bottom and top <= r[3] for r in rectangles)
    xs = sorted({left, right} | {value for rect in rectangles for value in (rect[0], rect[2]) if left < value < right})
    ys = sorted({bottom, top} | {value for rect in rectangles for value in (rect[1], rect[3]) if bottom < value < top})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not any(r[0] <= x1 and x2 <= r[2] and r[1] <= y1 and y2 <= r[3] for r in rectangles):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Check the abstract LEF of the block against its final DEF")
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("order_file", help="north pins from west to east")
    parser.add_argument("--lef-dir", default=os.path.join(FLOW_HOME, "platforms/asap7/lef"))
    args = parser.parse_args()

    units, die, layout_pins, special, routed, masters = read_layout(args.def_file)
    size, pins, obstructions = read_abstract(args.lef, units)

    # SIZE
    if die[0] != 0 or die[1] != 0:
        fail(f"the die starts at ({die[0]}, {die[1]}), not at the origin of the abstract")
    if size != (die[2] - die[0], die[3] - die[1]):
        fail(f"the abstract is {size[0] / units} x {size[1] / units} um, the die {die[2] / units} x {die[3] / units} um")

    # PINS
    for name in sorted(set(layout_pins) - set(pins)):
        fail(f"pin {name} of the DEF is not in the abstract")
    for name in sorted(set(pins) - set(layout_pins)):
        fail(f"pin {name} of the abstract is not in the DEF")
    for name in sorted(set(pins) & set(layout_pins)):
        ours, theirs = pins[name], layout_pins[name]
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            fail(f"pin {name} is {ours['direction']} {ours['use']} in the abstract, "
                 f"{theirs['direction']} {theirs['use']} in the DEF")
        if ours["shapes"] != theirs["shapes"]:
            fail(f"pin {name} has shapes {ours['shapes'][:2]} in the abstract, {theirs['shapes'][:2]} in the DEF")

    # SIDES AND NORTH ORDER
    try:
        with open(args.order_file) as handle:
            order = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        stop(f"cannot read {args.order_file}: {error.strerror}")
    centre = {}
    for name, pin in pins.items():
        if pin["use"] in SUPPLY or not pin["shapes"]:
            continue
        rect = pin["shapes"][0][1]
        centre[name] = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
    counts = {}
    for name, point in sorted(centre.items()):
        wanted = "north" if name in order else next((side for side, rule in SIDE_RULES if rule.match(name)), None)
        side = side_of(point, (0, 0, size[0], size[1]), units)
        if wanted is None:
            fail(f"pin {name} is neither in the order file nor covered by a side rule")
        elif side != wanted:
            fail(f"pin {name} is on the {side or 'inside'} edge of the abstract, not {wanted}")
        counts[side] = counts.get(side, 0) + 1
    previous = None
    for name in order:
        if name not in centre:
            fail(f"north pin {name} of the order file is not in the abstract")
            continue
        if previous is not None and centre[name][0] <= centre[previous][0]:
            fail(f"north pin {name} is not east of {previous} in the abstract")
        previous = name

    # OBSTRUCTIONS
    # A layer that the block uses must be blocked over the whole die, unless every shape on it lies inside a pin
    # of its own net, as the supply pins do on the top layer.
    layers = routing_layers(args.lef_dir)
    cell_layers = master_layers(args.lef_dir, masters)
    used = {layer for layer in routed | cell_layers if layer in layers}
    used |= {layer for _, layer, _ in special if layer in layers}
    used |= {layer for pin in layout_pins.values() for layer, _ in pin["shapes"] if layer in layers}
    for layer in sorted(set(obstructions) - set(layers)):
        fail(f"the abstract blocks {layer}, which is no routing layer")
    supply_pin = {pin["net"]: name for name, pin in layout_pins.items() if pin["use"] in SUPPLY}
    whole = (0, 0, size[0], size[1])
    report = []
    for layer in sorted(used, key=layers.index):
        if layer in obstructions and covers(obstructions[layer], whole):
            report.append(f"{layer} blocked")
            continue
        if layer in routed or layer in cell_layers:
            fail(f"{layer} carries signal wires or cell shapes but is not blocked over the die")
            continue
        loose = []
        shapes = 0
        for net, shape_layer, rect in special:
            if shape_layer != layer:
                continue
            shapes += 1
            own = [shape for pin_layer, shape in pins.get(supply_pin.get(net), {}).get("shapes", []) if pin_layer == layer]
            if not own or not covers(own, rect):
                loose.append((net, rect))
        if loose:
            fail(f"{layer} is not blocked and {len(loose)} shapes lie outside the pins of their net, "
                 f"first {loose[0][0]} at {loose[0][1]}")
        else:
            report.append(f"{layer} supply pins only ({shapes} shapes inside them)")

    print(f"die {size[0] / units} x {size[1] / units} um, {len(pins)} pins, sides "
          + ", ".join(f"{side} {count}" for side, count in sorted(counts.items(), key=lambda item: str(item[0]))))
    print(f"north order {len(order)} pins; layers: {', '.join(report)}")
    if failures:
        print(f"check_views_lef: FAIL: {len(failures)} problems")
        sys.exit(1)
    print("check_views_lef: PASS")


if __name__ == "__main__":
    main()
