import math
import struct
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import tpr_model as m

FOUR = 0x4400


def half_to_float(bits):
    return struct.unpack("<e", struct.pack("<H", bits))[0]


def patch(domain=m.QUAD, partition=m.INTEGER, factors=(FOUR,) * 6, id=0x1234, slot=0):
    return m.Patch.from_intake(id, domain, partition, factors, constants=0xC0FFEE, slot=slot)


class HalfDecode(unittest.TestCase):
    def test_every_encoding_matches_struct(self):
        for bits in range(0x10000):
            half = m.decode_half(bits)
            value = half_to_float(bits)
            if math.isnan(value):
                self.assertTrue(half.is_nan, hex(bits))
            elif math.isinf(value):
                self.assertEqual(half.kind, "infinity", hex(bits))
                self.assertEqual(half.sign, int(value < 0))
            else:
                self.assertEqual(half.magnitude, Fraction(abs(value)), hex(bits))
                self.assertEqual(half.sign, bits >> 15)

    def test_encode_round_trip(self):
        for value in (0, 1, Fraction(3, 2), 63, 64, 65504, Fraction(1, 1 << 24)):
            self.assertEqual(m.decode_half(m.encode_half(value)).magnitude, value)
        with self.assertRaises(ValueError):
            m.encode_half(Fraction(1, 3))


class Culling(unittest.TestCase):
    def test_used_outer_factor_culls(self):
        for domain, outer in m.OUTER_USED.items():
            for f in outer:
                for value in (0x0000, 0x8000, 0xBC00, 0xFC00, 0x7E00, 0x7C01, 0xFE00, 0x8001):
                    factors = [FOUR] * 6
                    factors[f] = value
                    self.assertTrue(m.cost_lane(domain, m.INTEGER, factors).culled,
                                    (domain, f, hex(value)))

    def test_unused_and_inner_factors_never_cull(self):
        for domain in (m.TRIANGLE, m.QUAD, m.ISOLINE):
            for f in range(6):
                if f in m.OUTER_USED[domain]:
                    continue
                for value in (0x0000, 0x8000, 0xBC00, 0x7E00, 0xFC00):
                    factors = [FOUR] * 6
                    factors[f] = value
                    result = m.cost_lane(domain, m.INTEGER, factors)
                    self.assertFalse(result.culled)
                    self.assertEqual(result.factors[f], 1)

    def test_reserved_domain_culls(self):
        self.assertTrue(m.cost_lane(m.RESERVED_DOMAIN, m.INTEGER, [FOUR] * 6).culled)

    def test_positive_infinity_is_not_culled(self):
        result = m.cost_lane(m.ISOLINE, m.INTEGER, [0x7C00, 0x7C00, 0, 0, 0, 0])
        self.assertFalse(result.culled)
        self.assertEqual(result.factors, (64, 64, 1, 1, 1, 1))


class Rounding(unittest.TestCase):
    def reference(self, value, partition):
        x = min(max(value, 1.0), 64.0)
        if partition == m.INTEGER:
            return math.ceil(x)
        if partition == m.POW2:
            return 1 << math.ceil(math.log2(x))
        if partition == m.FRACTIONAL_ODD:
            c = math.ceil(min(x, 63.0))
            return c if c % 2 else c + 1
        c = math.ceil(x)
        return c if c % 2 == 0 else c + 1

    def test_every_positive_encoding(self):
        for bits in range(0x0001, 0x7C01):
            value = math.inf if bits == 0x7C00 else half_to_float(bits)
            for partition in range(4):
                expected = self.reference(value, partition)
                got = m.round_factor(m.limit_factor(m.decode_half(bits)), partition)
                self.assertEqual(got, expected, (hex(bits), partition))

    def test_ranges(self):
        for partition, low, high in ((m.INTEGER, 1, 64), (m.POW2, 1, 64),
                                     (m.FRACTIONAL_ODD, 1, 63), (m.FRACTIONAL_EVEN, 2, 64)):
            self.assertEqual(m.round_factor(Fraction(1), partition), low)
            self.assertEqual(m.round_factor(Fraction(64), partition), high)

    def test_boundaries(self):
        above = lambda v: m.decode_half(m.encode_half(v) + 1).magnitude
        self.assertEqual(m.round_factor(above(2), m.INTEGER), 3)
        self.assertEqual(m.round_factor(above(32), m.POW2), 64)
        self.assertEqual(m.round_factor(Fraction(32), m.POW2), 32)
        self.assertEqual(m.round_factor(above(3), m.FRACTIONAL_ODD), 5)
        self.assertEqual(m.round_factor(above(62), m.FRACTIONAL_ODD), 63)
        self.assertEqual(m.round_factor(above(4), m.FRACTIONAL_EVEN), 6)


