#!/usr/bin/env python3
"""Vt and leakage report of a level after the leakage ECO"""

import argparse
import os
import re
import sys
import textwrap

from vt_mix import FLAVOURS, SKIPPED, read_components

VTS = ("RVT", "LVT", "SLVT")
LEAKAGE_KINDS = ("RVT", "LVT", "SLVT", "SRAM", "tap", "fill", "decap", "tie", "memory", "other")
OUTSIDE = ("tap", "fill", "decap", "tie", "SRAM", "memory", "block", "other")
PHYSICAL_ONLY = ("tap", "fill", "decap")
PHYSICAL = dict(zip(SKIPPED, ("tap", "fill", "decap", "tie")))
CLASS_NAMES = {"tap": "taps", "fill": "fill", "decap": "decap", "tie": "ties", "SRAM": "SRAM-Vt cells",
               "memory": "memories", "block": "blocks", "other": "other"}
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


def count_mix(def_file, sizes, blocks):
    """Count cells and area by flavour, and every cell outside the mix by class, with the macros by master."""
    counts = {vt: 0 for vt in VTS}
    areas = {vt: 0.0 for vt in VTS}
    outside = {name: [0, 0.0] for name in OUTSIDE}
    macros = {}
    for master in read_components(def_file):
        if master not in sizes:
            raise ValueError(f"{def_file}: no LEF gives the size of {master}")
        found = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL|SRAM)", master)
        if not found:
            macros[master] = macros.get(master, 0) + 1
            kind = "block" if master in blocks else "memory" if master.startswith("fakeram") else "other"
        elif found[1].startswith(SKIPPED):
            kind = next(PHYSICAL[prefix] for prefix in SKIPPED if found[1].startswith(prefix))
        else:
            flavour = FLAVOURS[found[2]]
            if flavour not in counts:
                raise ValueError(f"{def_file}: {master} is of no flavour that the report counts")
            counts[flavour] += 1
            areas[flavour] += sizes[master]
            continue
        outside[kind][0] += 1
        outside[kind][1] += sizes[master]
    if sum(counts.values()) == 0:
        raise ValueError(f"{def_file}: no standard cells found")
    return counts, areas, macros, outside


def read_leakage(path, level):
    """Read the leakage and cell count by class, the level's figures, and the session's corner and activity."""
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^PASS leakage ", text, re.M) or re.search(r"^FAIL ", text, re.M):
        raise ValueError(f"{path}: the leakage session did not pass")
    sums = {}
    cells = {}
    for kind, count, value in re.findall(rf"^leakage: {level} TT, (\w+)\s+(\d+) cells\s+([-0-9.]+) uW", text, re.M):
        sums[kind] = float(value)
        cells[kind] = int(count)
    missing = [kind for kind in LEAKAGE_KINDS if kind not in sums]
    if missing:
        raise ValueError(f"{path}: no leakage line for {', '.join(missing)}")
    for figure in ("cells", "total"):
        found = re.search(rf"^FIGURE leakage_{figure}_uw {level} ([-0-9.]+)$", text, re.M)
        if not found:
            raise ValueError(f"{path}: no FIGURE leakage_{figure}_uw for {level}")
        sums[figure] = float(found[1])
    session = {"cells": cells, "blocks": {}, "libraries": []}
    for count, master in re.findall(rf"^leakage: {level} TT, block\s+(\d+) cells of (\S+),", text, re.M):
        session["blocks"][master] = int(count)
    for key, pattern in (("corner", r"corner: (.*)"), ("activity", r"activity: (.*)"), ("pins", r"pin activity: (.*)"),
                         ("models", r"Liberty models of physical cells: (.*)")):
        found = re.search(rf"^leakage: {level} TT, {pattern}$", text, re.M)
        if not found:
            raise ValueError(f"{path}: no line for the session's {key}")
        session[key] = found[1]
    session["models"] = {kind: int(count) for kind, count in re.findall(r"(\w+) (\d+)", session["models"])}
    for path_name, stated, groups, fixed in re.findall(
            rf"^liberty: {level} TT, (\S+): .*?, (\d+) of (\d+) leakage groups conditioned on a pin state \(when\), "
            r"(\d+) cell_leakage_power$", text, re.M):
        session["libraries"].append((path_name, int(stated), int(groups), int(fixed)))
    if not session["libraries"]:
        raise ValueError(f"{path}: no Liberty file named")
    return sums, session


