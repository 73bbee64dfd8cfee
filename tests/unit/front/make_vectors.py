#!/usr/bin/env python3
# ============================================================================
# make_vectors.py
# Tap data and expected sums for the front-end bench
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from accumulate import accumulate  # noqa: E402

SHAPE = (8, 512, 4, 2)


# ----------------------------------------------------------------------------
# Data sets
# ----------------------------------------------------------------------------
def small(rng):
    return rng.integers(-2000, 2001, SHAPE)


def full_range(rng):
    return rng.integers(-32768, 32768, SHAPE)


def at_limits(rng):
    # Sums that land exactly on both limits without saturating
    data = rng.integers(-500, 501, SHAPE)
    data[0, 0:64] = 0
    data[1:, 0:64] = 4681
    data[:, 64:128] = -4096
    return data


def recovering(rng):
    # A sum that saturates in segment 2 and is pulled back later
    data = rng.integers(-1000, 1001, SHAPE)
    data[:, 300, 2, 0] = [0, 30000, 30000, -30000, 0, 0, 0, 0]
    data[:, 301, 1, 1] = [0, -30000, -30000, 30000, 0, 0, 0, 0]
    return data


def last_tap_clip(rng):
    # Only the frame's last addition saturates
    data = rng.integers(-2000, 2001, SHAPE)
    data[:, 511, 3, 1] = [4000] * 7 + [10000]
    return data


def medium(rng):
    return rng.integers(-6000, 6001, SHAPE)


DATA_SETS = [
    (small, False),
    (full_range, True),
    (at_limits, False),
    (recovering, True),
    (last_tap_clip, True),
    (medium, None),
]


# ----------------------------------------------------------------------------
# Hex files
# ----------------------------------------------------------------------------
def pack(taps):
    """One 128-bit line per tap, antenna k at bits [32k+31:32k], I above Q."""
    words = (taps[..., 0] & 0xFFFF) << 16 | (taps[..., 1] & 0xFFFF)
    return ["".join(f"{int(words[..., k][index]):08x}" for k in (3, 2, 1, 0))
            for index in np.ndindex(words.shape[:-1])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    frames = []
    sums = []
    clipped = []
    for make, expect_clip in DATA_SETS:
        data = make(rng)
        total, clip = accumulate(data)
        if expect_clip is not None and clip != expect_clip:
            sys.exit(f"data set {make.__name__}: clipped is {clip}, expected {expect_clip}")
        frames += pack(data.reshape(8 * 512, 4, 2))
        sums += pack(total)
        clipped.append(f"{int(clip)}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "frames.hex").write_text("\n".join(frames) + "\n")
    (args.out / "sums.hex").write_text("\n".join(sums) + "\n")
    (args.out / "clipped.hex").write_text("\n".join(clipped) + "\n")
    print(f"{len(DATA_SETS)} data sets, clipped {' '.join(clipped)}")


if __name__ == "__main__":
    main()
