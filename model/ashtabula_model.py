#!/usr/bin/env python3
# ============================================================================
# ashtabula_model.py - bit-accurate reference model of the detector
# ============================================================================

import math
import pathlib
import re

import numpy as np

from twiddles import twiddle

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
REPOSITORY   = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_PATH = REPOSITORY / "rtl" / "ashtabula_pkg.sv"

NUM_BEAMS    = 16
NUM_LANES    = 4
REP_LENGTH   = 256
HISTORY      = 4 * REP_LENGTH
INDEX_MASK   = (1 << 24) - 1
RHO_MAX      = 4095
MARKER_CODE  = 0x4D41_524B
IDLE_CODE    = 0x4944_4C45

# Beams in strobe order over one sample period
STROBE_ORDER = [4 * (slot % 4) + slot // 4 for slot in range(NUM_BEAMS)]

REGISTER_ADDRESS = {
    "THRESHOLD":     0x010,
    "WINDOW_START":  0x014,
    "WINDOW_LENGTH": 0x018,
    "REQUANT_SHIFT": 0x01C,
}
NCO_BASE = 0x100


def read_num_columns(path=PACKAGE_PATH):
    text = pathlib.Path(path).read_text()
    match = re.search(r"localparam\s+int\s+NUM_COLUMNS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"NUM_COLUMNS not found in {path}")
    columns = int(match.group(1))
    if not 6 <= columns <= 10:
        raise RuntimeError(f"NUM_COLUMNS = {columns} is outside 6 to 10")
    return columns


# ============================================================================
# Doppler pre-compensation
# ============================================================================
def nco_tables():
    angles = 2.0 * math.pi * np.arange(1024) / 1024.0
    cosine = np.floor(32767.0 * np.cos(angles) + 0.5).astype(np.int64)
    sine = np.floor(32767.0 * np.sin(angles) + 0.5).astype(np.int64)
    return np.clip(cosine, -32767, 32767), np.clip(sine, -32767, 32767)


COS_TABLE, SIN_TABLE = nco_tables()


def requantize(value, shift):
    total = 15 + shift
    rounded = (value + (1 << (total - 1))) >> total
    return np.clip(rounded, -127, 127)


def precompensate(in_i, in_q, frequency, requant_shift, tables=None):
    """16-bit I/Q of one beam, sample index 0 at the release, to 8-bit I/Q.

    tables: (COS, SIN) over the 1024 angles, the specification's by default.
    """
    cosine_table, sine_table = (COS_TABLE, SIN_TABLE) if tables is None else tables
    in_i = np.asarray(in_i, dtype=np.int64)
    in_q = np.asarray(in_q, dtype=np.int64)
    index = np.arange(len(in_i), dtype=np.uint64)
    phase = (index * np.uint64(frequency & 0xFFFF_FFFF)) & np.uint64(0xFFFF_FFFF)
    angle = (phase >> np.uint64(22)).astype(np.int64)
    cosine = cosine_table[angle]
    sine = sine_table[angle]
    rotated_i = in_i * cosine + in_q * sine
    rotated_q = in_q * cosine - in_i * sine
    return requantize(rotated_i, requant_shift), requantize(rotated_q, requant_shift)


# ============================================================================
# Running sums
# ============================================================================
def window_sum(values, length, lag=0):
    """sum of values[i] for i from n-lag-length+1 to n-lag, zero before index 0."""
    padded = np.concatenate([np.zeros(length + lag, dtype=np.int64), values])
    total = np.concatenate([[0], np.cumsum(padded)])
    end = np.arange(len(values)) + length + 1
    return total[end] - total[end - length]


def running_sums(x_i, x_q):
    """Return S_re[3, N], S_im[3, N], E[N], F[N] for one beam."""
    count = len(x_i)
    history_i = np.concatenate([np.zeros(HISTORY, dtype=np.int64), x_i])
    history_q = np.concatenate([np.zeros(HISTORY, dtype=np.int64), x_q])
    lag_re = np.zeros((3, count), dtype=np.int64)
    lag_im = np.zeros((3, count), dtype=np.int64)

    for k in range(1, 4):
        old_i = history_i[HISTORY - REP_LENGTH * k:HISTORY - REP_LENGTH * k + count]
        old_q = history_q[HISTORY - REP_LENGTH * k:HISTORY - REP_LENGTH * k + count]
        product_re = x_i * old_i + x_q * old_q
        product_im = x_q * old_i - x_i * old_q
        lag_re[k - 1] = window_sum(product_re, REP_LENGTH)
        lag_im[k - 1] = window_sum(product_im, REP_LENGTH)

    power = x_i * x_i + x_q * x_q
    near = window_sum(power, REP_LENGTH)
    far = window_sum(power, 3 * REP_LENGTH, lag=REP_LENGTH)
    return lag_re, lag_im, near, far


def running_sums_recursive(x_i, x_q):
    """The same sums by the recursion of the RTL, for the self-check."""
    count = len(x_i)

    def sample(n):
        if n < 0:
            return 0, 0
        return int(x_i[n]), int(x_q[n])

    def times_conjugate(a, b):
        return a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1]

    lag = [[0, 0] for _ in range(3)]
    near = 0
    far = 0
    lag_re = np.zeros((3, count), dtype=np.int64)
    lag_im = np.zeros((3, count), dtype=np.int64)
    near_out = np.zeros(count, dtype=np.int64)
    far_out = np.zeros(count, dtype=np.int64)
    for n in range(count):
        newest = sample(n)
        older = [sample(n - REP_LENGTH * j) for j in range(5)]
        for k in range(1, 4):
            add = times_conjugate(newest, older[k])
            drop = times_conjugate(older[1], older[1 + k])
            lag[k - 1][0] += add[0] - drop[0]
            lag[k - 1][1] += add[1] - drop[1]
            lag_re[k - 1, n] = lag[k - 1][0]
            lag_im[k - 1, n] = lag[k - 1][1]
        near += newest[0] ** 2 + newest[1] ** 2 - older[1][0] ** 2 - older[1][1] ** 2
        far += older[1][0] ** 2 + older[1][1] ** 2 - older[4][0] ** 2 - older[4][1] ** 2
        near_out[n] = near
        far_out[n] = far
    return lag_re, lag_im, near_out, far_out


# ============================================================================
# Combiner
# ============================================================================
def twiddle_table(bins):
    table = np.zeros((bins, 3, 2), dtype=np.int64)
    for bin_index in range(bins):
        for k in range(1, 4):
            table[bin_index, k - 1] = twiddle(bins, (bin_index * k) % bins)
    return table


def bin_magnitudes(lag_re, lag_im, bins):
    """M[N, B] for every hypothesis and bin."""
    table = twiddle_table(bins)
    count = lag_re.shape[1]
    magnitude = np.zeros((count, bins), dtype=np.int64)
    for bin_index in range(bins):
        full_re = np.zeros(count, dtype=np.int64)
        full_im = np.zeros(count, dtype=np.int64)
        for k in range(3):
            real_part, imag_part = table[bin_index, k]
            full_re += lag_re[k] * real_part + lag_im[k] * imag_part
            full_im += lag_im[k] * real_part - lag_re[k] * imag_part
        combined_re = full_re >> 10
        combined_im = full_im >> 10
        magnitude[:, bin_index] = combined_re * combined_re + combined_im * combined_im
    return magnitude


def best_bin_brute(magnitude):
    """Largest M over all bins, the lowest bin of equal M."""
    best = np.argmax(magnitude, axis=1)
    return best, magnitude[np.arange(len(best)), best]


def best_bin_columns(magnitude_row, num_columns):
    """Best bin of one hypothesis through the column chains and the merge.

    Only magnitudes are compared, never bin numbers. A column keeps its lowest
    bin of equal M. The west side runs outward to lower bins, so an outer
    column takes over on an equal M, and the east side runs outward to higher
    bins, so it takes over only on a larger M. At the merge the east side wins
    only on a larger M.
    """
    west = (num_columns + 1) // 2
    column_best = []
    for column in range(num_columns):
        best = (int(magnitude_row[3 * column]), 3 * column)
        for bin_index in range(3 * column + 1, 3 * column + 3):
            if int(magnitude_row[bin_index]) > best[0]:
                best = (int(magnitude_row[bin_index]), bin_index)
        column_best.append(best)

    west_best = column_best[west - 1]
    for column in range(west - 2, -1, -1):
        if column_best[column][0] >= west_best[0]:
            west_best = column_best[column]

    merged = west_best
    if west < num_columns:
        east_best = column_best[west]
        for column in range(west + 1, num_columns):
            if column_best[column][0] > east_best[0]:
                east_best = column_best[column]
        if east_best[0] > west_best[0]:
            merged = east_best
    return merged[1], merged[0]


# ============================================================================
# Threshold and normalization
# ============================================================================
def threshold_product(threshold, near, far):
    return (3 * int(threshold) * near * far) >> 12


def normalize(best_magnitude, near, far):
    denominator = 3 * near * far
    rho = np.zeros(len(best_magnitude), dtype=np.int64)
    nonzero = denominator > 0
    rho[nonzero] = (4096 * best_magnitude[nonzero]) // denominator[nonzero]
    return np.minimum(rho, RHO_MAX)


def check_bounds(near, far, best_magnitude):
    # int64 headroom for the products formed above
    assert int(near.max(initial=0)) < (1 << 24)
    assert int(far.max(initial=0)) < (1 << 26)
    assert int(best_magnitude.max(initial=0)) < (1 << 51)
    assert 3 * 4095 * int(near.max(initial=0)) * int(far.max(initial=0)) < (1 << 63)


class BeamHypotheses:
    """Per-hypothesis results of one beam, index n = 0 .. N-1."""

    def __init__(self, in_i, in_q, frequency, registers, num_columns, tables=None):
        bins = 3 * num_columns
        self.x_i, self.x_q = precompensate(in_i, in_q, frequency, registers["REQUANT_SHIFT"], tables)
        self.lag_re, self.lag_im, self.near, self.far = running_sums(self.x_i, self.x_q)
        self.magnitude = bin_magnitudes(self.lag_re, self.lag_im, bins)
        self.bin, self.best = best_bin_brute(self.magnitude)
        check_bounds(self.near, self.far, self.best)
        self.product = threshold_product(registers["THRESHOLD"], self.near, self.far)
        self.passed = self.best > self.product
        self.rho = normalize(self.best, self.near, self.far)


# ============================================================================
# Peak tracker and report words
# ============================================================================
def energy_code(energy):
    energy = int(energy)
    if energy < 1024:
        return 0, energy
    exponent = energy.bit_length() - 1 - 9
    return exponent, energy >> exponent


def report_word(beam, detected, bin_index=0, delay=0, rho=0, energy=0):
    if not detected:
        bin_index = delay = rho = energy = 0
    exponent, mantissa = energy_code(energy)
    if not detected:
        exponent = mantissa = 0
    word = (beam & 0xF) << 60
    word |= (1 if detected else 0) << 59
    word |= (bin_index & 0x1F) << 54
    word |= (delay & 0x1FFFF) << 37
    word |= (rho & 0xFFF) << 25
    word |= (exponent & 0x3F) << 19
    word |= (mantissa & 0x3FF) << 9
    return word


def decode_report(word):
    return {
        "beam":     (word >> 60) & 0xF,
        "detected": (word >> 59) & 0x1,
        "bin":      (word >> 54) & 0x1F,
        "delay":    (word >> 37) & 0x1FFFF,
        "rho":      (word >> 25) & 0xFFF,
        "exponent": (word >> 19) & 0x3F,
        "mantissa": (word >> 9) & 0x3FF,
        "spare":    word & 0x1FF,
    }


def window_peak(hypotheses, window_start, window_length):
    """(detected, bin, delay, rho, E) of one beam over one window."""
    peak = None
    for delay in range(window_length):
        n = window_start + delay
        if not hypotheses.passed[n]:
            continue
        rho = int(hypotheses.rho[n])
        if peak is None or rho > peak[3]:
            peak = (True, int(hypotheses.bin[n]), delay, rho, int(hypotheses.near[n]))
    if peak is None:
        return (False, 0, 0, 0, 0)
    return peak


# ============================================================================
# One link session
# ============================================================================
WINDOW_MARGIN = 8


def window_starts(registers, pulse_interval, pulse_count):
    """Start index of the window of every pulse, the first being the release."""
    starts = []
    for pulse in range(pulse_count):
        base = pulse * pulse_interval
        starts.append((base + registers["WINDOW_START"]) & INDEX_MASK)
    return starts


def check_schedule(registers, pulse_interval, pulse_count):
    start = registers["WINDOW_START"]
    length = registers["WINDOW_LENGTH"]
    if start < 2:
        raise ValueError("WINDOW_START must be at least 2")
    if pulse_count > 1 and start + length + WINDOW_MARGIN > pulse_interval:
        raise ValueError("a window would still be open at the next frame pulse")


def session_length(registers, pulse_interval, pulse_count):
    """Samples of every beam that the session's windows read."""
    if registers["WINDOW_LENGTH"] == 0:
        return 0
    return (pulse_count - 1) * pulse_interval + registers["WINDOW_START"] + registers["WINDOW_LENGTH"]


def run_session(samples_i, samples_q, registers, pulse_interval, pulse_count, num_columns):
    """Reports of one session in the order the block emits them.

    samples_i, samples_q: [16, N] arrays of 16-bit values from sample index 0
    (the release); samples past N are zero, as idles give zero samples.
    """
    check_schedule(registers, pulse_interval, pulse_count)
    length = registers["WINDOW_LENGTH"]
    needed = max(session_length(registers, pulse_interval, pulse_count), samples_i.shape[1])
    padded_i = np.zeros((NUM_BEAMS, needed), dtype=np.int64)
    padded_q = np.zeros((NUM_BEAMS, needed), dtype=np.int64)
    padded_i[:, :samples_i.shape[1]] = samples_i
    padded_q[:, :samples_q.shape[1]] = samples_q

    beams = []
    for beam in range(NUM_BEAMS):
        frequency = registers["NCO_FREQ"][beam]
        beams.append(BeamHypotheses(padded_i[beam], padded_q[beam], frequency, registers, num_columns))

    reports = []
    peaks = []
    if length == 0:
        return reports, beams, peaks
    for start in window_starts(registers, pulse_interval, pulse_count):
        window = {}
        for beam in STROBE_ORDER:
            peak = window_peak(beams[beam], start, length)
            window[beam] = peak
            reports.append(report_word(beam, *peak))
        peaks.append(window)
    return reports, beams, peaks


# ============================================================================
# Lane words
# ============================================================================
def lane_words(samples_i, samples_q):
    """Four lists of 33-bit words, word k of lane N = beam 4N + k mod 4 at k div 4."""
    count = samples_i.shape[1]
    lanes = []
    for lane in range(NUM_LANES):
        words = []
        for n in range(count):
            for beam in range(4 * lane, 4 * lane + 4):
                i_part = int(samples_i[beam, n]) & 0xFFFF
                q_part = int(samples_q[beam, n]) & 0xFFFF
                words.append((i_part << 16) | q_part)
        lanes.append(words)
    return lanes
