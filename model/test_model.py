# Reference model self-checks

import io
import os
import random
import sys
import tempfile
import unittest
import unittest.mock

from model import hhd_model
from model.gen_hash_vectors import OUTPUT, main as write_vectors
from model.hhd_model import (COUNTER_MAX, ESTIMATE_MAX, Event, HhdModel, bank_of, counter_of, epoch_event,
                             merge_epoch_events, row_hash, set_of)


def counter_address(key, seed, row):
    value = row_hash(key, seed, row)
    return bank_of(value), counter_of(value)


def keys_in_set(table_set, count, rows=4, seed=0, avoid=()):
    """Keys of one table set whose counters collide with no other chosen key."""
    generator = random.Random(table_set * 7919 + count)
    chosen = []
    used = {(row, counter_address(key, seed, row)) for key in avoid for row in range(rows)}
    while len(chosen) < count:
        key = generator.getrandbits(104)
        if set_of(row_hash(key, seed, 0)) != table_set:
            continue
        addresses = {(row, counter_address(key, seed, row)) for row in range(rows)}
        if addresses & used:
            continue
        used |= addresses
        chosen.append(key)
    return chosen


def model_with_floor(floor, rows=4, drops=False):
    model = HhdModel(rows=rows, drops=drops)
    model.fabric_floor = floor
    model.commit()
    model.events.clear()
    return model


class HashTest(unittest.TestCase):

    def test_zero_key_and_seed(self):
        # Every nibble becomes 0xC, so bits 2 and 3 of each nibble are set.
        # Row 0 folds 104 bits into 22: bit j sees bits j, j+22, ... and the
        # nibble phase steps by 2 each time, leaving 0xCCCC below bit 16.
        self.assertEqual(row_hash(0, 0, 0), 0x00CCCC)
        self.assertEqual(row_hash(0, 0, 1), 0x0066)
        self.assertEqual(row_hash(0, 0, 2), 0x0099)
        self.assertEqual(row_hash(0, 0, 3), 0x0066)
        self.assertEqual(bank_of(0xCCCC), 4)
        self.assertEqual(counter_of(0xCCCC), 204)
        self.assertEqual(set_of(0xCCCC), 0)

    def test_seed_is_xored_with_key(self):
        for row in range(4):
            self.assertEqual(row_hash(0x5A << 40, 0, row), row_hash(0, 0x5A << 40, row))

    def test_bank_range(self):
        banks = {bank_of(h << 8) for h in range(256)}
        self.assertEqual(banks, set(range(6)))

    def test_vector_file_is_current(self):
        with tempfile.TemporaryDirectory() as folder:
            fresh = os.path.join(folder, "vectors.txt")
            saved = sys.argv
            sys.argv = ["gen_hash_vectors.py", fresh]
            try:
                with unittest.mock.patch("sys.stdout", new=io.StringIO()):
                    write_vectors()
            finally:
                sys.argv = saved
            with open(fresh) as handle:
                expected = handle.read()
        with open(OUTPUT) as handle:
            self.assertEqual(handle.read(), expected)


