#!/usr/bin/env python3
# ============================================================================
# music.py
# Bit-accurate model of the MUSIC azimuth scan
# ============================================================================
"""music(signal_vector, flat_limit) -> (position, flat, spectrum).

signal_vector is the 128-bit word of the music_scan port: element k has its
real part in bits [32k+15:32k] and its imaginary part in [32k+31:32k+16],
two's complement Q1.14. flat_limit is the 16-bit FLAT_LIMIT setting.
"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import steering_table  # noqa: E402

BINS = steering_table.BINS
ELEMENTS = steering_table.ELEMENTS
TABLE_BITS = steering_table.TABLE_BITS
ACCUMULATOR_SHIFT = 12
COMPONENT_MAX = (1 << 15) - 1
SPECTRUM_SHIFT = 12
SPECTRUM_BITS = 19
FRACTION_BITS = 5
FLAT_POSITION = 32 << FRACTION_BITS
POSITION_MAX = (1 << 11) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(signal_vector):
    """List of (real, imaginary) integer pairs, element 0 first."""
    elements = []
    for k in range(ELEMENTS):
        word = (signal_vector >> (32 * k)) & 0xFFFFFFFF
        elements.append((signed(word, 16), signed(word >> 16, 16)))
    return elements


def pack(elements):
    word = 0
    for k, (real, imaginary) in enumerate(elements):
        word |= ((real & 0xFFFF) | ((imaginary & 0xFFFF) << 16)) << (32 * k)
    return word


def saturate(value, limit):
    return max(-limit, min(limit, value))


# ----------------------------------------------------------------------------
# Spectrum
# ----------------------------------------------------------------------------
def bin_sums(elements, bin_number):
    """Real and imaginary parts of z = sum e_k conj(a_k), scale 2^25.

    z is the conjugate of e^H a and has the same magnitude.
    """
    real_0, imaginary_0 = elements[0]
    real_sum = real_0 << (TABLE_BITS - 1)
    imaginary_sum = imaginary_0 << (TABLE_BITS - 1)
    for k in range(1, ELEMENTS):
        cosine, sine, negate = steering_table.lookup(bin_number, k)
        if negate:
            sine = -sine
        real, imaginary = elements[k]
        real_sum += real * cosine + imaginary * sine
        imaginary_sum += imaginary * cosine - real * sine
    return real_sum, imaginary_sum


def round_component(value):
    """Round half up to scale 2^13 and saturate symmetrically."""
    rounded = (value + (1 << (ACCUMULATOR_SHIFT - 1))) >> ACCUMULATOR_SHIFT
    return saturate(rounded, COMPONENT_MAX)


def spectrum_value(elements, bin_number):
    real_sum, imaginary_sum = bin_sums(elements, bin_number)
    real = round_component(real_sum)
    imaginary = round_component(imaginary_sum)
    return (real * real + imaginary * imaginary) >> SPECTRUM_SHIFT


def spectrum(signal_vector):
    elements = unpack(signal_vector)
    return [spectrum_value(elements, b) for b in range(BINS)]


# ----------------------------------------------------------------------------
# Peak and interpolation
# ----------------------------------------------------------------------------
def divide(numerator, denominator):
    """Six-step restoring division, floor(32 * numerator / denominator)."""
    assert 0 <= numerator <= denominator
    remainder = numerator
    quotient = 0
    for _ in range(6):
        bit = remainder >= denominator
        if bit:
            remainder -= denominator
        quotient = (quotient << 1) | bit
        remainder <<= 1
    return quotient


def interpolate(left, center, right):
    """Rounded 32 * delta of the parabola through three bins."""
    numerator = right - left
    denominator = 2 * center - left - right
    doubled = divide(abs(numerator), denominator)
    magnitude = (doubled + 1) >> 1
    return -magnitude if numerator < 0 else magnitude


def music(signal_vector, flat_limit):
    values = spectrum(signal_vector)
    for value in values:
        assert 0 <= value < (1 << SPECTRUM_BITS)

    peak = values.index(max(values))
    flat = max(values) - min(values) < (flat_limit & 0xFFFF)

    if flat:
        position = FLAT_POSITION
    elif peak in (0, BINS - 1):
        position = peak << FRACTION_BITS
    else:
        position = (peak << FRACTION_BITS) + interpolate(
            values[peak - 1], values[peak], values[peak + 1])

    # The offset is at most 16 and the peak lies in bins 1 to 62 here, so the
    # clamp to 0..2047 can never act.
    assert 0 <= position <= POSITION_MAX
    return position, int(flat), values
