#!/usr/bin/env python3
"""Cells per unit of a flat netlist"""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
MODULE = re.compile(r"^\s*(module|endmodule)\b")


def unit_of(name):
    """The first level of the instance path, with generate indexes kept."""
    name = name.lstrip("\\")
    if "." not in name:
        return "(top)"
    return name.split(".")[0]


def main():
    cells = Counter()
    registers = Counter()
    memories = Counter()
    for line in open(sys.argv[1]):
        if MODULE.match(line):
            continue
        match = INSTANCE.match(line)
        if not match:
            continue
        master, name = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        unit = unit_of(name)
        cells[unit] += 1
        if re.match(r"(SDFH|DFF|DLL|DHL)", master):
            registers[unit] += 1
        if master.startswith("fake"):
            memories[unit] += 1
    print(f"{'unit':40s} {'cells':>8s} {'registers':>10s} {'memories':>9s}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:40s} {count:8d} {registers[unit]:10d} {memories[unit]:9d}")
    print(f"{'total':40s} {sum(cells.values()):8d} {sum(registers.values()):10d} {sum(memories.values()):9d}")


if __name__ == "__main__":
    main()
