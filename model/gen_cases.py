#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ete_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")
WINDOW_WORDS = 1346

# EYE IMAGE MODEL

Pupil = namedtuple("Pupil", "x y major minor angle edges noise")
Lid = namedtuple("Lid", "apex_x apex_y curvature half_width count noise")
Eye = namedtuple("Eye", "pupil upper lower outliers fillers reserved")


def eye(pupil, upper=None, lower=None, outliers=0, fillers=0, reserved=False):
    return Eye(pupil, upper, lower, outliers, fillers, reserved)


def inside_image(x, y):
    return 0 <= x <= 1023 and 0 <= y <= 1023


def ellipse_point(pupil, t):
    along = pupil.major * math.cos(t)
    across = pupil.minor * math.sin(t)
    x = pupil.x + along * math.cos(pupil.angle) - across * math.sin(pupil.angle)
    y = pupil.y + along * math.sin(pupil.angle) + across * math.cos(pupil.angle)
    return x, y


def pupil_points(rng, pupil):
    points = []
    while len(points) < pupil.edges:
        x, y = ellipse_point(pupil, rng.uniform(0.0, 2.0 * math.pi))
        x = round(x + rng.gauss(0.0, pupil.noise))
        y = round(y + rng.gauss(0.0, pupil.noise))
        if inside_image(x, y):
            points.append((x, y))
    return points


def sparse_ellipse(pupil, count):
    points = []
    for index in range(count):
        x, y = ellipse_point(pupil, 2.0 * math.pi * index / count + 0.3)
        points.append((round(x), round(y)))
    return points


def lid_points(rng, lid, direction):
    points = []
    attempts = 0
    while len(points) < lid.count and attempts < 100 * lid.count:
        attempts += 1
        offset = rng.uniform(-lid.half_width, lid.half_width)
        x = round(lid.apex_x + offset)
        y = round(lid.apex_y + direction * lid.curvature * offset * offset
                  + rng.gauss(0.0, lid.noise))
        if inside_image(x, y):
            points.append((x, y))
    return points


def reserved_bits(rng, enabled):
    if not enabled:
        return 0
    return rng.getrandbits(10) << 22


def filler(rng):
    return model.point_word(rng.randrange(1024), rng.randrange(1024), model.CLASS_NONE)


def lid_words(rng, upper, lower):
    words = []
    if upper is not None:
        for x, y in lid_points(rng, upper, 1.0):
            words.append(model.point_word(x, y, model.CLASS_UPPER))
    if lower is not None:
        for x, y in lid_points(rng, lower, -1.0):
            words.append(model.point_word(x, y, model.CLASS_LOWER))
    return words


def eye_words(rng, spec):
    words = []
    for x, y in pupil_points(rng, spec.pupil):
        words.append(model.point_word(x, y, model.CLASS_PUPIL))
    words += lid_words(rng, spec.upper, spec.lower)

    # outliers around the pupil, some of them beyond the lids
    reach = 2 * spec.pupil.major
    for _ in range(spec.outliers):
        x = round(spec.pupil.x + rng.uniform(-reach, reach))
        y = round(spec.pupil.y + rng.uniform(-reach, reach))
        if inside_image(x, y):
            words.append(model.point_word(x, y, model.CLASS_PUPIL))

    words += [filler(rng) for _ in range(spec.fillers)]

    rng.shuffle(words)
    return [word | reserved_bits(rng, spec.reserved) for word in words]


def pad_even(rng, words):
    if len(words) % 2:
        return words + [filler(rng)]
    return words


def pad_to(rng, words, count):
    return words + [filler(rng) for _ in range(count - len(words))]


def circle_points(a, b):
    radius_squared = a * a + b * b
    reach = math.isqrt(radius_squared) + 1
    return [(u, v) for u in range(a - reach, a + reach + 1) for v in range(b - reach, b + reach + 1)
            if (u - a) ** 2 + (v - b) ** 2 == radius_squared]


def edge_centred_words(a, b, x, y):
    # Lattice points of a circle through the origin, plus one pupil outlier on each axis so
    # that the pupil box is centred on (x, y), which then lies on the circle.
    points = circle_points(a, b)
    low_u = min(u for u, _ in points)
    high_u = max(u for u, _ in points)
    low_v = min(v for _, v in points)
    high_v = max(v for _, v in points)
    span_u = max(-low_u, high_u)
    span_v = max(-low_v, high_v)
    points.append((-span_u, 0) if high_u > -low_u else (span_u, 0))
    points.append((0, -span_v) if high_v > -low_v else (0, span_v))
    words = [model.point_word(x + u, y + v, model.CLASS_PUPIL) for u, v in points]
    if len(words) % 2:
        words.append(model.point_word(0, 0, model.CLASS_NONE))
    return words


