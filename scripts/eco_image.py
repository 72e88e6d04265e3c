#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_images import INK, PHYSICAL_ONLY, Design, Picture, cell_sizes, draw_macros, legend, outline  # noqa: E402

ADDED = 0xD62728
REMOVED = 0x1F77B4
OTHER = 0xD9D9D9


def main():
    parser = argparse.ArgumentParser(description="The ECO's new and removed cells on the final layout")
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the changed layout")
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
    if not added:
        print("eco_image: FAIL: the changed layout adds no cell")
        return 1

    ink = picture.layer(INK)
    outline(picture, ink, final.die, 0.3)
    die_left, die_bottom, die_right, die_top = final.die
    legend(picture, [(ADDED, f"added ({added})"), (REMOVED, f"removed ({removed})")], die_right + 6, die_top - 4, 4.0)
    picture.text(ink, f"run {args.run}", die_right + 6, die_bottom + 2, 3.2)
    picture.save(args.image, (die_left - 3, die_bottom - 3, die_right + 60, die_top + 3), args.width)
    print(f"eco_image: {added} added and {removed} removed cells drawn into {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
