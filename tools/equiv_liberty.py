#!/usr/bin/env python3
"""Flip-flop models that store their data input"""

import argparse
import gzip
import re
import sys
from pathlib import Path

# The kit writes its QN flip-flops with the inverted state, ff (IQN,IQNN) and next_state "!D".
# The same cell with ff (IQ,IQN), next_state "D" and clear and preset exchanged has the same
# pins and the same function at QN, so a register in the netlist holds what its RTL partner holds.
FF_GROUP = re.compile(r"ff \(IQN,IQNN\) \{(?P<body>[^{}]*)\}")


def swap_state(match):
    body = match.group("body")
    next_state = re.search(r'next_state : "([^"]*)";', body)
    if not next_state:
        raise ValueError("flip-flop group without next_state")
    state = next_state.group(1)
    stored = state[1:] if re.fullmatch(r"!\w+", state) else f"!({state})"
    body = body.replace(next_state.group(0), f'next_state : "{stored}";')
    body = re.sub(r"\b(clear|preset) :", lambda m: {"clear": "preset", "preset": "clear"}[m.group(1)] + " :", body)
    return "ff (IQ,IQN) {" + body + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    opener = gzip.open if args.liberty.suffix == ".gz" else open
    with opener(args.liberty, "rt") as source:
        text = source.read()

    # rewrite every inverted flip-flop, and refuse pin functions of the old second state
    if "IQNN" in FF_GROUP.sub("", text):
        sys.exit(f"{args.liberty}: IQNN is read outside a flip-flop group")
    text, count = FF_GROUP.subn(swap_state, text)
    args.output.write_text(text)
    print(f"{args.liberty.name}: {count} flip-flops now store D", file=sys.stderr)


if __name__ == "__main__":
    main()
