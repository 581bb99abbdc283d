#!/usr/bin/env python3
"""Bump feed points for sign-off"""

import re
import sys
from pathlib import Path

BUMP_PITCH = 50.0
BUMP_ORIGIN = 25.0
PAD = 16.0
POINTS_ALONG = (-6.0, -2.0, 2.0, 6.0)


def m9_straps(text, net, scale):
    """Vertical M9 straps of a supply net, as (x centre, half width, y low, y high)."""
    match = re.search(rf"^    - {net} .*?;\s*$", text.split("SPECIALNETS", 1)[1], re.M | re.S)
    straps = []
    for width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", match.group(0)):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        if x0 == x1:
            straps.append((int(x0) / scale, int(width) / scale / 2, min(int(y0), int(y1)) / scale,
                           max(int(y0), int(y1)) / scale))
    return straps


def main():
    text = Path(sys.argv[1]).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    straps = {net: m9_straps(text, net, scale) for net in ("VDD", "VSS")}
    sources = {"VDD": [], "VSS": []}

    # bumps alternate VDD and VSS in a checkerboard from the lower-left corner
    column = 0
    x = die[0] + BUMP_ORIGIN
    while x < die[2]:
        row = 0
        y = die[1] + BUMP_ORIGIN
        while y < die[3]:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            found = 0
            for centre, half, low, high in straps[net]:
                if abs(centre - x) + half > PAD / 2:
                    continue
                for along in POINTS_ALONG:
                    if low <= y + along <= high:
                        sources[net].append((centre, y + along))
                        found += 1
            if not found:
                sys.exit(f"no {net} strap on M9 under the bump at ({x}, {y})")
            y += BUMP_PITCH
            row += 1
        x += BUMP_PITCH
        column += 1

    lines = ["# bump feed points on the M9 straps under each 16 um pad, from flow/power_sources.py", "[power]"]
    for net, points in sources.items():
        listed = ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points)
        lines.append(f"sources.{net} = [{listed}]")
    print("\n".join(lines))
    print(f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points", file=sys.stderr)


if __name__ == "__main__":
    main()
