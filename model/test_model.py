#!/usr/bin/env python3
"""Checks the bit-exact model against floating-point transfer functions and reports value widths."""

import argparse
import math
import pathlib
import random
import sys

import css_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
WIDTHS_PATH = REPOSITORY / "build" / "model" / "widths.txt"

M1 = 2610 / 16384
M2 = 2523 / 4096 * 128
C1 = 3424 / 4096
C2 = 2413 / 4096 * 32
C3 = 2392 / 4096 * 32

# Error bounds, set just above the worst seen with the committed tables and seeds
BOUNDS = {
    # Each entry is the curve rounded to its unit, so half a unit
    "pq_inverse_entries": 0.500001,
    "eotf_entries": 0.500001,

    # Interpolation, exhaustive (measured 0.2153 codes, 0.3250 codes, 1.585%, 1.09 units)
    "pq_inverse_worst": 0.22,
    "eotf_code_worst": 0.33,
    "eotf_relative_worst": 0.016,
    "eotf_dark_worst": 1.5,

    # Front end: output rounding (1/2 code, 1/8 code, 1/2 unit) plus the PQ inverse error
    "front_luma_worst": 0.70,
    "front_chroma_worst": 0.25,
    "target_worst": 0.501,

    # The chord lies above the convex EOTF, so the model can settle one code lower, two where a
    # clipped component leaves little slope (measured 2 and 0.051)
    "engine_worst": 2,
    "engine_mean": 0.08,

    # Whole chain: 10-bit chroma moves R' and B' by up to 0.94 code, plus the engine (measured 2 and 0.151)
    "luma_worst": 3,
    "luma_mean": 0.2,
}


def pq_inverse_float(light):
    powered = light ** M1
    return ((C1 + C2 * powered) / (1 + C3 * powered)) ** M2


def pq_float(signal):
    if signal <= 0:
        return 0.0
    root = signal ** (1 / M2)
    numerator = max(root - C1, 0.0)
    return (numerator / (C2 - C3 * root)) ** (1 / M1)


def signed_bits(low, high):
    bits = 1
    while not (-(1 << (bits - 1)) <= low and high < (1 << (bits - 1))):
        bits += 1
    return bits


def value_bits(low, high):
    return signed_bits(low, high) if low < 0 else max(1, high.bit_length())


class Results:
    def __init__(self):
        self.failures = []

    def report(self, name, value, unit="codes", detail=""):
        bound = BOUNDS[name]
        verdict = "ok" if value <= bound else "FAIL"
        print(f"  {name:22s} {value:12.6f} {unit:8s} bound {bound:<8g} {verdict}  {detail}")
        if value > bound:
            self.failures.append(name)


# Checks

def check_table_entries(results):
    print("Table entries against the floating-point curves, segment ends included")
    worst_inverse = (0.0, 0)
    for index in range(144):
        octave, segment = divmod(index, 8)
        step = 2.0 ** (octave - 3)
        start = (8 + segment) * step
        ends = ((model.TABLES["PQI_BASE"][index], start),
                (model.TABLES["PQI_BASE"][index] + model.TABLES["PQI_DELTA"][index], start + step))
        for value, position in ends:
            error = abs(value - 32 * 1023 * pq_inverse_float(position / 2 ** 18))
            if error > worst_inverse[0]:
                worst_inverse = (error, index)
    worst_eotf = (0.0, 0)
    for index in range(128):
        ends = [(model.TABLES["EOTF_BASE"][index], 8 * index),
                (model.TABLES["EOTF_BASE"][index] + model.TABLES["EOTF_DELTA"][index], 8 * index + 8)]
        if index == 127:
            # The last segment is bent to read full scale at code 1023
            ends[1] = (model.eotf(32736), 1023)
        for value, code in ends:
            error = abs(value - 2 ** 24 * pq_float(code / 1023))
            if error > worst_eotf[0]:
                worst_eotf = (error, index)
    results.report("pq_inverse_entries", worst_inverse[0], unit="1/32 code", detail=f"at entry {worst_inverse[1]}")
    results.report("eotf_entries", worst_eotf[0], unit="2^-24 FS", detail=f"at entry {worst_eotf[1]}")


