#!/usr/bin/env python3
import filecmp
import math
import os
import random
import sys
import tempfile
import unittest
from fractions import Fraction

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)
import ete_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(MODEL_DIR), "tests", "cases")

# Largest normwise error of the sfloat solver on well-conditioned systems.
SOLVE_TOLERANCE = 1e-5


def exact_solve(matrix):
    n = len(matrix)
    a = [[model.to_fraction(value) for value in row] for row in matrix]
    for k in range(n):
        pivot = max(range(k, n), key=lambda i: abs(a[i][k]))
        a[k], a[pivot] = a[pivot], a[k]
        for i in range(k + 1, n):
            factor = a[i][k] / a[k][k]
            for j in range(k, n + 1):
                a[i][j] -= factor * a[k][j]
    x = [Fraction(0)] * n
    for k in range(n - 1, -1, -1):
        x[k] = (a[k][n] - sum(a[k][j] * x[j] for j in range(k + 1, n))) / a[k][k]
    return x


def dominant_system(rng, n):
    matrix = [[model.from_int(rng.randint(-2 ** 20, 2 ** 20), rng.randint(-4, 4))
               for _ in range(n + 1)] for _ in range(n)]
    for i in range(n):
        others = sum(abs(model.to_fraction(matrix[i][j])) for j in range(n) if j != i)
        exponent = 0
        while 2 ** exponent < 2 * others + 1:
            exponent += 1
        sign = rng.choice((-1, 1))
        matrix[i][i] = model.from_int(sign * ((1 << 22) + rng.randrange(1 << 22)), exponent - 22)
    return matrix


def ellipse_points(x, y, major, minor, angle, count):
    points = []
    for index in range(count):
        t = 2.0 * math.pi * index / count
        along = major * math.cos(t)
        across = minor * math.sin(t)
        points.append((round(x + along * math.cos(angle) - across * math.sin(angle)),
                       round(y + along * math.sin(angle) + across * math.cos(angle))))
    return points


def fit_limit(pupil):
    return max(1.5, 0.04 * pupil.major)


# SFLOAT HELPERS

class SFloatTest(unittest.TestCase):

    def test_known_values(self):
        self.assertEqual(model.from_int(1), (1 << 22, -22))
        self.assertEqual(model.from_int(-1), (-(1 << 23), -23))
        self.assertEqual(model.from_int(-(1 << 22)), (-(1 << 23), -1))
        self.assertEqual(model.from_int(0, 5), (0, 0))
        self.assertEqual(model.norm(-3 * (1 << 30), 0), (-3 * (1 << 21), 9))
        self.assertEqual(model.norm((1 << 24) - 1, 0), ((1 << 23) - 1, 1))
        self.assertEqual(model.frecip(model.from_int(1)), (1 << 22, -22))
        self.assertEqual(model.frecip(model.from_int(3)), (5592405, -24))
        self.assertEqual(model.frecip(model.ZERO), model.ZERO)
        self.assertEqual(model.trunc_div(-7, 2), -3)
        self.assertEqual(model.trunc_div(7, -2), -3)

    def test_exponent_range(self):
        with self.assertRaises(model.ExponentRangeError):
            model.norm(1 << 40, 2047)
        with self.assertRaises(model.ExponentRangeError):
            model.norm(1 << 30, -2060)

    def test_results_normalized(self):
        rng = random.Random(11)
        for _ in range(2000):
            a = model.from_int(rng.randint(-2 ** 30, 2 ** 30), rng.randint(-60, 60))
            b = model.from_int(rng.randint(-2 ** 30, 2 ** 30), rng.randint(-60, 60))
            for value in (a, b, model.fmul(a, b), model.fsub(a, b), model.frecip(a)):
                self.assertTrue(model.is_normalized(value), value)

    def test_operation_error(self):
        rng = random.Random(12)
        bound = Fraction(1, 1 << 21)
        for _ in range(2000):
            a = model.from_int(rng.randint(-2 ** 30, 2 ** 30), rng.randint(-20, 20))
            b = model.from_int(rng.randint(-2 ** 30, 2 ** 30), rng.randint(-20, 20))
            fa, fb = model.to_fraction(a), model.to_fraction(b)
            product = fa * fb
            if product:
                self.assertLess(abs(model.to_fraction(model.fmul(a, b)) - product),
                                bound * abs(product))
            if fa:
                self.assertLess(abs(model.to_fraction(model.frecip(a)) - 1 / fa), bound / abs(fa))
            difference = fa - fb
            error = abs(model.to_fraction(model.fsub(a, b)) - difference)
            self.assertLessEqual(error, bound * max(abs(fa), abs(fb)))

    def test_mag_gt(self):
        one = model.from_int(1)
        self.assertTrue(model.mag_gt(model.from_int(-3), model.from_int(2)))
        self.assertFalse(model.mag_gt(model.from_int(2), model.from_int(-3)))
        self.assertFalse(model.mag_gt(one, one))
        self.assertFalse(model.mag_gt(model.ZERO, model.ZERO))
        self.assertTrue(model.mag_gt(one, model.ZERO))
        self.assertFalse(model.mag_gt(model.ZERO, one))

    def test_to_fixed(self):
        self.assertEqual(model.to_fixed(model.from_int(3), 5), (96, False))
        self.assertEqual(model.to_fixed(model.from_int(-3, -7), 5), (-1, False))
        self.assertEqual(model.to_fixed(model.from_int(1024), 5), (32768, True))
        self.assertEqual(model.to_fixed(model.from_int(-1024), 5), (-32768, False))
        self.assertEqual(model.to_fixed(model.from_int(1, -200), 20), (0, False))


