#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TARGET_UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.05
LEAST_TAPPED_ROW = 14.0
CHAIN_COUNT = 16
SCAN_EN_FANOUT = 100
BANK_MASTER = "fakeregfile_128x64"
TABLE_MASTER = "fakeram7_64x256"
SPARE_PREFIX = "spare_"
SPARE_FLAVOUR = "_ASAP7_75t_L"
SPARE_REACH = 10.0
SPARE_PRESENCE = 0.10
ROW_PATTERNS = [r"rows\[(\d+)\]", r"u_row_(\d+)", r"row_(\d+)\.", r"row\[(\d+)\]"]
BANK_PATTERNS = [r"banks\[(\d+)\]", r"u_bank_(\d+)", r"bank_(\d+)\.", r"bank\[(\d+)\]"]


class Report:
    """Collects the result of each check and prints it as it comes. A miss whose key stands in
    the pending list prints as PEND with its key and is counted apart, not as a pass."""

    def __init__(self, pending=()):
        self.passed = 0
        self.failed = 0
        self.pending = 0
        self.pending_keys = set(pending)

    def check(self, name, ok, detail, key=None):
        if not ok and key in self.pending_keys:
            print(f"PEND  {name}: {detail} (listed in the pending list as {key})", flush=True)
            self.pending += 1
            return
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def pending_keys(path):
    """First words of the pending list's rows; a missing list has none."""
    if not path.exists():
        return []
    return [line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().replace("\\\n", " ").splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class and pin directions of each LEF macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    """The statements of each DEF section, split at semicolons."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;\n(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = [part.strip() for part in match.group(2).split(";") if part.strip()]
    return found


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    design["rows"] = rows
    parts = sections(text)

    design["components"] = {}
    for statement in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {"master": master, "status": status, "x": int(x) / scale,
                                                    "y": int(y) / scale, "orient": orient}
        else:
            words = statement.split()
            design["components"][unescape(words[1])] = {"master": words[2], "status": "UNPLACED"}

    design["pins"] = {}
    for statement in parts.get("PINS", []):
        name = unescape(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            design["pins"][name] = {"layer": layer.group(1), "box": ((x + x0) / scale, (y + y0) / scale,
                                                                    (x + x1) / scale, (y + y1) / scale)}
        else:
            design["pins"][name] = None

    design["soft_blockages"] = []
    for statement in parts.get("BLOCKAGES", []):
        match = re.search(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            design["soft_blockages"].append(tuple(int(value) / scale for value in match.groups()))

    design["special_layers"] = defaultdict(set)
    for statement in parts.get("SPECIALNETS", []):
        net = statement.split()[1]
        design["special_layers"][net].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))

    design["nets"] = {}
    design["signal_layers"] = set()
    for statement in parts.get("NETS", []):
        words = statement.split()
        net = unescape(words[1])
        # take the connections only, ahead of the first option, since routed points look alike
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        design["nets"][net] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    return design


def index_in(name, patterns):
    for pattern in patterns:
        match = re.search(pattern, name)
        if match:
            return int(match.group(1))
    return -1


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_outline(design, settings, report):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check("outline", width > height and 1.8 <= width / height <= 2.2,
                 f"{width:.2f} x {height:.2f} um, aspect {width / height:.2f}, long edge south")
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    inside = len(core) == 4 and core[0] >= x0 and core[1] >= y0 and core[2] <= x1 and core[3] <= y1
    report.check("core", inside, f"core {core} inside the die")
    return core


def union_area(boxes):
    """Area covered by a set of boxes, each counted once."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check_utilization(design, masters, settings, core, report):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    cell_area = 0.0
    macro_boxes = []
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or component["status"] == "UNPLACED":
            continue
        kind = master["class"]
        if kind.startswith("BLOCK"):
            macro_boxes.append(box_of(component, masters))
        elif not kind.startswith(("CORE SPACER", "CORE ENDCAP")) and "FILLER" not in component["master"] \
                and "DECAP" not in component["master"]:
            cell_area += master["size"][0] * master["size"][1]
    macro_area = union_area(macro_boxes)
    halos = [(max(box[0] - halo_x, core[0]), max(box[1] - halo_y, core[1]),
              min(box[2] + halo_x, core[2]), min(box[3] + halo_y, core[3])) for box in macro_boxes]
    halo_area = union_area(halos) - macro_area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area + halo_area) / core_area
    report.check("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.3f} of the core ({cell_area:.0f} um2 cells and taps, {macro_area:.0f} um2 memories, "
                 f"{halo_area:.0f} um2 halos), target {TARGET_UTILIZATION} +- {UTILIZATION_TOLERANCE}")


