#!/usr/bin/env python3
import os
import re
import sys


def ladder_rows(path):
    rows = []
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if line.startswith(("#", "stage\t")) or len(fields) != 6:
                continue
            rows.append(fields)
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: expand_hints.py TEMPLATE STAGES_DIR")
    template, stages = sys.argv[1:]
    hints = os.path.join(stages, "hints.lec")
    kept = os.path.join(stages, "hints.lec.synthesis")
    if not os.path.exists(kept):
        os.rename(hints, kept)

    with open(kept) as text:
        guides = [line.rstrip("\n") for line in text if line.startswith(("middle ", "guide "))]
    tops = {line.split()[3] for line in guides if line.startswith("middle ")}
    if len(tops) != 1 or not os.path.exists(os.path.join(stages, "read.v")):
        sys.exit(f"expand_hints: {stages} has no single top or no read.v")
    top = tops.pop()

    with open(template) as text:
        body = [line.rstrip("\n") for line in text if not line.startswith(("chain", "link", "middle", "guide"))]
    body = [re.sub(r"\bB:", "read:", line) for line in body]

    # Unread register bits have no reader by which the checker could pair them, so each gets a
    # map line onto its namesake.
    with open(os.path.join(stages, "read.v")) as text:
        nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?\\?(\S+)\s*;", text.read(), re.M))
    pairs = []
    for number, (source, fate, instance, pin, polarity, detail) in enumerate(ladder_rows(os.path.join(stages, "ladder.txt"))):
        if re.sub(r"\[\d+\]$", "", source) not in nets:
            continue
        if fate == "twin" or (fate == "removed" and detail == "unused"):
            pairs += [f"word unread{number}_a = A:{source}",
                      f"word unread{number}_b = read:{source}",
                      f"map unread{number}_b = unread{number}_a"]

    # The golden is linked to the first stage of the other side's synthesis (read.v), which keeps the
    # registers of the text, and the stages then lead on to its netlist as in a plain proof. The
    # template's lines belong to the first link, where B: names the register nets of read.v.
    lines = guides + [f"middle read read.v {top}", "chain read", "link A read"] + body + pairs + ["link read B"]
    with open(hints, "w") as text:
        text.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