# LINEAR SOLVE

class SolveTest(unittest.TestCase):

    def test_against_fractions(self):
        rng = random.Random(21)
        worst = 0.0
        for trial in range(400):
            n = 3 if trial % 2 else 5
            matrix = dominant_system(rng, n)
            solution = model.solve(matrix)
            self.assertFalse(solution.singular)
            reference = exact_solve(matrix)
            scale = max(abs(value) for value in reference)
            error = max(abs(model.to_fraction(x) - r) for x, r in zip(solution.x, reference))
            worst = max(worst, float(error / scale))
        self.assertLess(worst, SOLVE_TOLERANCE)

    def test_singular(self):
        one = model.from_int(1)
        two = model.from_int(2)
        matrix = [[one, two, one], [two, model.from_int(4), one]]
        self.assertTrue(model.solve(matrix).singular)
        zero_column = [[model.ZERO, one, one], [model.ZERO, two, one]]
        self.assertTrue(model.solve(zero_column).singular)

    def test_pivot_tie_takes_first(self):
        one = model.from_int(1)
        matrix = [[one, model.from_int(2), model.from_int(5)],
                  [model.from_int(-1), model.from_int(3), model.from_int(0)]]
        solution = model.solve(matrix)
        self.assertEqual(solution.order, [0, 1])
        for value, expected in zip(solution.x, (3, 1)):
            self.assertLess(abs(model.to_fraction(value) - expected), Fraction(1, 1 << 21))


# EYELID FITS AND COMPACTION

