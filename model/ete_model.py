#!/usr/bin/env python3
import argparse
import math
import sys
from collections import namedtuple
from fractions import Fraction

# FORMATS

MANTISSA_BITS = 24
EXPONENT_MIN = -2048
EXPONENT_MAX = 2047
GUARD_BITS = 3

MAX_POINTS = 1024
NUM_HYPOTHESES = 64
POINTS_PER_HYPOTHESIS = 5
IMAGE_CENTRE = 512

CLASS_PUPIL = 0
CLASS_UPPER = 1
CLASS_LOWER = 2
CLASS_NONE = 3

LFSR_TAPS = 0xB400
LFSR_DEFAULT_SEED = 0xACE1
LFSR_STEPS_PER_DRAW = 16

FIXED_MIN = -32768
FIXED_MAX = 32767

SFloat = namedtuple("SFloat", "m e")
ZERO = SFloat(0, 0)


class ExponentRangeError(ArithmeticError):
    pass


# SFLOAT HELPERS

def nbits(value):
    if value >= 0:
        return value.bit_length() + 1
    return (~value).bit_length() + 1


def shift(value, count):
    if count >= 0:
        return value << count
    return value >> -count


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def norm(mantissa, exponent):
    if mantissa == 0:
        return ZERO
    k = nbits(mantissa) - MANTISSA_BITS
    if k >= 0:
        m = mantissa >> k
    else:
        m = mantissa << -k
    e = exponent + k
    if not EXPONENT_MIN <= e <= EXPONENT_MAX:
        raise ExponentRangeError("sfloat exponent %d out of range" % e)
    return SFloat(m, e)


def from_int(value, exponent=0):
    return norm(value, exponent)


def fmul(a, b):
    return norm(a.m * b.m, a.e + b.e)


def fsub(a, b):
    if b.m == 0:
        return a
    if a.m == 0:
        return norm(-b.m, b.e)
    if a.e >= b.e:
        distance = min(a.e - b.e, 31)
        mantissa = (a.m << GUARD_BITS) - ((b.m << GUARD_BITS) >> distance)
        exponent = a.e - GUARD_BITS
    else:
        distance = min(b.e - a.e, 31)
        mantissa = ((a.m << GUARD_BITS) >> distance) - (b.m << GUARD_BITS)
        exponent = b.e - GUARD_BITS
    return norm(mantissa, exponent)


def frecip(a):
    # A zero divisor gives zero because the solver has already flagged the pivot.
    if a.m == 0:
        return ZERO
    quotient = trunc_div(1 << 46, a.m)
    return norm(quotient, -46 - a.e)


def mag_gt(a, b):
    if a.m == 0:
        return False
    if b.m == 0:
        return True
    if a.e != b.e:
        return a.e > b.e
    return abs(a.m) > abs(b.m)


def is_normalized(a):
    if a.m == 0:
        return a.e == 0
    in_range = (1 << 22) <= a.m < (1 << 23) or -(1 << 23) <= a.m < -(1 << 22)
    return in_range and EXPONENT_MIN <= a.e <= EXPONENT_MAX


def to_fraction(a):
    if a.e >= 0:
        return Fraction(a.m << a.e)
    return Fraction(a.m, 1 << -a.e)


def to_fixed(a, fraction_bits):
    value = shift(a.m, a.e + fraction_bits)
    saturated = not FIXED_MIN <= value <= FIXED_MAX
    return value, saturated


# LINEAR SOLVE

Solution = namedtuple("Solution", "x singular order reciprocals")


