#!/usr/bin/env python3
import filecmp
import os
import tempfile
import unittest

import numpy as np

import bwv_model as model
import make_case

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD_DIRECTORY = os.path.join(ROOT, "build", "model")
CASE_FILES = ("params", "sections", "weights", "exponents", "grid", "taps", "expected")
LARGEST_SQUARE = 2 * 98303 * 98303


def blank_case(pairs=1):
    sections = (model.LAYERS, model.BUNDLES)
    prbs = (model.LAYERS, model.PRBS)
    return model.Case(
        slot_count=2,
        symbol=0,
        round_shift=0,
        pairs=pairs,
        weights_valid=np.zeros(sections, dtype=bool),
        beams=np.zeros(sections, dtype=np.int64),
        weights_i=np.zeros(sections + (model.ANTENNAS,), dtype=np.int64),
        weights_q=np.zeros(sections + (model.ANTENNAS,), dtype=np.int64),
        current=np.zeros(prbs, dtype=bool),
        exponents=np.zeros(prbs, dtype=np.int64),
        grid_i=np.zeros(prbs + (model.RES_PER_PRB,), dtype=np.int64),
        grid_q=np.zeros(prbs + (model.RES_PER_PRB,), dtype=np.int64),
        taps_i=np.zeros((model.ANTENNAS, 2 * pairs), dtype=np.int64),
        taps_q=np.zeros((model.ANTENNAS, 2 * pairs), dtype=np.int64),
    )


def one_layer_case():
    # Layer 2, antenna 0, RE 0: w = 3 + 2j, x = 5 - 4j, exponent 2, shift 3, tap 15 - 5j.
    case = blank_case()
    case.round_shift = 3
    case.weights_valid[2, 0] = True
    case.beams[2, 0] = 9
    case.weights_i[2, 0, 0] = 3
    case.weights_q[2, 0, 0] = 2
    case.current[2, 0] = True
    case.exponents[2, 0] = 2
    case.grid_i[2, 0, 0] = 5
    case.grid_q[2, 0, 0] = -4
    case.taps_i[0, 0] = 15
    case.taps_q[0, 0] = -5
    return case


