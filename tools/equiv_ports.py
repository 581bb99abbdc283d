#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import re
import sys
from pathlib import Path


def main():
    # The ports stay as wires, so their drivers and assigns keep their names.
    text = Path(sys.argv[1]).read_text()
    for port in sys.argv[2:]:
        text, listed = re.subn(rf",\s*\n\s*{re.escape(port)}(?=[,)])", "", text, count=1)
        text, declared = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?{re.escape(port)};)", r"\1wire\2", text,
                                 count=1, flags=re.M)
        if not listed or not declared:
            sys.exit(f"output port {port} not found in {sys.argv[1]}")
        print(f"removed output port {port}", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
