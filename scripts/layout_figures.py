#!/usr/bin/env python3
"""Tile utilization, channels between tiles and die aspect of the routed levels"""

import argparse
import sys


def read_lef(paths):
    """Return the class and size in um of every macro and site of the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                # A site is read only outside a macro, and property definitions name MACRO with more words
                if len(words) == 2 and (words[0] == "MACRO" or (words[0] == "SITE" and not name)):
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_def(path):
    """Return the units, die, rows and placed components of a DEF."""
    design = {"dbu": None, "die": None, "rows": [], "components": []}
    inside = False
    declared = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    design["die"] = numbers
                elif words[0] == "ROW":
                    # ROW name site x y orient DO nx BY ny STEP sx sy ;
                    design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                           "count_x": int(words[7]), "count_y": int(words[9]), "step_x": int(words[11])})
                elif words[0] == "COMPONENTS":
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise ValueError(f"{path}: unread component statement {' '.join(statement[:6])}")
            component = {"name": statement[1], "master": statement[2], "status": "UNPLACED"}
            for status in ("PLACED", "FIXED", "COVER"):
                if status in statement:
                    at = statement.index(status)
                    component.update(status=status, x=int(statement[at + 2]), y=int(statement[at + 3]),
                                     orient=statement[at + 5])
            design["components"].append(component)
            statement = []
    for key in ("dbu", "die"):
        if design[key] is None:
            raise ValueError(f"{path}: no {key.upper()} found")
    if declared is None or len(design["components"]) != declared:
        raise ValueError(f"{path}: {len(design['components'])} components read, {declared} declared")
    return design


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1


def footprint(component, masters, dbu):
    """Return the box of a placed component in dbu, turned by its orientation."""
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def utilization(report, design, masters, target, tolerance):
    """Standard cells and taps, without fill or decap, over the core rows."""
    dbu = design["dbu"]
    cell_area = 0.0
    cells = 0
    skipped = 0
    for component in design["components"]:
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            raise ValueError(f"the tile holds a block, {component['name']}")
        if "SPACER" in master["class"] or component["master"].startswith(("FILLER", "DECAP")):
            skipped += 1
            continue
        cell_area += master["size"][0] * master["size"][1]
        cells += 1
    core_area = sum(row["count_x"] * row["step_x"] / dbu * row["count_y"] * row["height"] for row in design["rows"])
    if core_area <= 0.0:
        report.item("tile utilization", False, "no rows found")
        return
    value = 100.0 * cell_area / core_area
    low, high = target - tolerance, target + tolerance
    report.item("tile utilization", low <= value <= high,
                f"{cells} cells and taps, {cell_area:.1f} um2 over {core_area:.1f} um2 of rows = {value:.1f} %, "
                f"{skipped} fill and decap cells left out, window {low:.1f} to {high:.1f} %")


def channels(report, design, masters, tile_master, limit):
    """Gaps between neighbouring tiles in each row, and what stands in them."""
    dbu = design["dbu"]
    tiles = [component for component in design["components"] if component["master"] == tile_master]
    if not tiles:
        report.item("channels", False, f"no {tile_master} instances found")
        return
    unplaced = [tile["name"] for tile in tiles if tile["status"] == "UNPLACED"]
    if unplaced:
        report.item("channels", False, f"unplaced tiles {unplaced}")
        return
    boxes = {tile["name"]: footprint(tile, masters, dbu) for tile in tiles}
    rows = {}
    for name, box in boxes.items():
        rows.setdefault(box[1], []).append(name)
    others = [component for component in design["components"]
              if component["master"] != tile_master and component["status"] != "UNPLACED"]
    found = 0
    for bottom in sorted(rows):
        names = sorted(rows[bottom], key=lambda name: boxes[name][0])
        for west, east in zip(names, names[1:]):
            found += 1
            gap = (boxes[west][2], max(boxes[west][1], boxes[east][1]), boxes[east][0], min(boxes[west][3], boxes[east][3]))
            width = (gap[2] - gap[0]) / dbu
            inside = [component["name"] for component in others if overlaps(footprint(component, masters, dbu), gap)]
            rows_inside = [row for row in design["rows"] if overlaps(row_box(row, dbu), gap)]
            report.item(f"channel {west} to {east}", 0 < width <= limit and not inside and not rows_inside,
                        f"{width:.3f} um wide (limit {limit} um), {len(inside)} cells and {len(rows_inside)} rows in it "
                        f"{inside[:5]}")
    expected = len(tiles) - len(rows)
    report.item("channel count", found == expected and found > 0,
                f"{len(tiles)} tiles in {len(rows)} rows, {found} channels between neighbours")


def row_box(row, dbu):
    return (row["x"], row["y"], row["x"] + row["count_x"] * row["step_x"], row["y"] + round(row["height"] * dbu))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def aspect(report, design, ratio, tolerance_um):
    """Die width against the given multiple of its height."""
    dbu = design["dbu"]
    width = (design["die"][2] - design["die"][0]) / dbu
    height = (design["die"][3] - design["die"][1]) / dbu
    error = width - ratio * height
    report.item("die aspect", abs(error) <= tolerance_um,
                f"{width:.3f} x {height:.3f} um, width less {ratio:g} heights {error:+.3f} um, tolerance {tolerance_um} um")


def set_row_heights(design, masters):
    for row in design["rows"]:
        if row["site"] not in masters or not masters[row["site"]]["size"]:
            raise ValueError(f"site {row['site']} has no size in the LEF files")
        row["height"] = masters[row["site"]]["size"][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and tile abstracts")
    parser.add_argument("--tile-master", default="ttp_tile")
    parser.add_argument("--utilization", type=float, required=True, help="routed target of the tile, in percent")
    parser.add_argument("--utilization-tolerance", type=float, required=True, help="either way, in percent points")
    parser.add_argument("--channel-limit", type=float, required=True, help="widest channel, in um")
    parser.add_argument("--aspect", type=float, required=True, help="die width over height")
    parser.add_argument("--aspect-tolerance", type=float, required=True, help="in um of die width")
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lef(args.lef)
        print(f"layout figures: {len(masters)} masters from {len(args.lef)} LEF files", flush=True)

        # Tile utilization
        print(f"layout figures: reading {args.tile_def}", flush=True)
        tile = read_def(args.tile_def)
        set_row_heights(tile, masters)
        unknown = sorted({component["master"] for component in tile["components"]} - set(masters))
        if unknown:
            raise ValueError(f"{args.tile_def}: masters without a LEF {unknown[:5]}")
        utilization(report, tile, masters, args.utilization, args.utilization_tolerance)

        # Channels and aspect of the top
        print(f"layout figures: reading {args.top_def}", flush=True)
        top = read_def(args.top_def)
        set_row_heights(top, masters)
        unknown = sorted({component["master"] for component in top["components"]} - set(masters))
        if unknown:
            raise ValueError(f"{args.top_def}: masters without a LEF {unknown[:5]}")
        channels(report, top, masters, args.tile_master, args.channel_limit)
        aspect(report, top, args.aspect, args.aspect_tolerance)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        report.item("layout figures", False, f"could not be measured: {error}")

    print(f"layout figures: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
