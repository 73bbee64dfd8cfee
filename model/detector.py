#!/usr/bin/env python3
# ============================================================================
# detector.py
# Bit-accurate model of the first-path detector
# ============================================================================
"""detect(sums, settings) -> dict(position, center, no_path, short_noise, peak).

sums is an integer array of shape (512, 4, 2): tap, antenna, then I and Q,
each a 16-bit two's complement value. settings is a dict with the keys
threshold, noise_taps, window_taps, min_noise (8-bit fields of DETECT) and
floor (the 32-bit FLOOR register).
"""

import numpy as np

TAPS = 512
FRACTION_BITS = 6


def power(sums):
    values = np.asarray(sums, dtype=np.int64)
    return (values * values).sum(axis=(1, 2))


def detect(sums, settings):
    p = [int(value) for value in power(sums)]
    peak = int(np.argmax(p))

    # Window and noise region, clamped at tap 0
    window = settings["window_taps"] or 1
    noise = settings["noise_taps"] or 1
    window_start = max(0, peak - window + 1)
    noise_start = max(0, window_start - noise)
    count = window_start - noise_start

    # Floor and threshold
    short_noise = count == 0 or count < settings["min_noise"]
    if short_noise:
        floor = settings["floor"]
    else:
        floor = sum(p[noise_start:window_start]) // count
    threshold = (floor * settings["threshold"]) >> 4

    # Leading edge
    first = None
    for tap in range(window_start, peak + 1):
        if p[tap] > threshold:
            first = tap
            break

    if first is None:
        return dict(position=peak << FRACTION_BITS, center=peak,
                    no_path=1, short_noise=int(short_noise), peak=peak)

    position = first << FRACTION_BITS
    if first >= 1 and p[first - 1] < threshold:
        fraction = ((threshold - p[first - 1]) << FRACTION_BITS) // (p[first] - p[first - 1])
        position = ((first - 1) << FRACTION_BITS) + fraction
    return dict(position=position, center=first, no_path=0,
                short_noise=int(short_noise), peak=peak)