def solve(matrix):
    n = len(matrix)
    a = [list(row) for row in matrix]
    order = list(range(n))
    reciprocals = []
    singular = False

    # forward elimination
    for k in range(n):
        pivot = k
        for i in range(k + 1, n):
            if mag_gt(a[i][k], a[pivot][k]):
                pivot = i
        if a[pivot][k].m == 0:
            singular = True
            break
        a[k], a[pivot] = a[pivot], a[k]
        order[k], order[pivot] = order[pivot], order[k]
        reciprocals.append(frecip(a[k][k]))
        for i in range(k + 1, n):
            for j in range(k + 1, n + 1):
                a[i][j] = fsub(fmul(a[k][k], a[i][j]), fmul(a[i][k], a[k][j]))

    if singular:
        return Solution(None, True, order, reciprocals)

    # back substitution
    x = [ZERO] * n
    for k in range(n - 1, -1, -1):
        accumulator = a[k][n]
        for j in range(k + 1, n):
            accumulator = fsub(accumulator, fmul(a[k][j], x[j]))
        x[k] = fmul(accumulator, reciprocals[k])
    return Solution(x, False, order, reciprocals)


# POINT WORDS

def point_fields(word):
    return word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3


def point_word(x, y, point_class):
    return (x & 0x3FF) | ((y & 0x3FF) << 10) | ((point_class & 0x3) << 20)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


# INGEST

LidSums = namedtuple("LidSums", "s0 s1 s2 s3 s4 t0 t1 t2 cols3")
Box = namedtuple("Box", "pupil_any xmin xmax ymin ymax")
Ingest = namedtuple("Ingest", "stored overflow upper lower box")


def lid_sums(stored, lid_class):
    sums = [0] * 8
    columns = []
    cols3 = False
    for word in stored:
        x, y, point_class = point_fields(word)
        if point_class != lid_class:
            continue
        u = x - IMAGE_CENTRE
        v = y - IMAGE_CENTRE
        sums[0] += 1
        sums[1] += u
        sums[2] += u * u
        sums[3] += u ** 3
        sums[4] += u ** 4
        sums[5] += v
        sums[6] += u * v
        sums[7] += u * u * v
        if x not in columns:
            if len(columns) < 2:
                columns.append(x)
            else:
                cols3 = True
    return LidSums(*sums, cols3)


def pupil_box(stored):
    xs = []
    ys = []
    for word in stored:
        x, y, point_class = point_fields(word)
        if point_class == CLASS_PUPIL:
            xs.append(x)
            ys.append(y)
    if not xs:
        return Box(False, 0, 0, 0, 0)
    return Box(True, min(xs), max(xs), min(ys), max(ys))


def ingest(points):
    stored = list(points[:MAX_POINTS])
    overflow = len(points) > MAX_POINTS
    return Ingest(stored, overflow, lid_sums(stored, CLASS_UPPER),
                  lid_sums(stored, CLASS_LOWER), pupil_box(stored))


# EYELID FITS

LidFit = namedtuple("LidFit", "valid a_q b_q c_q singular saturated solution")
LID_FRACTION_BITS = (20, 12, 5)


def lid_system(sums):
    rows = [
        [sums.s4, sums.s3, sums.s2, sums.t2],
        [sums.s3, sums.s2, sums.s1, sums.t1],
        [sums.s2, sums.s1, sums.s0, sums.t0],
    ]
    return [[from_int(value, 0) for value in row] for row in rows]


def lid_fit(sums):
    solution = solve(lid_system(sums))
    if solution.singular:
        return LidFit(False, 0, 0, 0, True, False, solution)

    fixed = []
    saturated = False
    for coefficient, fraction_bits in zip(solution.x, LID_FRACTION_BITS):
        value, over = to_fixed(coefficient, fraction_bits)
        fixed.append(value)
        saturated = saturated or over

    if saturated or not sums.cols3:
        return LidFit(False, 0, 0, 0, False, saturated, solution)
    return LidFit(True, fixed[0], fixed[1], fixed[2], False, False, solution)


def lid_curve(lid, u):
    return (((lid.a_q * u) + (lid.b_q << 8)) * u + (lid.c_q << 15)) >> 20


def survives(u, v, upper, lower, margin):
    if upper.valid and v - lid_curve(upper, u) < margin:
        return False
    if lower.valid and lid_curve(lower, u) - v < margin:
        return False
    return True


# FRAME CENTRE AND SCALE