# CASE SETS

CaseSet = namedtuple("CaseSet", "name purpose config frames window truth checks",
                     defaults=(None,))


def ordinary_set():
    rng = random.Random(101)
    frames = []
    truth = []
    for index in range(8):
        major = rng.uniform(25.0, 90.0)
        minor = major * rng.uniform(0.65, 1.0)
        x = rng.uniform(200.0, 820.0)
        y = rng.uniform(220.0, 800.0)
        pupil = Pupil(x, y, major, minor, rng.uniform(-math.pi / 2, math.pi / 2),
                      rng.randrange(120, 260), 0.6)
        upper = Lid(x + rng.uniform(-20, 20), y - minor * rng.uniform(0.6, 1.4),
                    rng.uniform(0.0015, 0.004), 3.0 * major, rng.randrange(20, 50), 0.7)
        lower = Lid(x + rng.uniform(-20, 20), y + minor * rng.uniform(1.1, 1.8),
                    rng.uniform(0.0015, 0.004), 3.0 * major, rng.randrange(20, 50), 0.7)
        spec = eye(pupil, upper, lower, outliers=rng.randrange(5, 25),
                   fillers=rng.randrange(0, 6), reserved=index % 2 == 1)
        frames.append(pad_even(rng, eye_words(rng, spec)))
        truth.append(pupil)
    return CaseSet("ordinary", "eyes at many positions, sizes and angles, with outliers "
                   "(reserved point bits set in odd frames)", model.DEFAULT_CONFIG, frames,
                   False, truth)


def corners_set():
    rng = random.Random(202)
    frames = []
    truth = []
    places = [("north-west", 1, 1), ("north-east", -1, 1), ("south-west", 1, -1),
              ("south-east", -1, -1), ("centre", 0, 0)]
    for size, major, minor in (("small", 14.0, 11.0), ("large", 150.0, 118.0)):
        for _, east, south in places:
            border = major + 6.0
            x = 511.5 if east == 0 else (border if east > 0 else 1023.0 - border)
            y = 511.5 if south == 0 else (border if south > 0 else 1023.0 - border)
            edges = 80 if size == "small" else 200
            pupil = Pupil(x, y, major, minor, rng.uniform(-0.6, 0.6), edges, 0.5)
            spec = eye(pupil, outliers=4)
            frames.append(pad_even(rng, eye_words(rng, spec)))
            truth.append(pupil)
    config = model.Config(margin=4, blink_threshold=5, thr_frac=0x400, seed=0)
    return CaseSet("corners", "pupils near the image corners and centre, small and large "
                   "(seed 0 selects the default seed)", config, frames, False, truth)


def worst_set():
    rng = random.Random(303)
    frames = []
    truth = []
    for index in range(3):
        pupil = Pupil(rng.uniform(300, 700), rng.uniform(300, 700), rng.uniform(60, 120),
                      rng.uniform(50, 60), rng.uniform(-1.0, 1.0), 1024, 0.7)
        frames.append(eye_words(rng, eye(pupil)))
        truth.append(pupil)
    return CaseSet("worst", "latency workload of frames with 1,024 pupil points that all "
                   "survive and no lid points",
                   model.DEFAULT_CONFIG, frames, False, truth)


