#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict, deque

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import SEQUENTIAL, Graph, Netlist, NetlistError, pin_directions  # noqa: E402

UNITS = (
    ("ingest", r"^u_ingest\.", 0x4E79A7),
    ("compaction", r"^u_compact\.", 0xF28E2B),
    ("raw buffer", r"^u_raw_buffer\.", 0x76B7B2),
    ("compacted buffer", r"^u_compact_buffer\.", 0x59A14F),
    ("solver", r"^u_solver\.", 0xE15759),
    ("pass controller and lanes", r"^u_pass_ctrl\.", 0xEDC948),
    ("selector", r"^u_select\.", 0xB07AA1),
    ("register block", r"^u_csr\.", 0xFF9DA7),
    ("clock tree", r"^(clkbuf_|clock_pad_|sram_clock_buffer_)", 0x7F4F24),
    ("other", None, 0xB5B5B5),
)
PORT_UNITS = ((r"^pt_t", "ingest"), (r"^res_t", "selector"), (r"^(s_axil_|irq$)", "register block"))
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO_LABELS = ((r"^u_raw_buffer\.u_bank(\d)\.", "raw {}"), (r"^u_compact_buffer\.u_bank(\d)\.", "compacted {}"),
                (r"u_hyp_sram\.", "hypotheses"))
SKIPPED_PINS = {"CLK", "clk", "SE"}
# Usage colours from white to dark red, one for every tenth of the tracks.
HEAT = (0xFFFFFF, 0xFFF5D6, 0xFEE8A8, 0xFDD27B, 0xFCB050, 0xF98C3A, 0xF0612C, 0xD93B26, 0xB11E23, 0x7A0B1C)
INK = 0x202020


