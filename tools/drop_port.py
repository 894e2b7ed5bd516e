#!/usr/bin/env python3
"""Copy a flat netlist without one output port, for the equivalence job.

usage: drop_port.py NETLIST PORT COPY

The port leaves the module's port list and its declaration, and its net
becomes a plain wire, so the logic that drives it stays.
"""
import re
import sys


def main(source, port, target):
    text = open(source).read()
    head, brace, rest = text.partition(");")
    names = [name.strip() for name in head[head.index("(") + 1:].split(",")]
    if port not in names:
        sys.exit(f"drop_port: {port} is not a port of {source}")
    kept = [name for name in names if name != port]
    head = head[:head.index("(") + 1] + ", ".join(kept)
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    rest, count = declaration.subn(r"\1wire\2" + port + ";", rest, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port} in {source}")
    open(target, "w").write(head + brace + rest)


if __name__ == "__main__":
    main(*sys.argv[1:])
