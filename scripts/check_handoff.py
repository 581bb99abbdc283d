#!/usr/bin/env python3
"""Hand-off views"""

import argparse
import collections
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

TOP = "hhd"
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
PIN_LAYER = "M5"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CLOCKS = ["clk_core", "clk_fabric"]
# supply and temperature of the kit's corners
CONDITIONS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
STATED = (r"^# (\w+) reaches its registers ([-0-9.]+) ps .* from ([-0-9.]+) ps \(early\) "
          r"and ([-0-9.]+) ps \(late\)")
GDS_HEADER = bytes([0x00, 0x06, 0x00, 0x02])

# A budget with numbers may differ from sign-off's by the rounding of its tenth of a picosecond.
# Outputs lose the reconvergence credit between the launching and the reference register, which
# is at most the spread between that register's early and late clock arrival, so they may be
# tighter by up to that spread, never looser.
ROUNDING_PS = 0.5

# The model alone, in a wrapper under the same constraints, must time each port as the layout does
# within 2% of the core period, as sign-off's record check holds slack. Its arc on the asynchronous
# reset counts from the clock pin, so that port's figure is shown but not judged.
MODEL_PS = 0.02 * 678
RESET = "rst_core_n"


class ViewError(Exception):
    pass


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def south_order():
    """Port bits of the south edge from west to east, in the pipe aggregation block's order."""
    order = []
    for group in ["0", "1", "report", "2", "3"]:
        if group == "report":
            order += ["rpt_valid"] + expand("rpt_data", 0, 127) + ["rpt_ready"]
        else:
            order += [f"dig{group}_valid"] + expand(f"dig{group}_len", 0, 13) + expand(f"dig{group}_key", 0, 103)
            order += [f"dig{group}_credit"]
    return order


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def netlist_view(path):
    """Bits of the top module's ports by direction, and its instances as (master, name, connections)."""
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
    instances = [(master, plain(name), connections) for master, name, connections in instances
                 if master not in ("input", "output", "inout", "wire", "module", "assign")]
    return ports, instances


def def_layout(path):
    """Die size and components as {name: master} of the layout's DEF."""
    die = None
    scale = None
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if die is None and line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = values
            elif line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    components[plain(found.group(1))] = found.group(2)
    if die is None or scale is None or not components:
        raise ViewError(f"{path.name}: no die area or no components")
    return ((die[2] - die[0]) / scale, (die[3] - die[1]) / scale), components


def lef_pins_of(text, macro):
    """Pins of a LEF macro as {name: (use, direction, {layer: [rectangles]})}, and its body."""
    found = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        raise ViewError(f"no MACRO {macro}")
    body = found.group(1)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin)
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        shapes = collections.defaultdict(list)
        layer = None
        for line in pin.splitlines():
            if re.match(r"\s*LAYER\s+(\S+)", line):
                layer = line.split()[1]
            elif re.match(r"\s*RECT\s", line) and layer:
                shapes[layer].append(tuple(float(value) for value in line.split()[1:5]))
        pins[name] = (use.group(1) if use else "SIGNAL", direction.group(1) if direction else "", dict(shapes))
    return pins, body


def lef_macro(path):
    """Size, pins and obstruction rectangles by layer of the block's abstract."""
    text = path.read_text()
    pins, body = lef_pins_of(text, TOP)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        raise ViewError(f"{path.name}: no SIZE")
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


def first_value(timing, tables):
    """Value at the least slew and load of the first of the tables that the arc has."""
    for table in timing[3]:
        if table[0] in tables and "values" in table[2]:
            return float(table[2]["values"][0][0].split(",")[0])
    return None


