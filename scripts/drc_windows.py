import argparse
import fnmatch
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# Sign-off cuts the die into a grid of windows of at most 10 um a side. A window's file holds every shape
# that touches the window grown by 0.6 um, written whole, and the nearest tap cell for the latch-up rule.
# The grid is laid on the DEF's die area, which the GDS outline of this block matches. A window file that
# fits no grid window fails.
WINDOW_UM = 10.0
MARGIN_UM = 0.6
TAP_UM = 1.0
# Wires and vias are grown by 0.1 um, more than half the widest signal wire or via enclosure, so that a
# shape which reaches into a neighbouring window needs that window too.
GROW_UM = 0.1
PHYSICAL = ("SPACER", "WELLTAP", "ENDCAP", "TIEHIGH", "TIELOW", "ANTENNACELL")


def fail(reason):
    print(f"drc_windows: FAIL: {reason}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# LIBRARY
def read_lefs(folder):
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        fail(f"no LEF files in {folder}")
    masters, vias = {}, set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        vias.update(re.findall(r"^VIA (\S+)", text, re.M))
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", body, re.M)
            if size:
                masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return masters, vias


# LAYOUT
def section(text, keyword, path):
    found = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.S | re.M)
    if not found:
        fail(f"{path} has no {keyword} section")
    return found.group(1)


def header_line(pattern, text, path):
    found = re.search(pattern, text, re.M)
    if not found:
        fail(f"{path} has no line that matches {pattern}")
    return found.groups()


