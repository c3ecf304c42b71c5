#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""
import argparse
import fnmatch
import glob
import math
import os
import re
import sys
import tomllib

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
FAULTS = ("pin_side", "chain", "utilization", "macro")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def layer_number(layer):
    return int(layer.lstrip("M"))


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    section = None
    buffer = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append(words)
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
            section = words[0]
            buffer = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, buffer)
            section = None
        elif section:
            buffer.append(line.strip())
    return design


def clean(name):
    return name.replace("\\", "")


def parse_section(design, section, lines):
    for text in statements(lines):
        words = text.split()
        if section == "COMPONENTS":
            name, master = clean(words[1]), words[2]
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            design["components"][name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            name = clean(words[1])
            use = re.search(r"\+ USE (\w+)", text)
            layers = re.findall(r"\+ LAYER (\w+)", text)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            shape = re.search(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            box = None
            if place and shape:
                x, y = int(place.group(2)), int(place.group(3))
                box = [x + int(shape.group(1)), y + int(shape.group(2)), x + int(shape.group(3)), y + int(shape.group(4))]
            design["pins"][name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "box": box,
            }
        elif section == "NETS":
            name = clean(words[1])
            design["nets"][name] = [(clean(a), clean(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", text)]
        elif section == "BLOCKAGES":
            if "PLACEMENT" in words:
                numbers = [int(word) for word in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)[0]]
                design["blockages"].append(numbers)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def inject(design, fault):
    """Spoil a copy of the design so that one check must fail."""
    if fault == "pin_side":
        name = next(pin for pin, data in design["pins"].items() if data["use"] == "SIGNAL" and data["box"] is not None)
        box = design["pins"][name]["box"]
        design["pins"][name]["box"] = [box[0], design["die"][1], box[2], design["die"][1] + box[3] - box[1]]
    elif fault == "chain":
        for name, terms in design["nets"].items():
            sinks = [term for term in terms if term[1] == "SI"]
            if sinks:
                design["nets"][name] = [term for term in terms if term != sinks[0]]
                break
    elif fault == "utilization":
        design["rows"] = design["rows"][: len(design["rows"]) * 3 // 4]
    elif fault == "macro":
        first = next(iter(design["components"]))
        design["components"][first]["orient"] = "S"
        design["components"][first]["master"] = "fault_macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--fault", choices=FAULTS, help="spoil the design on purpose, to see the check fail")
    options = parser.parse_args()

    print(f"check_floorplan: {options.level} from {options.def_file}")
    settings = read_settings(options.settings)
    limits = tomllib.load(open(options.limits, "rb"))
    lefs = sorted(glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_*.lef")) + options.lef
    masters = read_lef_sizes(lefs)
    design = read_def(options.def_file)
    if options.fault:
        print(f"check_floorplan: fault {options.fault} injected")
        inject(design, options.fault)
        if options.fault == "macro":
            masters["fault_macro"] = {"class": "BLOCK", "size": (1.0, 1.0)}
    dbu = design["dbu"]
    report = Report()

    # Utilization
    unknown = sorted({data["master"] for data in design["components"].values() if data["master"] not in masters})
    report.check("masters", not unknown, f"{len(unknown)} masters without a LEF size {unknown[:5]}")
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for name, data in design["components"].items():
        master = masters.get(data["master"], {"class": "", "size": (0.0, 0.0)})
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros[name] = data
            macro_area += area
        elif "SPACER" not in master["class"]:
            cell_area += area
    row_area = 0.0
    for row in design["rows"]:
        count_x, count_y = int(row[7]), int(row[9])
        step_x = int(row[11]) / dbu
        row_area += count_x * step_x * float(settings["row_height"]) * count_y
    target = float(settings["routed_utilization"])
    growth = float(settings["synthesis_growth"])
    utilization = cell_area / row_area if row_area else math.inf
    report.check("utilization", target / growth <= utilization <= target,
                 f"cells and taps {cell_area:.1f} um2 over rows {row_area:.1f} um2 = {100 * utilization:.1f} %, "
                 f"placed window {100 * target / growth:.1f} to {100 * target:.1f} %")

    # Placement
    unplaced = [name for name, data in design["components"].items() if data["status"] == "UNPLACED"]
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:5]}")

    # Macros and keep-outs
    expected = int(settings.get("macro_count", 0))
    # Orientations are one list for every macro, or pairs of a master pattern and orientations joined by |
    rules = settings.get("macro_orientations", [])
    if any("|" in rule for rule in rules):
        allowed = [(rules[i], rules[i + 1].split("|")) for i in range(0, len(rules), 2)]
    else:
        allowed = [("*", rules)] if rules else []
    report.check("macro count", len(macros) == expected, f"{len(macros)} macros, {expected} expected")
    wrong = []
    for name, data in macros.items():
        orientation = DEF_ORIENTATIONS.get(data["orient"])
        fitting = [orientations for pattern, orientations in allowed if fnmatch.fnmatchcase(data["master"], pattern)]
        if not fitting or orientation not in fitting[0]:
            wrong.append(f"{name} {data['master']} {orientation}")
    report.check("macro orientation", not wrong, f"allowed {dict(allowed) or 'none'}; wrong {wrong[:5]}")
    halo = float(settings.get("macro_halo", 0.0)) * dbu
    boxes = []
    for name, data in macros.items():
        width, height = masters[data["master"]]["size"]
        if data["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((name, data["x"] - halo, data["y"] - halo, data["x"] + width * dbu + halo, data["y"] + height * dbu + halo))
    for index, box in enumerate(design["blockages"]):
        boxes.append((f"blockage {index}", *box))
    intruders = []
    for name, data in design["components"].items():
        if name in macros or data["x"] is None:
            continue
        for owner, x0, y0, x1, y1 in boxes:
            if x0 < data["x"] < x1 and y0 < data["y"] < y1:
                intruders.append(f"{name} in {owner}")
    report.check("keep-outs", not intruders,
                 f"{len(boxes)} keep-outs (macro halos {halo / dbu:.1f} um and placement blockages), "
                 f"{len(intruders)} cells inside {intruders[:5]}")

    # Pin sides
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    edges = {"bottom": lambda box: box[1] == die_y0, "top": lambda box: box[3] == die_y1,
             "left": lambda box: box[0] == die_x0, "right": lambda box: box[2] == die_x1}
    sides = settings.get("pin_sides")
    rules = [(sides[i], sides[i + 1]) for i in range(0, len(sides), 2)] if sides else [("*", settings["pin_edge"])]
    misplaced = []
    signal_pins = {name: data for name, data in design["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    for name, data in signal_pins.items():
        edge = next(edge for pattern, edge in rules if fnmatch.fnmatchcase(name, pattern))
        if data["box"] is None or not edges[edge](data["box"]):
            misplaced.append(f"{name} not on {edge}")
    report.check("pin sides", not misplaced, f"{len(signal_pins)} signal pins, {len(misplaced)} off their edge {misplaced[:5]}")
    clock = settings.get("clock_pin")
    if clock and "pin_edge" in settings:
        middle = (die_x0 + die_x1) / 2
        offset = abs(signal_pins[clock]["x"] - middle) / dbu
        report.check("clock pin", offset <= 1.0, f"{clock} {offset:.2f} um from the middle of the {settings['pin_edge']} edge")

    # Routing layers
    top_layer = limits.get("routing", {}).get("top_layer")
    report.check("routing layers", top_layer is not None and layer_number(settings["max_routing_layer"]) <= layer_number(top_layer),
                 f"flow routes {settings['min_routing_layer']} to {settings['max_routing_layer']}, limit {top_layer}")
    high = [name for name, data in signal_pins.items() if any(layer_number(layer) > layer_number(top_layer) for layer in data["layers"])]
    report.check("pin layers", not high, f"{len(high)} signal pins above {top_layer} {high[:5]}")
    supply = settings["supply_pin_layer"]
    supplies = {name: data for name, data in design["pins"].items() if data["use"] in ("POWER", "GROUND")}
    wrong_supply = [name for name, data in supplies.items() if set(data["layers"]) != {supply}]
    report.check("supply pins", len(supplies) >= 2 and not wrong_supply,
                 f"{sorted(supplies)} on {supply}; wrong {wrong_supply}")

    # Scan chains
    check_chains(design, settings, options.chains, report)

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


def check_chains(design, settings, chain_file, report):
    flops = {name for name, data in design["components"].items() if data["master"].startswith("SDFH")}
    loads_of = design["nets"]
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    # Trace each chain from its scan input
    first = int(settings.get("scan_first_chain", 0))
    count = int(settings["scan_chains"])
    limit = int(settings["scan_chain_limit"])
    seen = set()
    traced = {}
    problems = []
    for chain in range(first, first + count):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net is not None:
            next_flops = [term[0] for term in loads_of[net] if term[1] == "SI" and term[0] in flops]
            if len(next_flops) != 1:
                break
            flop = next_flops[0]
            if flop in seen:
                problems.append(f"{flop} twice")
                break
            seen.add(flop)
            order.append(flop)
            net = net_of.get((flop, "QN"))
        end = None
        if net is not None:
            terms = loads_of[net]
            if ("PIN", f"scan_out[{chain}]") in terms:
                end = "direct"
            else:
                inverters = [term[0] for term in terms if term[1] == "A" and design["components"].get(term[0], {}).get("master", "").startswith("INV")]
                for inverter in inverters:
                    if ("PIN", f"scan_out[{chain}]") in loads_of.get(net_of.get((inverter, "Y")), []):
                        end = "inverter"
        if end is None:
            problems.append(f"chain {chain} does not reach scan_out[{chain}] after {len(order)} flops")
        elif (end == "inverter") != (len(order) % 2 == 1):
            problems.append(f"chain {chain} of {len(order)} flops inverts end to end")
        traced[chain] = order

    lengths = [len(order) for order in traced.values()]
    report.check("chains", not problems, f"{count} chains of {lengths}; {problems[:5]}")
    report.check("chain length", max(lengths) <= limit, f"longest {max(lengths)}, limit {limit}")
    report.check("scan flops", seen == flops, f"{len(flops)} scan flops, {len(seen)} in chains, {len(flops - seen)} left out")
    # Follow scan_en through the buffers and inverter pairs that repair added
    enable_nets = {}
    pending = [(net_of.get(("PIN", "scan_en")), 0)]
    while pending:
        net, inverted = pending.pop()
        if net is None or net in enable_nets:
            continue
        enable_nets[net] = inverted
        for cell, pin in loads_of[net]:
            master = design["components"].get(cell, {}).get("master", "")
            if pin == "A" and master.startswith(("BUF", "INV")):
                pending.append((net_of.get((cell, "Y")), inverted ^ master.startswith("INV")))
    unenabled = [flop for flop in flops if enable_nets.get(net_of.get((flop, "SE"))) != 0]
    report.check("scan enable", not unenabled, f"{len(enable_nets)} nets behind scan_en, {len(unenabled)} scan flops not on them")

    # No chain may leave a synchronizer stage for another flop
    # A flop whose output feeds only the D pin of one flop must have that flop as its chain successor.
    broken = []
    for order in traced.values():
        for position, flop in enumerate(order):
            net = net_of.get((flop, "QN"))
            data_loads = [term for term in loads_of.get(net, []) if term[1] not in ("SI", "QN")]
            if len(data_loads) == 1 and data_loads[0][1] == "D" and data_loads[0][0] in flops:
                following = order[position + 1] if position + 1 < len(order) else None
                if following != data_loads[0][0]:
                    broken.append(f"{flop} -> {data_loads[0][0]}")
    report.check("direct links", not broken, f"{len(broken)} flop-to-flop links split by the chain order {broken[:3]}")

    # Compare with the stitching record
    recorded = {}
    current = None
    if os.path.exists(chain_file):
        for line in open(chain_file):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(re.search(r"\[(\d+)\]", words[1]).group(1))
                recorded[current] = []
            else:
                recorded[current].append(clean(words[1]))
    report.check("chain record", recorded == traced, f"{chain_file} {'matches' if recorded == traced else 'differs from'} the traced chains")


if __name__ == "__main__":
    main()