Geometry = namedtuple("Geometry", "cx cy s ext")


def frame_geometry(box):
    if not box.pupil_any:
        return Geometry(IMAGE_CENTRE, IMAGE_CENTRE, 0, 0)
    cx = (box.xmin + box.xmax) >> 1
    cy = (box.ymin + box.ymax) >> 1
    ext = max(box.xmax - cx, cx - box.xmin, box.ymax - cy, cy - box.ymin)
    s = 0
    while ext >= 1 << (s + 4):
        s += 1
    return Geometry(cx, cy, s, ext)


# COMPACTION

def compacted_word(u, v):
    return (u & 0x7FF) | ((v & 0x7FF) << 16)


def compact(stored, geometry, margin, upper, lower):
    survivors = []
    for word in stored:
        x, y, point_class = point_fields(word)
        if point_class != CLASS_PUPIL:
            continue
        if survives(x - IMAGE_CENTRE, y - IMAGE_CENTRE, upper, lower, margin):
            survivors.append((x - geometry.cx, y - geometry.cy))
    return survivors


# LFSR SAMPLING

def lfsr_step(state):
    if state & 1:
        return (state >> 1) ^ LFSR_TAPS
    return state >> 1


def lfsr_draws(seed, count, survivors):
    state = seed if seed != 0 else LFSR_DEFAULT_SEED
    indices = []
    for _ in range(count):
        for _ in range(LFSR_STEPS_PER_DRAW):
            state = lfsr_step(state)
        indices.append((state * survivors) >> 16)
    return indices


# CONIC HYPOTHESIS

Hypothesis = namedtuple("Hypothesis",
                        "accepted coefficients exponent threshold singular solution")
REJECTED = Hypothesis(False, (0, 0, 0, 0, 0, 0), 0, 0, False, None)


def conic_system(samples, s):
    one = from_int(1, 0)
    rows = []
    for u, v in samples:
        us = from_int(u, -s)
        vs = from_int(v, -s)
        rows.append([fmul(us, us), fmul(us, vs), fmul(vs, vs), us, vs, one])
    return rows


def normalize(coefficients):
    exponent = max(c.e for c in coefficients if c.m != 0) + 8
    mantissas = []
    for c in coefficients:
        if c.m == 0:
            mantissas.append(0)
        else:
            mantissas.append(c.m >> (exponent - c.e))
    return tuple(mantissas), exponent


def conic_hypothesis(samples, s, thr_frac):
    solution = solve(conic_system(samples, s))
    if solution.singular:
        return REJECTED._replace(singular=True)

    coefficients = list(solution.x) + [from_int(-1, 0)]
    mantissas, exponent = normalize(coefficients)
    m_a, m_b, m_c = mantissas[0], mantissas[1], mantissas[2]
    if not -128 <= exponent <= 127:
        return REJECTED._replace(solution=solution)
    if m_b * m_b - 4 * m_a * m_c >= 0:
        return REJECTED._replace(solution=solution)

    assert mantissas[5] < 0
    threshold = (-mantissas[5] * thr_frac) >> 12
    return Hypothesis(True, mantissas, exponent, threshold, False, solution)


def hypothesis_word(hypothesis):
    word = 0
    for position, mantissa in enumerate(hypothesis.coefficients):
        word |= (mantissa & 0xFFFF) << (16 * position)
    word |= (hypothesis.exponent & 0xFF) << 96
    word |= (hypothesis.threshold & 0xFFFFF) << 104
    word |= int(hypothesis.accepted) << 124
    return word


def score_word(count, accepted):
    return (count & 0x7FF) | (int(accepted) << 11)


# SCORING

def algebraic_distance(coefficients, u, v, s):
    m_a, m_b, m_c, m_d, m_e, m_f = coefficients
    t1 = ((m_a * u + m_b * v) >> s) + m_d
    t2 = ((m_c * v) >> s) + m_e
    return ((t1 * u + t2 * v) >> s) + m_f


