#!/usr/bin/env python3
"""Writes the model's stream test vectors into tests/cases/."""

import argparse
import filecmp
import math
import pathlib
import random
import sys
import tempfile

import css_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES_PATH = REPOSITORY / "tests" / "cases"
WIDTH = model.STRIPE_WIDTH
FULL = model.INPUT_MAX
SUFFIXES = ("coef", "in", "out", "len", "errors")


class Source:
    """Seeded pixel source; only getrandbits and random are used, whose sequences are stable."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def below(self, limit):
        bits = max(1, (limit - 1).bit_length())
        while True:
            value = self.generator.getrandbits(bits)
            if value < limit:
                return value

    def uniform(self):
        return self.generator.random()

    def component(self):
        return self.below(FULL + 1)

    def light(self):
        # Log-uniform over the 18-bit range, as most video sits far below full scale
        return min(FULL, int(2.0 ** (18.0 * self.uniform())) - 1)

    def colour(self):
        return (self.light(), self.light(), self.light())


def blank_rows(height):
    return [[(0, 0, 0)] * WIDTH for _ in range(height)]


# Stripe contents

def random_stripe(source, height, uniform_share=0.25):
    rows = blank_rows(height)
    for r in range(height):
        for x in range(WIDTH):
            if source.uniform() < uniform_share:
                rows[r][x] = (source.component(), source.component(), source.component())
            else:
                rows[r][x] = source.colour()
    return rows


def gradient_stripe(height):
    rows = blank_rows(height)
    for r in range(height):
        for x in range(WIDTH):
            position = (x + WIDTH * r) / (WIDTH * height - 1)
            red = int(FULL * position ** 2.4)
            green = int(FULL * (1 - position) ** 3.0)
            blue = int(FULL * (0.5 + 0.5 * math.sin(6.0 * position)) ** 4)
            if r % 6 == 5:
                level = int(FULL * (x / (WIDTH - 1)) ** 3)
                red = green = blue = level
            rows[r][x] = (red, green, blue)
    return rows


def smooth_stripe(source, height):
    rows = blank_rows(height)
    phases = [source.uniform() * 6.283 for _ in range(6)]
    for r in range(height):
        for x in range(WIDTH):
            colour = []
            for c in range(3):
                level = 0.5 + 0.25 * math.sin(0.31 * x + phases[c]) + 0.25 * math.sin(0.23 * r + phases[c + 3])
                colour.append(min(FULL, int(2.0 ** (18.0 * level)) - 1))
            rows[r][x] = tuple(colour)
    return rows


def mixed_stripe(source, height):
    rows = random_stripe(source, height, uniform_share=0.1)
    for r in range(height):
        for x in range(WIDTH):
            block = (r // 4 + x // 8) % 5
            if block == 0:
                rows[r][x] = (FULL, FULL, FULL)
            elif block == 1:
                rows[r][x] = (0, 0, 0)
            elif block == 2 and (r + x) % 3 == 0:
                saturated = [0, 0, 0]
                saturated[(r + x) % 3 if (r + x) % 2 else x % 3] = FULL
                rows[r][x] = tuple(saturated)
    return rows


def extreme_stripe(source, height, variant):
    rows = blank_rows(height)
    for r in range(height):
        for x in range(WIDTH):
            kind = (x + 3 * r + variant) % 8
            channel = (x // 8 + r) % 3
            if kind == 0:
                pixel = (0, 0, 0)
            elif kind == 1:
                pixel = (FULL, FULL, FULL)
            elif kind in (2, 3):
                small = 0 if kind == 2 else source.below(64)
                components = [small, small if kind == 3 else 0, 0]
                components.insert(channel, FULL)
                pixel = tuple(components[:3])
            elif kind == 4:
                level = (FULL * x) // (WIDTH - 1)
                pixel = (level, level, level)
            elif kind == 5:
                level = min(FULL, (1 << (x % 19)) - 1 + r)
                pixel = (level, level, level)
            elif kind == 6:
                components = [FULL, FULL, FULL]
                components[channel] = 0
                pixel = tuple(components)
            else:
                pixel = (source.below(4), source.below(4), source.below(4))
            rows[r][x] = pixel
    return rows


def grey_ramp_stripe(height):
    rows = blank_rows(height)
    total = WIDTH * height
    for r in range(height):
        for x in range(WIDTH):
            position = x + WIDTH * r
            level = min(FULL, int(2.0 ** (18.0 * position / (total - 1))) - 1)
            rows[r][x] = (level, level, level)
    return rows


# Beats

def stripe_beats(rows, last=True):
    pixels = [pixel for row in rows for pixel in row]
    beats = []
    for position, (red, green, blue) in enumerate(pixels):
        user = 1 if position == 0 else 0
        end = 1 if last and position == len(pixels) - 1 else 0
        beats.append(model.pack_input(user, end, red, green, blue))
    return beats


def pixel_beats(pixels, first_user=1, last_at=None):
    beats = []
    for position, (red, green, blue) in enumerate(pixels):
        user = first_user if position == 0 else 0
        end = 1 if position == last_at else 0
        beats.append(model.pack_input(user, end, red, green, blue))
    return beats


def flatten(rows):
    return [pixel for row in rows for pixel in row]


# Cases

def case_workload():
    source = Source(2020)
    height = 24
    beats = []
    beats += stripe_beats(random_stripe(source, height))
    beats += stripe_beats(gradient_stripe(height))
    beats += stripe_beats(smooth_stripe(source, height))
    beats += stripe_beats(mixed_stripe(source, height))
    return "bt2020", beats


def case_bt709():
    source = Source(709)
    beats = stripe_beats(random_stripe(source, 8))
    beats += stripe_beats(mixed_stripe(source, 8))
    return "bt709", beats


def case_extremes():
    source = Source(7)
    beats = []
    beats += stripe_beats(extreme_stripe(source, 2, 0))
    beats += stripe_beats(extreme_stripe(source, 4, 1))
    beats += stripe_beats(extreme_stripe(source, 6, 2))
    beats += stripe_beats(grey_ramp_stripe(4))
    return "bt2020", beats


def case_framing():
    source = Source(1)
    beats = []

    # Beats before the first tuser, directly after reset: discarded, not counted
    beats += pixel_beats(flatten(random_stripe(source, 1))[:5], first_user=0)

    # Early tlast inside row 2, padded to four rows
    pixels = flatten(random_stripe(source, 3))[:2 * WIDTH + 11]
    beats += pixel_beats(pixels, last_at=len(pixels) - 1)

    # Discarded run between stripes, one error, one beat of it with tlast
    stray = pixel_beats(flatten(random_stripe(source, 1))[:3], first_user=0)
    stray[1] = (0, 1, stray[1][2])
    beats += stray

    # Early tlast at the end of an even row, padded by one row
    pixels = flatten(random_stripe(source, 3))
    beats += pixel_beats(pixels, last_at=len(pixels) - 1)

    # tuser inside a row pair: the open stripe is padded to four rows
    pixels = flatten(random_stripe(source, 4))[:3 * WIDTH + 7]
    beats += pixel_beats(pixels)

    # tuser exactly at a row-pair boundary without tlast: no padding
    beats += pixel_beats(flatten(mixed_stripe(source, 2)))

    # tuser and tlast on one beat: a one-pixel stripe padded to two rows
    beats.append(model.pack_input(1, 1, FULL, 1000, 20))

    # Clean stripe
    beats += stripe_beats(random_stripe(source, 4))
    return "bt2020", beats


def case_commit_inputs():
    source = Source(42)
    beats = []
    beats += stripe_beats(random_stripe(source, 8))
    beats += stripe_beats(smooth_stripe(source, 8))
    beats += stripe_beats(mixed_stripe(source, 8))
    return beats


def build_cases():
    cases = {}
    for name, function in (("workload", case_workload), ("bt709", case_bt709),
                           ("extremes", case_extremes), ("framing", case_framing)):
        standard, beats = function()
        cases[name] = (standard, beats)
    commit_beats = case_commit_inputs()
    cases["commit_a"] = ("bt2020", commit_beats)
    cases["commit_b"] = ("bt709", commit_beats)
    return cases


def write_case(folder, name, standard, beats):
    registers = model.default_coefficients(standard)
    output, errors = model.process_stream(registers, beats)

    lines = {
        "coef": [f"{value:04x}" for value in registers],
        "in": [f"{(last << 55) | (user << 54) | data:014x}" for user, last, data in beats],
        "out": [f"{(last << 42) | (user << 40) | data:011x}" for last, user, data in output],
        "len": [f"{len(beats):x}", f"{len(output):x}"],
        "errors": [f"{errors:x}"],
    }
    for suffix in SUFFIXES:
        (folder / f"{name}.{suffix}").write_text("\n".join(lines[suffix]) + "\n")
    return len(beats), len(output), errors


def generate(folder, verbose=True):
    folder.mkdir(parents=True, exist_ok=True)
    for name, (standard, beats) in build_cases().items():
        inputs, outputs, errors = write_case(folder, name, standard, beats)
        if verbose:
            print(f"{name:10s} {standard:7s} input beats {inputs:5d}  output beats {outputs:5d}  framing errors {errors}")


def check(folder):
    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch)
        generate(fresh, verbose=False)
        failures = []
        for path in sorted(fresh.iterdir()):
            committed = folder / path.name
            if not committed.is_file():
                failures.append(f"{committed} is missing")
            elif not filecmp.cmp(path, committed, shallow=False):
                failures.append(f"{committed} differs from the generator's output")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: every vector file in {folder} matches the generator")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Generate the stream test vectors.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and fail on any difference")
    parser.add_argument("--output", type=pathlib.Path, default=CASES_PATH)
    arguments = parser.parse_args()

    if arguments.check:
        return check(arguments.output)
    generate(arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
