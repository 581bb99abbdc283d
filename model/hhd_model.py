# HHD reference model

import argparse
import sys
from collections import deque, namedtuple

PIPES = 4
BANKS = 6
KEY_W = 104
KEY_MASK = (1 << KEY_W) - 1
LEN_W = 14
COUNTER_MAX = (1 << 31) - 1
ESTIMATE_MAX = (1 << 23) - 1
COUNTERS = 256
SETS = 64
WAYS = 4
QUEUE_DEPTH = 8
EPOCH_LENGTH_MIN = 4096
EPOCH_COUNT_MASK = (1 << 32) - 1

SBOX = (0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD, 0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2)
ROTATION = (0, 27, 53, 79)
HASH_WIDTH = (22, 16, 16, 16)

FLOOR_DEFAULT = 0x400
EPOCH_LENGTH_DEFAULT = 65536


def row_hash(key, seed, row):
    mixed = (key ^ seed) & KEY_MASK

    # substitute every nibble
    substituted = 0
    for nibble in range(KEY_W // 4):
        substituted |= SBOX[(mixed >> (4 * nibble)) & 0xF] << (4 * nibble)

    # rotate left by the row's amount
    shift = ROTATION[row]
    rotated = ((substituted << shift) | (substituted >> (KEY_W - shift))) & KEY_MASK

    # fold into the row's width
    width = HASH_WIDTH[row]
    folded = 0
    while rotated:
        folded ^= rotated & ((1 << width) - 1)
        rotated >>= width
    return folded


def bank_of(hash_value):
    return (((hash_value >> 8) & 0xFF) * BANKS) >> 8


def counter_of(hash_value):
    return hash_value & 0xFF


def set_of(row0_hash):
    return (row0_hash >> 16) & (SETS - 1)


def saturate23(value):
    return value if value <= ESTIMATE_MAX else ESTIMATE_MAX


def estimate_of(counter_value):
    return saturate23(counter_value >> 6)


class Event(namedtuple("Event", "admit estimate key")):

    @property
    def word(self):
        return (self.admit << 127) | (self.estimate << 104) | self.key

    @property
    def is_epoch(self):
        return self.admit == 0 and self.estimate == 0

    @classmethod
    def from_word(cls, word):
        return cls((word >> 127) & 1, (word >> 104) & ESTIMATE_MAX, word & KEY_MASK)


def epoch_event(count):
    return Event(0, 0, count & EPOCH_COUNT_MASK)


def merge_epoch_events(events):
    """Collapse runs of epoch events into the last of each run."""
    merged = []
    for event in events:
        if event.is_epoch and merged and merged[-1].is_epoch:
            merged[-1] = event
        else:
            merged.append(event)
    return merged


class Way:
    __slots__ = ("key", "estimate", "epoch")

    def __init__(self, key=0, estimate=0, epoch=0):
        self.key = key
        self.estimate = estimate
        self.epoch = epoch

    @property
    def word(self):
        return (self.epoch << 127) | (self.estimate << 104) | self.key


class HhdModel:
    """Functional model in slot order.

    With drops=False every candidate reaches the table, which is what the
    directed tests assume. With drops=True the admission queue holds
    QUEUE_DEPTH entries and the table takes one entry every
    service_interval slots; this is an assumption about timing, not a
    cycle model.
    """

    def __init__(self, rows=4, drops=False, service_interval=2):
        if not 2 <= rows <= 4:
            raise ValueError("rows must be 2 to 4")
        self.rows = rows
        self.drops = drops
        self.service_interval = service_interval

        # fabric registers
        self.fabric_seeds = [0] * 4
        self.fabric_floor = FLOOR_DEFAULT
        self.fabric_epoch_length = EPOCH_LENGTH_DEFAULT

        self.events = []
        self.core_reset()

    # reset, commit and BIST

    def fabric_reset(self):
        self.fabric_seeds = [0] * 4
        self.fabric_floor = FLOOR_DEFAULT
        self.fabric_epoch_length = EPOCH_LENGTH_DEFAULT

    def core_reset(self):
        self.drop_count = 0
        self.rotation = 0
        self.queue = deque()
        self.service_credit = 0.0
        self.seeds = list(self.fabric_seeds)
        self.floor = self.fabric_floor
        self.epoch_length = max(self.fabric_epoch_length, EPOCH_LENGTH_MIN)
        self.initialize()

    def commit(self):
        self.seeds = list(self.fabric_seeds)
        self.floor = self.fabric_floor
        self.epoch_length = max(self.fabric_epoch_length, EPOCH_LENGTH_MIN)

    def bist(self):
        self.drop_count += len(self.queue)
        self.queue.clear()
        self.initialize()

    def initialize(self):
        self.values = [[[0] * COUNTERS for _ in range(BANKS)] for _ in range(self.rows)]
        self.tags = [[[0] * COUNTERS for _ in range(BANKS)] for _ in range(self.rows)]
        self.table = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.epoch = 0
        self.table_epoch = 0
        self.epoch_count = 0
        self.active_seeds = list(self.seeds)
        self.active_epoch_length = self.epoch_length
        self.events.append(epoch_event(0))

    # one slot of up to four digests

    def slot(self, digests):
        """digests: one (key, length) or None per pipe; returns the estimates."""
        if len(digests) != PIPES:
            raise ValueError("a slot has one entry per pipe")
        lanes = [p for p in range(PIPES) if digests[p] is not None]
        if not lanes:
            raise ValueError("a slot holds at least one digest")

        sets = {}
        row_values = {p: [] for p in lanes}
        for row in range(self.rows):
            hashes = {p: row_hash(digests[p][0], self.active_seeds[row], row) for p in lanes}
            if row == 0:
                sets = {p: set_of(hashes[p]) for p in lanes}

            # merge lanes on the same counter
            merged = {}
            for p in lanes:
                address = (bank_of(hashes[p]), counter_of(hashes[p]))
                merged[address] = merged.get(address, 0) + (digests[p][1] & ((1 << LEN_W) - 1))

            # update each counter once
            results = {}
            for (bank, counter), length in merged.items():
                old = self.values[row][bank][counter] if self.tags[row][bank][counter] == self.epoch else 0
                new = min(old + length, COUNTER_MAX)
                self.values[row][bank][counter] = new
                self.tags[row][bank][counter] = self.epoch
                results[(bank, counter)] = new

            for p in lanes:
                row_values[p].append(results[(bank_of(hashes[p]), counter_of(hashes[p]))])

        estimates = [None] * PIPES
        for p in lanes:
            estimates[p] = min(estimate_of(v) for v in row_values[p])

        # candidates in rotating pipe order
        order = [(self.rotation + i) % PIPES for i in range(PIPES)]
        self.rotation = (self.rotation + 1) % PIPES
        candidates = [(digests[p][0], estimates[p], sets[p]) for p in order
                      if estimates[p] is not None and estimates[p] > self.floor]

        if self.drops:
            self._serve(1)
            for candidate in candidates:
                if len(self.queue) < QUEUE_DEPTH:
                    self.queue.append(candidate)
                else:
                    self.drop_count = (self.drop_count + 1) & 0xFFFFFFFF
        else:
            for candidate in candidates:
                self.admit(*candidate)
        return estimates

    def idle(self, slots):
        """Let the table work for a number of slot times without new digests."""
        if self.drops:
            self._serve(slots)

    def _serve(self, slots):
        self.service_credit += slots / self.service_interval
        while self.service_credit >= 1 and self.queue:
            self.admit(*self.queue.popleft())
            self.service_credit -= 1
        if not self.queue:
            self.service_credit = min(self.service_credit, 1.0)

    # epoch change, in order with the slots

    def epoch_change(self):
        self.epoch ^= 1
        self.rotation = (self.rotation + 1) % PIPES
        self.active_seeds = list(self.seeds)
        self.active_epoch_length = self.epoch_length

        # sweep the banks
        for row in range(self.rows):
            for bank in range(BANKS):
                for counter in range(COUNTERS):
                    if self.tags[row][bank][counter] != self.epoch:
                        self.values[row][bank][counter] = 0
                        self.tags[row][bank][counter] = self.epoch

        # discard queued estimates of the old epoch
        self.drop_count = (self.drop_count + len(self.queue)) & 0xFFFFFFFF
        self.queue.clear()

        # change the table epoch and sweep it
        self.table_epoch ^= 1
        self.epoch_count = (self.epoch_count + 1) & EPOCH_COUNT_MASK
        # A swept way keeps its key, so the same-key victim rule gives the
        # same way before and after the sweep reaches the set.
        for ways in self.table:
            for way in ways:
                if way.epoch != self.table_epoch:
                    way.estimate = 0
                    way.epoch = self.table_epoch
        self.events.append(epoch_event(self.epoch_count))

    # table update for one admission

    def valid(self, way):
        return way.epoch == self.table_epoch and way.estimate != 0

    def admit(self, key, estimate, table_set):
        ways = self.table[table_set]

        # update a key that is present
        for way in ways:
            if self.valid(way) and way.key == key:
                way.estimate = estimate
                return None

        # choose the victim
        empty = [i for i in range(WAYS) if not self.valid(ways[i])]
        same_key = [i for i in empty if ways[i].key == key]
        if same_key:
            victim = same_key[0]
        elif empty:
            victim = empty[0]
        else:
            victim = min(range(WAYS), key=lambda i: (ways[i].estimate, i))
            if estimate <= ways[victim].estimate:
                return None
            self.events.append(Event(0, ways[victim].estimate, ways[victim].key))

        ways[victim] = Way(key, estimate, self.table_epoch)
        self.events.append(Event(1, estimate, key))
        return victim

    def readout(self, table_set, way):
        entry = self.table[table_set][way]
        return entry.word if self.valid(entry) else 0


# trace runner

def run_trace(lines, rows, drops, output):
    model = HhdModel(rows=rows, drops=drops)
    emitted = 0
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0], words[1:]
        if command == "seed":
            model.fabric_seeds[int(arguments[0])] = int(arguments[1], 16) & KEY_MASK
        elif command == "floor":
            model.fabric_floor = int(arguments[0], 16) & ESTIMATE_MAX
        elif command == "epoch_length":
            model.fabric_epoch_length = int(arguments[0], 0)
        elif command == "commit":
            model.commit()
        elif command == "core_reset":
            model.core_reset()
        elif command == "fabric_reset":
            model.fabric_reset()
        elif command == "bist":
            model.bist()
        elif command == "epoch":
            model.epoch_change()
        elif command == "idle":
            model.idle(int(arguments[0]))
        elif command == "slot":
            digests = []
            for field in arguments:
                if field == "-":
                    digests.append(None)
                else:
                    key, length = field.split(":")
                    digests.append((int(key, 16), int(length, 0)))
            estimates = model.slot(digests)
            output.write("estimate %s\n" % " ".join("-" if e is None else "%06x" % e for e in estimates))
        elif command == "readout":
            word = model.readout(int(arguments[0]), int(arguments[1]))
            output.write("readout %032x\n" % word)
        else:
            raise ValueError("line %d: unknown command %s" % (number, command))
        for event in model.events[emitted:]:
            output.write("event %032x\n" % event.word)
        emitted = len(model.events)
    output.write("drops %d epochs %d\n" % (model.drop_count, model.epoch_count))


def main():
    parser = argparse.ArgumentParser(description="Run a command trace through the HHD model.")
    parser.add_argument("trace", help="trace file, or - for standard input")
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--drops", action="store_true", help="model the admission queue with drops")
    arguments = parser.parse_args()
    source = sys.stdin if arguments.trace == "-" else open(arguments.trace)
    with source:
        run_trace(source.readlines(), arguments.rows, arguments.drops, sys.stdout)


if __name__ == "__main__":
    main()
