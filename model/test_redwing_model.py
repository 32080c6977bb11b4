import math
import random
import unittest

from redwing_model import (
    CoefSet,
    PowerAverage,
    buffer_flags,
    capture_words,
    command_outcome,
    cordic_stages,
    envelope,
    gain,
    lane_output,
    pack_coefficient_word,
    pack_threshold_words,
    power_trace,
    segment,
    sequencer_set,
    swap_outcome,
    weight,
)

TAP_COUNTS = (1, 2, 3)


def constant_set(num_taps, offsets, thresholds=(0,) * 6):
    rows = [[offset] * 7 for offset in offsets]
    rows += [[(0, 0)] * 7 for tap in range(num_taps - len(offsets))]
    return CoefSet(rows, [[(0, 0)] * 7 for tap in range(num_taps)], list(thresholds))


def patterned_set(num_taps, thresholds, scale):
    offsets = [[(scale * (1500 + 900 * seg - 400 * tap), scale * (600 * seg - 300 * tap - 1000))
                for seg in range(7)] for tap in range(num_taps)]
    slopes = [[(scale * (250 * seg - 700), -scale * (180 * seg + 90 * tap))
               for seg in range(7)] for tap in range(num_taps)]
    return CoefSet(offsets, slopes, list(thresholds))


def random_pair(generator):
    return generator.randint(-32768, 32767), generator.randint(-32768, 32767)


class EnvelopeTest(unittest.TestCase):
    def assertNearMagnitude(self, i, q):
        error = abs(envelope(i, q) - math.hypot(i, q))
        self.assertLess(error, 2.0, f"envelope({i}, {q}) = {envelope(i, q)}")

    def test_corners(self):
        for i in (-32768, -32767, 32767):
            for q in (-32768, -32767, 32767):
                self.assertNearMagnitude(i, q)

    def test_negative_full_scale_corner(self):
        self.assertEqual(envelope(-32768, -32768), 46341)
        self.assertEqual(cordic_stages(-32768, -32768)[0], (32768 << 4, 32768 << 4))

    def test_axes(self):
        for value in (-32768, -32767, -16384, -1, 0, 1, 2, 3, 12345, 16384, 32767):
            self.assertNearMagnitude(value, 0)
            self.assertNearMagnitude(0, value)

    def test_positive_i_axis_is_exact(self):
        for value in range(0, 32768, 7):
            self.assertEqual(envelope(value, 0), value)

    def test_random_points(self):
        generator = random.Random(20250)
        for trial in range(4000):
            self.assertNearMagnitude(*random_pair(generator))

    def test_stage_widths(self):
        generator = random.Random(7)
        points = [(-32768, -32768), (32767, 32767), (-32768, 0), (0, -32768)]
        points += [random_pair(generator) for trial in range(500)]
        for i, q in points:
            for x, y in cordic_stages(i, q):
                self.assertLess(x, 1 << 21)
                self.assertLess(abs(y), 1 << 21)


class SegmentTest(unittest.TestCase):
    def test_ascending(self):
        thresholds = [1000, 2000, 3000, 4000, 5000, 6000]
        cases = {0: 0, 999: 0, 1000: 1, 1999: 1, 2000: 2, 3999: 3, 4000: 4, 5999: 5, 6000: 6, 65535: 6}
        for m, expected in cases.items():
            self.assertEqual(segment(m, thresholds), expected, f"m = {m}")

    def test_not_ascending(self):
        thresholds = [30000, 10000, 20000, 5000, 40000, 50000]
        cases = {0: 0, 4999: 0, 5000: 4, 10000: 4, 25000: 4, 30000: 4, 39999: 4, 40000: 5, 49999: 5, 50000: 6}
        for m, expected in cases.items():
            self.assertEqual(segment(m, thresholds), expected, f"m = {m}")

    def test_equal_thresholds(self):
        self.assertEqual(segment(0, [0] * 6), 6)
        self.assertEqual(segment(65534, [65535] * 6), 0)
        self.assertEqual(segment(65535, [65535] * 6), 6)

    def test_lane_selects_by_segment(self):
        offsets = [[(1024 * (seg + 1), 0) for seg in range(7)]]
        coef_set = CoefSet(offsets, [[(0, 0)] * 7], [1000, 2000, 3000, 4000, 5000, 6000])
        samples = [(4000, 0, 1), (3999, 0, 1), (999, 0, 1), (6000, 0, 1)]
        outputs = lane_output(samples, [(0, coef_set)], 1)
        self.assertEqual(outputs, [(1250, 0, True), (1000, 0, True), (62, 0, True), (2625, 0, True)])


