# ==============================================================================
# test_model.py  Unit tests of the reference model
# ==============================================================================

import math
import os
import shutil
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import estimator
import gen_cases
import pulse
from estimator import FLAG_EMPTY, FLAG_LOW_SIGNAL, FLAG_OVERFLOW, FLAG_SUSPECT, FLAGS
from likelihood import Likelihood, parameters
from photons import ND, SOS, pack_beats

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
TABLE = gen_cases.table_entries()


def run_pixel(records, width=16, **keywords):
    beats = pack_beats(records, **keywords)
    pixel = estimator.ingest(beats)[0]
    return pixel, estimator.lane(estimator.dispatch_words(pixel), TABLE, width)


# ------------------------------------------------------------------------------
# Operators and reciprocal
# ------------------------------------------------------------------------------

class OperatorTest(unittest.TestCase):

    def test_shifts_floor(self):
        self.assertEqual(estimator.sra(-5, 1), -3)
        self.assertEqual(estimator.shl(3, 2), 12)
        self.assertEqual(estimator.shl(-5, -1), -3)

    def test_nbits_and_norm(self):
        self.assertEqual(estimator.nbits(0), 1)
        self.assertEqual(estimator.nbits(-1), 1)
        self.assertEqual(estimator.nbits(127), 8)
        self.assertEqual(estimator.nbits(-128), 8)
        self.assertEqual(estimator.norm(1 << 20, 14), (1 << 12, 8))
        self.assertEqual(estimator.norm(-(1 << 20) - 1, 14), (-4097, 8))
        self.assertEqual(estimator.norm(-5, 14), (-5, 0))

    def test_just_range(self):
        for x in (1, 3, 1000, 1 << 40):
            m, length = estimator.just(x, 16)
            self.assertTrue(1 << 15 <= m < 1 << 16)
            self.assertEqual(length, x.bit_length())

    def test_just_rejects_zero(self):
        with self.assertRaises(AssertionError):
            estimator.just(0, 16)

    def test_reciprocal_error(self):
        # The 64-segment linear interpolation is good to about 7e-5, which
        # is under one LSB at W = 14 and about nine LSBs at W = 18.
        for width in (14, 16, 18):
            for m in range(1 << (width - 1), 1 << width):
                exact = min(2.0 ** (2 * width - 2) / m, 2 ** (width - 1) - 1)
                error = abs(estimator.recip(m, width) - exact)
                self.assertLess(error, max(1.0, 7.5e-5 * exact), "W=%d m=%d" % (width, m))

    def test_reciprocal_rejects_unjustified(self):
        with self.assertRaises(AssertionError):
            estimator.recip(100, 16)


# ------------------------------------------------------------------------------
# Pulse table
# ------------------------------------------------------------------------------

class PulseTableTest(unittest.TestCase):

    def test_fields_and_area(self):
        self.assertEqual(len(TABLE), 256)
        self.assertAlmostEqual(sum(h for h, _, _ in TABLE) / 2.0 ** 20, 1.0, places=4)
        for fields in TABLE:
            for value in fields:
                self.assertLess(abs(value), 1 << 18)

    def test_derivative_signs(self):
        h, h1, h2 = TABLE[128]
        self.assertEqual(h1, 0)
        self.assertLess(h2, 0)
        self.assertGreater(TABLE[130][1], 0)
        self.assertLess(TABLE[126][1], 0)

    def test_pack_round_trip(self):
        for word in pulse.table_words():
            self.assertEqual(pulse.pack_entry(*pulse.unpack_entry(word)), word)
            self.assertEqual(word >> 63, 0)

    def test_large_value_rejected(self):
        with self.assertRaises(ValueError):
            pulse.table_fields(sigma=0.5)


# ------------------------------------------------------------------------------
# Ingest and finalize
# ------------------------------------------------------------------------------

