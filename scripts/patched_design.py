#!/usr/bin/env python3
"""Writes the design file of the patched revision 1.4 sources.

The patched copy holds rtl/, model/, tb/ and tests/cases/ under one folder.
This script takes the project's design file and points its RTL, bench files,
include folders, case data and model at that copy. Everything else (clocks,
resets, specification, flow, macros) stays as it is.
"""
import argparse
import json
import os
import sys

COPIED = ("rtl", "model", "tb", "tests/cases")


def moved(path, root):
    """The path in the patched copy; fails for a path outside the copied folders."""
    if not any(path == folder or path.startswith(folder + "/") for folder in COPIED):
        raise SystemExit(f"patched_design: {path} is not in the patched copy")
    return os.path.join(root, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the project's design file")
    parser.add_argument("--root", required=True, help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.root) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.root) for path in bench["files"]]
    bench["inc"] = [moved(path, args.root) for path in bench["inc"]]
    bench["data"] = [moved(path, args.root) for path in bench["data"]]
    design["model"] = moved(design["model"], args.root)
    for path in design["files"] + bench["files"] + [design["model"]]:
        if not os.path.isfile(path):
            sys.exit(f"patched_design: {path} does not exist")
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
