#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_images import INK, PHYSICAL_ONLY, Design, Picture, cell_sizes, draw_macros, legend, outline  # noqa: E402

ADDED = 0xD62728
REMOVED = 0x1F77B4
USED = 0xFF7F0E
WIRE = 0x2CA02C
OTHER = 0xD9D9D9
NET = re.compile(r"^\s*-\s+(\S+)(.*?);\s*$", re.S | re.M)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def wire_segments(def_path, names):
    """Straight wire segments in um of the named nets, from the regular wiring of a DEF."""
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    segments = []
    found = set()
    for name, statement in NET.findall(body):
        if name.replace("\\", "") not in names:
            continue
        found.add(name.replace("\\", ""))
        for piece in re.split(r"\bNEW\b|\+ ROUTED", statement)[1:]:
            points = []
            for x, y in POINT.findall(piece.split("RECT")[0]):
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            if len(points) == 2:
                segments.append(tuple(value / units for point in points for value in point))
    return segments, found


def main():
    parser = argparse.ArgumentParser(description="The ECO's new and removed cells on the final layout")
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the changed layout")
    parser.add_argument("--spares", help="file naming the spare cells that the change uses")
    parser.add_argument("--nets", help="file naming the nets that the change wires again")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef_dir)
    start = Design(args.start, sizes)
    final = Design(args.final, sizes)
    start_names = {name for name, _master, _box in start.cells}
    final_names = {name for name, _master, _box in final.cells}

    picture = Picture()
    other = picture.layer(OTHER)
    added_layer = picture.layer(ADDED, INK)
    removed_layer = picture.layer(REMOVED, INK)
    wire_layer = picture.layer(WIRE)
    used_layer = picture.layer(USED, INK)
    for name, master, box in final.cells:
        if not master.startswith("fakeram") and not PHYSICAL_ONLY.match(master):
            picture.box(other, *box)
    draw_macros(picture, final, 3.0)

    # The cells are a fraction of a micron, so each is drawn as a square of 1.6 um around its centre.
    half = 0.8
    added = removed = 0
    for name, master, (left, bottom, right, top) in final.cells:
        if name not in start_names and not PHYSICAL_ONLY.match(master):
            x, y = (left + right) / 2, (bottom + top) / 2
            picture.box(added_layer, x - half, y - half, x + half, y + half)
            added += 1
    for name, master, (left, bottom, right, top) in start.cells:
        if name not in final_names and not PHYSICAL_ONLY.match(master):
            x, y = (left + right) / 2, (bottom + top) / 2
            picture.box(removed_layer, x - half, y - half, x + half, y + half)
            removed += 1

    # Rerouted wires are drawn 0.5 um wide, and the spares in use like the added cells.
    used = rerouted = 0
    if args.nets:
        names = set(open(args.nets).read().split())
        segments, found = wire_segments(args.final, names)
        for x1, y1, x2, y2 in segments:
            picture.box(wire_layer, min(x1, x2) - 0.25, min(y1, y2) - 0.25, max(x1, x2) + 0.25, max(y1, y2) + 0.25)
        rerouted = len(found)
    if args.spares:
        names = set(open(args.spares).read().split())
        for name, master, (left, bottom, right, top) in final.cells:
            if name in names:
                x, y = (left + right) / 2, (bottom + top) / 2
                picture.box(used_layer, x - half, y - half, x + half, y + half)
                used += 1
        if used != len(names):
            print(f"eco_image: FAIL: {len(names) - used} of the named spares are not in the layout")
            return 1
    if not added and not used:
        print("eco_image: FAIL: the changed layout adds or uses no cell")
        return 1

    ink = picture.layer(INK)
    outline(picture, ink, final.die, 0.3)
    die_left, die_bottom, die_right, die_top = final.die
    entries = [(ADDED, f"added ({added})"), (REMOVED, f"removed ({removed})")]
    if args.spares:
        entries = [(USED, f"spares used ({used})")] + (entries if added or removed else [])
    if args.nets:
        entries.append((WIRE, f"nets rerouted ({rerouted})"))
    legend(picture, entries, die_right + 6, die_top - 4, 4.0)
    picture.text(ink, f"run {args.run}", die_right + 6, die_bottom + 2, 3.2)
    picture.save(args.image, (die_left - 3, die_bottom - 3, die_right + 60, die_top + 3), args.width)
    print(f"eco_image: {added} added, {removed} removed and {used} spare cells, {rerouted} nets drawn into {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
