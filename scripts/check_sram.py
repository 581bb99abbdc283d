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
from netlist import NetlistError, latest_def, write_netlist  # noqa: E402
from model.hhd_model import (BANKS, EPOCH_LENGTH_DEFAULT, EPOCH_LENGTH_MIN, FLOOR_DEFAULT, KEY_MASK,  # noqa: E402
                             PIPES, bank_of, counter_of, estimate_of, row_hash)

TESTS = ("idle", "one_pipe", "full_load")
BUILD = Path("build").resolve() / "checks"
LAYOUT = Path("build/hhd/layout")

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
        for test in arguments.tests:
            result = bench_sim.run(design, build / "runs", test, [f"+test={test}"], arguments.timeout,
                                   netlist=arguments.netlist, root=root, log=log)
            trace = PortTrace(result["ports"], rows)
            failures += [f"{test}: {failure}" for failure in bench_verdict(result, trace)]
            banks, tables = macro_counts(result["macros"], rows)
            failures += [f"{test}: {failure}" for failure in judge(test, trace, banks, tables, log)]
    except (bench_sim.SimError, TraceError, OSError) as error:
        log(f"FAIL, cannot run: {error}")
        return 2
    for failure in failures:
        log(f"FAIL, {failure}")
    log(("FAIL" if failures else "PASS") + f" on the {kind}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
