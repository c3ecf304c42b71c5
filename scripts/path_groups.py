#!/usr/bin/env python3
"""Setup endpoints grouped by cause"""

# Every row of the timer's table goes to exactly one group, by the first rule that matches:
#   1. tile edge: in the tile a path from or to a port (scan_en to the SE pins included), at the top a path
#      from or to a tile pin.
#   2. other, block ports: at the top a path from or to one of the top's own ports.
#   3. arithmetic: a path that holds an adder cell (FA, HA, MAJ, XOR, XNOR) and ends at a sub-sector partial
#      sum, bin accumulator or window register of the tile, or at a product, partial sum or final sum register
#      of the top's perceptron.
#   4. control logic: the accept check (feeders or u_accept to u_accept), the hodoscope pass lookup
#      (u_collect to lookup_pass) and the pass to the gated sums (u_hodo to u_gate).
#   5. clock skew between columns: start and end in different band columns, and the launch clock arrives at
#      least --skew-limit ps after the capture clock, net of the reconvergence credit.
#   6. other, named: the tile's table read-back, the INT8 and decision shifts and saturation, memory pins,
#      clock gate enables, then by the unit that holds the endpoint.
# The launch-late count applies the skew test to every group, so a path with two causes shows in both.

import argparse
import math
import re
import sys

COLUMNS = ["endpoint", "slack_ps", "startpoint", "launch_ps", "capture_ps", "crpr_ps", "depth", "start_module",
           "end_module", "start_column", "end_column", "path_group", "masters"]
HEADER = re.compile(r"# (ttp_tile|ttp_top) setup endpoints under ([-0-9.]+) ps at (\S+), scan_en (free|held), ")
GROUP_ORDER = ["arithmetic", "control logic", "clock skew between columns", "tile edge"]
ADDER = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
UNITS = {"u_axi": "AXI slave", "u_config": "configuration", "u_readout": "readout", "u_history": "history",
         "u_feeder": "feeders", "u_accept": "accept", "u_classifier": "classifier"}


class TableError(Exception):
    pass


def number(text, where, allow_dash=False):
    if allow_dash and text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise TableError(f"{where}: '{text}' is not a finite number")
    return value


