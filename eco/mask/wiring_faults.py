#!/usr/bin/env python3
"""Spoiled inputs for wiring.py: each must stop it with its own message

Writes small DEF files into a folder and runs wiring.py on them: a clean splice must pass, and a routed net that
lost a pin, a grown net whose branch was not routed, and a listed net that still holds released wires must
each fail on its own check.
"""

import argparse
import pathlib
import subprocess
import sys

HEAD = "VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\n"


def net(name, pins, wires=None):
    text = f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL"
    if wires:
        text += "\n      + ROUTED " + wires[0] + "".join(f"\n      NEW {wire}" for wire in wires[1:])
    return text + " ;\n"


def design(nets):
    return HEAD + f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\nEND DESIGN\n"


def run(script, args, expect, label):
    result = subprocess.run([sys.executable, script] + args, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if expect is None:
        if result.returncode != 0:
            print(f"FAIL wiring faults: {label} should pass: {output.strip()}")
            return False
        print(f"wiring faults: {label} passes")
        return True
    if result.returncode == 0:
        print(f"FAIL wiring faults: {label} was not caught")
        return False
    if expect not in output:
        print(f"FAIL wiring faults: {label} stopped, but not on its check: {output.strip()}")
        return False
    print(f"wiring faults: {label} caught: {output.strip().splitlines()[-1]}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wiring", required=True, help="wiring.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    a = net("a", [("u1", "Y"), ("u2", "A")], ["M2 ( 0 0 ) ( 100 0 )"])
    b = net("b", [("u3", "Y"), ("u4", "A")], ["M3 ( 0 0 ) ( 0 100 )"])
    b_new = net("b", [("u3", "Y"), ("u4", "A"), ("n1", "A")], ["M3 ( 0 0 ) ( 0 100 )"])
    c = net("c", [("n2", "Y"), ("n3", "A")])
    c_routed = net("c", [("n2", "Y"), ("n3", "A")], ["M2 ( 0 50 ) ( 80 50 )"])
    c_lost = net("c", [("n2", "Y")], ["M2 ( 0 50 ) ( 80 50 )"])
    branch = net("eco_branch_1", [("u4", "A"), ("n1", "A")], ["M2 ( 0 100 ) ( 20 100 )"])
    files = {
        "released.def": design([a, b]),
        "held.def": design([a, b_new, c]),
        "routed.def": design([a, c_routed, branch]),
        "routed_lost.def": design([a, c_lost, branch]),
        "routed_nobranch.def": design([a, c_routed]),
        "nets.txt": "b\nc\n",
        "branches.txt": "eco_branch_1 b\n",
        "listed.txt": "b\n",
    }
    for name, text in files.items():
        (out / name).write_text(text)
    ok = True
    splice = ["splice", "--held-def", str(out / "held.def"), "--nets", str(out / "nets.txt"),
              "--branches", str(out / "branches.txt"), "--out", str(out / "spliced.def")]
    ok &= run(args.wiring, splice + ["--routed-def", str(out / "routed.def")], None, "a clean splice")
    ok &= run(args.wiring, splice + ["--routed-def", str(out / "routed_lost.def")], "has other pins",
              "a routed net that lost a pin")
    ok &= run(args.wiring, splice + ["--routed-def", str(out / "routed_nobranch.def")], "was not routed",
              "a grown net without its branch")
    grown = ["grown", "--released-def", str(out / "released.def"), "--current-def", str(out / "held.def"),
             "--out", str(out / "grown.txt")]
    ok &= run(args.wiring, grown + ["--nets", str(out / "nets.txt")], None, "finding the grown nets")
    if (out / "grown.txt").read_text().split() != ["b"]:
        print("FAIL wiring faults: the grown net b was not found")
        ok = False
    ok &= run(args.wiring, grown + ["--nets", str(out / "listed.txt"), "--listed"], "still holds the released",
              "a listed net with released wires")
    print("wiring faults: every fault caught" if ok else "wiring faults: FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
