#!/usr/bin/env python3
"""Hand-off views"""

import argparse
import re
import sys
from pathlib import Path

TOP = "hhd"
CORNERS = ["SS", "TT", "FF"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MEMORIES = ["fakeregfile_128x64", "fakeram7_64x256"]
GDS_HEADER = bytes([0x00, 0x06, 0x00, 0x02])


class ViewError(Exception):
    pass


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def netlist_ports(path):
    """Bits of the top module's ports by direction, and its instances."""
    text = path.read_text()
    start = re.search(rf"^module\s+{TOP}\s*\(", text, re.M)
    if not start:
        raise ViewError(f"{path.name}: no module {TOP}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            for bit in expand(name.strip(), int(msb) if msb else None, int(lsb) if lsb else None):
                ports[bit] = direction
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S)
    return ports, [item for item in instances if item[0] not in ("input", "output", "inout", "wire", "module")]


def lef_macro(path):
    """Size, pins with use and layers, and obstruction rectangles by layer."""
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{TOP}\s*$(.*?)^END\s+{TOP}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path.name}: no MACRO {TOP}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        raise ViewError(f"{path.name}: no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin)
        pins[name] = (use.group(1) if use else "SIGNAL", set(re.findall(r"LAYER\s+(\S+)\s*;", pin)))
    obstructions = {}
    section = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    layer = None
    for line in (section.group(1) if section else "").splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found and layer:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def covered_area(rectangles):
    """Area of the union of rectangles, by strips between their x edges."""
    edges = sorted({x for x1, _, x2, _ in rectangles for x in (x1, x2)})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((y1, y2) for x1, y1, x2, y2 in rectangles if x1 <= left and x2 >= right)
        top = None
        height = 0.0
        for low, high in spans:
            if top is None or low > top:
                height += high - low
                top = high
            elif high > top:
                height += high - top
                top = high
        area += height * (right - left)
    return area


def liberty_groups(text):
    """Nested Liberty groups as (kind, name, attributes, children)."""
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"]+', text, re.S)
    tokens = [token for token in tokens if not token.startswith("/*") and token != "\\"]
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = (token, arguments[0] if arguments else "", {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1][2].setdefault(token, []).append(arguments)
                position = close + 2 if after == ";" else close + 1
        else:
            position += 1
    return root


def liberty_cell(path):
    """Library name, operating conditions, signal pins and clock-to-output of rpt_data."""
    root = liberty_groups(path.read_text())
    libraries = [group for group in root[3] if group[0] == "library"]
    if not libraries:
        raise ViewError(f"{path.name}: no library group")
    library = libraries[0]
    types = {group[1]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == TOP]
    if not cells:
        raise ViewError(f"{path.name}: no cell {TOP}")
    pins = {}
    clock_to_output = []
    for group in cells[0][3]:
        if group[0] == "bus":
            kind = types.get(group[2].get("bus_type", ""), {})
            bits = expand(group[1], int(kind.get("bit_from", 0)), int(kind.get("bit_to", 0)))
            for bit in bits:
                pins[bit] = group[2].get("direction", "")
            members = [member for member in group[3] if member[0] == "pin"]
        elif group[0] == "pin":
            pins[group[1]] = group[2].get("direction", "")
            members = [group]
        else:
            continue
        for member in members:
            if not member[1].startswith("rpt_data"):
                continue
            for timing in member[3]:
                # the groups with an sdf_cond hold the early times, the others the late ones
                if timing[0] != "timing" or "sdf_cond" in timing[2]:
                    continue
                if timing[2].get("timing_type") != "rising_edge" or timing[2].get("related_pin") != "clk_core":
                    continue
                for table in timing[3]:
                    if table[0] in ("cell_rise", "cell_fall") and "values" in table[2]:
                        clock_to_output.append(float(table[2]["values"][0][0].split(",")[0]))
    supplies = {group[1] for group in cells[0][3] if group[0] == "pg_pin"}
    conditions = {key: library[2].get(key, "?") for key in ("nom_voltage", "nom_temperature", "time_unit")}
    return library[1], conditions, pins, supplies, clock_to_output


def main():
    parser = argparse.ArgumentParser(description="Presence and consistency of the hand-off views.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--constraints", help="folder of the committed SDC files that the copies must equal")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    names = [f"{TOP}.gds", f"{TOP}.v", f"{TOP}.lef"] + [f"{TOP}_{corner}.lib" for corner in CORNERS] \
        + [f"{TOP}_{corner}.spef" for corner in CORNERS] + [f"{TOP}_func.sdc", f"{TOP}_shift.sdc"]
    misses = []

    def judge(ok, text):
        print(f"handoff: {'ok  ' if ok else 'MISS'} {text}", flush=True)
        if not ok:
            misses.append(text)

    try:
        # every view present and not empty
        print(f"handoff: views in {views}", flush=True)
        for name in names:
            path = views / name
            size = path.stat().st_size if path.exists() else 0
            judge(size > 0, f"{name}: {size} bytes")
        if misses:
            print(f"handoff: FAIL, {len(misses)} views missing or empty")
            return 1

        with open(views / f"{TOP}.gds", "rb") as handle:
            judge(handle.read(4) == GDS_HEADER, f"{TOP}.gds starts with a GDSII header")

        # netlist ports and supply pins
        ports, instances = netlist_ports(views / f"{TOP}.v")
        signals = {name: direction for name, direction in ports.items() if name not in SUPPLIES}
        judge(all(ports.get(name) == "inout" for name in SUPPLIES),
              f"{TOP}.v has supply ports {', '.join(SUPPLIES)}")
        print(f"handoff: {TOP}.v has {len(signals)} signal port bits and {len(instances)} instances", flush=True)
        unpowered = [name for master, name, connections in instances
                     if not all(re.search(rf"\.{supply}\(\s*{supply}\s*\)", connections) for supply in SUPPLIES)]
        judge(not unpowered, f"every instance joins VDD and VSS ({len(unpowered)} do not"
              + (f", first {unpowered[0]})" if unpowered else ")"))
        memories = [name for master, name, connections in instances if master in MEMORIES]
        judge(len(memories) > 0, f"{len(memories)} memories, each with VDD and VSS joined")

        # abstract: pins, supply layer, obstructions
        (width, height), pins, obstructions = lef_macro(views / f"{TOP}.lef")
        lef_signals = {name for name, (use, layers) in pins.items() if use not in ("POWER", "GROUND")}
        judge(lef_signals == set(signals),
              f"{TOP}.lef pins equal the netlist's ports ({len(lef_signals)}; missing "
              f"{sorted(set(signals) - lef_signals)[:5]}, extra {sorted(lef_signals - set(signals))[:5]})")
        for supply, use in SUPPLIES.items():
            use_found, layers = pins.get(supply, ("none", set()))
            judge(use_found == use and layers == {SUPPLY_LAYER},
                  f"{TOP}.lef supply pin {supply} is {use_found} on {sorted(layers)}")
        for layer in BLOCKED_LAYERS:
            share = covered_area(obstructions.get(layer, [])) / (width * height)
            judge(share > 0.999999, f"{TOP}.lef obstruction covers {100 * share:.2f}% of {layer}")

        # timing models: corner, pins, clock-to-output
        arrivals = {}
        for corner in CORNERS:
            name = f"{TOP}_{corner}.lib"
            library, conditions, lib_pins, supplies, clock_to_output = liberty_cell(views / name)
            print(f"handoff: {name} library {library}, {conditions['nom_voltage']} V, "
                  f"{conditions['nom_temperature']} C, time unit {conditions['time_unit']}", flush=True)
            judge(library == f"{TOP}_{corner}", f"{name} names its library {library}")
            missing = sorted(set(signals) - set(lib_pins))
            extra = sorted(set(lib_pins) - set(signals))
            judge(not missing and not extra,
                  f"{name} pins equal the netlist's ports ({len(lib_pins)}; missing {missing[:5]}, extra {extra[:5]})")
            wrong = sorted(pin for pin in set(lib_pins) & set(signals) if lib_pins[pin] != signals[pin])
            judge(not wrong, f"{name} pin directions follow the netlist ({len(wrong)} differ)")
            judge(supplies == set(SUPPLIES), f"{name} supply pins {sorted(supplies)}")
            judge(bool(clock_to_output), f"{name} has clock-to-output arcs on rpt_data ({len(clock_to_output)})")
            if clock_to_output:
                arrivals[corner] = clock_to_output
                print(f"handoff: {corner} clock-to-output on rpt_data, late, least slew and load: "
                      f"{min(clock_to_output):.1f} to {max(clock_to_output):.1f}, "
                      f"mean {sum(clock_to_output) / len(clock_to_output):.1f}", flush=True)
        if len(arrivals) == len(CORNERS):
            means = [sum(arrivals[corner]) / len(arrivals[corner]) for corner in CORNERS]
            judge(means[0] > means[1] > means[2],
                  "clock-to-output falls from SS over TT to FF (" + ", ".join(f"{mean:.1f}" for mean in means) + ")")

        # parasitics of each corner
        for corner in CORNERS:
            name = f"{TOP}_{corner}.spef"
            with open(views / name, errors="replace") as handle:
                head = handle.read(4096)
                design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
                nets = sum(line.startswith("*D_NET") for line in handle) + head.count("\n*D_NET")
            judge(bool(design) and design.group(1) == TOP and nets > 0,
                  f"{name} is design {design.group(1) if design else 'none'} with {nets} nets")

        # constraints as committed
        if arguments.constraints:
            for mode in ("func", "shift"):
                name = f"{TOP}_{mode}.sdc"
                same = (views / name).read_bytes() == (Path(arguments.constraints) / name).read_bytes()
                judge(same, f"{name} equals the committed constraints")
    except (ViewError, OSError, ValueError, IndexError) as error:
        print(f"handoff: FAIL, cannot run: {error}")
        return 2

    if misses:
        print(f"handoff: FAIL, {len(misses)} misses")
        return 1
    print("handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
