#!/usr/bin/env python3
"""SRAM enables against requests"""

import argparse
import bisect
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import bench_sim  # noqa: E402
from netlist import (NetlistError, kit_lefs, latest_def, read_lef_masters, read_netlist, spare_note,  # noqa: E402
                     write_netlist)
from model.hhd_model import (BANKS, EPOCH_LENGTH_DEFAULT, EPOCH_LENGTH_MIN, FLOOR_DEFAULT, KEY_MASK,  # noqa: E402
                             PIPES, bank_of, counter_of, estimate_of, row_hash)

TESTS = ("idle", "one_pipe", "full_load")
CYCLE_SOURCE = Path(__file__).resolve().parent / "sim" / "hhd_check_cycles.sv"
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
BUILD = Path(os.environ.get("HHD_CHECKS", "build/checks")).resolve()
LAYOUT = Path(os.environ.get("HHD_BUILD", "build/hhd")) / "layout"

# register map of the specification
CONTROL = 0x004
FLOOR = 0x00C
EPOCH_LENGTH = 0x010
SEED = 0x040
COMMIT = 1
BIST_START = 2
READOUT_START = 4

# memory operations of the specification
BANK_WORDS = 128
TABLE_SETS = 64
MARCH_READS = 5
MARCH_WRITES = 5
INGRESS_DEPTH = 8
EPOCH_EVENT_DELAY = 200


class TraceError(Exception):
    pass


def log(text):
    print(f"sram: {text}", flush=True)


class PortTrace:
    """What the ports saw in one run."""

    def __init__(self, path, rows):
        self.rows = rows
        self.digests = []
        self.releases = []
        self.init_ends = []
        self.epoch_events = []
        self.readouts = 0
        self.bist_runs = 0
        self.commits_after_init = []
        self.floors = []
        self.seeds_at_init = []
        self.epoch_lengths = []
        self.end = None
        self.edges = {}
        self.read(path)

    def read(self, path):
        if not Path(path).is_file():
            raise TraceError(f"no port trace {path}")
        fabric_seeds = [0] * 4
        fabric_floor = FLOOR_DEFAULT
        fabric_length = EPOCH_LENGTH_DEFAULT
        address = None
        core_reset = True
        waiting_for_init = False
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            try:
                kind = words[0]
                cycle = int(words[1])
                if kind == "R":
                    if words[2] == "1" and core_reset:
                        self.releases.append(cycle)
                        waiting_for_init = True
                    core_reset = words[2] != "1"
                elif kind == "H":
                    if words[3] != "1":
                        fabric_seeds = [0] * 4
                        fabric_floor = FLOOR_DEFAULT
                        fabric_length = EPOCH_LENGTH_DEFAULT
                        address = None
                elif kind == "A":
                    address = (int(words[3], 16), words[4] == "1", int(words[5]))
                elif kind == "W":
                    if address is None:
                        raise TraceError("data phase without an address phase")
                    target, write, size = address
                    address = None
                    if not write or words[4] == "1" or size != 2:
                        continue
                    data = int(words[3], 16)
                    if target == FLOOR:
                        fabric_floor = data & 0x7FFFFF
                    elif target == EPOCH_LENGTH:
                        fabric_length = data
                    elif SEED <= target < SEED + 64:
                        row, word = (target - SEED) // 16, (target - SEED) % 16 // 4
                        shift = 32 * word
                        width = 8 if word == 3 else 32
                        fabric_seeds[row] &= ~(((1 << width) - 1) << shift)
                        fabric_seeds[row] |= (data & ((1 << width) - 1)) << shift
                    elif target == CONTROL:
                        self.readouts += bool(data & READOUT_START)
                        self.bist_runs += bool(data & BIST_START)
                        if data & COMMIT:
                            self.floors.append(fabric_floor)
                            if self.init_ends:
                                self.commits_after_init.append((cycle, list(fabric_seeds), fabric_length))
                elif kind == "K":
                    self.edges[cycle] = float(words[2]) * 1000
                elif kind == "D":
                    self.digests.append((cycle, int(words[2]), int(words[3], 16) & KEY_MASK, int(words[4], 16)))
                elif kind == "C":
                    if waiting_for_init and not core_reset:
                        self.init_ends.append(cycle)
                        self.seeds_at_init.append(list(fabric_seeds))
                        self.floors.append(fabric_floor)
                        self.epoch_lengths.append(max(fabric_length, EPOCH_LENGTH_MIN))
                        waiting_for_init = False
                elif kind == "E":
                    data = int(words[2], 16)
                    if data >> 104 == 0 and self.releases and not core_reset:
                        self.epoch_events.append((cycle, data & 0xFFFFFFFF))
                elif kind == "END":
                    self.end = cycle
                else:
                    raise TraceError(f"unknown record {kind}")
            except (IndexError, ValueError) as error:
                raise TraceError(f"{path} line {number}: cannot read {line!r} ({error})")
        if self.end is None:
            raise TraceError(f"{path} has no end record, so the run did not finish")
        if not self.releases:
            raise TraceError(f"{path} shows no core reset release")
        if not self.init_ends:
            raise TraceError(f"{path} shows no initial credit, so initialization never ended")

    def time_ps(self, cycle):
        """Time of a core edge from the first two edges."""
        if 0 not in self.edges or 1 not in self.edges:
            raise TraceError("the trace has no edge times")
        return self.edges[0] + cycle * (self.edges[1] - self.edges[0])

    def epoch_changes(self):
        """Epoch changes from the epoch events, where count 0 starts again after an initialization."""
        changes = 0
        last = 0
        for cycle, count in self.epoch_events:
            if count == 0:
                last = 0
            elif count > last:
                changes += count - last
                last = count
        return changes

    def expected_epoch_changes(self):
        """Changes that fell due at least EPOCH_EVENT_DELAY cycles before the end of the run."""
        due = 0
        ends = self.init_ends + [self.end]
        for index, start in enumerate(self.init_ends):
            stop = min(ends[index + 1], self.end - EPOCH_EVENT_DELAY)
            if stop > start:
                due += (stop - start) // self.epoch_lengths[index]
        return due