def is_inlier(hypothesis, u, v, s):
    if not hypothesis.accepted:
        return False
    return abs(algebraic_distance(hypothesis.coefficients, u, v, s)) <= hypothesis.threshold


def score(hypothesis, survivors, s):
    return sum(1 for u, v in survivors if is_inlier(hypothesis, u, v, s))


def select(hypotheses, counts):
    best = None
    for index, hypothesis in enumerate(hypotheses):
        if hypothesis.accepted and (best is None or counts[index] > counts[best]):
            best = index
    return best


# CONFIGURATION

Config = namedtuple("Config", "margin blink_threshold thr_frac seed")

CONFIG_RESET = 0x00050004
THRESHOLD_RESET = 0x00000400
SEED_RESET = 0x0000ACE1


def config_from_registers(config=CONFIG_RESET, threshold=THRESHOLD_RESET, seed=SEED_RESET):
    return Config(config & 0xFF, (config >> 16) & 0x7FF, threshold & 0xFFFF, seed & 0xFFFF)


def config_registers(config):
    return ((config.margin & 0xFF) | ((config.blink_threshold & 0x7FF) << 16),
            config.thr_frac & 0xFFFF, config.seed & 0xFFFF)


DEFAULT_CONFIG = config_from_registers()


# RESULT BEATS

def result_beats(frame_number, geometry, upper, lower, blink, overflow, best):
    beat0 = 0
    if best is not None:
        hypothesis, count, index = best
        for position, mantissa in enumerate(hypothesis.coefficients):
            beat0 |= (mantissa & 0xFFFF) << (16 * position)
        beat0 |= (hypothesis.exponent & 0xFF) << 96
        beat0 |= (count & 0x7FF) << 104
        beat0 |= (index & 0x3F) << 115
        beat0 |= 1 << 124
    beat0 |= (geometry.s & 0x7) << 121

    beat1 = geometry.cx & 0x3FF
    beat1 |= (geometry.cy & 0x3FF) << 10
    beat1 |= (upper.a_q & 0xFFFF) << 20
    beat1 |= (upper.b_q & 0xFFFF) << 36
    beat1 |= (upper.c_q & 0xFFFF) << 52
    beat1 |= (lower.a_q & 0xFFFF) << 68
    beat1 |= (lower.b_q & 0xFFFF) << 84
    beat1 |= (lower.c_q & 0xFFFF) << 100
    beat1 |= int(upper.valid) << 116
    beat1 |= int(lower.valid) << 117
    beat1 |= int(blink) << 118
    beat1 |= int(overflow) << 119
    beat1 |= (frame_number & 0xFF) << 120
    return beat0, beat1


def decode_beats(beat0, beat1):
    coefficients = [to_signed(beat0 >> (16 * position), 16) for position in range(6)]
    return {
        "coefficients": coefficients,
        "exponent": to_signed(beat0 >> 96, 8),
        "count": (beat0 >> 104) & 0x7FF,
        "index": (beat0 >> 115) & 0x3F,
        "s": (beat0 >> 121) & 0x7,
        "found": (beat0 >> 124) & 1,
        "cx": beat1 & 0x3FF,
        "cy": (beat1 >> 10) & 0x3FF,
        "upper": [to_signed(beat1 >> offset, 16) for offset in (20, 36, 52)],
        "lower": [to_signed(beat1 >> offset, 16) for offset in (68, 84, 100)],
        "upper_valid": (beat1 >> 116) & 1,
        "lower_valid": (beat1 >> 117) & 1,
        "blink": (beat1 >> 118) & 1,
        "overflow": (beat1 >> 119) & 1,
        "frame_number": (beat1 >> 120) & 0xFF,
    }


# ELLIPSE GEOMETRY

Ellipse = namedtuple("Ellipse", "x y major minor angle")


