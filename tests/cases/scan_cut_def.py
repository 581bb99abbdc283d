#!/usr/bin/env python3
"""Scan chain cut in a layout DEF"""

# Deliberate bad input for the scan shift check: it takes the scan input of one chain element off
# its net in the DEF, as tests/cases/scan_cut_chain.txt does inside the check's own netlist copy.

import re
import sys
from pathlib import Path


def chain_element(chains, chain, element):
    for line in Path(chains).read_text().splitlines():
        words = re.findall(r"\{([^{}]*)\}|(\S+)", line)
        words = [braced or plain for braced, plain in words]
        if words and words[0] == str(chain):
            return words[2 + element]
    raise SystemExit(f"no chain {chain} in {chains}")


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: scan_cut_def.py DEF CHAINS CHAIN ELEMENT")
    def_file, chains, chain, element = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    name = chain_element(chains, chain, element)
    text = Path(def_file).read_text()

    # drop the connection from the NETS section
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    connections = 0
    for pin in ("SI", "D"):
        pattern = re.compile(r"\( " + re.escape(name) + " " + pin + r" \) ?")
        section, connections = pattern.subn("", text[start:end])
        if connections:
            break
    if connections != 1:
        raise SystemExit(f"found {connections} scan input connections of {name}")
    Path(def_file).write_text(text[:start] + section + text[end:])
    print(f"cut the {pin} connection of {name}, chain {chain} element {element}")


if __name__ == "__main__":
    main()