class GainTest(unittest.TestCase):
    def test_offset_only(self):
        self.assertEqual(gain((16384, 0), (0, 0), 12345), (16384, 0))
        self.assertEqual(gain((-5, 7), (0, 0), 46341), (-5, 7))

    def test_slope_only(self):
        self.assertEqual(gain((0, 0), (16384, -16384), 32768), (16384, -16384))

    def test_rounding_ties(self):
        self.assertEqual(gain((0, 0), (1, -1), 16384), (1, 0))
        self.assertEqual(gain((0, 0), (-1, 1), 16385), (-1, 1))
        self.assertEqual(gain((0, 0), (3, -3), 16384), (2, -1))

    def test_extremes_fit_18_bits(self):
        self.assertEqual(gain((-32768, 32767), (-32768, 32767), 46341), (-79109, 79107))


class LaneTest(unittest.TestCase):
    def test_identity(self):
        generator = random.Random(3)
        samples = [random_pair(generator) + (generator.random() < 0.9,) for index in range(600)]
        samples += [(-32768, -32768, 1), (32767, 32767, 1), (-32768, 32767, 1), (0, 0, 1)]
        expected = [(i, q, True) if valid else (0, 0, False) for i, q, valid in samples]
        for num_taps in TAP_COUNTS:
            self.assertEqual(lane_output(samples, [(0, CoefSet.identity(num_taps))], num_taps), expected)
            self.assertEqual(lane_output(samples, [], num_taps), expected)

    def test_identity_before_first_set(self):
        samples = [(1000 * index, -500 * index, 1) for index in range(8)]
        half = constant_set(1, [(8192, 0)])
        outputs = lane_output(samples, [(5, half)], 1)
        self.assertEqual(outputs[:5], [(i, q, True) for i, q, valid in samples[:5]])
        self.assertEqual(outputs[5:], [(2500, -1250, True), (3000, -1500, True), (3500, -1750, True)])

    def test_output_rounding(self):
        half = constant_set(1, [(8192, 0)])
        samples = [(1, -1, 1), (3, -3, 1), (2, -2, 1), (10001, -10001, 1)]
        outputs = lane_output(samples, [(0, half)], 1)
        self.assertEqual(outputs, [(1, 0, True), (2, -1, True), (1, -1, True), (5001, -5000, True)])

    def test_output_saturation(self):
        rotate = constant_set(1, [(0, 16384)])
        double = constant_set(1, [(32767, 0)])
        self.assertEqual(lane_output([(-32768, -32768, 1)], [(0, rotate)], 1), [(32767, -32768, True)])
        self.assertEqual(lane_output([(-32768, 20000, 1)], [(0, double)], 1), [(-32768, 32767, True)])
        self.assertEqual(lane_output([(10000, -10000, 1)], [(0, double)], 1), [(19999, -19999, True)])

    def test_memory_taps(self):
        samples = [(100, 0, 1), (7, 1, 1), (-5, -3, 1), (0, 2, 1)]
        two_taps = constant_set(2, [(16384, 0), (8192, 0)])
        three_taps = constant_set(3, [(16384, 0), (8192, 0), (0, 16384)])
        self.assertEqual(lane_output(samples, [(0, two_taps)], 2),
                         [(100, 0, True), (57, 1, True), (-1, -2, True), (-2, 1, True)])
        self.assertEqual(lane_output(samples, [(0, three_taps)], 3),
                         [(100, 0, True), (57, 1, True), (-1, 98, True), (-3, 8, True)])

    def test_invalid_slot_keeps_history(self):
        samples = [(100, 0, 1), (5000, 5000, 0), (0, 0, 1)]
        three_taps = constant_set(3, [(16384, 0), (8192, 0), (0, 16384)])
        self.assertEqual(lane_output(samples, [(0, three_taps)], 3),
                         [(100, 0, True), (50, 0, False), (0, 100, True)])