class FixedPointTest(unittest.TestCase):

    def test_one_layer_one_antenna(self):
        # Layer 1 is in use with w = 3 + 2j, x = 5 - 4j and exponent 2, so p = 23 - 2j and the aligned
        # product is 92 - 8j. A shift of 3 gives 11.5 - 1j, rounded to 12 - 1j, and a tap of 15 - 5j
        # leaves d = 3 - 4j. The other layers hold data but are unused.
        w_i = [100, 3, -50, 7]
        w_q = [9, 2, 11, -128]
        x_i = [-7, 5, 99, 1]
        x_q = [33, -4, 2, 127]
        exponent = [3, 2, 15, 1]
        layer_use = [False, True, False, False]
        y_i, y_q, saturated = model.recompute(w_i, w_q, x_i, x_q, exponent, layer_use, 3)
        self.assertEqual((int(y_i), int(y_q), bool(saturated)), (12, -1, False))
        d_i, d_q = model.error(15, -5, y_i, y_q)
        self.assertEqual((int(d_i), int(d_q)), (3, -4))
        self.assertEqual(int(model.squared_error(d_i, d_q)), 25)

    def test_one_layer_slot(self):
        result = model.check_slot(one_layer_case())
        self.assertEqual((result.checked, result.stale, result.stale_beam_high), (32, 0, 0))
        self.assertEqual(result.sums[9], 25)
        self.assertEqual(result.counts[9], 32)
        self.assertEqual(sum(result.sums), 25)
        self.assertEqual(sum(result.counts), 32)

    def test_rounding_at_half(self):
        cases = {(5, 1): 3, (-5, 1): -2, (3, 1): 2, (-3, 1): -1, (6, 2): 2, (-6, 2): -1, (2, 2): 1, (-2, 2): 0, (7, 0): 7}
        for (layer_sum, shift), expected in cases.items():
            with self.subTest(layer_sum=layer_sum, shift=shift):
                self.assertEqual(model.round_shift(layer_sum, shift), expected)
        y_i, y_q, _ = model.recompute([1], [0], [3], [-3], [0], [True], 1)
        self.assertEqual((int(y_i), int(y_q)), (2, -1))

    def test_saturation_at_both_ends(self):
        four = [True] * 4
        y_i, y_q, saturated = model.recompute([-128] * 4, [0] * 4, [-128] * 4, [0] * 4, [15] * 4, four, 0)
        self.assertEqual((int(y_i), int(y_q), bool(saturated)), (65535, 0, True))
        y_i, y_q, saturated = model.recompute([127] * 4, [0] * 4, [-128] * 4, [0] * 4, [15] * 4, four, 0)
        self.assertEqual((int(y_i), int(y_q), bool(saturated)), (-65536, 0, True))
        for value, expected in ((65535, 65535), (65536, 65535), (-65536, -65536), (-65537, -65536)):
            with self.subTest(value=value):
                self.assertEqual(int(model.saturate(value)), expected)

    def test_error_extremes(self):
        d_i, d_q = model.error(-32768, 32767, 65535, -65536)
        self.assertEqual((int(d_i), int(d_q)), (-98303, 98303))
        self.assertEqual(int(model.squared_error(d_i, d_q)), 19326959618)
        with self.assertRaises(OverflowError):
            model.error(32768, 0, 0, 0)

    def test_beam_sum_and_count_saturate(self):
        total = 0
        for _ in range(56):
            total = model.saturating_add(total, LARGEST_SQUARE, model.SUM_BITS)
        self.assertEqual(total, 1082309738608)
        total = model.saturating_add(total, LARGEST_SQUARE, model.SUM_BITS)
        self.assertEqual(total, (1 << 40) - 1)
        self.assertEqual(model.saturating_add((1 << 24) - 2, 1, model.COUNT_BITS), (1 << 24) - 1)
        self.assertEqual(model.saturating_add((1 << 24) - 1, 1, model.COUNT_BITS), (1 << 24) - 1)


class StaleRuleTest(unittest.TestCase):

    def classify(self, weights_valid, current, beams=(7, 40, 3, 100)):
        result = model.classify(weights_valid, current, beams)
        return bool(result.checked), bool(result.beam_high), int(result.beam)

    def test_beam_id_128_is_stale(self):
        layers = [False, True, False, False]
        self.assertEqual(self.classify(layers, layers, (0, 128, 0, 0)), (False, True, 128))
        self.assertEqual(self.classify(layers, layers, (0, 127, 0, 0)), (True, False, 127))

    def test_current_data_without_weights_is_stale(self):
        self.assertEqual(self.classify([False, True, False, False], [True, True, False, False]), (False, False, 40))

    def test_weights_without_data_is_stale(self):
        self.assertEqual(self.classify([False, True, True, False], [False, True, False, False]), (False, False, 40))

    def test_lowest_layer_in_use_gives_the_beam(self):
        layers = [False, True, True, True]
        self.assertEqual(self.classify(layers, layers), (True, False, 40))

    def test_no_layer_in_use_is_stale(self):
        self.assertEqual(self.classify([False] * 4, [False] * 4), (False, False, -1))

    def test_stale_layer_mix_outranks_high_beam(self):
        self.assertEqual(self.classify([True, True, False, False], [True, False, False, False], (200, 1, 2, 3)), (False, False, 200))

    def test_slot_with_data_and_no_weights(self):
        case = one_layer_case()
        case.current[1, 0] = True
        result = model.check_slot(case)
        self.assertEqual((result.checked, result.stale, result.stale_beam_high), (0, 32, 0))
        self.assertEqual(sum(result.counts), 0)

    def test_slot_with_beam_id_128(self):
        case = one_layer_case()
        case.beams[2, 0] = 128
        result = model.check_slot(case)
        self.assertEqual((result.checked, result.stale, result.stale_beam_high), (0, 32, 32))
        self.assertEqual(sum(result.sums), 0)


