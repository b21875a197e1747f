# Twinspot-PLB reference model tests

import contextlib
import io
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import plb_model as model


def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def request(key, handle):
    return (handle << 48) | key


KEY = 0x123456789ABC
BUCKET = model.bucket_of(KEY)
OLD = BUCKET % 32
NEW = (OLD + 1) % 32


class HashTest(unittest.TestCase):

    def test_crc_definition(self):
        self.assertEqual(bitwise_crc32(b"123456789"), 0xCBF43926)
        for key in (0, KEY, 0xAB, (1 << 48) - 1):
            expected = bitwise_crc32(key.to_bytes(6, "little")) & 0xFFF
            self.assertEqual(model.bucket_of(key), expected)

    def test_handle_not_hashed(self):
        self.assertEqual(model.bucket_of(model.key_of(request(KEY, 0xBEEF))), model.bucket_of(KEY))

    def test_owner_and_responder(self):
        self.assertEqual(model.initial_owner(4095, 12), 4095 % 12)
        self.assertEqual(model.responder_of(39), 7)


class OwnershipTest(unittest.TestCase):

    def migrate(self):
        table = model.Ownership(32)
        first = request(KEY, 1)
        second = request(KEY, 2)
        self.assertEqual(table.accept(0, first), OLD)
        table.install(0, BUCKET, OLD, NEW)
        self.assertEqual(table.accept(0, second), NEW)
        self.assertEqual(table.parked[0], [second])
        return table, first, second

    def test_states(self):
        table, first, second = self.migrate()

        # refuse a second move of a live bucket
        with self.assertRaises(model.ModelError):
            table.install(1, BUCKET, OLD, NEW)

        # drop a return on the wrong responder
        table.send_marker(0)
        self.assertFalse(table.marker_return(0, (OLD + 1) % 8))
        self.assertEqual(table.marker_drops, 1)
        self.assertTrue(table.marker_return(0, OLD % 8))

        self.assertEqual(table.release_complete(0)[0], [second])
        table.tables_written(0)
        self.assertEqual(table.owner[BUCKET], NEW)
        self.assertEqual(table.accept(0, request(KEY, 3)), NEW)

    def test_check_outputs(self):
        table, first, second = self.migrate()
        good = [(OLD % 8, first, OLD, 0), (OLD % 8, 0, OLD, 1), (NEW % 8, second, NEW, 0)]
        self.assertEqual(table.check(good), [])
        reordered = [good[2], good[1], good[0]]
        self.assertNotEqual(table.check(reordered), [])


class LogTest(unittest.TestCase):

    def log(self, outputs):
        lines = [
            f"1 rx 0 {request(KEY, 1):016x}",
            f"2 rx 0 {request(KEY, 2):016x}",
            f"3 move 5 {BUCKET} {OLD} {NEW}",
            f"4 rx 0 {request(KEY, 3):016x}",
        ]
        return lines + outputs

    def outputs(self):
        return [
            f"8 rsp {OLD % 8} {request(KEY, 1):016x} {OLD} 0",
            f"9 rsp {OLD % 8} {request(KEY, 2):016x} {OLD} 0",
            f"10 rsp {OLD % 8} 5 {OLD} 1",
            f"14 rsp {NEW % 8} {request(KEY, 3):016x} {NEW} 0",
        ]

    def test_clean_log(self):
        self.assertEqual(model.check_log(self.log(self.outputs())), [])

    def test_reordered_log_fails(self):
        outputs = self.outputs()
        outputs[0], outputs[1] = outputs[1].replace("9 rsp", "8 rsp"), outputs[0].replace("8 rsp", "9 rsp")
        errors = model.check_log(self.log(outputs))
        self.assertTrue(any("overtook" in error for error in errors), errors)

    def test_new_pool_before_marker_fails(self):
        outputs = self.outputs()
        outputs[3] = outputs[3].replace("14 rsp", "10 rsp")
        outputs[2] = outputs[2].replace("10 rsp", "11 rsp")
        errors = model.check_log(self.log(outputs))
        self.assertTrue(any("no marker" in error for error in errors), errors)

    def test_command_line(self):
        outputs = self.outputs()
        outputs[0], outputs[1] = outputs[1].replace("9 rsp", "8 rsp"), outputs[0].replace("8 rsp", "9 rsp")
        with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as handle:
            handle.write("\n".join(self.log(outputs)) + "\n")
        with contextlib.redirect_stdout(io.StringIO()) as text:
            status = model.main(["check", handle.name])
        os.unlink(handle.name)
        self.assertEqual(status, 1)
        self.assertIn("check FAIL", text.getvalue())