def read_table(path):
    """Return the level, threshold, scan_en setting and rows of one table."""
    print(f"path groups: reading {path}", file=sys.stderr)
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) < 3:
        raise TableError(f"{path}: {len(lines)} lines, no header, column line and row count")
    match = HEADER.match(lines[0])
    if not match:
        raise TableError(f"{path}:1: not a header of the path table")
    level, threshold, scene, scan_en = match.group(1), float(match.group(2)), match.group(3), match.group(4)
    if lines[1].split("\t") != COLUMNS:
        raise TableError(f"{path}:2: columns are not {' '.join(COLUMNS)}")
    footer = re.fullmatch(r"# rows (\d+)", lines[-1])
    if not footer:
        raise TableError(f"{path}:{len(lines)}: no row count at the end, so the table may be cut short")
    rows = []
    for number_of_line, line in enumerate(lines[2:-1], start=3):
        where = f"{path}:{number_of_line}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError(f"{where}: {len(fields)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        for name in ("endpoint", "startpoint", "start_module", "end_module", "path_group", "masters"):
            if not row[name]:
                raise TableError(f"{where}: {name} is empty")
        row["slack_ps"] = number(row["slack_ps"], where)
        row["launch_ps"] = number(row["launch_ps"], where, allow_dash=True)
        row["capture_ps"] = number(row["capture_ps"], where)
        row["crpr_ps"] = number(row["crpr_ps"], where)
        if not re.fullmatch(r"-?\d+", row["depth"]):
            raise TableError(f"{where}: depth '{row['depth']}' is not a whole number")
        row["depth"] = int(row["depth"])
        for name in ("start_column", "end_column"):
            if not re.fullmatch(r"[0-3]|-", row[name]):
                raise TableError(f"{where}: {name} '{row[name]}' is not a band column or -")
        if row["slack_ps"] > threshold:
            raise TableError(f"{where}: slack {row['slack_ps']} ps is over the threshold {threshold} ps")
        row["masters"] = row["masters"].split(" ")
        rows.append(row)
    if len(rows) != int(footer.group(1)):
        raise TableError(f"{path}: {len(rows)} rows, the table counts {footer.group(1)}")
    names = [row["endpoint"] for row in rows]
    if len(set(names)) != len(names):
        raise TableError(f"{path}: an endpoint is listed twice")
    print(f"path groups: {path}: {level}, {len(rows)} endpoints under {threshold} ps at {scene}, scan_en {scan_en}",
          file=sys.stderr)
    return level, threshold, scan_en, rows


def register(name):
    """Return the register or port name of a path end without its pin, bits and cell suffix."""
    name = re.sub(r"/[^/]*$", "", name) if "/" in name else name
    name = name.split("$")[0]
    name = name.rsplit(".", 1)[-1]
    return re.sub(r"\[\d+\]", "", name)


def launch_late(row, limit):
    if row["launch_ps"] is None or "-" in (row["start_column"], row["end_column"]):
        return False
    if row["start_column"] == row["end_column"]:
        return False
    return row["launch_ps"] - row["capture_ps"] - row["crpr_ps"] >= limit


def has_adder(row):
    return any(ADDER.match(master) for master in row["masters"][1:-1])


def classify(row, level, skew_limit):
    start, end = row["start_module"], row["end_module"]
    end_register = register(row["endpoint"])

    # tile pins and ports
    if level == "ttp_tile" and "port" in (start, end):
        return "tile edge"
    if level == "ttp_top" and (re.fullmatch(r"u_tile\d", start) or re.fullmatch(r"u_tile\d", end)):
        return "tile edge"
    if level == "ttp_top" and "port" in (start, end):
        return "other: block ports"

    # adders and multipliers
    if has_adder(row):
        if re.fullmatch(r"u_sum(\.g_window\[\d+\])?", end) and end_register in ("partial", "accumulator", "window"):
            return "arithmetic"
        if end == "u_classifier.u_perceptron" and end_register in ("product", "partial", "sum"):
            return "arithmetic"

    # accept check and hodoscope pass
    if end == "u_accept" and start in ("u_feeder", "u_accept"):
        return "control logic"
    if end == "u_classifier.u_hodo" and start == "u_classifier.u_collect" and end_register == "lookup_pass":
        return "control logic"
    if end == "u_classifier.u_gate" and start == "u_classifier.u_hodo":
        return "control logic"

    if launch_late(row, skew_limit):
        return "clock skew between columns"

    # named remainder
    if level == "ttp_tile" and end == "u_table" and end_register == "rdata":
        return "other: table read-back"
    if end in ("u_classifier.u_int8", "u_classifier.u_decision") or \
            (end == "u_classifier.u_perceptron" and end_register == "hidden"):
        return "other: shift and saturation"
    if "u_sram" in start or "u_sram" in end:
        return "other: memory pins"
    if row["endpoint"].endswith("/ENA"):
        return "other: clock gate enables"
    unit = end.split(".")[0]
    if unit in UNITS:
        return f"other: {UNITS[unit]}"
    return f"other: {start} to {end}"


def group_rows(rows, level, skew_limit):
    groups = {}
    for row in rows:
        groups.setdefault(classify(row, level, skew_limit), []).append(row)
    for members in groups.values():
        members.sort(key=lambda row: row["slack_ps"])
    return groups


def ordered(names):
    first = [name for name in GROUP_ORDER if name in names]
    return first + sorted(name for name in names if name not in GROUP_ORDER)


def short(row):
    skew = "-" if row["launch_ps"] is None else f"{row['launch_ps'] - row['capture_ps']:+.1f}"
    return (f"{row['slack_ps']:7.1f}  {row['endpoint']}  from {row['startpoint']}  "
            f"(launch-capture {skew}, crpr {row['crpr_ps']:.1f}, depth {row['depth']}, "
            f"columns {row['start_column']}>{row['end_column']})")


def print_groups(level, threshold, scan_en, rows, skew_limit, worst_count):
    groups = group_rows(rows, level, skew_limit)
    print(f"{level}: {len(rows)} endpoints under {threshold:.1f} ps, scan_en {scan_en}, "
          f"skew limit {skew_limit:.1f} ps")
    print(f"{'group':38s} {'count':>6s} {'worst ps':>9s} {'launch-late':>12s}")
    for name in ordered(groups):
        members = groups[name]
        late = sum(launch_late(row, skew_limit) for row in members)
        print(f"{name:38s} {len(members):6d} {members[0]['slack_ps']:9.1f} {late:12d}")
    for name in ordered(groups):
        print(f"\n{name}: {min(worst_count, len(groups[name]))} worst of {len(groups[name])}")
        for row in groups[name][:worst_count]:
            print(f"  {short(row)}")


def print_comparison(before, after, skew_limit, worst_count):
    level, threshold, scan_en, rows = before
    level_after, threshold_after, scan_en_after, rows_after = after
    if level != level_after:
        raise TableError(f"the tables hold different levels, {level} and {level_after}")
    groups = group_rows(rows, level, skew_limit)
    groups_after = group_rows(rows_after, level, skew_limit)
    slack_before = {row["endpoint"]: row["slack_ps"] for row in rows}
    slack_after = {row["endpoint"]: row["slack_ps"] for row in rows_after}
    print(f"{level}: before {len(rows)} endpoints under {threshold:.1f} ps (scan_en {scan_en}), "
          f"after {len(rows_after)} under {threshold_after:.1f} ps (scan_en {scan_en_after})")
    print(f"{'group':38s} {'before':>7s} {'worst':>8s} {'after':>7s} {'worst':>8s}")
    names = ordered(set(groups) | set(groups_after))
    for name in names:
        old = groups.get(name, [])
        new = groups_after.get(name, [])
        old_worst = f"{old[0]['slack_ps']:8.1f}" if old else f"{'-':>8s}"
        new_worst = f"{new[0]['slack_ps']:8.1f}" if new else f"{'-':>8s}"
        print(f"{name:38s} {len(old):7d} {old_worst} {len(new):7d} {new_worst}")
    for name in names:
        for label, members, other, other_label in (("before", groups.get(name, []), slack_after, "after"),
                                                    ("after", groups_after.get(name, []), slack_before, "before")):
            print(f"\n{name}, {label}: {min(worst_count, len(members))} worst of {len(members)}")
            for row in members[:worst_count]:
                there = other.get(row["endpoint"])
                note = f"{there:.1f}" if there is not None else "not listed"
                print(f"  {short(row)}  {other_label} {note}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", nargs="?", help="table written by path_groups.tcl")
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"), help="two tables of one level")
    parser.add_argument("--skew-limit", type=float, default=40.0,
                        help="launch-late skew across columns, net of reconvergence, in ps")
    parser.add_argument("--worst", type=int, default=10, help="endpoints listed per group")
    arguments = parser.parse_args()
    if (arguments.table is None) == (arguments.compare is None):
        parser.error("give one table, or --compare with two")
    try:
        if arguments.compare:
            tables = [read_table(path) for path in arguments.compare]
            for path, table in zip(arguments.compare, tables):
                if not table[3]:
                    raise TableError(f"{path}: no endpoint under the threshold, so there is no group")
            print_comparison(tables[0], tables[1], arguments.skew_limit, arguments.worst)
        else:
            level, threshold, scan_en, rows = read_table(arguments.table)
            if not rows:
                raise TableError(f"{arguments.table}: no endpoint under the threshold, so there is no group")
            print_groups(level, threshold, scan_en, rows, arguments.skew_limit, arguments.worst)
    except TableError as error:
        print(f"path groups: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
