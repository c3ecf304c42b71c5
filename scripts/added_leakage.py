#!/usr/bin/env python3
"""Leakage goal of a changed top: the released top's sign-off figure plus the added cells' own leakage

A cell's own leakage is taken at its worst state: the largest leakage_power value (or cell_leakage_power) that
the kit's TT Liberty gives it. Whatever the activity of the workload, the added cells cannot leak more than
that sum, so a top whose released cells are unchanged meets the goal. Cells are those of the COMPONENTS
section; an added cell is one whose instance name is not in the released DEF. Fillers and tap cells carry no
leakage and are counted apart. A released cell whose master changed (a threshold swap) is counted at its new
master's worst state, which bounds what the swap adds.

Prints the added cells by master and the goal in mW, rounded up to the fourth decimal.
"""

import argparse
import collections
import gzip
import math
import re
import sys

UNITS = {"1pW": 1e-6, "1nW": 1e-3, "1uW": 1.0, "1mW": 1e3}


def fail(message):
    sys.exit(f"FAIL added_leakage: {message}")


def read_components(path):
    cells = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match.group(1)] = match.group(2)
    fail(f"{path}: no COMPONENTS section")


def read_liberty(paths):
    """Return cell -> worst-state leakage in uW."""
    worst = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
        if not unit or unit.group(1) not in UNITS:
            fail(f"{path}: leakage unit not understood")
        scale = UNITS[unit.group(1)]
        pieces = re.split(r"\n\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{", text)
        for index in range(1, len(pieces), 2):
            name, body = pieces[index], pieces[index + 1]
            values = [float(value) for value in re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*([-0-9.eE+]+)", body)]
            values += [float(value) for value in re.findall(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)", body)]
            if values:
                worst[name] = max(worst.get(name, 0.0), max(values) * scale)
    if not worst:
        fail("no cell with leakage in the Liberty files")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--released-def", required=True)
    parser.add_argument("--def", dest="changed_def", required=True)
    parser.add_argument("--released-mw", type=float, required=True, help="the released top's sign-off leakage")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's TT Liberty files")
    args = parser.parse_args()
    released = read_components(args.released_def)
    changed = read_components(args.changed_def)
    removed = [name for name, master in released.items()
               if name not in changed and not master.startswith(("FILLER", "TAPCELL", "DECAP"))]
    if removed:
        fail(f"{len(removed)} released cells are gone, such as {removed[0]}")
    worst = read_liberty(args.liberty)
    masters = collections.Counter()
    apart = collections.Counter()
    total = 0.0
    for name, master in changed.items():
        if name in released:
            continue
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            apart[master] += 1
            continue
        if master not in worst:
            fail(f"added cell {name} of master {master} has no leakage in the Liberty files")
        masters[master] += 1
        total += worst[master]
    swapped = collections.Counter()
    swapped_total = 0.0
    for name, master in changed.items():
        if name not in released or released[name] == master or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if master not in worst:
            fail(f"swapped cell {name} of master {master} has no leakage in the Liberty files")
        swapped[master] += 1
        swapped_total += worst[master]
    print(f"added_leakage: {sum(masters.values())} cells added, worst-state leakage {total:.3f} uW at TT; "
          f"{sum(apart.values())} fillers and taps apart")
    for master, count in sorted(masters.items(), key=lambda item: -item[1] * worst[item[0]]):
        print(f"added_leakage:   {master:28s} {count:5d}  {count * worst[master]:8.3f} uW")
    print(f"added_leakage: {sum(swapped.values())} released cells changed their master, worst-state leakage "
          f"{swapped_total:.3f} uW at TT")
    for master, count in sorted(swapped.items(), key=lambda item: -item[1] * worst[item[0]]):
        print(f"added_leakage:   {master:28s} {count:5d}  {count * worst[master]:8.3f} uW")
    total += swapped_total
    goal = math.ceil((args.released_mw + total / 1000.0) * 1e4) / 1e4
    print(f"added_leakage: goal {goal:.4f} mW = released {args.released_mw:.4f} mW + {total / 1000.0:.4f} mW, "
          f"rounded up")


if __name__ == "__main__":
    main()
