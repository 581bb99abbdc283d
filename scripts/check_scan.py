#!/usr/bin/env python3
"""Scan shift through every chain"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bench_sim  # noqa: E402
from netlist import (NetlistError, kit_lefs, latest_def, read_lef_masters, read_netlist, spare_note,  # noqa: E402
                     write_netlist)

CHAIN_COUNT = 16
BUILD = Path(os.environ.get("HHD_CHECKS", "build/checks")).resolve() / "scan"
LAYOUT = Path(os.environ.get("HHD_BUILD", "build/hhd")) / "layout"
BENCH = Path(__file__).resolve().parent / "sim" / "hhd_scan_tb.sv"
MARGIN = 64
NON_INVERTING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^DLL")


def log(text):
    print(f"scan: {text}", flush=True)


def tcl_words(line):
    """Split one line of a Tcl list, dropping braces and backslash escapes."""
    words = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", line):
        word = match.group(1) if match.group(1) is not None else match.group(2)
        words.append(word.replace("\\", ""))
    return words


def read_chains(path):
    if not Path(path).is_file():
        raise NetlistError(f"no chain file {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = tcl_words(line)
        try:
            chain, length = int(words[0]), int(words[1])
        except (IndexError, ValueError):
            raise NetlistError(f"{path} line {number}: expected a chain number and a length")
        if chain in chains:
            raise NetlistError(f"{path} line {number}: chain {chain} listed twice")
        chains[chain] = (length, words[2:])
    return chains


def faults_from(path):
    """Read deliberate faults: 'chain C element N' cuts that element's scan input, and 'bypass
    NAME' takes that chain element out, feeding its input straight to the element after it."""
    faults = []
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) == 4 and words[0] == "chain" and words[2] == "element":
            faults.append(("element", int(words[1]), int(words[3])))
        elif len(words) == 2 and words[0] == "bypass":
            faults.append(("bypass", words[1], None))
        elif words:
            raise NetlistError(f"cannot read fault line {line!r}")
    if not faults:
        raise NetlistError(f"{path} names no fault")
    return faults


