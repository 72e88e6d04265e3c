#!/usr/bin/env python3
"""Holds the wiring of untouched nets as special wiring for an ECO route, and splices the routed nets back."""
import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def fail(reason):
    print(f"eco_route_def: FAIL: {reason}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def section(text, name):
    """The text before the section, its header line, its statements, and the text from its END line on."""
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not found:
        fail(f"the DEF has no {name} section")
    body = found.group(2)
    statements = re.findall(r"^\s*-\s.*?;\s*$", body, re.S | re.M)
    if len(statements) != int(found.group(1)):
        fail(f"{name} declares {found.group(1)} statements and holds {len(statements)}")
    return text[:found.start()], statements, text[found.end() - len(f"END {name}\n"):]


def layer_widths(tech_lef):
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", read(tech_lef), re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            if width:
                widths[name] = float(width.group(1))
    if not widths:
        fail(f"no routing layer widths in {tech_lef}")
    return widths


def net_name(statement):
    return NET_START.match(statement).group(1)


def special_wiring(statement, widths, units, rules):
    """Regular wiring of one net as special wiring: paths with explicit widths and ends, patches and vias."""
    head, _, wiring = statement.partition("+ ROUTED")
    rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", head)
    head = re.sub(r"\+\s+NONDEFAULTRULE\s+\S+", "", head).rstrip()
    wiring = wiring.rstrip().rstrip(";")
    paths = []
    rects = []
    for piece in re.split(r"\bNEW\b", wiring):
        tokens = re.findall(r"\(|\)|[^\s()]+", piece)
        if not tokens:
            continue
        layer = tokens.pop(0)
        taper = False
        if tokens and tokens[0] == "TAPER":
            taper = True
            tokens.pop(0)
        width = rules.get(rule.group(1), {}).get(layer) if rule and not taper else None
        if width is None:
            if layer not in widths:
                fail(f"no width for layer {layer} of net {net_name(statement)}")
            width = int(round(widths[layer] * units))
        points = []
        index = 0
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    fail(f"unparsed point in net {net_name(statement)}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else width // 2
                points.append((x, y, extension))
                previous = (x, y)
                index = close + 1
            elif token == "RECT":
                if tokens[index + 1] != "(":
                    fail(f"unparsed patch in net {net_name(statement)}")
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                x, y = previous
                rects.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                index += 7
            else:
                x, y = previous
                paths.append(f"{layer} 0 ( {x} {y} ) {token}")
                index += 1
        if len(points) == 2:
            (x1, y1, e1), (x2, y2, e2) = points
            paths.append(f"{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )")
        elif len(points) > 2:
            fail(f"a path of more than two points in net {net_name(statement)}")
    lines = [head]
    if paths:
        lines.append("      + ROUTED " + "\n      NEW ".join(paths))
    lines += ["      " + rect for rect in rects]
    return "\n".join(lines) + " ;"


def hold(args):
    text = read(args.def_file)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths = layer_widths(args.tech_lef)
    rules = {}
    rule_text = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if rule_text:
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", rule_text.group(1), re.S | re.M):
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", body)}
    touched = set(read(args.touched).split())
    before, nets, after = section(text, "NETS")
    names = {net_name(statement) for statement in nets}
    missing = touched - names
    if missing:
        fail(f"touched nets missing from the DEF: {' '.join(sorted(missing)[:5])}")
    kept = []
    held = []
    for statement in nets:
        if net_name(statement) in touched or "+ ROUTED" not in statement:
            if net_name(statement) in touched and "+ ROUTED" in statement:
                fail(f"touched net {net_name(statement)} still has wiring")
            kept.append(statement)
        else:
            held.append(special_wiring(statement, widths, units, rules))
    text = before + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n" + after
    before, special, after = section(text, "SPECIALNETS")
    text = before + f"SPECIALNETS {len(special) + len(held)} ;\n" + "\n".join(special + held) + "\n" + after
    with open(args.out, "w") as out:
        out.write(text)
    print(f"eco_route_def: {len(held)} nets held as special wiring, {len(kept)} left as nets, "
          f"{len(touched)} of them to route")


def splice(args):
    edited = read(args.def_file)
    routed = read(args.routed)
    touched = set(read(args.touched).split())
    _, routed_nets, _ = section(routed, "NETS")
    wiring = {net_name(statement): statement for statement in routed_nets if net_name(statement) in touched}
    unrouted = sorted(name for name in touched if name not in wiring or "+ ROUTED" not in wiring[name])
    before, nets, after = section(edited, "NETS")
    single = {net_name(statement) for statement in nets if len(re.findall(r"\(\s*\S+\s+\S+\s*\)",
              statement.split("+")[0])) < 2}
    unrouted = [name for name in unrouted if name not in single]
    if unrouted:
        fail(f"the router left {len(unrouted)} touched nets unwired, such as {' '.join(unrouted[:5])}")
    spliced = [wiring.get(net_name(statement), statement) if net_name(statement) in touched else statement
               for statement in nets]
    text = before + f"NETS {len(spliced)} ;\n" + "\n".join(spliced) + "\n" + after

    # Vias that the router defined for the new wiring.
    before, vias, after = section(text, "VIAS")
    known = {net_name(statement) for statement in vias}
    _, routed_vias, _ = section(routed, "VIAS")
    extra = [statement for statement in routed_vias if net_name(statement) not in known]
    used = set(re.findall(r"\)\s+(\S+)", "\n".join(wiring.values())))
    extra = [statement for statement in extra if net_name(statement) in used]
    text = before + f"VIAS {len(vias) + len(extra)} ;\n" + "\n".join(vias + extra) + "\n" + after
    with open(args.out, "w") as out:
        out.write(text)
    print(f"eco_route_def: {len(wiring)} routed nets spliced, {len(extra)} via definitions added")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("def_file")
    hold_parser.add_argument("--touched", required=True)
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("def_file")
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--touched", required=True)
    splice_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