def requests_and_candidates(trace):
    """Requests per row and bank, and an upper bound on the candidates that can reach the table."""
    if len(trace.init_ends) > 1 or trace.bist_runs:
        segments_note = "counts accumulate across initializations, which can only raise the bound"
    else:
        segments_note = None
    for cycle, seeds, length in trace.commits_after_init:
        if seeds[:trace.rows] != trace.seeds_at_init[-1][:trace.rows]:
            raise TraceError(f"seeds committed at core cycle {cycle} change the hash in mid-run, which this check "
                             "does not follow")
    seeds = trace.seeds_at_init[0]
    if any(s[:trace.rows] != seeds[:trace.rows] for s in trace.seeds_at_init):
        raise TraceError("seeds differ between initializations, which this check does not follow")
    floor = min(trace.floors)

    requests = defaultdict(int)
    by_pipe = [[] for _ in range(PIPES)]
    order = []
    for cycle, pipe, key, length in trace.digests:
        places = []
        for row in range(trace.rows):
            value = row_hash(key, seeds[row], row)
            requests[(row, bank_of(value))] += 1
            places.append((row, bank_of(value), counter_of(value)))
        by_pipe[pipe].append((cycle, length, places))
        order.append((cycle, pipe, len(by_pipe[pipe]) - 1))

    # Running sums per counter and pipe, in each pipe's own order.
    sums = defaultdict(lambda: ([], []))
    for pipe in range(PIPES):
        for index, (cycle, length, places) in enumerate(by_pipe[pipe]):
            for place in places:
                positions, totals = sums[(place, pipe)]
                positions.append(index)
                totals.append((totals[-1] if totals else 0) + length)
    arrival = [[cycle for cycle, length, places in by_pipe[pipe]] for pipe in range(PIPES)]

    # A digest shares its slot or follows at most INGRESS_DEPTH digests of each other pipe
    # beyond those that had arrived with it, because every slot takes one from each pipe.
    candidates = 0
    for cycle, pipe, index in order:
        reach = []
        for other in range(PIPES):
            arrived = bisect.bisect_right(arrival[other], cycle)
            reach.append(arrived if other == pipe else arrived + INGRESS_DEPTH)
        estimate = None
        for place in by_pipe[pipe][index][2]:
            value = 0
            for other in range(PIPES):
                positions, totals = sums.get((place, other), ([], []))
                taken = bisect.bisect_left(positions, reach[other])
                if taken:
                    value += totals[taken - 1]
            row_estimate = estimate_of(value)
            estimate = row_estimate if estimate is None else min(estimate, row_estimate)
        if estimate > floor:
            candidates += 1
    return requests, candidates, floor, segments_note


