#!/usr/bin/env python3
"""Die size from the netlist"""

import math
import os
import re
import sys
from pathlib import Path

UTILIZATION = 0.63
ASPECT = 2.0
HALO = 2.0
CORE_MARGIN = 1.35
ROW = 0.27


def lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    sizes = lef_sizes(sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")) +
                      [platform / "fakeregfile_128x64.lef", platform / "fakeram7_64x256.lef"])
    cells = 0.0
    macros = 0.0
    halos = 0.0
    count = 0
    for line in open(sys.argv[1]):
        match = re.match(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\($", line)
        if not match or match.group(1) not in sizes:
            continue
        master = match.group(1)
        # plain flops become scan flops of the same size after the floorplan
        scan = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        width, height = sizes.get(scan, sizes[master])
        if master.startswith("fake"):
            macros += width * height
            halos += (width + 2 * HALO) * (height + 2 * HALO) - width * height
        else:
            cells += width * height
            count += 1
    core = (cells + macros + halos) / UTILIZATION
    height = math.ceil(math.sqrt(core / ASPECT) / ROW) * ROW
    width = math.ceil(core / height / ROW) * ROW
    die_width = width + 2 * CORE_MARGIN
    die_height = height + 2 * CORE_MARGIN
    print(f"{count} cells, {cells:.0f} um2 with scan flops, {macros:.0f} um2 memories, {halos:.0f} um2 halos")
    print(f"core {width:.2f} x {height:.2f} um at {UTILIZATION:.0%}")
    print(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"export CORE_AREA = {CORE_MARGIN} {CORE_MARGIN} {width + CORE_MARGIN:.2f} {height + CORE_MARGIN:.2f}")


if __name__ == "__main__":
    main()