def check_pq_inverse(results):
    print("PQ inverse EOTF, every 18-bit input")
    worst = 0.0
    worst_input = 0
    for component in range(1, model.INPUT_MAX + 1):
        error = abs(model.pq_inverse(component) / 32 - 1023 * pq_inverse_float(component / 2 ** 18))
        if error > worst:
            worst = error
            worst_input = component
    exact = 1023 * pq_inverse_float(worst_input / 2 ** 18)
    results.report("pq_inverse_worst", worst,
                   detail=f"at input {worst_input} (model {model.pq_inverse(worst_input) / 32:.4f}, curve {exact:.4f})")
    zero_error = model.pq_inverse(0) / 32 - 1023 * pq_inverse_float(0.0)
    print(f"  input 0 maps to 0, the curve gives {-zero_error:.4f} codes (outside the table by definition)")


def check_eotf(results):
    print("PQ EOTF interpolation, every engine input v = 0 .. 32736")
    smallest_input = 2.0 ** -18
    worst = {"code": (0.0, 0), "relative": (0.0, 0), "dark": (0.0, 0)}
    for signal in range(model.SIGNAL_MAX + 1):
        light = model.eotf(signal) / 2 ** 24
        exact = pq_float(signal / 32 / 1023)
        if exact < smallest_input:
            error = abs(light - exact) * 2 ** 24
            if error > worst["dark"][0]:
                worst["dark"] = (error, signal)
            continue
        code_error = abs(1023 * pq_inverse_float(light) - signal / 32)
        relative = abs(light - exact) / exact
        if code_error > worst["code"][0]:
            worst["code"] = (code_error, signal)
        if relative > worst["relative"][0]:
            worst["relative"] = (relative, signal)
    above = "light at or above 2^-18 of full scale (code 41.75 up)"
    results.report("eotf_code_worst", worst["code"][0],
                   detail=f"at v = {worst['code'][1]} (code {worst['code'][1] / 32:.3f}), {above}")
    results.report("eotf_relative_worst", worst["relative"][0], unit="relative",
                   detail=f"at v = {worst['relative'][1]} (code {worst['relative'][1] / 32:.3f}), {above}")
    results.report("eotf_dark_worst", worst["dark"][0], unit="2^-24 FS",
                   detail=f"at v = {worst['dark'][1]}, below 2^-18 of full scale")
    top = model.eotf(model.SIGNAL_MAX)
    print(f"  v = 32736 (code 1023) gives {top}, {top - 2 ** 24:+d} against 2^24 "
          f"({(top - 2 ** 24) / 2 ** 24:+.5f} relative), the chord of the last segment")


def float_front(red, green, blue, kr, kb, weights=None):
    kg = 1 - kr - kb
    signals = [pq_inverse_float(c / 2 ** 18) if c else 0.0 for c in (red, green, blue)]
    luma = kr * signals[0] + kg * signals[1] + kb * signals[2]
    chroma_blue = (signals[2] - luma) / (2 * (1 - kb))
    chroma_red = (signals[0] - luma) / (2 * (1 - kr))
    weight_red, weight_green, weight_blue = weights if weights else (kr, kg, kb)
    target = (weight_red * red + weight_green * green + weight_blue * blue) / 2 ** 18
    return luma, chroma_blue, chroma_red, target


def random_pixels(generator, count):
    pixels = []
    for _ in range(count):
        pixel = []
        for _ in range(3):
            choice = generator.random()
            if choice < 0.05:
                pixel.append(0)
            elif choice < 0.10:
                pixel.append(model.INPUT_MAX)
            elif choice < 0.40:
                pixel.append(generator.getrandbits(18))
            else:
                pixel.append(min(model.INPUT_MAX, int(2.0 ** (18.0 * generator.random())) - 1))
        pixels.append(tuple(pixel))
    return pixels


