#!/usr/bin/env python3
# ============================================================================
# accuracy.py
# First-path and azimuth error of the bit-accurate chain
# ============================================================================

import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import accumulate  # noqa: E402
import covariance  # noqa: E402
import detector  # noqa: E402
import jacobi  # noqa: E402
import music  # noqa: E402

TAPS = 512
SEGMENTS = 8
ELEMENTS = 4
SNAPSHOTS = 16
BINS = 64
CENTER_BIN = 32
BIN_DEGREES = 2.8125
SAMPLE_MAX = (1 << 15) - 1

# Register reset values
SETTINGS = dict(threshold=0x80, noise_taps=0x40, window_taps=0x40,
                min_noise=0x10, floor=0x00010000)
FLAT_LIMIT = 0x400

# Channel
FIRST_PATH_AMPLITUDE = 8000.0
ROLL_OFF = 0.5
FIRST_PATH_TAPS = (150.0, 250.0)
AZIMUTH_DEGREES = (-60.0, 60.0)
LATER_PATHS = (2, 6)
EXCESS_TAPS = (2.0, 40.0)
DECAY_TAPS = 20.0
EARLY_TAPS = 3.0


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------
def pulse(t):
    """Raised-cosine pulse of the correlator output, one tap per unit."""
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * ROLL_OFF * t) ** 2
    singular = np.abs(denominator) < 1e-9
    value = np.sinc(t) * np.cos(np.pi * ROLL_OFF * t) / np.where(singular, 1.0, denominator)
    return np.where(singular, np.pi / 4 * np.sinc(1 / (2 * ROLL_OFF)), value)


def steering(degrees):
    direction = math.sin(math.radians(degrees))
    return np.exp(1j * np.pi * np.arange(ELEMENTS) * direction)


def channel(rng):
    """Complex CIR of shape (512, 4), with its first-path delay and azimuth."""
    first_delay = rng.uniform(*FIRST_PATH_TAPS)
    azimuth = rng.uniform(*AZIMUTH_DEGREES)
    paths = [(first_delay, azimuth, 1.0)]
    for _ in range(rng.integers(*LATER_PATHS)):
        excess = rng.uniform(*EXCESS_TAPS)
        magnitude = math.exp(-excess / DECAY_TAPS) * rng.uniform(0.3, 1.0)
        paths.append((first_delay + excess, rng.uniform(-90.0, 90.0), magnitude))

    taps = np.arange(TAPS)[:, None]
    response = np.zeros((TAPS, ELEMENTS), dtype=complex)
    for delay, direction, magnitude in paths:
        gain = magnitude * np.exp(2j * np.pi * rng.uniform())
        response += gain * pulse(taps - delay) * steering(direction)[None, :]
    return FIRST_PATH_AMPLITUDE * response, first_delay, azimuth


def segments(response, snr_db, rng):
    """Eight segments of 16-bit taps whose sum is the response plus noise.

    The SNR is the first path's power on one antenna over the noise power of
    one complex tap, both after accumulation.
    """
    noise_power = FIRST_PATH_AMPLITUDE ** 2 / 10 ** (snr_db / 10)
    sigma = math.sqrt(noise_power / SEGMENTS / 2)
    share = response / SEGMENTS
    frame = np.empty((SEGMENTS, TAPS, ELEMENTS, 2), dtype=np.int64)
    for segment in range(SEGMENTS):
        real = share.real + rng.normal(0.0, sigma, share.shape)
        imaginary = share.imag + rng.normal(0.0, sigma, share.shape)
        frame[segment, :, :, 0] = np.rint(real)
        frame[segment, :, :, 1] = np.rint(imaginary)
    return np.clip(frame, -SAMPLE_MAX - 1, SAMPLE_MAX)


# ----------------------------------------------------------------------------
# Bit-accurate chain
# ----------------------------------------------------------------------------
def solve_model(sums, lanes):
    found = detector.detect(sums, SETTINGS)
    matrix, _, _ = covariance.covariance(sums, found["center"])
    vector, _, _ = jacobi.jacobi(matrix, lanes)
    position, flat, _ = music.music(music.pack(vector), FLAT_LIMIT)
    path = found["position"] / (1 << detector.FRACTION_BITS)
    azimuth = (position / (1 << music.FRACTION_BITS) - CENTER_BIN) * BIN_DEGREES
    return path, azimuth, bool(found["no_path"]), bool(flat)


