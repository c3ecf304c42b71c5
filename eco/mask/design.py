#!/usr/bin/env python3
"""Design file of the patched copies"""

import argparse
import json
import os
import sys


def moved(path, sources):
    """Return a released source path as its patched copy's path."""
    for folder in ("rtl", "tb", "model"):
        if path == folder or path.startswith(folder + "/"):
            return os.path.join(sources, path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the released design file")
    parser.add_argument("--sources", required=True, help="folder of the patched copies of rtl, tb and model")
    parser.add_argument("--runs", required=True, help="the patched bench's runs, one plusargs entry a line")
    parser.add_argument("--cases", help="folder of the patched bench's own vectors")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.runs) as handle:
        runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not runs or len(runs) > 12:
        sys.exit(f"design: FAIL: {args.runs} gives {len(runs)} runs, the bench takes 1 to 12")

    # Point every source at its copy
    design["files"] = [moved(path, args.sources) for path in design["files"]]
    design["inc"] = [moved(path, args.sources) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.sources) for path in bench["files"]]
    bench["inc"] = [moved(path, args.sources) for path in bench["inc"]]
    if args.cases and os.path.isdir(args.cases) and args.cases not in bench["data"]:
        bench["data"] = bench["data"] + [args.cases]
    bench["plusargs"] = runs
    design["model"] = moved(design["model"], args.sources)

    # Every file named must exist
    missing = [path for path in design["files"] + bench["files"] + [design["model"]] if not os.path.isfile(path)]
    if missing:
        sys.exit(f"design: FAIL: {len(missing)} files are missing, e.g. {missing[:3]}")

    with open(args.out + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(args.out + ".new", args.out)
    print(f"design: {args.out}, {len(design['files'])} RTL files and {len(runs)} bench runs from {args.sources}")


if __name__ == "__main__":
    main()
