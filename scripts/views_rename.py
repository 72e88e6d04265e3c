#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Each rule gives the file suffix, the pattern around the cell name and how often it must match.
RULES = (
    (".lef", r"^(MACRO |  FOREIGN |END )({old})(\b)", 3),
    ("_ss.lib", r"^(library \()({old})(_ss\))", 1),
    ("_ff.lib", r"^(library \()({old})(_ff\))", 1),
    (".lib", r"^(  cell \(\")({old})(\"\))", 1),
    (".v", r"^(module )({old})( \()", 1),
    (".spef", r"^(\*DESIGN \")({old})(\")", 1),
    (".sdc", r"^(# Hand-off constraints of )({old})( in mode)", 1),
    ("_scan_chains.txt", r"^(# Scan chains of )({old})(,)", 1),
)


def fail(reason):
    print(f"views_rename: FAIL: {reason}")
    sys.exit(1)


def rename_text(text, suffix, old, new):
    count = 0
    for rule_suffix, pattern, expected in RULES:
        if not suffix.endswith(rule_suffix):
            continue
        regex = re.compile(pattern.format(old=re.escape(old)), re.MULTILINE)
        text, found = regex.subn(lambda match: match.group(1) + new + match.group(3), text)
        if found != expected:
            fail(f"{suffix}: {found} matches of {regex.pattern}, expected {expected}")
        count += found
    return text, count


def rename_gds(source, target, old, new):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != old:
        fail(f"{source}: top cells {[cell.name for cell in tops]}, expected {old}")
    if layout.has_cell(new):
        fail(f"{source}: already holds a cell {new}")
    tops[0].name = new
    layout.write(target)


def main():
    parser = argparse.ArgumentParser(description="copy a views folder under another cell name")
    parser.add_argument("views")
    parser.add_argument("out")
    parser.add_argument("--old", default="getxo_ete")
    parser.add_argument("--new", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    names = sorted(os.listdir(args.views))
    if f"{args.old}.lef" not in names or f"{args.old}.gds" not in names:
        fail(f"{args.views} holds no {args.old}.lef or {args.old}.gds")
    for name in names:
        if not name.startswith(args.old):
            fail(f"unexpected file {name}")
        target_name = args.new + name[len(args.old):]
        source = os.path.join(args.views, name)
        target = os.path.join(args.out, target_name)
        if name.endswith(".gds"):
            rename_gds(source, target, args.old, args.new)
            print(f"views_rename: {target_name} top cell {args.new}")
            continue
        with open(source) as handle:
            text = handle.read()
        if name.endswith((".json", ".txt")) and not name.endswith("_scan_chains.txt"):
            renamed, count = text, 0
        else:
            renamed, count = rename_text(text, name, args.old, args.new)
            back, _ = rename_text(renamed, name, args.new, args.old)
            if back != text:
                fail(f"{name}: the renamed copy differs from the original in more than the cell name")
        with open(target, "w") as handle:
            handle.write(renamed)
        print(f"views_rename: {target_name} {count} names changed")
    print("views_rename: PASS")


if __name__ == "__main__":
    main()