class CounterTest(unittest.TestCase):

    def test_same_key_in_one_slot_is_merged(self):
        model = model_with_floor(ESTIMATE_MAX)
        key = 0x1234
        estimates = model.slot([(key, 640), (key, 1280), None, (key, 64)])
        self.assertEqual(estimates, [31, 31, None, 31])
        for row in range(4):
            bank, counter = counter_address(key, 0, row)
            self.assertEqual(model.values[row][bank][counter], 1984)

    def test_counter_accumulates_over_slots(self):
        model = model_with_floor(ESTIMATE_MAX)
        for expected in (100, 200, 300):
            model.slot([(0xABC, 100), None, None, None])
        bank, counter = counter_address(0xABC, 0, 1)
        self.assertEqual(model.values[1][bank][counter], expected)

    def test_estimate_is_minimum_over_rows(self):
        model = model_with_floor(ESTIMATE_MAX)
        key = 0x77
        bank, counter = counter_address(key, 0, 2)
        model.values[2][bank][counter] = 64 * 5
        estimates = model.slot([(key, 64 * 3), None, None, None])
        self.assertEqual(estimates[0], 3)
        model.values[2][bank][counter] = 0
        for row in (0, 1, 3):
            bank, counter = counter_address(key, 0, row)
            model.values[row][bank][counter] = 64 * 100
        self.assertEqual(model.slot([(key, 64), None, None, None])[0], 1)

    def test_counter_saturates(self):
        model = model_with_floor(ESTIMATE_MAX)
        key = 0x99
        for row in range(4):
            bank, counter = counter_address(key, 0, row)
            model.values[row][bank][counter] = COUNTER_MAX - 10
        estimates = model.slot([(key, 16383), (key, 16383), (key, 16383), (key, 16383)])
        for row in range(4):
            bank, counter = counter_address(key, 0, row)
            self.assertEqual(model.values[row][bank][counter], COUNTER_MAX)
        self.assertEqual(estimates, [ESTIMATE_MAX] * 4)

    def test_estimate_saturates_at_23_bits(self):
        self.assertEqual(hhd_model.estimate_of((1 << 29) - 1), (1 << 23) - 1)
        self.assertEqual(hhd_model.estimate_of(1 << 29), ESTIMATE_MAX)
        self.assertEqual(hhd_model.estimate_of(127), 1)

    def test_floor_is_strict(self):
        model = model_with_floor(2)
        model.slot([(0x5, 64 * 2), None, None, None])
        self.assertEqual(model.events, [])
        model.slot([(0x5, 64), None, None, None])
        self.assertEqual(model.events, [Event(1, 3, 0x5)])


class TableTest(unittest.TestCase):

    def fill(self, model, keys, estimates):
        for key, estimate in zip(keys, estimates):
            model.slot([(key, 64 * estimate), None, None, None])

    def test_replacement_order(self):
        model = model_with_floor(0)
        keys = keys_in_set(9, 6)
        self.fill(model, keys[:4], [5, 3, 7, 3])
        self.assertEqual(model.events, [Event(1, e, k) for k, e in zip(keys[:4], [5, 3, 7, 3])])
        model.events.clear()

        # a smaller or equal estimate is not admitted
        model.slot([(keys[4], 64 * 3), None, None, None])
        self.assertEqual(model.events, [])

        # a larger one evicts the smallest, lowest way on a tie
        model.slot([(keys[4], 64), None, None, None])
        self.assertEqual(model.events, [Event(0, 3, keys[1]), Event(1, 4, keys[4])])
        self.assertEqual(model.readout(9, 1) & hhd_model.KEY_MASK, keys[4])
        model.events.clear()

        # a present key is updated without an event
        model.slot([(keys[0], 64 * 2), None, None, None])
        self.assertEqual(model.events, [])
        self.assertEqual((model.readout(9, 0) >> 104) & ESTIMATE_MAX, 7)

        # the next victim is way 3, estimate 3
        model.slot([(keys[5], 64 * 6), None, None, None])
        self.assertEqual(model.events, [Event(0, 3, keys[3]), Event(1, 6, keys[5])])

    def test_rotation_by_slot(self):
        model = model_with_floor(0)
        keys = keys_in_set(3, 11)

        # leave one way empty, after three slots
        self.fill(model, keys[:3], [10, 10, 10])
        model.events.clear()

        # only the first candidate in pipe order finds room
        model.slot([(k, 64) for k in keys[3:7]])
        self.assertEqual(model.events, [Event(1, 1, keys[6])])

        # the next slot starts at pipe 0 again after four slots
        model.events.clear()
        model.slot([(k, 128) for k in keys[7:11]])
        self.assertEqual(model.events, [Event(0, 1, keys[6]), Event(1, 2, keys[7])])

    def test_marker_advances_rotation(self):
        model = model_with_floor(0)
        model.epoch_change()
        model.events.clear()
        keys = keys_in_set(5, 7)
        self.fill(model, keys[:3], [10, 10, 10])
        model.events.clear()

        # one marker and three slots put pipe 0 first
        model.slot([(k, 64) for k in keys[3:7]])
        self.assertEqual(model.events, [Event(1, 1, keys[3])])


