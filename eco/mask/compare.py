#!/usr/bin/env python3
"""Slack of the released top against the top after the layer mask ECO"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")


def read_slacks(path):
    """Return endpoint -> (setup, hold) in ps; stop on a line that does not parse."""
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            try:
                name, setup, hold = line.rstrip("\n").split("\t")
                table[name] = (float(setup), float(hold))
            except ValueError:
                sys.exit(f"FAIL compare: {path}:{number}: line not understood: {line.strip()}")
    if not table:
        sys.exit(f"FAIL compare: {path} lists no endpoint")
    return table


def read_tile_paths(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            try:
                tile, check, slack, start, end = line.rstrip("\n").split("\t")
                table[(tile, check)] = (float(slack), start, end)
            except ValueError:
                sys.exit(f"FAIL compare: {path}:{number}: line not understood: {line.strip()}")
    return table


def read_dump(path):
    """Instances with their pins, and each net's loads, from a netlist dump."""
    insts = {}
    loads = collections.defaultdict(list)
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "port" and words[2] == "OUTPUT":
                loads[words[3]].append(("port", words[1]))
            elif words[0] == "inst":
                current = words[1]
                insts[current] = {"master": words[2], "pins": {}}
            elif words[0] == "pin":
                insts[current]["pins"][words[1]] = (words[2], words[3])
                if words[2] != "OUTPUT":
                    loads[words[3]].append((current, words[1]))
    return insts, loads


def plain(name):
    return name.replace("\\", "")


def touched_endpoints(dump, released, changed):
    """Endpoints that a changed net reaches through logic, clock buffers or a register's clock pin."""
    insts, loads = read_dump(dump)
    names = set()
    with open(released) as handle:
        kept = {line.strip() for line in handle if line.strip()}
    nets = set()
    for name, inst in insts.items():
        if name not in kept:
            nets.update(net for _, net in inst["pins"].values())
    with open(changed) as handle:
        nets.update(line.strip() for line in handle if line.strip())
    stack = list(nets)
    seen = set()
    tiles = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst_name, pin in loads.get(net, []):
            if inst_name == "port":
                names.add(plain(pin))
                continue
            inst = insts[inst_name]
            master = inst["master"]
            if master == "ttp_tile":
                tiles.add(plain(inst_name))
                continue
            if master.startswith("ICG") and pin != "CLK":
                names.add(f"{plain(inst_name)}/{pin}")
                continue
            if SEQUENTIAL.match(master) and not master.startswith("ICG"):
                names.add(f"{plain(inst_name)}/{pin}")
                if pin == "CLK":
                    names.update(f"{plain(inst_name)}/{other}" for other in ("D", "SI", "SE"))
                    stack.extend(net for direction, net in inst["pins"].values() if direction == "OUTPUT")
                continue
            if master.startswith("fakeram"):
                continue
            stack.extend(net for direction, net in inst["pins"].values() if direction == "OUTPUT")
    return names, tiles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest change allowed off the ECO's paths, ps")
    parser.add_argument("--before", required=True, help="folder of the released top's endpoint slacks")
    parser.add_argument("--after", required=True, help="folder of the changed top's endpoint slacks")
    parser.add_argument("--dump", required=True, help="netlist dump of the changed top")
    parser.add_argument("--released", required=True, help="the released top's cell names")
    parser.add_argument("--changed", required=True, help="released nets that lost a pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_slacks(f"{args.before}/slacks.tsv")
    after = read_slacks(f"{args.after}/slacks.tsv")
    touched, tiles = touched_endpoints(args.dump, args.released, args.changed)
    lines = []
    failed = 0

    # Paths through each tile's hit pins
    tile_before = read_tile_paths(f"{args.before}/tile_paths.tsv")
    tile_after = read_tile_paths(f"{args.after}/tile_paths.tsv")
    for key in sorted(tile_before):
        if key not in tile_after:
            lines.append(f"FAIL tile paths {args.corner}: no path after the ECO for {key[0]} {key[1]}")
            failed += 1
            continue
        old, new = tile_before[key], tile_after[key]
        lines.append(f"tile paths {args.corner}: {key[0]} hit pins {key[1]} {old[0]:+.1f} -> {new[0]:+.1f} ps "
                     f"(before {old[1]} to {old[2]}, after {new[1]} to {new[2]})")

    # Endpoints of the top that no changed net reaches
    common = [name for name in before if name in after]
    top_only = [name for name in common if not any(name.startswith(tile + "/") for tile in tiles)]
    untouched = [name for name in top_only if name not in touched]
    if not untouched:
        lines.append(f"FAIL untouched {args.corner}: no endpoint off the ECO's paths")
        failed += 1
    for index, check in ((0, "setup"), (1, "hold")):
        finite = [name for name in untouched if abs(before[name][index]) < 1e20 and abs(after[name][index]) < 1e20]
        worst = min(finite, key=lambda name: after[name][index] - before[name][index])
        change = after[worst][index] - before[worst][index]
        verdict = "PASS" if change >= -args.tolerance else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{verdict} untouched {check} {args.corner}: {len(finite)} endpoints off the ECO's paths, the "
                     f"largest loss {change:+.1f} ps at {worst} ({before[worst][index]:+.1f} -> "
                     f"{after[worst][index]:+.1f}), tolerance {args.tolerance:.1f} ps")
        reached = [name for name in top_only if name in touched and abs(before[name][index]) < 1e20
                   and abs(after[name][index]) < 1e20]
        for name in sorted(reached, key=lambda name: after[name][index] - before[name][index])[:5]:
            lines.append(f"touched {check} {args.corner}: {name} {before[name][index]:+.1f} -> "
                         f"{after[name][index]:+.1f} ps")
    lines.append(f"compare {args.corner}: {len(common)} endpoints in both, {len(top_only)} of the top, "
                 f"{len(untouched)} of them off the ECO's paths, {len(after) - len(common)} new")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
