#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam", "specify", "function", "task", "initial", "always"}


def fail(reason):
    print(f"check_utilization: FAIL: {reason}")
    sys.exit(1)


def read(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


def lef_sizes(folder):
    sizes = {}
    files = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not files:
        fail(f"no LEF files in {folder}")
    for path in files:
        text = read(path, "LEF")
        for name, body in re.findall(r"^\s*(?:MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\1(?!\S)", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def netlist_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        statements = Counter()
        for statement in body.split(";"):
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
            if found and found.group(1) not in KEYWORDS:
                statements[found.group(1)] += 1
        modules[name] = statements
    used = {child for statements in modules.values() for child in statements if child in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"cannot tell the top module of the netlist among {sorted(tops)}")

    def flatten(name):
        total = Counter()
        for child, count in modules[name].items():
            if child in modules:
                for master, inner in flatten(child).items():
                    total[master] += count * inner
            else:
                total[child] += count
        return total

    return flatten(tops[0])


def area(masters, sizes, what):
    cells = 0.0
    macros = 0.0
    for master, count in masters.items():
        if master not in sizes:
            fail(f"{what} uses {master}, which no LEF describes")
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros += count * width * height
        elif not PHYSICAL_ONLY.match(master):
            cells += count * width * height
    return cells, macros


def main():
    parser = argparse.ArgumentParser(description="Starting and final utilization of the block")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--netlist", default="build/getxo_ete/synth/getxo_ete.v", help="synthesized netlist")
    parser.add_argument("--max-start", type=float, default=54.5, help="largest starting utilization in percent")
    parser.add_argument("--max-final", type=float, default=None, help="largest final utilization in percent")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    sizes = lef_sizes(args.lef_dir)
    text = read(args.def_file, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail("the DEF has no UNITS DISTANCE line")
    dbu = float(units.group(1))

    # CORE AREA
    # The core is the bounding box of the rows, which the floorplan cuts around macros but never shrinks.
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        fail("the DEF has no rows")
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sizes:
            fail(f"row site {site} is in no LEF")
        site_width, site_height = sizes[site]
        x0 = int(x) / dbu
        y0 = int(y) / dbu
        x1 = x0 + (int(across) - 1) * int(step_x) / dbu + site_width
        y1 = y0 + (int(up) - 1) * int(step_y) / dbu + site_height
        left, bottom, right, top = min(left, x0), min(bottom, y0), max(right, x1), max(top, y1)
    core = (right - left) * (top - bottom)

    # FINAL
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        fail("the DEF has no COMPONENTS section")
    final_masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(final_masters.values()) != int(section.group(1)):
        fail(f"COMPONENTS declares {section.group(1)} cells but {sum(final_masters.values())} were read")
    final_cells, final_macros = area(final_masters, sizes, "the DEF")

    # START
    start_cells, start_macros = area(netlist_masters(read(args.netlist, "netlist")), sizes, "the netlist")
    if start_cells == 0:
        fail("the synthesized netlist holds no standard cells")
    if abs(start_macros - final_macros) > 0.01:
        fail(f"macro area differs between the netlist ({start_macros:.1f} um2) and the DEF ({final_macros:.1f} um2)")

    start = 100.0 * (start_cells + start_macros) / core
    final = 100.0 * (final_cells + final_macros) / core
    print(f"core {right - left:.3f} x {top - bottom:.3f} um = {core:.1f} um2, macros {final_macros:.1f} um2")
    print(f"cells at synthesis {start_cells:.1f} um2, placed cells without fill {final_cells:.1f} um2")
    print(f"FIGURE start_utilization_pct {start:.2f}")
    print(f"FIGURE final_utilization_pct {final:.2f}")
    if start > args.max_start:
        fail(f"starting utilization {start:.2f}% is above {args.max_start}%")
    if args.max_final is not None and final > args.max_final:
        fail(f"final utilization {final:.2f}% is above {args.max_final}%")
    print("check_utilization: PASS")


if __name__ == "__main__":
    main()