class CandidateTest(unittest.TestCase):

    def loads(self):
        pool_load = [400] * 32
        pool_load[3] = 900
        pool_load[20] = 100
        owner = [bucket % 32 for bucket in range(4096)]
        return pool_load, [0] * 4096, owner

    def test_largest_below_difference(self):
        pool_load, bucket_load, owner = self.loads()
        bucket_load[35] = 600
        bucket_load[67] = 300
        bucket_load[99] = 800
        self.assertEqual(model.hottest_coldest(pool_load), (3, 20))
        self.assertEqual(model.pick_bucket(pool_load, bucket_load, owner), 35)
        self.assertEqual(model.pick_bucket(pool_load, bucket_load, owner, live={35}), 67)

    def test_ties(self):
        pool_load, bucket_load, owner = self.loads()
        pool_load[20] = 400
        bucket_load[67] = 200
        bucket_load[35] = 200
        self.assertEqual(model.hottest_coldest(pool_load), (3, 0))
        self.assertEqual(model.pick_bucket(pool_load, bucket_load, owner), 35)

    def test_idle_bucket_skipped(self):
        pool_load, bucket_load, owner = self.loads()
        bucket_load[99] = 800
        self.assertIsNone(model.pick_bucket(pool_load, bucket_load, owner))

    def test_even_load_skips(self):
        owner = [bucket % 32 for bucket in range(4096)]
        self.assertIsNone(model.pick_bucket([128] * 32, [1] * 4096, owner))


class MinimumGapTest(unittest.TestCase):

    def loads(self):
        pool_load = [400] * 32
        pool_load[3] = 900
        pool_load[20] = 100
        bucket_load = [0] * 4096
        bucket_load[35] = 600
        owner = [bucket % 32 for bucket in range(4096)]
        return pool_load, bucket_load, owner

    def test_reset_value_keeps_choice(self):
        pool_load, bucket_load, owner = self.loads()
        self.assertEqual(model.Rebalance().own_move(pool_load, bucket_load, owner), (35, 3, 20))
        self.assertEqual(model.pick_bucket(pool_load, bucket_load, owner, min_gap=0), 35)

    def test_pass_below_gap_moves_nothing(self):
        pool_load, bucket_load, owner = self.loads()
        engine = model.Rebalance(min_gap=801)
        self.assertIsNone(engine.own_move(pool_load, bucket_load, owner))
        engine.min_gap = 0xFFFF
        self.assertIsNone(engine.own_move(pool_load, bucket_load, owner))

    def test_pass_at_gap_moves(self):
        pool_load, bucket_load, owner = self.loads()
        engine = model.Rebalance(min_gap=800)
        self.assertEqual(engine.own_move(pool_load, bucket_load, owner), (35, 3, 20))

    def test_small_gaps_alike(self):
        pool_load, bucket_load, owner = self.loads()
        bucket_load[35] = 1
        for difference in range(4):
            pool_load = [100] * 32
            pool_load[3] += difference
            picks = [model.pick_bucket(pool_load, bucket_load, owner, min_gap=min_gap) for min_gap in (0, 1, 2)]
            self.assertEqual(picks, [35 if difference >= 2 else None] * 3)
        self.assertIsNone(model.pick_bucket(pool_load, bucket_load, owner, min_gap=4))

    def test_commanded_move_ignores_gap(self):
        pool_load, bucket_load, owner = self.loads()
        engine = model.Rebalance(min_gap=0xFFFF)
        self.assertIsNone(engine.own_move(pool_load, bucket_load, owner))
        self.assertEqual(engine.commanded_move(35, 20, owner), (35, 3, 20))
        engine.enable = False
        self.assertEqual(engine.commanded_move(99, 7, owner), (99, 3, 7))
        self.assertIsNone(engine.commanded_move(99, 3, owner))
        with self.assertRaises(model.ModelError):
            engine.commanded_move(99, 32, owner)

    def test_move_installs(self):
        pool_load, bucket_load, owner = self.loads()
        table = model.Ownership(32)
        table.install(0, *model.Rebalance(min_gap=800).own_move(pool_load, bucket_load, owner))
        self.assertEqual(table.entries[0].new, 20)