def check_counts(stage, level, mix, session):
    """Hold the session's cells to the layout's, class by class, and the layout-only cells to having no model."""
    counts, _, _, outside = mix
    layout = dict(counts)
    layout.update({kind: outside[kind][0] for kind in OUTSIDE})
    for kind in ("RVT", "LVT", "SLVT", "SRAM", "tap", "tie", "memory", "other"):
        if session["cells"].get(kind, 0) != layout[kind]:
            raise ValueError(f"{level} {stage} the ECO: the layout has {layout[kind]} {kind} cells, "
                             f"the leakage session {session['cells'].get(kind, 0)}")
    if sum(session["blocks"].values()) != layout["block"]:
        raise ValueError(f"{level} {stage} the ECO: the layout has {layout['block']} block instances, "
                         f"the leakage session {sum(session['blocks'].values())}")
    for kind in ("fill", "decap"):
        left_out = layout[kind] - session["cells"][kind]
        if left_out < 0:
            raise ValueError(f"{level} {stage} the ECO: the leakage session has more {kind} cells than the layout")
        if left_out > 0 and session["models"].get(kind, 1) != 0:
            raise ValueError(f"{level} {stage} the ECO: {left_out} {kind} cells are outside the netlist, "
                             f"but the Liberty files model {kind} cells")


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
        leakage = {}
        sessions = {}
        for stage, path in (("before", args.before_leakage), ("after", args.after_leakage)):
            leakage[stage], sessions[stage] = read_leakage(path, level)
        block_masters = {name for name, *_ in args.block}
        for session in sessions.values():
            block_masters.update(session["blocks"])
        mix = {"before": count_mix(args.before_def, sizes, block_masters),
               "after": count_mix(args.after_def, sizes, block_masters)}
        blocks = []
        for name, count, before_log, after_log in args.block:
            blocks.append((name, int(count), read_leakage(before_log, name)[0], read_leakage(after_log, name)[0]))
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
        counts, areas, _, _ = mix[stage]
        totals[stage] = (sum(counts.values()), sum(areas.values()))
    for vt in VTS:
        row = f"{vt:6s}"
        for stage in ("before", "after"):
            counts, areas, _, _ = mix[stage]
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
        counts, _, _, _ = mix[stage]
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

    # Hold the leakage sessions to the layouts
    # The mix is judged first, so that a spoiled layout still shows its own verdict.
    consistent = True
    for stage in ("before", "after"):
        try:
            check_counts(stage, level, mix[stage], sessions[stage])
        except ValueError as error:
            print(f"FAIL vt report: {error}")
            consistent = False
    for key in ("corner", "activity", "libraries"):
        if sessions["before"][key] != sessions["after"][key]:
            print(f"FAIL vt report: {level}: the leakage sessions before and after the ECO differ in their {key}")
            consistent = False
    if not consistent:
        return 1

    # Leakage at TT
    add("Leakage at TT (uW)")
    add("From the project's leakage session on the level's routed netlist and parasitics, before the ECO on the")
    add("closed level's views and after it on the ECO's views, with the activity and corner given below.")
    add("")
    add(f"{'':34s} {'before':>10s} {'after':>10s} {'change':>10s} {'%':>7s}")

    def leakage_row(label, before, after):
        change = after - before
        add(f"{label:34s} {before:10.3f} {after:10.3f} {change:+10.3f} {share(change, before):+7.1f}")

    for vt in VTS:
        leakage_row(f"{vt} cells", leakage["before"][vt], leakage["after"][vt])
    leakage_row(f"{level} cells", leakage["before"]["cells"], leakage["after"]["cells"])
    has_memories = leakage["before"]["memory"] > 0.0 or leakage["after"]["memory"] > 0.0
    if has_memories:
        leakage_row("memories (estimate)", leakage["before"]["memory"], leakage["after"]["memory"])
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

    # Every cell by class
    add("Every cell")
    add("Every component of the layout, the Vt mix and each class outside it, with its area and its leakage at TT")
    add("from the same sessions.")
    add("")
    add(f"{'':16s} {'before':>31s}   {'after':>31s}")
    add(f"{'class':16s} {'cells':>9s} {'um2':>10s} {'uW':>10s}   {'cells':>9s} {'um2':>10s} {'uW':>10s}")
    rows = []
    for vt in VTS:
        rows.append((vt, {stage: (mix[stage][0][vt], mix[stage][1][vt], leakage[stage][vt]) for stage in mix}))
    rows.append(("Vt mix", {stage: (totals[stage][0], totals[stage][1], sum(leakage[stage][vt] for vt in VTS))
                            for stage in mix}))
    for kind in OUTSIDE:
        figures = {}
        for stage in mix:
            count, area = mix[stage][3][kind]
            power = leakage[stage].get(kind, 0.0)
            figures[stage] = (count, area, None if kind == "block" and count else power)
        rows.append((CLASS_NAMES[kind], figures))
    every = {stage: (sum(figures[stage][0] for label, figures in rows if label not in VTS),
                     sum(figures[stage][1] for label, figures in rows if label not in VTS),
                     sum(figures[stage][2] or 0.0 for label, figures in rows if label not in VTS)) for stage in mix}
    rows.append(("every cell", every))
    for label, figures in rows:
        row = f"{label:16s}"
        for stage in ("before", "after"):
            count, area, power = figures[stage]
            row += f" {count:9d} {area:10.1f} " + ("own report" if power is None else f"{power:10.3f}") + "   "
        add(row.rstrip())
    add("")
    session = sessions["after"]

    def paragraph(text):
        lines.extend(textwrap.wrap(text, 108))

    unmodelled = [CLASS_NAMES[kind] for kind in PHYSICAL_ONLY if session["models"].get(kind, 0) == 0]
    note = ""
    if unmodelled:
        named = unmodelled[0] if len(unmodelled) == 1 else f"{', '.join(unmodelled[:-1])} or {unmodelled[-1]}"
        note = f"The kit has no Liberty model for {named}, so their leakage is not modelled and counts as zero. "
    note += "Fill and decap are in the layout only, not in the netlist that the session reads. "
    if any(mix[stage][3]["block"][0] for stage in mix):
        note += "Blocks count in their own level's report. "
    paragraph(note + "The total is the level's cells with the memories, as in the table above.")
    add("")

    # Activity
    standard = [entry for entry in session["libraries"] if os.path.basename(entry[0]).startswith("asap7sc7p5t_")]
    fixed = [os.path.basename(entry[0]) for entry in session["libraries"] if entry[3] > 0]
    add("Activity")
    paragraph(f"Leakage session: {session['activity']}. Pins of the level's cells by the source of their activity: "
              f"{session['pins']}. A pin that no activity reaches is taken as always low.")
    paragraph(f"In the {len(standard)} standard-cell Liberty files, {sum(entry[1] for entry in standard)} of "
              f"{sum(entry[2] for entry in standard)} leakage groups hold for one state of a cell's pins (when). "
              "The timer weighs each state by the duties of its pins, taken as independent, and uses a group "
              "without a condition only for a cell that has no other. The figures above therefore hold for this "
              "activity, and a power run with a workload's activity gives other figures for the same cells. "
              + (f"A fixed figure (cell_leakage_power), whatever the activity, comes from {', '.join(fixed)}."
                 if fixed else "No file gives a fixed figure (cell_leakage_power)."))
    add("")

    # Corner and Liberty files
    add("Corner and Liberty files")
    paragraph(f"TT, {session['corner']}. The timer takes leakage from the tables as characterized, with no "
              "scaling to another voltage or temperature.")
    for path, *_ in session["libraries"]:
        add(f"  {path}")
    add("")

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