def degenerate_set():
    rng = random.Random(404)
    frames = []
    truth = []

    def pupil_at(x, y, edges=120):
        return Pupil(x, y, 40.0, 32.0, 0.3, edges, 0.5)

    def upper_for(x, y):
        return Lid(x, y - 35.0, 0.003, 110.0, 30, 0.6)

    def lower_for(x, y):
        return Lid(x, y + 55.0, 0.003, 110.0, 30, 0.6)

    # no upper lid
    pupil = pupil_at(450.0, 500.0)
    frames.append(pad_even(rng, eye_words(rng, eye(pupil, None, lower_for(450, 500), 8))))
    truth.append(pupil)

    # no lower lid
    pupil = pupil_at(580.0, 530.0)
    frames.append(pad_even(rng, eye_words(rng, eye(pupil, upper_for(580, 530), None, 8))))
    truth.append(pupil)

    # upper lid points in two columns only
    pupil = pupil_at(520.0, 560.0)
    words = eye_words(rng, eye(pupil, None, lower_for(520, 560), 8))
    for column in (470, 560):
        for _ in range(12):
            words.append(model.point_word(column, 500 + rng.randrange(-3, 4), model.CLASS_UPPER))
    rng.shuffle(words)
    frames.append(pad_even(rng, words))
    truth.append(pupil)

    # three upper-lid points at image-centred (0,-200), (0,-200) and (1,-199)
    pupil = pupil_at(512.0, 512.0)
    words = eye_words(rng, eye(pupil, None, lower_for(512, 512), 8))
    words += [model.point_word(512, 312, model.CLASS_UPPER),
              model.point_word(512, 312, model.CLASS_UPPER),
              model.point_word(513, 313, model.CLASS_UPPER)]
    rng.shuffle(words)
    frames.append(pad_even(rng, words))
    truth.append(pupil)

    # 1,024 pupil points and no lid points
    pupil = Pupil(430.0, 610.0, 70.0, 55.0, -0.4, 1024, 0.6)
    frames.append(eye_words(rng, eye(pupil)))
    truth.append(pupil)

    config = model.Config(margin=6, blink_threshold=5, thr_frac=0x400, seed=0xACE1)
    return CaseSet("degenerate", "no upper lid, no lower lid, upper lid points in two "
                   "columns, three upper lid points in two columns, 1,024 pupil points "
                   "without lids", config, frames, False, truth)


def survivors_set():
    rng = random.Random(505)
    frames = []
    truth = []

    # every pupil point above the upper lid
    pupil = Pupil(500.0, 400.0, 30.0, 25.0, 0.0, 40, 0.5)
    upper = Lid(500.0, 480.0, 0.002, 120.0, 30, 0.5)
    lower = Lid(500.0, 600.0, 0.002, 120.0, 30, 0.5)
    frames.append(pad_even(rng, eye_words(rng, eye(pupil, upper, lower))))
    truth.append(pupil)

    # no pupil points at all
    frames.append(pad_even(rng, lid_words(rng, upper, lower)))
    truth.append(None)

    # four and five points on one ellipse
    for count in (4, 5):
        pupil = Pupil(530.0, 540.0, 30.0, 24.0, 0.2, count, 0.0)
        words = [model.point_word(x, y, model.CLASS_PUPIL)
                 for x, y in sparse_ellipse(pupil, count)]
        frames.append(pad_even(rng, words))
        truth.append(pupil)

    # about 300 survivors
    pupil = Pupil(470.0, 520.0, 55.0, 45.0, 0.5, 330, 0.6)
    upper = Lid(470.0, 452.0, 0.002, 160.0, 40, 0.6)
    lower = Lid(470.0, 600.0, 0.002, 160.0, 40, 0.6)
    frames.append(pad_even(rng, eye_words(rng, eye(pupil, upper, lower, 12))))
    truth.append(pupil)

    return CaseSet("survivors", "no survivors (pupil beyond the upper lid, then no pupil "
                   "points), 4, 5 and about 300 survivors", model.DEFAULT_CONFIG, frames,
                   False, truth)


def lowblink_set():
    rng = random.Random(606)
    frames = []
    truth = []
    for count in (3, 4):
        pupil = Pupil(480.0, 500.0, 26.0, 20.0, -0.3, count, 0.0)
        words = [model.point_word(x, y, model.CLASS_PUPIL)
                 for x, y in sparse_ellipse(pupil, count)]
        words += lid_words(rng, Lid(480.0, 440.0, 0.002, 100.0, 20, 0.5), None)
        rng.shuffle(words)
        frames.append(pad_even(rng, words))
        truth.append(pupil)
    config = model.Config(margin=4, blink_threshold=3, thr_frac=0x400, seed=0xACE1)
    return CaseSet("lowblink", "blink threshold 3 with 3 and 4 survivors", config,
                   frames, False, truth)


def overflow_set():
    rng = random.Random(707)
    frames = []
    truth = []

    # two points past the limit that would widen the box if they were counted
    pupil = Pupil(560.0, 470.0, 45.0, 38.0, 0.7, 600, 0.6)
    upper = Lid(560.0, 440.0, 0.0025, 150.0, 60, 0.6)
    lower = Lid(560.0, 530.0, 0.0025, 150.0, 60, 0.6)
    words = pad_to(rng, eye_words(rng, eye(pupil, upper, lower, 10, fillers=100)), 1024)
    words += [model.point_word(0, 0, model.CLASS_PUPIL),
              model.point_word(1023, 1023, model.CLASS_UPPER)]
    frames.append(words)
    truth.append(pupil)

    frames.append([model.point_word(300, 310, model.CLASS_PUPIL),
                   model.point_word(700, 650, model.CLASS_LOWER)])
    truth.append(None)

    config = model.Config(margin=4, blink_threshold=5, thr_frac=0x800, seed=0xACE1)
    return CaseSet("overflow", "a frame of 513 beats and a frame of one beat", config,
                   frames, False, truth)