class FloatingPointTest(unittest.TestCase):

    def test_tie_differs_by_half(self):
        case = one_layer_case()
        result = model.check_slot(case)
        self.assertEqual(result.largest_difference, 0.5)
        self.assertEqual(result.saturated, 0)

    def test_saturated_re_is_left_out(self):
        case = one_layer_case()
        case.round_shift = 0
        for layer in range(model.LAYERS):
            case.weights_valid[layer, 0] = True
            case.current[layer, 0] = True
            case.exponents[layer, 0] = 15
            case.weights_i[layer, 0, 0] = -128
            case.weights_q[layer, 0, 0] = 0
            case.grid_i[layer, 0, 0] = -128
            case.grid_q[layer, 0, 0] = 0
        result = model.check_slot(case)
        self.assertEqual(result.saturated, 1)
        self.assertEqual(result.largest_difference, 0.0)

    def test_wrong_fixed_value_is_caught(self):
        case = one_layer_case()
        recomputation = model.recompute_case(case)
        y_float = model.float_recompute(case, recomputation.layer_use)
        for y in (recomputation.y_i, recomputation.y_q):
            with self.subTest(part="I" if y is recomputation.y_i else "Q"):
                y[0, 0] += 1
                with self.assertRaises(AssertionError):
                    model.largest_difference(recomputation, y_float)
                y[0, 0] -= 1


class ReportTest(unittest.TestCase):

    def test_beat_layout(self):
        sums = [0] * 128
        counts = [0] * 128
        sums[40] = 1585323
        counts[40] = 1152
        sums[127] = (1 << 40) - 1
        counts[127] = (1 << 24) - 1
        result = model.SlotResult(1152, 384, 16, sums, counts, 0.0, 0)
        beats = model.report_beats(1234, True, False, result)
        self.assertEqual(len(beats), 130)
        self.assertEqual(beats[0], 0x0126940000000480)
        self.assertEqual(beats[1], 0x0000018000000010)
        self.assertEqual(beats[42], 0x00001830AB000480)
        self.assertEqual(beats[129], 0xFFFFFFFFFFFFFFFF)
        self.assertEqual(beats[2:42], [0] * 40)

    def test_overrun_flag_and_last_slot_count(self):
        result = model.SlotResult(0, 0, 0, [0] * 128, [0] * 128, 0.0, 0)
        beats = model.report_beats(5119, False, True, result)
        self.assertEqual(beats[0], 0x019FFA0000000000)


class CaseFileTest(unittest.TestCase):

    def test_unparsed_line_fails(self):
        os.makedirs(BUILD_DIRECTORY, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=BUILD_DIRECTORY) as directory:
            path = os.path.join(directory, "bad.memh")
            with open(path, "w") as file:
                file.write("// note\n0001\n0002\nzz03\n")
            with self.assertRaises(ValueError):
                model.read_memh(path, 16, 2)
            with open(path, "w") as file:
                file.write("0001\n")
            with self.assertRaises(ValueError):
                model.read_memh(path, 16, 2)

    def test_generator_reproduces_committed_files(self):
        os.makedirs(BUILD_DIRECTORY, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=BUILD_DIRECTORY) as directory:
            make_case.make(directory)
            for name in CASE_FILES:
                with self.subTest(file=name):
                    committed = os.path.join(make_case.CASE_DIRECTORY, name + ".memh")
                    self.assertTrue(filecmp.cmp(committed, os.path.join(directory, name + ".memh"), shallow=False))

    def test_committed_expected_matches_model(self):
        case, beats = model.load_case(make_case.CASE_DIRECTORY)
        result = model.check_slot(case)
        self.assertEqual(model.report_beats(case.slot_count, make_case.PARTIAL, make_case.OVERRUN, result), beats)
        self.assertEqual(result.checked + result.stale, model.ANTENNAS * 2 * case.pairs)
        self.assertGreater(result.checked, 0)
        self.assertGreater(result.stale, 0)
        self.assertEqual(result.saturated, 0)
        self.assertLessEqual(result.largest_difference, 0.5)


if __name__ == "__main__":
    unittest.main()