def ellipse_parameters(coefficients, s, cx, cy):
    # Floating point is fine here because this only judges fits and never has to match the RTL.
    a, b, c, d, e, f = (float(value) for value in coefficients)
    denominator = 4.0 * a * c - b * b
    if denominator <= 0.0:
        return None
    u0 = (b * e - 2.0 * c * d) / denominator
    v0 = (b * d - 2.0 * a * e) / denominator
    f0 = f + (d * u0 + e * v0) / 2.0
    mean = (a + c) / 2.0
    spread = math.hypot((a - c) / 2.0, b / 2.0)
    small, large = mean - spread, mean + spread
    if f0 == 0.0 or -f0 / small <= 0.0 or -f0 / large <= 0.0:
        return None
    scale = float(1 << s)
    major = math.sqrt(-f0 / small) * scale
    minor = math.sqrt(-f0 / large) * scale
    angle = 0.5 * math.atan2(b, a - c) + math.pi / 2.0
    angle = math.atan2(math.sin(2.0 * angle), math.cos(2.0 * angle)) / 2.0
    return Ellipse(cx + u0 * scale, cy + v0 * scale, major, minor, angle)


# FRAME

def frame(points, config=DEFAULT_CONFIG, frame_number=0):
    front = ingest(points)
    upper = lid_fit(front.upper)
    lower = lid_fit(front.lower)
    geometry = frame_geometry(front.box)

    survivors = compact(front.stored, geometry, config.margin, upper, lower)
    count = len(survivors)
    blink = count < max(config.blink_threshold, 5)

    draws = []
    hypotheses = []
    counts = []
    best = None
    if not blink:
        draws = lfsr_draws(config.seed, NUM_HYPOTHESES * POINTS_PER_HYPOTHESIS, count)
        for h in range(NUM_HYPOTHESES):
            indices = draws[POINTS_PER_HYPOTHESIS * h:POINTS_PER_HYPOTHESIS * (h + 1)]
            samples = [survivors[i] for i in indices]
            hypotheses.append(conic_hypothesis(samples, geometry.s, config.thr_frac))
        counts = [score(hypothesis, survivors, geometry.s) for hypothesis in hypotheses]
        best_index = select(hypotheses, counts)
        if best_index is not None:
            best = (hypotheses[best_index], counts[best_index], best_index)

    beat0, beat1 = result_beats(frame_number, geometry, upper, lower, blink,
                                front.overflow, best)
    return {
        "frame_number": frame_number,
        "points": len(front.stored),
        "overflow": front.overflow,
        "upper_sums": front.upper,
        "lower_sums": front.lower,
        "box": front.box,
        "upper": upper,
        "lower": lower,
        "geometry": geometry,
        "survivors": survivors,
        "compacted_words": [compacted_word(u, v) for u, v in survivors],
        "blink": blink,
        "draws": draws,
        "hypotheses": hypotheses,
        "hypothesis_words": [hypothesis_word(h) for h in hypotheses],
        "counts": counts,
        "score_words": [score_word(c, h.accepted) for h, c in zip(hypotheses, counts)],
        "best": best,
        "found": best is not None,
        "beats": (beat0, beat1),
    }


def hypothesis_address(frame_number, score_flag, index):
    return ((frame_number & 1) << 7) | (int(score_flag) << 6) | (index & 0x3F)


# STREAM

def split_frames(beats):
    frames = []
    points = []
    for last, data in beats:
        points.append(data & 0xFFFFFFFF)
        points.append((data >> 32) & 0xFFFFFFFF)
        if last:
            frames.append(points)
            points = []
    return frames, points


def run(frames, config=DEFAULT_CONFIG):
    compacted_memory = [0] * MAX_POINTS
    hypothesis_memory = [0] * 256
    results = []
    for frame_number, points in enumerate(frames):
        result = frame(points, config, frame_number)
        for index, word in enumerate(result["compacted_words"]):
            compacted_memory[index] = word
        if not result["blink"]:
            for index in range(NUM_HYPOTHESES):
                hypothesis_memory[hypothesis_address(frame_number, False, index)] = \
                    result["hypothesis_words"][index]
                hypothesis_memory[hypothesis_address(frame_number, True, index)] = \
                    result["score_words"][index]
        result["compacted_memory"] = list(compacted_memory)
        result["hypothesis_memory"] = list(hypothesis_memory)
        results.append(result)
    return results


