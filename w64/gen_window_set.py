#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))
import ete_model as model  # noqa: E402
import gen_cases as cases  # noqa: E402

DEFAULT_OUTPUT = os.path.join(REPOSITORY, "w64", "cases")
SET_NAME = "odd"

# Limits of the testbench (getxo_ete_tb, CASE STORAGE)
MAX_BEATS = 65536
MAX_FRAMES = 4096
MAX_WINDOW = 65536

Pupil = cases.Pupil
Lid = cases.Lid


# FRAMES

def words_of(points, point_class):
    return [model.point_word(x, y, point_class) for x, y in points]


def lid_cut_frame(rng, kept, cut, x, y, survivor_at=None):
    # A valid upper lid at y - 40 with pupil points well above it, which widen the box but
    # never survive, so that the survivors have nonzero frame-centred coordinates.
    upper = Lid(x, y - 40.0, 0.002, 90.0, 14, 0.5)
    others = cases.lid_words(rng, upper, None)
    for _ in range(cut):
        others.append(model.point_word(round(x + rng.uniform(-60.0, 60.0)),
                                       round(y - 40.0 - rng.uniform(25.0, 60.0)), model.CLASS_PUPIL))
    survivors = [model.point_word(round(x + rng.uniform(-50.0, 50.0)), round(y + rng.uniform(0.0, 50.0)),
                                  model.CLASS_PUPIL) for _ in range(kept)]
    if (len(others) + kept) % 2:
        others.append(cases.filler(rng))
    if survivor_at == "last":
        rng.shuffle(others)
        return others + survivors
    if survivor_at == "first":
        rng.shuffle(others)
        return survivors + others
    words = others + survivors
    rng.shuffle(words)
    return words


def full_frame(rng):
    pupil = Pupil(540.0, 470.0, 95.0, 72.0, 0.35, 1023, 0.7)
    words = cases.eye_words(rng, cases.eye(pupil))
    words.insert(rng.randrange(len(words) + 1), cases.filler(rng))
    return words


def two_column_lid_frame(rng):
    # Six upper lid points in two columns leave the lid invalid, so it bounds nothing.
    pupil = Pupil(600.0, 420.0, 22.0, 17.0, 0.4, 3, 0.0)
    words = words_of(cases.sparse_ellipse(pupil, 3), model.CLASS_PUPIL)
    for column in (570, 640):
        words += [model.point_word(column, 430 + rng.randrange(-2, 3), model.CLASS_UPPER) for _ in range(3)]
    rng.shuffle(words)
    return cases.pad_even(rng, words)


def eye_frame(rng, config):
    pupil = Pupil(455.0, 560.0, 70.0, 56.0, -0.5, 680, 0.6)
    upper = Lid(460.0, 540.0, 0.0022, 200.0, 40, 0.6)
    lower = Lid(450.0, 625.0, 0.0022, 200.0, 40, 0.6)
    words = cases.pad_even(rng, cases.eye_words(rng, cases.eye(pupil, upper, lower, 20, 3)))

    # An even count gets one more pupil point at the box centre, which moves neither box nor
    # lids, and a class 3 point to keep the frame whole beats.
    result = model.frame(words, config)
    if len(result["survivors"]) % 2 == 0:
        geometry = result["geometry"]
        extra = [model.point_word(geometry.cx, geometry.cy, model.CLASS_PUPIL), cases.filler(rng)]
        for word in extra:
            words.insert(rng.randrange(len(words) + 1), word)
    return words


def ellipse_frame(rng, count):
    pupil = Pupil(500.0, 500.0, 36.0, 28.0, 0.25, count, 0.0)
    return cases.pad_even(rng, words_of(cases.sparse_ellipse(pupil, count), model.CLASS_PUPIL))


def lidded_ellipse_frame(rng, count, cut):
    pupil = Pupil(520.0, 560.0, 34.0, 27.0, -0.2, count, 0.0)
    words = words_of(cases.sparse_ellipse(pupil, count), model.CLASS_PUPIL)
    words += cases.lid_words(rng, Lid(520.0, 505.0, 0.002, 90.0, 16, 0.5), None)
    words += [model.point_word(round(520.0 + rng.uniform(-50.0, 50.0)), round(470.0 - rng.uniform(0.0, 30.0)),
                               model.CLASS_PUPIL) for _ in range(cut)]
    rng.shuffle(words)
    return cases.pad_even(rng, words)


# SET

