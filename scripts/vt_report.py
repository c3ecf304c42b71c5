#!/usr/bin/env python3
"""Vt and leakage report of a level after the leakage ECO"""

import argparse
import re
import sys

from vt_mix import FLAVOURS, SKIPPED, read_components

VTS = ("RVT", "LVT", "SLVT")
LEAKAGE_KINDS = ("RVT", "LVT", "SLVT", "SRAM", "macros")
SCENES = (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"))


def read_sizes(paths):
    """Return the area in um2 of every macro that the LEF files define."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"] and words[2] == "BY":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def count_mix(def_file, sizes):
    """Count cells and area by flavour, taps, fill, decap and ties aside, and the macros apart."""
    counts = {vt: 0 for vt in VTS}
    areas = {vt: 0.0 for vt in VTS}
    macros = {}
    for master in read_components(def_file):
        if master not in sizes:
            raise ValueError(f"{def_file}: no LEF gives the size of {master}")
        found = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL|SRAM)", master)
        if not found:
            macros[master] = macros.get(master, 0) + 1
            continue
        if found[1].startswith(SKIPPED):
            continue
        flavour = FLAVOURS[found[2]]
        if flavour not in counts:
            raise ValueError(f"{def_file}: {master} is of no flavour that the report counts")
        counts[flavour] += 1
        areas[flavour] += sizes[master]
    if sum(counts.values()) == 0:
        raise ValueError(f"{def_file}: no standard cells found")
    return counts, areas, macros


def read_leakage(path, level):
    """Read the leakage by kind and the level's figures from a passed leakage session."""
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^PASS leakage ", text, re.M) or re.search(r"^FAIL ", text, re.M):
        raise ValueError(f"{path}: the leakage session did not pass")
    sums = {}
    for kind, value in re.findall(rf"^leakage: {level} TT, (\w+)\s+([-0-9.]+) uW", text, re.M):
        sums[kind] = float(value)
    missing = [kind for kind in LEAKAGE_KINDS if kind not in sums]
    if missing:
        raise ValueError(f"{path}: no leakage line for {', '.join(missing)}")
    for figure in ("cells", "total"):
        found = re.search(rf"^FIGURE leakage_{figure}_uw {level} ([-0-9.]+)$", text, re.M)
        if not found:
            raise ValueError(f"{path}: no FIGURE leakage_{figure}_uw for {level}")
        sums[figure] = float(found[1])
    return sums


def read_eco_log(path):
    """Read the worst slacks before and after the swaps, the keep-list, the swaps and the run time."""
    with open(path) as handle:
        text = handle.read()
    slacks = {}
    for stage, mode, corner, setup, hold in re.findall(
            r"^eco: (start|end), (func|shift) (SS|FF) setup (\S+) ps, hold (\S+) ps$", text, re.M):
        slacks[(stage, mode, corner)] = (float(setup), float(hold))
    missing = [f"{stage} {mode} {corner}" for stage in ("start", "end") for mode, corner in SCENES
               if (stage, mode, corner) not in slacks]
    if missing:
        raise ValueError(f"{path}: no slack for {', '.join(missing)}")
    lines = {}
    for key, pattern in (("margins", r"^eco: margins (.*)$"), ("keep", r"^eco: keep (.*)$"), ("candidates", r"^eco: (\d+) LVT and SLVT cells outside"),
                         ("made", r"^eco: (\d+) cells swapped"), ("stand", r"^eco: \d+ swaps taken back in repair, (\d+) stand$"),
                         ("kinds", r"^eco: swaps by kind: (.*)$"), ("time", r"^eco: finished in (\d+) s$")):
        found = re.search(pattern, text, re.M)
        if not found:
            raise ValueError(f"{path}: no line matches {pattern}")
        lines[key] = found[1]
    return slacks, lines


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--before-def", required=True, help="the closed level's routed DEF")
    parser.add_argument("--after-def", required=True, help="the ECO's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEFs that size every master")
    parser.add_argument("--before-leakage", required=True, help="leakage session log on the closed level's views")
    parser.add_argument("--after-leakage", required=True, help="leakage session log on the ECO's views")
    parser.add_argument("--eco-log", required=True)
    parser.add_argument("--max-slvt", type=float, required=True, help="percent of the cells")
    parser.add_argument("--min-rvt", type=float, required=True, help="percent of the cells")
    parser.add_argument("--block", nargs=4, action="append", default=[],
                        metavar=("NAME", "COUNT", "BEFORE_LOG", "AFTER_LOG"),
                        help="a hardened block's leakage sessions, counted COUNT times in the partition's total")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    level = args.level

    # Read the inputs
    print(f"vt report: {level}: reading the layouts, leakage sessions and ECO log")
    try:
        sizes = read_sizes(args.lef)
        mix = {"before": count_mix(args.before_def, sizes), "after": count_mix(args.after_def, sizes)}
        leakage = {"before": read_leakage(args.before_leakage, level),
                   "after": read_leakage(args.after_leakage, level)}
        blocks = []
        for name, count, before_log, after_log in args.block:
            blocks.append((name, int(count), read_leakage(before_log, name), read_leakage(after_log, name)))
        slacks, eco = read_eco_log(args.eco_log)
    except (OSError, ValueError) as error:
        print(f"FAIL vt report: {level}: {error}")
        return 1

    lines = [f"Vt and leakage report of {level} after the leakage ECO", ""]
    add = lines.append

    # Vt mix by cell count and area
    add("Vt mix")
    add("Standard cells without taps, fill, decap and ties, before the ECO (closed routed layout) and after it.")
    add("")
    add(f"{'Vt':6s} {'cells before':>12s} {'%':>6s} {'um2 before':>11s} {'%':>6s}"
        f" {'cells after':>12s} {'%':>6s} {'um2 after':>11s} {'%':>6s}")
    totals = {}
    for stage in ("before", "after"):
        counts, areas, _ = mix[stage]
        totals[stage] = (sum(counts.values()), sum(areas.values()))
    for vt in VTS:
        row = f"{vt:6s}"
        for stage in ("before", "after"):
            counts, areas, _ = mix[stage]
            cells, area = totals[stage]
            row += (f" {counts[vt]:12d} {share(counts[vt], cells):6.1f} {areas[vt]:11.1f}"
                    f" {share(areas[vt], area):6.1f}")
        add(row)
    add(f"{'total':6s} {totals['before'][0]:12d} {'':6s} {totals['before'][1]:11.1f} {'':6s}"
        f" {totals['after'][0]:12d} {'':6s} {totals['after'][1]:11.1f}")
    macros = mix["after"][2]
    if macros:
        add("Macros and blocks, not counted above: " + ", ".join(f"{count} {name}" for name, count in sorted(macros.items())))
    add("")

    # Judge the mix
    failed = False
    verdicts = []
    for stage in ("before", "after"):
        counts, _, _ = mix[stage]
        cells = totals[stage][0]
        slvt = share(counts["SLVT"], cells)
        rvt = share(counts["RVT"], cells)
        good = slvt <= args.max_slvt and rvt >= args.min_rvt
        verdict = "within" if good else "outside"
        verdicts.append(f"{stage} the ECO: SLVT {slvt:.1f} % (at most {args.max_slvt:g} %), "
                        f"RVT {rvt:.1f} % (at least {args.min_rvt:g} %), {verdict} the mix")
        if stage == "after":
            if slvt > args.max_slvt:
                print(f"FAIL vt mix {level} after the ECO: SLVT {slvt:.1f} % above {args.max_slvt:g} %")
                failed = True
            if rvt < args.min_rvt:
                print(f"FAIL vt mix {level} after the ECO: RVT {rvt:.1f} % below {args.min_rvt:g} %")
                failed = True
            if good:
                print(f"PASS vt mix {level} after the ECO: SLVT {slvt:.1f} %, RVT {rvt:.1f} %")
    lines.extend(verdicts)
    add("Only the mix after the ECO is judged, and the report fails where it is outside.")
    add("")

    # Leakage at TT
    add("Leakage at TT (uW)")
    add("From the project's leakage session on the level's routed netlist and parasitics, before the ECO on the")
    add("closed level's views and after it on the ECO's views.")
    add("")
    add(f"{'':34s} {'before':>10s} {'after':>10s} {'change':>10s} {'%':>7s}")

    def leakage_row(label, before, after):
        change = after - before
        add(f"{label:34s} {before:10.3f} {after:10.3f} {change:+10.3f} {share(change, before):+7.1f}")

    for vt in VTS:
        leakage_row(f"{vt} cells", leakage["before"][vt], leakage["after"][vt])
    leakage_row(f"{level} cells", leakage["before"]["cells"], leakage["after"]["cells"])
    has_memories = leakage["before"]["macros"] > 0.0 or leakage["after"]["macros"] > 0.0
    if has_memories:
        leakage_row("memories (estimate)", leakage["before"]["macros"], leakage["after"]["macros"])
        leakage_row(f"{level} with memories", leakage["before"]["total"], leakage["after"]["total"])
    partition_before = leakage["before"]["total"]
    partition_after = leakage["after"]["total"]
    for name, count, before, after in blocks:
        leakage_row(f"{count} x {name} cells", count * before["cells"], count * after["cells"])
        partition_before += count * before["total"]
        partition_after += count * after["total"]
    if blocks:
        leakage_row("partition", partition_before, partition_after)
    add("")
    if has_memories:
        add("The memories' figure is an estimate: it is the leakage of the kit's typical-only Liberty models of")
        add("the fakeram macros, which the ECO does not change.")
    if blocks:
        add("Each block counts with its own report's figures, the same for every copy.")
    if has_memories or blocks:
        add("")
    print(f"vt report: {level}: cells {leakage['before']['cells']:.3f} uW before, "
          f"{leakage['after']['cells']:.3f} uW after the ECO")

    # Worst slack in each mode and corner
    add("Worst slack (ps)")
    add("From the ECO's own timing session on the closed level's extracted parasitics, before and after the swaps.")
    if blocks:
        add("The blocks are timed by their own ECO's timing models in both columns.")
    add("")
    add(f"{'mode':6s} {'corner':6s} {'setup before':>12s} {'after':>8s} {'change':>8s}"
        f" {'hold before':>12s} {'after':>8s} {'change':>8s}")
    for mode, corner in SCENES:
        setup_before, hold_before = slacks[("start", mode, corner)]
        setup_after, hold_after = slacks[("end", mode, corner)]
        add(f"{mode:6s} {corner:6s} {setup_before:12.1f} {setup_after:8.1f} {setup_after - setup_before:+8.1f}"
            f" {hold_before:12.1f} {hold_after:8.1f} {hold_after - hold_before:+8.1f}")
    add("")

    # Keep-list and swaps
    add("ECO")
    add(f"Margins kept on every path through a swapped cell: {eco['margins']}")
    add(f"Kept: {eco['keep']}")
    add(f"Candidates: {eco['candidates']} LVT and SLVT cells outside the keep-list")
    add(f"Swaps: {eco['stand']} stand of {eco['made']} made, the rest taken back in repair ({eco['kinds']})")
    add(f"Run time of the ECO session: {eco['time']} s")
    add("")

    # Sources
    add("Sources")
    for label, path in (("closed layout", args.before_def), ("ECO layout", args.after_def),
                        ("leakage before", args.before_leakage), ("leakage after", args.after_leakage),
                        ("ECO log", args.eco_log)):
        add(f"{label:15s} {path}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"vt report: {level}: written to {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
