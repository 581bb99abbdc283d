#!/usr/bin/env python3
# Dispatch window and bank queue throughput model

import argparse
import multiprocessing
import sys
from collections import deque

import numpy as np

PIPES = 4
BANKS = 6

# Cycles from the launch decision (dispatch register load at its end) to
# each point, following the pipeline table of the plan.
ARRIVE_AT_ROW = 2
ENGINE_RESULT = 3
RETURN_TO_COLLECTOR = 2

CREDIT_LOOP = 7
CREDITS = 8


class Row:

    def __init__(self, depth, skid_depth):
        self.depth = depth
        self.skid_depth = skid_depth
        self.skid = deque()
        self.register = None
        self.queues = [[] for _ in range(BANKS)]
        self.next_operation = [0] * BANKS
        self.written = deque()
        self.stall = False
        self.skid_peak = 0

    def step(self, cycle, arrival, to_collector):
        # start one operation per bank on an entry written in an earlier cycle
        for bank in range(BANKS):
            queue = self.queues[bank]
            index = self.next_operation[bank]
            if index < len(queue) and queue[index][1] < cycle:
                queue[index][2] = cycle + ENGINE_RESULT
                self.next_operation[bank] = index + 1

        # retire the oldest slot once its last entry in every bank has a result
        retired_entries = {}
        if self.written:
            counts = self.written[0][1]
            if all(self.queues[b][n - 1][2] is not None and self.queues[b][n - 1][2] <= cycle
                   for b, n in counts.items()):
                self.written.popleft()
                for bank, count in counts.items():
                    del self.queues[bank][:count]
                    self.next_operation[bank] -= count
                to_collector.append(cycle + RETURN_TO_COLLECTOR)
                retired_entries = counts

        # Write the row register's slot when every target bank has room.
        # Entries retired in this cycle still count, because the queue
        # count register updates at the cycle's end.
        if self.register is not None:
            sequence, counts = self.register
            if all(len(self.queues[b]) + retired_entries.get(b, 0) + n <= self.depth
                   for b, n in counts.items()):
                for bank, count in counts.items():
                    for _ in range(count):
                        self.queues[bank].append([sequence, cycle, None])
                self.written.append(self.register)
                self.register = None

        # load the row register from the skid buffer or the arrival
        if self.register is None and self.skid:
            self.register = self.skid.popleft()
            if arrival is not None:
                self.skid.append(arrival)
        elif self.register is None:
            self.register = arrival
        elif arrival is not None:
            self.skid.append(arrival)

        if len(self.skid) > self.skid_depth:
            raise RuntimeError("skid buffer overflow at cycle %d" % cycle)
        self.skid_peak = max(self.skid_peak, len(self.skid))

        # Raise the stall for the next cycle while three more slots would not
        # fit: two are already launched and one more may be launched before
        # the front sees the flop.
        self.stall = len(self.skid) + 3 > self.skid_depth


def slot_requests(hashes):
    """hashes: ROWS x lanes of 16-bit row hashes; merges lanes on one counter."""
    requests = []
    for row_hashes in hashes:
        addresses = {}
        for value in row_hashes:
            bank = (((int(value) >> 8) & 0xFF) * BANKS) >> 8
            addresses[(bank, int(value) & 0xFF)] = bank
        counts = {}
        for bank in addresses.values():
            counts[bank] = counts.get(bank, 0) + 1
        requests.append(counts)
    return requests


def simulate(window, depth, rows=4, skid_depth=6, cycles=20000, warmup=2000, seed=1):
    generator = np.random.default_rng(seed)
    hashes = generator.integers(0, 1 << 16, size=(cycles + warmup, rows, PIPES))
    row_units = [Row(depth, skid_depth) for _ in range(rows)]
    collector = [deque() for _ in range(rows)]

    # every pipe starts with its credits spent on digests in its buffer
    buffered = [CREDITS] * PIPES
    refills = deque()

    in_flight = deque()
    window_count = 0
    retired_pulse = False
    launched = 0
    digests = 0
    measured_digests = 0
    stall_cycles = {"row": 0, "window": 0}
    window_peak = 0

    for cycle in range(cycles + warmup):
        measuring = cycle >= warmup

        # return credits as digests that they paid for arrive
        while refills and refills[0][0] <= cycle:
            buffered[refills.popleft()[1]] += 1

        # launch one slot unless a row or the window stalls
        row_stall = any(row.stall for row in row_units)
        window_full = window_count >= window
        launch = not row_stall and not window_full and all(buffered)
        if launch:
            for pipe in range(PIPES):
                buffered[pipe] -= 1
                refills.append((cycle + CREDIT_LOOP, pipe))
            in_flight.append((cycle + ARRIVE_AT_ROW, launched, slot_requests(hashes[launched])))
            launched += 1
            digests += PIPES
            if measuring:
                measured_digests += PIPES
        elif measuring:
            stall_cycles["row" if row_stall else "window"] += 1
        window_count += int(launch) - int(retired_pulse)
        window_peak = max(window_peak, window_count)

        # deliver the slot launched two cycles ago
        arrival = None
        if in_flight and in_flight[0][0] == cycle:
            arrival = in_flight.popleft()

        for row, unit in enumerate(row_units):
            slot = None if arrival is None else (arrival[1], arrival[2][row])
            unit.step(cycle, slot, collector[row])

        # take one slot that every row has returned
        retired_pulse = all(fifo and fifo[0] <= cycle for fifo in collector)
        if retired_pulse:
            for fifo in collector:
                fifo.popleft()
            if any(len(fifo) > window for fifo in collector):
                raise RuntimeError("collector overflow")

    return {
        "rate": measured_digests / cycles,
        "row_stall": stall_cycles["row"] / cycles,
        "window_stall": stall_cycles["window"] / cycles,
        "skid_peak": max(row.skid_peak for row in row_units),
        "window_peak": window_peak,
    }