def macro_counts(path, rows):
    if not Path(path).is_file():
        raise TraceError(f"no macro trace {path}")
    banks = {}
    tables = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 6 or words[0] != "M":
            raise TraceError(f"cannot read macro record {line!r}")
        kind, name = words[1], words[2]
        counts = tuple(int(word) for word in words[3:])
        if kind == "bank":
            row = re.search(r"g_row\[(\d+)\]", name)
            bank = re.search(r"banks\[(\d+)\]", name)
            if not row or not bank:
                raise TraceError(f"cannot place bank macro {name}")
            banks[(int(row.group(1)), int(bank.group(1)))] = counts
        else:
            table = re.search(r"g_ram\[(\d+)\]", name)
            if not table:
                raise TraceError(f"cannot place table macro {name}")
            tables[int(table.group(1))] = counts
    expected_banks = {(row, bank) for row in range(rows) for bank in range(BANKS)}
    if set(banks) != expected_banks or set(tables) != {0, 1}:
        raise TraceError(f"macro trace holds {len(banks)} bank and {len(tables)} table macros, "
                         f"expected {len(expected_banks)} and 2")
    return banks, tables


# Requests at the wrappers' ports, as registered signals. A bank read shows one cycle later as
# an operation in the read stage that is not an epoch marker, a bank write as a request or sweep
# step in the add stage. A table read shows one cycle later in the read stage, whose operation and
# way say which macro a readout reads, and a table write is the update in the write stage. Test
# steps are the test bus as each wrapper registers it.
BANK_REGISTERS = {
    "read_valid": "stage_r_valid", "read_marker": "stage_r_marker", "write_valid": "stage_a_valid",
    "write_request": "stage_a_request", "write_sweep": "stage_a_sweep", "test_read": "ram.read_q",
    "test_write": "ram.write_q",
}
TABLE_REGISTERS = {
    "issued": "s1_valid", "issued_op[0]": "s1_op[0]", "issued_op[1]": "s1_op[1]", "issued_way": "s1_way[1]",
    "writing": "s2_valid",
}
TABLE_TEST_REGISTERS = {
    "test_active": "test_active_q", "test_read": "test_read_q", "test_write": "test_write_q",
    "test_high": "test_addr_q[6]",
}


def bank_unit(row, bank):
    return f"g_row[{row}].sketch_row.banks[{bank}].bank_unit"


def table_wrapper(index):
    return f"candidate_table.g_ram[{index}].ram"


