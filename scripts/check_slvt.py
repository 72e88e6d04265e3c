#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

CELL = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BASE_MACROS = "fakeram7_256x32 fakeram_256x128"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam", "specify", "function", "task", "initial", "always"}


def fail(reason):
    print(f"check_slvt: FAIL: {reason}")
    sys.exit(1)


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section in the DEF")
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(masters.values()) != int(section.group(1)):
        fail(f"COMPONENTS declares {section.group(1)} cells but {sum(masters.values())} were read")
    return masters


# A hierarchical netlist is counted from its top, each submodule once for every instance of it.
def verilog_masters(text):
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
    if not modules:
        fail("no module in the netlist")
    used = {child for statements in modules.values() for child in statements if child in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"cannot tell the top module among {sorted(tops)}")

    def flatten(name, depth=0):
        if depth > 64:
            fail(f"module {name} nests too deep")
        total = Counter()
        for child, count in modules[name].items():
            if child in modules:
                for master, inner in flatten(child, depth + 1).items():
                    total[master] += count * inner
            else:
                total[child] += count
        return total

    return flatten(tops[0])


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or DEF")
    parser.add_argument("design", help="gate-level Verilog or DEF")
    parser.add_argument("--max", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--macros", nargs="+", default=os.environ.get("SRAM_MACROS", BASE_MACROS).split(),
                        help="masters of the SRAM macros (default SRAM_MACROS, else the base's)")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.design}: {error.strerror}")
    if re.search(r"^\s*COMPONENTS\s+\d+", text, re.M):
        masters = def_masters(text)
    else:
        masters = verilog_masters(text)

    by_vt = Counter()
    macros = 0
    unknown = []
    for master, count in masters.items():
        if master in args.macros:
            macros += count
            continue
        cell = CELL.match(master)
        if not cell:
            unknown.append(master)
        elif not PHYSICAL_ONLY.match(cell.group(1)):
            by_vt[cell.group(2)] += count
    if unknown:
        fail(f"masters that are neither ASAP7 cells nor known macros: {', '.join(sorted(unknown)[:5])}")
    total = sum(by_vt.values())
    if total == 0:
        fail(f"no standard cells found in {args.design}")

    share = 100.0 * by_vt["SL"] / total
    print(f"cells {total} (RVT {by_vt['R']}, LVT {by_vt['L']}, SLVT {by_vt['SL']}), macros {macros}")
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > args.max:
        fail(f"SLVT cells are {share:.2f}% of all cells, above {args.max}%")
    print("check_slvt: PASS")


if __name__ == "__main__":
    main()
