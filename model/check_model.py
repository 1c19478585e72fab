#!/usr/bin/env python3
# ============================================================================
# check_model.py - self-checks of the reference model
# ============================================================================

import argparse
import filecmp
import math
import pathlib
import sys
import tempfile

import numpy as np

import ashtabula_model as model
import make_cases

failures = []


def check(condition, text):
    print(("PASS " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


# ============================================================================
# Running sums against the recursion, with the repetition masking
# ============================================================================
def check_running_sums():
    rng = np.random.default_rng(1)
    x_i = rng.integers(-127, 128, 2300)
    x_q = rng.integers(-127, 128, 2300)
    direct = model.running_sums(x_i, x_q)
    recursive = model.running_sums_recursive(x_i, x_q)
    same = all(np.array_equal(a, b) for a, b in zip(direct, recursive))
    check(same, "running sums equal the recursion from a cleared state over 2,300 samples")


# ============================================================================
# NCO table by quarter wave, as the RTL stores it
# ============================================================================
def check_nco_table():
    quarter = np.floor(32767.0 * np.sin(2.0 * np.pi * np.arange(257) / 1024) + 0.5).astype(np.int64)
    sine = np.zeros(1024, dtype=np.int64)
    for a in range(1024):
        quadrant, offset = divmod(a, 256)
        value = quarter[offset] if quadrant % 2 == 0 else quarter[256 - offset]
        sine[a] = value if quadrant < 2 else -value
    cosine = np.array([sine[(a + 256) % 1024] for a in range(1024)])
    check(np.array_equal(sine, model.SIN_TABLE) and np.array_equal(cosine, model.COS_TABLE),
          "NCO tables equal their quarter-wave construction")


# ============================================================================
# Cauchy-Schwarz bound of rho
# ============================================================================
def unclamped_rho(hypotheses):
    denominator = 3 * hypotheses.near * hypotheses.far
    valid = denominator > 0
    return (4096 * hypotheses.best[valid]) // denominator[valid]


def check_cauchy_schwarz():
    rng = np.random.default_rng(2)
    registers = make_cases.default_registers(REQUANT_SHIFT=0)
    for num_columns in range(6, 11):
        bins = 3 * num_columns
        largest = 0
        rho_largest = 0

        # random input, full scale and small
        for trial in range(6):
            amplitude = [127, 127, 40, 8, 2, 1][trial]
            in_i = rng.integers(-amplitude, amplitude + 1, 2048) * 256
            in_q = rng.integers(-amplitude, amplitude + 1, 2048) * 256
            hypotheses = model.BeamHypotheses(in_i, in_q, 0, make_cases.default_registers(), num_columns)
            largest = max(largest, int(unclamped_rho(hypotheses).max()))
            rho_largest = max(rho_largest, int(hypotheses.rho.max()))

        # periodic full-scale input on every bin, the worst case for the bound
        for bin_index in range(bins):
            base = np.exp(2j * np.pi * rng.random(256))
            index = np.arange(2048)
            signal = 127.4 * base[index % 256] * np.exp(2j * np.pi * bin_index / bins * (index // 256))
            in_i = np.clip(np.round(signal.real), -127, 127).astype(np.int64)
            in_q = np.clip(np.round(signal.imag), -127, 127).astype(np.int64)
            hypotheses = model.BeamHypotheses(in_i, in_q, 0, registers, num_columns)
            largest = max(largest, int(unclamped_rho(hypotheses).max()))
            rho_largest = max(rho_largest, int(hypotheses.rho.max()))

        gain = max(sum(value * value for value in model.twiddle(bins, m)) for m in range(bins)) / 2 ** 20
        check(largest <= 4096 * gain + 4 and rho_largest <= 4095,
              f"B = {bins}: unclamped 4096 M / 3EF at most {largest} (twiddle gain {gain:.5f}), rho at most {rho_largest}")


# ============================================================================
# Column chains and merge against the brute-force best bin
# ============================================================================
def check_merge():
    rng = np.random.default_rng(3)
    for num_columns in [7, 6, 8, 9, 10]:
        bins = 3 * num_columns
        in_i = rng.integers(-60, 61, 1400) * 256
        in_q = rng.integers(-60, 61, 1400) * 256
        real_i = 32 * rng.integers(-3, 4, 1400) * 256
        mismatches = 0
        ties = 0
        for source_i, source_q in [(in_i, in_q), (real_i, np.zeros_like(real_i))]:
            hypotheses = model.BeamHypotheses(source_i, source_q, 0, make_cases.default_registers(), num_columns)
            for n in range(256, 1400):
                row = hypotheses.magnitude[n]
                structural = model.best_bin_columns(row, num_columns)
                if structural != (int(hypotheses.bin[n]), int(hypotheses.best[n])):
                    mismatches += 1
                if np.count_nonzero(row == row.max()) > 1:
                    ties += 1
        check(mismatches == 0 and ties > 0,
              f"NUM_COLUMNS = {num_columns}: column chains and merge equal the brute force "
              f"over 2,288 hypotheses ({ties} with tied bins)")


# ============================================================================
# R2 burst and R16 plateau
# ============================================================================
def check_burst(num_columns):
    try:
        make_cases.case_burst(num_columns)
        check(True, "R2: bursts ending before the window are not detected")
    except make_cases.CaseError as error:
        check(False, f"R2: {error}")


def check_plateau(num_columns):
    rng = np.random.default_rng(4)
    registers = make_cases.default_registers(WINDOW_START=1100, WINDOW_LENGTH=128)
    delays = []
    base = np.round(make_cases.sequence(rng, 40.0))
    for shift in range(8):
        signal = np.zeros(1228, dtype=complex)
        start = 1100 + 3 * shift - (model.HISTORY - 1)
        make_cases.plant(signal, start, make_cases.preamble(base, 4, 1j, 72))
        in_i, in_q = make_cases.to_input(signal)
        hypotheses = model.BeamHypotheses(in_i, in_q, 0, registers, num_columns)
        peak = model.window_peak(hypotheses, 1100, 128)
        delays.append(peak[2] - 3 * shift)
    check(delays == [0] * 8, f"R16: the plateau's first point is reported at every offset ({delays})")


# ============================================================================
# Report fields and a window over 65,536 samples
# ============================================================================
def check_report_fields():
    word = model.report_word(15, True, 29, 0x1FFFF, 4095, (1 << 24) - 1)
    fields = model.decode_report(word)
    check(fields == {"beam": 15, "detected": 1, "bin": 29, "delay": 0x1FFFF, "rho": 4095,
                     "exponent": 14, "mantissa": 1023, "spare": 0},
          "report fields at their largest values")
    check(model.energy_code(1023) == (0, 1023) and model.energy_code(1024) == (1, 512),
          "energy code at 1023 and 1024")


def check_long_window(num_columns, inject_error):
    rng = np.random.default_rng(5)
    window_start, window_length, delay = 1024, 80000, 70001
    registers = make_cases.default_registers(WINDOW_START=window_start, WINDOW_LENGTH=window_length)
    count = window_start + window_length
    signal = make_cases.noise(rng, count, 1.0)
    peak_index = window_start + delay
    make_cases.plant(signal, peak_index - (model.HISTORY - 1), make_cases.preamble(make_cases.sequence(rng, 30.0), 4))
    in_i, in_q = make_cases.to_input(signal)
    hypotheses = model.BeamHypotheses(in_i, in_q, 0, registers, num_columns)
    peak = model.window_peak(hypotheses, window_start, window_length)
    fields = model.decode_report(model.report_word(3, *peak))
    expected = delay
    if inject_error:
        expected += 1
    check(fields["detected"] == 1 and fields["delay"] == expected and fields["delay"] >= 65536,
          f"R9: window of {window_length} samples, delay field {fields['delay']} (expected {expected})")


# ============================================================================
# Quarter-wave table, one entry one step off
# ============================================================================
def check_table(num_columns, inject_error):
    quarter_tables = make_cases.quarter_tables(make_cases.quarter_wave())
    check(np.array_equal(quarter_tables[0], model.COS_TABLE) and np.array_equal(quarter_tables[1], model.SIN_TABLE),
          "NCO tables equal the quarter wave as the RTL indexes it")
    try:
        make_cases.case_table(num_columns, probes=not inject_error)
        check(True, "case table: each of the 514 one-step changes of a quarter-wave entry changes a report")
    except make_cases.CaseError as error:
        check(False, f"case {error}")


# ============================================================================
# Committed cases against the generator
# ============================================================================
def check_cases_current(num_columns):
    with tempfile.TemporaryDirectory() as scratch:
        scratch = pathlib.Path(scratch)
        stale = []
        for name, builder in make_cases.CASES.items():
            case = builder(num_columns)
            case.write(scratch / name, num_columns)
            committed = make_cases.CASES_PATH / name
            for path in sorted((scratch / name).iterdir()):
                if not (committed / path.name).exists() or not filecmp.cmp(path, committed / path.name, shallow=False):
                    stale.append(f"{name}/{path.name}")
    check(not stale, f"tests/cases equal a fresh run of make_cases.py at NUM_COLUMNS = {num_columns}"
          + (f" (stale: {', '.join(stale[:4])})" if stale else ""))


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--inject-error", action="store_true",
                        help="give the long-window check a wrong expected delay and build case table "
                             "without its probes, both of which must fail")
    arguments = parser.parse_args()

    num_columns = model.read_num_columns()
    check_running_sums()
    check_nco_table()
    check_cauchy_schwarz()
    check_merge()
    check_burst(num_columns)
    check_plateau(num_columns)
    check_report_fields()
    check_long_window(num_columns, arguments.inject_error)
    check_table(num_columns, arguments.inject_error)
    check_cases_current(num_columns)

    if failures:
        print(f"FAILED {len(failures)} check(s)")
        return 1
    print("ALL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