def read_def(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    units = int(header_line(r"^UNITS DISTANCE MICRONS (\d+) ;", text, path)[0])
    die = [int(value) / units for value in header_line(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, path)]
    vias = set(re.findall(r"^\s*- (\S+)", section(text, "VIAS", path), re.M)) if re.search(r"^VIAS \d+ ;", text, re.M) else set()

    components = {}
    for statement in re.split(r";\s*\n", section(text, "COMPONENTS", path)):
        match = re.match(r"\s*- (\S+) (\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        at = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
        components[match.group(1)] = (match.group(2), at)

    # A net is kept as the set of its routing statements, so that the order of writing does not count.
    nets = {}
    for statement in re.split(r";\s*\n", section(text, "NETS", path)):
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            continue
        routing = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*)", statement, re.S)
        pieces = re.split(r"\bNEW\b", routing.group(1)) if routing else []
        nets[match.group(1)] = frozenset(" ".join(piece.split()) for piece in pieces if piece.strip())
    return units, die, vias, components, nets


def statement_boxes(statement, units, net, vias):
    """Boxes in um of one routing statement: wires between its points, vias and patches at them."""
    tokens = statement.split()
    boxes, chains, index, after_via = [], [[]], 1, False

    def numbers(first, count):
        values = tokens[first:first + count]
        if len(values) != count or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
            fail(f"net {net}: cannot read '{statement}'")
        return values

    while index < len(tokens):
        token, points = tokens[index], chains[-1]
        if token == "(":
            end = tokens.index(")", index) if ")" in tokens[index:] else len(tokens)
            values = numbers(index + 1, end - index - 1)
            if len(values) not in (2, 3) or "*" in values[:2] and not points:
                fail(f"net {net}: cannot read '{statement}'")
            x = points[-1][0] if values[0] == "*" else int(values[0]) / units
            y = points[-1][1] if values[1] == "*" else int(values[1]) / units
            points.append((x, y))
            index, after_via = end + 1, False
        elif token == "RECT" and points and tokens[index + 1:index + 2] == ["("] and tokens[index + 6:index + 7] == [")"]:
            offsets = numbers(index + 2, 4)
            if "*" in offsets:
                fail(f"net {net}: cannot read '{statement}'")
            left, bottom, right, top = (int(value) / units for value in offsets)
            boxes.append((points[-1][0] + left, points[-1][1] + bottom, points[-1][0] + right, points[-1][1] + top))
            index, after_via = index + 7, False
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token == "VIRTUAL":
            chains.append([])
            index += 1
        elif token in vias and points:
            boxes.append((points[-1][0] - GROW_UM, points[-1][1] - GROW_UM, points[-1][0] + GROW_UM, points[-1][1] + GROW_UM))
            index, after_via = index + 1, True
        elif after_via and token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index, after_via = index + 1, False
        else:
            fail(f"net {net}: cannot read '{statement}'")
    for points in chains:
        for first, second in zip(points, points[1:]):
            boxes.append((min(first[0], second[0]) - GROW_UM, min(first[1], second[1]) - GROW_UM,
                          max(first[0], second[0]) + GROW_UM, max(first[1], second[1]) + GROW_UM))
        if len(points) == 1 and not boxes:
            boxes.append((points[0][0] - GROW_UM, points[0][1] - GROW_UM, points[0][0] + GROW_UM, points[0][1] + GROW_UM))
    if not boxes:
        fail(f"net {net}: '{statement}' has no point")
    return boxes


def cell_box(name, components, masters):
    master, at = components[name]
    if at is None:
        fail(f"cell {plain(name)} is not placed")
    if master not in masters:
        fail(f"cell {plain(name)}: master {master} is in no LEF")
    width, height, _ = masters[master]
    if at[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (at[0], at[1], at[0] + width, at[1] + height)


# WINDOWS
class Grid:
    def __init__(self, die):
        self.left, self.bottom, self.right, self.top = die
        self.columns = math.ceil((self.right - self.left) / WINDOW_UM)
        self.rows = math.ceil((self.top - self.bottom) / WINDOW_UM)
        self.xs = [self.left + (self.right - self.left) * i / self.columns for i in range(self.columns + 1)]
        self.ys = [self.bottom + (self.top - self.bottom) * j / self.rows for j in range(self.rows + 1)]

    def box(self, window):
        column, row = window
        return (self.xs[column], self.ys[row], self.xs[column + 1], self.ys[row + 1])

    def overlapped(self, box):
        """Windows that share area with box."""
        columns = [i for i in range(self.columns) if box[0] < self.xs[i + 1] and box[2] > self.xs[i]]
        rows = [j for j in range(self.rows) if box[1] < self.ys[j + 1] and box[3] > self.ys[j]]
        return [(i, j) for i in columns for j in rows]


def window_name(window):
    return f"c{window[0]:02d}r{window[1]:02d}"


def place_window(path, grid):
    """The grid window of one window file: the one whose zone touches every shape but those of one tap cell."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    layers = list(layout.layer_indexes())

    def touching(box):
        return sum(db.Region(top.begin_shapes_rec_touching(index, box)).count() for index in layers)

    total = touching(top.bbox())
    if not total:
        fail(f"{path} holds no shapes, so its window cannot be placed")

    candidates = []
    for column in range(grid.columns):
        for row in range(grid.rows):
            zone = db.DBox(*grid.box((column, row))).enlarged(MARGIN_UM).to_itype(layout.dbu)
            candidates.append((total - touching(zone), (column, row), zone))
    candidates.sort()
    count, window, zone = candidates[0]
    if len(candidates) > 1 and candidates[1][0] == count:
        fail(f"{path} fits windows {window_name(window)} and {window_name(candidates[1][1])} equally")
    if not count:
        return window

    # The shapes off the zone lie in one of four strips around it, with those that cross its edge.
    whole = top.bbox()
    strips = (db.Box(whole.left, whole.bottom, zone.left - 1, whole.top), db.Box(zone.right + 1, whole.bottom, whole.right, whole.top),
              db.Box(whole.left, whole.bottom, whole.right, zone.bottom - 1), db.Box(whole.left, zone.top + 1, whole.right, whole.top))
    stray = set()
    for index in layers:
        for strip in strips:
            shapes = top.begin_shapes_rec_touching(index, strip)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                if not box.touches(zone) and not shapes.shape().is_text():
                    stray.add((index, box.left, box.bottom, box.right, box.top))
                shapes.next()
    extent = db.Box()
    for _, left, bottom, right, top_edge in stray:
        extent += db.Box(left, bottom, right, top_edge)
    extent = extent.to_dtype(layout.dbu)
    if not stray or extent.width() > TAP_UM or extent.height() > TAP_UM:
        fail(f"{path}: {count} shapes lie off window {window_name(window)} and span {extent}, more than one tap cell")
    return window


def draw_label(folder):
    folder = os.path.normpath(folder)
    return os.path.basename(os.path.dirname(folder)) if os.path.basename(folder) == "drc" else os.path.basename(folder)


def grid_count(folder):
    """The window count of the die that the draw's own report gives, if it has one."""
    path = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        notes = json.load(handle).get("checks", {}).get("drc", {}).get("notes", [])
    for note in notes:
        found = re.search(r"of the die's (\d+) windows", note)
        if found:
            return int(found.group(1))
    return None


def read_draws(folders, grid, lines):
    """{window: [draw labels]} of the windows whose deck finished."""
    judged, unfinished, notes, drawn = {}, [], [], 0
    labels = [draw_label(folder) for folder in folders]
    if len(set(labels)) < len(labels):
        labels = [os.path.normpath(folder) for folder in folders]
    for folder, label in zip(folders, labels):
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            fail(f"no window files in {folder}")
        expected = grid_count(folder)
        if expected is None:
            notes.append(f"note: {label} gives no window count, so the grid is not checked against it")
        elif expected != grid.columns * grid.rows:
            fail(f"{label} counts {expected} windows on the die, the grid here has {grid.columns * grid.rows}")
        for path in files:
            drawn += 1
            stem = path[:-len(".gds")]
            log = stem + ".log"
            finished = os.path.isfile(stem + ".lyrdb") and os.path.isfile(log) and "DECK FINISHED" in open(log).read()
            window = place_window(path, grid)
            if finished:
                judged.setdefault(window, []).append(label)
            else:
                unfinished.append(f"{label}/{os.path.basename(path)} ({window_name(window)})")
    lines.append(f"draws: {len(folders)}")
    lines.append(f"die windows: {grid.columns * grid.rows} ({grid.columns} columns of {grid.xs[1] - grid.xs[0]:.3f} um, "
                 f"{grid.rows} rows of {grid.ys[1] - grid.ys[0]:.3f} um)")
    lines.append(f"window files: {drawn}, deck finished: {drawn - len(unfinished)}")
    lines.extend(f"  not finished: {line}" for line in unfinished)
    lines.append(f"distinct windows judged: {len(judged)}")
    lines.extend(notes)
    return judged


def window_line(window, grid, judged):
    box = " ".join(f"{value:.3f}" for value in grid.box(window))
    labels = sorted(set(judged.get(window, [])))
    draws = ", ".join(labels) if 0 < len(labels) <= 3 else f"{len(labels)} draws" if labels else "no draw"
    return f"{window_name(window)} ({box}) judged by {draws}"


# ECO CHANGES
def eco_mode(args, masters, library_vias, lines):
    units, die, vias, final_cells, final_nets = read_def(args.final)
    start_units, _, _, start_cells, start_nets = read_def(args.start)
    if start_units != units:
        fail("the two DEFs use different units")
    known_vias = vias | library_vias

    def physical(name, cells):
        kind = masters.get(cells[name][0], (0, 0, ""))[2].split()
        return bool(kind) and kind[-1] in PHYSICAL

    changed = sorted(name for name, cell in final_cells.items() if start_cells.get(name) != cell)
    logic = [name for name in changed if not physical(name, final_cells)]
    fillers = [name for name in changed if physical(name, final_cells)]
    added = [name for name in logic if name not in start_cells]
    removed = sorted(name for name in start_cells if name not in final_cells and not physical(name, start_cells))
    # Removed nets count as changed, as in the frozen check of sign-off. They leave no shape in the
    # changed layout, so no window has to hold them.
    rerouted = sorted(name for name in final_nets if name in start_nets and final_nets[name] != start_nets[name])
    new_nets = sorted(name for name in final_nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in final_nets)
    if not changed + removed + rerouted + new_nets + gone_nets:
        fail(f"{args.start} and {args.final} hold the same cells and wires")

    objects = [("cells", f"cell {plain(name)}", [cell_box(name, final_cells, masters)]) for name in logic]
    # Spare cells that a metal-only change takes into use keep master and place, and are named in a file.
    used = open(args.used).read().split() if args.used else []
    for name in used:
        if name not in final_cells:
            fail(f"spare {name} is not in {args.final}")
        objects.append(("cells", f"spare {name}", [cell_box(name, final_cells, masters)]))
    objects += [("fillers", f"cell {plain(name)}", [cell_box(name, final_cells, masters)]) for name in fillers]
    statements = 0
    for name in rerouted + new_nets:
        for statement in sorted(final_nets[name] - start_nets.get(name, frozenset())):
            statements += 1
            objects.append(("wires", f"net {plain(name)}: {statement}", statement_boxes(statement, units, name, known_vias)))

    grid = Grid(die)
    judged = read_draws(args.draws, grid, lines)

    # A change is judged when every window that it overlaps is judged.
    held, missing = {}, []
    for kind, label, boxes in objects:
        windows = sorted({window for box in boxes for window in grid.overlapped(box)})
        for window in windows:
            held.setdefault(window, {"cells": 0, "fillers": 0, "wires": 0})[kind] += 1
        outside = [window_name(window) for window in windows if window not in judged]
        if outside or not windows:
            missing.append(f"{label} in {', '.join(outside) or 'no window'}")

    lines.append(f"cells added: {len(added)}, changed: {len(logic) - len(added)}, removed: {len(removed)}, "
                 f"spares taken into use: {len(used)}")
    lines.append(f"filler, decap and tap cells added or moved: {len(fillers)}")
    lines.append(f"nets changed: {len(rerouted) + len(new_nets) + len(gone_nets)} "
                 f"({len(rerouted)} rerouted, {len(new_nets)} added, {len(gone_nets)} removed)")
    lines.extend(f"  removed net {plain(name)}" for name in gone_nets)
    lines.append(f"new or changed routing statements: {statements}")
    lines.append(f"windows that hold a change: {len(held)}, judged: {len([window for window in held if window in judged])}")
    for window in sorted(held):
        counts = held[window]
        lines.append(f"  {window_line(window, grid, judged)}: "
                     f"{counts['cells']} cells, {counts['fillers']} fillers, {counts['wires']} wire statements")
    lines.append(f"changes in windows that no draw judged: {len(missing)}")
    lines.extend(f"  {line}" for line in missing)
    return not missing


# NAMED CELLS
def cells_mode(args, masters, lines):
    _, die, _, cells, _ = read_def(args.final)
    grid = Grid(die)

    # A name without wildcards is taken as it stands, so that bus brackets need no escape.
    names = {plain(name): name for name in cells}
    chosen = []
    for pattern in args.cells:
        found = [pattern] if pattern in names else sorted(name for name in names if fnmatch.fnmatchcase(name, pattern))
        if not found:
            fail(f"'{pattern}' names no cell of {args.final}")
        chosen.extend(name for name in found if name not in chosen)
    judged = read_draws(args.draws, grid, lines)

    unjudged = []
    for name in chosen:
        box = cell_box(names[name], cells, masters)
        windows = grid.overlapped(box)
        lines.append(f"{name} {cells[names[name]][0]} at ({box[0]:.3f}, {box[1]:.3f})")
        lines.extend(f"  {window_line(window, grid, judged)}" for window in windows)
        if not windows or any(window not in judged for window in windows):
            unjudged.append(name)
    lines.append(f"named cells: {len(chosen)}, judged: {len(chosen) - len(unjudged)}")
    lines.extend(f"  not judged: {name}" for name in unjudged)
    return not unjudged


# WHOLE DIE
def die_mode(args, lines):
    _, die, _, _, _ = read_def(args.final)
    grid = Grid(die)
    judged = read_draws(args.draws, grid, lines)
    unjudged = [(column, row) for column in range(grid.columns) for row in range(grid.rows) if (column, row) not in judged]
    lines.append(f"die windows judged: {grid.columns * grid.rows - len(unjudged)} of {grid.columns * grid.rows}")
    lines.extend(f"  {window_line(window, grid, judged)}" for window in unjudged)
    return not unjudged


def main():
    parser = argparse.ArgumentParser()
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--start", help="DEF of the frozen layout, to judge the changes of an ECO")
    mode.add_argument("--cells", nargs="+", help="instance names or patterns (fnmatch) of the cells to judge")
    mode.add_argument("--die", action="store_true", help="judge every window of the die")
    parser.add_argument("--final", required=True, help="DEF of the layout that the draws judged")
    parser.add_argument("--lef-dir", required=True, help="folder of the LEFs of every master")
    parser.add_argument("--draws", nargs="+", required=True, help="drc folders of sign-off runs")
    parser.add_argument("--used", help="file naming the spare cells that an ECO takes into use")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters, vias = read_lefs(args.lef_dir)
    lines = []
    if args.start:
        passed = eco_mode(args, masters, vias, lines)
    elif args.die:
        passed = die_mode(args, lines)
    else:
        passed = cells_mode(args, masters, lines)

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not passed:
        print("drc_windows: FAIL: some windows that must be judged were judged by no draw")
        return 1
    print("drc_windows: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
