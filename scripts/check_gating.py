#!/usr/bin/env python3
"""Clock-gating share"""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, kit_lefs, read_lef_masters, read_netlist, spare_note  # noqa: E402

LEAST_SHARE = 0.92
LEVELS = ("unit", "row", "bank", "register")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")


def rtl_names(design):
    """Instance names of the row, bank and clock gate wrappers, and the cell inside the wrapper."""
    instances = defaultdict(set)
    wrapped_cell = None
    pattern = re.compile(r"^\s*(hhd_row|hhd_bank|hhd_clock_gate)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(",
                         re.MULTILINE)
    for name in design["files"]:
        text = Path(name).read_text()
        for module, instance in pattern.findall(text):
            instances[module].add(instance)
        if Path(name).stem == "hhd_clock_gate":
            match = re.search(r"^\s*ICG\w+\s+(\w+)\s*\(", text, re.MULTILINE)
            if match:
                wrapped_cell = match.group(1)
    for module in ("hhd_row", "hhd_bank", "hhd_clock_gate"):
        if not instances[module]:
            raise NetlistError(f"no instance of {module} found in the RTL")
    if wrapped_cell is None:
        raise NetlistError("no clock gate cell found in hhd_clock_gate")
    return instances, wrapped_cell


def gate_level(name, instances, wrapped_cell):
    """Level of one clock gate cell from its flat name."""
    parts = name.split(".")
    if len(parts) < 2 or parts[-1] != wrapped_cell or parts[-2] not in instances["hhd_clock_gate"]:
        return "register", ".".join(parts[:-1])
    owner = [part for part in parts[:-2] if "[" not in part]
    if owner and owner[-1] in instances["hhd_bank"]:
        return "bank", ".".join(parts[:-2])
    if owner and owner[-1] in instances["hhd_row"]:
        return "row", ".".join(parts[:-2])
    return "unit", ".".join(parts[:-2])


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind a clock gate, by level.")
    parser.add_argument("netlist", help="flat netlist (synthesized or from the layout)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top", default=None)
    parser.add_argument("--least", type=float, default=LEAST_SHARE)
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.design).read_text())
        instances, wrapped_cell = rtl_names(design)
        print(f"gating: reading {arguments.netlist}", flush=True)
        netlist = read_netlist(arguments.netlist, arguments.top or design["top"])
        masters = read_lef_masters(kit_lefs(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"gating: FAIL, cannot run: {error}")
        return 2
    print(f"gating: {len(netlist.instances)} instances", flush=True)
    print("gating: spare cells, counted only where they are flops: "
          + spare_note((instance.name, instance.master) for instance in netlist.instances), flush=True)

    # drivers of every net
    drivers = {}
    unknown_masters = Counter()
    for instance in netlist.instances:
        if instance.master not in masters:
            unknown_masters[instance.master] += 1
            continue
        directions = masters[instance.master][1]
        for pin, bits in instance.pins.items():
            if directions.get(pin) == "output":
                for bit in bits:
                    drivers[netlist.net(bit)] = (instance, pin)
    if unknown_masters:
        print(f"gating: FAIL, cannot run: cells without a LEF: {dict(unknown_masters)}")
        return 2

    # classify the clock gates
    gates = {}
    for instance in netlist.instances:
        if instance.master.startswith("ICG"):
            gates[instance.name] = gate_level(instance.name, instances, wrapped_cell)
    gate_counts = Counter(level for level, owner in gates.values())
    print("gating: clock gates " + ", ".join(f"{level} {gate_counts[level]}" for level in LEVELS), flush=True)

    # Walk each clock pin back through buffers and inverters, recording every gate passed.
    paths = {}

    def clock_path(bit):
        net = netlist.net(bit)
        walked = []
        passed = []
        tail = None
        for _ in range(256):
            if net in paths:
                tail = paths[net]
                break
            walked.append((net, len(passed)))
            if net.startswith("const:"):
                tail = ("constant", (), ())
                break
            driver = drivers.get(net)
            if driver is None:
                port = net.split("[")[0]
                tail = ("port" if netlist.ports.get(port) == "input" else "undriven", (), ())
                break
            instance, pin = driver
            if instance.master.startswith("ICG") and pin == "GCLK":
                passed.append(instance.name)
                net = netlist.net(instance.pins["CLK"][0])
                continue
            inputs = [bits for name, bits in instance.pins.items()
                      if masters[instance.master][1].get(name) == "input"]
            if PASS_THROUGH.match(instance.master) and len(inputs) == 1 and len(inputs[0]) == 1:
                net = netlist.net(inputs[0][0])
                continue
            tail = ("logic", (instance.master,), ())
            break
        if tail is None:
            tail = ("loop", (), ())

        # each walked net keeps the gates above it
        for walked_net, index in walked:
            paths[walked_net] = (tail[0], tail[1], tuple(passed[index:]) + tail[2])
        return paths[walked[0][0]] if walked else tail

    flops = [instance for instance in netlist.instances if FLOP.match(instance.master)]
    if not flops:
        print("gating: FAIL, no flops found")
        return 1
    by_level = Counter()
    under_level = Counter()
    unresolved = Counter()
    for instance in flops:
        clock = instance.pins.get("CLK")
        if not clock:
            unresolved[f"{instance.master} without a clock pin"] += 1
            continue
        end, detail, passed = clock_path(clock[0])
        if end != "port":
            unresolved[f"{end} {' '.join(detail)}".strip()] += 1
            continue
        if passed:
            by_level[gates[passed[0]][0]] += 1
            for level in {gates[gate][0] for gate in passed}:
                under_level[level] += 1
        else:
            by_level["ungated"] += 1

    # report
    total = len(flops)
    gated = total - by_level["ungated"] - sum(unresolved.values())
    share = gated / total
    print(f"gating: {total} flops, {gated} behind a clock gate, {by_level['ungated']} on the ungated trunk")
    for level in LEVELS:
        print(f"gating:   {level:8s} level: {gate_counts[level]:5d} gates, nearest gate of {by_level[level]:6d} flops, "
              f"above {under_level[level]:6d} flops")
    failures = []
    if unresolved:
        failures.append(f"clock of {sum(unresolved.values())} flops not traced to a port: {dict(unresolved)}")
    for level in ("unit", "row", "bank"):
        if gate_counts[level] == 0:
            failures.append(f"no clock gate at {level} level")

    # every row and bank instance has its own gate
    for level, module in (("row", "hhd_row"), ("bank", "hhd_bank")):
        owners = set()
        for instance in netlist.instances:
            parts = instance.name.split(".")
            for index, part in enumerate(parts[:-1]):
                if part in instances[module]:
                    owners.add(".".join(parts[:index + 1]))
        gated_owners = {owner for kind, owner in gates.values() if kind == level}
        missing = sorted(owners - gated_owners)
        print(f"gating: {len(owners)} {module} instances, {len(owners) - len(missing)} with their own gate")
        if missing:
            failures.append(f"{module} instances without a gate: {', '.join(missing[:6])}")
    print(f"gating: share {100 * share:.2f}% (at least {100 * arguments.least:.0f}%)")
    if share < arguments.least:
        failures.append(f"share {100 * share:.2f}% below {100 * arguments.least:.0f}%")
    for failure in failures:
        print(f"gating: FAIL, {failure}")
    print("gating: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
