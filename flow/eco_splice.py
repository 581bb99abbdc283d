#!/usr/bin/env python3
"""Routed ECO nets spliced into the edited DEF"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_text import Def  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="edited DEF, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the ECO route")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = Def(args.def_path)
    routed = Def(args.routed)
    changed = Path(args.changed).read_text().split()

    # Each changed net takes its new wire; its connections must be those of the edit.
    nets = list(edited.nets)
    for name in changed:
        if name not in routed.net_index:
            raise SystemExit(f"eco splice: the route has no net {name}")
        new = routed.nets[routed.net_index[name]]
        old = edited.nets[edited.net_index[name]]
        if sorted(new.connections) != sorted(old.connections):
            raise SystemExit(f"eco splice: net {name} has other connections after the route")
        if not new.routed and len(new.connections) > 1:
            raise SystemExit(f"eco splice: net {name} has no wire")
        nets[edited.net_index[name]] = new
    if len(routed.components) != len(edited.components):
        raise SystemExit(f"eco splice: the route has {len(routed.components)} cells, the edit {len(edited.components)}")
    edited.write(args.out, nets)
    print(f"eco splice: {len(changed)} nets take their new wires, every other net keeps its own")


if __name__ == "__main__":
    main()