def liberty_cell(path):
    """Library name, conditions, pin directions, supply pins and arcs as {pin: {(type, related, early)}}."""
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
    arcs = collections.defaultdict(dict)
    for group in cells[0][3]:
        if group[0] == "bus":
            kind = types.get(group[2].get("bus_type", ""), {})
            for bit in expand(group[1], int(kind.get("bit_from", 0)), int(kind.get("bit_to", 0))):
                pins[bit] = group[2].get("direction", "")
            members = [member for member in group[3] if member[0] == "pin"]
        elif group[0] == "pin":
            pins[group[1]] = group[2].get("direction", "")
            members = [group]
        else:
            continue
        for member in members:
            for timing in member[3]:
                if timing[0] != "timing":
                    continue
                # the groups with an sdf_cond hold the early times, the others the late ones
                key = (timing[2].get("timing_type", "combinational"), timing[2].get("related_pin", ""),
                       "sdf_cond" in timing[2])
                arcs[member[1]][key] = first_value(
                    timing, ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"))
    supplies = {group[1] for group in cells[0][3] if group[0] == "pg_pin"}
    conditions = {key: library[2].get(key, "?") for key in ("nom_voltage", "nom_temperature", "time_unit")}
    return library[1], conditions, pins, supplies, arcs


def gds_labels(path):
    """Top cell name and its labels as {text: [(layer, x, y)]} in um."""
    try:
        import klayout.db as gds
    except ImportError as error:
        raise ViewError(f"{path.name}: cannot read GDS ({error})")
    layout = gds.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    labels = collections.defaultdict(list)
    for index in layout.layer_indexes():
        layer = layout.get_info(index).layer
        for shape in top.shapes(index).each(gds.Shapes.STexts):
            point = shape.text.trans.disp
            labels[shape.text.string].append((layer, point.x * layout.dbu, point.y * layout.dbu))
    return top.name, labels


def spef_view(path):
    """Design name, net count and ports of a SPEF file."""
    names = {}
    ports = set()
    design = None
    nets = 0
    section = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
                section = None
                continue
            if nets:
                continue
            if line.startswith("*DESIGN ") and design is None:
                design = line.split()[1].strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*") and section == "names" and " " in line.strip():
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "ports" and line.strip():
                name = line.split()[0]
                ports.add(plain(names.get(name, name)))
    return design, nets, ports


def sdc_ports(text, ports):
    """Ports that each line of constraints names, with {} for a pattern that matches none."""
    variables = {}
    named = []
    for line in text.splitlines():
        code = line.split("#", 1)[0]
        patterns = []
        for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\s*\]", code):
            patterns += group.strip("{}").split()
        found = re.match(r"\s*set\s+(\w+)\s+\[get_ports", code)
        if found:
            variables[found.group(1)] = patterns
            continue
        for variable in re.findall(r"\$(\w+)", code):
            patterns += variables.get(variable, [])
        if "[all_inputs]" in code:
            patterns.append("*")
        matched = {pattern: {port for port in ports if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))}
                   for pattern in patterns}
        named.append((code.split()[0] if code.split() else "", matched))
    return named


def port_slack(path):
    """Setup and hold slack at each port, None where nothing is timed."""
    slack = {}
    for line in path.read_text().splitlines():
        name, worst, least = line.split()
        slack[name] = tuple(None if value == "-" else float(value) for value in (worst, least))
    if not slack:
        raise ViewError(f"{path.name}: empty")
    return slack


