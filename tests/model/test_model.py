import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import ifs_model as m  # noqa: E402

SHARP_POSITIVE = {1, 3, 4, 6}


def sharp_window(high):
    return [[1023 if (((r % 8) in SHARP_POSITIVE) == ((c % 8) in SHARP_POSITIVE)) == high else 0
             for c in range(23)] for r in range(23)]


class Rounding(unittest.TestCase):
    def test_round2(self):
        self.assertEqual(m.round2(188232, 3), 23529)
        self.assertEqual(m.round2(-57288, 3), -7161)
        self.assertEqual(m.round2(-4, 3), 0)
        self.assertEqual(m.round2(-5, 3), -1)
        self.assertEqual(m.round2(12, 3), 2)

    def test_clip(self):
        self.assertEqual(m.clip1(-1), 0)
        self.assertEqual(m.clip1(1024), 1023)


class Filters(unittest.TestCase):
    def test_rows(self):
        self.assertEqual(m.filter_taps(0, 8), (0, 2, -14, 76, 76, -14, 2, 0))
        self.assertEqual(m.filter_taps(1, 1), (0, 2, 28, 62, 34, 2, 0, 0))
        self.assertEqual(m.filter_taps(2, 8), (-4, 12, -24, 80, 80, -24, 12, -4))
        self.assertEqual(m.filter_taps(3, 5), m.filter_taps(0, 5))
        for table in m.SUBPEL_FILTERS:
            for row in table:
                self.assertEqual(sum(row), 128)

    def test_integer_position(self):
        window = [[(7 * r + 3 * c) % 1024 for c in range(23)] for r in range(23)]
        pred = m.predict(window, 0, 0, 0, 0)
        # 128 * 128 * sample, rounded by 3 and 7 bits, is 16 x sample
        self.assertEqual(pred[0][0], 16 * window[3][3])
        self.assertEqual(pred[15][15], 16 * window[18][18])

    def test_sharp_half_sample_extremes(self):
        # rows: 184 x 1023 = 188,232 -> 23,529 and -56 x 1023 = -57,288 -> -7,161
        # columns: 184 x 23,529 + 56 x 7,161 = 4,730,352 -> 36,956
        high = m.predict(sharp_window(True), 2, 2, 8, 8)
        self.assertEqual(high[0][0], 36956)
        self.assertEqual(high[8][8], 36956)
        # -56 x 23,529 - 184 x 7,161 = -2,635,248 -> -20,588
        low = m.predict(sharp_window(False), 2, 2, 8, 8)
        self.assertEqual(low[0][0], -20588)
        self.assertEqual(low[0][8], -20588)
        self.assertEqual(max(max(row) for row in high), 36956)
        self.assertEqual(min(min(row) for row in low), -20588)

    def test_extremes_survive_the_blend(self):
        self.assertEqual(m.blend_sample(36956, 36956, m.TYPE_AVERAGE), 1023)
        self.assertEqual(m.blend_sample(-20588, -20588, m.TYPE_AVERAGE), 0)
        # 36,956 - 20,588 = 16,368 -> (16,368 + 16) / 32 = 512
        self.assertEqual(m.blend_sample(36956, -20588, m.TYPE_AVERAGE), 512)


class Blends(unittest.TestCase):
    def test_distance(self):
        # 13 x 16,000 + 3 x 8,000 = 232,000 -> (232,000 + 128) / 256 = 906
        self.assertEqual(m.blend_sample(16000, 8000, m.TYPE_DISTANCE, dist_index=3), 906)
        # inverted: 7 x 8,000 + 9 x 16,000 = 200,000 -> 781
        self.assertEqual(m.blend_sample(8000, 16000, m.TYPE_DISTANCE, invert=1, dist_index=0), 781)

    def test_difference(self):
        # |8,000 - 4,000| = 4,000 -> 63 -> 3 -> m = 41
        self.assertEqual(m.difference_weight(8000, 4000), 41)
        self.assertEqual(m.difference_weight(30000, 0), 64)
        # (41 x 8,000 + 23 x 4,000 + 512) / 1,024 = 410
        self.assertEqual(m.blend_sample(8000, 4000, m.TYPE_DIFFERENCE), 410)
        # inverted: (23 x 8,000 + 41 x 4,000 + 512) / 1,024 = 340
        self.assertEqual(m.blend_sample(8000, 4000, m.TYPE_DIFFERENCE, invert=1), 340)

    def test_wedge(self):
        self.assertEqual(m.blend_sample(8000, 4000, m.TYPE_WEDGE, mask=64), 500)
        self.assertEqual(m.blend_sample(8000, 4000, m.TYPE_WEDGE, mask=64, invert=1), 250)
        # (16 x 8,000 + 48 x 4,000 + 512) / 1,024 = 313
        self.assertEqual(m.blend_sample(8000, 4000, m.TYPE_WEDGE, mask=16), 313)