class SwapTest(unittest.TestCase):
    swap_index = 40

    def sweep(self):
        return [(13000 + 37 * index, (97 * index) % 2000 - 1000, 1) for index in range(90)]

    def test_swap_alignment(self):
        old_set_thresholds = [6000, 10000, 14000, 18000, 22000, 26000]
        new_set_thresholds = [6000, 10000, 15000, 18000, 22000, 26000]
        samples = self.sweep()
        envelopes = [envelope(i, q) for i, q, valid in samples]
        for num_taps in TAP_COUNTS:
            with self.subTest(num_taps=num_taps):
                old_set = patterned_set(num_taps, old_set_thresholds, 1)
                new_set = patterned_set(num_taps, new_set_thresholds, 1)

                # every tap of the first new output sits between the two thresholds
                for tap in range(num_taps):
                    m = envelopes[self.swap_index - tap]
                    self.assertNotEqual(segment(m, old_set_thresholds), segment(m, new_set_thresholds))

                old_only = lane_output(samples, [(0, old_set)], num_taps)
                new_only = lane_output(samples, [(0, new_set)], num_taps)
                swapped = lane_output(samples, [(0, old_set), (self.swap_index, new_set)], num_taps)
                for index in range(self.swap_index, self.swap_index + num_taps):
                    self.assertNotEqual(old_only[index], new_only[index])
                self.assertEqual(swapped[:self.swap_index], old_only[:self.swap_index])
                self.assertEqual(swapped[self.swap_index:], new_only[self.swap_index:])

    def test_coefficient_swap_same_thresholds(self):
        thresholds = [6000, 10000, 14000, 18000, 22000, 26000]
        samples = self.sweep()
        for num_taps in TAP_COUNTS:
            with self.subTest(num_taps=num_taps):
                old_set = patterned_set(num_taps, thresholds, 1)
                new_set = patterned_set(num_taps, thresholds, -1)
                old_only = lane_output(samples, [(0, old_set)], num_taps)
                new_only = lane_output(samples, [(0, new_set)], num_taps)
                swapped = lane_output(samples, [(0, old_set), (self.swap_index, new_set)], num_taps)
                self.assertEqual(swapped, old_only[:self.swap_index] + new_only[self.swap_index:])


class PowerAverageTest(unittest.TestCase):
    def test_first_updates(self):
        average = PowerAverage(4)
        self.assertEqual(average.update(8192, True), 512)
        self.assertEqual(average.update(8192, True), 992)
        self.assertEqual(average.accumulator, 32505856)

    def test_converges_where_floored_average_stalls(self):
        for k in (4, 10, 15):
            with self.subTest(k=k):
                average = PowerAverage(k)
                floored = 0
                for sample in range(12 << k):
                    average.update(8192, True)
                    floored += (8192 - floored) >> k
                self.assertLessEqual(abs(average.value - 8192), 2)
                self.assertGreater(8192 - floored, 2)
        self.assertEqual(floored, 0)

    def test_holds_in_invalid_slots(self):
        samples = [(8192, 0, 1)] * (12 << 10)
        samples += [(30000, 0, 0)] * 10240
        samples += [(30000, 0, 1)]
        trace = power_trace(samples, 10)
        settled = trace[(12 << 10) - 1]
        self.assertLessEqual(abs(settled - 8192), 2)
        self.assertEqual(set(trace[12 << 10:-1]), {settled})
        self.assertGreater(trace[-1], settled)

    def test_power_shift_range(self):
        with self.assertRaises(ValueError):
            PowerAverage(3)
        with self.assertRaises(ValueError):
            PowerAverage(16)


class CoefficientWordTest(unittest.TestCase):
    def test_identity_shadow_words(self):
        for num_taps in TAP_COUNTS:
            words = CoefSet.identity(num_taps).to_shadow_words()
            expected = {address: 0 for address in range(14 * num_taps)}
            expected.update({2 * seg: 0x4000 for seg in range(7)})
            expected.update({48: 0, 49: 0, 50: 0})
            self.assertEqual(words, expected)

    def test_shadow_layout(self):
        coef_set = patterned_set(2, [1, 2, 3, 4, 5, 0xFFFF], 1)
        coef_set.offsets[1][3] = (-2, 3)
        coef_set.slopes[1][6] = (0x1234, -0x8000)
        words = coef_set.to_shadow_words()
        self.assertEqual(words[20], 0x0003FFFE)
        self.assertEqual(words[27], 0x80001234)
        self.assertEqual(words[48], 0x00020001)
        self.assertEqual(words[50], 0xFFFF0005)

    def test_shadow_round_trip(self):
        generator = random.Random(11)
        for num_taps in TAP_COUNTS:
            offsets = [[random_pair(generator) for seg in range(7)] for tap in range(num_taps)]
            slopes = [[random_pair(generator) for seg in range(7)] for tap in range(num_taps)]
            thresholds = [generator.randint(0, 65535) for index in range(6)]
            coef_set = CoefSet(offsets, slopes, thresholds)
            words = coef_set.to_shadow_words()
            self.assertEqual(CoefSet.from_shadow_words(words, num_taps), coef_set)

            # addresses outside the map have no effect
            for address in list(range(14 * num_taps, 48)) + list(range(51, 64)):
                words[address] = 0xDEADBEEF
            self.assertEqual(CoefSet.from_shadow_words(words, num_taps), coef_set)

    def test_sram_word_packing(self):
        self.assertEqual(pack_coefficient_word((1, -1), (-2, 2)), 0x0002FFFEFFFF0001)
        self.assertEqual(pack_threshold_words([1, 2, 3, 4, 5, 6]), (0x0004000300020001, 0x00060005))


