#!/usr/bin/env python3
"""Windows and markers of sign-off DRC draws"""

import argparse
import collections
import statistics
import sys
from pathlib import Path

import klayout.db as db

def window_of(gds):
    """Centre of the window that a clip covers, in um."""
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds} has {len(tops)} top cells")

    # Long wires and rails cross the window and reach out of it, so take the median of the small
    # shapes, which lie inside.
    xs, ys = [], []
    for layer in layout.layer_indexes():
        for shape in tops[0].shapes(layer).each():
            box = shape.dbbox()
            if box.width() < 2.0 and box.height() < 2.0:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        raise ValueError(f"{gds} holds no small shape")
    return round(statistics.median(xs)), round(statistics.median(ys))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, each with its window clips")
    arguments = parser.parse_args()

    drawn = {}
    for folder in map(Path, arguments.folders):
        clips = sorted(folder.glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        violations = folder / "violations.txt"
        if not clips or not violations.is_file():
            print(f"drc windows: FAIL, {folder} has no window clips or no violations.txt")
            return 1
        print(f"drc windows: reading {len(clips)} clips of {folder}", flush=True)
        try:
            windows = sorted(window_of(clip) for clip in clips)
        except (OSError, RuntimeError, ValueError) as error:
            print(f"drc windows: FAIL, {error}")
            return 1
        rules = collections.Counter()
        for number, line in enumerate(violations.read_text().splitlines(), 1):
            words = line.split()
            if len(words) != 5:
                print(f"drc windows: FAIL, cannot read line {number} of {violations}: '{line}'")
                return 1
            rules[words[0]] += 1
        drawn[folder] = set(windows)
        print(f"{folder}: {len(windows)} windows, by their centres (x, y in um):")
        print("  " + " ".join(f"{x},{y}" for x, y in windows))
        print(f"{folder}: {sum(rules.values())} markers in {len(rules)} rules:")
        for rule, count in sorted(rules.items()):
            print(f"  {rule:24} {count:8}")

    union = set().union(*drawn.values())
    print(f"drc windows: {len(union)} different windows in {len(drawn)} draws")
    return 0


if __name__ == "__main__":
    sys.exit(main())