class EpochTest(unittest.TestCase):

    def test_initialization_and_epoch_events(self):
        model = HhdModel()
        self.assertEqual(model.events, [epoch_event(0)])
        model.epoch_change()
        model.epoch_change()
        self.assertEqual(model.events, [epoch_event(0), epoch_event(1), epoch_event(2)])
        self.assertEqual(Event.from_word(epoch_event(2).word), Event(0, 0, 2))
        self.assertEqual(merge_epoch_events(model.events), [epoch_event(2)])

    def test_counters_and_table_restart(self):
        model = model_with_floor(0)
        keys = keys_in_set(17, 5)
        self.fill_set(model, keys[:4])
        model.epoch_change()
        model.events.clear()

        # every way is empty, so an admission only admits
        estimates = model.slot([(keys[4], 64), None, None, None])
        self.assertEqual(estimates[0], 1)
        self.assertEqual(model.events, [Event(1, 1, keys[4])])
        self.assertEqual(model.readout(17, 0) & hhd_model.KEY_MASK, keys[4])
        self.assertEqual(model.readout(17, 1), 0)

        # a key seen in the last epoch returns to its own way
        model.slot([(keys[2], 64), None, None, None])
        self.assertEqual(model.readout(17, 2) & hhd_model.KEY_MASK, keys[2])
        self.assertEqual(model.readout(17, 2) >> 127, 1)

    def fill_set(self, model, keys):
        for key in keys:
            model.slot([(key, 640), None, None, None])

    def test_two_epochs_do_not_alias(self):
        model = model_with_floor(ESTIMATE_MAX)
        model.slot([(0x42, 6400), None, None, None])
        model.epoch_change()
        model.epoch_change()
        self.assertEqual(model.slot([(0x42, 64), None, None, None])[0], 1)

    def test_seeds_change_at_epoch(self):
        model = model_with_floor(ESTIMATE_MAX)
        model.fabric_seeds[1] = 0xFFFF
        model.commit()
        self.assertEqual(model.active_seeds[1], 0)
        model.epoch_change()
        self.assertEqual(model.active_seeds[1], 0xFFFF)


class DropTest(unittest.TestCase):

    def test_full_queue_drops_and_epoch_discards(self):
        model = model_with_floor(0, drops=True)
        keys = keys_in_set(40, 16)
        model.slot([(k, 64) for k in keys[0:4]])
        model.slot([(k, 64) for k in keys[4:8]])
        model.slot([(k, 64) for k in keys[8:12]])
        self.assertEqual(model.drop_count, 3)
        queued = len(model.queue)
        model.epoch_change()
        self.assertEqual(model.drop_count, 3 + queued)
        self.assertEqual(len(model.queue), 0)


class TraceTest(unittest.TestCase):

    def test_trace_runner(self):
        trace = ["floor 0", "commit", "slot 10:64 - - -", "epoch"]
        output = io.StringIO()
        hhd_model.run_trace(trace, 4, False, output)
        lines = output.getvalue().splitlines()
        self.assertEqual(lines[0], "event %032x" % epoch_event(0).word)
        self.assertEqual(lines[1], "estimate 000001 - - -")
        self.assertEqual(lines[2], "event %032x" % Event(1, 1, 0x10).word)
        self.assertEqual(lines[3], "event %032x" % epoch_event(1).word)
        self.assertEqual(lines[4], "drops 0 epochs 1")


if __name__ == "__main__":
    unittest.main()
