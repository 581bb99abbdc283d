#!/usr/bin/env python3
"""Netlist copy with scan held off"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--remove-output", action="append", default=[], help="output port to turn into a wire")
    parser.add_argument("--pass-latch", default="", help="instance name pattern of latches to replace by wires")
    args = parser.parse_args()
    text = args.netlist.read_text()

    # The ports stay as wires, so their drivers and assigns keep their names.
    for port in args.remove_output:
        text, listed = re.subn(rf",\s*{re.escape(port)}(?=\s*[,)])", "", text, count=1)
        text, declared = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?{re.escape(port)};)", r"\1wire\2", text,
                                 count=1, flags=re.M)
        if not listed or not declared:
            sys.exit(f"output port {port} not found in {args.netlist}")
        print(f"removed output port {port}", file=sys.stderr)

    # Lockup latches feed only scan inputs, which scan_en held at 0 leaves unread; as wires they
    # leave no register without a partner in the RTL.
    if args.pass_latch:
        cell = re.compile(rf"^\s*DLL\w+\s+({args.pass_latch})\s*\(\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);",
                          re.M)
        text, count = cell.subn(lambda m: f" assign {m.group(3).strip()} = {m.group(2).strip()} ;", text)
        print(f"replaced {count} latches by wires", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