def sv_name(name):
    """A flat netlist name as a Verilog identifier."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def readout_code(root):
    path = Path(root) / "rtl" / "hhd_table.sv"
    match = re.search(r"OP_READOUT\s*=\s*2'd(\d)", path.read_text())
    if not match:
        raise TraceError(f"no OP_READOUT code in {path}")
    return int(match.group(1))


class RtlSignals:
    """Hierarchical names in the RTL, where every register and wrapper port keeps its name."""

    def __init__(self):
        self.prefix = "hhd_tb.dut."

    def register(self, name):
        return self.prefix + name

    def pin(self, instance, pin):
        return f"{self.prefix}{instance}.{pin}"

    def wrapper_clock(self, macro, wrapper, pin):
        return f"{self.prefix}{wrapper}.clk"


class NetlistSignals:
    """Registers found by name in a flat netlist, read from QN, and the drivers of the macro clocks."""

    def __init__(self, path, top):
        log(f"reading {path} for the request registers")
        self.netlist = read_netlist(path, top)
        log("spare cells, simulated with the netlist but traced by no probe: "
            + spare_note((instance.name, instance.master) for instance in self.netlist.instances))
        self.prefix = "hhd_tb.dut."
        self.flops = defaultdict(list)
        self.instances = {}
        for instance in self.netlist.instances:
            self.instances[instance.name] = instance
            if FLOP.match(instance.master):
                self.flops[instance.name.split("$_")[0]].append(instance)
        masters = read_lef_masters(kit_lefs(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
        self.drivers = {}
        self.loads = defaultdict(list)
        for instance in self.netlist.instances:
            if instance.master not in masters:
                raise TraceError(f"cell {instance.master} of {instance.name} has no LEF")
            directions = masters[instance.master][1]
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if directions.get(pin) == "output":
                        self.drivers[self.netlist.net(bit)] = (instance, pin)
                    else:
                        self.loads[self.netlist.net(bit)].append((instance, pin))
        self.directions = {name: masters[name][1] for name in masters}

    def register(self, name):
        found = self.flops.get(name, [])
        if len(found) != 1:
            raise TraceError(f"the netlist has {len(found)} flops for the register {name}, expected one")
        # The kit's flops drive QN only, and synthesis keeps the polarity of the source.
        return f"!{self.prefix}{sv_name(found[0].name)}.QN"

    def pin(self, instance, pin):
        if instance not in self.instances:
            raise TraceError(f"the netlist has no instance {instance}")
        return f"{self.prefix}{sv_name(instance)}.{pin}"

    def clock_gate(self, macro, pin):
        """The clock gate that drives a macro clock pin through buffers, if any."""
        instance = self.instances[macro]
        if pin not in instance.pins:
            raise TraceError(f"{macro} has no pin {pin}")
        net = self.netlist.net(instance.pins[pin][0])
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            cell, output = driver
            if cell.master.startswith("ICG") and output == "GCLK":
                return cell
            inputs = [bits for name, bits in cell.pins.items() if self.directions[cell.master].get(name) == "input"]
            if not PASS_THROUGH.match(cell.master) or len(inputs) != 1 or len(inputs[0]) != 1:
                return None
            net = self.netlist.net(inputs[0][0])
        return None

    def memory_only(self, gate):
        """True when a clock gate reaches nothing but macro clock pins through buffers."""
        nets = [self.netlist.net(gate.pins["GCLK"][0])]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.loads.get(net, []):
                if cell.master.startswith("fake"):
                    continue
                if not PASS_THROUGH.match(cell.master):
                    return False
                nets += [self.netlist.net(bit) for name, bits in cell.pins.items()
                         if self.directions[cell.master].get(name) == "output" for bit in bits]
        return True

    def wrapper_clock(self, macro, wrapper, pin):
        """The clock above a gate that serves this memory alone, else the pin itself."""
        gate = self.clock_gate(macro, pin)
        if gate is not None and (gate.name.startswith(wrapper + ".") or self.memory_only(gate)):
            log(f"  {macro} {pin} is gated by {gate.name}")
            return self.pin(gate.name, "CLK")
        return self.pin(macro, pin)


def request_probe(signals, rows, readout, path):
    """Write the top that ties every macro's checker to its pins and request registers."""
    lines = ["// Generated by scripts/check_sram.py", "", "`timescale 1ns/1ps", "", "module hhd_check_requests;", "",
             "  wire counting = hhd_tb.dut.rst_core_n === 1'b1;", ""]
    for row in range(rows):
        for bank in range(BANKS):
            unit = bank_unit(row, bank)
            macro = f"{unit}.ram.macro"
            names = {key: signals.register(f"{unit}.{name}") for key, name in BANK_REGISTERS.items()}
            ports = {
                "core_clk": "hhd_tb.clk_core",
                "counting": "counting",
                "wrapper_clk": signals.wrapper_clock(macro, f"{unit}.ram", "rclk"),
                "rclk": signals.pin(macro, "rclk"),
                "wclk": signals.pin(macro, "wclk"),
                "ren": signals.pin(macro, "ren_in"),
                "wen": signals.pin(macro, "wen_in"),
                "read_issued": f"{names['read_valid']} && !{names['read_marker']}",
                "write_issued": f"{names['write_valid']} && ({names['write_request']} || {names['write_sweep']})",
                "test_read": names["test_read"],
                "test_write": names["test_write"],
            }
            write_clock = signals.wrapper_clock(macro, f"{unit}.ram", "wclk")
            if write_clock != ports["wrapper_clk"] and write_clock != ports["wclk"]:
                ports["wrapper_clk"] = write_clock
            lines += checker("hhd_check_bank_cycles", f'.NAME("{macro}")', f"bank_{row}_{bank}", ports)
    for index in range(2):
        wrapper = table_wrapper(index)
        macro = f"{wrapper}.macro"
        names = {key: signals.register(f"candidate_table.{name}") for key, name in TABLE_REGISTERS.items()}
        names.update({key: signals.register(f"{wrapper}.{name}") for key, name in TABLE_TEST_REGISTERS.items()})
        ports = {
            "core_clk": "hhd_tb.clk_core",
            "counting": "counting",
            "wrapper_clk": signals.wrapper_clock(macro, wrapper, "clk"),
            "clk": signals.pin(macro, "clk"),
            "ce": signals.pin(macro, "ce_in"),
            "we": signals.pin(macro, "we_in"),
            "issued": names["issued"],
            "issued_op": f"{{{names['issued_op[1]']}, {names['issued_op[0]']}}}",
            "issued_way": names["issued_way"],
            "writing": names["writing"],
        }
        ports.update({key: names[key] for key in TABLE_TEST_REGISTERS})
        lines += checker("hhd_check_table_cycles", f'.NAME("{macro}"), .INDEX({index}), .READOUT(2\'d{readout})',
                         f"table_{index}", ports)
    lines += ["endmodule", ""]
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))
    return path