def window_set():
    rng = random.Random(808)
    frames = []
    truth = []
    for x, y in ((420.0, 470.0), (610.0, 560.0)):
        pupil = Pupil(x, y, 50.0, 40.0, rng.uniform(-1.0, 1.0), 180, 0.6)
        upper = Lid(x, y - 45.0, 0.0025, 140.0, 30, 0.6)
        lower = Lid(x, y + 60.0, 0.0025, 140.0, 30, 0.6)
        frames.append(pad_even(rng, eye_words(rng, eye(pupil, upper, lower, 10, 2))))
        truth.append(pupil)
    config = model.Config(margin=3, blink_threshold=5, thr_frac=0x600, seed=0x1234)
    return CaseSet("window", "two ordinary frames with the window contents", config,
                   frames, True, truth)


def pupil_first(words):
    for index, word in enumerate(words):
        if model.point_fields(word)[2] == model.CLASS_PUPIL:
            return [word] + words[:index] + words[index + 1:]
    return words


def extremes_set():
    rng = random.Random(909)
    config = model.DEFAULT_CONFIG
    frames = []
    truth = []
    checks = []

    # lower lid points in two columns only, which rounding leaves with a regular system
    pupil = Pupil(520.0, 500.0, 40.0, 32.0, 0.2, 100, 0.5)
    words = eye_words(rng, eye(pupil, Lid(520.0, 455.0, 0.003, 110.0, 30, 0.6), None, 6))
    for column, count in ((429, 8), (637, 3)):
        words += [model.point_word(column, 592 + rng.randrange(-3, 4), model.CLASS_LOWER)
                  for _ in range(count)]
    rng.shuffle(words)
    frames.append(pad_even(rng, pupil_first(words)))
    truth.append(pupil)
    checks.append("two_column_lower")

    # upper lid in three columns whose sum of u^4 is exactly 2^38
    pupil = Pupil(560.0, 560.0, 40.0, 32.0, -0.3, 100, 0.5)
    words = eye_words(rng, eye(pupil, None, Lid(560.0, 640.0, 0.003, 110.0, 30, 0.6), 6))
    for column, count, row in ((0, 3, 300), (768, 16, 440), (512, 6, 470)):
        words += [model.point_word(column, row + rng.randrange(-2, 3), model.CLASS_UPPER)
                  for _ in range(count)]
    rng.shuffle(words)
    frames.append(pad_even(rng, words))
    truth.append(pupil)
    checks.append("upper_s4")

    # flat upper lid on the image centre row, which solves to three exact zeros
    pupil = Pupil(510.0, 580.0, 30.0, 24.0, 0.0, 80, 0.5)
    words = eye_words(rng, eye(pupil, None, Lid(510.0, 650.0, 0.003, 100.0, 30, 0.6), 4))
    words += [model.point_word(rng.randrange(400, 621), 512, model.CLASS_UPPER) for _ in range(20)]
    rng.shuffle(words)
    frames.append(pad_even(rng, words))
    truth.append(pupil)
    checks.append("flat_upper")

    # pupil box extent between 256 and 511 (s = 5)
    pupil = Pupil(512.0, 512.0, 300.0, 250.0, 0.2, 200, 0.6)
    frames.append(pad_even(rng, eye_words(rng, eye(pupil, outliers=4))))
    truth.append(pupil)
    checks.append("scale_5")

    # 1,024 points, so that each pass runs while the solver writes the next hypotheses, with
    # the best hypothesis in the last lane
    pupil = Pupil(480.0, 540.0, 80.0, 64.0, 0.4, 900, 0.8)
    words = eye_words(random.Random(1111), eye(pupil, outliers=124))
    random.Random(19).shuffle(words)
    frames.append(words)
    truth.append(pupil)
    checks.append("full_lane3")

    # eight collinear pupil points, so that no hypothesis is accepted
    frames.append([model.point_word(400 + 10 * k, 450 + 6 * k, model.CLASS_PUPIL) for k in range(8)])
    truth.append(None)
    checks.append("none_accepted")

    # Frame centre on the pupil edge. F is then small against the other coefficients and X
    # comes out at 0 or above. The point orders are chosen so that the best hypothesis falls
    # in each of the four lanes in turn.
    for lane, (a, b, order, x, y) in enumerate(((9, 8, 161, 300, 340), (9, 8, 116, 700, 300),
                                                (7, 6, 161, 320, 720), (10, 5, 113, 690, 700))):
        words = edge_centred_words(a, b, x, y)
        random.Random(order).shuffle(words)
        frames.append(words)
        truth.append(None)
        checks.append("edge_centre_lane%d" % lane)

    return CaseSet("extremes", "lower lid in two columns, upper lid with S4 = 2^38, flat upper "
                   "lid on the centre row, scale 5, 1,024 points with the best hypothesis in lane "
                   "3, collinear pupil points, and frame centres on the pupil edge with the best "
                   "hypothesis in each lane", config, frames, False, truth, checks)


