import cmath
import filecmp
import math
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from goldfinch import cfar, merge, numerics, tile, top


def tone(size, bin_index, amplitude, sign):
    points = []
    for n in range(size):
        value = amplitude * cmath.exp(sign * 2j * math.pi * bin_index * n / size)
        points.append((round(value.real), round(value.imag)))
    return points


class NumericsTest(unittest.TestCase):
    def test_round_shift(self):
        self.assertEqual(numerics.round_shift(5, 1), 3)
        self.assertEqual(numerics.round_shift(-5, 1), -2)
        self.assertEqual(numerics.round_shift(-6, 2), -1)
        self.assertEqual(numerics.round_shift(-7, 0), -7)

    def test_saturate(self):
        self.assertEqual(numerics.saturate(40000, 16), 32767)
        self.assertEqual(numerics.saturate(-40000, 16), -32768)
        self.assertEqual(numerics.saturate(-4194304, 23), -4194304)
        self.assertEqual(numerics.saturate(4194304, 23), 4194303)

    def test_recip_mult(self):
        self.assertEqual(numerics.recip_mult(3, -2, 16384, -16384), (16384, -81920))
        self.assertEqual(numerics.recip_mult(-32768, -32768, -32768, -32768), (0, 2147483647))

    def test_twiddle(self):
        self.assertEqual(numerics.twiddle(0, 128, False), (16384, 0))
        self.assertEqual(numerics.twiddle(16, 128, False), (11585, -11585))
        self.assertEqual(numerics.twiddle(16, 128, True), (11585, 11585))
        self.assertEqual(numerics.twiddle(1, 8, True), (11585, 11585))
        self.assertEqual(numerics.twiddle(3, 32, False), (13623, -9102))

    def test_fft_matches_dft(self):
        for n, inverse in ((5, False), (7, True), (4, False), (6, True)):
            size = 1 << n
            points = [((k * 37) % 101 - 50, (k * 53) % 89 - 44) for k in range(size)]
            result = numerics.natural_order(numerics.fft_dif(points, inverse, [40] * n, [0] * n))
            sign = 1 if inverse else -1
            for k in range(size):
                exact = sum(complex(*points[m]) * cmath.exp(sign * 2j * math.pi * k * m / size)
                            for m in range(size))
                self.assertLess(abs(complex(*result[k]) - exact), 0.002 * size * 100)

    def test_doppler_tone(self):
        for bin_index in (0, 5, 17, 31):
            outputs = numerics.doppler_fft(tone(32, bin_index, 1000, 1))
            peak = max(range(32), key=lambda m: abs(complex(*outputs[m])))
            self.assertEqual(numerics.bit_reverse(peak, 5), bin_index)
            self.assertLess(abs(abs(complex(*outputs[peak])) - 32000), 40)

    def test_range_tone(self):
        for range_bin in (0, 9, 64, 127):
            products = [(re << 15, im << 15) for re, im in tone(128, range_bin, 4000, -1)]
            outputs = numerics.range_ifft(products, 0x7F)
            peak = max(range(128), key=lambda m: abs(complex(*outputs[m])))
            self.assertEqual(numerics.bit_reverse(peak, 7), range_bin)
            self.assertLess(abs(abs(complex(*outputs[peak])) - 1000), 4)

    def test_range_scaling(self):
        products = [(1 << 29, 0)] * 128
        self.assertEqual(numerics.range_ifft(products, 0x7F)[0], (4096, 0))
        self.assertEqual(numerics.range_ifft(products, 0x00)[0], (32767, 0))

    def test_magnitude(self):
        self.assertEqual(numerics.magnitude(-1600, 400), 106)
        self.assertEqual(numerics.magnitude(-(1 << 20), -(1 << 20)), 65535)
        self.assertEqual(numerics.magnitude(15, 0), 0)


class ClutterTest(unittest.TestCase):
    def test_first_symbol_loads_background(self):
        unit = tile.Tile(0)
        samples = [[(1000 + s, -500)] * 32 for s in range(32)]
        output = unit.clutter(samples, 3, 3, False)
        self.assertEqual(output[0][0], (0, 0))
        self.assertEqual(output[1][0], (1, 0))
        self.assertTrue(unit.seen[3])

    def test_converges(self):
        unit = tile.Tile(1)
        unit.clutter([[(0, 0)] * 32] * 32, 7, 3, False)
        for _ in range(3):
            output = unit.clutter([[(12000, -9000)] * 32] * 32, 7, 3, False)
        self.assertLessEqual(max(abs(v) for v in output[31][5]), 8)
        self.assertEqual(unit.background[7][5], (11993, -9000))

    def test_clear_reloads(self):
        unit = tile.Tile(2)
        unit.clutter([[(100, 100)] * 32] * 32, 1, 3, False)
        output = unit.clutter([[(9000, 9000)] * 32] * 32, 1, 3, True)
        self.assertEqual(output[0][0], (0, 0))