def checker(module, parameters, name, ports):
    width = max(len(port) for port in ports)
    connections = [f"    .{port.ljust(width)}({value})" for port, value in ports.items()]
    return [f"  {module} #({parameters}) {name} ("] + [line + "," for line in connections[:-1]] + \
        [connections[-1], "  );", ""]


def cycle_counts(path, rows):
    """Per-cycle records of every macro: (kind, figures by name)."""
    if not Path(path).is_file():
        raise TraceError(f"no cycle trace {path}, so the checkers did not finish")
    bank_fields = ("reads", "unrequested_reads", "writes", "unrequested_writes", "read_pulses", "idle_read_pulses",
                   "write_pulses", "idle_write_pulses", "wrapper_pulses", "read_gaps", "write_gaps", "unknown",
                   "first_miss")
    table_fields = ("reads", "unrequested_reads", "writes", "unrequested_writes", "pulses", "idle_pulses",
                    "wrapper_pulses", "gaps", "unknown", "first_miss")
    records = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        fields = bank_fields if len(words) > 1 and words[1] == "bank" else table_fields
        if len(words) != 3 + len(fields) or words[0] != "C":
            raise TraceError(f"cannot read cycle record {line!r}")
        records[words[2]] = (words[1], dict(zip(fields, (int(word) for word in words[3:]))))
    expected = {f"{bank_unit(row, bank)}.ram.macro" for row in range(rows) for bank in range(BANKS)}
    expected |= {f"{table_wrapper(index)}.macro" for index in range(2)}
    if set(records) != expected:
        missing = sorted(expected - set(records))
        raise TraceError(f"cycle trace lacks {len(missing)} macros, first {missing[:2]}")
    return records


def judge_cycles(test, records, log):
    """Every enabled cycle needs a request, and so does every pulse of a bank memory's clocks
    and of any other gated macro clock."""
    failures = []
    log(f"{test}:   macro                                        enabled  without  pulses  idle  gated")
    for name, (kind, counts) in sorted(records.items()):
        short = name.replace(".sketch_row.banks", ".banks").replace(".bank_unit.ram.macro", "").replace(
            ".ram.macro", "")
        enabled = counts["reads"] + counts["writes"]
        missing = counts["unrequested_reads"] + counts["unrequested_writes"]
        if kind == "bank":
            pins = (("rclk", counts["read_pulses"], counts["idle_read_pulses"], counts["read_gaps"]),
                    ("wclk", counts["write_pulses"], counts["idle_write_pulses"], counts["write_gaps"]))
        else:
            pins = (("clk", counts["pulses"], counts["idle_pulses"], counts["gaps"]),)
        gated = [pin for pin, pulses, idle, gaps in pins if gaps]
        pulses = sum(entry[1] for entry in pins)
        # A bank memory's read and write clocks are gated by that port's enable (plan, Power), so
        # every pulse needs a request even where the clock never paused. A table memory's clock
        # may run free, and is judged only where it is gated.
        judged = [entry[0] for entry in pins] if kind == "bank" else gated
        idle = sum(entry[2] for entry in pins if entry[0] in judged)
        log(f"{test}:   {short:44s} {enabled:7d}  {missing:7d}  {pulses:6d}  {idle:4d}  {' '.join(gated) or '-'}")
        if missing:
            failures.append(f"{name}: {counts['unrequested_reads']} reads and {counts['unrequested_writes']} writes "
                            f"without a request, the first at about core cycle {counts['first_miss']}")
        if counts["unknown"]:
            failures.append(f"{name}: enable unknown at {counts['unknown']} clock pulses")
        if idle:
            failures.append(f"{name}: gated clock pulses {idle} times without a request")
        if counts["wrapper_pulses"] == 0:
            failures.append(f"{name}: its wrapper clock never pulsed, so nothing was checked")
    return failures


