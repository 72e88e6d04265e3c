#!/usr/bin/env python3
import argparse
import json
import os
import sys


def fail(reason):
    print(f"localize_design_json: FAIL: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(
        description="Write ROOT.new/design.json from a design JSON, with each file that the copy in ROOT.new "
        "holds named under ROOT and every other file left as the project names it.")
    parser.add_argument("design", help="design JSON with paths relative to the project")
    parser.add_argument("root", help="source folder that the copy in ROOT.new will replace")
    args = parser.parse_args()

    # The copy is staged beside the folder and moved in afterwards, so paths are tested there but written
    # under the folder's final name.
    staging = args.root + ".new"

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        groups = (design, design["bench"])
        names = [name for group in groups for name in group["files"]]
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")
    except (KeyError, TypeError) as error:
        fail(f"{args.design} has no file list {error}")

    def in_copy(name):
        return os.path.exists(os.path.join(staging, name))

    # MISSING FILES
    missing = [name for name in names if not in_copy(name) and not os.path.exists(name)]
    if missing:
        fail(f"{args.design} names files that neither {staging} nor the project holds: {' '.join(missing)}")

    # PATHS INTO THE COPY
    for group in groups:
        group["files"] = [os.path.join(args.root, name) if in_copy(name) else name for name in group["files"]]

    with open(os.path.join(staging, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)


if __name__ == "__main__":
    main()
