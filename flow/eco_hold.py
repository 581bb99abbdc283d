#!/usr/bin/env python3
"""Held wires as special nets for an ECO route"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_text import Def  # noqa: E402


def layer_widths(lef_path, units):
    """Default wire width of each routing layer, in DEF units."""
    widths = {}
    layer = None
    routing = False
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif words[0] == "TYPE" and layer:
            routing = words[1] == "ROUTING"
        elif words[0] == "WIDTH" and layer and routing and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def rectangle(layer, x1, y1, x2, y2):
    """A patch of metal as special wires of even width: two that overlap where its width is odd."""
    horizontal = x2 - x1 >= y2 - y1
    low, high = (y1, y2) if horizontal else (x1, x2)
    width = high - low
    middles = [(low + high) // 2] if width % 2 == 0 else [low + (width - 1) // 2, high - (width - 1) // 2]
    width = width if width % 2 == 0 else width - 1
    if horizontal:
        return [f"{layer} {width} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )" for middle in middles]
    return [f"{layer} {width} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )" for middle in middles]


def special_wiring(name, attributes, widths):
    """Turn a net's regular wiring into special wiring with the same shapes."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER) (.*)$", attributes)
    if not match:
        return []
    tokens = match.group(2).replace("(", " ( ").replace(")", " ) ").split()
    if "+" in tokens:
        tokens = tokens[:tokens.index("+")]
    elements = []
    index = 0
    layer = None
    last = None
    points = []

    def flush():
        for start, end in zip(points, points[1:]):
            width = widths[layer]
            elements.append(f"{layer} {width} ( {start[0]} {start[1]} {width // 2} ) ( {end[0]} {end[1]} {width // 2} )")

    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            flush()
            points = []
            layer = None
            index += 1
        elif layer is None:
            layer = token
            index += 1
        elif token == "TAPER":
            # the clock rule widens no layer, so a tapered wire has the default width too
            index += 1
        elif token == "VIRTUAL":
            raise SystemExit(f"eco hold: net {name} has virtual wiring, which is not held")
        elif token == "TAPERRULE" or token == "STYLE" or token == "MASK":
            index += 2
        elif token == "(":
            x, y = tokens[index + 1], tokens[index + 2]
            close = tokens.index(")", index)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
            index = close + 1
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            x1, y1, x2, y2 = last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2
            elements += rectangle(layer, x1, y1, x2, y2)
            index += 7
        else:
            # a via at the last point
            elements.append(f"{layer} {widths[layer]} ( {last[0]} {last[1]} ) {token}")
            index += 1
    flush()
    return elements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="edited DEF")
    parser.add_argument("--changed", required=True, help="nets to route")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True, help="DEF in which every other net is special")
    args = parser.parse_args()

    design = Def(args.def_path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(design.lines[:60])).group(1))
    widths = layer_widths(args.tech_lef, units)
    changed = set(Path(args.changed).read_text().split())
    missing = changed - set(design.net_index)
    if missing:
        raise SystemExit(f"eco hold: changed nets not in the DEF: {sorted(missing)[:5]}")

    # Every net that the ECO leaves alone becomes a special net with the same shapes, so that the
    # router treats its wires as fixed metal and cannot move them.
    kept = []
    special = []
    shapes = 0
    for net in design.nets:
        if net.name in changed:
            kept.append(net)
            continue
        elements = special_wiring(net.name, net.attributes, widths)
        shapes += len(elements)
        lines = [f"    - {net.name} " + " ".join(f"( {inst} {pin} )" for inst, pin in net.connections)]
        for number, element in enumerate(elements):
            lines.append(("      + ROUTED " if number == 0 else "      NEW ") + element)
        lines.append(f"      + USE {net.use()} ;")
        special.append("\n".join(lines))
    design.write(args.out, kept, special)
    print(f"eco hold: {len(special)} nets held as special wiring ({shapes} shapes), {len(kept)} nets to route")


if __name__ == "__main__":
    main()
