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
        middle_x = (design["die"][0] + design["die"][2]) // 2
        middle_y = (design["die"][1] + design["die"][3]) // 2
        design["pins"][name]["box"] = [middle_x, middle_y, middle_x + box[2] - box[0], middle_y + box[3] - box[1]]
    elif fault == "chain":
        for name, terms in design["nets"].items():
            sinks = [term for term in terms if term[1] == "SI"]
            if sinks:
                design["nets"][name] = [term for term in terms if term != sinks[0]]
                break
    elif fault == "utilization":
        design["rows"] = design["rows"][::3]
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
    parser.add_argument("--block-chains", action="append", default=[], metavar="MASTER=FILE",
                        help="chain record of a hardened block, whose scan chains the level's chains pass through")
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
    # A tile is held to a window around its routed target, a top's band only to the upper bound
    if settings.get("utilization_rule") == "upper":
        report.check("utilization", utilization <= target / growth,
                     f"cells and taps {cell_area:.1f} um2 over rows {row_area:.1f} um2 = {100 * utilization:.1f} %, "
                     f"placed bound {100 * target / growth:.1f} %")
    else:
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
    block_chains = dict(item.split("=", 1) for item in options.block_chains)
    check_chains(design, settings, options.chains, block_chains, report)

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


def read_chain_record(path):
    """Chains of a stitching record: each a list of flop names and (tile, scan input) pairs."""
    recorded = {}
    lengths = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = int(re.search(r"\[(\d+)\]", words[1]).group(1))
            recorded[current] = []
            lengths[current] = int(words[3])
        elif len(words) == 5:
            recorded[current].append((clean(words[1]), words[2]))
        else:
            recorded[current].append(clean(words[1]))
    return recorded, lengths