def check_memories(design, masters, settings, core, report):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    channel = float(settings.get("HHD_BANK_CHANNEL", "0"))
    report.check("channel setting", channel - 2 * halo_x >= LEAST_TAPPED_ROW,
                 f"{channel} um channel less two {halo_x} um halos leaves rows of {channel - 2 * halo_x} um")

    banks = {}
    tables = []
    for name, component in design["components"].items():
        if component["master"] == BANK_MASTER:
            banks[name] = component
        elif component["master"] == TABLE_MASTER:
            tables.append((name, component))
    unplaced = [name for name, component in banks.items() if component["status"] == "UNPLACED"]
    report.check("memories placed", not unplaced and len(banks) in (12, 18, 24) and len(tables) == 2,
                 f"{len(banks)} bank and {len(tables)} table memories, {len(unplaced)} unplaced")
    if unplaced:
        return

    # banks by row and pair
    die_centre = (design["die"][0] + design["die"][2]) / 2
    rows = defaultdict(dict)
    for name, component in banks.items():
        row, bank = index_in(name, ROW_PATTERNS), index_in(name, BANK_PATTERNS)
        rows[row][bank] = (name, component, box_of(component, masters))
    bad_orient = []
    narrow = []
    blocked_mouths = 0
    missing_mouths = []
    for row, members in sorted(rows.items()):
        for bank, (name, component, box) in members.items():
            expected = "FN" if bank % 2 == 0 else "N"
            if component["orient"] != expected:
                bad_orient.append(f"{name} {component['orient']}")
            west_side = box[2] <= die_centre
            if west_side != (row % 2 == 0):
                bad_orient.append(f"{name} on the wrong side")
        for pair in range(3):
            if 2 * pair + 1 not in members or 2 * pair not in members:
                continue
            west, east = members[2 * pair][2], members[2 * pair + 1][2]
            gap = east[0] - west[2]
            if gap - 2 * halo_x < LEAST_TAPPED_ROW - 1e-6:
                narrow.append(f"row {row} pair {pair} channel {gap:.2f} um")
            ends = [west[1]] + ([west[3]] if west[3] < core[3] - 1.0 else [])
            for end in ends:
                found = any(blockage[0] <= west[2] + 1e-6 and blockage[2] >= east[0] - 1e-6
                            and blockage[1] <= end + 1e-6 and blockage[3] >= end - 1e-6
                            for blockage in design["soft_blockages"])
                if found:
                    blocked_mouths += 1
                else:
                    missing_mouths.append(f"row {row} pair {pair} at y {end:.2f}")
    report.check("bank orientation", not bad_orient,
                 "west member of each pair flipped (FN), east member N, rows 0 and 2 west, 1 and 3 east"
                 + ("; " + ", ".join(bad_orient[:6]) if bad_orient else ""))
    report.check("bank channels", not narrow, f"every pair channel leaves tapped rows of {LEAST_TAPPED_ROW} um or more"
                 + ("; " + ", ".join(narrow) if narrow else ""))
    report.check("channel mouths", not missing_mouths, f"{blocked_mouths} mouths under soft blockages"
                 + ("; missing " + ", ".join(missing_mouths) if missing_mouths else ""))

    upper = [entry[2] for row in (0, 1) for entry in rows.get(row, {}).values()]
    lower = [entry[2] for row in (2, 3) for entry in rows.get(row, {}).values()]
    flush = all(abs(box[3] - core[3]) <= 0.3 for box in upper)
    below = all(box[3] < min(other[1] for other in upper) for box in lower) if upper and lower else True
    report.check("bank rows", flush and below, f"rows 0 and 1 flush with the north core edge ({flush}), rows 2 and 3 below ({below})")

    # gaps between neighbouring memories either abut or leave tapped rows
    boxes = sorted([entry[2] for members in rows.values() for entry in members.values()] +
                   [box_of(component, masters) for _, component in tables])
    cramped = []
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            if second[1] >= first[3] or first[1] >= second[3]:
                continue
            gap = second[0] - first[2]
            if 1.0 < gap < LEAST_TAPPED_ROW + 2 * halo_x - 1e-6:
                cramped.append(f"{gap:.2f} um at x {first[2]:.2f}")
    report.check("memory gaps", not cramped, "side by side memories abut or leave tapped rows"
                 + ("; " + ", ".join(cramped[:6]) if cramped else ""))

    table_boxes = sorted(box_of(component, masters) for _, component in tables)
    stacked = len(table_boxes) == 2 and abs(table_boxes[0][0] - table_boxes[1][0]) < 0.1 \
        and abs(table_boxes[1][1] - table_boxes[0][3]) < 1.0
    centre = (table_boxes[0][0] + table_boxes[0][2]) / 2 if table_boxes else 0
    centred = abs(centre - die_centre) <= 0.05 * (design["die"][2] - design["die"][0])
    report.check("table memories", stacked and centred and all(component["orient"] == "N" for _, component in tables),
                 f"stacked {stacked}, centre column {centred} (x {centre:.2f} against {die_centre:.2f})")

    # no cell within a memory's halo
    intruders = []
    keep_outs = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes]
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["status"] == "UNPLACED":
            continue
        box = box_of(component, masters)
        if any(overlaps(box, keep_out) for keep_out in keep_outs):
            intruders.append(name)
    report.check("keep-outs", not intruders, f"no cell within {halo_x} x {halo_y} um of a memory"
                 + (f"; {len(intruders)} inside, such as {intruders[0]}" if intruders else ""))


