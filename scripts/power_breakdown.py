#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.005
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CELL_PARTS = ("clock network", "registers", "other logic", "fill and taps")
RUN_FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
               "combinational_power_mw", "leakage_power_mw")


class Unreadable(Exception):
    pass


def merge(config, other):
    """Add the tables and lists of an included file to a configuration."""
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(config.get(key), dict):
            merge(config[key], value)
        elif isinstance(value, list) and isinstance(config.get(key), list):
            config[key] = value + config[key]
        else:
            config.setdefault(key, value)


def read_config(path, root):
    """Merge a sign-off configuration with the files it includes."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge(config, read_config(root / name, root))
    return config


def read_instances(path):
    """Return one row per instance of the power tool's table, in watts."""
    rows = []
    with open(path, newline="") as handle:
        table = csv.reader(handle, delimiter="\t")
        header = next(table, None)
        if header is None:
            raise Unreadable(f"{path}: empty")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Unreadable(f"{path}: no column {', '.join(missing)}")
        place = [header.index(name) for name in COLUMNS]
        for number, fields in enumerate(table, start=2):
            if len(fields) != len(header):
                raise Unreadable(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = [float(fields[index]) for index in place[2:]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: not a number in {fields}") from None
            rows.append((fields[place[0]], fields[place[1]], *values))
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def read_groups(path):
    """Return the clock-network and register instances that the power tool grouped."""
    groups = {"clock": set(), "sequential": set()}
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in groups:
                groups[words[1]].add(words[2])
            elif len(words) == 4 and words[0] == "CLOCK":
                continue
            elif words == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not finished:
        raise Unreadable(f"{path}: the script did not finish")
    return groups


def own_run(notes, name, report):
    """Return a hardened block's own run figure in mW if the run counted it, else None."""
    for note in notes:
        found = re.fullmatch(rf"each {re.escape(name)} counts with the ([0-9.]+) mW of its own run", note)
        if not found:
            continue
        figure = json.loads(report.read_text())["figures"]["power_mw"]
        if abs(figure - float(found[1])) > 0.0005:
            raise Unreadable(f"{report}: {figure:.4f} mW, the run's note says {found[1]} mW")
        return figure
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="the level's sign-off folder, such as build/signoff/ttp_top")
    parser.add_argument("--config", type=Path, required=True, help="the level's sign-off configuration")
    parser.add_argument("--blocks", type=Path, default=Path("build/signoff"),
                        help="folder of the hardened blocks' own runs")
    args = parser.parse_args()
    root = Path.cwd()
    level = args.run.name

    try:
        # Read the run and its configuration
        report = json.loads((args.run / "report.json").read_text())
        level = report.get("name", level)
        config = read_config(args.config, root)
        print(f"power breakdown: {level}: run {args.run}, configuration {args.config}")
        power = report["checks"]["power"]
        figures = {name: entry["value"] for name, entry in power["figures"].items()}
        missing = [name for name in RUN_FIGURES if name not in figures]
        if missing:
            raise Unreadable(f"{args.run / 'report.json'}: no figure {', '.join(missing)}")
        print(f"power breakdown: {level}: run total {figures['power_mw']:.3f} mW in report.json")
        rows = read_instances(args.run / "power" / "instances.tsv")
        print(f"power breakdown: {level}: {len(rows)} instances in power/instances.tsv")
        groups = read_groups(args.run / "power" / "clocks.log")
        print(f"power breakdown: {level}: {len(groups['clock'])} clock-network and "
              f"{len(groups['sequential'])} register instances in power/clocks.log")

        # Name what each macro adds on top of its Liberty power
        added = dict(config.get("power", {}).get("macro_mw", {}))
        blocks = {}
        for macro in config.get("macro", []):
            name = macro["name"]
            source = "power.macro_mw" if name in added else "nothing set"

            # Take a block's own run where the run's note says so, since the configuration may
            # have changed after the run
            if "gds" in macro:
                report_path = Path(macro.get("report", args.blocks / name / "report.json"))
                figure = own_run(power.get("notes", []), name, report_path)
                if figure is not None:
                    added[name], source = figure, "own run"
                blocks[name] = source
            added.setdefault(name, 0.0)
            print(f"power breakdown: {level}: {name} adds {added[name]:.3f} mW a copy ({source})")
    except (OSError, KeyError, ValueError, Unreadable) as error:
        print(f"FAIL power breakdown: {level}: {type(error).__name__}: {error}")
        return 1

    # Sort every instance into its part
    parts = {}
    names = set()
    copies = dict.fromkeys(added, 0)
    for instance, cell, internal, switching, leakage, total in rows:
        names.add(instance)
        if cell in copies:
            copies[cell] += 1
        if cell in blocks:
            key = ("block", instance)
        elif cell in added:
            key = ("memory", cell)
        elif instance in groups["clock"]:
            key = ("cells", "clock network")
        elif instance in groups["sequential"]:
            key = ("cells", "registers")
        elif cell.startswith(PHYSICAL):
            key = ("cells", "fill and taps")
        else:
            key = ("cells", "other logic")
        part = parts.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        extra = added.get(cell, 0.0) * 1e-3
        for index, value in enumerate((1, internal, switching, leakage, total, extra)):
            part[index] += value

    # Check that the grouping saw the same netlist
    failed = False
    unseen = (groups["clock"] | groups["sequential"]) - names
    if unseen:
        print(f"FAIL power breakdown: {level}: {len(unseen)} grouped instances are not in the table, "
              f"such as {sorted(unseen)[0]}")
        failed = True
    for name, count in copies.items():
        if count == 0:
            print(f"FAIL power breakdown: {level}: no instance of {name}")
            failed = True

    # Print the table
    print(f"power breakdown: {level}: figures in mW; added is power.macro_mw or a hardened block's own run")
    print(f"{'part':34s} {'count':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} "
          f"{'Liberty':>8s} {'added':>7s} {'counted':>8s}")

    def line(label, part):
        count, internal, switching, leakage, total, extra = part
        print(f"{label:34s} {count:6d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:8.3f} "
              f"{total * 1e3:8.3f} {extra * 1e3:7.3f} {(total + extra) * 1e3:8.3f}")

    def subtotal(kind):
        keys = sorted((key for key in parts if key[0] == kind), key=lambda key: (
            CELL_PARTS.index(key[1]) if kind == "cells" else 0, key[1]))
        return [sum(parts[key][index] for key in keys) for index in range(6)], keys

    sums = {}
    for kind, title in (("memory", "memories"), ("block", "hardened blocks"), ("cells", "own cells")):
        total, keys = subtotal(kind)
        if not keys:
            continue
        for key in keys:
            line(f"  {key[1]}", parts[key])
        line(f"{title}, total", total)
        sums[kind] = total
    grand = [sum(part[index] for part in sums.values()) for index in range(6)]
    line("level, total", grand)

    # Hold the parts to the run's own figures
    def counted(*keys):
        return 1e3 * sum(part[4] + part[5] for key, part in list(parts.items()) + list(sums.items())
                         if key in keys)

    checks = [
        ("total", 1e3 * (grand[4] + grand[5]), "power_mw"),
        ("macros and blocks", counted("memory", "block"), "macro_power_mw"),
        ("clock network", counted(("cells", "clock network")), "clock_power_mw"),
        ("registers", counted(("cells", "registers")), "sequential_power_mw"),
        ("other logic", counted(("cells", "other logic"), ("cells", "fill and taps")), "combinational_power_mw"),
        ("leakage", 1e3 * grand[3], "leakage_power_mw"),
    ]
    for label, parts_mw, figure in checks:
        run_mw = figures[figure]
        verdict = "matches" if abs(parts_mw - run_mw) <= TOLERANCE_MW else "DIFFERS from"
        print(f"power breakdown: {level}: {label} {parts_mw:.3f} mW {verdict} the run's {run_mw:.3f} mW")
        if verdict != "matches":
            failed = True
    if failed:
        print(f"FAIL power breakdown: {level}: the parts do not account for the run")
        return 1
    print(f"power breakdown: {level}: own cells {counted('cells'):.3f} mW, the parts add up to the run's total")
    return 0


if __name__ == "__main__":
    sys.exit(main())
