#!/usr/bin/env python3
"""Power around an IR drop spot, before and after"""

import argparse
import csv
import math
import sys
from collections import defaultdict
from pathlib import Path

TILE = 40.0


def read_places(path):
    """First supply pin of each instance: x, y and voltage."""
    places = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            places.setdefault(row["Instance"], (float(row["X location"]), float(row["Y location"]),
                                                float(row["Voltage"])))
    return places


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]))
    return power


def kind_of(instance, cell):
    if cell.startswith("fake"):
        return "memory"
    if instance.startswith("spare_"):
        return "spare"
    if "clk" in instance or "clock" in instance:
        return "clock"
    return "logic"


def read_run(folder, net):
    folder = Path(folder)
    voltages = folder / "ir" / f"{net}.voltage.csv"
    instances = folder / "power" / "instances.tsv"
    for path in (voltages, instances):
        if not path.exists():
            sys.exit(f"ir compare: {path} is missing")
    places = read_places(voltages)
    power = read_power(instances)
    if not places or not power:
        sys.exit(f"ir compare: no instances read from {folder}")
    return places, power


def near(places, power, x0, y0, radius):
    return {name for name, (x, y, _) in places.items() if name in power and math.hypot(x - x0, y - y0) <= radius}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off output folder of the earlier layout")
    parser.add_argument("--after", required=True, help="sign-off output folder of the later layout")
    parser.add_argument("--at", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--radius", type=float, nargs="+", default=[10, 20, 40, 80])
    parser.add_argument("--most", type=int, default=8)
    arguments = parser.parse_args()
    x0, y0 = arguments.at

    runs = {}
    for label, folder in (("before", arguments.before), ("after", arguments.after)):
        places, power = read_run(folder, arguments.net)
        runs[label] = (places, power)
        lowest = min(voltage for _, _, voltage in places.values())
        spot = min(voltage for x, y, voltage in places.values() if math.hypot(x - x0, y - y0) <= 5.0)
        print(f"{label}: {sum(value for _, value in power.values()) * 1e3:.3f} mW in all, lowest {arguments.net} "
              f"{lowest:.5f} V, {spot:.5f} V within 5 um of ({x0}, {y0})", flush=True)

    # power by kind within each radius
    for radius in arguments.radius:
        for label, (places, power) in runs.items():
            kinds = defaultdict(float)
            for name in near(places, power, x0, y0, radius):
                kinds[kind_of(name, power[name][0])] += power[name][1]
            print(f"within {radius:3.0f} um, {label:6s} {sum(kinds.values()) * 1e3:7.3f} mW: "
                  + ", ".join(f"{kind} {value * 1e3:.3f}" for kind, value in sorted(kinds.items())))

    # tiles whose power rose most
    tiles = {}
    for label, (places, power) in runs.items():
        tiles[label] = defaultdict(float)
        for name, (x, y, _) in places.items():
            if name in power:
                tiles[label][(int(x // TILE), int(y // TILE))] += power[name][1]
    keys = set(tiles["before"]) | set(tiles["after"])
    print(f"tiles of {TILE:.0f} um whose power rose most:")
    for key in sorted(keys, key=lambda k: tiles["before"].get(k, 0.0) - tiles["after"].get(k, 0.0))[:arguments.most]:
        print(f"  x {key[0] * TILE:.0f} to {(key[0] + 1) * TILE:.0f}, y {key[1] * TILE:.0f} to {(key[1] + 1) * TILE:.0f}: "
              f"{tiles['before'].get(key, 0.0) * 1e3:.3f} to {tiles['after'].get(key, 0.0) * 1e3:.3f} mW")

    # instances near the spot that changed
    radius = arguments.radius[-2] if len(arguments.radius) > 1 else arguments.radius[0]
    places_before, power_before = runs["before"]
    places_after, power_after = runs["after"]
    near_before = near(places_before, power_before, x0, y0, radius)
    near_after = near(places_after, power_after, x0, y0, radius)
    common = near_before & near_after
    print(f"within {radius:.0f} um: {len(common)} instances in both, {sum(power_before[n][1] for n in common) * 1e3:.3f} "
          f"to {sum(power_after[n][1] for n in common) * 1e3:.3f} mW; only before "
          f"{len(near_before - common)} with {sum(power_before[n][1] for n in near_before - common) * 1e3:.3f} mW, "
          f"only after {len(near_after - common)} with {sum(power_after[n][1] for n in near_after - common) * 1e3:.3f} mW")
    for name in sorted(common, key=lambda n: power_before[n][1] - power_after[n][1])[:arguments.most]:
        print(f"  {name}: {power_before[name][0]} {power_before[name][1] * 1e6:.1f} uW to "
              f"{power_after[name][0]} {power_after[name][1] * 1e6:.1f} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