# ----------------------------------------------------------------------------
# Float reference
# ----------------------------------------------------------------------------
def solve_float(sums):
    values = sums[..., 0].astype(float) + 1j * sums[..., 1].astype(float)
    power = (np.abs(values) ** 2).sum(axis=1)
    peak = int(np.argmax(power))

    # Detector
    window_start = max(0, peak - (SETTINGS["window_taps"] or 1) + 1)
    noise_start = max(0, window_start - (SETTINGS["noise_taps"] or 1))
    count = window_start - noise_start
    if count == 0 or count < SETTINGS["min_noise"]:
        floor = float(SETTINGS["floor"])
    else:
        floor = power[noise_start:window_start].mean()
    threshold = floor * SETTINGS["threshold"] / 16
    above = np.nonzero(power[window_start:peak + 1] > threshold)[0]
    if len(above) == 0:
        return float(peak), 0.0, True, False
    first = window_start + int(above[0])
    path = float(first)
    if first >= 1 and power[first - 1] < threshold:
        path = first - 1 + (threshold - power[first - 1]) / (power[first] - power[first - 1])

    # Covariance and signal eigenvector
    start = min(max(first - SNAPSHOTS // 2, 0), TAPS - SNAPSHOTS)
    block = values[start:start + SNAPSHOTS]
    matrix = block.T @ block.conj()
    _, vectors = np.linalg.eigh(matrix)
    signal = vectors[:, -1]

    # Spectrum and peak
    spectrum = np.array([
        abs(np.vdot(steering((b - CENTER_BIN) * BIN_DEGREES), signal)) ** 2
        for b in range(BINS)
    ])
    best = int(np.argmax(spectrum))
    position = float(best)
    if 0 < best < BINS - 1:
        left, center, right = spectrum[best - 1:best + 2]
        position += (right - left) / (2 * (2 * center - left - right))
    return path, (position - CENTER_BIN) * BIN_DEGREES, False, False


# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------
def summary(errors):
    errors = np.asarray(errors, dtype=float)
    if len(errors) == 0:
        return math.nan, math.nan, math.nan
    return errors.mean(), math.sqrt((errors ** 2).mean()), np.abs(errors).max()


def word_widths():
    return (f"covariance {covariance.MATRIX_BITS} bits, "
            f"Jacobi matrix {jacobi.MATRIX_WIDTH} bits, "
            f"eigenvector {jacobi.EIGEN_WIDTH} bits, "
            f"signal vector {jacobi.VECTOR_BITS} bits, "
            f"PATH fraction {detector.FRACTION_BITS} bits, "
            f"AZIMUTH fraction {music.FRACTION_BITS} bits\n"
            f"{jacobi.SWEEPS} sweeps, {jacobi.ITERATIONS} CORDIC iterations")


def main():
    parser = argparse.ArgumentParser(
        description="First-path and azimuth error of the bit-accurate chain")
    parser.add_argument("--frames", type=int, default=500)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--snr", type=float, nargs="+", default=[15.0, 20.0, 25.0, 30.0])
    parser.add_argument("--lanes", type=int, nargs="+", choices=[1, 2], default=[2, 1])
    arguments = parser.parse_args()

    print(word_widths())
    print(f"{arguments.frames} frames at each SNR, seed {arguments.seed}")
    print()
    header = (f"{'SNR dB':>6}  {'chain':<7}  {'no path':>7}  {'flat':>4}  {'early':>5}  "
              f"{'path mean':>9}  {'path rms':>8}  {'path worst':>10}  "
              f"{'azimuth rms':>11}  {'azimuth worst':>13}")
    print(header)
    print("-" * len(header))

    chains = [(f"{lanes} lane" + ("s" if lanes > 1 else ""),
               lambda sums, lanes=lanes: solve_model(sums, lanes))
              for lanes in arguments.lanes]
    chains.append(("float", solve_float))

    for snr in arguments.snr:
        rng = np.random.default_rng([arguments.seed, int(round(snr * 10))])
        results = {name: dict(path=[], azimuth=[], no_path=0, flat=0) for name, _ in chains}
        clipped_frames = 0

        # Frames
        for _ in range(arguments.frames):
            response, first_delay, azimuth = channel(rng)
            sums, clipped = accumulate.accumulate(segments(response, snr, rng))
            clipped_frames += int(clipped)
            for name, solve in chains:
                result = results[name]
                path, angle, no_path, flat = solve(sums)
                if no_path:
                    result["no_path"] += 1
                    continue
                result["path"].append(path - first_delay)
                if flat:
                    result["flat"] += 1
                else:
                    result["azimuth"].append(angle - azimuth)

        # Table rows
        for name, _ in chains:
            result = results[name]
            path_mean, path_rms, path_worst = summary(result["path"])
            _, azimuth_rms, azimuth_worst = summary(result["azimuth"])
            early = sum(1 for error in result["path"] if error < -EARLY_TAPS)
            print(f"{snr:6.1f}  {name:<7}  {result['no_path']:7d}  {result['flat']:4d}  "
                  f"{early:5d}  {path_mean:9.3f}  {path_rms:8.3f}  {path_worst:10.3f}  "
                  f"{azimuth_rms:11.3f}  {azimuth_worst:13.3f}")
        if clipped_frames:
            print(f"{'':6}  {clipped_frames} frames clipped")


if __name__ == "__main__":
    main()
