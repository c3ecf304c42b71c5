#!/usr/bin/env python3
"""Held wiring of the layer mask ECO: which nets to route, and the routed nets spliced into the held design

grown   Of the nets to route, those that kept every pin and every wire of the released top and only gained new
        pins. The router gives them a short branch to their new pins and leaves the rest of their wires alone.
splice  The design with every held wire as it was: the routed entries of the nets that were routed again, and
        each grown net's new branch appended to its released wires.

Both read DEF as written by the layout tool: a net entry starts with '- NAME' in the NETS section and ends at a
line that ends with ';'. Anything else in that section stops the script.
"""

import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"FAIL wiring: {message}")


def read_nets(path):
    """Return (lines before NETS, entries, lines after END NETS); entries map name -> list of lines."""
    head, entries, tail = [], {}, []
    order = []
    with open(path) as handle:
        lines = handle.readlines()
    index = 0
    while index < len(lines) and not lines[index].startswith("NETS "):
        head.append(lines[index])
        index += 1
    if index == len(lines):
        fail(f"{path}: no NETS section")
    head.append(lines[index])
    index += 1
    current = None
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.startswith("END NETS"):
            tail = lines[index - 1:]
            break
        stripped = line.strip()
        if current is None:
            if not stripped.startswith("- "):
                fail(f"{path}:{index}: expected a net entry: {stripped[:80]}")
            current = stripped.split()[1]
            if current in entries:
                fail(f"{path}:{index}: net {current} listed twice")
            entries[current] = []
            order.append(current)
        entries[current].append(line)
        if stripped.endswith(";"):
            current = None
    else:
        fail(f"{path}: no END NETS")
    if current is not None:
        fail(f"{path}: net {current} has no end")
    return head, entries, order, tail


def pins_of(lines):
    """The pins of an entry: every '( inst pin )' before the first '+'."""
    text = " ".join(line.strip() for line in lines)
    first = text.find(" + ")
    header = text if first < 0 else text[:first]
    return frozenset(PIN.findall(header))


def routing_of(lines):
    """The routing lines of an entry, from '+ ROUTED' to its end, without the final ';'."""
    for number, line in enumerate(lines):
        if line.strip().startswith("+ ROUTED"):
            routing = [text.rstrip("\n") for text in lines[number:]]
            last = routing[-1].rstrip()
            if not last.endswith(";"):
                fail(f"routing without an end: {last[:80]}")
            routing[-1] = last[:-1].rstrip()
            for text in routing[1:]:
                if text.strip().startswith("+"):
                    fail(f"net attribute after the routing: {text.strip()[:80]}")
            return routing
    return []


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def segments(routing):
    """The routing's segments, each without its leading '+ ROUTED' or 'NEW'."""
    return {re.sub(r"^(\+ ROUTED|NEW)\s+", "", text.strip()) for text in routing}


def grown(args):
    _, released, _, _ = read_nets(args.released_def)
    _, current, _, _ = read_nets(args.current_def)
    names = read_list(args.nets)
    kept = 0
    result = []
    for name in names:
        if name not in current:
            fail(f"net {name} to route is not in {args.current_def}")
        if name not in released:
            continue
        before, after = released[name], current[name]
        old_pins, new_pins = pins_of(before), pins_of(after)
        old_wires, new_wires = routing_of(before), routing_of(after)
        if args.listed:
            # After the last repairs only nets of new cells are routed again: none may still hold released wires.
            if old_wires and segments(old_wires) <= segments(new_wires):
                fail(f"listed net {name} still holds the released top's wires")
            continue
        if old_wires and old_wires == new_wires and old_pins <= new_pins and old_pins != new_pins:
            result.append(name)
        elif old_wires and old_wires == new_wires and old_pins == new_pins:
            kept += 1
    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in result))
    print(f"wiring: {len(names)} nets to route, {len(result)} of them grown (released wires kept, a branch to "
          f"the new pins), {kept} unchanged")


def splice(args):
    head, held, order, tail = read_nets(args.held_def)
    _, routed, _, _ = read_nets(args.routed_def)
    names = read_list(args.nets)
    branches = {}
    for line in read_list(args.branches):
        branch, name = line.split()
        branches[name] = branch
    replaced = appended = kept = 0
    for name in names:
        if name not in held:
            fail(f"net {name} is not in {args.held_def}")
        if name in branches:
            branch = branches[name]
            if branch not in routed:
                fail(f"branch {branch} of grown net {name} was not routed")
            wires = routing_of(routed[branch])
            if not wires:
                fail(f"branch {branch} of grown net {name} has no wires")
            wires[0] = wires[0].replace("+ ROUTED", "NEW", 1)
            lines = held[name]
            if not routing_of(lines):
                fail(f"grown net {name} has lost its released wires")
            last = lines[-1].rstrip("\n").rstrip()
            lines[-1] = last[:-1].rstrip() + "\n"
            held[name] = lines + [text + "\n" for text in wires[:-1]] + [wires[-1] + " ;\n"]
            appended += 1
            continue
        if name not in routed:
            fail(f"net {name} was not routed")
        if pins_of(routed[name]) != pins_of(held[name]):
            fail(f"net {name} has other pins in {args.routed_def}")
        if not routing_of(routed[name]) and len(pins_of(held[name])) > 1:
            fail(f"net {name} has no wires in {args.routed_def}")
        if routed[name] == held[name]:
            kept += 1
        held[name] = [line.replace(f" + NONDEFAULTRULE {args.drop_rule}", "") for line in routed[name]]
        if any(args.drop_rule in line for line in held[name]):
            fail(f"net {name} names rule {args.drop_rule} where it cannot be dropped")
        replaced += 1
    with open(args.out, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(held[name])
        handle.writelines(tail)
    print(f"wiring: {replaced} nets from the routing session ({kept} of them unchanged), {appended} grown nets "
          f"with a new branch, {len(order) - replaced - appended} nets with their wires as held")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("grown")
    one.add_argument("--released-def", required=True)
    one.add_argument("--current-def", required=True)
    one.add_argument("--nets", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--listed", action="store_true", help="the nets of the last repairs: none may be grown")
    two = commands.add_parser("splice")
    two.add_argument("--held-def", required=True)
    two.add_argument("--routed-def", required=True)
    two.add_argument("--nets", required=True)
    two.add_argument("--drop-rule", default="eco_spacing", help="the routing session's own spacing rule")
    two.add_argument("--branches", required=True, help="lines 'BRANCH NET': the routed branch of each grown net")
    two.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "grown":
        grown(args)
    else:
        splice(args)


if __name__ == "__main__":
    main()