def fail(reason):
    print(f"floorplan_images: FAIL: {reason}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LEF AND DEF
def cell_sizes(lef_dir):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        for master, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", read(path), re.S | re.M):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
            if size:
                sizes[master] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no cell sizes in the LEF files of {lef_dir}")
    return sizes


class Design:
    def __init__(self, path, sizes):
        text = read(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
        pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
        if not (units and die and components and pins):
            fail(f"{path} lacks its units, die area, components or pins")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.cells = []
        found = re.findall(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                           components.group(2), re.M)
        if len(found) != int(components.group(1)):
            fail(f"{path} declares {components.group(1)} components, {len(found)} were read")
        for name, master, x, y, orient in found:
            if master not in sizes:
                fail(f"no LEF size for {master} ({name})")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / self.dbu, int(y) / self.dbu
            self.cells.append((name.replace("\\", ""), master, (x, y, x + width, y + height)))
        self.pins = []
        for entry in re.split(r"^\s*- ", pins.group(2), flags=re.M)[1:]:
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if placed and "+ SPECIAL" not in entry:
                self.pins.append((entry.split()[0].replace("\\", ""), int(placed.group(1)) / self.dbu,
                                  int(placed.group(2)) / self.dbu))

    def macros(self):
        return [(name, box) for name, master, box in self.cells if master.startswith("fakeram")]


# UNITS BY CONNECTIVITY
# Named cells keep the unit of their instance path. Every other cell takes the unit of the nearest
# register that it feeds, and cells that feed no register take that of the nearest cell driving them.
def unit_by_cell(graph):
    unit = {}
    for name in graph.master:
        for label, pattern, _colour in UNITS:
            if pattern and re.match(pattern, name):
                unit[name] = label
                break
        else:
            if SEQUENTIAL.match(graph.master[name]):
                unit[name] = "other"
    queue = deque(name for name in unit if unit[name] != "clock tree")
    while queue:
        name = queue.popleft()
        for pin, net in graph.pins[name].items():
            if pin in SKIPPED_PINS or graph.driver.get(net) == (name, pin):
                continue
            driver = graph.driver.get(net)
            if driver and driver[0] not in unit:
                unit[driver[0]] = unit[name]
                queue.append(driver[0])

    for net in graph.loads:
        if graph.driver.get(net) is None:
            for pattern, label in PORT_UNITS:
                if re.match(pattern, net):
                    for name, _pin in graph.loads[net]:
                        if name not in unit:
                            unit[name] = label
    queue = deque(unit)
    while queue:
        name = queue.popleft()
        for pin, net in graph.pins[name].items():
            if graph.driver.get(net) != (name, pin):
                continue
            for load, _pin in graph.loads.get(net, ()):
                if load not in unit:
                    unit[load] = unit[name]
                    queue.append(load)
    return unit


# DRAWING
class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.layers = []

    def layer(self, fill, frame=None):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame if frame is not None else fill))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def text(self, layer, text, x, y, height, vertical=False, anchor="left"):
        generator = db.TextGenerator.default_generator()
        region = generator.text(text, self.layout.dbu, height / generator.dheight())
        box = region.bbox()
        shift_x = -box.width() / 2 if anchor == "centre" else 0
        region.move(int(shift_x), int(-box.height() / 2))
        if vertical:
            region.transform(db.Trans(db.Trans.R90))
        region.move(int(x / self.layout.dbu), int(y / self.layout.dbu))
        self.top.shapes(layer).insert(region)

    def save(self, path, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        left, bottom, right, top = area
        height = int(round(width * (top - bottom) / (right - left)))
        view.save_image_with_options(path, width, height, 0, 0, 0, db.DBox(left, bottom, right, top), False)


def legend(picture, entries, left, top, size):
    ink = picture.layer(INK)
    for position, (colour, text) in enumerate(entries):
        y = top - position * size * 1.6
        swatch = picture.layer(colour, INK)
        picture.box(swatch, left, y - size / 2, left + size, y + size / 2)
        picture.text(ink, text, left + size * 1.5, y, size * 0.8)


def outline(picture, layer, box, line):
    left, bottom, right, top = box
    picture.box(layer, left - line, bottom - line, right + line, bottom)
    picture.box(layer, left - line, top, right + line, top + line)
    picture.box(layer, left - line, bottom, left, top)
    picture.box(layer, right, bottom, right + line, top)


def draw_macros(picture, design, label_height):
    fill = picture.layer(0xECECEC, INK)
    ink = picture.layer(INK)
    for name, box in design.macros():
        picture.box(fill, *box)
        outline(picture, ink, box, 0.25)
        for pattern, template in MACRO_LABELS:
            found = re.search(pattern, name)
            if found:
                left, bottom, right, top = box
                picture.text(ink, template.format(*found.groups()), (left + right) / 2 + label_height / 2,
                             (bottom + top) / 2, label_height, vertical=True, anchor="centre")
                break


def units_picture(design, unit, run, path, width):
    picture = Picture()
    die_left, die_bottom, die_right, die_top = design.die
    counts = Counter()
    areas = defaultdict(float)
    sums = defaultdict(lambda: [0.0, 0.0])
    layers = {}
    for label, _pattern, colour in UNITS:
        layers[label] = picture.layer(colour)
    for name, master, box in design.cells:
        if master.startswith("fakeram") or PHYSICAL_ONLY.match(master):
            continue
        label = unit.get(name, "other")
        picture.box(layers[label], *box)
        counts[label] += 1
        area = (box[2] - box[0]) * (box[3] - box[1])
        areas[label] += area
        sums[label][0] += area * (box[0] + box[2]) / 2
        sums[label][1] += area * (box[1] + box[3]) / 2
    if not counts:
        fail("no standard cells to draw")

    # Pins as short ticks outside the die, in the colour of the unit behind them.
    for name, x, y in design.pins:
        label = next((label for pattern, label in PORT_UNITS if re.match(pattern, name)), "other")
        tick, half = 2.0, 0.15
        if y >= die_top - 0.5:
            picture.box(layers[label], x - half, die_top, x + half, die_top + tick)
        elif y <= die_bottom + 0.5:
            picture.box(layers[label], x - half, die_bottom - tick, x + half, die_bottom)
        elif x <= die_left + 0.5:
            picture.box(layers[label], die_left - tick, y - half, die_left, y + half)
        else:
            picture.box(layers[label], die_right, y - half, die_right + tick, y + half)

    draw_macros(picture, design, 3.0)
    ink = picture.layer(INK)
    outline(picture, ink, design.die, 0.3)
    legend(picture, [(colour, f"{label} ({counts[label]:,})") for label, _pattern, colour in UNITS],
           die_right + 6, die_top - 4, 4.0)
    picture.text(ink, f"run {run}", die_right + 6, die_bottom + 2, 4.0 * 0.8)
    picture.save(path, (die_left - 3, die_bottom - 3, die_right + 100, die_top + 3), width)

    rows = []
    for label, _pattern, _colour in UNITS:
        if counts[label]:
            rows.append((label, counts[label], areas[label], sums[label][0] / areas[label],
                         sums[label][1] / areas[label]))
    return rows


# GLOBAL ROUTE USAGE
def read_usage(path):
    grid = {}
    layers = []
    capacity = {}
    usage = {}
    layer = None
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "grid":
                grid["die"] = [int(value) for value in fields[4:8]]
                grid["dbu"] = int(fields[2])
            elif fields[0] in ("columns", "rows"):
                grid[fields[0]] = [int(value) for value in fields[1:]]
            elif fields[0] == "layer":
                layer = fields[1]
                layers.append((layer, fields[2]))
                capacity[layer], usage[layer] = {}, {}
            elif fields[0] in ("capacity", "usage"):
                table = capacity if fields[0] == "capacity" else usage
                table[layer][int(fields[1])] = [float(value) for value in fields[2:]]
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError, KeyError):
            fail(f"{path}:{number}: cannot read: {line[:80]}")
    if not layers or "rows" not in grid or "columns" not in grid:
        fail(f"{path} holds no usage grid")
    for layer, _direction in layers:
        for table in (capacity, usage):
            if sorted(table[layer]) != list(range(len(grid["rows"]))) or \
                    any(len(values) != len(grid["columns"]) for values in table[layer].values()):
                fail(f"{path}: the grid of {layer} is incomplete")
    return grid, layers, capacity, usage