def odd_set():
    rng = random.Random(6401)
    config = model.Config(margin=4, blink_threshold=5, thr_frac=0x500, seed=0x3C5A)
    recipes = [
        ("One survivor as the last raw point, five pupil points cut by the upper lid",
         lambda: lid_cut_frame(rng, 1, 5, 480.0, 520.0, "last")),
        ("1,023 pupil points without lids and one class 3 point", lambda: full_frame(rng)),
        ("Three pupil points under an upper lid in two columns", lambda: two_column_lid_frame(rng)),
        ("Eye with both lids and outliers", lambda: eye_frame(rng, config)),
        ("Five pupil points on an ellipse, at the blink threshold", lambda: ellipse_frame(rng, 5)),
        ("Nine pupil points on an ellipse below a valid upper lid that cuts four",
         lambda: lidded_ellipse_frame(rng, 9, 4)),
        ("One survivor as the first raw point, twelve pupil points cut by the upper lid",
         lambda: lid_cut_frame(rng, 1, 12, 600.0, 610.0, "first")),
    ]
    frames = []
    content = []
    for text, build in recipes:
        frames.append(build())
        content.append(text)
    purpose = "frames with odd survivor counts (1, 3, 5, 9, 1,023 and one between 300 and 700) with the window contents"
    return cases.CaseSet(SET_NAME, purpose, config, frames, True, [None] * len(frames)), content


def check_set(case_set, beats, results):
    counts = [len(result["survivors"]) for result in results]
    for index, count in enumerate(counts):
        assert count % 2 == 1, "frame %d has %d survivors" % (index, count)
    assert 1 in counts and 1023 in counts, counts
    assert any(300 <= count <= 700 for count in counts), counts
    assert any(not result["blink"] and count < 1023 for result, count in zip(results, counts)), counts

    # The window check appends an empty frame of two beats. Every frame needs two beats or more,
    # because the check waits for the first beat of each next frame while holding its last one.
    frames = len(case_set.frames)
    assert len(beats) + 2 <= MAX_BEATS and frames + 1 <= MAX_FRAMES, (len(beats), frames)
    assert frames * cases.WINDOW_WORDS <= MAX_WINDOW, frames
    assert all(len(points) >= 4 and len(points) % 2 == 0 for points in case_set.frames)
    assert not any(result["overflow"] for result in results)
    return counts


# README

README_HEAD = """Odd survivor cases
==================

The set ``odd`` drives the point window of getxo_ete_w64 with survivor counts that do not fill a
64-bit compacted word. Its files are written by ``w64/gen_window_set.py`` from fixed seeds, with
the eye model of ``model/gen_cases.py`` and the reference model in ``model/ete_model.py``. Run
``python3 w64/gen_window_set.py`` from the repository root to write them again. The generator
stops with an error unless every frame has an odd survivor count, 1 and 1,023 are among them, and
the set fits the storage of the testbench.

The files have the format of ``tests/cases`` and are read by the same testbench, with
``+test=window +window_set=odd +cases=w64/cases``. The set runs with CONFIG 0x%08X, THRESHOLD
0x%08X and SEED 0x%08X, in %d beats.

Frames
------

"""

FRAME_TABLE = """.. list-table::
   :header-rows: 1

   * - Frame
     - Beats
     - Points
     - Survivors
     - Upper valid
     - Lower valid
     - Blink
     - Found
     - Content
"""


def write_readme(directory, case_set, beats, results, content):
    registers = model.config_registers(case_set.config)
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(README_HEAD % (registers + (len(beats),)))
        handle.write(FRAME_TABLE)
        rows = []
        for result, points, text in zip(results, case_set.frames, content):
            flags = (result["upper"].valid, result["lower"].valid, result["blink"], result["found"])
            rows.append([result["frame_number"], len(points) // 2, result["points"],
                         len(result["survivors"])] + [int(flag) for flag in flags] + [text])
        cases.table_rows(handle, rows)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="write the odd survivor window set of getxo_ete_w64")
    parser.add_argument("--out", default=DEFAULT_OUTPUT, help="output folder")
    options = parser.parse_args(arguments)
    os.makedirs(options.out, exist_ok=True)

    case_set, content = odd_set()
    beats, results = cases.write_set(options.out, case_set)
    counts = check_set(case_set, beats, results)
    write_readme(options.out, case_set, beats, results, content)

    print("%s: %d frames, %d beats" % (case_set.name, len(case_set.frames), len(beats)))
    for result, count in zip(results, counts):
        print("  frame %d: points %4d survivors %4d blink %d found %d upper %d lower %d" % (
            result["frame_number"], result["points"], count, result["blink"], result["found"],
            result["upper"].valid, result["lower"].valid))
    return 0


if __name__ == "__main__":
    sys.exit(main())
