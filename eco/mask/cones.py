#!/usr/bin/env python3
"""Changed cones of a functional ECO"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
CLOCK_PINS = {"CLK", "clk", "core_clk", "axi_clk"}


class Netlist:
    """One dump: ports, instances and their pins with nets"""

    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        current = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "port" and len(words) == 4:
                    name, direction, net = words[1:]
                    self.ports[name] = (direction, net)
                    if net == "-":
                        continue
                    if direction == "INPUT":
                        self.driver[net] = ("port", name)
                    else:
                        self.loads[net].append(("port", name))
                elif words[0] == "inst" and len(words) == 7:
                    current = words[1]
                    self.insts[current] = {"master": words[2], "block": words[3] == "block",
                                           "x": int(words[4]), "y": int(words[5]), "pins": {}}
                elif words[0] == "pin" and len(words) == 4 and current is not None:
                    pin, direction, net = words[1:]
                    self.insts[current]["pins"][pin] = (direction, net)
                    if direction == "OUTPUT":
                        self.driver[net] = (current, pin)
                    else:
                        self.loads[net].append((current, pin))
                else:
                    sys.exit(f"cones: FAIL: {path}:{number}: line not understood: {line.strip()}")
        if not self.insts:
            sys.exit(f"cones: FAIL: {path}: no instances")

    def sequential(self, name):
        return SEQUENTIAL.match(self.insts[name]["master"]) is not None

    def combinational(self, name):
        return not self.insts[name]["block"] and not self.sequential(name)


def clock_nets(netlist):
    """Nets that reach a clock pin, from the clock ports through buffers and gates"""
    nets = set()
    for name, inst in netlist.insts.items():
        for pin, (direction, net) in inst["pins"].items():
            if direction == "INPUT" and pin in CLOCK_PINS:
                nets.add(net)
            if pin == "GCLK":
                nets.add(net)
    return nets


def cone(netlist, net, cells, leaves):
    """Collect the combinational cells behind a net and the nets they start from"""
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            leaves.add(net)
            continue
        name, _ = source
        if not netlist.combinational(name):
            leaves.add(net)
            continue
        cells.add(name)
        for pin, (direction, input_net) in netlist.insts[name]["pins"].items():
            if direction == "INPUT":
                stack.append(input_net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="dump of the resynthesized netlist")
    parser.add_argument("--layout", required=True, help="dump of the database the ECO starts from")
    parser.add_argument("--prefix", default="mask_eco", help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True, help="ECO plan to write")
    args = parser.parse_args()

    synth = Netlist(args.synth)
    layout = Netlist(args.layout)
    clocks = clock_nets(synth)

    # Pair registers by their source name, since synthesis may give a register another cell suffix
    def source_name(name):
        return re.sub(r"_column\d$", "", name.split("$")[0])

    layout_registers = {}
    for name in layout.insts:
        if layout.sequential(name):
            layout_registers.setdefault(source_name(name), name)
    paired = {name: layout_registers[source_name(name)] for name in synth.insts
              if synth.sequential(name) and source_name(name) in layout_registers}

    # Registers and gates that only the new netlist has
    new_sequential = sorted(name for name in synth.insts if synth.sequential(name) and name not in paired)
    # The clock trunk copies a gate into each column that holds its registers, as NAME_columnN.
    synth_sources = {source_name(name) for name in synth.insts if synth.sequential(name)}
    lost = sorted(name for name in layout.insts if layout.sequential(name)
                  and layout.insts[name]["master"].startswith(("SDFH", "ICG"))
                  and source_name(name) not in synth_sources)
    released_registers = list(paired)
    if lost:
        sys.exit(f"cones: FAIL: {len(lost)} registers of the database are not in the new netlist, e.g. {lost[:3]}")
    new_outputs = {net for name in new_sequential for pin, (direction, net) in synth.insts[name]["pins"].items()
                   if direction == "OUTPUT" and net not in clocks}

    # Endpoints: data inputs of registers, gates and blocks, and output ports
    endpoints = []
    for name, inst in synth.insts.items():
        if synth.combinational(name):
            continue
        for pin, (direction, net) in inst["pins"].items():
            if direction == "INPUT" and net not in clocks and pin not in CLOCK_PINS:
                endpoints.append(((name, pin), net))
    for port, (direction, net) in synth.ports.items():
        if direction == "OUTPUT" and net != "-":
            endpoints.append((("port", port), net))

    # Keep the cones that reach a new register, and every cone of a new register or gate
    changed = []
    cells = set()
    leaves = set()
    for (name, pin), net in endpoints:
        own_cells = set()
        own_leaves = set()
        cone(synth, net, own_cells, own_leaves)
        if name in new_sequential or own_leaves & new_outputs:
            changed.append(((name, pin), net))
            cells |= own_cells
            leaves |= own_leaves

    # Map each leaf to the database
    leaf_nets = {}
    for net in sorted(leaves):
        source = synth.driver.get(net)
        if source is None:
            sys.exit(f"cones: FAIL: cone input {net} has no driver in the new netlist")
        name, pin = source
        if name == "port":
            layout_net = layout.ports.get(pin, (None, "-"))[1]
        elif name in new_sequential:
            continue
        elif name in paired or name in layout.insts:
            layout_net = layout.insts[paired.get(name, name)]["pins"].get(pin, (None, "-"))[1]
        else:
            sys.exit(f"cones: FAIL: cone input {net} comes from {name}, which the database lacks")
        if layout_net in ("-", None):
            sys.exit(f"cones: FAIL: cone input {net} ({name} {pin}) has no net in the database")
        leaf_nets[net] = layout_net

    # Map an inverter and an AND on a code register's output to one NOR
    # Synthesis gives each code bit an inverter on the register's QN and an AND with the octant's mask term.
    # With the mask term inverted once for the octant, one NOR2 serves, so the hit input register reaches the
    # tile pins through a single gate.
    eco_cells = {name: {"master": synth.insts[name]["master"], "pins": dict(synth.insts[name]["pins"])}
                 for name in cells}
    shared = {}
    beside = {}
    mapped = 0
    for name in sorted(cells):
        cell = eco_cells.get(name)
        if cell is None or not cell["master"].startswith("AND2x"):
            continue
        for pin, other in (("A", "B"), ("B", "A")):
            net = cell["pins"][pin][1]
            source = synth.driver.get(net)
            if source is None or source[0] not in eco_cells or not eco_cells[source[0]]["master"].startswith("INVx"):
                continue
            register_net = eco_cells[source[0]]["pins"]["A"][1]
            register = synth.driver.get(register_net)
            if register is None or not register[0].startswith("u_feeder.code"):
                continue
            term = cell["pins"][other][1]
            if term not in shared:
                inverter = f"_mask_term{len(shared)}_"
                eco_cells[inverter] = {"master": "INVx2_ASAP7_75t_R",
                                       "pins": {"A": ("INPUT", term), "Y": ("OUTPUT", f"_mask_term{len(shared)}_n_")}}
                shared[term] = f"_mask_term{len(shared)}_n_"
            cell["master"] = "NOR2x1_ASAP7_75t_R"
            cell["pins"] = {"A": ("INPUT", register_net), "B": ("INPUT", shared[term]), "Y": cell["pins"]["Y"]}
            beside[name] = paired.get(register[0], register[0])
            mapped += 1
            break

    # Give each column's copy of the layer register a decoder of its own
    # Synthesis shares one decoder among the four columns, which would pull it to the band's middle and leave one
    # long net per layer to the outer columns behind it.
    copy_register = re.compile(r"g_mask_column\\?\[(\d)\\?\]\.layer_copy")
    drivers = {}
    for name, cell in eco_cells.items():
        for pin, (direction, net) in cell["pins"].items():
            if direction == "OUTPUT":
                drivers[net] = name
    cloned = 0
    column_anchors = {}
    for name in new_sequential:
        match = copy_register.search(name)
        if not match:
            continue
        column = match.group(1)
        copies = {}

        def clone(net, column=column, copies=copies):
            nonlocal cloned
            source = drivers.get(net)
            if source is None:
                return net
            if source not in copies:
                cell = eco_cells[source]
                copy = f"{source.rstrip('_')}_column{column}_"
                pins = {}
                for pin, (direction, pin_net) in cell["pins"].items():
                    if direction == "OUTPUT":
                        pins[pin] = (direction, f"{pin_net.rstrip('_')}_column{column}_")
                    else:
                        pins[pin] = (direction, clone(pin_net))
                eco_cells[copy] = {"master": cell["master"], "pins": pins}
                column_anchors[copy] = column
                copies[source] = copy
                cloned += 1
            output = [net for direction, net in eco_cells[copies[source]]["pins"].values() if direction == "OUTPUT"]
            return output[0]

        pins = dict(synth.insts[name]["pins"])
        pins["D"] = (pins["D"][0], clone(pins["D"][1]))
        synth.insts[name]["pins"] = pins

    # Anchor the select of each octant's mask term at that octant
    anchors = {}
    for tile in range(8):
        for bit in range(48):
            net = synth.insts[f"u_tile{tile}"]["pins"].get(f"hit_code[{bit}]", (None, None))[1]
            gate = drivers.get(net)
            if gate is None or gate not in eco_cells:
                continue
            stack = [pin_net for direction, pin_net in eco_cells[gate]["pins"].values() if direction == "INPUT"]
            seen = set()
            while stack:
                net = stack.pop()
                source = drivers.get(net)
                if source is None or source in seen or source not in eco_cells:
                    continue
                seen.add(source)
                anchors.setdefault(source, set()).add(tile)
                stack.extend(pin_net for direction, pin_net in eco_cells[source]["pins"].values() if direction == "INPUT")

    # Drop what the mapped cones no longer use
    drivers = {}
    for name, cell in eco_cells.items():
        for pin, (direction, net) in cell["pins"].items():
            if direction == "OUTPUT":
                drivers[net] = name
    used = set()
    stack = [net for (name, _), net in changed if name not in new_sequential]
    for name in new_sequential:
        stack.extend(net for direction, net in synth.insts[name]["pins"].values() if direction == "INPUT")
    while stack:
        net = stack.pop()
        name = drivers.get(net)
        if name is None or name in used:
            continue
        used.add(name)
        stack.extend(net for direction, net in eco_cells[name]["pins"].values() if direction == "INPUT")
    eco_cells = {name: cell for name, cell in eco_cells.items() if name in used}

    def net_spec(net):
        if net in leaf_nets:
            return "old", leaf_nets[net]
        return "new", f"{args.prefix}_net{net.strip('_')}" if net.startswith("_") else f"{args.prefix}_net_{net}"

    # Write the plan
    rewired = 0
    with open(args.out, "w") as handle:
        handle.write(f"# ECO plan written by eco/mask/cones.py from {args.synth} and {args.layout}\n")
        for name in new_sequential:
            inst = synth.insts[name]
            handle.write(f"register {name} {inst['master']}\n")
            for pin, (direction, net) in sorted(inst["pins"].items()):
                if net in clocks and direction == "INPUT":
                    driver = synth.driver.get(net)
                    handle.write(f"clock {name} {pin} {driver[0] if driver else '-'}\n")
                elif pin == "SE":
                    handle.write(f"scan_enable {name} {pin}\n")
                else:
                    handle.write(f"connect {name} {pin} {' '.join(net_spec(net))}\n")
        for name in sorted(eco_cells):
            inst = eco_cells[name]
            anchor_name = f"{args.prefix}{name.strip('_')}" if name.startswith("_") else f"{args.prefix}_{name}"
            if name in beside:
                handle.write(f"anchor {anchor_name} beside {beside[name]}\n")
            elif len(anchors.get(name, ())) == 1:
                handle.write(f"anchor {anchor_name} octant {next(iter(anchors[name]))}\n")
            elif name in column_anchors:
                handle.write(f"anchor {anchor_name} column {column_anchors[name]}\n")
            new_name = f"{args.prefix}{name.strip('_')}" if name.startswith("_") else f"{args.prefix}_{name}"
            handle.write(f"cell {new_name} {inst['master']}\n")
            for pin, (direction, net) in sorted(inst["pins"].items()):
                handle.write(f"connect {new_name} {pin} {' '.join(net_spec(net))}\n")
        for (name, pin), net in sorted(changed):
            if name in new_sequential:
                continue
            kind, spec = net_spec(net)
            if name == "port":
                handle.write(f"rewire_port {pin} {kind} {spec}\n")
            else:
                handle.write(f"rewire {paired.get(name, name)} {pin} {kind} {spec}\n")
            rewired += 1
    print(f"cones: {len(new_sequential)} new registers and gates, {len(changed)} changed endpoints "
          f"({rewired} in the database), {len(cells)} cells in their cones, {mapped} code bits mapped to one NOR2 on "
          f"{len(shared)} inverted mask terms, {cloned} decoder cells cloned for the columns, "
          f"{sum(1 for name in eco_cells if len(anchors.get(name, ())) == 1)} cells anchored at one octant, "
          f"{len(eco_cells)} cells to add, {len(leaf_nets)} database nets feed them, "
          f"{len(released_registers)} registers in both")


if __name__ == "__main__":
    main()
