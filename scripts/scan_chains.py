#!/usr/bin/env python3
"""Scan chain table for the flush simulation"""

import argparse
import re
import sys

CHAIN = re.compile(r"^chain scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) ([01])$")
FLOP = re.compile(r"^  (\d+) (\S+) (true|inverted)$")
TILE = re.compile(r"^  (\d+) (u_tile\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\(", re.M)


class RecordError(Exception):
    pass


def read_records(path, allow_tiles):
    """Return the chains of a record file as dicts in port order."""
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            where = f"{path}:{number}"
            match = CHAIN.match(line)
            if match:
                index, output, length, inverter = (int(group) for group in match.groups())
                if index != output or index != len(chains):
                    raise RecordError(f"{where}: chain {index} out of order or joined to scan_out[{output}]")
                chains.append({"index": index, "length": length, "inverter": inverter, "items": []})
                continue
            if not chains:
                raise RecordError(f"{where}: a flop before the first chain line")
            chain = chains[-1]
            match = FLOP.match(line)
            if match:
                chain["items"].append(("flop", int(match.group(1)), match.group(2).replace("\\", ""), match.group(3)))
                continue
            match = TILE.match(line)
            if match and allow_tiles:
                position, tile, tile_in, tile_out, length = match.groups()
                if tile_in != tile_out:
                    raise RecordError(f"{where}: tile chain enters at scan_in[{tile_in}] and leaves at scan_out[{tile_out}]")
                chain["items"].append(("tile", int(position), tile, int(tile_in), int(length)))
                continue
            raise RecordError(f"{where}: line not understood: {line.strip()}")
    if not chains:
        raise RecordError(f"{path}: no chains")
    return chains


def netlist_scan_flops(path):
    """Return the names of the scan flops instantiated in a netlist."""
    with open(path) as handle:
        text = handle.read()
    return {name.lstrip("\\") for _, name in SCAN_FLOP.findall(text)}


def expand(chain, prefix, tile_chains):
    """Walk one chain and return its flops as (hierarchical name, inversions before its register), and its parity."""
    flops = []
    inversions = 0
    position = 0
    for item in chain["items"]:
        if item[0] == "flop":
            _, recorded, name, polarity = item
            if recorded != position:
                raise RecordError(f"chain {chain['index']}: position {recorded} where {position} was due")
            if (polarity == "inverted") != bool(inversions % 2):
                raise RecordError(f"chain {chain['index']}: {name} recorded {polarity}, but {inversions} inversions lie before it")
            flops.append((prefix + [name], inversions % 2))
            inversions += 1
            position += 1
        else:
            _, recorded, tile, tile_chain, length = item
            if recorded != position:
                raise RecordError(f"chain {chain['index']}: {tile} at position {recorded} where {position} was due")
            if tile_chains is None or tile_chain >= len(tile_chains):
                raise RecordError(f"chain {chain['index']}: no record of tile chain {tile_chain}")
            inner = tile_chains[tile_chain]
            if inner["length"] != length:
                raise RecordError(f"chain {chain['index']}: {tile} chain {tile_chain} recorded as {length} flops, the tile has {inner['length']}")
            inner_flops, inner_parity = expand(inner, prefix + [tile], None)
            flops.extend((name, (bit + inversions) % 2) for name, bit in inner_flops)
            inversions += inner_parity
            position += length
    if position != chain["length"]:
        raise RecordError(f"chain {chain['index']}: {position} flops listed, length given as {chain['length']}")
    inversions += chain["inverter"]
    return flops, inversions % 2


def escaped(path):
    return ".".join("\\" + part + " " for part in path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-chains", required=True, help="chain record of the tile")
    parser.add_argument("--top-chains", help="chain record of the top; the top is the level when given")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--limit", type=int, default=600, help="longest chain allowed")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    try:
        tile_chains = read_records(args.tile_chains, allow_tiles=False)
        if args.top_chains:
            chains = read_records(args.top_chains, allow_tiles=True)
            level = "ttp_top"
        else:
            chains = tile_chains
            level = "ttp_tile"

        # Expand every chain down to its flops
        table = []
        for chain in chains:
            flops, parity = expand(chain, [], tile_chains)
            if chain["length"] > args.limit:
                raise RecordError(f"chain {chain['index']}: {chain['length']} flops, over the limit of {args.limit}")
            table.append((chain, flops, parity))

        # Compare with the scan flops of the netlists
        tile_flops = netlist_scan_flops(args.tile_netlist)
        listed_tile = {path[-1] for chain in tile_chains for path, _ in expand(chain, [], None)[0]}
        if tile_flops != listed_tile:
            missing = sorted(tile_flops - listed_tile)[:3]
            extra = sorted(listed_tile - tile_flops)[:3]
            raise RecordError(f"tile: {len(tile_flops)} scan flops in the netlist, {len(listed_tile)} in the chains "
                              f"(unchained {missing}, not in the netlist {extra})")
        if args.top_chains:
            top_flops = netlist_scan_flops(args.top_netlist)
            listed_top = {flop[0][-1] for _, flops, _ in table for flop in flops if len(flop[0]) == 1}
            if top_flops != listed_top:
                missing = sorted(top_flops - listed_top)[:3]
                extra = sorted(listed_top - top_flops)[:3]
                raise RecordError(f"top: {len(top_flops)} scan flops in the netlist, {len(listed_top)} in the chains "
                                  f"(unchained {missing}, not in the netlist {extra})")
            tiles = sorted({flop[0][0] for _, flops, _ in table for flop in flops if len(flop[0]) == 2})
            with open(args.top_netlist) as handle:
                instances = sorted(set(re.findall(r"^\s*ttp_tile\s+\\?(\S+)\s*\(", handle.read(), re.M)))
            if tiles != instances:
                raise RecordError(f"top: the chains pass tiles {tiles}, the netlist holds {instances}")
            joined = sum(1 for chain in chains for item in chain["items"] if item[0] == "tile")
            if joined != len(tiles) * len(tile_chains):
                raise RecordError(f"top: {joined} tile chains joined, {len(tiles)} tiles of {len(tile_chains)} chains")
        names = [tuple(flop[0]) for _, flops, _ in table for flop in flops]
        if len(names) != len(set(names)):
            raise RecordError("a flop stands in more than one place")
    except (RecordError, OSError) as error:
        sys.exit(f"scan chains: FAIL: {error}")

    # Write the bench's table and flop checks
    with open(args.out, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from the chain records of {level}\n\n")
        handle.write(f"localparam int CHAINS = {len(table)};\n")
        handle.write(f"localparam int FLOPS = {len(names)};\n")
        handle.write(f"localparam int LONGEST = {max(chain['length'] for chain, _, _ in table)};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain, _, _ in table) + "};\n")
        handle.write("localparam bit PARITY [CHAINS] = '{" + ", ".join(str(parity) for _, _, parity in table) + "};\n\n")
        handle.write("task automatic check_flops(input int shifted);\n")
        for chain, flops, _ in table:
            for position, (path, inversions) in enumerate(flops):
                handle.write(f"  check_flop({chain['index']}, {position}, {inversions}, shifted, dut.{escaped(path)}.QN);\n")
        handle.write("endtask\n")
    print(f"scan chains: {level}, {len(table)} chains, {len(names)} flops, longest {max(c['length'] for c, _, _ in table)}, "
          f"parity {''.join(str(parity) for _, _, parity in table)}")


if __name__ == "__main__":
    main()
