#!/usr/bin/env python3
import argparse
import collections
import sys

CORNERS = {"fast": "FF", "slow": "SS"}


def fail(message):
    sys.exit(f"sram_clock_trace: {message}")


def parse(label, path, corner_given):
    records = collections.defaultdict(lambda: {"stages": collections.defaultdict(list), "padded": [], "slack": {}})
    count = 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if not line.startswith("SRAM TRACE ") or line == "SRAM TRACE END":
            continue
        fields = line.split()
        if len(fields) < 6:
            fail(f"{path}: short line: {line}")
        view, corner, kind = fields[2], fields[3], fields[4]
        corner = CORNERS.get(corner, corner) if corner != "-" else corner_given
        if corner not in ("FF", "SS"):
            fail(f"{path}: no corner for: {line}")
        key = (label, view, corner)
        try:
            if kind == "stage":
                path_name, name, master, length = fields[5], fields[6], fields[7], float(fields[8])
                times = [tuple(float(value) for value in field.split(":")) for field in fields[9:]]
                if master == "port":
                    times = [None, None] + times
                if len(times) != 3:
                    raise ValueError("stage times")
                records[key]["stages"][path_name].append((name, master, length, *times))
            elif kind == "launch":
                sram = fields[5]
                records[key].setdefault("launch", {})[sram] = (int(fields[6]), float(fields[7]), fields[8],
                                                                float(fields[9]), float(fields[10]))
            elif kind == "padded":
                if len(fields) != 14:
                    raise ValueError("padded fields")
                records[key]["padded"].append((fields[5], fields[6], float(fields[7]), float(fields[8]),
                                               float(fields[9]), float(fields[10]), fields[11], float(fields[12]),
                                               float(fields[13])))
            elif kind == "slack":
                sram, group = fields[5], fields[6]
                hold = None if fields[9] in ("-", "") else float(fields[9])
                setup = None if len(fields) < 12 or fields[11] in ("-", "") else float(fields[11])
                records[key]["slack"][(sram, group)] = (int(fields[7]), hold, setup)
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            fail(f"{path}: unparsed line: {line}")
        count += 1
    if not count:
        fail(f"{path}: no SRAM TRACE lines")
    return records


def table(header, rows):
    quote = lambda cells: ", ".join('"' + str(cell).replace('"', '""') + '"' for cell in cells)
    out = [".. csv-table::", "   :header: " + quote(header), ""]
    out.extend("   " + quote(row) for row in rows)
    return "\n".join(out) + "\n"


def number(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", action="store_true", help="also list every clock stage")
    parser.add_argument("--margin", type=float, default=10.0, help="the flow's hold margin, ps")
    parser.add_argument("--title", help="title of the generated document")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    records = {}
    for item in args.logs:
        label, _, rest = item.partition("=")
        path, _, corner = rest.partition("@")
        if not label or not path:
            fail(f"expected LABEL=LOG[@CORNER], got {item}")
        records.update(parse(label, path, corner))

    if args.title:
        print(f"{args.title}\n{'=' * len(args.title)}\n")
        labels = ", ".join(sorted({label for label, view, corner in records}))
        print(f"Written by ``scripts/sram_clock_trace.py`` from the SRAM TRACE lines of {labels}. The schedule "
              "view is the clock-tree stage's, with placement parasitics and both corners loaded, and the "
              "sign-off view a sign-off run's, extracted, one corner a session. Times are rising-edge arrivals "
              "with the 5% derates, early and late, and a lead is a launching register's mid arrival less its "
              "macro's.\n")
    rows = []
    for (label, view, corner), record in sorted(records.items()):
        for sram, (count, mean, earliest, early, late) in sorted(record.get("launch", {}).items()):
            stages = record["stages"].get(sram)
            if not stages:
                fail(f"{label} {view} {corner}: no clock path for {sram}")
            macro_early, macro_late = stages[-1][5]
            macro_mid = (macro_early + macro_late) / 2
            padded = [entry for entry in record["padded"] if entry[0] == sram]
            padded_mid = (sum((entry[2] + entry[3]) / 2 for entry in padded) / len(padded)) if padded else None
            padded_early = min((entry[2] for entry in padded), default=None)
            rows.append([label, view, corner, sram.replace(".u_macro", ""), number(macro_early), number(macro_late),
                         number(mean), number(mean - macro_mid), number(early), len(padded),
                         number(padded_early), number(None if padded_mid is None else padded_mid - macro_mid)])
    print(table(["Layout", "View", "Corner", "SRAM", "Macro clock early ps", "Macro clock late ps",
                 "Launch mean ps", "Lead on mean ps", "Earliest launch early ps", "Padded launches",
                 "Earliest padded early ps", "Lead on padded mean ps"], rows))

    # A register's lead is its clock's mid arrival less the macro's. Without its hold buffers a path keeps its
    # slack less their delay, and the lead it needs makes that up to the margin. The timer's slack carries
    # the macro's hold, the uncertainty, the derates and the common path's credit.
    rows = []
    for (label, view, corner), record in sorted(records.items()):
        if corner != "FF":
            continue
        for sram, (count, mean, earliest, early, late) in sorted(record.get("launch", {}).items()):
            padded = [entry for entry in record["padded"] if entry[0] == sram]
            if not padded:
                continue
            macro_early, macro_late = record["stages"][sram][-1][5]
            macro_mid = (macro_early + macro_late) / 2
            needs = []
            for entry in padded:
                lead = (entry[2] + entry[3]) / 2 - macro_mid
                needs.append((lead + args.margin - (entry[4] - entry[5]), lead, entry))
            need, lead, worst = max(needs, key=lambda item: item[0])
            rows.append([label, view, sram.replace(".u_macro", ""), len(padded),
                         number(min(entry[7] for entry in padded)), number(min(entry[7] + entry[8] for entry in padded)),
                         worst[1].replace("/CLK", ""), number(worst[7] + worst[8]),
                         number(worst[4] - worst[5]), number(lead), number(need)])
    print(table(["Layout", "View", "SRAM", "Launches below the margin or padded", "Least clock to output ps",
                 "Least data delay ps", "Worst register", "Its data delay ps", "Its slack without hold buffers ps",
                 "Its lead ps", "Lead needed ps"], rows))

    rows = []
    for (label, view, corner), record in sorted(records.items()):
        for (sram, group), (pins, hold, setup) in sorted(record["slack"].items()):
            rows.append([label, view, corner, sram.replace(".u_macro", ""), group, pins,
                         number(hold) if corner == "FF" else "", number(setup) if corner == "SS" else ""])
    print(table(["Layout", "View", "Corner", "SRAM", "Group", "Pins", "Hold slack ps", "Setup slack ps"], rows))

    if args.stages:
        rows = []
        for (label, view, corner), record in sorted(records.items()):
            for path_name, stages in sorted(record["stages"].items()):
                for name, master, length, input_time, output_time, load_time in stages:
                    cell = None if input_time is None else output_time[1] - input_time[1]
                    wire = None if output_time is None else load_time[1] - output_time[1]
                    rows.append([label, view, corner, path_name.replace(".u_macro", ""), name, master,
                                 f"{length:.1f}", number(cell), number(wire), number(load_time[1])])
        print(table(["Layout", "View", "Corner", "Clock pin", "Driver", "Cell", "Length um", "Cell late ps",
                     "Wire late ps", "Arrival late ps"], rows))


if __name__ == "__main__":
    main()
