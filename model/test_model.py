# ----------------------------------------------------------------------
# test_model.py
# Unit tests of the reference model
# ----------------------------------------------------------------------

import unittest

if __package__:
    from . import gen_random
    from . import lsd_model as lsd
else:
    import gen_random
    import lsd_model as lsd


# ----------------------------------------------------------------------
# Directed problems
# ----------------------------------------------------------------------

STORE_LIMIT = {8: 7, 7: 7, 6: 3, 5: 3, 4: 2, 3: 2, 2: 2}


def diagonal_problem(diagonal, symbols):
    """Channel without off-diagonal entries and a noise-free received vector."""
    values = list(diagonal) + [0] * 12
    rx = [diagonal[r // 2] * lsd.pam(symbols[r]) for r in range(lsd.LEVELS)]
    return values, rx


def store_case(level, budget=400):
    symbols = (3, 4, 3, 4, 3, 4, 3, 4)
    dimension = level - 1
    partner = dimension ^ 1
    diagonal = [400, 400, 400, 400]
    diagonal[dimension // 2] = 12
    values, rx = diagonal_problem(diagonal, symbols)
    priors = [0] * 24
    for j in range(3):
        priors[3 * partner + j] = -16 if (lsd.gray(symbols[partner]) >> j) & 1 else 15
    trace = []
    candidates = lsd.search(values, rx, priors, budget, trace=trace)
    return trace, candidates


def expanded_paths(trace):
    return {record.path for record in trace if record.kind != "idle"}


class TestWords(unittest.TestCase):

    def test_channel_round_trip(self):
        values = (-2048, 2047, 0, -1, 1, 100, -100, 2046, -2047, 5, 6, 7, 8, 9, 10, -11)
        word = lsd.pack_channel(values, 63)
        self.assertEqual(lsd.unpack_channel(word), (values, 63))
        self.assertEqual(word >> 198, 0)

    def test_channel_positions(self):
        values = [0] * 16
        values[1] = 1
        values[15] = -1
        word = lsd.pack_channel(values, 1)
        self.assertEqual(word, (1 << 12) | (0xfff << 180) | (1 << 192))

    def test_vector_round_trip(self):
        rx = (-8192, 8191, 0, -1, 1, 1234, -4321, 77)
        priors = tuple(range(-16, 8))
        word = lsd.pack_vector(rx, priors, 0xbeef, 42)
        self.assertEqual(lsd.unpack_vector(word), (rx, priors, 0xbeef, 42))
        self.assertFalse(lsd.is_config(word))

    def test_vector_positions(self):
        rx = [0] * 8
        rx[7] = -1
        priors = [0] * 24
        priors[0] = 1
        priors[23] = -16
        word = lsd.pack_vector(rx, priors, 0x8001, 0x3f)
        expected = (0x3fff << 98) | (1 << 112) | (0x10 << 227) | (0x8001 << 232) | (0x3f << 248)
        self.assertEqual(word, expected)

    def test_config_round_trip(self):
        word = lsd.pack_config(63, 31, 511)
        self.assertEqual(word, (1 << 255) | 63 | (31 << 8) | (511 << 16))
        self.assertTrue(lsd.is_config(word))
        self.assertEqual(lsd.unpack_config(word), (63, 31, 511))
        self.assertEqual(lsd.unpack_config(lsd.pack_config(8, 1, 170)), (8, 1, 170))

    def test_llr_round_trip(self):
        llrs = tuple(range(-127, 128, 11))[:24]
        word = lsd.pack_llr(llrs, 0x1234)
        self.assertEqual(lsd.unpack_llr(word), (llrs, 0x1234))
        self.assertEqual(word >> 192, 0x1234)
        self.assertEqual(word >> 208, 0)

    def test_llr_positions(self):
        llrs = [0] * 24
        llrs[0] = -1
        llrs[23] = 127
        self.assertEqual(lsd.pack_llr(llrs, 0), 0xff | (0x7f << 184))

    def test_range_errors(self):
        with self.assertRaises(ValueError):
            lsd.pack_channel([2048] + [0] * 15, 0)
        with self.assertRaises(ValueError):
            lsd.pack_vector([0] * 8, [16] + [0] * 23, 0, 0)
        with self.assertRaises(ValueError):
            lsd.pack_llr([-128] + [0] * 23, 0)
        with self.assertRaises(ValueError):
            lsd.unpack_vector(lsd.pack_config(32, 16, 320))


class TestClamp(unittest.TestCase):

    def test_budget(self):
        for raw, clamped in ((0, 8), (7, 8), (8, 8), (20, 20), (32, 32), (33, 32), (63, 32)):
            self.assertEqual(lsd.clamp_config(raw, 16, 320).budget, clamped, raw)

    def test_scale(self):
        for raw, clamped in ((0, 1), (1, 1), (9, 9), (16, 16), (17, 16), (31, 16)):
            self.assertEqual(lsd.clamp_config(32, raw, 320).scale, clamped, raw)

    def test_latency(self):
        for raw, clamped in ((0, 170), (169, 170), (170, 170), (250, 250), (320, 320), (321, 320), (511, 320)):
            self.assertEqual(lsd.clamp_config(32, 16, raw).latency, clamped, raw)

    def test_packet(self):
        top = lsd.LsdTop()
        self.assertEqual(top.configure(lsd.pack_config(40, 0, 511)), (32, 1, 320))
        self.assertEqual(top.configure(lsd.pack_config(0, 31, 0)), (8, 16, 170))


class TestGray(unittest.TestCase):

    def test_table(self):
        self.assertEqual([lsd.gray(x) for x in range(8)], [0, 1, 3, 2, 6, 7, 5, 4])

    def test_pam(self):
        self.assertEqual([lsd.pam(x) for x in range(8)], [-7, -5, -3, -1, 1, 3, 5, 7])

    def test_leaf_bits(self):
        symbols = (0, 1, 2, 3, 4, 5, 6, 7)
        values, rx = diagonal_problem((300, 280, 260, 240), symbols)
        best = lsd.search(values, rx, [0] * 24, 8)[0]
        bits = 0
        for r, x in enumerate(symbols):
            bits |= lsd.gray(x) << (3 * r)
        self.assertEqual(best, (0, bits))
        self.assertEqual(bits, 0b100_101_111_110_010_011_001_000)


class TestMetrics(unittest.TestCase):

    def test_real_matrix(self):
        values = list(range(1, 17))
        t = lsd.real_matrix(values)
        self.assertEqual([t[r][r] for r in range(8)], [1, 1, 2, 2, 3, 3, 4, 4])
        self.assertEqual((t[0][1], t[2][3], t[4][5], t[6][7]), (0, 0, 0, 0))
        self.assertEqual((t[0][2], t[1][3], t[0][3], t[1][2]), (5, 5, -6, 6))
        self.assertEqual((t[0][6], t[1][7], t[0][7], t[1][6]), (9, 9, -10, 10))
        self.assertEqual((t[2][4], t[3][5], t[2][5], t[3][4]), (11, 11, -12, 12))
        self.assertEqual((t[4][6], t[5][7], t[4][7], t[5][6]), (15, 15, -16, 16))
        self.assertTrue(all(t[r][c] == 0 for r in range(8) for c in range(r)))

    def test_penalty(self):
        priors = [5, -3, 7] + [0] * 21
        self.assertEqual([lsd.penalty(x, 0, priors) for x in range(8)], [3, 8, 5, 0, 7, 12, 15, 10])
        self.assertEqual([lsd.penalty(x, 7, priors[-3:] * 8) for x in range(8)], [0] * 8)

    def test_root_children(self):
        values = [0, 0, 0, 100] + [0] * 12
        priors = [0] * 21 + [5, -3, 7]
        trace = []
        lsd.search(values, [0] * 7 + [250], priors, 8, trace=trace)
        self.assertEqual(trace[0].b, 250)
        self.assertEqual(trace[0].children,
                         ((5, 21), (4, 94), (6, 259), (3, 478), (7, 801), (2, 1186), (1, 2205), (0, 3528)))

    def test_error_clamp(self):
        values = [0, 0, 0, 100] + [0] * 12
        trace = []
        lsd.search(values, [0] * 7 + [2500], [0] * 24, 8, trace=trace)
        self.assertEqual(sorted(trace[0].children),
                         [(0, 16368), (1, 16368), (2, 16368), (3, 16368),
                          (4, 16368), (5, 16368), (6, 15625), (7, 12656)])

    def test_interference(self):
        values = [0, 0, 100, 100] + [0] * 10 + [30, -20]
        rx = [0, 0, 0, 0, 700, 500, 250, 250]
        trace = []
        lsd.search(values, rx, [0] * 24, 8, trace=trace)
        v7 = lsd.pam(trace[1].index)
        v6 = lsd.pam(trace[2].index)
        self.assertEqual(trace[1].b, 250)
        self.assertEqual(trace[2].b, 500 - (-20 * v6 + 30 * v7))
        self.assertEqual(trace[3].b, 700 - (30 * v6 + 20 * v7))
        child = dict(trace[2].children)
        for x in range(8):
            e = min(abs(trace[2].b - 100 * lsd.pam(x)), 2047)
            self.assertEqual(child[x], trace[2].metric + ((e * e) >> 8))


class TestNeutralChannel(unittest.TestCase):
    """Prior of +8 on bit 1 with dimensions 0 and 1 neutral (d1 = 0).

    Bit 0 carries a prior of -15, so the four leaves of every level-2 node
    hold both values of bit 1 at distances m and m + 8. Bits 3 to 5 carry
    +15 so that one level-2 sibling is clearly best.
    """

    def setUp(self):
        base = gen_random.random_case(5, 35.0)
        self.values = (0,) + base.channel_values[1:]
        self.rx = base.rx
        self.priors = [0] * 24
        self.priors[0] = -15
        self.priors[1] = 8
        self.priors[3:6] = [15, 15, 15]
        self.candidates = lsd.search(self.values, self.rx, self.priors, 32)

    def test_distance_difference(self):
        d1, d0 = lsd.bit_distances(self.candidates, 1)
        self.assertEqual(d1 - d0, 8)

    def test_zero_at_every_scaling(self):
        for scale in (1, 4, 12, 16):
            with self.subTest(scale=scale):
                self.assertEqual(lsd.llr(self.candidates, self.priors, scale)[1], 0)


class TestNodeStore(unittest.TestCase):
    """Directed cases, one per level, that fill the store to its limit.

    The complex row that contains the level gets a small diagonal, so the
    siblings at that level stay close to the path, and priors on the other
    dimension of the row keep its siblings away. The budget of 400 lets the
    search finish, so every stored sibling below the radius is expanded and
    a sibling beyond the limit is seen to be dropped.
    """

    def test_limits(self):
        for level, limit in STORE_LIMIT.items():
            with self.subTest(level=level):
                trace, candidates = store_case(level)
                self.assertEqual(trace[-1].kind, "idle")
                record = trace[lsd.ROOT_LEVEL - (level + 1)]
                self.assertEqual(record.level, level + 1)
                self.assertIsNone(record.radius)
                self.assertEqual(len(record.stored), limit)
                self.assertEqual(record.stored, record.children[1:1 + limit])

                final_radius = lsd.list_radius(candidates, lsd.LIST_SIZE)
                expanded = expanded_paths(trace)
                for x, metric in record.stored:
                    if metric < final_radius:
                        self.assertIn(record.path + (x,), expanded)
                if limit == 7:
                    continue

                dropped_x, dropped_metric = record.children[1 + limit]
                self.assertLess(dropped_metric, final_radius)
                self.assertNotIn(record.path + (dropped_x,), expanded)

    def test_leaves(self):
        values, rx = diagonal_problem((16, 400, 400, 400), (3, 4, 3, 4, 3, 4, 3, 4))
        trace = []
        lsd.search(values, rx, [0] * 24, 8, trace=trace)
        record = trace[7]
        self.assertEqual(record.level, 2)
        self.assertEqual(len(record.leaves), 4)
        self.assertEqual([d for d, _ in record.leaves], [m for _, m in record.children[:4]])
        self.assertEqual(len(record.candidates), 4)

    def test_store_contents(self):
        filtered = 0
        for seed in range(10):
            case = gen_random.random_case(seed, 35.0)
            trace = []
            lsd.search(case.channel_values, case.rx, case.priors, 32, trace=trace)
            for record in trace:
                if record.stored is None:
                    continue
                ranks = record.children[1:1 + STORE_LIMIT[record.level - 1]]
                expected = tuple(c for c in ranks if record.radius is None or c[1] < record.radius)
                self.assertEqual(record.stored, expected)
                self.assertEqual(record.stores[record.level - 1], expected)
                filtered += len(ranks) - len(expected)
        self.assertGreater(filtered, 0)


class TestRadius(unittest.TestCase):

    def test_one_expansion_late(self):
        for seed in range(20):
            case = gen_random.random_case(seed, 35.0)
            trace = []
            lsd.search(case.channel_values, case.rx, case.priors, 32, trace=trace)
            self.assertIsNone(trace[0].radius)
            self.assertIsNone(trace[1].radius)
            for k in range(2, len(trace)):
                expected = lsd.list_radius(trace[k - 2].candidates, lsd.LIST_SIZE)
                self.assertEqual(trace[k].radius, expected, (seed, k))

    def test_rule_matters(self):
        case = gen_random.random_case(3, 20.0)
        late = lsd.search(case.channel_values, case.rx, case.priors, 32)
        same = lsd.search(case.channel_values, case.rx, case.priors, 32, radius_lag=0)
        self.assertNotEqual(late, same)
        self.assertNotEqual(lsd.llr(late, case.priors, 16), lsd.llr(same, case.priors, 16))


class TestSearch(unittest.TestCase):

    def test_budget_eight(self):
        for seed in range(10):
            case = gen_random.random_case(seed, 35.0)
            trace = []
            candidates = lsd.search(case.channel_values, case.rx, case.priors, 8, trace=trace)
            self.assertEqual([r.kind for r in trace], ["root"] + ["descend"] * 7)
            self.assertEqual([r.level for r in trace], list(range(9, 1, -1)))
            for k in range(1, 8):
                self.assertEqual((trace[k].index, trace[k].metric), trace[k - 1].children[0])
            self.assertEqual(candidates, list(trace[7].leaves))
            self.assertEqual(len(candidates), 4)

    def test_exact_budget(self):
        case = gen_random.random_case(2, 35.0)
        for budget in (8, 17, 32):
            trace = []
            lsd.search(case.channel_values, case.rx, case.priors, budget, trace=trace)
            self.assertEqual(len(trace), budget)

    def test_idle_after_finish(self):
        trace, candidates = store_case(2, 32)
        kinds = [record.kind for record in trace]
        self.assertIn("idle", kinds)
        first = kinds.index("idle")
        self.assertEqual(kinds[first:], ["idle"] * (32 - first))
        self.assertEqual(candidates, list(trace[first - 1].candidates))
        for record in trace[first:]:
            self.assertFalse(any(entries and lsd.below(entries[0][1], record.radius)
                                 for entries in record.stores.values()))

    def test_pop_deepest_first(self):
        case = gen_random.random_case(1, 35.0)
        trace = []
        lsd.search(case.channel_values, case.rx, case.priors, 32, trace=trace)
        for k, record in enumerate(trace):
            if record.kind != "pop":
                continue
            before = trace[k - 1].stores
            for level in range(2, record.level):
                self.assertFalse(before[level] and lsd.below(before[level][0][1], record.radius))
            self.assertEqual((record.index, record.metric), before[record.level][0])

    def test_list_order(self):
        old = [(10, 1), (20, 2)]
        leaves = [(10, 3), (15, 4), (20, 5), (30, 6)]
        self.assertEqual(lsd.merge_leaves(old, leaves, 4), [(10, 1), (10, 3), (15, 4), (20, 2)])

    def test_metric_saturation(self):
        values = [2047] * 16
        rx = [-8192] * 8
        trace = []
        lsd.search(values, rx, [0] * 24, 8, trace=trace)
        metrics = [m for record in trace for _, m in record.children]
        self.assertEqual(max(metrics), lsd.METRIC_MAX)
        self.assertEqual(trace[-1].candidates[0][0], lsd.METRIC_MAX)


class TestLlr(unittest.TestCase):

    def test_saturation(self):
        candidates = [(0, 0), (5000, 0xffffff)]
        self.assertEqual(lsd.llr(candidates, [0] * 24, 16), [127] * 24)
        candidates = [(0, 0xffffff), (5000, 0)]
        self.assertEqual(lsd.llr(candidates, [0] * 24, 16), [-127] * 24)

    def test_missing_value(self):
        self.assertEqual(lsd.llr([(3, 0x000000)], [0] * 24, 1), [127] * 24)
        self.assertEqual(lsd.llr([(3, 0xffffff)], [0] * 24, 1), [-127] * 24)

    def test_floor(self):
        candidates = [(0, 0), (1, 1), (100, 0xfffffe)]
        priors = [2] + [0] * 23
        self.assertEqual(lsd.llr(candidates, priors, 1)[0], -1)
        self.assertEqual(lsd.llr(candidates, priors, 16)[0], -1)
        priors[0] = -30
        self.assertEqual(lsd.llr(candidates, priors, 8)[0], 15)


class TestTop(unittest.TestCase):

    def setUp(self):
        self.top = lsd.LsdTop()
        self.case = gen_random.random_case(3, 35.0, index=5)
        self.top.write_channel(self.case.channel_word)

    def test_numbering(self):
        self.top.configure(lsd.pack_config(8, 16, 320))
        for n in range(520):
            result = self.top.accept(self.case.vector_word, cycle=100 + 4 * n)
            self.assertEqual((result.number, result.engine, result.address), (n, n % 8, (n // 8) % 64))
            self.assertEqual(result.cycle, 100 + 4 * n + 320)
        self.assertEqual(self.top.pending[513].address, 0)
        result = self.top.pop_result()
        expected = lsd.detect(self.case.channel_word, self.case.vector_word, 8, 16)
        self.assertEqual(result.word, expected)
        self.assertEqual(lsd.unpack_llr(result.word).tag, self.case.tag)

    def test_configuration(self):
        first = self.top.accept(self.case.vector_word, cycle=0)
        self.top.accept(lsd.pack_config(8, 4, 200), cycle=4)
        second = self.top.accept(self.case.vector_word, cycle=400)
        self.assertEqual((first.budget, first.scale, first.latency), (32, 16, 320))
        self.assertEqual((second.budget, second.scale, second.latency), (8, 4, 200))
        self.assertEqual(second.cycle, 600)
        self.assertEqual(second.word, lsd.detect(self.case.channel_word, self.case.vector_word, 8, 4))

    def test_reset(self):
        self.top.configure(lsd.pack_config(8, 4, 200))
        self.top.accept(self.case.vector_word, cycle=0)
        self.top.accept(self.case.vector_word, cycle=4)
        self.top.reset(cycle=202)
        self.assertEqual([r.number for r in self.top.pending], [0])
        self.assertEqual(self.top.config, (32, 16, 320))
        with self.assertRaises(lsd.ChannelUnknown):
            self.top.accept(self.case.vector_word, cycle=300)
        self.top.write_channel(self.case.channel_word)
        self.assertEqual(self.top.accept(self.case.vector_word, cycle=304).number, 0)

    def test_channel_order(self):
        other = gen_random.random_case(4, 35.0, index=5)
        before = self.top.accept(self.case.vector_word, cycle=0)
        self.top.write_channel(other.channel_word)
        after = self.top.accept(self.case.vector_word, cycle=4)
        self.assertEqual(before.word, lsd.detect(self.case.channel_word, self.case.vector_word, 32, 16))
        self.assertEqual(after.word, lsd.detect(other.channel_word, self.case.vector_word, 32, 16))
        self.assertNotEqual(before.word, after.word)


class TestGenerator(unittest.TestCase):

    def test_deterministic(self):
        self.assertEqual(gen_random.random_case(7), gen_random.random_case(7))
        self.assertNotEqual(gen_random.random_case(7), gen_random.random_case(8))

    def test_feedback_pass(self):
        first = gen_random.random_case(7, 35.0)
        second = gen_random.random_case(7, 35.0, prior_mean=6.0)
        self.assertEqual((first.channel_values, first.rx, first.tag, first.index),
                         (second.channel_values, second.rx, second.tag, second.index))
        self.assertEqual(first.priors, (0,) * 24)
        self.assertTrue(all(-16 <= a <= 15 for a in second.priors))
        agree = sum((a < 0) == bool((second.bits >> k) & 1) for k, a in enumerate(second.priors) if a)
        self.assertGreater(agree, 18)

    def test_noise_free_limit(self):
        case = gen_random.random_case(11, 40.0)
        self.assertEqual(case.saturated, 0)
        best = lsd.search(case.channel_values, case.rx, case.priors, 32)[0]
        self.assertEqual(best[1], case.bits)


if __name__ == "__main__":
    unittest.main()
