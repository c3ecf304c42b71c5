#!/usr/bin/env python3
"""Plant a known fault in a copy of a design input"""

import argparse
import pathlib
import re
import sys


def replace_once(text, old, new, where):
    """Replace exactly one occurrence, or stop."""
    if text.count(old) != 1:
        sys.exit(f"sim fault: expected one '{old.strip()}' in {where}, found {text.count(old)}")
    return text.replace(old, new)


def copy_rtl(file_list, out, edits):
    """Copy the edited RTL files into OUT and write a file list that points at the copies."""
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    for line in pathlib.Path(file_list).read_text().splitlines():
        path = pathlib.Path(line.strip())
        if path.name in edits:
            text = edits[path.name](path.read_text(), str(path))
            copy = out / path.name
            copy.write_text(text)
            lines.append(str(copy))
            print(f"sim fault: {path} changed in {copy}")
        else:
            lines.append(line)
    missing = set(edits) - {pathlib.Path(line).name for line in lines}
    if missing:
        sys.exit(f"sim fault: {', '.join(sorted(missing))} not in {file_list}")
    (out / "rtl.f").write_text("\n".join(lines) + "\n")


def latency(args):
    """Add repeater stages between the tiles and the classifier, with the close marker delayed to match."""
    stages = args.stages

    def top(text, where):
        text = replace_once(text, "    .sum_valid(sum_valid),\n    .sum_window(sum_window),\n",
                            f"    .sum_valid(repeat_valid[{stages - 1}]),\n    .sum_window(repeat_window[{stages - 1}]),\n", where)
        block = (
            f"  logic [OCTANTS-1:0] repeat_valid [{stages}];\n"
            f"  logic [OCTANTS*SUBSECTORS*WINDOW_W-1:0] repeat_window [{stages}];\n\n"
            "  always_ff @(posedge core_clk) begin\n"
            "    repeat_valid[0] <= sum_valid;\n"
            "    repeat_window[0] <= sum_window;\n"
            f"    for (int i = 1; i < {stages}; i++) begin\n"
            "      repeat_valid[i] <= repeat_valid[i-1];\n"
            "      repeat_window[i] <= repeat_window[i-1];\n"
            "    end\n"
            "  end\n\n"
            "  // collection, gating and perceptron\n")
        return replace_once(text, "  // collection, gating and perceptron\n", block, where)

    def collect(text, where):
        return replace_once(text, "localparam int CLOSE_DELAY = 5;", f"localparam int CLOSE_DELAY = {5 + stages};", where)

    copy_rtl(args.rtl_list, pathlib.Path(args.out), {"ttp_top.sv": top, "ttp_collect.sv": collect})


def reset(args):
    """Drop the reset from the enable of the settings clock gate, so CTRL is never reset without a write."""

    def config(text, where):
        return replace_once(text, ".enable(settings_write || rst),", ".enable(settings_write),", where)

    copy_rtl(args.rtl_list, pathlib.Path(args.out), {"ttp_config.sv": config})


def axi_offer(args):
    """Let the AXI slave complete every offer whatever the valids, so an access dropped by a master reset is done."""

    def slave(text, where):
        text = replace_once(text, "if (!write_pending) begin", "if (1'b0) begin", where)
        return replace_once(text, "if (!read_pending) begin", "if (1'b0) begin", where)

    copy_rtl(args.rtl_list, pathlib.Path(args.out), {"ttp_axi_slave.sv": slave})


def gate_enable(args):
    """Tie the enable of one clock gate low in a netlist copy, so the registers behind it never see their reset."""
    text = pathlib.Path(args.netlist).read_text()
    pattern = re.compile(r"(^\s*ICG\w+\s+\\?" + re.escape(args.instance) + r"\s*\((?:[^;]*?))\.ENA\([^()]*\)", re.M)
    text, count = pattern.subn(r"\1.ENA(1'b0)", text)
    if count != 1:
        sys.exit(f"sim fault: clock gate {args.instance} found {count} times in {args.netlist}")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(f"sim fault: enable of {args.instance} tied low in {args.out}")


def chain_flops(records, chain):
    """Return the instance names of one chain of a record file, in order."""
    names = []
    inside = False
    for line in pathlib.Path(records).read_text().splitlines():
        if line.startswith("chain "):
            inside = line.startswith(f"chain scan_in[{chain}] ")
            continue
        words = line.split()
        if inside and len(words) == 3:
            names.append(words[1].replace("\\", ""))
    if not names:
        sys.exit(f"sim fault: no flops of chain {chain} in {records}")
    return names


def scan_skip(args):
    """Feed the scan input of one flop to the flop after it, which drops the flop from its chain."""
    names = chain_flops(args.chains, args.chain)
    skipped, next_flop = names[args.position], names[args.position + 1]
    text = pathlib.Path(args.netlist).read_text()
    pins = {}
    for name in (skipped, next_flop):
        match = re.search(r"^\s*SDFH\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.S | re.M)
        if not match:
            sys.exit(f"sim fault: no scan flop {name} in {args.netlist}")
        si = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        if not si:
            sys.exit(f"sim fault: no SI pin on {name}")
        pins[name] = (match, si)
    match, si = pins[next_flop]
    source = pins[skipped][1].group(1)
    start = match.start(1) + si.start(1)
    end = match.start(1) + si.end(1)
    text = text[:start] + source + text[end:]
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(f"sim fault: chain {args.chain} skips {skipped}, {next_flop} now takes {source}, in {args.out}")


def scan_inverter(args):
    """Flip the recorded end inverter of one chain."""
    text = pathlib.Path(args.chains).read_text()
    pattern = re.compile(rf"^(chain scan_in\[{args.chain}\] scan_out\[{args.chain}\] \d+ )([01])$", re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"sim fault: chain {args.chain} not found once in {args.chains}")
    text = pattern.sub(lambda match: match.group(1) + str(1 - int(match.group(2))), text)
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(f"sim fault: end inverter of chain {args.chain} flipped in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    faults = parser.add_subparsers(dest="fault", required=True)

    command = faults.add_parser("latency", help=latency.__doc__)
    command.add_argument("--rtl-list", required=True)
    command.add_argument("--stages", type=int, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=latency)

    command = faults.add_parser("reset", help=reset.__doc__)
    command.add_argument("--rtl-list", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=reset)

    command = faults.add_parser("axi-offer", help=axi_offer.__doc__)
    command.add_argument("--rtl-list", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=axi_offer)

    command = faults.add_parser("gate-enable", help=gate_enable.__doc__)
    command.add_argument("--netlist", required=True)
    command.add_argument("--instance", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=gate_enable)

    command = faults.add_parser("scan-skip", help=scan_skip.__doc__)
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=0)
    command.add_argument("--position", type=int, default=100)
    command.add_argument("--out", required=True)
    command.set_defaults(run=scan_skip)

    command = faults.add_parser("scan-inverter", help=scan_inverter.__doc__)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=0)
    command.add_argument("--out", required=True)
    command.set_defaults(run=scan_inverter)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