def check_chains(design, settings, chain_file, block_chains, report):
    flops = {name for name, data in design["components"].items() if data["master"].startswith("SDFH")}
    loads_of = design["nets"]
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    master_of = {name: data["master"] for name, data in design["components"].items()}

    # Lengths of the chains inside hardened blocks
    block_lengths = {}
    for master, path in block_chains.items():
        _, lengths = read_chain_record(path)
        block_lengths[master] = lengths

    # Trace each chain from its scan input
    # Buffers and inverters that repair put on a link are followed, with the inversions they add. A hardened block's
    # scan input leads on from its scan output of the same index, and counts the length of its own chain.
    # Find the scan pins that a net reaches, through the buffers and inverters that repair put on it
    def scan_sinks(net, chain):
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for cell, pin in loads_of.get(net, []):
                master = master_of.get(cell, "")
                if cell == "PIN" and pin == f"scan_out[{chain}]":
                    found.append(("port", cell, pin, inverted))
                elif pin == "SI" and cell in flops:
                    found.append(("flop", cell, pin, inverted))
                elif master in block_lengths and pin.startswith("scan_in["):
                    found.append(("block", cell, pin, inverted))
                elif pin == "A" and master.startswith(("BUF", "INV")):
                    pending.append((net_of.get((cell, "Y")), inverted ^ master.startswith("INV")))
        return found

    first = int(settings.get("scan_first_chain", 0))
    count = int(settings["scan_chains"])
    limit = int(settings["scan_chain_limit"])
    seen = set()
    traced = {}
    lengths = {}
    problems = []
    for chain in range(first, first + count):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        length = 0
        inversions = 0
        end = False
        while net is not None:
            sinks = scan_sinks(net, chain)
            if len(sinks) != 1:
                break
            kind, cell, pin, inverted = sinks[0]
            inversions += inverted
            if kind == "port":
                end = True
                break
            if kind == "flop":
                if cell in seen:
                    problems.append(f"{cell} twice")
                    break
                seen.add(cell)
                order.append(cell)
                length += 1
                inversions += 1
                net = net_of.get((cell, "QN"))
            else:
                index = int(re.search(r"\[(\d+)\]", pin).group(1))
                block_length = block_lengths[master_of[cell]].get(index)
                if block_length is None or (cell, pin) in seen:
                    problems.append(f"{cell}/{pin} has no recorded chain or is passed twice")
                    break
                seen.add((cell, pin))
                order.append((cell, pin))
                length += block_length
                net = net_of.get((cell, f"scan_out[{index}]"))
        if not end:
            problems.append(f"chain {chain} does not reach scan_out[{chain}] after {length} flops")
        elif inversions % 2:
            problems.append(f"chain {chain} of {length} flops inverts end to end")
        traced[chain] = order
        lengths[chain] = length

    # Every block chain must be passed exactly once
    expected_blocks = {(name, f"scan_in[{index}]") for name, master in master_of.items() if master in block_lengths
                       for index in block_lengths[master]}
    passed_blocks = {item for item in seen if isinstance(item, tuple)}
    flop_seen = {item for item in seen if not isinstance(item, tuple)}

    report.check("chains", not problems, f"{count} chains of {min(lengths.values())} to {max(lengths.values())} flops; {problems[:5]}")
    report.check("chain length", max(lengths.values()) <= limit, f"longest {max(lengths.values())}, limit {limit}")
    report.check("scan flops", flop_seen == flops and passed_blocks == expected_blocks,
                 f"{len(flops)} scan flops, {len(flop_seen)} in chains, {len(flops - flop_seen)} left out; "
                 f"{len(passed_blocks)} of {len(expected_blocks)} block chains passed")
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
    unenabled += [name for name, master in master_of.items() if master in block_lengths
                  and enable_nets.get(net_of.get((name, "scan_en"))) != 0]
    fanout = max(len(loads_of[net]) - 1 for net in enable_nets) if enable_nets else 0
    report.check("scan enable", len(enable_nets) > 1 and not unenabled,
                 f"{len(enable_nets)} nets behind scan_en (largest fanout {fanout}), "
                 f"{len(unenabled)} scan flops or blocks not on them")

    # No chain may leave a synchronizer stage for another flop
    # A flop whose output feeds only the D pin of one flop, directly or through inverters and buffers,
    # must have that flop as its chain successor, so no chain ends on a synchronizer's first stage.
    broken = []
    for order in traced.values():
        for position, flop in enumerate(order):
            if isinstance(flop, tuple):
                continue
            net = net_of.get((flop, "QN"))
            data_loads = [term for term in loads_of.get(net, []) if term[1] not in ("SI", "QN")]

            # Follow single inverters and buffers, which synthesis and repair put between stages
            for _ in range(4):
                if len(data_loads) != 1 or data_loads[0][1] != "A":
                    break
                master = design["components"].get(data_loads[0][0], {}).get("master", "")
                if not master.startswith(("BUF", "INV")):
                    break
                net = net_of.get((data_loads[0][0], "Y"))
                data_loads = [term for term in loads_of.get(net, []) if term[1] not in ("SI", "QN")]
            if len(data_loads) == 1 and data_loads[0][1] == "D" and data_loads[0][0] in flops:
                following = order[position + 1] if position + 1 < len(order) else None
                if following != data_loads[0][0]:
                    broken.append(f"{flop} -> {data_loads[0][0]}")
    report.check("direct links", not broken, f"{len(broken)} flop-to-flop links split by the chain order {broken[:3]}")

    # No chain may end on a synchronizer's first stage, the flop that samples an asynchronous reset pin
    asynchronous = ("core_rst_n", "axi_rst_n")
    ending = []
    for chain, order in traced.items():
        if not order or isinstance(order[-1], tuple):
            continue
        net = net_of.get((order[-1], "D"))
        for _ in range(8):
            terms = loads_of.get(net, [])
            if any(cell == "PIN" and pin in asynchronous for cell, pin in terms):
                ending.append(f"chain {chain} ends on {order[-1]}")
                break
            drivers = [cell for cell, pin in terms if pin == "Y"
                       and design["components"].get(cell, {}).get("master", "").startswith(("BUF", "INV"))]
            if len(drivers) != 1:
                break
            net = net_of.get((drivers[0], "A"))
    report.check("chain ends", not ending, f"{len(ending)} chains end on a synchronizer's first stage {ending[:3]}")

    # Compare with the stitching record
    recorded, recorded_lengths = read_chain_record(chain_file) if os.path.exists(chain_file) else ({}, {})
    same = recorded == traced and recorded_lengths == lengths
    report.check("chain record", same, f"{chain_file} {'matches' if same else 'differs from'} the traced chains")


if __name__ == "__main__":
    main()