def usage_shares(design, grid, layers, capacity, usage):
    dbu = grid["dbu"]
    columns = grid["columns"] + [grid["die"][2]]
    rows = grid["rows"] + [grid["die"][3]]
    blocked = [layer for layer, _direction in layers if int(layer[1:]) <= 4]
    macro_boxes = [box for _name, box in design.macros()]

    def inside_macro(column, row):
        x = (columns[column] + columns[column + 1]) / 2 / dbu
        y = (rows[row] + rows[row + 1]) / 2 / dbu
        return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in macro_boxes)

    # The layers below M5 are left out over a macro, whose obstruction fills them.
    cells = {}
    by_row = []
    for row in range(len(grid["rows"])):
        totals = {layer: [0.0, 0.0] for layer, _direction in layers}
        peak = (0.0, 0)
        for column in range(len(grid["columns"])):
            covered = inside_macro(column, row)
            used = available = 0.0
            for layer, _direction in layers:
                if covered and layer in blocked:
                    continue
                used += usage[layer][row][column]
                available += capacity[layer][row][column]
                totals[layer][0] += usage[layer][row][column]
                totals[layer][1] += capacity[layer][row][column]
            share = used / available if available else 0.0
            cells[(column, row)] = share
            peak = max(peak, (share, column))
        directions = {}
        for direction in ("HORIZONTAL", "VERTICAL"):
            chosen = [totals[layer] for layer, other in layers if other == direction]
            directions[direction] = sum(used for used, _available in chosen) / sum(available for _used, available
                                                                                   in chosen)
        by_row.append({"bottom": rows[row] / dbu, "top": rows[row + 1] / dbu,
                       "layers": {layer: used / available for layer, (used, available) in totals.items()},
                       "horizontal": directions["HORIZONTAL"], "vertical": directions["VERTICAL"],
                       "peak": peak[0], "peak_x": (columns[peak[1]] + columns[peak[1] + 1]) / 2 / dbu})
    return columns, rows, cells, by_row


