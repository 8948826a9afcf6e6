"""Bit-exact reference model of the Powell-CSS datapath and stream framing."""

import math

import gen_tables

STRIPE_WIDTH = 32
CHROMA_WIDTH = STRIPE_WIDTH // 2
CODE_MAX = 1023
SIGNAL_MAX = 32 * CODE_MAX
TARGET_MAX = (1 << 24) - 1
INPUT_MAX = (1 << 18) - 1

KR_KB = {
    "bt2020": (0.2627, 0.0593),
    "bt709": (0.2126, 0.0722),
}

TABLES = gen_tables.compute_tables()

# Optional value recorder used by the width report; None in normal runs.
recorder = None


def note(name, value):
    if recorder is not None:
        recorder(name, value)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, low, high):
    return min(max(value, low), high)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# Coefficient registers

def round_half_up_real(value):
    return math.floor(value + 0.5)


def default_coefficients(standard="bt2020"):
    """Register values COEF[0..15] (16-bit unsigned) for 'bt2020' or 'bt709'."""
    kr, kb = KR_KB[standard]
    kg = 1.0 - kr - kb
    matrix = [
        kr, kg, kb,
        -kr / (2 * (1 - kb)), -kg / (2 * (1 - kb)), 0.5,
        0.5, -kg / (2 * (1 - kr)), -kb / (2 * (1 - kr)),
        2 * (1 - kr),
        -2 * kb * (1 - kb) / kg,
        -2 * kr * (1 - kr) / kg,
        2 * (1 - kb),
    ]
    registers = [round_half_up_real(value * 16384) & 0xFFFF for value in matrix]
    registers += [round_half_up_real(value * 65536) & 0xFFFF for value in (kr, kg, kb)]
    return registers


class Coefficients:
    def __init__(self, registers):
        if len(registers) != 16:
            raise ValueError("a coefficient set has 16 registers")
        self.registers = [value & 0xFFFF for value in registers]
        signed = [to_signed16(value) for value in self.registers[:13]]
        self.m_yr, self.m_yg, self.m_yb = signed[0:3]
        self.m_ur, self.m_ug, self.m_ub = signed[3:6]
        self.m_vr, self.m_vg, self.m_vb = signed[6:9]
        self.i_rv, self.i_gu, self.i_gv, self.i_bu = signed[9:13]
        self.w_r, self.w_g, self.w_b = self.registers[13:16]


# Front end

def pq_inverse(component, tables=TABLES):
    if component == 0:
        return 0
    octave = component.bit_length() - 1
    normalized = component << (17 - octave)
    segment = (normalized >> 14) & 7
    fraction = normalized & 0x3FFF
    index = 8 * octave + segment
    product = tables["PQI_DELTA"][index] * fraction
    note("pqi_product", product)
    signal = tables["PQI_BASE"][index] + ((product + (1 << 13)) >> 14)
    note("signal", signal)
    return signal


def front_end(red, green, blue, coefficients, tables=TABLES):
    """Returns (Y code, C4b, C4r, target) for one linear RGB pixel."""
    signal_red = pq_inverse(red, tables)
    signal_green = pq_inverse(green, tables)
    signal_blue = pq_inverse(blue, tables)
    k = coefficients

    luma_sum = k.m_yr * signal_red + k.m_yg * signal_green + k.m_yb * signal_blue
    blue_sum = k.m_ur * signal_red + k.m_ug * signal_green + k.m_ub * signal_blue
    red_sum = k.m_vr * signal_red + k.m_vg * signal_green + k.m_vb * signal_blue
    note("matrix_sum", luma_sum)
    note("matrix_sum", blue_sum)
    note("matrix_sum", red_sum)

    luma_rounded = round_shift(luma_sum, 19)
    blue_rounded = round_shift(blue_sum, 17) + 2048
    red_rounded = round_shift(red_sum, 17) + 2048
    note("luma_presat", luma_rounded)
    note("chroma_presat", blue_rounded)
    note("chroma_presat", red_rounded)
    luma = saturate(luma_rounded, 0, CODE_MAX)
    chroma_blue = saturate(blue_rounded, 0, 4095)
    chroma_red = saturate(red_rounded, 0, 4095)

    target_sum = k.w_r * red + k.w_g * green + k.w_b * blue
    note("target_sum", target_sum)
    target_rounded = round_shift(target_sum, 10)
    note("target_presat", target_rounded)
    target = saturate(target_rounded, 0, TARGET_MAX)
    return luma, chroma_blue, chroma_red, target


