#!/usr/bin/env python3
"""Reference model self-tests"""

import math
import unittest

import bpmd_model as model


class TableTest(unittest.TestCase):

    def test_ends_fit_every_width(self):
        for width in model.WIDTHS:
            table = model.build_table(width)
            model.check_table(table, width)
            top = (1 << (width - 1)) - 1
            for p in (1, 255):
                c, s = model.twiddle(table, p)
                print(f"W={width} p={p}: C={c} S={s}")
                self.assertTrue(0 < c <= top and 0 < s <= top)
                self.assertTrue(model.fits(-c, width) and model.fits(-s, width))

    def test_saturation_is_needed_below_16_bits(self):
        for width in model.WIDTHS:
            c, _ = model.table_entry(1, width, saturated=False)
            needed = c == 1 << (width - 1)
            print(f"W={width}: unsaturated c_1 = {c}")
            self.assertEqual(needed, width < 16)

    def test_range_check_rejects_bad_table(self):
        table = model.build_table(14, saturated=False)
        with self.assertRaises(ValueError):
            model.check_table(table, 14)

    def test_no_entry_near_a_half(self):
        # Floating-point rounding is exact only away from the halfway points
        for width in model.WIDTHS:
            for i in range(1, model.BINS):
                angle = 2.0 * math.pi * i / model.PHASE_STEPS
                for value in (math.cos(angle), math.sin(angle)):
                    fraction = value * (1 << (width - 1)) % 1.0
                    self.assertGreater(abs(fraction - 0.5), 1e-6)

    def test_quadrants(self):
        table = model.build_table(16)
        c, s = table[10]
        self.assertEqual(model.twiddle(table, 10), (c, s))
        self.assertEqual(model.twiddle(table, 266), (-s, c))
        self.assertEqual(model.twiddle(table, 522), (-c, -s))
        self.assertEqual(model.twiddle(table, 778), (s, -c))


class ArithmeticTest(unittest.TestCase):

    def test_signed_bin_and_phase(self):
        self.assertEqual(model.signed_bin(127), 127)
        self.assertEqual(model.signed_bin(128), -128)
        self.assertEqual(model.phase_index(1, 255), 1023)
        self.assertEqual(model.phase_index(3, 85), 255)

    def test_rotation_one_step(self):
        table = model.build_table(16)
        self.assertEqual(model.rotate((1000, 0), model.twiddle(table, 0), 16), (1000, 0))
        self.assertEqual(model.rotate((1000, 0), model.twiddle(table, 1), 16), (1000, -6))

    def test_rotation_rounds_half_up(self):
        self.assertEqual(model.rotate((1, 0), (1 << 14, 0), 16), (1, 0))
        self.assertEqual(model.rotate((-1, 0), (1 << 14, 0), 16), (0, 0))

    def test_largest_rotation_fits(self):
        for width in model.WIDTHS:
            table = model.build_table(width)
            for p in range(model.PHASE_STEPS):
                for sample in ((32767, 32767), (-32768, -32768), (-32768, 32767), (32767, -32768)):
                    model.rotate(sample, model.twiddle(table, p), width)

    def test_output_rules(self):
        self.assertEqual(model.output_value(131072, 0), (131071, True))
        self.assertEqual(model.output_value(-131073, 0), (-131072, True))
        self.assertEqual(model.output_value(-131072, 0), (-131072, False))
        self.assertEqual(model.output_value(-1, 1), (0, False))
        self.assertEqual(model.output_value(-2, 1), (-1, False))
        self.assertEqual(model.output_value(185364, 1), (92682, False))

    def test_hadamard_impulse(self):
        rotated = [(0, 0), (5, -3), (0, 0), (0, 0)]
        self.assertEqual(model.hadamard(rotated), [(5, -3), (-5, 3), (5, -3), (-5, 3)])

    def test_mask_and_counter(self):
        table = model.build_table(16)
        partition = model.Partition(table, 16)
        big = [(32767, 0)] * 4
        aligned = [big, [(0, 0)] * 4]
        partition.sat_count = model.SAT_COUNT_MAX - 1
        partition.decode_cell(0, [[(32767, 32767)] * 4] * 2)
        self.assertEqual(partition.sat_count, model.SAT_COUNT_MAX - 1)
        partition.mask = 2
        beats = partition.decode_cell(0, aligned)
        self.assertEqual(beats[0][0][1], (0, 0))
        self.assertEqual(partition.sat_count, model.SAT_COUNT_MAX - 1)


if __name__ == "__main__":
    unittest.main(verbosity=2)
