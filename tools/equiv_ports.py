#!/usr/bin/env python3
"""Netlist copy with scan held off"""

import argparse
import re
import sys
from pathlib import Path


def module_body(text, module):
    return re.search(rf"^module {re.escape(module)}\(.*?^endmodule\n", text, flags=re.M | re.S)


def unread_outputs(text, module):
    """Outputs of a module whose nets are read nowhere in the modules that hold its instances."""
    body = module_body(text, module)
    if not body:
        sys.exit(f"module {module} not found")
    outputs = re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\\?\S+)\s*;", body.group(0), flags=re.M)
    read = {port: False for port in outputs}
    instances = 0
    for parent in re.finditer(r"^module (\S+)\(.*?^endmodule\n", text, flags=re.M | re.S):
        for instance in re.finditer(rf"^\s*{re.escape(module)}\s+(\\?\S+)\s*\((.*?)\);", parent.group(0),
                                    flags=re.M | re.S):
            instances += 1
            rest = parent.group(0).replace(instance.group(0), "")
            rest = re.sub(r"^\s*(?:wire|reg)\b[^;]*;", "", rest, flags=re.M)
            tokens = set(re.findall(r"\\\S+|[\w$]+(?:\[\d+\])?", rest))
            for pin, nets in re.findall(r"\.(\\?[\w$\[\]]+)\s*\(([^()]*)\)", instance.group(2)):
                if pin not in read:
                    continue
                for net in re.findall(r"\\\S+|[\w$]+(?:\[\d+\])?", nets):
                    if net in tokens or re.fullmatch(r"\d+'[bhd]\w+", net):
                        read[pin] = True
    if not instances:
        sys.exit(f"no instance of {module}")
    return [port for port, taken in read.items() if not taken]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--remove-output", action="append", default=[], help="output port to turn into a wire")
    parser.add_argument("--module", help="module whose ports --remove-output takes, by default the first that has them")
    parser.add_argument("--unread-outputs", metavar="MODULE", help="list the outputs of MODULE that no instance's "
                        "parent reads, and write no netlist")
    parser.add_argument("--pass-latch", default="", help="instance name pattern of latches to replace by wires")
    parser.add_argument("--change-cell", type=Path, help="file of one line 'MODULE OLD NEW': the first cell OLD in "
                        "MODULE becomes NEW, to show that a proof fails")
    parser.add_argument("--box", action="append", default=[], help="module whose definition is dropped, so that it is read as a box")
    args = parser.parse_args()
    text = args.netlist.read_text()
    if args.unread_outputs:
        print("\n".join(unread_outputs(text, args.unread_outputs)))
        return

    # The ports stay as wires, so their drivers and assigns keep their names.
    head, body, tail = "", text, ""
    if args.module:
        found = module_body(text, args.module)
        if not found:
            sys.exit(f"module {args.module} not found in {args.netlist}")
        head, body, tail = text[:found.start()], found.group(0), text[found.end():]
    for port in args.remove_output:
        body, listed = re.subn(rf",\s*{re.escape(port)}(?=\s*[,)])", "", body, count=1)
        body, declared = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?{re.escape(port)};)", r"\1wire\2", body,
                                 count=1, flags=re.M)
        if not listed or not declared:
            sys.exit(f"output port {port} not found in {args.netlist}")
        print(f"removed output port {port}", file=sys.stderr)
    text = head + body + tail

    # Lockup latches feed only scan inputs, which scan_en held at 0 leaves unread; as wires they
    # leave no register without a partner in the RTL.
    if args.pass_latch:
        cell = re.compile(rf"^\s*DLL\w+\s+({args.pass_latch})\s*\(\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);",
                          re.M)
        text, count = cell.subn(lambda m: f" assign {m.group(3).strip()} = {m.group(2).strip()} ;", text)
        print(f"replaced {count} latches by wires", file=sys.stderr)

    # change one gate of a module
    if args.change_cell:
        words = args.change_cell.read_text().split()
        if len(words) != 3:
            sys.exit(f"{args.change_cell}: expected MODULE OLD NEW")
        module, old, new = words
        body = module_body(text, module)
        if not body:
            sys.exit(f"module {module} not found in {args.netlist}")
        changed, count = re.subn(rf"^(\s*){re.escape(old)}(\s)", rf"\g<1>{new}\g<2>", body.group(0), count=1, flags=re.M)
        if not count:
            sys.exit(f"no cell {old} in module {module}")
        text = text[:body.start()] + changed + text[body.end():]
        print(f"changed the first {old} of {module} to {new}", file=sys.stderr)

    # A module without its definition is taken from the reference's box list and compared at its pins.
    for module in args.box:
        text, dropped = re.subn(rf"^module {re.escape(module)}\(.*?^endmodule\n", "", text, count=1, flags=re.M | re.S)
        if not dropped:
            sys.exit(f"module {module} not found in {args.netlist}")
        print(f"module {module} left as a box", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