def expected_south(pins):
    groups = []
    for pipe in ("0", "1", "report", "2", "3"):
        if pipe == "report":
            prefixes = ["rpt_valid", "rpt_data[", "rpt_ready"]
        else:
            prefixes = [f"dig{pipe}_valid", f"dig{pipe}_len[", f"dig{pipe}_key[", f"dig{pipe}_credit"]
        group = []
        for prefix in prefixes:
            names = [name for name in pins if name == prefix or (prefix.endswith("[") and name.startswith(prefix))]
            group += sorted(names, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0)
        groups.append(group)
    return groups


def check_pins(design, settings, report):
    pins = design["pins"]
    x0, y0, x1, y1 = design["die"]
    unplaced = [name for name, pin in pins.items() if pin is None and name not in ("VDD", "VSS")]
    report.check("pins placed", not unplaced, f"{len(pins)} ports" + (f"; {len(unplaced)} unplaced" if unplaced else ""))
    if unplaced:
        return

    # south edge, neighbour's order, each group over its share
    groups = expected_south(pins)
    total = sum(len(group) for group in groups)
    misplaced = []
    left = x0
    order = []
    for group in groups:
        share = (x1 - x0) * len(group) / total
        pitch = share / len(group)
        for name in group:
            box = pins[name]["box"]
            centre = (box[0] + box[2]) / 2
            if box[1] > y0 + 1e-3 or not (left - pitch <= centre <= left + share + pitch):
                misplaced.append(name)
            order.append((centre, name))
        left += share
    in_order = [name for _, name in sorted(order)] == [name for group in groups for name in group]
    report.check("south pins", total == 610 and not misplaced and in_order,
                 f"{total} pins on the south edge, groups pipe 0, pipe 1, report, pipe 2, pipe 3 in proportion, "
                 f"order kept {in_order}" + (f"; misplaced {misplaced[:4]}" if misplaced else ""))

    # north edge, centred
    north_names = [name for name in pins if name.startswith(("ahb_", "clk_", "rst_", "scan_", "test_"))]
    north_boxes = [pins[name]["box"] for name in north_names]
    on_north = all(box[3] >= y1 - 1e-3 for box in north_boxes)
    centres = [(box[0] + box[2]) / 2 for box in north_boxes]
    middle = (min(centres) + max(centres)) / 2
    report.check("north pins", on_north and abs(middle - (x0 + x1) / 2) <= 2.0,
                 f"{len(north_names)} pins on the north edge, centred at {middle:.2f} against {(x0 + x1) / 2:.2f}")
    others = set(pins) - set(north_names) - {name for group in groups for name in group} - {"VDD", "VSS"}
    report.check("pin sides", not others, "every port on its planned edge" + (f"; others {sorted(others)[:4]}" if others else ""))

    top = settings.get("MAX_ROUTING_LAYER", "")
    high = [name for name, pin in pins.items() if pin and name not in ("VDD", "VSS")
            and int(pin["layer"][1:]) > int(top[1:] or 0)]
    report.check("pin layers", not high, f"signal pins at or below {top}")


