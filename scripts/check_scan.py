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
from netlist import NetlistError, kit_lefs, latest_def, read_lef_masters, read_netlist, write_netlist  # noqa: E402

CHAIN_COUNT = 16
BUILD = Path("build").resolve() / "checks" / "scan"
LAYOUT = Path("build/hhd/layout")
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
    """Read a deliberate fault: lines 'chain C element N' cut that element's scan input."""
    faults = []
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) == 4 and words[0] == "chain" and words[2] == "element":
            faults.append((int(words[1]), int(words[3])))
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
        design = json.loads(Path("design.json").read_text())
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
    """Tie the scan input of each named chain element low in a copy of the netlist."""
    text = Path(source).read_text()
    for chain, element in faults:
        name = chains[chain][1][element]
        pattern = re.compile(r"(\w+)\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", re.DOTALL)
        match = pattern.search(text)
        if not match:
            raise NetlistError(f"fault names {name}, which the netlist does not hold")
        pin = "SI" if match.group(1).startswith("SDF") else "D"
        pins = re.sub(r"\." + pin + r"\s*\([^()]*\)", f".{pin}(1'b0)", match.group(2), count=1)
        text = text[:match.start(2)] + pins + text[match.end(2):]
        log(f"deliberate fault: scan input of {name} (chain {chain} element {element}) tied low")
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
