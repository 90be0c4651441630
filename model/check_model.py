#!/usr/bin/env python3
"""Physical sanity checks of the reference model.

The scene is a stepped-frequency radar that starts at F0 (START_FREQUENCY, 24.125 GHz),
adds DF (FREQUENCY_STEP, 1 MHz) per step and dwells TS (STEP_TIME, 80 us) on each
step, so a range cell is 4.68 m and an interval lasts 82 ms. Step k of burst m is
sampled at time t = (32 m + k) TS on the frequency f_k = F0 + k DF. A point target at
range R(t) = R0 + v t returns the sample

    A exp(-j 2 pi f_k 2 R(t) / c)

which is the delayed carrier mixed down to baseband. The hypotheses are range rates
v_h = h VELOCITY_STEP (closing targets have negative v). The system derives its
tables as follows:

    inc_h    = round(-65536 * 2 F0 v_h TS / c) mod 65536
    ratio[k] = round(32768 * F0 / (F0 + k DF))

inc_h is the phase that the target advances from one step to the next, in units of
1/65,536 turn, and ratio[k] is the keystone that puts every step on the time scale of
F0. A target that matches hypothesis h lands, under that hypothesis, on range cell
round(64 DF R / c) mod 32, taken at the middle of the interval, and on Doppler bin
round(inc_h / 64) mod 32. Under the zero hypothesis the same target is moved by
inc_h / 2048 range cells.

One ratio table serves every hypothesis, and the interpolator sees only the folded
Doppler, so the keystone leaves the range walk of whole Doppler folds in place. We keep
the scene narrowband enough that this walk stays under a range cell.
"""

import math
import random
import sys

import numpy

import rmi_model as model

LIGHT_SPEED = 299792458.0
START_FREQUENCY = 24.125e9
FREQUENCY_STEP = 1.0e6
STEP_TIME = 80e-6
VELOCITY_STEP = -2.5
INTERVAL_TIME = model.POINTS * STEP_TIME

TRANSFORM_TOLERANCE = 6


# Scene

def round_half_up(value):
    return math.floor(value + 0.5)


def step_turns(velocity):
    return -2 * START_FREQUENCY * velocity * STEP_TIME / LIGHT_SPEED


def increment(velocity):
    return round_half_up(65536 * step_turns(velocity)) % 65536


def keystone_ratio(step):
    return round_half_up(32768 * START_FREQUENCY / (START_FREQUENCY + step * FREQUENCY_STEP))


def hypothesis_increments():
    return [increment(h * VELOCITY_STEP) for h in range(model.HYPOTHESES)]


def keystone_ratios():
    return [keystone_ratio(step) for step in range(model.STEPS)]


def cell_range(range_cell):
    return range_cell * LIGHT_SPEED / (64 * FREQUENCY_STEP)


def doppler_bin(velocity):
    return round_half_up(1024 * step_turns(velocity)) % 32


def start_range(range_cell, velocity):
    """R0 that puts the target on the centre of range_cell at mid-interval."""
    return cell_range(range_cell) - velocity * INTERVAL_TIME / 2


def gaussian(generator):
    return sum(generator.random() for _ in range(12)) - 6


def echo(targets, noise, seed):
    """Samples in arrival order for (amplitude, R0, v) targets plus noise."""
    generator = random.Random(seed)
    samples = []
    for n in range(model.POINTS):
        burst, step = n >> 5, n & 31
        time = (32 * burst + step) * STEP_TIME
        frequency = START_FREQUENCY + step * FREQUENCY_STEP
        i = 0.0
        q = 0.0
        for amplitude, start, velocity in targets:
            turns = 2 * frequency * (start + velocity * time) / LIGHT_SPEED
            angle = -2 * math.pi * (turns % 1.0)
            i += amplitude * math.cos(angle)
            q += amplitude * math.sin(angle)
        i += noise * gaussian(generator)
        q += noise * gaussian(generator)
        samples.append((min(max(round_half_up(i), -2048), 2047),
                        min(max(round_half_up(q), -2048), 2047)))
    return samples


# Checks

def check_targets():
    hyps = hypothesis_increments()
    ratios = keystone_ratios()
    amplitude = 1000
    ideal = amplitude * 2047 / 256
    print("increments " + " ".join("%04x" % inc for inc in hyps))
    print("ratios " + " ".join("%04x" % ratio for ratio in ratios))

    failures = 0
    for h, range_cell in ((2, 6), (5, 17), (9, 27)):
        velocity = h * VELOCITY_STEP
        samples = echo([(amplitude, start_range(range_cell, velocity), velocity)], 8.0, 100 + h)
        cell = 32 * doppler_bin(velocity) + range_cell
        table = model.interval(samples, hyps, ratios)
        own = model.lane_pass(samples, hyps[h], ratios)
        zero = model.lane_pass(samples, hyps[0], ratios)
        peak = own.index(max(own))
        magnitude, winner = table[cell]

        passed = (winner == h and peak == cell and magnitude > 0.75 * ideal
                  and zero[cell] < magnitude // 4)
        failures += not passed
        print("target v %5.1f m/s range cell %2d doppler bin %2d: winner %2d mag %5d,"
              " own peak at cell %4d, zero hypothesis %5d there (peak %5d at cell %4d) %s"
              % (velocity, range_cell, cell >> 5, winner, magnitude, peak, zero[cell],
                 max(zero), zero.index(max(zero)), "ok" if passed else "FAIL"))
    return failures


def check_transform():
    generator = random.Random(7)
    failures = 0
    trials = ((4000, None), (16000, None), (1000, (5, 19)), (1000, (30, 2)))
    for spread, tone in trials:
        points = []
        for p in range(model.POINTS):
            i = int(generator.random() * 2 * spread) - spread
            q = int(generator.random() * 2 * spread) - spread
            if tone:
                turns = (tone[0] * (p & 31) - tone[1] * (p >> 5)) / 32
                i += round_half_up(14000 * math.cos(2 * math.pi * turns))
                q += round_half_up(14000 * math.sin(2 * math.pi * turns))
            points.append((i, q))

        grid = numpy.array([complex(i, q) for i, q in points]).reshape(model.STEPS, model.BURSTS)
        doppler = numpy.fft.fft(grid, axis=1)
        expected = numpy.fft.ifft(doppler, axis=0) * model.STEPS / model.POINTS

        result = model.transform(points)
        error = 0.0
        for p, (i, q) in enumerate(result):
            cell = model.cell_address(p)
            reference = expected[cell & 31, cell >> 5]
            error = max(error, abs(i - reference.real), abs(q - reference.imag))

        passed = error <= TRANSFORM_TOLERANCE
        failures += not passed
        print("transform, noise within %5d, tone %-8s: largest output %7.1f, largest error"
              " %.2f LSB (limit %d) %s" % (spread, tone or "none", numpy.abs(expected).max(),
                                           error, TRANSFORM_TOLERANCE, "ok" if passed else "FAIL"))
    return failures


def main():
    failures = check_targets() + check_transform()
    if failures:
        print("check_model: %d check(s) failed" % failures)
        return 1
    print("check_model: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
