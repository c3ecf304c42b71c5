#!/usr/bin/env python3
"""ECO timing against sign-off's extraction"""

import argparse
import math
import re
import sys
from pathlib import Path

COLUMNS = ["endpoint", "setup_ss_flow", "setup_ss_signoff", "hold_ff_flow", "hold_ff_signoff", "hold_ss_flow",
           "hold_ss_signoff"]
# check name, flow column, sign-off extraction column, sign-off corner, sign-off report
CHECKS = [("setup SS", 1, 2, "SS", "setup"), ("hold FF", 3, 4, "FF", "hold"), ("hold SS", 5, 6, "SS", "hold")]
TRAILER = re.compile(r"^# (\d+) endpoints$")
REPORT_SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")
REPORT_ENDPOINT = re.compile(r"^Endpoint: (\S+)")
NEAR_WORST = 60.0
LISTED = 10


class InputError(Exception):
    pass


def read_table(path):
    """Rows of endpoint and six slacks in ps, None where the scene had no path"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not text.endswith("\n"):
        raise InputError(f"{path}: the last line is cut off")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path}: the header is not {' '.join(COLUMNS)}")
    trailer = TRAILER.match(lines[-1]) if len(lines) > 1 else None
    if not trailer:
        raise InputError(f"{path}: no closing endpoint count, so the table may be cut short")
    rows = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0]:
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}: {line!r}")
        values = []
        for field in fields[1:]:
            if field == "none":
                values.append(None)
                continue
            try:
                value = float(field)
            except ValueError:
                raise InputError(f"{path}:{number}: {field!r} is not a slack")
            if not math.isfinite(value):
                raise InputError(f"{path}:{number}: {field!r} is not a finite slack")
            values.append(value)
        rows.append((fields[0], values))
    if not rows:
        raise InputError(f"{path}: no endpoints")
    if len(rows) != int(trailer.group(1)):
        raise InputError(f"{path}: {len(rows)} rows, but the table closes with {trailer.group(1)} endpoints")
    return rows


def read_report(path):
    """Worst slack in ps over a sign-off path report and its endpoint

    The report lists its paths group by group, so the worst is not always the first. Its times are in ns.
    """
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    endpoint = None
    worst = None
    for line in lines:
        found = REPORT_ENDPOINT.match(line)
        if found:
            endpoint = found.group(1)
        found = REPORT_SLACK.match(line)
        if found:
            if endpoint is None:
                raise InputError(f"{path}: a slack line comes before any endpoint")
            slack = 1000.0 * float(found.group(1))
            if worst is None or slack < worst[0]:
                worst = (slack, endpoint)
    if worst is None:
        raise InputError(f"{path}: no slack line")
    return worst


def percentile(values, share):
    """Linear interpolation between the closest ranks"""
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def describe(label, pairs):
    differences = [flow - signoff for _, flow, signoff in pairs]
    name, flow, signoff = max(pairs, key=lambda pair: pair[1] - pair[2])
    print(f"  {label}: {len(pairs)} endpoints, flow - sign-off extraction mean {sum(differences) / len(pairs):+.2f} ps, "
          f"99.9th percentile {percentile(differences, 0.999):+.2f} ps, largest optimism {flow - signoff:+.2f} ps "
          f"({name}), largest pessimism {min(differences):+.2f} ps")


def compare_level(level, table, run):
    rows = read_table(table)
    print(f"{level}: {len(rows)} endpoints from {table}")
    for check, flow_column, signoff_column, corner, kind in CHECKS:
        report = Path(run) / "timing" / "func" / corner / f"{kind}.rpt"
        reported, reported_endpoint = read_report(report)
        pairs = [(name, values[flow_column - 1], values[signoff_column - 1]) for name, values in rows
                 if values[flow_column - 1] is not None and values[signoff_column - 1] is not None]
        single = len(rows) - len(pairs)
        if not pairs:
            raise InputError(f"{table}: no endpoint has both {COLUMNS[flow_column]} and {COLUMNS[signoff_column]}")
        worst_flow = min(flow for _, flow, _ in pairs)
        worst_signoff = min(signoff for _, _, signoff in pairs)
        near = [pair for pair in pairs if min(pair[1], pair[2]) <= min(worst_flow, worst_signoff) + NEAR_WORST]

        print(f"{level} {check}:")
        describe("every endpoint", pairs)
        describe(f"within {NEAR_WORST:.0f} ps of the worst", near)
        if single:
            print(f"  {single} endpoints have a path in only one of the two columns and are left out")
        print(f"  worst slack: flow {worst_flow:.2f} ps, sign-off extraction {worst_signoff:.2f} ps, "
              f"sign-off's run {reported:.2f} ps at {reported_endpoint}")
        print(f"  against sign-off's run: flow {worst_flow - reported:+.2f} ps, "
              f"sign-off extraction {worst_signoff - reported:+.2f} ps")
        print(f"  largest optimism within {NEAR_WORST:.0f} ps of the worst (flow, sign-off extraction, difference):")
        for name, flow, signoff in sorted(near, key=lambda pair: pair[2] - pair[1])[:LISTED]:
            print(f"    {name}  {flow:.2f}  {signoff:.2f}  {flow - signoff:+.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "TSV", "SIGNOFF_RUN"),
                        help="level, its table from eco_correlation.tcl and the folder of its sign-off run")
    arguments = parser.parse_args()
    try:
        for level, table, run in arguments.level:
            compare_level(level, table, run)
    except InputError as error:
        print(f"eco-correlation: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
