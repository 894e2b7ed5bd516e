#!/usr/bin/env python3
"""Count the clock gate cells under the top module of one or more netlists."""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: count_gates.py NETLIST...")
    children = {}
    gates = Counter()
    module = None
    for path in sys.argv[1:]:
        with open(path) as netlist:
            for line in netlist:
                words = line.split()
                if words and words[0] == "module":
                    module = re.match(r"\w+", words[1]).group(0)
                    children[module] = Counter()
                    continue
                match = INSTANCE.match(line)
                if module is None or not match or match.group(1) in KEYWORDS:
                    continue
                cell = match.group(1)
                if cell.startswith("ICG"):
                    gates[module] += 1
                else:
                    children[module][cell] += 1

    instantiated = {cell for counts in children.values() for cell in counts if cell in children}
    tops = [name for name in children if name not in instantiated]
    if len(tops) != 1:
        sys.exit(f"count_gates.py: expected one top module, found {tops}")

    def total(name):
        return gates[name] + sum(count * total(cell) for cell, count in children[name].items() if cell in children)

    print(total(tops[0]))


if __name__ == "__main__":
    main()