def check_layers(design, settings, report):
    low, top = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", low in ("M1", "M2") and top == "M7", f"signals routed on {low} to {top}")
    high = sorted(layer for layer in design["signal_layers"] if int(layer[1:]) > 7)
    report.check("signal wires", not high, "no signal wire above M7" + (f"; found {high}" if high else ""))
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        needed = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
        report.check(f"{net} grid", needed <= layers, f"straps on {sorted(layers, key=lambda name: int(name[1:]))}")


class Netlist:
    """Connectivity of the DEF, with pin directions from the LEF views."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.port_net = {}
        for net, members in design["nets"].items():
            for inst, pin in members:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(inst, pin)] = net

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        return self.masters.get(self.master(inst), {}).get("pins", {}).get(pin, "")

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                if inst == "PIN" or self.direction(inst, pin) == "INPUT"]

    def output_net(self, inst):
        for pin, direction in self.masters[self.master(inst)]["pins"].items():
            if direction == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def is_buffer(self, inst):
        return re.match(r"(BUF|INV|CKINV|HB)", self.master(inst)) is not None

    def clock_root(self, net, depth=0):
        if depth > 64 or net is None:
            return None
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                return pin
        driver = self.driver(net)
        if driver is None:
            return None
        inst = driver[0]
        if self.master(inst).startswith("ICG"):
            return self.clock_root(self.net_of.get((inst, "CLK")), depth + 1)
        if self.is_buffer(inst):
            return self.clock_root(self.net_of.get((inst, "A")), depth + 1)
        return None

    def reach(self, net):
        """Inputs and ports that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                if inst != "PIN" and self.is_buffer(inst):
                    pending.append(self.output_net(inst))
                else:
                    found.append((inst, pin))
        return found