class CfarTest(unittest.TestCase):
    def test_rank_clamp_and_edge(self):
        for window in (12, 16, 24):
            span = cfar.half_span(window)
            row = [(37 * r) % 1000 + 1 for r in range(128)]
            for cut in (0, 1, span - 3, span - 2, 64, 127 - span + 2, 126, 127):
                values, padded = cfar.references(row, cut, window)
                real = sorted(v for v in values if v != cfar.PAD)
                self.assertEqual(len(real), window - padded)
                self.assertEqual(cfar.threshold(row, cut, 31, window), real[-1])
                self.assertEqual(cfar.threshold(row, cut, window, window), real[-1])
                self.assertEqual(cfar.threshold(row, cut, 0, window), real[0])
                self.assertEqual(cfar.threshold(row, cut, 1, window), real[0])
                rank = 3 * window // 4
                self.assertEqual(cfar.threshold(row, cut, rank, window), real[min(rank, len(real)) - 1])
            self.assertEqual(cfar.references(row, 0, window)[1], window // 2)
            self.assertEqual(cfar.references(row, span - 1, window)[1], 1)
            self.assertEqual(cfar.references(row, span, window)[1], 0)
            self.assertEqual(cfar.references(row, 127 - span, window)[1], 0)
            self.assertEqual(cfar.references(row, 128 - span, window)[1], 1)

    def test_guard_cells_skipped(self):
        row = [10] * 128
        row[62] = row[63] = row[65] = row[66] = 5000
        self.assertEqual(cfar.threshold(row, 64, 16, 16), 10)

    def test_tie_not_detected(self):
        row = [100] * 128
        row[40] = 300
        row[80] = 301
        found = cfar.cfar_row(row, 12, 0x30, 16)
        self.assertEqual([cut for cut, _, _ in found], [80])

    def test_issue_order(self):
        mag_map = [[0] * 128 for _ in range(32)]
        for d, r in ((1, 5), (9, 4), (17, 3), (25, 2), (0, 100)):
            mag_map[d][r] = 1000
        found = cfar.cfar_map(mag_map, 12, 0x30, 16)
        self.assertEqual([(r, d) for r, d, _, _ in found], [(100, 0), (5, 1), (4, 9), (3, 17), (2, 25)])

    def test_det_data(self):
        self.assertEqual(cfar.det_data(127, 31, 0xFFFF, 0x1234), (127 << 37) | (31 << 32) | 0xFFFF1234)


class RecordTest(unittest.TestCase):
    def test_records(self):
        records, dropped = merge.merge_frame([(5, 3, 7, 900), (6, 3, 7, 800)], 45, 4097, 1)
        self.assertEqual(dropped, 1)
        self.assertEqual(records[0], 0x6D18_5001_0007_0384)
        self.assertEqual(records[0] >> 62, 1)
        self.assertEqual((records[0] >> 56) & 0x3F, 45)
        self.assertEqual((records[0] >> 51) & 0x1F, 3)
        self.assertEqual((records[0] >> 44) & 0x7F, 5)
        self.assertEqual((records[0] >> 32) & 0xFFF, 1)
        self.assertEqual(records[1], (2 << 62) | (45 << 56) | (1 << 44) | (1 << 32) | (1 << 16))

    def test_frame_word(self):
        config = top.FrameConfig(beam=63, rank=31, scale=0xA5, alpha=7, ifft_scale=0x55, limit=3839, clear=True)
        self.assertEqual(config.word(), 0x010E_FF55_07A5_1F3F)
        self.assertEqual(top.FrameConfig.from_word(config.word()), config)


class CasesTest(unittest.TestCase):
    def test_cases_current(self):
        cases = os.path.join(ROOT, "tests", "cases")
        with tempfile.TemporaryDirectory() as scratch:
            for generator in (os.path.join(ROOT, "model", "make_cases.py"),
                              os.path.join(ROOT, "tests", "make_backlog_case.py")):
                subprocess.run([sys.executable, generator, "--out", scratch], check=True, stdout=subprocess.DEVNULL)
            # fault inputs of the flow and of the own scripts are written by hand, not by the model
            names = sorted(os.listdir(scratch))
            kept = sorted(set(os.listdir(cases)) - {"flow_faults", "own_faults"})
            self.assertEqual(names, kept)
            for name in names:
                files = sorted(os.listdir(os.path.join(scratch, name)))
                match, mismatch, errors = filecmp.cmpfiles(os.path.join(scratch, name),
                                                          os.path.join(cases, name), files, shallow=False)
                self.assertEqual(mismatch + errors, [], name)


if __name__ == "__main__":
    unittest.main()
