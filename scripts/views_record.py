#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shutil
import sys

LAYOUT_FILES = ("final/getxo_ete.def", "final/getxo_ete.gds")


def fail(reason):
    print(f"views_record: FAIL: {reason}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# LAYOUT MATCH
# The report lists the sha256 of every file it judged, under the path it was given. The final DEF and GDS are
# found by their place in the build folder, so a record made in another build folder still matches. An ECO's
# report also lists the frozen layout's DEF, so the entry under the build's own folder name comes first.
def layout_match(report, build):
    inputs = report.get("inputs", {})
    lines = []
    matched = True
    for name in LAYOUT_FILES:
        own = "/" + os.path.basename(os.path.normpath(build)) + "/" + name
        candidates = [(path, sha) for path, sha in inputs.items() if path.endswith("/" + name)]
        candidates.sort(key=lambda entry: not entry[0].endswith(own))
        judged = candidates[0][1] if candidates else None
        path = os.path.join(build, name)
        here = digest(path) if os.path.isfile(path) else None
        if judged is None:
            lines.append(f"  {name}: not among the files that the run judged")
            matched = False
        elif here is None:
            lines.append(f"  {name}: missing from this build")
            matched = False
        elif judged != here:
            lines.append(f"  {name}: the run judged sha256 {judged}, this build has {here}")
            matched = False
        else:
            lines.append(f"  {name}: sha256 {here}, judged by the run")
    return matched, lines


def write(args):
    out = os.path.join(args.views, "getxo_ete_signoff.txt")
    copy = os.path.join(args.views, "getxo_ete_signoff.json")
    if os.path.exists(copy):
        os.remove(copy)
    if not os.path.isfile(args.report):
        with open(out, "w") as handle:
            handle.write(f"No sign-off record: {args.report} does not exist, so no sign-off run has judged this layout.\n")
        print(f"views_record: no report at {args.report}, wrote {out} without a record")
        return
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")
    matched, layout = layout_match(report, args.build)

    verdict = report.get("verdict", "none")
    lines = [f"Sign-off record of {report.get('name', 'getxo_ete')}", "",
             f"Verdict: SIGNOFF {verdict}",
             f"Command version {report.get('version', 'unknown')}, release run: {'yes' if report.get('release') else 'no'}, "
             f"checks not run: {', '.join(report.get('not_run', [])) or 'none'}",
             "Layout:" if matched else "Layout: THIS RECORD IS NOT OF THIS LAYOUT"] + layout
    lines += ["", "Checks"]
    for name, check in report.get("checks", {}).items():
        lines.append(f"  {name:12} {check.get('status', '?'):5} {check.get('seconds', 0):8.1f} s")
        for item in check.get("items", []):
            lines.append(f"    {item.get('status', '?'):5} {item.get('name', '')}: {item.get('text', '')}")
        for note in check.get("notes", []):
            lines.append(f"    note: {note}")
    lines += ["", "Figures"]
    for name, value in report.get("figures", {}).items():
        lines.append(f"  {name:40} {value}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    shutil.copyfile(args.report, copy)
    print(f"views_record: SIGNOFF {verdict}, {'this layout' if matched else 'another layout'}, wrote {out}")


# CHECK
# The record must be of the handed-off GDS, which must be the build's final one.
def check(args):
    copy = os.path.join(args.views, "getxo_ete_signoff.json")
    if not os.path.isfile(copy):
        fail(f"{copy} is missing, so the views carry no sign-off record")
    try:
        with open(copy) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {copy}: {error}")
    matched, layout = layout_match(report, args.build)
    print("\n".join(layout))
    if not matched:
        fail("the sign-off record is not of this layout")
    gds = os.path.join(args.views, "getxo_ete.gds")
    if not os.path.isfile(gds) or digest(gds) != digest(os.path.join(args.build, LAYOUT_FILES[1])):
        fail(f"{gds} is not the final GDS of {args.build}")
    print(f"verdict SIGNOFF {report.get('verdict', 'none')}")
    print("views_record: PASS")


def main():
    parser = argparse.ArgumentParser(description="Write or check the sign-off record of the hand-off views")
    parser.add_argument("--build", required=True, help="flow build folder")
    parser.add_argument("--views", required=True)
    parser.add_argument("--report", help="report.json of the sign-off run; without it the record is checked")
    args = parser.parse_args()
    if args.report:
        write(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