def check_scan(design, masters, report):
    netlist = Netlist(design, masters)
    components = design["components"]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in components.items() if component["master"].startswith(("DFFH", "DFFL"))]
    resets = [name for name, component in components.items() if component["master"].startswith("DFFASRHQN")]
    report.check("scan flops", scan_flops and not plain,
                 f"{len(scan_flops)} scan flops, {len(plain)} plain flops left, {len(resets)} reset synchronizer flops kept out")

    chains = []
    broken = []
    for index in range(CHAIN_COUNT):
        chain = []
        net = netlist.port_net.get(f"scan_in[{index}]")
        for _ in range(len(scan_flops) + 64):
            next_stops = [(inst, pin) for inst, pin in netlist.reach(net)
                          if (inst == "PIN" and pin.startswith("scan_out"))
                          or (inst != "PIN" and pin == "SI" and inst in scan_flops)
                          or (inst != "PIN" and pin == "D" and netlist.master(inst).startswith("DLL"))]
            if len(next_stops) != 1:
                broken.append(f"chain {index} after {len(chain)} elements: {len(next_stops)} successors")
                break
            inst, pin = next_stops[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    broken.append(f"chain {index} ends at {pin}")
                break
            chain.append(inst)
            net = netlist.net_of.get((inst, "QN" if inst in scan_flops else "Q"))
        chains.append(chain)
    report.check("chains stitched", not broken, f"{CHAIN_COUNT} chains from scan_in to scan_out" + (f"; {broken[:3]}" if broken else ""))

    members = [name for chain in chains for name in chain if name in scan_flops]
    lengths = [sum(1 for name in chain if name in scan_flops) for chain in chains]
    report.check("chains complete", len(members) == len(set(members)) == len(scan_flops),
                 f"{len(set(members))} of {len(scan_flops)} scan flops on a chain, none twice")
    report.check("chains balanced", max(lengths) - min(lengths) <= 1, f"lengths {min(lengths)} to {max(lengths)}")

    # clock changes only through a lockup latch clocked like the flop before it
    unguarded = []
    lockups = 0
    for chain in chains:
        previous_root = None
        behind_latch = False
        for name in chain:
            clock_net = netlist.net_of.get((name, "CLK"))
            root = netlist.clock_root(clock_net)
            if name not in scan_flops:
                lockups += 1
                if root != previous_root:
                    unguarded.append(f"{name} clocked by {root} after {previous_root}")
                behind_latch = True
                continue
            if previous_root is not None and root != previous_root and not behind_latch:
                unguarded.append(f"{name} on {root} straight after {previous_root}")
            previous_root = root
            behind_latch = False
    report.check("lockup latches", not unguarded, f"{lockups} lockup latches, every clock change behind one"
                 + (f"; {unguarded[:3]}" if unguarded else ""))

    # no chain ends on a synchronizer's first stage
    first_stage_ends = []
    for chain in chains:
        if not chain:
            continue
        last = chain[-1]
        root = netlist.clock_root(netlist.net_of.get((last, "CLK")))
        data = netlist.net_of.get((last, "D"))
        for _ in range(2):
            driver = netlist.driver(data) if data else None
            if driver is None:
                break
            inst = driver[0]
            if netlist.master(inst).startswith(("SDFH", "DFF")):
                if netlist.clock_root(netlist.net_of.get((inst, "CLK"))) != root:
                    first_stage_ends.append(last)
                break
            if not netlist.is_buffer(inst):
                break
            data = netlist.net_of.get((inst, "A"))
        if "first_stage" in last:
            first_stage_ends.append(last)
    report.check("chain ends", not first_stage_ends, "no chain ends on a synchronizer's first stage"
                 + (f"; {first_stage_ends}" if first_stage_ends else ""))

    # scan_en reaches every scan flop and clock gate through a buffer tree
    enable_pins = {(name, "SE") for name, component in components.items()
                   if component["master"].startswith(("SDFH", "ICG"))}
    reached = set(netlist.reach(netlist.port_net.get("scan_en")))
    missing = enable_pins - reached
    widest = 0
    pending = [netlist.port_net.get("scan_en")]
    while pending:
        net = pending.pop()
        loads = netlist.loads(net)
        widest = max(widest, len(loads))
        pending += [netlist.output_net(inst) for inst, _ in loads if inst != "PIN" and netlist.is_buffer(inst)]
    report.check("scan enable", not missing and widest <= SCAN_EN_FANOUT,
                 f"{len(enable_pins) - len(missing)} of {len(enable_pins)} SE pins on scan_en, widest net of its tree {widest} loads"
                 f" against {SCAN_EN_FANOUT}", key=None if missing else "check-scan-enable-fanout")


def unit_of(name, named_units):
    """The longest named unit that a cell's name starts with, else its first level."""
    found = max((unit for unit in named_units if name.startswith(unit + ".")), key=len, default=None)
    if found:
        return found
    return name.split(".")[0] if "." in name else "(top)"


def read_taken(path):
    """Spares that an ECO connected, the first word of each gate line of its spare record."""
    taken = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and words[0] != "dead":
            taken.add(words[0])
    return taken


def check_spares(design, masters, settings, report, taken=frozenset()):
    kinds = settings.get("HHD_SPARE_CELLS", "").split()
    named_units = settings.get("HHD_SPARE_UNITS", "").split()
    if not kinds or not named_units:
        report.check("spare settings", False, "HHD_SPARE_CELLS and HHD_SPARE_UNITS must name the cluster and the units")
        return
    expected = Counter(kind + SPARE_FLAVOUR for kind in kinds)
    components = design["components"]
    pin_net = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst.startswith(SPARE_PREFIX):
                pin_net[(inst, pin)] = net

    # spares by cluster, from their names
    clusters = defaultdict(list)
    strays = []
    for name, component in components.items():
        if name.startswith(SPARE_PREFIX):
            match = re.match(SPARE_PREFIX + r"(c\d+)_", name)
            if match:
                clusters[match.group(1)].append(name)
            else:
                strays.append(name)
    spare_count = sum(len(members) for members in clusters.values())
    logic = {name: component for name, component in components.items() if not name.startswith(SPARE_PREFIX)
             and masters.get(component["master"], {}).get("class") == "CORE"}
    print(f"spares: {len(clusters)} clusters, {spare_count} cells beside {len(logic)} logic cells "
          f"({100 * spare_count / max(1, len(logic)):.2f}%)", flush=True)

    # each cluster holds every kind of the list
    short = []
    for cluster, members in sorted(clusters.items()):
        held = Counter(components[name]["master"] for name in members)
        missing = expected - held
        if missing:
            lacking = ", ".join(f"{count} {master}" for master, count in sorted(missing.items()))
            short.append(f"{cluster} lacks {lacking}")
    report.check("spare clusters", bool(clusters) and not short and not strays,
                 f"{len(clusters)} clusters, each with {sum(expected.values())} cells: "
                 + ", ".join(f"{count} {kind}" for kind, count in sorted(Counter(kinds).items()))
                 + ("; " + "; ".join(short[:4]) if short else "")
                 + (f"; {len(strays)} spares named outside a cluster, such as {strays[0]}" if strays else ""))

    # an ECO's spares must all exist and be connected, and the others stay as placed
    all_spares = {name for members in clusters.values() for name in members}
    if taken:
        unknown = sorted(taken - all_spares)
        unused = []
        for name in sorted(taken & all_spares):
            master = masters.get(components[name]["master"], {})
            outputs = [pin for pin, direction in master.get("pins", {}).items() if direction == "OUTPUT"]
            if not any(pin_net.get((name, pin)) for pin in outputs):
                unused.append(name)
        report.check("spares taken", not unknown and not unused,
                     f"{len(taken)} spares taken by the ECO, each output driving a net"
                     + (f"; not spares of this layout: {', '.join(unknown[:3])}" if unknown else "")
                     + (f"; output open: {', '.join(unused[:3])}" if unused else ""))
        free = Counter(components[name]["master"] for name in all_spares - taken)
        print(f"spares free: {sum(free.values())} cells, "
              + ", ".join(f"{count} {master}" for master, count in sorted(free.items())), flush=True)

    # inputs on the cluster's own tie net, which holds nothing else, and outputs open
    wrong_inputs = []
    open_ties = []
    loaded_outputs = []
    for cluster, members in sorted(clusters.items()):
        tie = f"{SPARE_PREFIX}{cluster}_tie"
        tie_members = set(design["nets"].get(tie, []))
        driven = any(masters.get(components[name]["master"], {}).get("class") == "CORE TIELOW"
                     and (name, pin) in tie_members for name in members
                     for pin in masters.get(components[name]["master"], {}).get("pins", {}))
        outsiders = [member for member in tie_members if member[0] not in members]
        if not driven or outsiders:
            open_ties.append(f"{tie}" + (" has no tie cell of its cluster" if not driven else "")
                             + (f" reaches {outsiders[0][0]}" if outsiders else ""))
        for name in members:
            if name in taken:
                continue
            master = masters.get(components[name]["master"])
            if master is None:
                wrong_inputs.append(f"{name} of unknown master")
                continue
            for pin, direction in master["pins"].items():
                net = pin_net.get((name, pin))
                if direction == "INPUT" and net != tie:
                    wrong_inputs.append(f"{name}/{pin} on {net or 'no net'}")
                elif direction == "OUTPUT" and master["class"] != "CORE TIELOW" and net is not None:
                    loaded_outputs.append(f"{name}/{pin} on {net}")
    free_words = "every free spare" if taken else "every spare"
    report.check("spare inputs", bool(clusters) and not wrong_inputs and not open_ties,
                 f"{free_words} input on its cluster's tie net, driven by the cluster's tie cell and nothing else"
                 + (f"; {len(wrong_inputs)} inputs elsewhere, such as {', '.join(wrong_inputs[:3])}"
                    if wrong_inputs else "")
                 + (f"; {'; '.join(open_ties[:3])}" if open_ties else ""))
    report.check("spare outputs", bool(clusters) and not loaded_outputs,
                 f"{free_words} output open"
                 + (f"; {len(loaded_outputs)} connected, such as {', '.join(loaded_outputs[:3])}"
                    if loaded_outputs else ""))

    # every spare placed, clear of the channel mouths
    unplaced = [name for members in clusters.values() for name in members if components[name]["status"] == "UNPLACED"]
    blocked = [name for members in clusters.values() for name in members if name not in unplaced
               and any(overlaps(box_of(components[name], masters), blockage) for blockage in design["soft_blockages"])]
    report.check("spare places", bool(clusters) and not unplaced and not blocked,
                 "every spare placed, none in a soft blockage"
                 + (f"; {len(unplaced)} unplaced" if unplaced else "")
                 + (f"; {len(blocked)} blocked, such as {blocked[0]}" if blocked else ""))
    if not clusters or unplaced:
        report.check("spare service", False, "no placed spare clusters to judge")
        return

    # A cluster serves every unit that owns at least a tenth of the logic cells within reach of its
    # centre. Each named unit must be served by at least its share of the logic cells.
    centres = {}
    for cluster, members in clusters.items():
        boxes = [box_of(components[name], masters) for name in members]
        centres[cluster] = (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                            sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))
    unit_cells = Counter()
    bins = defaultdict(list)
    for name, component in logic.items():
        if component["status"] == "UNPLACED":
            continue
        box = box_of(component, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        unit = unit_of(name, named_units)
        unit_cells[unit] += 1
        bins[(int(x // SPARE_REACH), int(y // SPARE_REACH))].append((x, y, unit))
    served = Counter()
    for cluster, (x, y) in centres.items():
        near = Counter()
        column, row = int(x // SPARE_REACH), int(y // SPARE_REACH)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for cell_x, cell_y, unit in bins.get((column + dx, row + dy), []):
                    if (cell_x - x) ** 2 + (cell_y - y) ** 2 <= SPARE_REACH ** 2:
                        near[unit] += 1
        total_near = sum(near.values())
        for unit, count in near.items():
            if count >= SPARE_PRESENCE * total_near:
                served[unit] += 1
    total = sum(unit_cells.values())
    underserved = []
    figures = []
    for unit in named_units:
        cell_share = unit_cells[unit] / total if total else 0.0
        cluster_share = served[unit] / len(clusters)
        figures.append(f"{unit} {served[unit]} clusters {100 * cluster_share:.1f}% "
                       f"against {100 * cell_share:.2f}% of cells")
        if not unit_cells[unit] or cluster_share < cell_share:
            underserved.append(unit)
    report.check("spare service", not underserved,
                 f"clusters with a tenth of the cells within {SPARE_REACH:.0f} um from the unit: " + ", ".join(figures)
                 + (f"; under its share: {', '.join(underserved)}" if underserved else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--spares-only", action="store_true", help="run the spare rules alone, as on a routed layout")
    parser.add_argument("--taken", type=Path, help="spare record of an ECO, whose spares are connected")
    arguments = parser.parse_args()

    report = Report(pending_keys(arguments.pending))
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [platform / f"{BANK_MASTER}.lef",
                                                                       platform / f"{TABLE_MASTER}.lef"]
    for path in [Path(arguments.def_file), Path(arguments.config)] + lefs + ([arguments.taken] if arguments.taken else []):
        if not path.exists():
            report.check("inputs", False, f"{path} is missing")
            print(f"{report.passed} passed, {report.failed} failed, {report.pending} pending")
            return 1

    print(f"reading {arguments.def_file}", flush=True)
    masters = read_lefs(lefs)
    settings = read_settings(arguments.config)
    design = read_def(arguments.def_file)
    taken = read_taken(arguments.taken) if arguments.taken else frozenset()
    if arguments.taken and not taken:
        report.check("spares taken", False, f"{arguments.taken} names no spare")
    if arguments.spares_only:
        check_spares(design, masters, settings, report, taken)
        print(f"{report.passed} passed, {report.failed} failed, {report.pending} pending")
        return 1 if report.failed else 0
    core = check_outline(design, settings, report)
    check_utilization(design, masters, settings, core, report)
    check_memories(design, masters, settings, core, report)
    check_pins(design, settings, report)
    check_layers(design, settings, report)
    check_scan(design, masters, report)
    check_spares(design, masters, settings, report, taken)
    print(f"{report.passed} passed, {report.failed} failed, {report.pending} pending")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
