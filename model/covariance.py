#!/usr/bin/env python3
# ============================================================================
# covariance.py
# Bit-accurate model of the covariance engine and phases
# ============================================================================
"""covariance(sums, center) -> (matrix, phases, shift).

sums is an integer array of shape (512, 4, 2): tap, antenna, then I and Q.
matrix holds the 16 signed 18-bit words of the covariance port, phases the
three signed 8-bit phase differences, and shift the normalising shift.
"""

import numpy as np

TAPS = 512
SNAPSHOTS = 16
MATRIX_BITS = 18
DIAGONAL_LIMIT_BITS = MATRIX_BITS - 1

PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]

CORDIC_ITERATIONS = 14
CORDIC_GUARD_BITS = 3
ANGLE_BITS = 16
ANGLE_HALF_TURN = 1 << (ANGLE_BITS - 1)
ANGLE_MASK = (1 << ANGLE_BITS) - 1
# atan(2^-i) in units of 2 pi / 65536, rounded
ARCTANGENT = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def first_snapshot(center):
    return min(max(center - 8, 0), TAPS - SNAPSHOTS)


def accumulate(sums, center):
    start = first_snapshot(center)
    block = np.asarray(sums, dtype=np.int64)[start:start + SNAPSHOTS]
    real = block[:, :, 0]
    imag = block[:, :, 1]
    terms = {}
    for p in range(4):
        terms[(p, p)] = (int((real[:, p] ** 2).sum() + (imag[:, p] ** 2).sum()), 0)
    for p, q in PAIRS:
        product_real = (real[:, p] * real[:, q] + imag[:, p] * imag[:, q]).sum()
        product_imag = (imag[:, p] * real[:, q] - real[:, p] * imag[:, q]).sum()
        terms[(p, q)] = (int(product_real), int(product_imag))
    return terms


def normalising_shift(diagonal):
    largest = max(diagonal)
    return max(0, largest.bit_length() - DIAGONAL_LIMIT_BITS)


def cordic_phase(real, imag):
    """Phase of conj(real + j imag) in units of 2 pi / 256, signed 8 bits."""
    x = real
    y = -imag
    if x == 0 and y == 0:
        return 0
    angle = 0
    if x < 0:
        x = -x
        y = -y
        angle = ANGLE_HALF_TURN
    x <<= CORDIC_GUARD_BITS
    y <<= CORDIC_GUARD_BITS
    for step in range(CORDIC_ITERATIONS):
        x_step = y >> step
        y_step = x >> step
        if y >= 0:
            x += x_step
            y -= y_step
            angle += ARCTANGENT[step]
        else:
            x -= x_step
            y += y_step
            angle -= ARCTANGENT[step]
        angle &= ANGLE_MASK
    phase = ((angle + 128) >> 8) & 0xFF
    return phase - 256 if phase >= 128 else phase


def covariance(sums, center):
    terms = accumulate(sums, center)
    diagonal = [terms[(p, p)][0] for p in range(4)]
    shift = normalising_shift(diagonal)

    matrix = [value >> shift for value in diagonal]
    for pair in PAIRS:
        real, imag = terms[pair]
        matrix += [real >> shift, imag >> shift]

    phases = []
    for pair in [(0, 1), (1, 2), (2, 3)]:
        word = 4 + 2 * PAIRS.index(pair)
        phases.append(cordic_phase(matrix[word], matrix[word + 1]))
    return matrix, phases, shift