class SequencerTest(unittest.TestCase):
    def test_power_above_reference(self):
        self.assertEqual(weight(16384, 8192, 24576, 16384), 18432)
        self.assertEqual(weight(-16384, 4096, 24576, 16384), -15360)

    def test_power_below_reference(self):
        self.assertEqual(weight(16384, 8192, 8192, 16384), 14336)
        self.assertEqual(weight(100, -8192, 8192, 16384), 2148)

    def test_power_at_reference(self):
        self.assertEqual(weight(1234, -32768, 20000, 20000), 1234)

    def test_rounding_ties(self):
        self.assertEqual(weight(0, 16384, 1, 0), 1)
        self.assertEqual(weight(0, 16384, 0, 1), 0)
        self.assertEqual(weight(0, 16384, 3, 0), 2)
        self.assertEqual(weight(0, 16384, 0, 3), -1)

    def test_saturation(self):
        self.assertEqual(weight(30000, 8192, 32768, 16384), 32767)
        self.assertEqual(weight(32000, 32767, 65535, 0), 32767)
        self.assertEqual(weight(-30000, -8192, 32768, 16384), -32768)
        self.assertEqual(weight(-30000, 8192, 0, 16384), -32768)
        self.assertEqual(weight(-32768, 32767, 0, 65535), -32768)

    def test_set_from_memory(self):
        thresholds = [900, 1800, 2700, 3600, 4500, 65535]
        for num_taps in TAP_COUNTS:
            with self.subTest(num_taps=num_taps):
                sram = [pack_coefficient_word((-1, 1), (32767, 32767))] * 256
                sram[254], sram[255] = pack_threshold_words(thresholds)
                sram[255] |= 0xABCD0123 << 32
                first = 14 * num_taps * 3
                sram[first] = pack_coefficient_word((16384, -16384), (8192, 4096))
                for address in range(1, 12):
                    sram[first + address] = pack_coefficient_word((address, -address), (0, 0))
                sram[first + 12] = pack_coefficient_word((30000, -30000), (32767, -32767))
                sram[first + 14 * num_taps - 1] = pack_coefficient_word((5, 6), (0, 0))

                coef_set = sequencer_set(sram, 3, 24576, 16384, num_taps)
                self.assertEqual(coef_set.offsets[0][0], (18432, -15360))
                self.assertEqual(coef_set.slopes[0][2], (5, -5))
                self.assertEqual(coef_set.offsets[0][5], (10, -10))
                self.assertEqual(coef_set.offsets[0][6], (32767, -32768))
                self.assertEqual(coef_set.slopes[num_taps - 1][6], (5, 6))
                self.assertEqual(coef_set.thresholds, thresholds)
                for tap in range(1, num_taps):
                    self.assertEqual(coef_set.offsets[tap][0], (8191, 8193))