# Decimator

def decimate_row_horizontal(chroma_row):
    """Ch[m] for one row of 32 C4 values (u14)."""
    filtered = []
    for m in range(CHROMA_WIDTH):
        left = chroma_row[2 * m - 1] if m > 0 else chroma_row[0]
        filtered.append(left + 2 * chroma_row[2 * m] + chroma_row[2 * m + 1])
    return filtered


def decimate_pair(filtered_even, filtered_odd):
    """Cd[n][m] codes from two horizontally filtered rows."""
    result = []
    for even, odd in zip(filtered_even, filtered_odd):
        note("decimator_sum", even + odd)
        result.append(saturate(round_shift(even + odd, 5), 0, CODE_MAX))
    return result


def decimate(chroma_rows):
    """10-bit chroma rows (H/2 x 16) from H rows of 32 C4 values."""
    if len(chroma_rows) % 2:
        raise ValueError("a stripe has an even number of rows")
    filtered = [decimate_row_horizontal(row) for row in chroma_rows]
    return [decimate_pair(filtered[2 * n], filtered[2 * n + 1]) for n in range(len(chroma_rows) // 2)]


# Upsampler

def upsample_row(decimated, row):
    """U8 values (1/8 codes, u13) for the 32 pixels of one full-resolution row."""
    pairs = len(decimated)
    n = row // 2
    if row % 2 == 0:
        near = decimated[n]
        far = decimated[n - 1] if n > 0 else decimated[0]
    else:
        near = decimated[n]
        far = decimated[n + 1] if n + 1 < pairs else decimated[pairs - 1]
    vertical = [3 * a + b for a, b in zip(near, far)]
    upsampled = []
    for x in range(STRIPE_WIDTH):
        m = x // 2
        if x % 2 == 0:
            upsampled.append(2 * vertical[m])
        else:
            right = vertical[m + 1] if m + 1 < CHROMA_WIDTH else vertical[CHROMA_WIDTH - 1]
            upsampled.append(vertical[m] + right)
    return upsampled


# Dispatcher

HALF_CODE = 16


def chroma_offsets(upsampled_blue, upsampled_red, coefficients):
    """(offR, offG, offB) in 1/32 code units from U8b and U8r."""
    k = coefficients
    difference_blue = upsampled_blue - 4096
    difference_red = upsampled_red - 4096
    green_sum = k.i_gu * difference_blue + k.i_gv * difference_red
    note("offset_green_sum", green_sum)
    # Half a code down, so the bisection's floor becomes the nearest code
    offset_red = round_shift(k.i_rv * difference_red, 12) - HALF_CODE
    offset_green = round_shift(green_sum, 12) - HALF_CODE
    offset_blue = round_shift(k.i_bu * difference_blue, 12) - HALF_CODE
    for value in (offset_red, offset_green, offset_blue):
        note("offset", value)
    return offset_red, offset_green, offset_blue


# Engine

def eotf(signal, tables=TABLES):
    """Linear light (2^-24 of full scale) from a signal in 1/32 code units, 0..32736."""
    index = signal >> 8
    fraction = signal & 255
    product = tables["EOTF_DELTA"][index] * fraction
    note("eotf_product", product)
    light = tables["EOTF_BASE"][index] + ((product + 128) >> 8)
    note("light", light)
    return light


def luminance_sum(candidate, offsets, coefficients, tables=TABLES):
    k = coefficients
    lights = []
    for offset in offsets:
        unclipped = (candidate << 5) + offset
        note("signal_presat", unclipped)
        lights.append(eotf(saturate(unclipped, 0, SIGNAL_MAX), tables))
    total = k.w_r * lights[0] + k.w_g * lights[1] + k.w_b * lights[2]
    note("luminance_sum", total)
    return total


def engine(target, offsets, coefficients, tables=TABLES):
    """Y' code by ten bisection steps, most significant bit first."""
    code = 0
    threshold = target << 16
    note("threshold", threshold)
    for bit in range(9, -1, -1):
        candidate = code | (1 << bit)
        if luminance_sum(candidate, offsets, coefficients, tables) <= threshold:
            code = candidate
    return code


# Output packing

def luma_beats(luma_row):
    beats = []
    for j in range(STRIPE_WIDTH // 4):
        data = 0
        for s in range(4):
            data |= (luma_row[4 * j + s] & 0x3FF) << (10 * s)
        beats.append(data)
    return beats


def chroma_beats(blue_row, red_row):
    beats = []
    for j in range(CHROMA_WIDTH // 2):
        data = blue_row[2 * j]
        data |= red_row[2 * j] << 10
        data |= blue_row[2 * j + 1] << 20
        data |= red_row[2 * j + 1] << 30
        beats.append(data)
    return beats


# Stripe

def adjust_stripe(pixels, coefficients, tables=TABLES):
    """Luma codes (H x 32), decimated Cb and Cr (H/2 x 16), and per-pixel (target, offsets) for one stripe."""
    height = len(pixels)
    if height == 0 or height % 2:
        raise ValueError("a stripe has a positive even number of rows")

    fronts = [[front_end(r, g, b, coefficients, tables) for (r, g, b) in row] for row in pixels]
    decimated_blue = decimate([[pixel[1] for pixel in row] for row in fronts])
    decimated_red = decimate([[pixel[2] for pixel in row] for row in fronts])

    luma = []
    contexts = []
    for row in range(height):
        upsampled_blue = upsample_row(decimated_blue, row)
        upsampled_red = upsample_row(decimated_red, row)
        codes = []
        row_contexts = []
        for x in range(STRIPE_WIDTH):
            target = fronts[row][x][3]
            offsets = chroma_offsets(upsampled_blue[x], upsampled_red[x], coefficients)
            codes.append(engine(target, offsets, coefficients, tables))
            row_contexts.append((target, offsets))
        luma.append(codes)
        contexts.append(row_contexts)
    return luma, decimated_blue, decimated_red, contexts


def pack_stripe(luma, decimated_blue, decimated_red):
    """Output beats (tlast, tuser[1:0], tdata) of one stripe."""
    data = []
    for n in range(len(luma) // 2):
        data += [(0, value) for value in luma_beats(luma[2 * n])]
        data += [(0, value) for value in luma_beats(luma[2 * n + 1])]
        data += [(2, value) for value in chroma_beats(decimated_blue[n], decimated_red[n])]

    beats = []
    for position, (user, value) in enumerate(data):
        first = 1 if position == 0 else 0
        last = 1 if position == len(data) - 1 else 0
        beats.append((last, user | first, value))
    return beats


def process_stripe(pixels, coefficients, tables=TABLES):
    """Output beats for a stripe given as H rows of 32 (R, G, B) pixels."""
    luma, decimated_blue, decimated_red, _ = adjust_stripe(pixels, coefficients, tables)
    return pack_stripe(luma, decimated_blue, decimated_red)


# Input framing

def split_stripes(input_beats):
    """Stripes (lists of rows of RGB pixels) and the framing error count from (tuser, tlast, tdata) beats.

    Counting starts at a compute reset, so a run of beats before the first tuser is not an error.
    A stripe still open at the end of the list raises ValueError, because its rows would not be released.
    """
    stripes = []
    errors = 0
    current = None
    discarding = False
    after_reset = True

    def close(stripe_pixels, count_error):
        nonlocal errors
        pair = 2 * STRIPE_WIDTH
        if len(stripe_pixels) % pair:
            stripe_pixels += [(0, 0, 0)] * (pair - len(stripe_pixels) % pair)
        rows = [stripe_pixels[i:i + STRIPE_WIDTH] for i in range(0, len(stripe_pixels), STRIPE_WIDTH)]
        stripes.append(rows)
        if count_error:
            errors += 1

    for user, last, data in input_beats:
        pixel = (data & INPUT_MAX, (data >> 18) & INPUT_MAX, (data >> 36) & INPUT_MAX)
        if user:
            if current is not None:
                close(current, True)
            current = []
            discarding = False
            after_reset = False
        elif current is None:
            if not discarding and not after_reset:
                errors += 1
            discarding = True
            continue

        current.append(pixel)
        if last:
            proper = len(current) % (2 * STRIPE_WIDTH) == 0
            close(current, not proper)
            current = None

    if current is not None:
        raise ValueError("input ends inside an open stripe")
    return stripes, errors


def process_stream(registers, input_beats, tables=TABLES):
    """Output beats (tlast, tuser[1:0], tdata) and the framing error count for a list of input beats."""
    coefficients = Coefficients(registers)
    stripes, errors = split_stripes(input_beats)
    output = []
    for stripe in stripes:
        output += process_stripe(stripe, coefficients, tables)
    return output, errors


def pack_input(user, last, red, green, blue):
    return (user, last, (blue << 36) | (green << 18) | red)
