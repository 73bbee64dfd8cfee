#!/usr/bin/env python3
# ============================================================================
# make_vectors.py
# Jacobi unit vectors and expected results from the model
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import jacobi  # noqa: E402

FULL = (1 << 17) - 1


def edge_cases():
    rng = np.random.default_rng(7)
    cases = [
        ("zero", [0] * 16),
        ("diagonal", [100, 5000, 300, 20] + [0] * 12),
        ("diagonal largest first", [FULL, 7, 7, 3] + [0] * 12),
        ("equal eigenvalues", [4000] * 4 + [0] * 12),
        ("equal diagonal tie", [900, 900, 900, 900] + [0] * 12),
        ("one dominant path", jacobi.pack(jacobi.antenna_covariance(rng, snr_db=40))),
        ("full scale rank one", [FULL] * 4 + [FULL, 0] * 6),
        ("smallest words", [1, 1, 1, 1] + [1, 0] * 6),
    ]
    # Largest word negative in the imaginary parts
    steering = np.exp(1j * np.array([0.0, 2.5, -2.0, 3.1]))
    cov = np.outer(steering, steering.conj()) * FULL
    cases.append(("full scale negative phases", jacobi.pack(cov)))
    return cases


def random_cases(count, seed):
    rng = np.random.default_rng(seed)
    cases = []
    for n in range(count):
        cov = jacobi.antenna_covariance(rng, snr_db=rng.uniform(-10, 40),
                                        scale_bits=int(rng.integers(4, 18)))
        cases.append((f"random {n}", jacobi.pack(cov)))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, choices=(1, 2), required=True)
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    cases = edge_cases() + random_cases(args.count, args.seed)
    with open(args.out / "matrix.hex", "w") as matrix_file, \
         open(args.out / "vector.hex", "w") as vector_file, \
         open(args.out / "cycles.hex", "w") as cycles_file, \
         open(args.out / "names.txt", "w") as names_file:
        for name, words in cases:
            vector, _, cycles = jacobi.jacobi(words, args.lanes)
            packed = 0
            for k, w in enumerate(words):
                packed |= (w & 0x3FFFF) << (18 * k)
            expected = 0
            for k, (re, im) in enumerate(vector):
                expected |= (re & 0xFFFF) << (32 * k)
                expected |= (im & 0xFFFF) << (32 * k + 16)
            matrix_file.write(f"{packed:072x}\n")
            vector_file.write(f"{expected:032x}\n")
            cycles_file.write(f"{cycles:08x}\n")
            names_file.write(name + "\n")
    print(len(cases))


if __name__ == "__main__":
    main()
