import argparse
import glob
import os
import re
import sys

import klayout.db as db

# Via layers 1 and 2 of the kit's GDS map. A window's file keeps every shape that touches the window, so
# long rails and straps reach beyond it, but the small vias give its extent.
VIA_LAYERS = ((21, 0), (25, 0))


def fail(reason):
    print(f"drc_windows: FAIL: {reason}")
    sys.exit(1)


# WINDOWS
def window_boxes(folder):
    boxes = {}
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        fail(f"no window files in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.Box()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in VIA_LAYERS:
                box += top.bbox_per_layer(index)
        if box.empty():
            print(f"drc_windows: {path} has no via shapes, so its extent is unknown")
            continue
        # Rounded to 0.1 um, so that one window drawn twice counts once.
        boxes[tuple(round(value * layout.dbu, 1) for value in (box.left, box.bottom, box.right, box.top))] = path
    return boxes


# LAYOUT
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         section.group(1), re.M):
        components[name] = (master, int(x) / units, int(y) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    for block in section.group(1).split(";\n"):
        match = re.match(r"\s*- (\S+)", block)
        if match:
            nets[match.group(1)] = block[block.find("+ ROUTED"):] if "+ ROUTED" in block else ""
    return units, components, nets


def wire_points(routing, units):
    points = []
    for segment in re.split(r"\+ ROUTED|NEW", routing):
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
            x = previous[0] if x == "*" else int(x) / units
            y = previous[1] if y == "*" else int(y) / units
            points.append((x, y))
            previous = (x, y)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--draws", nargs="+", required=True, help="drc folders of sign-off runs")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    units, start_cells, start_nets = read_def(args.start)
    _, final_cells, final_nets = read_def(args.final)
    added = sorted(name for name in final_cells if name not in start_cells and not name.startswith("FILLER_"))
    rerouted = sorted(name for name, routing in final_nets.items() if start_nets.get(name) != routing)
    if not added:
        fail("the changed layout adds no cell")

    judged = {}
    for folder in args.draws:
        for box, path in window_boxes(folder).items():
            judged.setdefault(box, path)

    def inside(box, x, y, margin=0.0):
        left, bottom, right, top = box
        return left - margin <= x <= right + margin and bottom - margin <= y <= top + margin

    # A change counts as judged when a judged window holds the cell's origin, or every wire vertex of
    # the net. The first vertex outside all judged windows is listed.
    missing = []
    covered = set()
    for name in added:
        _, x, y = final_cells[name]
        boxes = [box for box in judged if inside(box, x, y)]
        if boxes:
            covered.update(boxes)
        else:
            missing.append(f"cell {name} at ({x:.2f}, {y:.2f})")
    for name in rerouted:
        for x, y in wire_points(final_nets[name], units):
            boxes = [box for box in judged if inside(box, x, y)]
            if boxes:
                covered.update(boxes)
            else:
                missing.append(f"net {name} at ({x:.2f}, {y:.2f})")
                break

    with open(args.report, "w") as report:
        report.write(f"draws: {len(args.draws)}\n")
        report.write(f"distinct windows judged: {len(judged)}\n")
        report.write(f"cells added: {len(added)}\n")
        report.write(f"nets rerouted: {len(rerouted)}\n")
        report.write(f"judged windows that hold a change: {len(covered)}\n")
        for box in sorted(covered):
            report.write(f"  {box} {os.path.basename(os.path.dirname(os.path.dirname(judged[box])))}\n")
        report.write(f"changed objects outside every judged window: {len(missing)}\n")
        for line in missing:
            report.write(f"  {line}\n")
    print(open(args.report).read(), end="")
    if missing:
        print("drc_windows: FAIL: some changed objects lie in windows that no draw judged")
        return 1
    print("drc_windows: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