class LidTest(unittest.TestCase):

    def lid_words(self, a, b, c, columns, lid_class):
        words = []
        for u in columns:
            v = round(a * u * u + b * u + c)
            words.append(model.point_word(u + 512, v + 512, lid_class))
        return words

    def test_parabola(self):
        words = self.lid_words(0.002, 0.25, -60.0, range(-150, 151, 10), model.CLASS_UPPER)
        fit = model.lid_fit(model.lid_sums(words, model.CLASS_UPPER))
        self.assertTrue(fit.valid)
        self.assertAlmostEqual(fit.a_q / 2.0 ** 20, 0.002, delta=2e-5)
        self.assertAlmostEqual(fit.b_q / 2.0 ** 12, 0.25, delta=2e-3)
        self.assertAlmostEqual(fit.c_q / 2.0 ** 5, -60.0, delta=0.5)

    def test_two_columns_invalid(self):
        words = [model.point_word(512, 312, model.CLASS_UPPER),
                 model.point_word(512, 312, model.CLASS_UPPER),
                 model.point_word(513, 313, model.CLASS_UPPER)]
        sums = model.lid_sums(words, model.CLASS_UPPER)
        self.assertFalse(sums.cols3)
        self.assertFalse(model.lid_fit(sums).valid)
        sums = model.lid_sums(words + [model.point_word(514, 315, model.CLASS_UPPER)],
                              model.CLASS_UPPER)
        self.assertTrue(sums.cols3)

    def test_saturation_invalid(self):
        words = self.lid_words(0.0, 0.0, 0.0, (-3, 0, 3), model.CLASS_LOWER)
        words += [model.point_word(512 + u, 1000, model.CLASS_LOWER) for u in (-1, 1)]
        fit = model.lid_fit(model.lid_sums(words, model.CLASS_LOWER))
        self.assertFalse(fit.valid)
        self.assertTrue(fit.saturated)
        self.assertEqual((fit.a_q, fit.b_q, fit.c_q), (0, 0, 0))

    def test_survival_margin(self):
        upper = model.LidFit(True, 0, 0, -100 << 5, False, False, None)
        lower = model.LidFit(True, 0, 0, 100 << 5, False, False, None)
        invalid = model.LidFit(False, 0, 0, 0, False, False, None)
        self.assertTrue(model.survives(0, -96, upper, lower, 4))
        self.assertFalse(model.survives(0, -97, upper, lower, 4))
        self.assertTrue(model.survives(0, 96, upper, lower, 4))
        self.assertFalse(model.survives(0, 97, upper, lower, 4))
        self.assertTrue(model.survives(0, -500, invalid, invalid, 255))

    def test_geometry(self):
        self.assertEqual(model.frame_geometry(model.Box(False, 0, 0, 0, 0)), (512, 512, 0, 0))
        self.assertEqual(model.frame_geometry(model.Box(True, 0, 1023, 0, 1023)).s, 6)
        self.assertEqual(model.frame_geometry(model.Box(True, 100, 131, 200, 210)),
                         (115, 205, 1, 16))
        self.assertEqual(model.frame_geometry(model.Box(True, 100, 130, 200, 210)).s, 0)


# SAMPLING, HYPOTHESES AND SCORING

class HypothesisTest(unittest.TestCase):

    def test_lfsr_period(self):
        state = model.LFSR_DEFAULT_SEED
        for step in range(1, 65536):
            state = model.lfsr_step(state)
            if state == model.LFSR_DEFAULT_SEED:
                break
        self.assertEqual(step, 65535)

    def test_zero_seed(self):
        self.assertEqual(model.lfsr_draws(0, 20, 300), model.lfsr_draws(0xACE1, 20, 300))
        self.assertTrue(all(0 <= index < 7 for index in model.lfsr_draws(0x1234, 320, 7)))

    def test_exact_ellipse(self):
        points = ellipse_points(0.0, 0.0, 100.0, 60.0, 0.4, 5)
        hypothesis = model.conic_hypothesis(points, 3, 0x400)
        self.assertTrue(hypothesis.accepted)
        self.assertEqual(hypothesis.coefficients[5], -32768)
        self.assertEqual(hypothesis.threshold, 8192)
        ellipse = model.ellipse_parameters(hypothesis.coefficients, 3, 500, 500)
        self.assertLess(math.hypot(ellipse.x - 500, ellipse.y - 500), 2.0)
        self.assertAlmostEqual(ellipse.major, 100.0, delta=3.0)
        self.assertAlmostEqual(ellipse.minor, 60.0, delta=3.0)
        for u, v in points:
            self.assertTrue(model.is_inlier(hypothesis, u, v, 3))

    def test_rejections(self):
        duplicate = [(10, 0), (0, 8), (-10, 0), (0, -8), (10, 0)]
        self.assertTrue(model.conic_hypothesis(duplicate, 0, 0x400).singular)
        hyperbola = [(1, 6), (2, 3), (3, 2), (6, 1), (-2, -3)]
        rejected = model.conic_hypothesis(hyperbola, 1, 0x400)
        self.assertFalse(rejected.accepted)
        self.assertEqual(model.hypothesis_word(rejected), 0)

    def test_selection_tie(self):
        accepted = model.Hypothesis(True, (1, 0, 1, 0, 0, -8), -15, 2, False, None)
        rejected = model.REJECTED
        self.assertEqual(model.select([rejected, accepted, accepted], [0, 7, 7]), 1)
        self.assertEqual(model.select([accepted, accepted], [3, 4]), 1)
        self.assertIsNone(model.select([rejected, rejected], [0, 0]))


