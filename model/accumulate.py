# ============================================================================
# accumulate.py
# Segment accumulation with 16-bit saturation
# ============================================================================

import numpy as np

SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1


def accumulate(segments):
    """Sum eight segments of (512, 4, 2) taps as the antenna buffers do.

    Segment 0 is stored as it is. Each later segment is added to the stored
    sum, I and Q separately, and every addition saturates to 16 bits.
    Returns the sums and whether any addition saturated.
    """
    segments = np.asarray(segments, dtype=np.int64)
    if segments.shape != (8, 512, 4, 2):
        raise ValueError(f"segments must be (8, 512, 4, 2), not {segments.shape}")
    if segments.min() < SAMPLE_MIN or segments.max() > SAMPLE_MAX:
        raise ValueError("taps must be 16-bit two's complement values")

    sums = segments[0].copy()
    clipped = False
    for segment in segments[1:]:
        raw = sums + segment
        sums = np.clip(raw, SAMPLE_MIN, SAMPLE_MAX)
        clipped = clipped or bool(np.any(raw != sums))
    return sums, clipped