def run_bench(design, work, test, timeout, signals, rows, root, netlist):
    """One bench run with the port trace, the macro counters and the per-cycle checkers."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    traces = {kind: work / f"{test}.{kind}" for kind in ("ports", "macros", "cycles")}
    for stale in traces.values():
        if stale.exists():
            stale.unlink()
    probe = request_probe(signals, rows, readout_code(root), work / "hhd_check_requests.sv")
    bench, includes = bench_sim.bench_sources(design)
    files = (bench_sim.design_sources(design, netlist, root, work) + bench + bench_sim.TRACE_SOURCES
             + [CYCLE_SOURCE, probe])
    plusargs = [f"+test={test}", f"+port_trace={traces['ports'].resolve()}",
                f"+macro_trace={traces['macros'].resolve()}", f"+cycle_trace={traces['cycles'].resolve()}"]
    code, lines, log_path = bench_sim.simulate(test, files, bench_sim.TOPS + ["hhd_check_requests"], work, plusargs,
                                               includes, netlist=netlist is not None, random_start=design["top"],
                                               timeout=timeout, log=log)
    return {
        "exit": code,
        "passed": any(line.strip() == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines),
        "errors": bench_sim.error_lines(lines),
        "ports": traces["ports"],
        "macros": traces["macros"],
        "cycles": traces["cycles"],
        "log": log_path,
    }


def judge(test, trace, banks, tables, log):
    """Compare each macro's enable cycles with what the port activity allows."""
    requests, candidates, floor, note = requests_and_candidates(trace)
    epochs = trace.epoch_changes()
    due = trace.expected_epoch_changes()
    inits = len(trace.init_ends)
    bists = trace.bist_runs
    idle = not trace.digests and not bists and not trace.readouts
    log(f"{test}: {len(trace.digests)} digests, {candidates} possible candidates above floor {floor}, "
        f"{inits} initialization(s), {epochs} epoch change(s) reported ({due} due), {bists} BIST run(s), "
        f"{trace.readouts} readout(s)")
    if note:
        log(f"{test}: note: {note}")
    failures = []
    if epochs < due:
        failures.append(f"{due} epoch changes fell due but only {epochs} were reported")

    # bank macros
    log(f"{test}:   bank   reads  bound   writes  bound   requests")
    for (row, bank), (reads, writes, unknown) in sorted(banks.items()):
        sent = requests[(row, bank)]
        read_bound = sent + BANK_WORDS * epochs + bists * MARCH_READS * BANK_WORDS
        write_bound = sent + BANK_WORDS * (epochs + inits) + bists * (MARCH_WRITES + 1) * BANK_WORDS
        log(f"{test}:   {row}.{bank}  {reads:6d} {read_bound:6d}  {writes:6d} {write_bound:6d}  {sent:6d}")
        if unknown:
            failures.append(f"bank {row}.{bank} enable unknown in {unknown} cycles")
        if idle:
            if reads != BANK_WORDS * epochs or writes != BANK_WORDS * (epochs + inits):
                failures.append(f"bank {row}.{bank} idle: {reads} reads and {writes} writes, expected exactly "
                                f"{BANK_WORDS * epochs} and {BANK_WORDS * (epochs + inits)}")
        elif reads > read_bound or writes > write_bound:
            failures.append(f"bank {row}.{bank}: {reads} reads and {writes} writes against bounds of "
                            f"{read_bound} and {write_bound}")

    # table macros
    total = 0
    total_bound = 0
    log(f"{test}:   table  reads  writes  bound")
    for index, (reads, writes, unknown) in sorted(tables.items()):
        bound = (2 * candidates + 2 * TABLE_SETS * epochs + TABLE_SETS * inits + trace.readouts
                 + bists * (MARCH_READS + MARCH_WRITES + 1) * TABLE_SETS)
        log(f"{test}:   {index}      {reads:6d} {writes:6d}  {bound:6d}")
        total += reads + writes
        total_bound += bound
        if unknown:
            failures.append(f"table macro {index} enable unknown in {unknown} cycles")
        if idle:
            if reads != TABLE_SETS * epochs or writes > TABLE_SETS * (epochs + inits):
                failures.append(f"table macro {index} idle: {reads} reads and {writes} writes, expected exactly "
                                f"{TABLE_SETS * epochs} reads and at most {TABLE_SETS * (epochs + inits)} writes")
        elif reads + writes > bound:
            failures.append(f"table macro {index}: {reads + writes} enabled cycles against a bound of {bound}")
    pair_bound = (3 * candidates + 4 * TABLE_SETS * epochs + 2 * TABLE_SETS * inits + 2 * trace.readouts
                  + 2 * bists * (MARCH_READS + MARCH_WRITES + 1) * TABLE_SETS)
    log(f"{test}:   both table macros {total} enabled cycles, bound {pair_bound}")
    if total > pair_bound:
        failures.append(f"table macros together: {total} enabled cycles against a bound of {pair_bound}")
    return failures