def check_extremes(results, checks):
    for result, check in zip(results, checks):
        upper = result["upper"]
        lower = result["lower"]
        if check == "two_column_lower":
            forced = model.lid_fit(result["lower_sums"]._replace(cols3=True))
            assert not lower.valid and forced.valid, check
        elif check == "upper_s4":
            assert result["upper_sums"].s4 == 1 << 38 and upper.valid, check
        elif check == "flat_upper":
            assert upper.valid and (upper.a_q, upper.b_q, upper.c_q) == (0, 0, 0), check
        elif check == "scale_5":
            assert result["geometry"].s == 5 and result["found"], check
        elif check == "full_lane3":
            assert len(result["survivors"]) == 1024 and result["best"][2] % 4 == 3, check
        elif check == "none_accepted":
            assert not result["blink"] and not result["found"], check
        else:
            best = result["best"]
            lane = int(check[-1])
            assert best is not None and best[2] % 4 == lane and 0 <= best[0].exponent < 32, check


def scores_set():
    rng = random.Random(1010)
    frames = []
    truth = []
    for x, y, major, minor in ((470.0, 520.0, 150.0, 120.0), (530.0, 500.0, 280.0, 230.0)):
        pupil = Pupil(x, y, major, minor, rng.uniform(-1.0, 1.0), 240, 0.3)
        frames.append(pad_even(rng, eye_words(rng, eye(pupil, outliers=12, fillers=2))))
        truth.append(pupil)

    # 1,024 points, whose passes are long enough to meet the solver's hypothesis writes
    pupil = Pupil(480.0, 540.0, 80.0, 64.0, 0.4, 900, 0.8)
    frames.append(eye_words(rng, eye(pupil, outliers=124)))
    truth.append(pupil)

    config = model.Config(margin=4, blink_threshold=5, thr_frac=0x20, seed=0x2468)
    return CaseSet("scores", "two large pupils with little noise and a small inlier threshold, "
                   "so that many distances fall at the edges of the inlier window, and a frame "
                   "of 1,024 points", config, frames, True, truth)


CASE_SETS = (ordinary_set, corners_set, worst_set, degenerate_set, survivors_set,
             lowblink_set, overflow_set, window_set, extremes_set, scores_set)


# FILES

def beat_words(frames):
    words = []
    for points in frames:
        for index in range(0, len(points), 2):
            data = points[index] | (points[index + 1] << 32)
            last = index + 2 >= len(points)
            words.append((int(last) << 64) | data)
    return words


def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def write_set(directory, case_set):
    results = model.run(case_set.frames, case_set.config)
    beats = beat_words(case_set.frames)
    config, threshold, seed = model.config_registers(case_set.config)
    largest = max(len(result["survivors"]) for result in results)
    meta = [len(beats), len(case_set.frames), config, threshold, seed,
            int(case_set.window), largest]

    prefix = os.path.join(directory, case_set.name)
    write_words(prefix + ".meta.hex", meta, 8)
    write_words(prefix + ".beats.hex", beats, 17)
    write_words(prefix + ".results.hex",
                [word for result in results for word in result["beats"]], 32)
    if case_set.window:
        window = []
        for result in results:
            words = model.window_words(result)
            assert len(words) == WINDOW_WORDS
            window += words
        write_words(prefix + ".window.hex", window, 8)
    return beats, results


