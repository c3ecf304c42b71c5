#!/usr/bin/env python3
"""Threshold-voltage mix of a placed level"""

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SKIPPED = ("TAPCELL", "FILLER", "DECAP", "TIE")


def read_components(path):
    """Return the cell master of every component of a DEF, in order."""
    masters = []
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if inside and words[0] == "-":
                masters.append(words[2])
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if len(masters) != declared:
        raise ValueError(f"{path}: {len(masters)} components read, {declared} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--max-slvt", type=float, help="fail above this share of SLVT cells, in percent")
    parser.add_argument("--min-rvt", type=float, help="fail below this share of RVT cells, in percent")
    args = parser.parse_args()

    # Count standard cells by flavour
    counts = {name: 0 for name in FLAVOURS.values()}
    macros = 0
    for master in read_components(args.def_file):
        found = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL|SRAM)", master)
        if not found:
            macros += 1
            continue
        if found[1].startswith(SKIPPED):
            continue
        counts[FLAVOURS[found[2]]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt mix: {args.level}: no standard cells found in {args.def_file}")
        return 1

    # Report shares
    shares = {name: 100.0 * count / total for name, count in counts.items()}
    print(f"vt mix: {args.level}: {total} cells (taps, fill, decap and ties aside), {macros} macros or blocks")
    for name, count in counts.items():
        print(f"vt mix: {args.level}: {name:5s} {count:7d} {shares[name]:6.1f} %")

    # Hold to the limits where given
    failed = False
    if args.max_slvt is not None and shares["SLVT"] > args.max_slvt:
        print(f"FAIL vt mix: {args.level}: SLVT {shares['SLVT']:.1f} % above {args.max_slvt} %")
        failed = True
    if args.min_rvt is not None and shares["RVT"] < args.min_rvt:
        print(f"FAIL vt mix: {args.level}: RVT {shares['RVT']:.1f} % below {args.min_rvt} %")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