class IngestTest(unittest.TestCase):

    def test_shots_and_no_detection(self):
        records = [SOS | 100, 200, SOS | ND | 4095, SOS | ND, SOS | 4095]
        pixel, _ = run_pixel(records)
        self.assertEqual(pixel.shots, 4)
        self.assertEqual(pixel.photons, [100, 200, 4095])

    def test_absent_records_ignored(self):
        beats = [(1, 0x03, 0xC0DE_C0DE_FFFF_8010)]
        pixel = estimator.ingest(beats)[0]
        self.assertEqual(pixel.photons, [0x10])
        self.assertEqual(pixel.shots, 1)

    def test_reserved_bits_ignored(self):
        pixel, _ = run_pixel([SOS | 0x3000 | 700])
        self.assertEqual(pixel.photons, [700])

    def test_photon_limit(self):
        pixel, word = run_pixel([SOS | (i * 7 % 4096) for i in range(600)])
        self.assertEqual(len(pixel.photons), 512)
        self.assertEqual(pixel.shots, 600)
        self.assertTrue(word & FLAG_OVERFLOW)

    def test_shot_count_saturates(self):
        pixel, _ = run_pixel([SOS | ND] * 70000 + [SOS | 5])
        self.assertEqual(pixel.shots, 65535)

    def test_empty_pixels(self):
        for records in ([SOS | ND] * 9, []):
            _, word = run_pixel(records)
            self.assertEqual(word & ((1 << 20) - 1 | 0xFFFF << 28), 0)
            self.assertTrue(word & FLAG_EMPTY)

    def test_peak_ties_and_edges(self):
        pixel, _ = run_pixel([SOS | 70, SOS | 140, SOS | 4000, SOS | 4001, SOS | 130])
        self.assertEqual((pixel.peak, pixel.n_peak, pixel.n_left, pixel.n_right), (2, 2, 1, 0))
        self.assertEqual(pixel.bg_q, (256 * 2) // 61)
        pixel, _ = run_pixel([SOS | 4090, SOS | 4091, SOS | 10])
        self.assertEqual((pixel.peak, pixel.n_left, pixel.n_right), (63, 0, 0))
        self.assertEqual(pixel.bg_q, 256 // 62)

    def test_header_round_trip(self):
        pixel, _ = run_pixel([SOS | (i * 37 % 4096) for i in range(300)])
        header = estimator.unpack_header(*estimator.header_words(pixel))
        self.assertEqual((header.peak, header.n_peak, header.count, header.shots, header.bg_q),
                         (pixel.peak, pixel.n_peak, 300, 300, pixel.bg_q))


# ------------------------------------------------------------------------------
# Start range
# ------------------------------------------------------------------------------

def start_of(records, width=16):
    pixel = estimator.ingest(pack_beats(records))[0]
    header = estimator.unpack_header(*estimator.header_words(pixel))
    tsum = estimator.window_sum(header.peak, pixel.photons)
    return pixel, header, estimator.pixel_setup(header, tsum, width)


def exact_window_start(header, photon_times):
    """floor(256 x centroid) in exact fractions, with the window's uniform
    background of nwin bg_q / 256 photons taken out."""
    first, last = max(header.peak - 1, 0), min(header.peak + 1, 63)
    inside = [t for t in photon_times if first <= t // 64 <= last]
    signal = Fraction(256 * len(inside) - (last - first + 1) * header.bg_q, 256)
    background = len(inside) - signal
    centre = Fraction(64 * (first + last + 1) - 1, 2)
    return math.floor(256 * (sum(inside) - background * centre) / signal)


class StartTest(unittest.TestCase):

    def test_window_sum_bounds(self):
        self.assertEqual(estimator.window_sum(15, [800, 895, 896, 1000, 1087, 1088]), 896 + 1000 + 1087)
        self.assertEqual(estimator.window_sum(0, [0, 127, 128]), 127)
        self.assertEqual(estimator.window_sum(63, [3967, 3968, 4095]), 3968 + 4095)
        self.assertEqual(estimator.window_bounds(0), (0, 1, 127))
        self.assertEqual(estimator.window_bounds(63), (62, 63, 8063))

    def test_single_bin_pixel(self):
        for width in (14, 16, 18):
            _, _, setup = start_of([SOS | 1000] * 8, width)
            self.assertFalse(setup.low_signal)
            self.assertEqual(setup.tau0, 1000 * 256)

    def test_negative_offset_floors(self):
        # Centroid 991.33 bins below the window centre 991.5: the offset
        # -42.67 must floor to -43, where truncation would give -42.
        _, _, setup = start_of([SOS | 990, SOS | 991, SOS | 993])
        self.assertEqual(setup.tau0, 253781)

    def test_exact_centroid_on_workload(self):
        for beats in gen_cases.workload_pixels():
            pixel = estimator.ingest(beats)[0]
            header = estimator.unpack_header(*estimator.header_words(pixel))
            setup = estimator.pixel_setup(header, estimator.window_sum(header.peak, pixel.photons), 14)
            self.assertEqual(setup.tau0, exact_window_start(header, pixel.photons))

    def test_low_signal_keeps_coarse_start(self):
        for beats in gen_cases.sky_pixels():
            pixel = estimator.ingest(beats)[0]
            header = estimator.unpack_header(*estimator.header_words(pixel))
            setup = estimator.pixel_setup(header, estimator.window_sum(header.peak, pixel.photons), 14)
            self.assertTrue(setup.low_signal)
            self.assertEqual(setup.tau0, max(0, min(estimator.TAU_MAX, estimator.coarse_start(header))))

    def test_start_limited(self):
        # Ten photons in bin 0 (or 4095) over four a coarse bin elsewhere:
        # the background correction moves the start beyond the range.
        background = [SOS | 64 * b + 17 for b in range(2, 64) for _ in range(4)]
        _, header, setup = start_of([SOS | 0] * 10 + background)
        self.assertEqual((header.peak, header.bg_q), (0, 1024))
        self.assertEqual(setup.tau0, 0)
        background = [SOS | 64 * b + 17 for b in range(0, 62) for _ in range(4)]
        _, header, setup = start_of([SOS | 4095] * 10 + background)
        self.assertEqual(header.peak, 63)
        self.assertEqual(setup.tau0, estimator.TAU_MAX)


# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

class LaneTest(unittest.TestCase):

    def test_known_pixel_near_maximum_likelihood(self):
        beats = gen_cases.build_cases()["known"][2][0]
        pixel = estimator.ingest(beats)[0]
        header = estimator.unpack_header(*estimator.header_words(pixel))
        rho, s = parameters(header)
        ml = Likelihood(pixel.photons, rho, s, header.dead_time).maximum(1500.0)
        for width in (14, 16, 18):
            word = estimator.lane(estimator.dispatch_words(pixel), TABLE, width)
            self.assertLess(abs((word & 0xFFFFF) / 256.0 - ml), 0.10, "W=%d" % width)

    def test_sky_pixels_low_signal(self):
        for beats in gen_cases.sky_pixels():
            pixel = estimator.ingest(beats)[0]
            for width in (14, 16, 18):
                word = estimator.lane(estimator.dispatch_words(pixel), TABLE, width)
                self.assertTrue(word & FLAG_LOW_SIGNAL)

    def test_rho_never_clamped(self):
        # The largest bg_q (all 512 photons outside the window, 61 bins) with
        # the smallest signal level stays below the rho_w bound.
        for width in (14, 16, 18):
            self.assertLess((2148 << (width - 7)) // 256, (1 << (width - 1)) - 1)

    def test_sequence_and_lane_fields(self):
        records = [SOS | 1000 + (i % 5) for i in range(40)]
        beats = pack_beats(records) * 3
        words = estimator.estimate(beats, TABLE, 16, first_sequence=254)
        self.assertEqual([w >> 20 & 0xFF for w in words], [254, 255, 0])
        self.assertEqual(words[0] >> 52, 0)

    def test_suspect_added_at_the_queue(self):
        # A lane leaves bit 49 clear, and the queued word sets it for any flag.
        empty = [SOS | ND] * 9
        overflow = [SOS | (i * 7 % 4096) for i in range(600)]
        plain = [SOS | 1000 + (i % 5) for i in range(40)]
        pixels = (empty, overflow, plain)
        flagged = []
        for records in pixels:
            beats = pack_beats(records)
            _, word = run_pixel(records)
            queued = estimator.estimate(beats, TABLE, 16)[0]
            self.assertFalse(word & FLAG_SUSPECT)
            self.assertEqual(queued, word | (FLAG_SUSPECT if word & FLAGS else 0))
            flagged.append(bool(queued & FLAG_SUSPECT))
        self.assertEqual(flagged, [True, True, False])


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

class CaseFileTest(unittest.TestCase):

    def test_committed_files_match_model(self):
        self.assertEqual(gen_cases.check_files(CASES), [])

    def test_case_files_hold_lane_words(self):
        for width in gen_cases.WIDTHS:
            suspects = 0
            for name in gen_cases.CASE_NAMES:
                for word in gen_cases.read_values(os.path.join(CASES, "w%d" % width, name + ".results.hex")):
                    self.assertFalse(word & FLAG_SUSPECT, "w%d/%s" % (width, name))
                    suspects += bool(estimator.queued_word(word) & FLAG_SUSPECT)
            self.assertGreater(suspects, 0, "w%d" % width)

    def test_one_flag_pixels(self):
        flags = (estimator.FLAG_CLAMP, estimator.FLAG_CURVATURE)
        for (shots, times), flag in zip(gen_cases.ONE_FLAG_PIXELS, flags):
            for width in gen_cases.WIDTHS:
                word = estimator.estimate(gen_cases.listed_pixel(shots, times), TABLE, width)[0]
                self.assertEqual(word & (FLAGS | FLAG_SUSPECT), flag | FLAG_SUSPECT, "W=%d" % width)

    def test_corrupted_file_detected(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, "cases")
            shutil.copytree(CASES, copy)
            path = os.path.join(copy, "w14", "known.results.hex")
            with open(path) as handle:
                lines = handle.read().splitlines()
            lines[-1] = "%016x" % (int(lines[-1], 16) ^ 1)
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            problems = gen_cases.check_files(copy)
            self.assertEqual(len(problems), 1)
            self.assertIn("w14/known pixel 0", problems[0])


if __name__ == "__main__":
    unittest.main()