def latency_of_one_digest():
    """Cycles from the launch decision to the collector with empty queues."""
    row = Row(8, 4)
    collector = deque()
    slot = (0, {0: 1})
    for cycle in range(ARRIVE_AT_ROW, ARRIVE_AT_ROW + 20):
        row.step(cycle, slot if cycle == ARRIVE_AT_ROW else None, collector)
        if collector:
            return collector[0]
    raise RuntimeError("digest never retired")


def run_point(arguments):
    window, depth, rows, skid_depth, cycles, seeds = arguments
    results = [simulate(window, depth, rows, skid_depth, cycles, seed=seed) for seed in seeds]
    rates = [r["rate"] for r in results]
    return window, depth, {
        "rate": sum(rates) / len(rates),
        "low": min(rates),
        "row_stall": sum(r["row_stall"] for r in results) / len(results),
        "window_stall": sum(r["window_stall"] for r in results) / len(results),
        "skid_peak": max(r["skid_peak"] for r in results),
    }


def storage_bits(window, depth, rows=4):
    # key buffer and collector slot FIFOs grow with W, bank queues with D
    key_buffer = window * PIPES * (104 + 6 + 1)
    collector = rows * window * (PIPES * (23 + 2) + 2)
    row_window = rows * window * (BANKS * 3)
    queues = rows * BANKS * depth * (8 + 16 + 31 + 4 + 2)
    return key_buffer + collector + row_window + queues


def main():
    parser = argparse.ArgumentParser(description="Sustained digest rate against window and queue depth.")
    parser.add_argument("--windows", default="12,16,20,24,32")
    parser.add_argument("--depths", default="4,6,8,10,12")
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--skid", type=int, default=6)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--target", type=float, default=3.85)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    windows = [int(w) for w in arguments.windows.split(",")]
    depths = [int(d) for d in arguments.depths.split(",")]
    seeds = [int(s) for s in arguments.seeds.split(",")]
    points = [(w, d, arguments.rows, arguments.skid, arguments.cycles, seeds) for w in windows for d in depths]

    # the port register loads two cycles before the dispatch register, the way write two after the collector
    print("port register to way write with empty queues: %d cycles" % (latency_of_one_digest() + 4))
    print("simulating %d points, %d cycles, seeds %s, rows %d, skid %d"
          % (len(points), arguments.cycles, arguments.seeds, arguments.rows, arguments.skid), flush=True)
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = {}
        for window, depth, result in pool.imap_unordered(run_point, points):
            results[(window, depth)] = result
            print("  W %2d D %2d: %.3f digests per cycle (lowest seed %.3f)"
                  % (window, depth, result["rate"], result["low"]), flush=True)

    print()
    print("digests per cycle, mean of the seeds (rows W, columns D)")
    print("W \\ D " + "".join("%8d" % d for d in depths))
    for window in windows:
        print("%5d " % window + "".join("%8.3f" % results[(window, d)]["rate"] for d in depths))

    passing = [(storage_bits(w, d, arguments.rows), w, d) for (w, d), r in results.items()
               if r["low"] >= arguments.target]
    if not passing:
        print("no pair reaches %.2f" % arguments.target)
        return 1
    bits, window, depth = min(passing)
    result = results[(window, depth)]
    print()
    print("smallest pair reaching %.2f on every seed: W %d, D %d (%.3f, about %d storage bits)"
          % (arguments.target, window, depth, result["rate"], bits))
    print("  row stall %.3f, window stall %.3f of cycles, skid peak %d"
          % (result["row_stall"], result["window_stall"], result["skid_peak"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