def check_front(results, generator):
    print("Front end against a floating-point matrix, 20,000 pixels per coefficient set")
    worst = {"luma": (0.0, None), "chroma": (0.0, None), "target": (0.0, None)}
    for standard in ("bt2020", "bt709"):
        kr, kb = model.KR_KB[standard]
        registers = model.default_coefficients(standard)
        coefficients = model.Coefficients(registers)
        weights = tuple(value / 65536 for value in registers[13:16])
        print(f"  {standard} weights W_R + W_G + W_B = {sum(registers[13:16])} (65536 is unity gain)")
        for pixel in random_pixels(generator, 20000):
            luma, chroma_blue, chroma_red, target = model.front_end(*pixel, coefficients)
            f_luma, f_blue, f_red, _ = float_front(*pixel, kr, kb)
            f_target = float_front(*pixel, kr, kb, weights)[3]
            errors = {
                "luma": abs(luma - 1023 * f_luma),
                "chroma": max(abs(chroma_blue / 4 - (512 + 1023 * f_blue)),
                              abs(chroma_red / 4 - (512 + 1023 * f_red))),
                "target": abs(target - f_target * 2 ** 24),
            }
            for name, error in errors.items():
                if error > worst[name][0]:
                    worst[name] = (error, (standard, pixel))
    results.report("front_luma_worst", worst["luma"][0], detail=f"{worst['luma'][1]} (includes rounding to a code)")
    results.report("front_chroma_worst", worst["chroma"][0], detail=f"{worst['chroma'][1]} (quarter-code output)")
    results.report("target_worst", worst["target"][0], unit="2^-24 FS", detail=f"{worst['target'][1]} (against the programmed weights)")


def float_bisection(target, chroma_blue, chroma_red, kr, kb, weights=None):
    kg = 1 - kr - kb
    weight_red, weight_green, weight_blue = weights if weights else (kr, kg, kb)
    offset_red = 2 * (1 - kr) * chroma_red
    offset_green = -2 * kb * (1 - kb) / kg * chroma_blue - 2 * kr * (1 - kr) / kg * chroma_red
    offset_blue = 2 * (1 - kb) * chroma_blue
    return float_bisection_offsets(target, (offset_red, offset_green, offset_blue),
                                   (weight_red, weight_green, weight_blue), half_code=0.5)


def float_bisection_offsets(target, offsets, weights, half_code=0.0):
    code = 0
    for bit in range(9, -1, -1):
        candidate = code | (1 << bit)
        luma = (candidate - half_code) / 1023
        light = 0.0
        for offset, weight in zip(offsets, weights):
            light += weight * pq_float(min(max(luma + offset, 0.0), 1.0))
        if light <= target:
            code = candidate
    return code