def main():
    parser = argparse.ArgumentParser(description="Presence and consistency of the hand-off views.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--work", required=True, help="folder of the port slack lists that the build wrote")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
    parser.add_argument("--power", required=True, help="sign-off power sources, the bump feed points")
    parser.add_argument("--memory-lefs", nargs="+", required=True, help="abstracts of the memories")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    work = Path(arguments.work)
    timing_views = [f"{TOP}_{mode}_{corner}.{kind}" for mode in MODES for corner in CORNERS for kind in ("lib", "sdc")]
    names = [f"{TOP}.gds", f"{TOP}.v", f"{TOP}.lef"] + timing_views + [f"{TOP}_{corner}.spef" for corner in CORNERS]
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

        # memories first: each instance joins every supply pin of its abstract
        (die_width, die_height), components = def_layout(Path(arguments.def_file))
        ports, instances = netlist_view(views / f"{TOP}.v")
        signals = {name: direction for name, direction in ports.items() if name not in SUPPLIES}
        print(f"handoff: {TOP}.v has {len(signals)} signal port bits and {len(instances)} instances", flush=True)
        memory_supplies = {}
        for lef in arguments.memory_lefs:
            macro = Path(lef).stem
            pins, _ = lef_pins_of(Path(lef).read_text(), macro)
            memory_supplies[macro] = {name: use for name, (use, _, _) in pins.items() if use in ("POWER", "GROUND")}
            judge(sorted(memory_supplies[macro].values()) == ["GROUND", "POWER"],
                  f"{macro} abstract has supply pins {sorted(memory_supplies[macro])}")
        net_of_use = {use: net for net, use in SUPPLIES.items()}
        memories = [(master, name, connections) for master, name, connections in instances if master in memory_supplies]
        for master, name, connections in memories:
            joined = all(re.search(rf"\.{pin}\(\s*{net_of_use[use]}\s*\)", connections)
                         for pin, use in memory_supplies[master].items())
            judge(joined, f"memory {name} ({master}) joins " + ", ".join(
                f"{pin} to {net_of_use[use]}" for pin, use in memory_supplies[master].items()))
        layout_memories = sorted(name for name, master in components.items() if master in memory_supplies)
        judge(sorted(name for _, name, _ in memories) == layout_memories and layout_memories,
              f"{TOP}.v holds the layout's {len(layout_memories)} memories")

        # every other instance, and the netlist against the layout's components
        others = [(name, connections) for master, name, connections in instances if master not in memory_supplies]
        unpowered = [name for name, connections in others
                     if not all(re.search(rf"\.{supply}\(\s*{supply}\s*\)", connections) for supply in SUPPLIES)]
        judge(not unpowered, f"every other instance joins VDD and VSS ({len(unpowered)} do not"
              + (f", first {unpowered[0]})" if unpowered else ")"))
        judge(all(ports.get(name) == "inout" for name in SUPPLIES), f"{TOP}.v has supply ports {', '.join(SUPPLIES)}")
        netlist_masters = collections.Counter(master for master, _, _ in instances)
        layout_masters = collections.Counter(components.values())
        differing = sorted(master for master in set(netlist_masters) | set(layout_masters)
                           if netlist_masters[master] != layout_masters[master])
        judge(not differing, f"{TOP}.v has the layout's {sum(layout_masters.values())} instances, master by master"
              + (f" ({len(differing)} masters differ, first {differing[0]})" if differing else ""))

        # abstract: outline, signal pins on their edges, supply pins under the bumps, obstructions
        (width, height), pins, obstructions = lef_macro(views / f"{TOP}.lef")
        judge(abs(width - die_width) < 1e-6 and abs(height - die_height) < 1e-6,
              f"{TOP}.lef is {width} x {height} um, the die {die_width} x {die_height}")
        lef_signals = {name for name, (use, _, _) in pins.items() if use not in ("POWER", "GROUND")}
        judge(lef_signals == set(signals),
              f"{TOP}.lef pins equal the netlist's ports ({len(lef_signals)}; missing "
              f"{sorted(set(signals) - lef_signals)[:5]}, extra {sorted(lef_signals - set(signals))[:5]})")
        off_layer = sorted(name for name in lef_signals if set(pins[name][2]) != {PIN_LAYER})
        judge(not off_layer, f"{TOP}.lef signal pins all on {PIN_LAYER}" + (f" (not {off_layer[:3]})" if off_layer else ""))
        edges = {"south": [], "north": [], "other": []}
        for name in lef_signals:
            for x1, y1, x2, y2 in pins[name][2].get(PIN_LAYER, [])[:1]:
                edge = "south" if y1 <= 1e-6 else "north" if abs(y2 - height) <= 1e-6 else "other"
                edges[edge].append(((x1 + x2) / 2, name))
        south = [name for _, name in sorted(edges["south"])]
        judge(south == south_order(), f"{TOP}.lef south pins from west to east in the pipe aggregation block's "
              f"order ({len(south)} of {len(south_order())})")
        judge(not edges["other"] and sorted(name for _, name in edges["north"]) == sorted(set(signals) - set(south_order())),
              f"{TOP}.lef other signal pins all on the north edge ({len(edges['north'])}, elsewhere {len(edges['other'])})")
        south_x = sorted(x for x, _ in edges["south"])
        if len(south_x) > 1:
            steps = [right - left for left, right in zip(south_x, south_x[1:])]
            print(f"handoff: south pins from x {south_x[0]:.3f} to {south_x[-1]:.3f} um, "
                  f"pitch {min(steps):.3f} to {max(steps):.3f} um", flush=True)
        sources = tomllib.loads(Path(arguments.power).read_text())["power"]["sources"]
        for supply, use in SUPPLIES.items():
            use_found, _, shapes = pins.get(supply, ("none", "", {}))
            judge(use_found == use and set(shapes) == {SUPPLY_LAYER},
                  f"{TOP}.lef supply pin {supply} is {use_found} on {sorted(shapes)}")
            points = sources.get(supply, [])
            outside = [(x, y) for layer, x, y in points
                       if not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in shapes.get(layer, []))]
            judge(points and not outside, f"{TOP}.lef {supply} pin covers the {len(points)} bump feed points of "
                  f"sign-off's power sources" + (f" (not {outside[:2]})" if outside else ""))
        for layer in BLOCKED_LAYERS:
            share = covered_area(obstructions.get(layer, [])) / (width * height)
            judge(share > 0.999999, f"{TOP}.lef obstruction covers {100 * share:.2f}% of {layer}")

        # layout: top cell and a label on each pin of the abstract
        top, labels = gds_labels(views / f"{TOP}.gds")
        judge(top == TOP, f"{TOP}.gds top cell is {top}")
        judge(set(labels) == set(signals) | set(SUPPLIES),
              f"{TOP}.gds labels equal the netlist's ports ({len(labels)}; missing "
              f"{sorted((set(signals) | set(SUPPLIES)) - set(labels))[:3]}, "
              f"extra {sorted(set(labels) - set(signals) - set(SUPPLIES))[:3]})")
        astray = []
        for name, points in labels.items():
            shapes = [rectangle for rectangles in pins.get(name, ("", "", {}))[2].values() for rectangle in rectangles]
            if not any(x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3
                       for _, x, y in points for x1, y1, x2, y2 in shapes):
                astray.append(name)
        judge(not astray, f"{TOP}.gds labels each lie on their pin in the abstract ({len(astray)} do not"
              + (f", first {sorted(astray)[:3]})" if astray else ")"))

        # timing models: corner, pins, arcs for every timed port, the clock insertion
        clock_to_output = {}
        latest = collections.defaultdict(dict)
        for mode in MODES:
            for corner in CORNERS:
                name = f"{TOP}_{mode}_{corner}.lib"
                library, conditions, lib_pins, supplies, arcs = liberty_cell(views / name)
                print(f"handoff: {name} library {library}, {conditions['nom_voltage']} V, "
                      f"{conditions['nom_temperature']} C, time unit {conditions['time_unit']}", flush=True)
                judge(library == f"{TOP}_{mode}_{corner}", f"{name} names its library {library}")
                voltage, temperature = CONDITIONS[corner]
                judge(abs(float(conditions["nom_voltage"]) - voltage) < 1e-6
                      and abs(float(conditions["nom_temperature"]) - temperature) < 1e-6,
                      f"{name} is at the {corner} corner's {voltage} V and {temperature} C")
                missing = sorted(set(signals) - set(lib_pins))
                extra = sorted(set(lib_pins) - set(signals))
                judge(not missing and not extra,
                      f"{name} pins equal the netlist's ports ({len(lib_pins)}; missing {missing[:5]}, extra {extra[:5]})")
                wrong = sorted(pin for pin in set(lib_pins) & set(signals) if lib_pins[pin] != signals[pin])
                judge(not wrong, f"{name} pin directions follow the netlist ({len(wrong)} differ)")
                judge(supplies == set(SUPPLIES), f"{name} supply pins {sorted(supplies)}")

                # inputs need setup and hold, outputs clock-to-output, each against its own clock
                lacking = []
                for pin, direction in sorted(signals.items()):
                    clock = "clk_fabric" if pin.startswith("ahb_") else "clk_core"
                    kinds = {(kind, related) for kind, related, _ in arcs.get(pin, {})}
                    if pin in CLOCKS:
                        needed = {("max_clock_tree_path", ""), ("min_clock_tree_path", "")}
                    elif pin in ("test_mode", "ahb_htrans[0]") or (pin == "scan_en" and mode == "func"):
                        continue
                    elif pin == "rst_core_n":
                        needed = {("setup_rising", "clk_core")}
                    elif direction == "input":
                        needed = {("setup_rising", clock), ("hold_rising", clock)}
                    else:
                        needed = {("rising_edge", clock)}
                    if not needed <= kinds:
                        lacking.append(pin)
                judge(not lacking, f"{name} has the arcs of every timed port ({len(lacking)} lack them"
                      + (f", first {lacking[:3]})" if lacking else ")"))
                # the model must not ask for a longer period than the mode's constraints give
                sdc_text = (views / f"{TOP}_{mode}_{corner}.sdc").read_text()
                for clock in CLOCKS:
                    period = re.search(rf"create_clock\s.*-period\s+(\S+)\s.*get_ports\s+{clock}\]", sdc_text)
                    needed = arcs.get(clock, {}).get(("minimum_period", clock, False))
                    judge(period is not None and needed is not None and needed <= float(period.group(1)),
                          f"{name} minimum period of {clock} {needed if needed is None else round(needed, 1)} ps, within the "
                          f"{period.group(1) if period else 'missing'} ps of the constraints")

                # the insertion that the model assumes, without the port driver
                for clock in CLOCKS:
                    tree = [arcs.get(clock, {}).get((kind, "", False)) for kind in ("min_clock_tree_path", "max_clock_tree_path")]
                    judge(None not in tree, f"{name} has the clock tree of {clock}"
                          + (f": its registers from {tree[0]:.1f} to {tree[1]:.1f} ps after the pin" if None not in tree else ""))
                    if None not in tree:
                        latest[(mode, clock)][corner] = tree[1]
                if mode == "func":
                    late = [arcs[pin][key] for pin in arcs if pin.startswith("rpt_data")
                            for key in arcs[pin] if key == ("rising_edge", "clk_core", False)]
                    if late and None not in late:
                        clock_to_output[corner] = sum(late) / len(late)
        if len(clock_to_output) == len(CORNERS):
            means = [clock_to_output[corner] for corner in CORNERS]
            judge(means[0] > means[1] > means[2],
                  "clock-to-output on rpt_data falls from SS over TT to FF (" + ", ".join(f"{mean:.1f}" for mean in means) + ")")
        else:
            judge(False, f"clock-to-output on rpt_data in every functional model ({len(clock_to_output)} of {len(CORNERS)})")
        for (mode, clock), trees in sorted(latest.items()):
            judge([corner for corner in CORNERS if corner in trees] == CORNERS
                  and trees["SS"] > trees["TT"] > trees["FF"],
                  f"the {mode} models' latest {clock} register falls from SS over TT to FF ("
                  + ", ".join(f"{trees[corner]:.1f}" for corner in CORNERS if corner in trees) + ")")

        # parasitics of each corner, on the netlist's ports
        for corner in CORNERS:
            name = f"{TOP}_{corner}.spef"
            design, nets, spef_ports = spef_view(views / name)
            judge(design == TOP and nets > 0, f"{name} is design {design} with {nets} nets")
            judge(spef_ports == set(signals), f"{name} ports equal the netlist's signal ports ({len(spef_ports)}; "
                  f"missing {sorted(set(signals) - spef_ports)[:3]}, extra {sorted(spef_ports - set(signals))[:3]})")

        # constraints with numbers: standalone, every port named exists, every port constrained
        for mode in MODES:
            for corner in CORNERS:
                name = f"{TOP}_{mode}_{corner}.sdc"
                text = (views / name).read_text()
                reads = [line for line in text.splitlines()
                           if re.search(r"^\s*[^#]*(\bsource\b|at_mean_arrival|mean_clock_arrival|\{\*\})", line)]
                judge(not reads, f"{name} stands alone" + (f" (not: {reads[0].strip()})" if reads else ""))
                judge(bool(re.search(r"^# generated by \S+", "\n".join(text.splitlines()[:3]), re.M)),
                      f"{name} says in its header that it is generated and by what")
                stated = re.findall(STATED, text, re.M)
                judge(sorted(clock for clock, *_ in stated) == CLOCKS
                      and all(float(early) <= float(mean) <= float(late) for _, mean, early, late in stated),
                      f"{name} states the insertion of each clock (" + ", ".join(
                          f"{clock} {float(early):.1f} to {float(late):.1f} ps" for clock, _, early, late in stated) + ")")
                spread = {clock: float(late) - float(early) for clock, _, early, late in stated}
                named = sdc_ports(text, set(ports))
                empty = sorted({pattern for _, matched in named for pattern, found in matched.items() if not found})
                judge(not empty, f"{name} names no port that the netlist lacks" + (f" ({empty[:3]})" if empty else ""))
                covered = set()
                for command, matched in named:
                    if command in ("set_input_delay", "set_output_delay", "set_case_analysis", "set_max_delay"):
                        for found in matched.values():
                            covered |= found
                loose = sorted(set(signals) - covered - set(CLOCKS))
                judge(not loose, f"{name} constrains every port ({len(loose)} not" + (f", first {loose[:3]})" if loose else ")"))

                # the same port slack as under the committed constraints
                signoff = port_slack(work / f"ports_{mode}_{corner}.txt")
                numbers = port_slack(work / f"ports_{mode}_{corner}_numbers.txt")
                faults = []
                worst = {"input": 0.0, "output": 0.0}
                for port in sorted(set(signoff) | set(numbers)):
                    direction = signals.get(port, "input")
                    for before, after in zip(signoff.get(port, (None, None)), numbers.get(port, (None, None))):
                        if (before is None) != (after is None):
                            faults.append(port)
                            continue
                        if before is None:
                            continue
                        change = after - before
                        clock = "clk_fabric" if port.startswith("ahb_") else "clk_core"
                        tighter = spread.get(clock, 0.0) + ROUNDING_PS if direction == "output" else ROUNDING_PS
                        if change > ROUNDING_PS or change < -tighter:
                            faults.append(port)
                        if abs(change) > abs(worst[direction]):
                            worst[direction] = change
                judge(not faults, f"{name} port budgets time as sign-off's (largest change: inputs "
                      f"{worst['input']:+.2f} ps, outputs {worst['output']:+.2f} ps"
                      + (f"; {len(faults)} ports off, first {faults[0]})" if faults else ")"))

                # the model alone under the same constraints
                alone = port_slack(work / f"ports_{mode}_{corner}_model.txt")
                off = []
                largest = 0.0
                for port in sorted((set(numbers) | set(alone)) - set(CLOCKS)):
                    for layout_slack, model_slack in zip(numbers.get(port, (None, None)), alone.get(port, (None, None))):
                        if (layout_slack is None) != (model_slack is None):
                            off.append(port)
                            continue
                        if layout_slack is None:
                            continue
                        change = model_slack - layout_slack
                        if port == RESET:
                            print(f"handoff: note: the {TOP}_{mode}_{corner}.lib arc of {RESET} counts from the clock pin, "
                                  f"so its slack reads {change:+.1f} ps from the layout's", flush=True)
                            continue
                        if abs(change) > MODEL_PS:
                            off.append(port)
                        if abs(change) > abs(largest):
                            largest = change
                judge(not off, f"{TOP}_{mode}_{corner}.lib times every port as the layout does under {name}, within "
                      f"{MODEL_PS:.1f} ps (largest change {largest:+.2f} ps"
                      + (f"; {len(off)} ports off, first {off[0]})" if off else ")"))
    except (ViewError, OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"handoff: FAIL, cannot run: {error}")
        return 2

    if misses:
        print(f"handoff: FAIL, {len(misses)} misses")
        return 1
    print("handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
