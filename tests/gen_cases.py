#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Synthetic CIR frames and expected words for the testbench
# ============================================================================
"""Writes tests/cases/NAME.hex for every case below.

Each file holds the 4,096 taps of one frame in segment order, one 128-bit
word a tap (antenna k in bits 32k+31:32k, I above Q), then eight entries of
two words: {DETECT, FLOOR, MUSIC, info} and {expected word, compare mask}.
info bit 0 marks an entry and bit 1 says that an accumulated sum saturated.
"""

import math
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.dont_write_bytecode = True

import jialing_model  # noqa: E402
from accumulate import accumulate  # noqa: E402
from covariance import SNAPSHOTS, first_snapshot  # noqa: E402
from detector import detect  # noqa: E402

SEGMENTS = 8
TAPS = 512
ANTENNAS = 4
ENTRIES = 8
SAMPLE_MAX = (1 << 15) - 1
SAMPLE_MIN = -(1 << 15)
BIN_DEGREES = 2.8125

# The expected words follow the lane count that the top sets, since the
# bench may not override it
LANES_MATCH = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", (ROOT / "rtl" / "jialing_aoa.sv").read_text())
if not LANES_MATCH:
    raise SystemExit("gen_cases: LANES not found in rtl/jialing_aoa.sv")
LANES = int(LANES_MATCH[1])

# ----------------------------------------------------------------------------
# Settings that the bench programs
# ----------------------------------------------------------------------------
DEFAULT = (jialing_model.DETECT_RESET, jialing_model.FLOOR_RESET, jialing_model.MUSIC_RESET)
FIRST = (0x08002030, 0x00008000, 0x00000200)
SECOND = (0x20200060, 0x00020000, 0x0000FFFF)
HIGH_FLOOR = (jialing_model.DETECT_RESET, 0x00040000, jialing_model.MUSIC_RESET)

# Segment values of a sum that saturates once and returns near zero: upward
# at segment 1 (40,000) to end at +1, downward at segment 2 (-36,000) to end
# at -3. A wrong saturated value is carried to the end by 32,767.
SATURATE_UP = [20000, 20000] + [-5461] * 6
SATURATE_DOWN = [-12000] * 3 + [6553] * 5


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------
ROLL_OFF = 0.5


def pulse(offset):
    """Raised-cosine pulse with its zeros at whole taps."""
    x = np.asarray(offset, dtype=float)
    denominator = 1.0 - (2 * ROLL_OFF * x) ** 2
    singular = np.abs(denominator) < 1e-9
    limit = np.pi / 4 * np.sinc(1 / (2 * ROLL_OFF))
    regular = np.sinc(x) * np.cos(np.pi * ROLL_OFF * x) / np.where(singular, 1.0, denominator)
    return np.where(singular, limit, regular)


def steering(degrees):
    """Half-wavelength uniform linear array, element k at phase pi k sin(theta)."""
    return np.exp(1j * np.pi * np.arange(ANTENNAS) * math.sin(math.radians(degrees)))


def channel(paths):
    """Noise-free taps (512, 4) of paths given as (delay, amplitude, degrees, phase)."""
    taps = np.arange(TAPS)
    response = np.zeros((TAPS, ANTENNAS), dtype=complex)
    for delay, amplitude, degrees, phase in paths:
        shape = pulse(taps - delay) * amplitude * np.exp(1j * phase)
        response += np.outer(shape, steering(degrees))
    return response


def segments_of(response, noise, rng):
    """Eight segments of the same response with independent noise."""
    frames = []
    for _ in range(SEGMENTS):
        noisy = response + noise * (rng.normal(size=response.shape) + 1j * rng.normal(size=response.shape))
        frames.append(np.stack([noisy.real, noisy.imag], axis=-1))
    values = np.rint(np.stack(frames)).astype(np.int64)
    return np.clip(values, SAMPLE_MIN, SAMPLE_MAX)


def saturates(segments):
    """True when some running sum passes 16 bits, by plain integer sums."""
    running = segments[0].astype(np.int64)
    for segment in segments[1:]:
        raw = running + segment
        if np.any(raw > SAMPLE_MAX) or np.any(raw < SAMPLE_MIN):
            return True
        running = np.clip(raw, SAMPLE_MIN, SAMPLE_MAX)
    return False


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def multipath(seed, first_delay, first_degrees, later):
    rng = np.random.default_rng(seed)
    paths = [(first_delay, 700.0, first_degrees, rng.uniform(0, 2 * np.pi))]
    for extra_delay, amplitude, degrees in later:
        paths.append((first_delay + extra_delay, amplitude, degrees, rng.uniform(0, 2 * np.pi)))
    return segments_of(channel(paths), 60.0, rng), paths