def float_stripe_chroma(pixels, kr, kb):
    """Upsampled Cb and Cr (normalized) and targets per pixel, with the model's filters in floating point."""
    height = len(pixels)
    fronts = [[float_front(*pixel, kr, kb) for pixel in row] for row in pixels]
    result = []
    for component in (1, 2):
        decimated = []
        for n in range(height // 2):
            row = []
            for m in range(16):
                total = 0.0
                for r in (2 * n, 2 * n + 1):
                    left = fronts[r][2 * m - 1][component] if m > 0 else fronts[r][0][component]
                    total += left + 2 * fronts[r][2 * m][component] + fronts[r][2 * m + 1][component]
                row.append(total / 8)
            decimated.append(row)
        upsampled = []
        for r in range(height):
            n = r // 2
            if r % 2 == 0:
                far = decimated[n - 1] if n > 0 else decimated[0]
            else:
                far = decimated[n + 1] if n + 1 < height // 2 else decimated[-1]
            vertical = [(3 * a + b) / 4 for a, b in zip(decimated[n], far)]
            row = []
            for x in range(32):
                m = x // 2
                if x % 2 == 0:
                    row.append(vertical[m])
                else:
                    right = vertical[m + 1] if m < 15 else vertical[15]
                    row.append((vertical[m] + right) / 2)
            upsampled.append(row)
        result.append(upsampled)
    targets = [[front[3] for front in row] for row in fronts]
    return result[0], result[1], targets


def random_stripe(generator, height):
    pixels = random_pixels(generator, 32 * height)
    rows = [pixels[i:i + 32] for i in range(0, len(pixels), 32)]
    # Half the stripes are smooth, where chroma subsampling loses little
    if generator.random() < 0.5:
        base = [generator.random() for _ in range(6)]
        for r in range(height):
            for x in range(32):
                rows[r][x] = tuple(
                    min(model.INPUT_MAX, int(2.0 ** (18.0 * (0.15 + 0.7 * base[c] + 0.1 * math.sin(0.2 * x + r * base[c + 3]))))
                        - 1) for c in range(3))
    return rows


def check_luma(results, generator, stripes):
    print(f"Luma adjustment, {stripes} stripes of 8 rows ({stripes * 256} pixels) per coefficient set")
    engine_differences = []
    luma_differences = []
    worst_luma = (0, None)
    worst_engine = (0, None)
    for standard in ("bt2020", "bt709"):
        kr, kb = model.KR_KB[standard]
        registers = model.default_coefficients(standard)
        coefficients = model.Coefficients(registers)
        weights = tuple(value / 65536 for value in registers[13:16])
        for _ in range(stripes):
            pixels = random_stripe(generator, 8)
            luma, _, _, contexts = model.adjust_stripe(pixels, coefficients)
            float_blue, float_red, float_targets = float_stripe_chroma(pixels, kr, kb)
            for r in range(8):
                for x in range(32):
                    target, offsets = contexts[r][x]
                    engine_code = float_bisection_offsets(target / 2 ** 24,
                                                          tuple(value / 32 / 1023 for value in offsets), weights)
                    difference = abs(luma[r][x] - engine_code)
                    engine_differences.append(difference)
                    if difference > worst_engine[0]:
                        worst_engine = (difference, (standard, pixels[r][x]))

                    float_code = float_bisection(float_targets[r][x], float_blue[r][x], float_red[r][x], kr, kb)
                    difference = abs(luma[r][x] - float_code)
                    luma_differences.append(difference)
                    if difference > worst_luma[0]:
                        worst_luma = (difference, (standard, pixels[r][x], luma[r][x], float_code))
    engine_mean = sum(engine_differences) / len(engine_differences)
    luma_mean = sum(luma_differences) / len(luma_differences)
    histogram = {}
    for difference in luma_differences:
        histogram[difference] = histogram.get(difference, 0) + 1
    results.report("engine_worst", worst_engine[0],
                   detail=f"{worst_engine[1]}, model engine against a float bisection on the same offsets")
    results.report("engine_mean", engine_mean)
    results.report("luma_worst", worst_luma[0], detail=f"{worst_luma[1]} (pixel, model, float)")
    results.report("luma_mean", luma_mean, detail="whole chain against float chroma and float bisection")
    print(f"  code difference histogram {dict(sorted(histogram.items()))}")


def framing_beats(count, user=1, last_at=None, level=5):
    beats = []
    for position in range(count):
        first = user if position == 0 else 0
        end = 1 if position == last_at else 0
        beats.append(model.pack_input(first, end, level, level, level))
    return beats


def check_framing(results):
    print("Stripe framing against hand-counted cases")
    clean = framing_beats(64, last_at=63)
    stray = framing_beats(3, user=0)
    cases = (
        ("clean stripe", clean, [2], 0),
        ("run before the first tuser after reset", stray + clean, [2], 0),
        ("run between stripes", clean + stray + clean, [2, 2], 1),
        ("run after reset and between stripes", stray + clean + stray + stray + clean, [2, 2], 1),
        ("tlast inside row 0", framing_beats(10, last_at=9) + clean, [2, 2], 1),
        ("tlast at the end of row 0", framing_beats(32, last_at=31) + clean, [2, 2], 1),
        ("tlast at the end of row 2", framing_beats(96, last_at=95), [4], 1),
        ("tuser inside a row pair", framing_beats(40) + clean, [2, 2], 1),
        ("tuser at a row-pair boundary", framing_beats(128) + clean, [4, 2], 1),
        ("tuser and tlast on one beat", framing_beats(1, last_at=0), [2], 1),
        ("tuser and tlast on one beat, stripe open", framing_beats(64) + framing_beats(1, last_at=0), [2, 2], 2),
        ("tlast on a discarded beat", clean + framing_beats(2, user=0, last_at=1) + clean, [2, 2], 1),
    )
    mismatches = 0
    for name, beats, heights, errors in cases:
        stripes, counted = model.split_stripes(beats)
        seen_heights = [len(stripe) for stripe in stripes]
        padding_ok = all(pixel in ((0, 0, 0), (5, 5, 5)) for stripe in stripes for row in stripe for pixel in row)
        if seen_heights != heights or counted != errors or not padding_ok:
            mismatches += 1
            print(f"  FAIL {name}: heights {seen_heights}, errors {counted}, expected {heights}, {errors}")

    output, _ = model.process_stream(model.default_coefficients(), framing_beats(6 * 32, last_at=6 * 32 - 1))
    flags = [(last, user) for last, user, _ in output]
    expected = [(0, 1)] + [(0, 0)] * 15 + [(0, 2)] * 8
    expected += ([(0, 0)] * 16 + [(0, 2)] * 8) * 2
    expected[-1] = (1, 2)
    if flags != expected:
        mismatches += 1
        print("  FAIL output beat flags of a 6-row stripe")
    print(f"  {len(cases) + 1 - mismatches} of {len(cases) + 1} framing and packing cases as expected")
    if mismatches:
        results.failures.append("framing")


# Widths

class WidthRecorder:
    def __init__(self):
        self.seen = {}

    def __call__(self, name, value):
        low, high = self.seen.get(name, (value, value))
        self.seen[name] = (min(low, value), max(high, value))


def round_shift_range(interval, shift):
    return model.round_shift(interval[0], shift), model.round_shift(interval[1], shift)


def product(a, b):
    corners = [a[0] * b[0], a[0] * b[1], a[1] * b[0], a[1] * b[1]]
    return min(corners), max(corners)


def add(*intervals):
    return sum(i[0] for i in intervals), sum(i[1] for i in intervals)


def offset(interval, amount):
    return interval[0] + amount, interval[1] + amount


def hull(*intervals):
    return min(i[0] for i in intervals), max(i[1] for i in intervals)


def provable_ranges(signed_coefficient, unsigned_coefficient):
    """Ranges implied by the tables, the input range and coefficient intervals.

    signed_coefficient(i) and unsigned_coefficient(i) give the interval of register i
    (one value for a fixed set, the whole 16-bit range for any set).
    """
    tables = model.TABLES
    ranges = {}

    # PQ inverse, f is zero below octave 4
    ranges["pqi_product"] = (0, max(tables["PQI_DELTA"][32:]) * 0x3FFF)
    signal_high = max(tables["PQI_BASE"][i] + ((tables["PQI_DELTA"][i] * (0x3FFF if i >= 32 else 0) + (1 << 13)) >> 14)
                      for i in range(144))
    signal = (0, signal_high)
    ranges["signal"] = signal

    # Matrix and target
    rows = [add(*(product(signed_coefficient(3 * row + column), signal) for column in range(3))) for row in range(3)]
    ranges["matrix_sum"] = hull(*rows)
    ranges["luma_presat"] = round_shift_range(rows[0], 19)
    ranges["chroma_presat"] = offset(hull(round_shift_range(rows[1], 17), round_shift_range(rows[2], 17)), 2048)
    component = (0, model.INPUT_MAX)
    ranges["target_sum"] = add(*(product(unsigned_coefficient(13 + c), component) for c in range(3)))
    ranges["target_presat"] = round_shift_range(ranges["target_sum"], 10)

    # Chroma path
    ranges["decimator_sum"] = (0, 8 * 4095)
    difference = (-4096, 8 * 1023 - 4096)
    red_product = product(signed_coefficient(9), difference)
    green_sum = add(product(signed_coefficient(10), difference), product(signed_coefficient(11), difference))
    blue_product = product(signed_coefficient(12), difference)
    ranges["offset_green_sum"] = green_sum
    ranges["offset"] = hull(round_shift_range(red_product, 12), round_shift_range(green_sum, 12),
                            round_shift_range(blue_product, 12))

    # Engine
    ranges["signal_presat"] = add((32, model.SIGNAL_MAX), ranges["offset"])
    ranges["eotf_product"] = (0, max(tables["EOTF_DELTA"][i] * (224 if i == 127 else 255) for i in range(128)))
    light = (0, max(model.eotf(v) for v in range(model.SIGNAL_MAX + 1)))
    ranges["light"] = light
    ranges["luminance_sum"] = add(*(product(unsigned_coefficient(13 + c), light) for c in range(3)))
    ranges["threshold"] = (0, model.TARGET_MAX << 16)
    return ranges


def set_ranges(registers):
    return provable_ranges(lambda i: (model.to_signed16(registers[i]),) * 2, lambda i: (registers[i],) * 2)


def any_register_ranges():
    return provable_ranges(lambda i: (-32768, 32767), lambda i: (0, 65535))


WIDTH_ROWS = (
    ("pqi_product", "PQI_DELTA x f (front end)"),
    ("signal", "E, PQ signal (1/32 code)"),
    ("matrix_sum", "matrix sum (2^-19 code)"),
    ("luma_presat", "Y before saturation"),
    ("chroma_presat", "C4 before saturation"),
    ("target_sum", "target sum (2^-34 FS)"),
    ("target_presat", "T before saturation"),
    ("decimator_sum", "Ch[2n] + Ch[2n+1]"),
    ("offset_green_sum", "I_GU dB + I_GV dR"),
    ("offset", "offR, offG, offB (1/32 code)"),
    ("signal_presat", "(t << 5) + off"),
    ("eotf_product", "EOTF_DELTA x f (engine)"),
    ("light", "L (2^-24 FS)"),
    ("luminance_sum", "S = W . L (2^-40 FS)"),
    ("threshold", "T << 16"),
)

FIXED_ROWS = (
    ("input R, G, B", "u18", 0, model.INPUT_MAX),
    ("PQ inverse index i", "u8", 0, 143),
    ("PQ inverse fraction f", "u14", 0, 0x3FFF),
    ("Y (front end, not emitted)", "u10", 0, 1023),
    ("C4b, C4r (quarter code)", "u12", 0, 4095),
    ("T target (2^-24 FS)", "u24", 0, model.TARGET_MAX),
    ("Ch horizontal filter", "u14", 0, 4 * 4095),
    ("Cd decimated chroma", "u10", 0, 1023),
    ("V vertical (quarter code)", "u12", 0, 4 * 1023),
    ("U8 upsampled (1/8 code)", "u13", 0, 8 * 1023),
    ("dB, dR (1/8 code)", "s14", -4096, 4088),
    ("v engine signal", "u15", 0, model.SIGNAL_MAX),
    ("EOTF index, fraction", "u7, u8", 0, 255),
    ("Y' code", "u10", 0, 1023),
)


def format_bits(interval):
    low, high = interval
    return f"{'s' if low < 0 else 'u'}{value_bits(low, high)}"


def width_report(recorder):
    lines = []
    lines.append(f"{'value':32s} {'seen min':>15s} {'seen max':>15s} {'set min':>15s} {'set max':>15s} "
                 f"{'set':>4s} {'any min':>15s} {'any max':>15s} {'any':>4s}")
    sets = [set_ranges(model.default_coefficients(s)) for s in ("bt2020", "bt709")]
    arbitrary = any_register_ranges()
    for name, label in WIDTH_ROWS:
        seen = recorder.seen.get(name, (0, 0))
        bound = hull(*(s[name] for s in sets))
        if not (bound[0] <= seen[0] and seen[1] <= bound[1]):
            raise AssertionError(f"{name}: seen range {seen} lies outside the provable range {bound}")
        any_range = arbitrary[name]
        lines.append(f"{label:32s} {seen[0]:15d} {seen[1]:15d} {bound[0]:15d} {bound[1]:15d} {format_bits(bound):>4s} "
                     f"{any_range[0]:15d} {any_range[1]:15d} {format_bits(any_range):>4s}")
    lines.append("")
    lines.append("seen: this run. set: provable for the BT.2020 and BT.709 defaults. any: provable for any register values.")
    lines.append("")
    lines.append("Values held to their format by saturation or construction:")
    for label, format_name, low, high in FIXED_ROWS:
        lines.append(f"  {label:32s} {format_name:8s} {low} .. {high}")
    return "\n".join(lines)


# Main

def apply_perturbation(text):
    table, index, delta = text.split(":")
    model.TABLES[table][int(index)] += int(delta)
    print(f"perturbed {table}[{index}] by {int(delta):+d}")


def main():
    parser = argparse.ArgumentParser(description="Compare the model with floating point and report widths.")
    parser.add_argument("--perturb", metavar="TABLE:INDEX:DELTA",
                        help="add DELTA to one model table entry first (to see the checks fail)")
    parser.add_argument("--stripes", type=int, default=8, help="random 8-row stripes per coefficient set")
    parser.add_argument("--widths", type=pathlib.Path, default=WIDTHS_PATH)
    arguments = parser.parse_args()

    if arguments.perturb:
        apply_perturbation(arguments.perturb)

    results = Results()
    generator = random.Random(2084)
    recorder = WidthRecorder()
    model.recorder = recorder

    check_table_entries(results)
    check_pq_inverse(results)
    check_eotf(results)
    check_front(results, generator)
    check_luma(results, generator, arguments.stripes)
    check_framing(results)

    model.recorder = None
    report = width_report(recorder)
    print("Widths (seen over this run; provable from the tables, the input range and the BT.2020 and BT.709 sets)")
    print(report)
    arguments.widths.parent.mkdir(parents=True, exist_ok=True)
    arguments.widths.write_text(report + "\n")
    print(f"wrote {arguments.widths}")

    if results.failures:
        print(f"FAIL: {', '.join(results.failures)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