def usage_picture(design, grid, shares, band, run, path, width):
    columns, rows, cells, by_row = shares
    dbu = grid["dbu"]
    picture = Picture()
    heat = [picture.layer(colour) for colour in HEAT]
    for (column, row), share in cells.items():
        level = min(int(share * 10), 9)
        picture.box(heat[level], columns[column] / dbu, rows[row] / dbu, columns[column + 1] / dbu,
                    rows[row + 1] / dbu)
    ink = picture.layer(INK)
    for _name, box in design.macros():
        outline(picture, ink, box, 0.25)
    outline(picture, ink, design.die, 0.3)
    die_left, die_bottom, die_right, die_top = design.die

    # North band, and the row profile to the right of the die on the same vertical scale.
    band_bottom = by_row[-band]["bottom"]
    marker = picture.layer(0x1F5FBF)
    outline(picture, marker, (die_left, band_bottom, die_right, die_top), 0.35)
    chart_left = die_right + 8
    chart_width = 40.0
    grey = picture.layer(0xC8C8C8)
    for tick in (0, 50, 100):
        x = chart_left + chart_width * tick / 100
        picture.box(grey, x - 0.1, die_bottom, x + 0.1, die_top)
        picture.text(ink, f"{tick}%", x, die_bottom - 3, 2.5, anchor="centre")
    band_fill = picture.layer(0xDCE6F5)
    picture.box(band_fill, chart_left, band_bottom, chart_left + chart_width, die_top)
    for direction, colour in (("horizontal", 0x1F5FBF), ("vertical", 0xD93B26)):
        points = []
        for entry in by_row:
            x = chart_left + chart_width * entry[direction]
            points += [db.DPoint(x, entry["bottom"]), db.DPoint(x, entry["top"])]
        picture.top.shapes(picture.layer(colour)).insert(db.DPath(points, 0.5))
    outline(picture, ink, (chart_left, die_bottom, chart_left + chart_width, die_top), 0.15)

    legend_left = chart_left + chart_width + 6
    legend(picture, [(HEAT[level], f"{level * 10} to {level * 10 + 10}%") for level in range(9, -1, -1)],
           legend_left, die_top - 4, 3.2)
    legend(picture, [(0x1F5FBF, "row, M2 M4 M6"), (0xD93B26, "row, M3 M5 M7"), (0xDCE6F5, "north band")],
           legend_left, die_top - 60, 3.2)
    picture.text(ink, f"run {run}", legend_left, die_bottom + 2, 3.2)
    picture.save(path, (die_left - 3, die_bottom - 6, legend_left + 48, die_top + 3), width)


def usage_table(by_row, layers, band, run):
    names = [layer for layer, _direction in layers]
    lines = [f".. Written by scripts/floorplan_images.py from the global route of run {run}.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Gcell row (um)"] + [f"     - {name}" for name in names] + ["     - Busiest gcell"]
    for entry in reversed(by_row[-band:]):
        lines.append(f"   * - {entry['bottom']:.2f} to {entry['top']:.2f}")
        lines += [f"     - {100 * entry['layers'][name]:.0f}%" for name in names]
        lines.append(f"     - {100 * entry['peak']:.0f}% at x = {entry['peak_x']:.1f} um")
    rest = by_row[:-band]
    busiest = max(rest, key=lambda entry: entry["peak"])
    lines.append("   * - rest of the die, mean")
    lines += [f"     - {100 * sum(entry['layers'][name] for entry in rest) / len(rest):.0f}%" for name in names]
    lines.append(f"     - {100 * busiest['peak']:.0f}% at ({busiest['peak_x']:.1f}, {busiest['bottom']:.1f}) um")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Placement by unit and global route usage of the final layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final gate netlist")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--usage", required=True, help="gcell usage written by flow/route_usage.tcl")
    parser.add_argument("--run", required=True, help="name of the run that made the layout")
    parser.add_argument("--units-image", required=True)
    parser.add_argument("--usage-image", required=True)
    parser.add_argument("--usage-table", help="RST table of the rows along the north edge")
    parser.add_argument("--band", type=int, default=12, help="gcell rows counted as the north band")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef_dir)
    design = Design(args.def_file, sizes)
    try:
        graph = Graph(Netlist(read(args.netlist)), pin_directions(args.lef_dir))
    except NetlistError as error:
        fail(str(error))
    missing = [name for name, master, _box in design.cells
               if not PHYSICAL_ONLY.match(master) and name not in graph.master]
    if missing:
        fail(f"{len(missing)} placed cells are not in the netlist, for example {missing[0]}")

    rows = units_picture(design, unit_by_cell(graph), args.run, args.units_image, args.width)
    print(f"{'unit':28} {'cells':>7} {'area um2':>9} {'centre x':>9} {'centre y':>9}")
    for label, count, area, x, y in rows:
        print(f"{label:28} {count:7,} {area:9.1f} {x:9.1f} {y:9.1f}")

    grid, layers, capacity, usage = read_usage(args.usage)
    shares = usage_shares(design, grid, layers, capacity, usage)
    usage_picture(design, grid, shares, args.band, args.run, args.usage_image, args.width)
    table = usage_table(shares[3], layers, args.band, args.run)
    if args.usage_table:
        with open(args.usage_table, "w") as handle:
            handle.write(table)
    print(table)


if __name__ == "__main__":
    main()