def build_cases():
    cases = {}

    # Workload and settings: first path weaker than a later reflection
    cases["multipath_a"] = multipath(11, 120.3, 20.0, [(14.0, 1800.0, -30.0), (41.5, 900.0, 50.0)]) + (
        [DEFAULT, FIRST, SECOND],)
    cases["multipath_b"] = multipath(12, 200.7, -35.0, [(11.2, 1500.0, 10.0), (60.0, 1100.0, -60.0)]) + (
        [DEFAULT, FIRST, SECOND],)
    cases["multipath_c"] = multipath(13, 300.55, 5.0, [(18.6, 2000.0, 40.0)]) + (
        [DEFAULT, FIRST, SECOND],)
    cases["multipath_d"] = multipath(14, 150.2, 55.0, [(9.4, 600.0, -10.0), (25.0, 400.0, 70.0)]) + (
        [DEFAULT, FIRST, SECOND],)

    # Peak at the ends of the buffer
    rng = np.random.default_rng(21)
    paths = [(0.0, 1800.0, 10.0, 0.3)]
    cases["peak_tap0"] = (segments_of(channel(paths), 60.0, rng), paths, [DEFAULT])
    rng = np.random.default_rng(22)
    paths = [(1.0, 1800.0, -15.0, 1.1)]
    cases["peak_tap1"] = (segments_of(channel(paths), 60.0, rng), paths, [DEFAULT])
    rng = np.random.default_rng(23)
    paths = [(505.3, 700.0, 30.0, 0.7), (511.0, 2000.0, -20.0, 2.0)]
    cases["peak_tap511"] = (segments_of(channel(paths), 60.0, rng), paths, [DEFAULT])

    # Noise alone, which must give no path, with entries for FLAT_LIMIT equal
    # to the spectrum's range, which is not flat, and one above it, which is
    for seed in range(31, 60):
        rng = np.random.default_rng(seed)
        segments = segments_of(np.zeros((TAPS, ANTENNAS), dtype=complex), 60.0, rng)
        fields = jialing_model.solve(segments, lanes=LANES)
        if fields["no_path"]:
            limit = fields["spectrum_range"]
            cases["noise_only"] = (segments, [], [DEFAULT, DEFAULT[:2] + (limit,), DEFAULT[:2] + (limit + 1,)])
            break
    else:
        raise SystemExit("gen_cases: no noise frame gives NO_PATH")

    # Sources at the ends of the scan, on noise that puts their peaks in
    # bins 0 and 63
    for name, degrees, edge_bin in (("endfire_low", -88.0, 0), ("endfire_high", 90.0, 63)):
        paths = [(150.3, 1500.0, degrees, 0.5), (170.0, 600.0, 10.0, 1.0)]
        for seed in range(61, 99):
            segments = segments_of(channel(paths), 60.0, np.random.default_rng(seed))
            if jialing_model.solve(segments, lanes=LANES)["azimuth"] == edge_bin << 5:
                cases[name] = (segments, paths, [DEFAULT])
                break
        else:
            raise SystemExit(f"gen_cases: no noise puts {name} in bin {edge_bin}")

    # A weak early path that only the lower floor finds, in a noise region
    # of seven taps
    rng = np.random.default_rng(41)
    paths = [(60.0, 62.0, 0.0, 0.0), (70.0, 1500.0, -40.0, 1.0)]
    cases["short_noise"] = (segments_of(channel(paths), 20.0, rng), paths, [DEFAULT, HIGH_FLOOR])

    # A tap whose power equals the threshold exactly, which does not exceed
    # it: the noise region is empty, so the threshold is FLOOR x THRESHOLD,
    # 2^16 x 8 = 2^19, and tap 20 has I = Q = 512 on antenna 0
    rng = np.random.default_rng(42)
    segments = np.zeros((SEGMENTS, TAPS, ANTENNAS, 2), dtype=np.int64)
    segments[:, 20, 0, :] = 64
    segments[:, 21, :, :] = rng.integers(100, 140, size=(SEGMENTS, ANTENNAS, 2))
    peak = channel([(30.0, 1500.0, 20.0, 0.4)])[24:37]
    segments[:, 24:37, :, 0] = np.rint(peak.real)
    segments[:, 24:37, :, 1] = np.rint(peak.imag)
    sums, _ = accumulate(segments)
    threshold = (DEFAULT[1] * (DEFAULT[0] & 0xFF)) >> 4
    if int((sums[20].astype(np.int64) ** 2).sum()) != threshold:
        raise SystemExit("gen_cases: threshold_tie no longer meets the reset threshold")
    cases["threshold_tie"] = (segments, [(21.0, 0.0, 0.0, 0.0), (30.0, 1500.0, 20.0, 0.4)], [DEFAULT])

    # A first path 1,500 above a programmed threshold at tap 20, where
    # antenna 2 carries only Q = 152 (low byte 0x98), so that the upper
    # partial products of the detector's squares decide the edge. Its
    # covariance stays below 2^16, which the solver must normalise.
    edge_phase = np.pi / 2 - 2 * np.pi * math.sin(math.radians(20.0))
    paths = [(19.0, 130.0, -10.0, 0.7), (20.0, 152.0, 20.0, edge_phase), (40.0, 1500.0, -30.0, 2.1)]
    sums = np.zeros((TAPS, ANTENNAS, 2), dtype=np.int64)
    for delay, amplitude, degrees, phase in paths:
        value = amplitude * steering(degrees) * np.exp(1j * phase)
        sums[int(delay), :, 0] = np.rint(value.real)
        sums[int(delay), :, 1] = np.rint(value.imag)
    segments = np.repeat((sums // SEGMENTS)[np.newaxis], SEGMENTS, axis=0)
    segments[0] += sums % SEGMENTS
    edge_power = int((sums[20] ** 2).sum())
    margin_floor = (edge_power - 1500) // 8
    if sums[20, 2, 1] != 152 or sums[20, 2, 0] != 0:
        raise SystemExit("gen_cases: edge_margin lost Q = 152 on antenna 2")
    if int((sums[12:28] ** 2).sum(axis=(0, 2)).max()) >= 1 << 16:
        raise SystemExit("gen_cases: edge_margin covariance is too large to need normalising")
    cases["edge_margin"] = (segments, paths, [(jialing_model.DETECT_RESET, margin_floor, jialing_model.MUSIC_RESET)])

    # A lone tap 30 at full scale on every component, one power unit above a
    # programmed threshold. Each component's ones' complement halves are all
    # ones (+32767 and -32768), so every partial product of the detector's
    # squares is set and losing any one of them loses the path.
    segments = np.zeros((SEGMENTS, TAPS, ANTENNAS, 2), dtype=np.int64)
    segments[:, 30, :, :] = -4096
    segments[:SEGMENTS - 1, 30, 1, 1] = 4096
    segments[SEGMENTS - 1, 30, 1, 1] = 4095
    sums, _ = accumulate(segments)
    full_power = int((sums[30].astype(np.int64) ** 2).sum())
    if full_power % 8 != 1:
        raise SystemExit("gen_cases: edge_full_scale power no longer sits one above a multiple of 8")
    full_floor = (full_power - 1) // 8
    cases["edge_full_scale"] = (segments, "lone tap 30 at full scale, one above the threshold",
                                [(jialing_model.DETECT_RESET, full_floor, jialing_model.MUSIC_RESET)])

    # Every tap zero, which gives the Jacobi solver the zero matrix
    cases["all_zero"] = (np.zeros((SEGMENTS, TAPS, ANTENNAS, 2), dtype=np.int64), [], [DEFAULT])

    # Sums that reach both limits exactly, without saturating
    segments, paths = multipath(51, 180.4, -5.0, [(20.0, 1200.0, 35.0)])
    segments[:, 400, 0, 0] = [4096] * 7 + [4095]
    segments[:, 401, 2, 1] = [-4096] * 8
    cases["clip_boundary"] = (segments, paths, [DEFAULT])

    # A sum that saturates and then falls back
    segments, paths = multipath(52, 220.8, 25.0, [(16.0, 1400.0, -45.0)])
    segments[:, 450, 1, 0] = [10000] * 4 + [-10000] * 4
    cases["clip_recover"] = (segments, paths, [DEFAULT])

    # The same frame with the sum that saturates on one other antenna
    for antenna in (0, 2, 3):
        segments, paths = multipath(52, 220.8, 25.0, [(16.0, 1400.0, -45.0)])
        segments[:, 450, antenna, 0] = [10000] * 4 + [-10000] * 4
        cases[f"clip_antenna{antenna}"] = (segments, paths, [DEFAULT])

    # Sums that saturate inside the covariance snapshots and end near zero,
    # so that only the saturated value itself can move the result. On each
    # antenna in turn, I passes the upper limit at tap 222 and the lower at
    # tap 223, and Q the other way round.
    settings = jialing_model.detector_settings(*DEFAULT[:2])
    for antenna in range(ANTENNAS):
        segments, paths = multipath(52, 220.8, 25.0, [(16.0, 1400.0, -45.0)])
        segments[:, 222, antenna, 0] = SATURATE_UP
        segments[:, 222, antenna, 1] = SATURATE_DOWN
        segments[:, 223, antenna, 0] = SATURATE_DOWN
        segments[:, 223, antenna, 1] = SATURATE_UP
        sums, _ = accumulate(segments)
        first = first_snapshot(detect(sums, settings)["center"])
        if not first <= 222 < 223 < first + SNAPSHOTS:
            raise SystemExit(f"gen_cases: taps 222 and 223 left the snapshots of clip_snapshot_antenna{antenna}")
        if np.abs(sums[222:224, antenna]).max() > 8:
            raise SystemExit(f"gen_cases: the sums of clip_snapshot_antenna{antenna} no longer end near zero")
        cases[f"clip_snapshot_antenna{antenna}"] = (segments, paths, [DEFAULT])

    # Every antenna saturates by the third segment
    rng = np.random.default_rng(53)
    paths = [(90.4, 5000.0, 15.0, 0.2), (96.0, 12000.0, -25.0, 1.3)]
    cases["clip_hard"] = (segments_of(channel(paths), 60.0, rng), paths, [DEFAULT])
    return cases


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def tap_word(segments, segment, tap):
    word = 0
    for antenna in range(ANTENNAS):
        i_value, q_value = (int(v) & 0xFFFF for v in segments[segment, tap, antenna])
        word |= ((i_value << 16) | q_value) << (32 * antenna)
    return word


def describe(segments, paths):
    if not segments.any():
        return "every tap zero"
    if isinstance(paths, str):
        return paths
    if not paths:
        return "noise only"
    first = min(paths, key=lambda path: path[0])
    strongest = max(paths, key=lambda path: path[1])
    return (f"first path {first[0]:.2f} taps at {first[2]:+.1f} deg "
            f"(azimuth bin {first[2] / BIN_DEGREES + 32:.2f}), "
            f"strongest at {strongest[0]:.2f} taps")


def write_case(name, segments, paths, settings_list, folder):
    clipped = saturates(segments)
    lines = [f"// tests/gen_cases.py generated this file; run it again to change it",
             f"// expected words for {LANES} Jacobi lane{'s' if LANES > 1 else ''}",
             f"// case {name}: {describe(segments, paths)}"]
    entries = []
    mask = jialing_model.mask()
    for detect_register, floor_register, music_register in settings_list:
        fields = jialing_model.solve(segments, detect_register, floor_register, music_register, LANES)
        if fields["clipped"] != int(clipped):
            raise SystemExit(f"{name}: the model and the generator disagree on saturation")
        info = 0x1 | (0x2 if clipped else 0)
        entries.append(((detect_register << 96) | (floor_register << 64) | (music_register << 32) | info,
                        (fields["word"] << 64) | mask))
        lines.append(f"// DETECT {detect_register:08x} FLOOR {floor_register:08x} MUSIC {music_register:08x}: "
                     f"PATH {fields['path'] / 64:.3f} AZIMUTH {fields['azimuth'] / 32:.3f} "
                     f"PHASES {fields['phase1']} {fields['phase2']} {fields['phase3']} "
                     f"NO_PATH {fields['no_path']} SHORT_NOISE {fields['short_noise']} "
                     f"CLIPPED {fields['clipped']} FLAT {fields['flat']} peak {fields['peak']}")
    for segment in range(SEGMENTS):
        for tap in range(TAPS):
            lines.append(f"{tap_word(segments, segment, tap):032x}")
    while len(entries) < ENTRIES:
        entries.append((0, 0))
    for info, expected in entries:
        lines.append(f"{info:032x}")
        lines.append(f"{expected:032x}")
    (folder / f"{name}.hex").write_text("\n".join(lines) + "\n")
    return lines[2:2 + 1 + len(settings_list)]


def main():
    folder = ROOT / "tests" / "cases"
    folder.mkdir(parents=True, exist_ok=True)
    cases = build_cases()
    for name, (segments, paths, settings_list) in cases.items():
        for line in write_case(name, segments, paths, settings_list, folder):
            print(line[3:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