def trace_chains(netlist, masters, count):
    """Follow each chain from scan_in to scan_out through the scan inputs, as the netlist wires it."""
    loads = defaultdict(list)
    outputs = {}
    for instance in netlist.instances:
        pins = masters.get(instance.master, ("", {}))[1]
        for pin, bits in instance.pins.items():
            for bit in bits:
                if pins.get(pin) == "output":
                    outputs[(instance.name, pin)] = netlist.net(bit)
                else:
                    loads[netlist.net(bit)].append((instance, pin))
    port_nets = {}
    for index in range(count):
        port_nets[index] = netlist.net(f"scan_out[{index}]")

    # The next element is the one scan input reached through buffers and inverters; functional
    # loads are passed by. Each hop keeps the number of inverters it went through.
    def next_elements(net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inverters = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if current in port_net_set:
                found.append(("port", current, inverters))
            for instance, pin in loads.get(current, []):
                if pin == "SI" and instance.master.startswith("SDF"):
                    found.append(("element", instance, inverters))
                elif pin == "D" and LATCH.match(instance.master):
                    found.append(("element", instance, inverters))
                elif pin == "A" and NON_INVERTING.match(instance.master):
                    frontier.append((outputs.get((instance.name, "Y")), inverters))
                elif pin == "A" and INVERTING.match(instance.master):
                    frontier.append((outputs.get((instance.name, "Y")), inverters + 1))
        return found

    port_net_set = set(port_nets.values())
    traced = {}
    for index in range(count):
        net = netlist.net(f"scan_in[{index}]")
        order = []
        inversions = 0
        problem = None
        while True:
            found = next_elements(net)
            if len(found) == 1 and found[0][:2] == ("port", port_nets[index]):
                inversions += found[0][2]
                break
            elements = [(item, inverters) for kind, item, inverters in found if kind == "element"]
            if len(found) != 1 or not elements:
                problem = f"after {len(order)} elements the chain reaches {len(found)} scan inputs or outputs"
                break
            instance, inverters = elements[0]
            order.append(instance.name)
            inversions += inverters + (1 if instance.master.startswith("SDF") else 0)
            net = outputs.get((instance.name, "QN" if instance.master.startswith("SDF") else "Q"))
            if net is None:
                problem = f"{instance.name} drives nothing"
                break
            if len(order) > 100000:
                problem = "the chain does not end"
                break
        traced[index] = (order, problem, inversions)
    return traced


CLOCK_PORTS = ("clk_core", "clk_fabric")
CLOCK_GATE = re.compile(r"^ICG")


def clock_roots(netlist, masters, names):
    """Clock port of each named element, traced back through buffers, inverters and clock gates."""
    drivers = {}
    by_name = {}
    for instance in netlist.instances:
        by_name[instance.name] = instance
        pins = masters.get(instance.master, ("", {}))[1]
        for pin, bits in instance.pins.items():
            if pins.get(pin) == "output":
                for bit in bits:
                    drivers[netlist.net(bit)] = instance
    ports = {netlist.net(port): port for port in CLOCK_PORTS}
    roots = {}
    for name in names:
        instance = by_name.get(name)
        net = netlist.net(instance.pins["CLK"][0]) if instance and "CLK" in instance.pins else None
        for _ in range(64):
            if net is None or net in ports:
                break
            driver = drivers.get(net)
            if driver is None:
                net = None
            elif CLOCK_GATE.match(driver.master):
                net = netlist.net(driver.pins["CLK"][0])
            elif (NON_INVERTING.match(driver.master) or INVERTING.match(driver.master)) and "A" in driver.pins:
                net = netlist.net(driver.pins["A"][0])
            else:
                net = None
        roots[name] = ports.get(net)
    return roots, by_name


def lockup_faults(order, roots, masters_of):
    """Crossings of a chain and the faults among them: a change of clock with no lockup latch
    between the two flops, or a latch that is not clocked by the launching flop's clock."""
    crossings = 0
    faults = []
    for index in range(1, len(order)):
        name = order[index]
        if LATCH.match(masters_of[name]):
            continue
        before = order[index - 1]
        if LATCH.match(masters_of[before]):
            launch = order[index - 2] if index >= 2 else None
            if launch is None or roots[launch] == roots[name]:
                continue
            crossings += 1
            if roots[before] != roots[launch]:
                faults.append(f"lockup latch {before} is clocked by {roots[before]}, its launching flop {launch} by {roots[launch]}")
        elif roots[before] != roots[name]:
            crossings += 1
            faults.append(f"{before} ({roots[before]}) drives {name} ({roots[name]}) with no lockup latch")
    return crossings, faults


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a layout netlist.")
    parser.add_argument("--netlist", help="netlist of the layout (default: written from --def)")
    parser.add_argument("--def", dest="def_file", help="layout DEF (default: the latest of the layout folder)")
    parser.add_argument("--chains", default=str(LAYOUT / "scan_chains.txt"))
    parser.add_argument("--fault", help="file of deliberate chain faults to apply to a copy of the netlist")
    parser.add_argument("--build", default=str(BUILD))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    build = Path(arguments.build) / ("fault" if arguments.fault else "runs")
    build.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        design = json.loads(Path(os.environ.get("HHD_DESIGN", "design.json")).read_text())
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        chains = read_chains(arguments.chains)
        log(f"{len(chains)} chains in {arguments.chains}")

        # netlist of the layout
        netlist_path = Path(arguments.netlist) if arguments.netlist else None
        if netlist_path is None:
            def_file = Path(arguments.def_file) if arguments.def_file else None
            def_file = def_file or latest_def(LAYOUT)
            if not def_file.is_file():
                raise NetlistError(f"no layout DEF {def_file}")
            netlist_path = write_netlist(def_file, Path(arguments.build).parent / "layout" / f"{def_file.stem}.v",
                                         flow_home, log)
        if arguments.fault:
            netlist_path = apply_faults(netlist_path, chains, faults_from(arguments.fault), build / "faulty.v")
        netlist = read_netlist(netlist_path, design["top"])
        masters = read_lef_masters(kit_lefs(flow_home))
        log("spare cells, on no chain since their inputs are tied: "
            + spare_note((instance.name, instance.master) for instance in netlist.instances))
    except (NetlistError, OSError, subprocess.SubprocessError) as error:
        log(f"FAIL, cannot run: {error}")
        return 2

    # chain file against its own rules
    if sorted(chains) != list(range(CHAIN_COUNT)):
        failures.append(f"chain numbers {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    lengths = {}
    for index, (length, names) in sorted(chains.items()):
        flops = [name for name in names if not name.startswith("scan_lockup")]
        lengths[index] = length
        if len(flops) != length:
            failures.append(f"chain {index} lists {len(flops)} flops but records a length of {length}")
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        failures.append(f"chains range from {min(lengths.values())} to {max(lengths.values())} flops")
    log(f"chain lengths {min(lengths.values())} to {max(lengths.values())} flops, "
        f"{sum(len(names) - lengths[index] for index, (_, names) in chains.items())} lockup latches")

    # chains as wired
    traced = trace_chains(netlist, masters, CHAIN_COUNT)
    for index in sorted(chains):
        order, problem, inversions = traced.get(index, ([], "no such chain in the netlist", 0))
        if problem:
            failures.append(f"chain {index}: {problem}")
        elif order != chains[index][1]:
            first = next((n for n, (a, b) in enumerate(zip(order, chains[index][1])) if a != b), min(len(order), len(chains[index][1])))
            failures.append(f"chain {index}: the netlist wires {len(order)} elements and differs from the chain file "
                            f"at element {first}")
    log(f"traced {sum(len(entry[0]) for entry in traced.values())} elements from scan_in to scan_out, "
        f"{sum(entry[2] for entry in traced.values())} inversions")

    # every change of clock along a chain through a lockup latch of the launching clock
    elements = [name for order, _, _ in traced.values() for name in order]
    roots, by_name = clock_roots(netlist, masters, elements)
    unknown = [name for name in elements if roots[name] is None]
    if unknown:
        failures.append(f"{len(unknown)} chain elements have no clock from a clock port, first {unknown[0]}")
    else:
        masters_of = {name: by_name[name].master for name in elements}
        crossings = 0
        for index in sorted(traced):
            count, faults = lockup_faults(traced[index][0], roots, masters_of)
            crossings += count
            failures.extend(f"chain {index}: {fault}" for fault in faults)
        log(f"{crossings} chain crossings between clock domains, "
            f"{sum(1 for name in elements if LATCH.match(masters_of[name]))} lockup latches on the chains")

    # shift simulation, in four states from an unknown start
    cycles = max(lengths.values()) + MARGIN
    try:
        trace = build / "shift.txt"
        if trace.exists():
            trace.unlink()
        files = bench_sim.design_sources(design, netlist_path, ".", build) + [BENCH]
        plusargs = [f"+cycles={cycles}", f"+scan_trace={trace}"]
        log(f"shifting {cycles} cycles with scan_en and test_mode high")
        code, lines, log_path = bench_sim.simulate("shift", files, ["hhd_scan_tb"], build, plusargs, netlist=True,
                                                   timeout=arguments.timeout, log=log)
        if not any(line.startswith("SHIFT DONE") for line in lines):
            raise bench_sim.SimError(f"the shift simulation did not finish (see {log_path})")
        inputs, outputs = read_shift(trace, cycles)
    except (bench_sim.SimError, OSError, ValueError) as error:
        log(f"FAIL, cannot run: {error}")
        return 2
    for index in sorted(chains):
        length = lengths[index]
        latency, inverted = measure(inputs, outputs, index)
        expected_inverted = bool(traced[index][2] % 2) if not traced[index][1] else bool(length % 2)
        if latency is None:
            failures.append(f"chain {index}: the pattern never arrives at scan_out[{index}]")
            log(f"chain {index:2d}: {length} flops, pattern not seen")
            continue
        log(f"chain {index:2d}: {length} flops, pattern arrives after {latency} shifts, "
            f"{'inverted' if inverted else 'true'} (expected {'inverted' if expected_inverted else 'true'})")
        if latency != length or inverted != expected_inverted:
            failures.append(f"chain {index}: latency {latency} and {'inverted' if inverted else 'true'} output, "
                            f"expected {length} and {'inverted' if expected_inverted else 'true'}")

    for failure in failures:
        log(f"FAIL, {failure}")
    log("FAIL" if failures else "PASS")
    return 1 if failures else 0


def apply_faults(source, chains, faults, out):
    """Apply each deliberate fault to a copy of the netlist."""
    text = Path(source).read_text()

    def find(name):
        pattern = re.compile(r"(\w+)\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", re.DOTALL)
        match = pattern.search(text)
        if not match:
            raise NetlistError(f"fault names {name}, which the netlist does not hold")
        return match

    for kind, chain, element in faults:
        if kind == "bypass":
            found = [(index, names.index(chain)) for index, (_, names) in chains.items() if chain in names]
            if not found:
                raise NetlistError(f"fault names {chain}, which no chain holds")
            chain, element = found[0]
        names = chains[chain][1]
        name = names[element]
        match = find(name)
        pin = "SI" if match.group(1).startswith("SDF") else "D"
        if kind == "element":
            pins = re.sub(r"\." + pin + r"\s*\([^()]*\)", f".{pin}(1'b0)", match.group(2), count=1)
            text = text[:match.start(2)] + pins + text[match.end(2):]
            log(f"deliberate fault: scan input of {name} (chain {chain} element {element}) tied low")
            continue
        source_net = re.search(r"\." + pin + r"\s*\(([^()]*)\)", match.group(2)).group(1)
        after = find(names[element + 1])
        after_pin = "SI" if after.group(1).startswith("SDF") else "D"
        pins = re.sub(r"\." + after_pin + r"\s*\([^()]*\)", lambda _: f".{after_pin}({source_net})", after.group(2), count=1)
        text = text[:after.start(2)] + pins + text[after.end(2):]
        match = find(name)
        pins = re.sub(r"\." + pin + r"\s*\([^()]*\)", f".{pin}(1'b0)", match.group(2), count=1)
        text = text[:match.start(2)] + pins + text[match.end(2):]
        log(f"deliberate fault: {name} (chain {chain} element {element}) bypassed, "
            f"{names[element + 1]} takes its input")
    Path(out).write_text(text)
    return Path(out)


def read_shift(path, cycles):
    """Each chain's driven and seen bits, one character a cycle (x where unknown)."""
    inputs = [[] for _ in range(CHAIN_COUNT)]
    outputs = [[] for _ in range(CHAIN_COUNT)]
    count = 0
    for line in Path(path).read_text().splitlines():
        number, driven, seen = line.split()
        if len(driven) != CHAIN_COUNT or len(seen) != CHAIN_COUNT:
            raise ValueError(f"cannot read shift line {line!r}")
        for chain in range(CHAIN_COUNT):
            inputs[chain].append(driven[CHAIN_COUNT - 1 - chain])
            outputs[chain].append(seen[CHAIN_COUNT - 1 - chain].lower())
        count += 1
    if count != cycles:
        raise bench_sim.SimError(f"shift trace holds {count} of {cycles} cycles")
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def measure(inputs, outputs, chain):
    """Shifts after which scan_out repeats scan_in, and whether it arrives inverted."""
    driven = inputs[chain]
    flipped = driven.translate(str.maketrans("01", "10"))
    seen = outputs[chain]
    for latency in range(1, len(driven) - MARGIN // 2):
        if seen[latency:] == driven[:len(driven) - latency]:
            return latency, False
        if seen[latency:] == flipped[:len(driven) - latency]:
            return latency, True
    return None, None


if __name__ == "__main__":
    sys.exit(main())