class Cost(unittest.TestCase):
    def test_satd_impulse_and_flat(self):
        block = [[0] * 4 for _ in range(4)]
        block[2][1] = 5
        self.assertEqual(m.satd4x4(block), 80)
        self.assertEqual(m.satd4x4([[3] * 4 for _ in range(4)]), 48)

    def test_satd_maximum(self):
        # a bent sign pattern spreads 4 x 1,023 into every one of the 16 coefficients
        def sign(y, x):
            return -1 if ((y >> 1) & (x >> 1)) ^ ((y & 1) & (x & 1)) else 1
        source = [[1023 if sign(y % 4, x % 4) > 0 else 0 for x in range(16)] for y in range(16)]
        blended = [[0 if sign(y % 4, x % 4) > 0 else 1023 for x in range(16)] for y in range(16)]
        self.assertEqual(m.satd(source, blended), m.SATD_MAX)
        self.assertEqual(m.SATD_MAX, 1047552)

    def test_cost(self):
        self.assertEqual(m.cost(4000, 64, 400), 1049600)
        self.assertEqual(m.cost(0, 0xFFFF, 0xFFFF), 0xFFFE0001)
        self.assertEqual(m.cost(512, 0xFFFF, 0xFFFF), 0xFFFFFFFF)
        self.assertEqual(m.cost(511, 0xFFFF, 0xFFFF), 0xFFFFFF01)


class Pass(unittest.TestCase):
    def flat_pass(self, lanes, lane_enable=None, lam=64):
        window = [[400] * 23 for _ in range(23)]
        source = [[410] * 16 for _ in range(16)]
        masks = [{0: [[32] * 16 for _ in range(16)]}, {0: [[0] * 16 for _ in range(16)]}]
        if lane_enable is None:
            lane_enable = m.reset_lane_enable(len(lanes))
        return m.evaluate_pass([window, window], source, m.Header(tag=0x5A), lanes, masks, lam, lane_enable)

    def test_tie_goes_to_lowest_lane(self):
        # every blend is 400, residual 10 everywhere: SATD = 16 x 16 x 10 = 2,560
        others = [m.Lane(m.TYPE_DISTANCE, 100) for _ in range(m.LANES - 1)]
        result = self.flat_pass([m.Lane(m.TYPE_AVERAGE, 100)] + others)
        self.assertEqual(result.costs, [655360 + 6400] * m.LANES)
        self.assertEqual(result.winner, 0)
        result = self.flat_pass([m.Lane(m.TYPE_AVERAGE, 900)] + others)
        self.assertEqual(result.costs, [655360 + 57600] + [655360 + 6400] * (m.LANES - 1))
        self.assertEqual(result.winner, 1)

    def test_forced_lanes(self):
        lanes = [m.Lane(m.TYPE_WEDGE, 0) for _ in range(2)] + [m.Lane(m.TYPE_AVERAGE, 0)] * (m.LANES - 2)
        enable = m.reset_lane_enable() & ~1
        result = self.flat_pass(lanes, lane_enable=enable)
        self.assertEqual(result.forced, [1] + [0] * (m.LANES - 1))
        # the disabled lane keeps its place, so lane 1 reads macro 1 (mask 0, all from p1)
        self.assertEqual(result.costs[:2], [0xFFFFFFFF, 655360])
        self.assertEqual(result.winner, 1)
        self.assertEqual(m.wedge_macros(lanes)[:2], [0, 1])
        result = self.flat_pass(lanes, lane_enable=0)
        self.assertEqual(result.costs, [0xFFFFFFFF] * m.LANES)
        self.assertEqual(result.winner, 0)

    def test_saturated_tie_goes_to_the_unforced_lane(self):
        # SATD 2,560 at LAMBDA and rate 0xFFFF saturates every enabled lane
        lanes = [m.Lane(m.TYPE_AVERAGE, 0xFFFF) for _ in range(m.LANES)]
        result = self.flat_pass(lanes, lam=0xFFFF)
        self.assertEqual(result.costs, [0xFFFFFFFF] * m.LANES)
        self.assertEqual(result.forced, [0] * m.LANES)
        self.assertEqual(result.winner, 0)
        result = self.flat_pass(lanes, lane_enable=m.reset_lane_enable() & ~1, lam=0xFFFF)
        self.assertEqual(result.costs, [0xFFFFFFFF] * m.LANES)
        self.assertEqual(result.forced, [1] + [0] * (m.LANES - 1))
        self.assertEqual(result.winner, 1)
        result = self.flat_pass(lanes, lane_enable=1, lam=0xFFFF)
        self.assertEqual(result.forced, [0] + [1] * (m.LANES - 1))
        self.assertEqual(result.winner, 0)
        result = self.flat_pass(lanes, lane_enable=0, lam=0xFFFF)
        self.assertEqual(result.forced, [1] * m.LANES)
        self.assertEqual(result.winner, 0)

    def test_saturated_tie_at_three_lanes(self):
        lanes = [m.Lane(m.TYPE_AVERAGE, 0xFFFF) for _ in range(3)]
        self.assertEqual(self.flat_pass(lanes, lane_enable=0b100, lam=0xFFFF).winner, 2)
        self.assertEqual(self.flat_pass(lanes, lane_enable=0b110, lam=0xFFFF).winner, 1)
        self.assertEqual(self.flat_pass(lanes, lane_enable=0b101, lam=0xFFFF).winner, 0)

    def test_third_wedge_lane(self):
        # needs three lanes, which the bench at two lanes cannot build
        lanes = [m.Lane(m.TYPE_WEDGE, 0), m.Lane(m.TYPE_WEDGE, 0), m.Lane(m.TYPE_WEDGE, 0)]
        self.assertTrue(m.third_wedge(lanes))
        self.assertFalse(m.third_wedge(lanes[:2]))
        self.assertEqual(m.wedge_macros(lanes), [0, 1, None])
        result = self.flat_pass(lanes, lane_enable=0b110)
        self.assertEqual(result.forced, [1, 0, 1])
        self.assertEqual(result.costs, [0xFFFFFFFF, 655360, 0xFFFFFFFF])
        self.assertEqual(result.winner, 1)

    def test_result_words(self):
        result = m.PassResult(0x5A, [0x200, 0xFFFFFFFF], [0, 1], 0)
        self.assertEqual(m.result_beats(result), [0x005A_0000_0000_0200, 0x005A_0301_FFFF_FFFF])
        result = m.PassResult(0x5A, [0x300, 0x200, 0xFFFFFFFF, 0x200], [0, 0, 1, 0], 1)
        self.assertEqual(m.result_beats(result)[3], 0x005A_0107_0000_0200)

    def test_lane_enable_register(self):
        ring = m.RingRegisters()
        self.assertEqual(ring.lane_enable, (1 << m.LANES) - 1)
        self.assertEqual(ring.access(True, m.REG_LANE_ENABLE, 0xFFFF), (1 << m.LANES) - 1)
        self.assertEqual(m.RingRegisters(4).access(True, m.REG_LANE_ENABLE, 0xFFFF), 0b1111)