# FRAMES

class FrameTest(unittest.TestCase):

    def test_overflow_points_ignored(self):
        rng = random.Random(31)
        words = [model.point_word(x + 400, y + 500, model.CLASS_PUPIL)
                 for x, y in ellipse_points(0, 0, 40, 30, 0.2, 200)]
        words += [model.point_word(rng.randrange(1024), rng.randrange(1024), model.CLASS_NONE)
                  for _ in range(1024 - len(words))]
        base = model.frame(words)
        extra = model.frame(words + [model.point_word(0, 0, model.CLASS_PUPIL),
                                     model.point_word(5, 900, model.CLASS_UPPER)])
        self.assertFalse(base["overflow"])
        self.assertTrue(extra["overflow"])
        self.assertEqual(base["beats"][0], extra["beats"][0])
        self.assertEqual(base["beats"][1] | (1 << 119), extra["beats"][1])

    def test_blink_threshold(self):
        words = [model.point_word(x + 500, y + 500, model.CLASS_PUPIL)
                 for x, y in ellipse_points(0, 0, 30, 20, 0.0, 6)]
        low = model.config_from_registers(0x00030004)
        high = model.config_from_registers(0x00070004)
        self.assertFalse(model.frame(words, low)["blink"])
        self.assertFalse(model.frame(words)["blink"])
        self.assertTrue(model.frame(words, high)["blink"])
        self.assertTrue(model.frame(words[:4], low)["blink"])

    def test_beat_fields(self):
        words = [model.point_word(x + 300, y + 700, model.CLASS_PUPIL)
                 for x, y in ellipse_points(0, 0, 30, 30, 0.0, 60)]
        result = model.frame(words, frame_number=257)
        fields = model.decode_beats(*result["beats"])
        best, count, index = result["best"]
        self.assertEqual(fields["coefficients"], list(best.coefficients))
        self.assertEqual((fields["count"], fields["index"], fields["found"]), (count, index, 1))
        self.assertEqual((fields["cx"], fields["cy"]), (300, 700))
        self.assertEqual(fields["frame_number"], 1)
        self.assertEqual(result["beats"][0] >> 125, 0)
        self.assertEqual(result["beats"][1] >> 128, 0)


# GENERATED CASES

class CaseTest(unittest.TestCase):

    def test_corner_fits(self):
        case_set = gen_cases.corners_set()
        results = model.run(case_set.frames, case_set.config)
        for result, pupil in zip(results, case_set.truth):
            errors = gen_cases.fit_errors(result, pupil)
            self.assertIsNotNone(errors)
            limit = fit_limit(pupil)
            self.assertLess(errors[0], limit)
            self.assertLess(abs(errors[1]), limit)
            self.assertLess(abs(errors[2]), limit)

    def test_committed_cases_match_generator(self):
        names = sorted(os.listdir(CASES_DIR))
        self.assertIn("README.rst", names)
        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.main(["--out", scratch, "--quiet"])
            fresh = sorted(os.listdir(scratch))
            self.assertEqual(names, fresh)
            for name in fresh:
                self.assertTrue(filecmp.cmp(os.path.join(scratch, name),
                                            os.path.join(CASES_DIR, name), shallow=False), name)

    def test_results_from_beat_files(self):
        sets = [name[:-len(".meta.hex")] for name in os.listdir(CASES_DIR)
                if name.endswith(".meta.hex")]
        self.assertTrue(sets)
        for name in sets:
            prefix = os.path.join(CASES_DIR, name)
            meta = model.read_hex(prefix + ".meta.hex")
            beats = model.read_beats(prefix + ".beats.hex")
            frames, leftover = model.split_frames(beats)
            self.assertEqual((len(beats), len(frames), leftover), (meta[0], meta[1], []))
            config = model.config_from_registers(meta[2], meta[3], meta[4])
            results = model.run(frames, config)
            words = [word for result in results for word in result["beats"]]
            self.assertEqual(words, model.read_hex(prefix + ".results.hex"), name)
            self.assertEqual(meta[6], max(len(result["survivors"]) for result in results))


if __name__ == "__main__":
    program = unittest.main(exit=False)
    sys.exit(0 if program.result.wasSuccessful() else 1)
