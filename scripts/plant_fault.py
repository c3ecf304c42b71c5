#!/usr/bin/env python3
"""Spoiled copies of layout views, to see the sign-off scripts fail"""

import argparse
import re
import sys


def spef_scale(source, target, pattern, factor):
    """Multiply the ground capacitance and the resistance of the first net that matches."""
    names = {}
    mapping = False
    net = None
    section = None
    scaled = []
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            head = words[0] if words else ""
            if head == "*NAME_MAP":
                mapping = True
            elif head[:1] == "*" and head[1:2].isalpha():
                mapping = False
            if mapping and len(words) == 2 and head[1:].isdigit():
                names[head] = words[1]
            if head == "*D_NET":
                name = names.get(words[1], words[1])
                net = name if not scaled and re.fullmatch(pattern, name) else None
                if net:
                    scaled.append(net)
                    line = f"*D_NET {words[1]} {float(words[2]) * factor:g}\n"
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                net = None
                section = None
            elif net and section == "*CAP" and len(words) == 3:
                line = f"{words[0]} {words[1]} {float(words[2]) * factor:g}\n"
            elif net and section == "*RES" and len(words) == 4:
                line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * factor:g}\n"
            writer.write(line)
    return f"{len(scaled)} nets scaled by {factor:g}: {scaled[:5]}"


def def_shift(source, target, component, dx_um):
    """Move one placed component east by dx_um."""
    moved = 0
    with open(source) as reader, open(target, "w") as writer:
        dbu = None
        for line in reader:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            if len(words) > 7 and words[0] == "-" and words[1] == component and words[3] == "+" and words[5] == "(":
                words[6] = str(int(words[6]) + round(dx_um * dbu))
                line = "    " + " ".join(words) + "\n"
                moved += 1
            writer.write(line)
    if moved != 1:
        raise ValueError(f"{component} found {moved} times as a placed component of {source}")
    return f"{component} moved {dx_um} um east"


def def_masters(source, target, old, new):
    """Give every component whose master ends in old the master ending in new."""
    changed = 0
    inside = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and len(words) > 2 and words[0] == "-" and words[2].endswith(old):
                line = line.replace(f" {words[2]} ", f" {words[2][:-len(old)]}{new} ", 1)
                changed += 1
            writer.write(line)
    if changed == 0:
        raise ValueError(f"no master of {source} ends in {old}")
    return f"{changed} components changed from *{old} to *{new}"


def verilog_tap(source, target, net):
    """Connect the D pin of the first scan flop to another net."""
    with open(source) as reader:
        text = reader.read()
    pattern = re.compile(r"(SDFH\w+\s+(\S+)\s*\((?:(?!;).)*?\.D\()([^)]*)(\))", re.DOTALL)
    match = pattern.search(text)
    if not match:
        return "0 nets"
    with open(target, "w") as writer:
        writer.write(text[:match.start(3)] + net + text[match.end(3):])
    return f"1 net changed: {match.group(2)}/D from {match.group(3).strip()} to {net}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=("spef-scale", "def-shift", "def-masters", "verilog-tap"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net", help="regular expression of the net to scale, the first match")
    parser.add_argument("--factor", type=float)
    parser.add_argument("--component")
    parser.add_argument("--dx", type=float, help="um")
    parser.add_argument("--old")
    parser.add_argument("--new")
    args = parser.parse_args()

    if args.fault == "spef-scale":
        detail = spef_scale(args.source, args.target, args.net, args.factor)
    elif args.fault == "def-shift":
        detail = def_shift(args.source, args.target, args.component, args.dx)
    elif args.fault == "def-masters":
        detail = def_masters(args.source, args.target, args.old, args.new)
    else:
        detail = verilog_tap(args.source, args.target, args.net)
    if detail.startswith("0 nets"):
        print(f"plant fault: {args.fault} changed nothing in {args.source}")
        return 1
    print(f"plant fault: {args.fault} in {args.target}: {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
