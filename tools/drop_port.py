#!/usr/bin/env python3
"""Copy a flat netlist with one output port made an inner wire."""
import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    head, body = text.split(");", 1)
    names = [name.strip() for name in head.split("(", 1)[1].split(",")]
    if port not in names:
        sys.exit(f"drop_port: {port} is not a port of {source}")
    kept = ",\n    ".join(name for name in names if name != port)
    head = head.split("(", 1)[0] + "(" + kept
    body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                          rf"\1wire\2 {port};", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port} in {source}")
    open(target, "w").write(head + ");" + body)
    print(f"drop_port: {port} is a wire in {target}")


if __name__ == "__main__":
    main()
