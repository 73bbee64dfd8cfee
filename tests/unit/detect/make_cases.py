#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Frames and expected results for the detector benches
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import covariance  # noqa: E402
import detector  # noqa: E402

TAPS = 512
DEFAULTS = dict(threshold=0x40, noise_taps=0x40, window_taps=0x40, min_noise=0x10,
                floor=0x10000)


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------
def saturate(values):
    return np.clip(np.round(values), -32768, 32767).astype(np.int64)


def noise(rng, sigma):
    return rng.normal(0.0, sigma, size=(TAPS, 4, 2))


def pulse(rng, frame, first, peak, amplitude):
    """Adds a path that rises from tap first to tap peak and then decays."""
    phase = rng.uniform(0, 2 * np.pi, size=4)
    for tap in range(first, TAPS):
        if tap <= peak:
            gain = amplitude * (tap - first + 1) / (peak - first + 1)
        else:
            gain = amplitude * np.exp(-(tap - peak) / 6.0)
        frame[tap, :, 0] += gain * np.cos(phase)
        frame[tap, :, 1] += gain * np.sin(phase)
    return frame


def random_frame(rng):
    sigma = rng.choice([20.0, 300.0, 3000.0])
    first = int(rng.integers(0, TAPS))
    peak = min(TAPS - 1, first + int(rng.integers(0, 40)))
    amplitude = sigma * rng.uniform(1.0, 40.0)
    return saturate(pulse(rng, noise(rng, sigma), first, peak, amplitude))


def detector_cases(rng, count):
    cases = []

    def add(name, frame, **changes):
        settings = dict(DEFAULTS)
        settings.update(changes)
        cases.append((name, saturate(frame), settings))

    add("peak at 0", pulse(rng, noise(rng, 50), 0, 0, 20000))
    add("peak at 1", pulse(rng, noise(rng, 50), 0, 1, 20000))
    add("peak at 511", pulse(rng, noise(rng, 50), 500, 511, 20000))
    add("first path near 505", pulse(rng, noise(rng, 50), 505, 509, 20000))
    add("noise only", noise(rng, 400))
    add("all zero", np.zeros((TAPS, 4, 2)))
    add("short noise region", pulse(rng, noise(rng, 100), 60, 70, 20000))
    add("short noise, min 0", pulse(rng, noise(rng, 100), 60, 70, 20000), min_noise=0)
    add("no noise taps", pulse(rng, noise(rng, 100), 10, 30, 20000))
    add("lengths of 0", pulse(rng, noise(rng, 100), 200, 230, 9000),
        noise_taps=0, window_taps=0)
    add("longest lengths", pulse(rng, noise(rng, 100), 400, 450, 9000),
        noise_taps=255, window_taps=255, min_noise=255, threshold=255)
    add("threshold 0", pulse(rng, noise(rng, 100), 300, 320, 9000), threshold=0)
    add("full scale", np.full((TAPS, 4, 2), -32768.0))
    add("full scale peak", pulse(rng, noise(rng, 30000), 250, 260, 32767))
    add("programmed floor high", pulse(rng, noise(rng, 10), 100, 104, 3000),
        floor=0xFFFFFFFF, min_noise=255)
    add("equal peaks", np.tile(np.array([[1000, -1000]] * 4, dtype=float), (TAPS, 1, 1)))
    # Tap 300 has exactly the threshold of 4 x 40000, and tap 301 exceeds it
    level = np.zeros((TAPS, 4, 2))
    level[:, :, 0] = 100
    level[300, :, 0] = 200
    level[301, :, 0] = 300
    level[302:310, :, 0] = 1000
    level[310, :, 0] = 2000
    add("power equal to threshold", level)
    while len(cases) < count:
        settings = dict(threshold=int(rng.integers(0, 256)),
                        noise_taps=int(rng.choice([0, 1, 8, 64, 200, 255])),
                        window_taps=int(rng.choice([0, 1, 16, 64, 255])),
                        min_noise=int(rng.integers(0, 80)),
                        floor=int(rng.integers(0, 1 << 32)))
        if rng.random() < 0.5:
            settings = dict(DEFAULTS)
        cases.append(("random", random_frame(rng), settings))
    return cases


def covariance_cases(rng, count):
    cases = []
    for center in [0, 3, 8, 9, 504, 505, 511]:
        cases.append((f"center {center}", random_frame(rng), center))
    cases.append(("full scale", saturate(np.full((TAPS, 4, 2), -32768.0)), 200))
    cases.append(("all zero", saturate(np.zeros((TAPS, 4, 2))), 100))
    cases.append(("small values", saturate(noise(rng, 3)), 300))
    cases.append(("one antenna silent", saturate(noise(rng, 2000) * np.array([1, 1, 0, 1]).reshape(1, 4, 1)), 50))
    while len(cases) < count:
        cases.append(("random", random_frame(rng), int(rng.integers(0, TAPS))))
    return cases


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def tap_word(frame, tap):
    word = 0
    for antenna in range(4):
        in_phase = int(frame[tap, antenna, 0]) & 0xFFFF
        quadrature = int(frame[tap, antenna, 1]) & 0xFFFF
        word |= ((in_phase << 16) | quadrature) << (32 * antenna)
    return f"{word:032x}"


def write_frames(path, frames):
    with open(path, "w") as out:
        for frame in frames:
            for tap in range(TAPS):
                out.write(tap_word(frame, tap) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--detector", type=int, default=40)
    parser.add_argument("--covariance", type=int, default=24)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(arguments.seed)

    # Detector
    cases = detector_cases(rng, arguments.detector)
    if len(cases) % 2:
        cases.append(("random", random_frame(rng), dict(DEFAULTS)))
    write_frames(out / "detector_frames.hex", [frame for _, frame, _ in cases])
    with open(out / "detector_settings.hex", "w") as settings_file, \
         open(out / "detector_expected.hex", "w") as expected_file, \
         open(out / "detector_cases.txt", "w") as names:
        for index, (name, frame, settings) in enumerate(cases):
            packed = ((settings["threshold"] << 56) | (settings["noise_taps"] << 48)
                      | (settings["window_taps"] << 40) | (settings["min_noise"] << 32)
                      | settings["floor"])
            settings_file.write(f"{packed:016x}\n")
            result = detector.detect(frame, settings)
            expected = ((result["position"] << 32) | (result["center"] << 16)
                        | (result["no_path"] << 1) | result["short_noise"])
            expected_file.write(f"{expected:016x}\n")
            names.write(f"{index} {name} {result}\n")

    # Covariance
    cases = covariance_cases(rng, arguments.covariance)
    write_frames(out / "covariance_frames.hex", [frame for _, frame, _ in cases])
    with open(out / "covariance_center.hex", "w") as center_file, \
         open(out / "covariance_expected.hex", "w") as expected_file, \
         open(out / "covariance_cases.txt", "w") as names:
        for index, (name, frame, center) in enumerate(cases):
            center_file.write(f"{center:03x}\n")
            matrix, phases, shift = covariance.covariance(frame, center)
            packed = 0
            for word_index, word in enumerate(matrix):
                packed |= (word & 0x3FFFF) << (18 * word_index)
            for phase_index, phase in enumerate(phases):
                packed |= (phase & 0xFF) << (288 + 8 * phase_index)
            expected_file.write(f"{packed:078x}\n")
            names.write(f"{index} {name} shift {shift} phases {phases}\n")

    print(f"{len(cases)} covariance cases, detector cases written to {out}")


if __name__ == "__main__":
    main()
