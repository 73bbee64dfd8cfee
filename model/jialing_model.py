#!/usr/bin/env python3
# ============================================================================
# jialing_model.py
# Whole-frame reference chain from segments to result word
# ============================================================================
"""solve(segments, settings, lanes) -> dict of the result word's fields.

segments is an integer array of shape (8, 512, 4, 2): segment, tap, antenna,
then I and Q. settings holds the register values DETECT, FLOOR and MUSIC.
FRAME, OVERRUN and ABORTED depend on the stream, not on the frame's data,
and are left at 0 for the caller.
"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from accumulate import accumulate  # noqa: E402
from covariance import covariance  # noqa: E402
from detector import detect  # noqa: E402
from jacobi import jacobi  # noqa: E402
import music as music_model  # noqa: E402
import result  # noqa: E402

DETECT_RESET = 0x10404080
FLOOR_RESET = 0x00010000
MUSIC_RESET = 0x00000400

# Fields of the word that the chain gives
MODEL_FIELDS = ["path", "azimuth", "phase1", "phase2", "phase3",
                "no_path", "short_noise", "clipped", "flat"]


def detector_settings(detect_register, floor_register):
    return dict(threshold=detect_register & 0xFF,
                noise_taps=(detect_register >> 8) & 0xFF,
                window_taps=(detect_register >> 16) & 0xFF,
                min_noise=(detect_register >> 24) & 0xFF,
                floor=floor_register & 0xFFFFFFFF)


def solve(segments, detect_register=DETECT_RESET, floor_register=FLOOR_RESET,
          music_register=MUSIC_RESET, lanes=2):
    sums, clipped = accumulate(segments)
    found = detect(sums, detector_settings(detect_register, floor_register))
    matrix, phases, _ = covariance(sums, found["center"])
    vector, _, _ = jacobi(matrix, lanes)
    position, flat, spectrum = music_model.music(music_model.pack(vector), music_register & 0xFFFF)
    fields = dict(frame=0, overrun=0, aborted=0,
                  path=found["position"], azimuth=position,
                  phase1=phases[0], phase2=phases[1], phase3=phases[2],
                  no_path=found["no_path"], short_noise=found["short_noise"],
                  clipped=int(clipped), flat=flat)
    fields["word"] = result.pack(fields)
    fields["peak"] = found["peak"]
    fields["spectrum_range"] = max(spectrum) - min(spectrum)
    return fields


def mask():
    """Bits of the word that solve() determines."""
    word = 0
    for name in MODEL_FIELDS:
        lsb, width, _ = result.FIELDS[name]
        word |= ((1 << width) - 1) << lsb
    return word