def fit_errors(result, pupil):
    best = result["best"]
    if best is None or pupil is None:
        return None
    geometry = result["geometry"]
    fitted = model.ellipse_parameters(best[0].coefficients, geometry.s, geometry.cx, geometry.cy)
    if fitted is None:
        return None
    centre = math.hypot(fitted.x - pupil.x, fitted.y - pupil.y)
    return centre, fitted.major - pupil.major, fitted.minor - pupil.minor


README_HEAD = """Generated test cases
====================

Every file in this folder is written by ``model/gen_cases.py`` from fixed seeds and the
reference model in ``model/ete_model.py``. Run ``python3 model/gen_cases.py`` to write them
again, and commit the generator and its output together. The frames come from a synthetic
eye model. A pupil ellipse is sampled as edge points with pixel noise, the upper and lower
lid parabolas are sampled as lid points, and outlier pupil points and class 3 fillers are
added before the order is shuffled.

A set is a stream of frames sent back to back with one configuration, and it assumes that
it starts right after a core reset, so its first frame number is 0. Each file is plain hex
text with one word a line, readable by ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Width
     - Content
   * - ``SET.meta.hex``
     - 32
     - Number of beats, number of frames, CONFIG, THRESHOLD and SEED register values, 1 if
       the window file exists, largest survivor count over the frames
   * - ``SET.beats.hex``
     - 65
     - One beat a word in stream order, with ``pt_tlast`` in bit 64 and ``pt_tdata`` in
       bits 63:0
   * - ``SET.results.hex``
     - 128
     - Two words a frame, result beat 0 and then result beat 1
   * - ``SET.window.hex``
     - 32
     - 1,346 words a frame: survivor count, 1 if hypotheses were written (no blink),
       compacted buffer words 0 to 1023, hypothesis words 0 to 63 as four 32-bit words
       each (low word first), and score words 0 to 63 (bits 31:0)

Words of the window file that the frame did not write are 0. These are the compacted
buffer words from the survivor count on, and every hypothesis and score word of a blink
frame.

Sets
----

"""

SET_TABLE = """.. list-table::
   :header-rows: 1

   * - Set
     - Frames
     - Beats
     - CONFIG
     - THRESHOLD
     - SEED
     - Content
"""

FRAME_HEAD = """
Frames
------

"""

FRAME_TABLE = """.. list-table::
   :header-rows: 1

   * - Set
     - Frame
     - Points kept
     - Survivors
     - Upper valid
     - Lower valid
     - Blink
     - Found
     - Overflow
"""


def table_rows(handle, rows):
    for row in rows:
        handle.write("   * - %s\n" % row[0])
        for cell in row[1:]:
            handle.write("     - %s\n" % cell)


def write_readme(directory, set_rows, frame_rows):
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(README_HEAD)
        handle.write(SET_TABLE)
        table_rows(handle, set_rows)
        handle.write(FRAME_HEAD)
        handle.write(FRAME_TABLE)
        table_rows(handle, frame_rows)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="write the Getxo-ETE test case sets")
    parser.add_argument("--out", default=DEFAULT_OUTPUT, help="output folder")
    parser.add_argument("--quiet", action="store_true")
    options = parser.parse_args(arguments)
    os.makedirs(options.out, exist_ok=True)

    set_rows = []
    frame_rows = []
    for build in CASE_SETS:
        case_set = build()
        beats, results = write_set(options.out, case_set)
        if case_set.checks is not None:
            check_extremes(results, case_set.checks)
        registers = ["0x%08X" % value for value in model.config_registers(case_set.config)]
        set_rows.append([case_set.name, len(case_set.frames), len(beats)] + registers
                        + [case_set.purpose[0].upper() + case_set.purpose[1:]])
        for result in results:
            flags = (result["upper"].valid, result["lower"].valid, result["blink"],
                     result["found"], result["overflow"])
            frame_rows.append([case_set.name, result["frame_number"], result["points"],
                               len(result["survivors"])] + [int(flag) for flag in flags])
        if options.quiet:
            continue
        print("%s: %d frames, %d beats" % (case_set.name, len(case_set.frames), len(beats)))
        for result, pupil in zip(results, case_set.truth):
            line = "  frame %d: points %4d survivors %4d blink %d found %d upper %d lower %d" % (
                result["frame_number"], result["points"], len(result["survivors"]),
                result["blink"], result["found"], result["upper"].valid,
                result["lower"].valid)
            if result["overflow"]:
                line += " overflow"
            errors = fit_errors(result, pupil)
            if errors is not None:
                line += "  fit error: centre %.2f px, axes %+.2f %+.2f px" % errors
            print(line)
    write_readme(options.out, set_rows, frame_rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
