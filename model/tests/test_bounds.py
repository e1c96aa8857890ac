# ============================================================================
# test_bounds.py
# Word widths at full scale
# ============================================================================

import unittest

import numpy as np

from tarpon_model import arithmetic
from tarpon_model import constants


class WordWidths(unittest.TestCase):
    def setUp(self):
        self.bounds = arithmetic.width_bounds()

    def test_analytic_bounds(self):
        bounds = self.bounds
        self.assertEqual(bounds["beam_product"], 1 << 31)
        self.assertEqual(bounds["beam_sum"], 1 << 38)
        self.assertEqual(bounds["lag_product"], 2 * 32767 * 32767)
        self.assertLess(bounds["lag_product"], 1 << 31)
        self.assertEqual(bounds["lag_rounded"], 16_776_192)
        self.assertLessEqual(bounds["lag_rounded"], 1 << 24)
        self.assertEqual(bounds["short_term_terms"], 1280)
        self.assertLess(bounds["short_term"], 1 << 35)
        self.assertLess(bounds["long_term"], 1 << 51)
        self.assertLess(bounds["long_term"], 1 << 63)

    def full_scale_window(self, variant):
        # A constant beam x gives x conj(x) = |x|^2 at every lag, so x = 32767(1 + j)
        # puts 2 x 32767^2 in the real part of every product, the largest possible.
        gates = constants.variant_gates(variant)
        lags = constants.variant_lags(variant)
        window = constants.SAMPLES_PER_GATE * (gates + lags)
        beam = np.full((window, constants.BEAMS), constants.BEAM_LIMIT)
        positive = arithmetic.window_bins(beam, beam, 0, gates, lags)
        negative = arithmetic.window_bins(beam, beam, 0xFFFFFFFF, gates, lags)
        return gates, lags, positive, negative

    def test_window_at_208_gates(self):
        gates, lags, (real, imag), _ = self.full_scale_window("S")
        self.assertEqual((gates, lags), (208, 16))
        self.assertEqual(constants.SAMPLES_PER_GATE * (gates + lags), 4480)
        self.assertEqual(real.shape, (constants.BEAMS, 208, 16))
        self.assertEqual(real.size, 26_624)

        # a window one gate short of G + K is refused
        short = np.zeros((constants.SAMPLES_PER_GATE * 223, constants.BEAMS), np.int64)
        with self.assertRaises(ValueError):
            arithmetic.window_bins(short, short, 0, gates, lags)

    def test_short_term_reaches_its_bound(self):
        for variant in ("S", "L"):
            with self.subTest(variant=variant):
                _, _, (real, imag), (negative, _) = self.full_scale_window(variant)
                self.assertTrue(np.all(real == 20 * self.bounds["lag_rounded"]))
                self.assertTrue(np.all(imag == 0))

                # every bin of every gate, the last ones included, over the longest cycle
                total_re = np.zeros_like(real)
                total_im = np.zeros_like(imag)
                for _ in range(constants.MAX_CODE_LENGTH):
                    total_re += real
                    total_im += imag
                arithmetic.check_width(total_re, total_im, constants.SHORT_TERM_BITS,
                                       "short-term bin")
                self.assertTrue(np.all(total_re == self.bounds["short_term"]))

                # every code bit set reaches the negative bound
                total_negative = negative * constants.MAX_CODE_LENGTH
                arithmetic.check_width(total_negative, total_im, constants.SHORT_TERM_BITS,
                                       "short-term bin")
                self.assertTrue(np.all(total_negative == -self.bounds["short_term"]))

                # one bit fewer would not hold it
                with self.assertRaises(arithmetic.OverflowFault):
                    arithmetic.check_width(total_re, total_im, constants.SHORT_TERM_BITS - 1,
                                           "short-term bin")

    def test_short_term_check_trips_past_36_bits(self):
        over = np.array([1 << 35])
        with self.assertRaises(arithmetic.OverflowFault):
            arithmetic.check_width(over, np.zeros(1, np.int64), constants.SHORT_TERM_BITS, "bin")
        arithmetic.check_width(over - 1, -over, constants.SHORT_TERM_BITS, "bin")

    def test_long_term_in_64_bits(self):
        # Sums of the full-scale window over the longest cycle, taken over the
        # longest integration in 64-bit words and compared with exact integers.
        cycles = 65_535
        _, _, (real, _), (negative, _) = self.full_scale_window("S")
        short_term = real * constants.MAX_CODE_LENGTH
        short_negative = negative * constants.MAX_CODE_LENGTH
        long_term = short_term * np.int64(cycles)
        long_negative = short_negative * np.int64(cycles)
        self.assertTrue(np.all(long_term == self.bounds["long_term"]))
        self.assertTrue(np.all(long_negative == -self.bounds["long_term"]))
        self.assertEqual(self.bounds["long_term"], cycles * self.bounds["short_term"])
        self.assertEqual(self.bounds["long_term"], 1_407_267_510_681_600)
        self.assertLess(self.bounds["long_term"], 1 << 51)
        self.assertLess(self.bounds["long_term"], (1 << (constants.LONG_TERM_BITS - 1)) - 1)

        # a negative 36-bit part, sign-extended as the first update does
        raw = int(short_negative[-1, -1, -1]) & ((1 << constants.SHORT_TERM_BITS) - 1)
        extended = raw - ((raw >> (constants.SHORT_TERM_BITS - 1)) << constants.SHORT_TERM_BITS)
        self.assertEqual(extended * cycles, -self.bounds["long_term"])

    def test_beam_sum_check_trips_past_40_bits(self):
        with self.assertRaises(arithmetic.OverflowFault):
            element = np.full((1, constants.ELEMENTS), 1 << 20)
            arithmetic.form_beams(element, element, element[:1].repeat(8, 0),
                                  element[:1].repeat(8, 0), 8)


if __name__ == "__main__":
    unittest.main()
