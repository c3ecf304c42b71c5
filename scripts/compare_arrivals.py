#!/usr/bin/env python3
"""Clock arrivals at the hit input registers before and after a change"""

import argparse
import sys


def read_table(path):
    """Return register -> arrival in ps; stop on a line that does not parse."""
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            try:
                name, value = words
                table[name] = float(value)
            except ValueError:
                sys.exit(f"FAIL arrivals: {path}:{number}: line not understood: {line.strip()}")
    if not table:
        sys.exit(f"FAIL arrivals: {path} lists no register")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, default=0.5, help="largest move allowed, ps")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = read_table(args.before)
    after = read_table(args.after)
    missing = sorted(set(before) - set(after))
    if missing:
        sys.exit(f"FAIL arrivals {args.corner}: {len(missing)} registers are gone after the change, e.g. {missing[:3]}")
    added = sorted(set(after) - set(before))
    if added:
        print(f"arrivals {args.corner}: {len(added)} registers that the change adds are left out, e.g. {added[:2]}")
    moves = sorted(((after[name] - before[name], name) for name in before), key=lambda item: -abs(item[0]))
    worst, name = moves[0]
    for move, register in moves[:5]:
        print(f"arrivals {args.corner}: {register} {before[register]:.2f} -> {after[register]:.2f} ps ({move:+.2f})")
    verdict = "PASS" if abs(worst) <= args.limit else "FAIL"
    print(f"{verdict} arrivals {args.corner}: {len(before)} hit input registers, largest move {worst:+.2f} ps "
          f"at {name}, limit {args.limit:.1f} ps")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
