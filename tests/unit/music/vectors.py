#!/usr/bin/env python3
# ============================================================================
# vectors.py
# Stimulus and expected results for the MUSIC unit bench
# ============================================================================

import argparse
import cmath
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import music  # noqa: E402

DEFAULT_LIMIT = 0x400
BIN_DEGREES = 2.8125


def quantize(values):
    elements = []
    for value in values:
        real = max(-32768, min(32767, round(value.real * 16384)))
        imaginary = max(-32768, min(32767, round(value.imag * 16384)))
        elements.append((real, imaginary))
    return elements


def direction(degrees, scale=0.5, phase=0.0):
    u = math.sin(math.radians(degrees))
    return quantize([scale * cmath.exp(1j * (math.pi * k * u + phase))
                     for k in range(4)])


def random_unit(rng):
    values = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
    norm = math.sqrt(sum(abs(v) ** 2 for v in values))
    return quantize([v / norm for v in values])


def noisy_direction(rng, degrees, noise):
    u = math.sin(math.radians(degrees))
    phase = rng.uniform(-math.pi, math.pi)
    values = [cmath.exp(1j * (math.pi * k * u + phase))
              + complex(rng.gauss(0, noise), rng.gauss(0, noise))
              for k in range(4)]
    norm = math.sqrt(sum(abs(v) ** 2 for v in values))
    return quantize([v / norm for v in values])


def cases(seed):
    rng = random.Random(seed)
    found = []

    # Edge cases
    found.append(("flat e0", [(16384, 0), (0, 0), (0, 0), (0, 0)], DEFAULT_LIMIT))
    found.append(("flat e0 limit 0", [(16384, 0), (0, 0), (0, 0), (0, 0)], 0))
    found.append(("flat e3", [(0, 0), (0, 0), (0, 0), (0, -16384)], DEFAULT_LIMIT))
    found.append(("zero vector", [(0, 0)] * 4, DEFAULT_LIMIT))
    for degrees in (-90.0, 90.0, -89.0, 89.0, -87.1875, 87.1875, -84.375, 84.375):
        found.append((f"end {degrees}", direction(degrees), DEFAULT_LIMIT))
    for b in range(64):
        found.append((f"bin {b}", direction((b - 32) * BIN_DEGREES), DEFAULT_LIMIT))
    for b in range(0, 63, 3):
        found.append((f"between {b} {b + 1}",
                      direction((b - 31.5) * BIN_DEGREES, phase=0.3 * b),
                      DEFAULT_LIMIT))
    found.append(("full scale", [(-32768, -32768)] * 4, DEFAULT_LIMIT))
    found.append(("full scale mixed",
                  [(32767, -32768), (-32768, 32767), (32767, 32767), (-32768, -32768)],
                  DEFAULT_LIMIT))
    found.append(("limit max", direction(20.0), 0xFFFF))
    found.append(("limit high", direction(-33.0), 0xF000))

    # Random directions, noisy directions and random vectors
    for index in range(120):
        found.append((f"direction {index}",
                      direction(rng.uniform(-90, 90), scale=rng.uniform(0.45, 0.55),
                                phase=rng.uniform(-math.pi, math.pi)),
                      DEFAULT_LIMIT))
    for index in range(120):
        found.append((f"noisy {index}",
                      noisy_direction(rng, rng.uniform(-90, 90), rng.uniform(0.0, 0.6)),
                      DEFAULT_LIMIT))
    for index in range(80):
        limit = rng.choice([0, DEFAULT_LIMIT, rng.randrange(1 << 16)])
        found.append((f"random {index}", random_unit(rng), limit))
    for index in range(20):
        elements = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                    for _ in range(4)]
        found.append((f"raw {index}", elements, rng.randrange(1 << 16)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)

    case_lines = []
    spectrum_lines = []
    for _, elements, limit in cases(arguments.seed):
        word = music.pack(elements)
        position, flat, values = music.music(word, limit)
        case_lines.append(f"{word:032x}{limit:04x}{position:03x}{flat:01x}")
        spectrum_lines.extend(f"{value:05x}" for value in values)

    (arguments.directory / "cases.hex").write_text("\n".join(case_lines) + "\n")
    (arguments.directory / "spectrum.hex").write_text("\n".join(spectrum_lines) + "\n")
    print(f"{len(case_lines)} cases")


if __name__ == "__main__":
    main()