class Packing(unittest.TestCase):
    def test_window(self):
        window = [[(r * 23 + c) % 1024 for c in range(23)] for r in range(23)]
        beats = m.window_beats(window, 1)
        self.assertEqual(len(beats), 46)
        self.assertEqual(beats[3][0] & 0x3FF, window[1][12])
        self.assertEqual((beats[2][0] >> 110) & 0x3FF, window[1][11])
        self.assertEqual([b[1] for b in beats].index(1), 45)
        self.assertEqual(m.window_from_beats(beats), window)

    def test_source(self):
        self.assertEqual(m.READ_ORDER[5], (1, 1))
        self.assertEqual(m.READ_ORDER[64], (0, 4))
        self.assertEqual(m.READ_ORDER[255], (15, 15))
        block = [[(y * 16 + x) * 3 % 1024 for x in range(16)] for y in range(16)]
        beats = m.source_beats(block)
        self.assertEqual(len(beats), 43)
        # sample 3 is (0, 3) at bits 41:32, sample 5 is (1, 1) at bits 61:52
        self.assertEqual((beats[0][0] >> 32) & 0x3FF, block[0][3])
        self.assertEqual((beats[0][0] >> 52) & 0x3FF, block[1][1])
        self.assertEqual(beats[0][0] >> 62, 0)
        self.assertEqual(m.source_from_beats(beats), block)

    def test_mask(self):
        mask = [[(y + x) * 2 % 65 for x in range(16)] for y in range(16)]
        beats = m.mask_beats(mask, 1, 5)
        self.assertEqual(beats[0][2], 0xD)
        self.assertEqual((beats[0][0] >> 40) & 0xFF, mask[1][1])
        self.assertEqual(m.mask_from_beats(beats), mask)

    def test_command_and_ring_words(self):
        header = m.Header(new_block=1, tag=0x21, filter_y=2, filter_x=1, phase_y1=0xA, phase_x1=0xB,
                          phase_y0=0xC, phase_x0=0xD)
        self.assertEqual(m.header_word(header), 0xC021_0000_0009_ABCD)
        self.assertEqual(m.parse_header(m.header_word(header, 0x0F0F_F0F0_0F0F_F0F0)), header)
        lane = m.Lane(m.TYPE_WEDGE, 0x1234, dist_index=3, invert=1, slot=6)
        self.assertEqual(m.lane_word(lane), 0x0000_0000_00FA_1234)
        self.assertEqual(m.ring_command(True, m.REG_LAMBDA), 0x9200)
        self.assertEqual(m.ring_command(False, m.REG_FLAGS), 0x1203)


if __name__ == "__main__":
    unittest.main()