class Cost(unittest.TestCase):
    def test_worked_examples(self):
        self.assertEqual(patch(m.TRIANGLE).cost, (4 * 4 + 12) * 6 // 8 + 4)
        self.assertEqual(patch(m.QUAD).cost, (4 * 4 + 16) * 8 // 8 + 4)
        self.assertEqual(patch(m.ISOLINE).cost, (4 * 4 + 4) * 8 // 8 + 4)
        self.assertEqual(patch(m.TRIANGLE, m.FRACTIONAL_ODD).cost, (25 + 15) * 7 // 8 + 4)

    def test_extremes(self):
        inf = (0x7C00,) * 6
        self.assertEqual(patch(m.QUAD, m.FRACTIONAL_EVEN, inf).cost, 4900)
        self.assertEqual(patch(m.QUAD, m.INTEGER, inf).cost, 4356)
        self.assertEqual(patch(m.QUAD, m.FRACTIONAL_ODD, inf).cost, (63 * 63 + 252) * 9 // 8 + 4)
        ones = (0x3C00,) * 6
        self.assertEqual(patch(m.ISOLINE, m.INTEGER, ones).cost, 6)
        self.assertEqual(patch(m.TRIANGLE, m.INTEGER, ones).cost, 7)

    def test_cost_range(self):
        for domain in (m.TRIANGLE, m.QUAD, m.ISOLINE):
            for partition in range(4):
                for value in range(1, 65):
                    processed = [value] * 6
                    cost = m.patch_cost(domain, partition, processed)
                    self.assertTrue(4 <= cost <= 4900)


class Splitting(unittest.TestCase):
    def test_split_level(self):
        self.assertEqual(m.split_level(512, 512), 0)
        self.assertEqual(m.split_level(513, 512), 1)
        self.assertEqual(m.split_level(1025, 512), 1)
        self.assertEqual(m.split_level(1026, 512), 2)
        self.assertEqual(m.split_level(4900, 0), 6)
        self.assertEqual(m.split_level(4900, 76), 6)
        self.assertEqual(m.split_level(4900, 77), 6)
        self.assertEqual(m.split_level(4900, 153), 5)

    def test_sub_ranges_tile_the_domain(self):
        for level in range(7):
            covered = set()
            for j in range(1 << level):
                u0, u1, v0, v1 = m.sub_range(level, j)
                cells = {(u, v) for u in range(u0, u1) for v in range(v0, v1)}
                self.assertFalse(covered & cells)
                covered |= cells
            self.assertEqual(len(covered), 64 * 64)

    def test_sub_range_order(self):
        self.assertEqual(m.sub_range(0, 0), (0, 64, 0, 64))
        self.assertEqual(m.sub_range(1, 1), (32, 64, 0, 64))
        self.assertEqual(m.sub_range(3, 2), (32, 48, 0, 32))
        self.assertEqual(m.sub_range(3, 5), (16, 32, 32, 64))


class Batches(unittest.TestCase):
    def test_two_unsplit_patches_share_a_batch(self):
        (batch,) = m.form_batches([patch(id=1), patch(id=2)], 512)
        self.assertFalse(batch.split)
        self.assertEqual((len(batch.items), batch.beats, batch.words), (2, 4, 4))
        self.assertEqual(batch.cost, 2 * patch().cost)
        self.assertEqual(batch.id, 1)

    def test_culled_patch_dropped(self):
        culled = patch(m.RESERVED_DOMAIN, id=1)
        (batch,) = m.form_batches([culled, patch(id=2)], 512)
        self.assertEqual((batch.id, batch.beats, batch.words), (2, 2, 2))
        self.assertEqual(m.form_batches([culled, culled], 512), [])

    def test_split_patch_keeps_lane_order(self):
        big = patch(m.QUAD, m.FRACTIONAL_EVEN, (0x7C00,) * 6, id=1)
        small = patch(id=2)
        batches = m.form_batches([big, small], 512)
        self.assertEqual(m.split_level(4900, 512), 4)
        self.assertEqual([b.split for b in batches], [True] * 4 + [False])
        self.assertEqual([b.id for b in batches], [1, 1, 1, 1, 2])
        first, *_, last_split, _ = batches
        self.assertEqual((first.beats, first.words, first.cost), (5, 3, 4 * (4900 >> 4)))
        self.assertTrue(first.first_of_patch and not first.last_of_patch)
        self.assertTrue(last_split.last_of_patch and not last_split.first_of_patch)
        batches = m.form_batches([small, big], 512)
        self.assertEqual([b.id for b in batches], [2, 1, 1, 1, 1])

    def test_sub_lanes(self):
        big = patch(m.QUAD, m.FRACTIONAL_EVEN, (0x7C00,) * 6)
        for lanes in range(2, 7):
            batches = m.form_batches([big], 100, lanes)
            level = m.split_level(4900, 100)
            self.assertEqual(sum(len(b.items) for b in batches), 1 << level)
            self.assertEqual(len(batches), math.ceil((1 << level) / lanes))
            for b in batches:
                self.assertEqual(b.words, 2 + math.ceil(len(b.items) / 4))
                self.assertEqual(len(b.beat_list()), b.beats)

    def test_reuse_only_within_a_batch(self):
        big = patch(m.QUAD, m.FRACTIONAL_EVEN, (0x7C00,) * 6)
        for batch in m.form_batches([big], 512):
            self.assertEqual([item.reuse for item in batch.items], [False] + [True] * 3)


class Layouts(unittest.TestCase):
    def test_unsplit_beats(self):
        a, b = patch(id=0xAAAA, slot=5), patch(id=0xBBBB, slot=6)
        (batch,) = m.form_batches([a, b], 512)
        beats = batch.beat_list()
        self.assertEqual([beat >> 142 for beat in beats], [1, 1, 2, 2])
        self.assertEqual([beat >> 140 & 1 for beat in beats], [0, 0, 0, 1])
        self.assertEqual(beats[0] >> 68 & 0xFFFF, 0xAAAA)
        self.assertEqual(beats[1] >> 55 & 0x1FF, 6)
        self.assertEqual(beats[0] >> 100 & (1 << 28) - 1, (0 << 21) | (64 << 14) | (0 << 7) | 64)
        self.assertEqual(beats[0] >> 137 & 7, 0b110)
        self.assertEqual(beats[2] & (1 << 128) - 1, 0xC0FFEE)
        self.assertEqual(beats[0] >> 42 & (1 << 13) - 1, 0)

    def test_split_beats(self):
        big = patch(m.QUAD, m.FRACTIONAL_EVEN, (0x7C00,) * 6, slot=9)
        second = m.form_batches([big], 512)[1]
        beats = second.beat_list()
        self.assertEqual([beat >> 142 for beat in beats], [1, 1, 1, 1, 2])
        self.assertEqual([beat >> 141 & 1 for beat in beats], [0, 1, 1, 1, 0])
        self.assertEqual([beat >> 131 & 0x3F for beat in beats[:4]], [4, 5, 6, 7])
        self.assertEqual(beats[0] >> 128 & 7, 4)
        self.assertEqual(beats[0] >> 84 & 0xFFFF, 4900 >> 4)
        self.assertEqual(beats[4] >> 140 & 1, 1)

    def test_token(self):
        big = patch(m.QUAD, m.FRACTIONAL_EVEN, (0x7C00,) * 6, id=0x4321)
        batches = m.form_batches([big], 512)
        token = batches[-1].token(5)
        self.assertEqual(m.decode_token(token), {"split": 1, "last_of_patch": 1, "first_of_patch": 0,
                                                 "items": 4, "cluster": 5, "id": 0x4321})
        (unsplit,) = m.form_batches([patch(id=7), patch(id=8)], 512)
        self.assertEqual(unsplit.token(0), 1 << 23 | 1 << 22 | 2 << 19 | 7)
        self.assertEqual(token >> 25, 0)


class Pick(unittest.TestCase):
    def batch(self, cost_patches=1):
        return m.form_batches([patch(id=i) for i in range(cost_patches)], 4900)[0]

    def test_least_load_lowest_index_on_tie(self):
        arbiter = m.Arbiter()
        batch = self.batch()
        self.assertEqual(arbiter.choose(batch), 0)
        arbiter.load = [50, 10, 10, 60, 70, 80, 90, 100]
        self.assertEqual(arbiter.choose(batch), 1)

    def test_eligibility_terms(self):
        arbiter = m.Arbiter()
        batch = self.batch(2)
        arbiter.enable = 0b11111110
        self.assertEqual(arbiter.choose(batch), 1)
        arbiter.credit[1] = 3
        self.assertEqual(arbiter.choose(batch), 2)
        arbiter.free_words[2] = 3
        self.assertEqual(arbiter.choose(batch), 3)
        arbiter.staging_busy[3] = 1
        self.assertEqual(arbiter.choose(batch), 4)
        self.assertIsNone(arbiter.choose(batch, order_room=False))

    def test_charge_and_staging(self):
        arbiter = m.Arbiter()
        batch = self.batch(2)
        self.assertEqual(arbiter.clock(batch), 0)
        self.assertEqual((arbiter.load[0], arbiter.credit[0], arbiter.free_words[0]),
                         (batch.cost, 28, 60))
        picks = [arbiter.clock(batch) for _ in range(7)]
        self.assertEqual(picks, [1, 2, 3, 4, 5, 6, 7])
        arbiter = m.Arbiter()
        arbiter.enable = 0b11
        picks = [arbiter.clock(batch) for _ in range(7)]
        self.assertEqual(picks, [0, 1, None, None, 0, 1, None])

    def test_return_timing(self):
        arbiter = m.Arbiter(clusters=2)
        batch = self.batch()
        arbiter.enable = 0b01
        arbiter.clock(batch)
        cost = batch.cost
        arbiter.clock(done_pins=[cost, 0], credit_pins=[1, 0])
        self.assertEqual((arbiter.load[0], arbiter.credit[0]), (cost, 30))
        arbiter.clock()
        self.assertEqual((arbiter.load[0], arbiter.credit[0]), (cost, 31))
        arbiter.clock()
        self.assertEqual(arbiter.load[0], 0)
        self.assertFalse(any(arbiter.error_load_underflow))

    def test_saturation_sets_errors(self):
        arbiter = m.Arbiter(clusters=2)
        arbiter.clock(credit_pins=[0, 1], done_pins=[5, 0])
        for _ in range(3):
            arbiter.clock()
        self.assertEqual(arbiter.credit, [32, 32])
        self.assertEqual(arbiter.load, [0, 0])
        self.assertEqual(arbiter.error_credit_overflow, [False, True])
        self.assertEqual(arbiter.error_load_underflow, [True, False])

    def test_return_in_the_cycle_of_the_pick(self):
        arbiter = m.Arbiter(clusters=1)
        batch = self.batch()
        self.assertEqual(arbiter.clock(batch), 0)
        arbiter.clock(done_pins=[1])
        arbiter.clock(credit_pins=[1])
        self.assertEqual(arbiter.clock(batch), 0)
        self.assertEqual(arbiter.credit[0], 32 - 2 - 2 + 1)
        self.assertEqual(arbiter.load[0], 2 * batch.cost - 1)


    def test_word_return_timing(self):
        arbiter = m.Arbiter(clusters=1, queue_words=4)
        batch = self.batch(2)
        self.assertEqual(arbiter.clock(batch), 0)
        self.assertEqual(arbiter.free_words[0], 0)
        arbiter.clock(words_freed=[1])
        self.assertEqual(arbiter.free_words[0], 0)
        arbiter.clock()
        self.assertEqual(arbiter.free_words[0], 1)


class Order(unittest.TestCase):
    def test_table_fills_exactly_with_ready_low(self):
        table = m.OrderRoom()
        picks = 0
        for _ in range(m.ORDER_DEPTH + 10):
            picked = table.room
            picks += picked
            table.clock(picked)
        self.assertEqual(picks, m.ORDER_DEPTH)
        self.assertEqual(table.held, m.ORDER_DEPTH)
        self.assertFalse(table.room)

    def test_room_returns_after_tokens_leave(self):
        table = m.OrderRoom(depth=4)
        for _ in range(8):
            table.clock(table.room)
        self.assertEqual(table.held, 4)
        table.clock(False, 2)
        self.assertFalse(table.room)
        table.clock(False)
        self.assertTrue(table.room)


class Weights(unittest.TestCase):
    def batch(self, cost):
        return m.Batch(False, [m.Item(patch(), 0, 0, cost, False)])

    def drain(self, arbiter, outstanding, edges=6):
        """Returns every outstanding completion at once, then lets the loop settle."""
        done = [sum(costs) for costs in outstanding]
        arbiter.clock(done_pins=done)
        for _ in range(edges):
            arbiter.clock()

    def test_register(self):
        self.assertEqual(m.weights_of(m.WEIGHT_RESET), [1] * 8)
        self.assertEqual(m.word_of([0, 1, 2, 3, 4, 5, 6, 15]), 0xF6543210)
        self.assertEqual(m.weight_write(0x11111111, 0x0000000F, 0x1), (0x1111110F, m.OKAY))
        self.assertEqual(m.weight_write(0x00000011, 0x00000000, 0x1), (0x00000011, m.SLVERR))
        self.assertEqual(m.weight_write(0x00000011, 0x00000000, 0x0), (0x00000011, m.OKAY))
        self.assertEqual(m.weight_write(0x00001100, 0x00000000, 0x1), (0x00001100, m.OKAY))
        self.assertEqual(m.weight_write(0x11111111, 0, 0xF), (0x11111111, m.SLVERR))

    def test_refused_write_keeps_weights(self):
        arbiter = m.WeightedArbiter()
        self.assertEqual(arbiter.write(0, 0xF), m.SLVERR)
        arbiter.clock(self.batch(10))
        self.assertEqual(arbiter.weight_word, m.WEIGHT_RESET)
        self.assertEqual(arbiter.hold, 0)

    def test_scaled_pick(self):
        arbiter = m.WeightedArbiter()
        arbiter.write(m.word_of([3, 2, 2, 4, 5, 6, 7, 8]))
        for _ in range(2):
            arbiter.clock()
        batch = self.batch(100)
        self.assertEqual(arbiter.clock(batch), 1)
        self.assertEqual((arbiter.load[1], arbiter.scaled_load[1]), (100, 200))
        self.assertEqual(arbiter.clock(self.batch(100)), 2)
        self.assertEqual(arbiter.clock(self.batch(100)), 0)
        self.assertEqual(arbiter.scaled_load[:4], [300, 200, 200, 0])
        picks = [arbiter.clock(self.batch(100)) for _ in range(3)]
        self.assertEqual(picks, [1, 2, 3])

    def test_zero_weight_masks_the_cheapest(self):
        arbiter = m.WeightedArbiter()
        arbiter.write(m.word_of([0, 1, 1, 1, 1, 1, 1, 1]))
        picks = [arbiter.clock(self.batch(50)) for _ in range(12)]
        self.assertEqual(picks[:2], [None, None])
        self.assertNotIn(0, picks)
        self.assertEqual(picks[2:9], [1, 2, 3, 4, 5, 6, 7])

    def test_hold_is_two_edges(self):
        arbiter = m.WeightedArbiter()
        batch = self.batch(10)
        self.assertEqual(arbiter.clock(batch), 0)
        arbiter.write(0x22222222)
        picks = [arbiter.clock(self.batch(10)) for _ in range(3)]
        self.assertEqual(picks, [None, None, 1])
        self.assertEqual(arbiter.scaled_load[:2], [20, 20])

    def weight_change(self, before, after):
        """A batch waits at the pick through the write and completions are in flight."""
        arbiter = m.WeightedArbiter()
        arbiter.write(m.word_of([before] * 8))
        arbiter.clock()
        arbiter.clock()
        outstanding = [[] for _ in range(8)]
        for k in range(4):
            cost = 300 + 100 * k
            chosen = arbiter.clock(self.batch(cost))
            self.assertEqual(chosen, k)
            outstanding[k].append(cost)
        waiting = self.batch(1000)
        arbiter.enable = 0
        arbiter.clock(waiting)
        arbiter.clock(waiting, done_pins=[300, 0, 0, 0, 0, 0, 0, 0])
        outstanding[0].pop()
        arbiter.write(m.word_of([after] * 8))
        arbiter.clock(waiting, done_pins=[0, 400, 0, 0, 0, 0, 0, 0])
        outstanding[1].pop()
        arbiter.clock(waiting, done_pins=[0, 0, 500, 0, 0, 0, 0, 0])
        outstanding[2].pop()
        arbiter.enable = 0xFF
        self.assertEqual(arbiter.clock(waiting), 0)
        outstanding[0].append(1000)
        self.assertEqual(arbiter.scaled_load[0], after * 1000)
        self.assertEqual(arbiter.scaled_load[3], after * 600)
        self.drain(arbiter, outstanding)
        self.assertEqual(arbiter.load, [0] * 8)
        self.assertEqual(arbiter.scaled_load, [0] * 8)
        self.assertFalse(any(arbiter.error_load_underflow) or any(arbiter.error_scaled_underflow))

    def test_weight_change_15_to_1(self):
        self.weight_change(15, 1)

    def test_weight_change_1_to_15(self):
        self.weight_change(1, 15)

    def test_completion_during_the_reload_reaches_both_loads(self):
        arbiter = m.WeightedArbiter()
        self.assertEqual(arbiter.clock(self.batch(700)), 0)
        arbiter.write(0x33333333)
        arbiter.clock(done_pins=[200, 0, 0, 0, 0, 0, 0, 0])
        arbiter.clock()
        self.assertEqual((arbiter.load[0], arbiter.scaled_load[0]), (700, 2100))
        arbiter.clock()
        self.assertEqual((arbiter.load[0], arbiter.scaled_load[0]), (500, 1500))

    def test_restore_reloads(self):
        arbiter = m.WeightedArbiter()
        arbiter.write(0x000000F0)
        arbiter.clock()
        arbiter.clock()
        self.assertEqual(arbiter.clock(self.batch(40)), 1)
        self.assertEqual(arbiter.scaled_load[1], 600)
        arbiter.restore()
        self.assertEqual(arbiter.weight_word, m.WEIGHT_RESET)
        arbiter.clock()
        self.assertEqual(arbiter.scaled_load[1], 40)

    def test_random_writes_leave_no_scaled_load(self):
        rng = __import__("random").Random(5)
        for trial in range(40):
            arbiter = m.WeightedArbiter(clusters=4)
            outstanding = [[] for _ in range(4)]
            pins = [[] for _ in range(4)]
            waiting = None
            for edge in range(200):
                if rng.random() < 0.08:
                    arbiter.write(rng.randrange(1 << 16), rng.randrange(16))
                done = [0] * 4
                for k in range(4):
                    if outstanding[k] and rng.random() < 0.3:
                        done[k] = outstanding[k].pop(0)
                if waiting is None and rng.random() < 0.6:
                    waiting = self.batch(rng.randrange(6, 9800))
                chosen = arbiter.clock(waiting, done_pins=done)
                if chosen is not None:
                    self.assertNotEqual(arbiter.weights[chosen], 0)
                    outstanding[chosen].append(waiting.cost)
                    waiting = None
                if arbiter.hold == 0 and edge > 3:
                    for k in range(4):
                        registered = arbiter._done_registered[k] + arbiter._done_pins[k]
                        in_flight = sum(outstanding[k]) + registered
                        self.assertEqual(arbiter.load[k], in_flight)
                        self.assertEqual(arbiter.scaled_load[k], arbiter.weights[k] * arbiter.load[k])
            self.drain(arbiter, outstanding)
            self.assertEqual(arbiter.load, [0] * 4, trial)
            self.assertEqual(arbiter.scaled_load, [0] * 4, trial)
            self.assertFalse(any(arbiter.error_scaled_underflow), trial)


class Vectors(unittest.TestCase):
    def test_committed_vectors_match_the_model(self):
        path = Path(__file__).resolve().parents[2] / "tests" / "cases" / "cost_vectors.hex"
        lines = path.read_text().splitlines()
        self.assertEqual(lines[0], "// generated by model/gen_vectors.py")
        records = [line.split() for line in lines if not line.startswith("//")]
        self.assertGreater(len(records), 300)
        for fields in records:
            values = [int(x, 16) for x in fields]
            domain, partition, factors = values[1], values[2], values[3:9]
            result = m.cost_lane(domain, partition, factors)
            self.assertEqual(values[9], int(result.culled))
            self.assertEqual(tuple(values[10:16]), result.factors)
            self.assertEqual(values[16], result.cost)


if __name__ == "__main__":
    unittest.main()