def window_words(result):
    words = [len(result["survivors"]), int(not result["blink"])]
    compacted = result["compacted_words"]
    words += compacted + [0] * (MAX_POINTS - len(compacted))
    if result["blink"]:
        words += [0] * (4 * NUM_HYPOTHESES + NUM_HYPOTHESES)
        return words
    for word in result["hypothesis_words"]:
        words += [(word >> (32 * part)) & 0xFFFFFFFF for part in range(4)]
    words += [word & 0xFFFFFFFF for word in result["score_words"]]
    return words


# FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_beats(path):
    return [(word >> 64, word & ((1 << 64) - 1)) for word in read_hex(path)]


def describe(result):
    fields = decode_beats(*result["beats"])
    geometry = result["geometry"]
    lines = [
        "frame %d: points %d%s survivors %d blink %d found %d" % (
            result["frame_number"], result["points"],
            " (overflow)" if result["overflow"] else "",
            len(result["survivors"]), result["blink"], result["found"]),
        "  centre (%d, %d) s %d  upper %s %s  lower %s %s" % (
            geometry.cx, geometry.cy, geometry.s,
            "valid" if result["upper"].valid else "invalid", fields["upper"],
            "valid" if result["lower"].valid else "invalid", fields["lower"]),
    ]
    if result["found"]:
        lines.append("  best %d count %d X %d coefficients %s" % (
            fields["index"], fields["count"], fields["exponent"], fields["coefficients"]))
    lines.append("  beat0 %032x" % result["beats"][0])
    lines.append("  beat1 %032x" % result["beats"][1])
    return "\n".join(lines)


def describe_detail(result):
    lines = []
    for name in ("upper", "lower"):
        sums = result[name + "_sums"]
        fit = result[name]
        lines.append("  %s sums %s" % (name, " ".join(
            "%s=%d" % (field, value) for field, value in zip(sums._fields, sums))))
        lines.append("  %s fit singular %d saturated %d a_q %d b_q %d c_q %d" % (
            name, fit.singular, fit.saturated, fit.a_q, fit.b_q, fit.c_q))
    box = result["box"]
    lines.append("  box x %d..%d y %d..%d%s" % (box.xmin, box.xmax, box.ymin, box.ymax,
                                                "" if box.pupil_any else " (no pupil points)"))
    for index, word in enumerate(result["hypothesis_words"]):
        draws = result["draws"][POINTS_PER_HYPOTHESIS * index:POINTS_PER_HYPOTHESIS * (index + 1)]
        lines.append("  hypothesis %2d draws %s word %032x score %03x" % (
            index, draws, word, result["score_words"][index]))
    return "\n".join(lines)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Getxo-ETE reference model")
    parser.add_argument("--beats", required=True, help="beat file (65-bit hex words)")
    parser.add_argument("--meta", help="meta file giving CONFIG, THRESHOLD and SEED")
    parser.add_argument("--config", type=lambda text: int(text, 0), default=CONFIG_RESET)
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=THRESHOLD_RESET)
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=SEED_RESET)
    parser.add_argument("--hex", action="store_true", help="print result words only")
    parser.add_argument("--detail", action="store_true",
                        help="also print lid sums, lid fits and hypothesis words")
    options = parser.parse_args(arguments)

    if options.meta:
        meta = read_hex(options.meta)
        config = config_from_registers(meta[2], meta[3], meta[4])
    else:
        config = config_from_registers(options.config, options.threshold, options.seed)

    frames, leftover = split_frames(read_beats(options.beats))
    for result in run(frames, config):
        if options.hex:
            print("%032x" % result["beats"][0])
            print("%032x" % result["beats"][1])
        else:
            print(describe(result))
            if options.detail:
                print(describe_detail(result))
    if leftover:
        print("warning: %d points after the last pt_tlast beat were ignored" % len(leftover),
              file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
