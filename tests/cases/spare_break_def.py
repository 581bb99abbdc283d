#!/usr/bin/env python3
"""Broken spare clusters in a placed DEF"""

# Deliberate bad inputs for the spare checks of the floorplan check. Each fault writes a copy of a
# placed DEF with its spare clusters damaged in one way.

import re
import sys
from pathlib import Path

REACH = 10.0
TABLE = "candidate_table."


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def clusters_of(components):
    names = sorted({match for match in re.findall(r"^\s+- spare_(c\d+)_", components, re.M)})
    if len(names) < 2:
        raise SystemExit(f"found {len(names)} spare clusters, need two or more")
    return names


def spare(components, cluster, kind):
    match = re.search(rf"^\s+- (spare_{cluster}_{kind}_\d+) ", components, re.M)
    if not match:
        raise SystemExit(f"cluster {cluster} holds no {kind}")
    return match.group(1)


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("short", "input", "output", "service"):
        raise SystemExit("usage: spare_break_def.py DEF OUT short|input|output|service")
    source, target, fault = sys.argv[1:]
    text = Path(source).read_text()
    start, end = section(text, "COMPONENTS")
    components = text[start:end]
    first, second = clusters_of(components)[:2]
    net_start, net_end = section(text, "NETS")
    nets = text[net_start:net_end]

    # remove the first cluster's NAND2 and its pins on the tie net
    if fault == "short":
        name = spare(components, first, "nand2")
        components, removed = re.subn(rf"^\s+- {name} [^;]*;\n", "", components, flags=re.M)
        nets = re.sub(rf"\( {name} \w+ \) ?", "", nets)
        count = int(re.search(r"COMPONENTS (\d+)", components).group(1))
        components = components.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count - 1} ;", 1)
        print(f"removed {name} ({removed} component)")

    # move an input of the first cluster's XOR2 to the next cluster's tie net
    elif fault == "input":
        name = spare(components, first, "xor2")
        nets, moved = re.subn(rf"\( {name} A \) ?", "", nets, count=1)
        nets, added = re.subn(rf"(^\s+- spare_{second}_tie )", rf"\1( {name} A ) ", nets, count=1, flags=re.M)
        if moved != 1 or added != 1:
            raise SystemExit(f"cannot move {name} A to spare_{second}_tie")
        print(f"moved {name} A to spare_{second}_tie")

    # join the first cluster's NOR2 output to the first net of the logic
    elif fault == "output":
        name = spare(components, first, "nor2")
        match = re.search(r"^(\s+- (?!spare_)\S+ (?:\( PIN \S+ \) )?\( \S+ \S+ \))", nets, re.M)
        if not match:
            raise SystemExit("no logic net found")
        nets = nets[:match.end(1)] + f" ( {name} Y )" + nets[match.end(1):]
        print(f"joined {name} Y to net {match.group(1).split()[1]}")

    # move every cluster within 10 um of a table engine cell to the west end of row 0
    else:
        table = [(int(x), int(y)) for x, y in
                 re.findall(rf"^\s+- {re.escape(TABLE)}\S* \S+ .*?\( (-?\d+) (-?\d+) \)", components, re.M)]
        scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        places = {}
        spares = re.findall(r"^\s+- (spare_(c\d+)_\S+) \S+ \+ PLACED \( (-?\d+) (-?\d+) \)", components, re.M)
        for name, cluster, x, y in spares:
            places.setdefault(cluster, []).append((name, int(x), int(y)))
        moved = 0
        reach = (REACH * scale) ** 2
        for cluster, cells in sorted(places.items()):
            centre_x = sum(x for _, x, _ in cells) / len(cells)
            centre_y = sum(y for _, _, y in cells) / len(cells)
            if not any((x - centre_x) ** 2 + (y - centre_y) ** 2 <= reach for x, y in table):
                continue
            for name, x, y in cells:
                new_x = round(x - centre_x + (5 + 4 * moved) * scale)
                new_y = round(y - centre_y + 80 * scale)
                components = re.sub(rf"(- {name} \S+ \+ PLACED )\( -?\d+ -?\d+ \)", rf"\1( {new_x} {new_y} )",
                                    components)
            moved += 1
        if not moved:
            raise SystemExit("no spare cluster near the table engine")
        print(f"moved {moved} clusters from the table engine to the west end of row 0")

    text = text[:start] + components + text[end:]
    net_start, net_end = section(text, "NETS")
    Path(target).write_text(text[:net_start] + nets + text[net_end:])
    print(f"wrote {target}")


if __name__ == "__main__":
    main()
