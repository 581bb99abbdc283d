#!/usr/bin/env python3
"""SLVT share"""

import argparse
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import (NetlistError, kit_lefs, read_def_components, read_lef_masters, read_netlist,  # noqa: E402
                     spare_note)

MOST_SHARE = 0.25
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "CORE ENDCAP")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLCELL)")


def main():
    parser = argparse.ArgumentParser(description="Share of standard cells that are SLVT.")
    parser.add_argument("layout", help="flat netlist (.v) or DEF (.def)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--most", type=float, default=MOST_SHARE)
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.design).read_text())
        masters = read_lef_masters(kit_lefs(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
        print(f"vt: reading {arguments.layout}", flush=True)
        if arguments.layout.endswith(".def"):
            named_cells = read_def_components(arguments.layout)
        else:
            named_cells = [(instance.name, instance.master)
                           for instance in read_netlist(arguments.layout, design["top"]).instances]
        cells = [master for name, master in named_cells]
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"vt: FAIL, cannot run: {error}")
        return 2

    # sort cells into macros, physical cells and logic by threshold
    counts = Counter()
    slvt_masters = Counter()
    unknown = Counter()
    for master in cells:
        if master not in masters:
            unknown[master] += 1
            continue
        kind = masters[master][0]
        if kind.startswith("BLOCK"):
            counts["macro"] += 1
        elif kind in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(master):
            counts["physical"] += 1
        else:
            match = FLAVOUR.search(master)
            if not match:
                unknown[master] += 1
                continue
            counts[match.group(1)] += 1
            if match.group(1) == "SL":
                slvt_masters[re.sub(r"x\w+$", "", master)] += 1
    if unknown:
        print(f"vt: FAIL, cannot run: cells of no known threshold: {dict(unknown.most_common(8))}")
        return 2

    logic = counts["L"] + counts["SL"] + counts["R"] + counts["SRAM"]
    if logic == 0:
        print("vt: FAIL, no standard cells found")
        return 1
    share = counts["SL"] / logic
    print(f"vt: {logic} standard cells: LVT {counts['L']}, SLVT {counts['SL']}, RVT {counts['R']}, "
          f"SRAM {counts['SRAM']}; not counted: {counts['macro']} macros, {counts['physical']} tap, fill and decap cells")
    print(f"vt: spare cells, counted by threshold in the total like every other cell: {spare_note(named_cells)}")
    print("vt: most used SLVT cells: " + ", ".join(f"{name} {count}" for name, count in slvt_masters.most_common(6)))
    print(f"vt: SLVT share {100 * share:.2f}% (at most {100 * arguments.most:.0f}%)")
    if share > arguments.most:
        print(f"vt: FAIL, SLVT share {100 * share:.2f}% above {100 * arguments.most:.0f}%")
        return 1
    print("vt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