def key_in_pool(pool, skip=()):
    key = 0
    while model.bucket_of(key) % 32 != pool or model.bucket_of(key) in skip:
        key += 1
    return key


class WindowTest(unittest.TestCase):

    def take(self, table, window, lane, key, count):
        for handle in range(count):
            pool = table.accept(lane, request(key, handle))
            window.sample(model.bucket_of(key), pool)

    def test_moved_bucket_leaves_samples_behind(self):
        table = model.Ownership(32)
        window = model.Window(32, window=128)
        stay_key = key_in_pool(OLD, skip={BUCKET})
        stay = model.bucket_of(stay_key)

        # move BUCKET out of OLD in mid-window, after 96 samples
        self.take(table, window, 0, KEY, 96)
        table.install(0, BUCKET, OLD, NEW)
        window.install(BUCKET, NEW)
        self.assertEqual(window.samples, 96)
        self.take(table, window, 1, stay_key, 32)
        self.assertTrue(window.ended)

        self.assertEqual(window.pool_load[OLD], 128)
        self.assertEqual(window.pool_load[NEW], 0)
        self.assertEqual(window.run_pass(model.Rebalance(), table.live_buckets()), (stay, OLD, 0))
        self.assertEqual(window.samples, 0)
        self.assertEqual(window.owner[stay], 0)

    def test_parked_samples_count_to_new_pool(self):
        table = model.Ownership(32)
        window = model.Window(32, window=128)
        join_key = key_in_pool(NEW, skip={BUCKET})
        join = model.bucket_of(join_key)

        # park BUCKET on its way to NEW, beside a bucket that NEW owns
        table.install(0, BUCKET, OLD, NEW)
        window.install(BUCKET, NEW)
        self.take(table, window, 0, KEY, 16)
        self.assertEqual(len(table.parked[0]), 16)
        self.take(table, window, 1, join_key, 112)

        self.assertEqual(window.pool_load[OLD], 0)
        self.assertEqual(window.pool_load[NEW], 128)
        self.assertEqual(window.run_pass(model.Rebalance(), table.live_buckets()), (join, NEW, 0))

    def test_own_move_in_next_window(self):
        table = model.Ownership(32)
        window = model.Window(32, window=64)
        self.take(table, window, 0, KEY, 40)
        self.take(table, window, 1, key_in_pool(OLD, skip={BUCKET}), 24)
        bucket, old, new = window.run_pass(model.Rebalance(), table.live_buckets())
        self.assertEqual((bucket, old, new), (BUCKET, OLD, 0))
        table.install(0, bucket, old, new)

        # the next window counts the bucket on its new pool while it is still parked
        self.take(table, window, 0, KEY, 64)
        self.assertEqual(window.pool_load[0], 64)
        self.assertIsNone(window.run_pass(model.Rebalance(), table.live_buckets()))
        with self.assertRaises(model.ModelError):
            for handle in range(65):
                window.sample(BUCKET, 0)

    def test_bucket_load_stops_at_limit(self):
        window = model.Window(32, window=0xFFFF)

        # give one bucket every sample of the largest window
        for _ in range(0xFFFF):
            window.sample(BUCKET, OLD)
        self.assertEqual(window.bucket_load[BUCKET], model.BUCKET_LOAD_MAX)
        self.assertEqual(window.pool_load[OLD], 0xFFFF)
        self.assertEqual(window.run_pass(model.Rebalance(min_gap=0xFFFF), ()), (BUCKET, OLD, 0))

    def test_full_bucket_loads_tie(self):
        window = model.Window(32, window=3 * 1100)
        heavy, light = sorted({BUCKET, model.bucket_of(key_in_pool(OLD, skip={BUCKET}))}, reverse=True)

        # split the window 2 to 1, both buckets above the limit
        for _ in range(2 * 1100):
            window.sample(heavy, OLD)
        for _ in range(1100):
            window.sample(light, OLD)
        self.assertEqual(window.run_pass(model.Rebalance(), ()), (light, OLD, 0))


class ThroughputTest(unittest.TestCase):

    def test_figures(self):
        for pools, figure in ((12, 3.51), (32, 3.81)):
            measured = model.throughput(pools, cycles=20000, seed=1)
            print(f"\n  pools {pools} requests_per_cycle {measured:.3f}", end=" ")
            self.assertAlmostEqual(measured, figure, delta=0.03)


if __name__ == "__main__":
    unittest.main(verbosity=2)