def bench_verdict(result, trace):
    """The bench's own verdict, and simulator errors once the core reset is released."""
    failures = []
    released = trace.time_ps(trace.releases[0])
    early = [error for error in result["errors"] if error[0] is not None and error[0] < released]
    late = [error for error in result["errors"] if error not in early]
    if early:
        places = sorted({message.split(":")[0] + ":" + message.split(":")[1] for time, message, scope in early})
        log(f"note: {len(early)} simulator errors before the core reset was released, from {', '.join(places[:4])}")
    for time, message, scope in late[:5]:
        log(f"error at {time} ps: {message}")
    if late:
        failures.append(f"{len(late)} simulator errors after the core reset was released")
    if not result["passed"]:
        failures.append(f"the bench run did not pass (see {result['log']})")
    return failures


def patched_tree(patch, work):
    """Copy the RTL and apply a patch to the copy."""
    work = Path(work)
    if work.exists():
        shutil.rmtree(work)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, work / folder)
    result = subprocess.run(["patch", "-p1", "-s", "-d", str(work), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise bench_sim.SimError(f"patch {patch} does not apply: {result.stdout}{result.stderr}")
    return work


def rows_of(design, root):
    top = Path(root) / [name for name in design["files"] if Path(name).stem == design["top"]][0]
    match = re.search(r"parameter\s+int\s+ROWS\s*=\s*(\d+)", top.read_text())
    if not match:
        raise TraceError(f"no ROWS parameter in {top}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Bound every SRAM's enable cycles by the requests seen at the ports.")
    parser.add_argument("--netlist", help="run on this netlist instead of the RTL")
    parser.add_argument("--layout", action="store_true", help="run on the netlist of the latest layout DEF")
    parser.add_argument("--tests", nargs="+", default=list(TESTS))
    parser.add_argument("--build", default=None, help="build folder")
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL first")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    arguments = parser.parse_args()

    if arguments.layout and not arguments.netlist:
        try:
            def_file = latest_def(LAYOUT)
            arguments.netlist = str(write_netlist(def_file, BUILD / "layout" / f"{def_file.stem}.v",
                                                  os.environ.get("FLOW_HOME", "/opt/orfs/flow"), log))
        except (NetlistError, OSError, subprocess.SubprocessError) as error:
            log(f"FAIL, cannot run: {error}")
            return 2
    kind = "netlist" if arguments.netlist else "rtl"
    build = Path(arguments.build) if arguments.build else BUILD / "sram" / ("patched" if arguments.patch else kind)
    failures = []
    try:
        design = bench_sim.read_design()
        root = Path(".")
        if arguments.patch:
            if arguments.netlist:
                raise bench_sim.SimError("a patch applies to the RTL only")
            root = patched_tree(arguments.patch, build / "tree")
            log(f"patched a copy of the RTL with {arguments.patch}")
        rows = rows_of(design, root)
        signals = NetlistSignals(arguments.netlist, design["top"]) if arguments.netlist else RtlSignals()
        for test in arguments.tests:
            result = run_bench(design, build / "runs", test, arguments.timeout, signals, rows, root,
                               arguments.netlist)
            trace = PortTrace(result["ports"], rows)
            failures += [f"{test}: {failure}" for failure in bench_verdict(result, trace)]
            banks, tables = macro_counts(result["macros"], rows)
            failures += [f"{test}: {failure}" for failure in judge(test, trace, banks, tables, log)]
            failures += [f"{test}: {failure}" for failure in judge_cycles(test, cycle_counts(result["cycles"], rows),
                                                                          log)]
    except (bench_sim.SimError, TraceError, NetlistError, OSError) as error:
        log(f"FAIL, cannot run: {error}")
        return 2
    for failure in failures:
        log(f"FAIL, {failure}")
    log(("FAIL" if failures else "PASS") + f" on the {kind}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
