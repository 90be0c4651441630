"""Bit-accurate reference model of the Ascella-RMI datapath.

A lane pass rotates each sample by its hypothesis's step phase, re-samples slow time
with the ratio table, runs the ten butterfly stages and returns one magnitude per
cell. An interval runs the 16 hypotheses as four passes of four lanes and keeps, for
each cell, the largest magnitude and the hypothesis that gave it. All arithmetic is
on Python integers, so the results match the RTL bit for bit.
"""

import math

STEPS = 32
BURSTS = 32
POINTS = STEPS * BURSTS
HYPOTHESES = 16
LANES = 4
PASSES = HYPOTHESES // LANES
STAGES = 10

RATIO_MIN = 0x7000
RATIO_ONE = 0x8000
RATIO_MAX = 0x9000


# Integer formats

def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def bit_reverse5(value):
    result = 0
    for bit in range(5):
        result |= ((value >> bit) & 1) << (4 - bit)
    return result


# Tables

SINE = [math.floor(2047 * math.sin(2 * math.pi * j / 256) + 0.5) for j in range(65)]
TWIDDLE_COS = [math.floor(32767 * math.cos(2 * math.pi * e / 32) + 0.5) for e in range(16)]
TWIDDLE_SIN = [math.floor(32767 * math.sin(2 * math.pi * e / 32) + 0.5) for e in range(16)]


# Phase rotator

def step_phase(step, inc):
    return (step * inc) & 0xFFFF


def sine_cosine(angle):
    """Return (S, C) for the 8-bit angle from the quarter-wave table."""
    quadrant = angle >> 6
    j = angle & 63
    if quadrant == 0:
        return SINE[j], SINE[64 - j]
    if quadrant == 1:
        return SINE[64 - j], -SINE[j]
    if quadrant == 2:
        return -SINE[j], -SINE[64 - j]
    return -SINE[64 - j], SINE[j]


def rotate(sample, phase):
    i, q = sample
    s, c = sine_cosine(phase >> 8)
    ri = (i * c + q * s + 128) >> 8
    rq = (q * c - i * s + 128) >> 8
    return ri, rq


# Interpolator

def clamp_ratio(code):
    return min(max(code, RATIO_MIN), RATIO_MAX)


def interpolate(row, burst, ratio):
    """Output burst of one step, from that step's 32 rotated samples."""
    position = burst * ratio
    n = position >> 15
    fraction = (position >> 7) & 255
    if n >= BURSTS - 1:
        return row[BURSTS - 1]
    (i0, q0), (i1, q1) = row[n], row[n + 1]
    yi = i0 + (((i1 - i0) * fraction + 128) >> 8)
    yq = q0 + (((q1 - q0) * fraction + 128) >> 8)
    return yi, yq


def load(samples, inc, ratios):
    """Rotated and interpolated points, indexed by p = 32 k + m."""
    points = [None] * POINTS
    for step in range(STEPS):
        phase = step_phase(step, inc)
        row = [rotate(samples[STEPS * burst + step], phase) for burst in range(BURSTS)]
        for burst in range(BURSTS):
            points[STEPS * step + burst] = interpolate(row, burst, ratios[step])
    return points


# Butterfly stages

def pairing_bit(stage):
    return 5 - stage if stage <= 5 else 15 - stage


def twiddle(stage, p0):
    """Return (Wr, Wi) for the butterfly whose lower point is p0."""
    bit = pairing_bit(stage)
    if stage <= 5:
        e = (p0 % (1 << bit)) << (4 - bit)
        return TWIDDLE_COS[e], -TWIDDLE_SIN[e]
    e = ((p0 >> 5) % (1 << (bit - 5))) << (9 - bit)
    return TWIDDLE_COS[e], TWIDDLE_SIN[e]


def butterfly(a, c, w):
    ai, aq = a
    ci, cq = c
    wr, wi = w
    sum_i = (ai + ci + 1) >> 1
    sum_q = (aq + cq + 1) >> 1
    di = wrap16((ai - ci + 1) >> 1)
    dq = wrap16((aq - cq + 1) >> 1)
    product_i = wrap16((di * wr - dq * wi + 16384) >> 15)
    product_q = wrap16((di * wi + dq * wr + 16384) >> 15)
    return (sum_i, sum_q), (product_i, product_q)


def transform_stage(points, stage):
    bit = pairing_bit(stage)
    result = list(points)
    for p0 in range(POINTS):
        if (p0 >> bit) & 1:
            continue
        p1 = p0 + (1 << bit)
        result[p0], result[p1] = butterfly(points[p0], points[p1], twiddle(stage, p0))
    return result


def transform(points):
    for stage in range(1, STAGES + 1):
        points = transform_stage(points, stage)
    return points


# Cells and magnitudes

def cell_address(p):
    """Cell {doppler, range} of the point at index p after stage 10."""
    doppler = bit_reverse5(p & 31)
    range_cell = bit_reverse5(p >> 5)
    return 32 * doppler + range_cell


def magnitude(point):
    large = max(abs(point[0]), abs(point[1]))
    small = min(abs(point[0]), abs(point[1]))
    return large + ((3 * small) >> 3)


def lane_pass(samples, inc, ratios):
    """Magnitudes by cell address for one hypothesis.

    samples holds 1,024 (i, q) pairs in arrival order, inc is the 16-bit phase
    increment and ratios the 32 clamped ratio codes.
    """
    points = transform(load(samples, inc, ratios))
    magnitudes = [0] * POINTS
    for p, point in enumerate(points):
        magnitudes[cell_address(p)] = magnitude(point)
    return magnitudes


# Max tracker

def track(hypothesis_magnitudes):
    """Fold the 16 hypotheses' magnitudes into (magnitude, hypothesis) by cell."""
    table = [None] * POINTS
    for pass_number in range(PASSES):
        lanes = hypothesis_magnitudes[LANES * pass_number:LANES * (pass_number + 1)]
        for cell in range(POINTS):
            best = 0
            for lane in range(1, LANES):
                if lanes[lane][cell] > lanes[best][cell]:
                    best = lane
            entry = (lanes[best][cell], LANES * pass_number + best)
            if pass_number == 0 or entry[0] > table[cell][0]:
                table[cell] = entry
    return table


def interval(samples, hyps, ratio_codes):
    """(magnitude, hypothesis) by cell for one interval.

    hyps holds the 16 increments and ratio_codes the 32 codes as written to the
    registers; they are clamped here as the register file does.
    """
    ratios = [clamp_ratio(code) for code in ratio_codes]
    return track([lane_pass(samples, inc, ratios) for inc in hyps])
