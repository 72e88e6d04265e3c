#!/usr/bin/env python3
"""Spare cells of a placed layout: counts, area, reach from the registers and clearance from the macros."""
import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
SPARE = re.compile(r"^spare_(g\d{4}|r\d+|i\d+|s\d+|l\d+)_(\S+?)_(\d+)$")


def fail(reason):
    print(f"spare_report: FAIL: {reason}")
    sys.exit(1)


def read(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


def lef_sizes(folder):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?!\S)", read(path, "LEF"), re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no cell sizes in the LEF files of {folder}")
    return sizes


def spare_kind(name, master):
    """Function of a spare: the cell name without drive and Vt, or the flop's clock."""
    found = SPARE.match(name)
    if not found:
        fail(f"cannot read the spare name {name}")
    role = found.group(2)
    if role.startswith("flop_"):
        return "flop clk" if role == "flop_core" else "flop axil_clk"
    if role.startswith("tie"):
        return "tie"
    return re.sub(r"x\d+$", "", master.split("_ASAP7")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--chains", required=True, help="scan chain file, which gives each flop's clock")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--rst", help="reStructuredText tables to write")
    parser.add_argument("--min-clusters", type=int, default=1)
    args = parser.parse_args()

    text = read(args.def_file, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail("the DEF has no UNITS line")
    dbu = float(units.group(1))
    sizes = lef_sizes(args.lef_dir)
    die = re.search(r"^DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text, re.M)
    if not die:
        fail("the DEF has no DIEAREA")

    domains = {}
    for line in read(args.chains, "chain file").splitlines():
        found = re.match(r"^\s+(\S+)\s+(clk|axil_clk)\b", line)
        if found:
            domains[found.group(1).replace("\\", "")] = found.group(2)
    if not domains:
        fail("the chain file names no flop")

    spares = []
    registers = []
    macros = []
    cell_area = 0.0
    for name, master, x, y in COMPONENT.findall(text):
        name = name.replace("\\", "")
        if master not in sizes:
            fail(f"{name} is a {master}, which no LEF describes")
        width, height = sizes[master]
        x = int(x) / dbu
        y = int(y) / dbu
        if master.startswith("fakeram"):
            macros.append((name, x, y, x + width, y + height))
            continue
        if not re.match(r"^(FILLER|TAPCELL|DECAP)", master):
            cell_area += width * height
        centre = (x + width / 2, y + height / 2)
        if name.startswith("spare_"):
            spares.append((name, master, spare_kind(name, master), centre, width * height, (x, y, x + width, y + height)))
        elif master.startswith("SDFH"):
            if name not in domains:
                fail(f"register {name} is in no scan chain")
            registers.append((name, domains[name], centre))
    if not spares:
        fail("the layout holds no spare cell")
    if not registers:
        fail("the layout holds no register")

    clusters = {SPARE.match(name).group(1) for name, *_ in spares}
    if len(clusters) < args.min_clusters:
        fail(f"{len(clusters)} spare clusters, fewer than {args.min_clusters}")
    spare_area = sum(entry[4] for entry in spares)
    kinds = Counter(entry[2] for entry in spares)
    masters = Counter(master for _, master, *_ in spares)

    # REACH
    by_kind = defaultdict(list)
    for _, _, kind, centre, _, _ in spares:
        by_kind[kind].append(centre)
    reach = {}
    for kind, points in sorted(by_kind.items()):
        if kind == "tie":
            continue
        pool = registers if kind != "flop axil_clk" else [entry for entry in registers if entry[1] == "axil_clk"]
        worst = max(min(math.dist(centre, point) for point in points) for _, _, centre in pool)
        reach[kind] = worst
    register_block = [centre for _, clock, centre in registers if clock == "axil_clk"]
    eighth = {}
    for kind in ("flop clk", "flop axil_clk"):
        points = by_kind.get(kind, [])
        if len(points) < 8:
            fail(f"only {len(points)} spare flops on {kind.split()[1]}, fewer than eight")
        distances = sorted(sorted(math.dist(centre, point) for point in points)[7] for centre in register_block)
        middle = (sum(x for x, _ in register_block) / len(register_block),
                  sum(y for _, y in register_block) / len(register_block))
        from_middle = sorted(math.dist(middle, point) for point in points)[7]
        eighth[kind] = (from_middle, distances[len(distances) // 2], distances[-1])

    # CLEARANCE
    clearance = min(
        max(left - cell_right, cell_left - right, bottom - cell_top, cell_bottom - top, 0.0)
        for *_, (cell_left, cell_bottom, cell_right, cell_top) in spares for _, left, bottom, right, top in macros
    ) if macros else float("inf")

    lines = [
        f"spare clusters {len(clusters)}, cells {len(spares)}, area {spare_area:.1f} um2 "
        f"({100 * spare_area / cell_area:.2f}% of {cell_area:.1f} um2 of cells)",
        f"nearest macro edge from a spare cell {clearance:.2f} um",
    ]
    lines += [f"  {master} {count}" for master, count in sorted(masters.items())]
    lines += [f"farthest register from a spare {kind}: {value:.1f} um" for kind, value in reach.items()]
    lines += [f"register block to its eighth spare {kind}: {middle:.1f} um from its mean place, from its flops "
              f"median {median:.1f} um, worst {worst:.1f} um" for kind, (middle, median, worst) in eighth.items()]
    print("\n".join(lines))

    if args.rst:
        with open(args.rst, "w") as out:
            out.write(".. generated by scripts/spare_report.py\n\n")
            out.write(".. list-table::\n   :header-rows: 1\n   :widths: 30 14 28\n\n")
            out.write("   * - Spare\n     - Count\n     - Farthest register (um)\n")
            for kind, count in sorted(kinds.items()):
                far = f"{reach[kind]:.1f}" if kind in reach else ""
                out.write(f"   * - {kind}\n     - {count}\n     - {far}\n")
            out.write(f"\n{len(clusters)} clusters, {len(spares)} cells, {spare_area:.1f} um2, "
                      f"{100 * spare_area / cell_area:.2f}% of the cell area. ")
            for kind, (middle, median, worst) in eighth.items():
                out.write(f"Eighth spare {kind} from the register block's mean place: {middle:.1f} um, "
                          f"from its flops median {median:.1f} um, worst {worst:.1f} um. ")
            out.write(f"Nearest macro edge from a spare cell: {clearance:.2f} um.\n")


if __name__ == "__main__":
    main()
