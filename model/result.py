#!/usr/bin/env python3
# ============================================================================
# result.py
# Bit-accurate result word and its event flags
# ============================================================================
"""pack(fields) -> int, unpack(word) -> dict, and Flags for ABORTED and OVERRUN.

Phases are signed integers in units of 2 pi / 256. PATH and AZIMUTH are the
unsigned fixed-point codes of the word (6 and 5 fraction bits).
"""

import sys

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# name: (least significant bit, width, signed)
FIELDS = {
    "frame":       (56, 8,  False),
    "path":        (41, 15, False),
    "azimuth":     (30, 11, False),
    "phase1":      (22, 8,  True),
    "phase2":      (14, 8,  True),
    "phase3":      (6,  8,  True),
    "no_path":     (5,  1,  False),
    "short_noise": (4,  1,  False),
    "clipped":     (3,  1,  False),
    "overrun":     (2,  1,  False),
    "aborted":     (1,  1,  False),
    "flat":        (0,  1,  False),
}

FLAT_AZIMUTH = 32 << 5


def pack(fields):
    word = 0
    for name, (lsb, width, signed) in FIELDS.items():
        value = int(fields.get(name, 0))
        low = -(1 << (width - 1)) if signed else 0
        high = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
        if not low <= value <= high:
            raise ValueError(f"{name} = {value} is outside {low} to {high}")
        word |= (value & ((1 << width) - 1)) << lsb
    return word


def unpack(word):
    if not 0 <= word < 1 << 64:
        raise ValueError(f"word {word:#x} is not 64 bits")
    fields = {}
    for name, (lsb, width, signed) in FIELDS.items():
        value = (word >> lsb) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        fields[name] = value
    return fields


def phases_from_bus(phases):
    """Split the covariance engine's 24-bit phase bus, PHASE1 in bits 7:0."""
    split = []
    for index in range(3):
        value = (phases >> (8 * index)) & 0xFF
        split.append(value - 256 if value >= 128 else value)
    return split


# ----------------------------------------------------------------------------
# Event flags
# ----------------------------------------------------------------------------
class Flags:
    """ABORTED and OVERRUN of the next word.

    An event raised in the cycle of a push belongs to the following word,
    because the word takes the flags as they stand at the start of that cycle.
    A core reset clears both.
    """

    def __init__(self):
        self.aborted = False
        self.overrun = False

    def reset(self):
        self.aborted = False
        self.overrun = False

    def cycle(self, abort=False, overrun=False, push=False):
        """Advance one clk_core cycle and return the flags of a pushed word."""
        taken = (self.overrun, self.aborted) if push else None
        if push:
            self.aborted = False
            self.overrun = False
        self.aborted |= bool(abort)
        self.overrun |= bool(overrun)
        return taken


# ----------------------------------------------------------------------------
# Word log check
# ----------------------------------------------------------------------------
ORDER = ["frame", "path", "azimuth", "phase1", "phase2", "phase3",
         "no_path", "short_noise", "clipped", "overrun", "aborted", "flat"]


def check_log(lines):
    """Compare each 'WORD hex fields...' line with pack(); return (words, misses)."""
    words = 0
    misses = []
    for line in lines:
        parts = line.split()
        if not parts or parts[0] != "WORD":
            continue
        words += 1
        values = [int(part) for part in parts[2:]]
        fields = dict(zip(ORDER, values))
        for name in ("phase1", "phase2", "phase3"):
            if fields[name] >= 128:
                fields[name] -= 256
        expected = pack(fields)
        if expected != int(parts[1], 16) or unpack(expected) != fields:
            misses.append(line.strip())
    return words, misses


def main(paths):
    total = 0
    failed = False
    for path in paths:
        with open(path) as log:
            words, misses = check_log(log)
        total += words
        for miss in misses[:10]:
            print(f"MODEL MISMATCH {path}: {miss}")
        failed |= bool(misses)
    failed |= total == 0
    print(f"{'MODEL FAIL' if failed else 'MODEL PASS'} {total} words")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