class CaptureTest(unittest.TestCase):
    def test_words_hold_same_indices(self):
        first_index = 37
        samples = [(index, -index, index % 5 != 0) for index in range(1200)]
        outputs = lane_output(samples, [(0, CoefSet.identity(2))], 2)
        in_words, out_words = capture_words(samples, outputs, first_index)
        self.assertEqual(len(in_words), 256)
        self.assertEqual(in_words, out_words)
        for word in range(256):
            for position in range(4):
                index = first_index + 4 * word + position
                field = (in_words[word] >> (32 * position)) & 0xFFFFFFFF
                expected = 0 if index % 5 == 0 else ((-index & 0xFFFF) << 16) | index
                self.assertEqual(field, expected, f"word {word} position {position}")

    def test_output_memory_holds_lane_output(self):
        samples = [(300 * (index % 90) - 13000, 7 * index - 4000, index % 7 != 3) for index in range(1100)]
        coef_set = patterned_set(3, [6000, 10000, 14000, 18000, 22000, 26000], 1)
        outputs = lane_output(samples, [(0, coef_set)], 3)
        in_words, out_words = capture_words(samples, outputs, 50)
        self.assertEqual(out_words[0] & 0xFFFFFFFF, ((outputs[50][1] & 0xFFFF) << 16) | (outputs[50][0] & 0xFFFF))
        self.assertEqual(out_words[255] >> 96, ((outputs[1073][1] & 0xFFFF) << 16) | (outputs[1073][0] & 0xFFFF))
        self.assertEqual(in_words[3] >> 96, ((samples[65][1] & 0xFFFF) << 16) | (samples[65][0] & 0xFFFF))
        self.assertEqual((in_words[0] >> 64) & 0xFFFFFFFF, 0)

    def test_short_record_is_refused(self):
        samples = [(0, 0, 1)] * 1000
        with self.assertRaises(ValueError):
            capture_words(samples, samples, 0)


class CommandResetTest(unittest.TestCase):
    def test_answer_follows_the_core_side(self):
        for k in range(-8, 9):
            outcome = command_outcome(k)
            self.assertEqual(outcome["answer"] == "OKAY", outcome["taken"], k)

    def test_table(self):
        rows = {-4: (False, "SLVERR", 0), -3: (True, "SLVERR", 2), -2: (True, "SLVERR", 2),
                -1: (True, "SLVERR", 2), 0: (True, "OKAY", 2), 4: (True, "OKAY", 2)}
        for k, (passed, answer, edge) in rows.items():
            outcome = command_outcome(k)
            self.assertEqual((outcome["passed"], outcome["answer"], outcome["answer_edge"]), (passed, answer, edge), k)

    def test_taken_command_stops_two_edges_after_the_reset(self):
        for k in range(0, 5):
            self.assertEqual(command_outcome(k)["stop_edge"], k + 2)

    def test_command_dropped_on_the_taking_edge(self):
        # k = -1: the reset reaches the takers on C+1, the edge that takes the
        # command, while the slave's own copy of the reset still shows none.
        outcome = command_outcome(-1)
        self.assertTrue(outcome["passed"])
        self.assertFalse(outcome["taken"])
        self.assertEqual((outcome["answer"], outcome["answer_edge"]), ("SLVERR", 2))
        self.assertIsNone(outcome["stop_edge"])
        self.assertFalse(outcome["latches_powers"])

    def test_powers_latched_only_when_taken(self):
        for k in range(-8, 9):
            self.assertEqual(command_outcome(k)["latches_powers"], k >= 0, k)

    def test_release_2_0_latched_from_minus_one(self):
        for k in range(-8, 9):
            self.assertEqual(command_outcome(k, latch_gated=False)["latches_powers"], k >= -1, k)

    def test_counted_only_when_taken(self):
        for k in range(-8, 9):
            self.assertEqual(command_outcome(k)["counted_if_busy"], k >= 0, k)

    def test_release_2_0_counted_from_minus_one(self):
        for k in range(-8, 9):
            self.assertEqual(command_outcome(k, count_gated=False)["counted_if_busy"], k >= -1, k)


class SwapResetTest(unittest.TestCase):
    def test_sent_only_before_the_reset(self):
        for offset in range(-20, 6):
            outcome = swap_outcome(offset)
            self.assertEqual(outcome["sent"], offset <= -1, offset)
            self.assertEqual(outcome["update_done"], outcome["sent"], offset)

    def test_strobe_from_the_reset_edge_releases_nothing(self):
        for offset in range(-20, 6):
            self.assertEqual(swap_outcome(offset)["released"], offset <= 2, offset)


class BufferFlagTest(unittest.TestCase):
    def test_flags(self):
        for fill in range(32):
            flags = buffer_flags(fill)
            self.assertEqual(flags["underflow"], fill == 0 or fill >= 24, fill)
            self.assertEqual(flags["overflow"], 14 <= fill <= 23, fill)

    def test_fill_below_zero_is_empty(self):
        for behind in range(1, 9):
            self.assertEqual(buffer_flags((0 - behind) % 32), {"underflow": True, "overflow": False}, behind)

    def test_not_five_bits(self):
        with self.assertRaises(ValueError):
            buffer_flags(32)


if __name__ == "__main__":
    unittest.main()
