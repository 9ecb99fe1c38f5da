import dataclasses
import math
import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import acq_model as model
import gen_cases


# TEXTBOOK C/A CODE

def textbook_ca_code(selector=(2, 6)):
    # Stages are numbered 1 to 10 as in the GPS interface document, with the
    # feedback entering stage 1 and the G2 output taken through the phase selector.
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(1023):
        g2_out = g2[selector[0] - 1] ^ g2[selector[1] - 1]
        chips.append(g1[9] ^ g2_out)
        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    return chips


def taps_from_exponents(exponents):
    return sum(1 << (exponent - 1) for exponent in exponents)


def test_gold_code_prn1():
    reference = textbook_ca_code()
    assert "".join(map(str, reference[:10])) == "1100100000"

    g1_taps = taps_from_exponents((3, 10))
    g2_taps = taps_from_exponents((2, 3, 6, 8, 9, 10))
    assert (g1_taps, g2_taps) == (0x204, 0x3A6)

    # first 10 outputs of a register are its fill, bit 9 first
    g2_sequence = [chip ^ 1 for chip in reference[:10]]
    g2_fill = int("".join(map(str, g2_sequence)), 2)
    assert g2_fill == gen_cases.PRN1["g2_fill"]

    chips = model.gold_chips(g1_taps, g2_taps, 0x3FF, g2_fill, 1023)
    assert list(chips) == reference

    short = model.gold_chips(g1_taps, g2_taps, 0x3FF, g2_fill, 300)
    assert list(short) == reference[:300]


# FFT AGAINST NUMPY

def fft_error_bound(x):
    # Every Y component carries at most 0.5 of rounding plus the twiddle table
    # error on |Hr| and |Hi|, and X adds four Y values with unit rotations.
    bound = np.zeros(x.shape[:-1] + (16,))
    for k1 in range(2):
        for k2 in range(2):
            per_n3 = []
            for n3 in range(4):
                h = sum(x[..., 8 * a + 4 * b + n3] * (-1) ** (a * k1) * (-1j) ** (b * (k1 + 2 * k2))
                        for a in range(2) for b in range(2))
                e = n3 * (k1 + 2 * k2)
                cos_error = abs(model.TWIDDLE_COS[e] / 1024 - math.cos(2 * math.pi * e / 16))
                sin_error = abs(model.TWIDDLE_SIN[e] / 1024 - math.sin(2 * math.pi * e / 16))
                real_error = 0.5 + abs(h.real) * cos_error + abs(h.imag) * sin_error
                imag_error = 0.5 + abs(h.imag) * cos_error + abs(h.real) * sin_error
                per_n3.append(np.maximum(real_error, imag_error))
            for k3 in range(4):
                bound[..., k1 + 2 * k2 + 4 * k3] = sum(per_n3)
    return bound


def fft_vectors():
    rng = np.random.default_rng(11)
    limit = 7168
    random_real = rng.integers(-limit, limit + 1, size=(2000, 16))
    random_imag = rng.integers(-limit, limit + 1, size=(2000, 16))
    corner_real = np.array([[limit] * 16, [-limit] * 16, [limit, -limit] * 8, [limit] + [0] * 15])
    corner_imag = np.array([[limit] * 16, [limit] * 16, [-limit, limit] * 8, [0] * 16])
    tone = np.exp(2j * np.pi * 3 * np.arange(16) / 16) * limit
    real = np.vstack([random_real, corner_real, np.rint(tone.real)[None, :]]).astype(np.int64)
    imag = np.vstack([random_imag, corner_imag, np.rint(tone.imag)[None, :]]).astype(np.int64)
    return real, imag


def check_fft_against_numpy(x_real, x_imag, exact_real, exact_imag):
    x = x_real + 1j * x_imag
    reference = np.fft.fft(x, axis=-1)
    bound = fft_error_bound(x) + 1e-6
    real_excess = np.abs(exact_real - reference.real) - bound
    imag_excess = np.abs(exact_imag - reference.imag) - bound
    worst = max(real_excess.max(), imag_excess.max())
    assert worst <= 0, f"exact FFT off numpy by {worst:.2f} beyond the rounding bound"


def test_fft_against_numpy():
    x_real, x_imag = fft_vectors()
    exact_real, exact_imag = model.fft16(x_real, x_imag)
    check_fft_against_numpy(x_real, x_imag, exact_real, exact_imag)

    # stage widths stated for the RTL: H 17, Y 18 and X 20 bits
    assert np.abs(exact_real).max() < 2**18 and np.abs(exact_imag).max() < 2**18


def test_fft_rounding():
    # An impulse of 1000 at m = 1 leaves a single twiddle product per bin, so
    # every bin shows the round-half-up of the twiddle product directly.
    x = np.zeros(16, dtype=np.int64)
    x[1] = 1000
    exact_real, exact_imag = model.fft16(x, np.zeros(16, dtype=np.int64))
    for k in range(16):
        angle = 2 * math.pi * (k % 4) / 16
        c = round(1024 * math.cos(angle))
        s = round(1024 * math.sin(angle))
        y = complex((1000 * c + 512) // 1024, (-1000 * s + 512) // 1024)
        expected = y * (-1j) ** (k // 4)
        assert (exact_real[k], exact_imag[k]) == (round(expected.real), round(expected.imag)), f"bin {k}"
    assert (exact_real[2], exact_imag[2]) == (707, -707)


def test_tables():
    for k in range(32):
        assert model.NCO_COS[k] == round(7 * math.cos(2 * math.pi * k / 32))
        assert model.NCO_SIN[k] == round(7 * math.sin(2 * math.pi * k / 32))
    for e in range(10):
        assert model.TWIDDLE_COS[e] == round(1024 * math.cos(2 * math.pi * e / 16))
        assert model.TWIDDLE_SIN[e] == round(1024 * math.sin(2 * math.pi * e / 16))
    assert model.SLOT_BINS == [0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15]


# FRONT END

def test_front_end():
    for qshift in range(8):
        for value in range(-1024, 1024):
            expected = min(max(value // 2**qshift, -8), 7)
            assert model.requantize(value, qshift) == expected

    rng = np.random.default_rng(3)
    raw_i = rng.integers(-128, 128, size=64)
    raw_q = rng.integers(-128, 128, size=64)
    valid = np.ones(64, dtype=bool)
    valid[9] = False
    period_valid, sum_i, sum_q = model.decimate(valid, raw_i, raw_q, 2)
    for period in range(16):
        span = slice(4 * period, 4 * period + 4)
        assert sum_i[period] == int(raw_i[span].sum()) and sum_q[period] == int(raw_q[span].sum())
        assert period_valid[period] == (period != 2)

    i4 = rng.integers(-8, 8, size=4096)
    q4 = rng.integers(-8, 8, size=4096)
    words = model.pack_samples(i4, q4)
    assert words[0] == sum((((int(q4[k]) & 15) << 4) | (int(i4[k]) & 15)) << (8 * k) for k in range(4))
    unpacked_i, unpacked_q = model.unpack_samples(words)
    assert np.array_equal(unpacked_i, i4) and np.array_equal(unpacked_q, q4)


# PEAK SORT AGAINST SORTED

def check_peak_sort(offers, kept):
    expected = sorted(offers, key=lambda offer: offer[0], reverse=True)[:model.PEAK_ENTRIES]
    assert [(peak.value, peak.row, peak.bin) for peak in kept] == expected


def test_peak_sort_against_sorted():
    rng = np.random.default_rng(7)
    for trial in range(500):
        count = int(rng.integers(0, 40))
        values = rng.integers(0, 6 if trial % 2 else 65536, size=count)
        offers = [(int(value), int(rng.integers(0, 512)), int(rng.integers(0, 16))) for value in values]
        sorter = model.PeakSort()
        for offer in offers:
            sorter.offer(*offer)
        check_peak_sort(offers, sorter.entries)


# CLEAN SIGNAL

def clean_stream(config, phase, offset_bins, snapshots=1, amplitude=40):
    chips = np.array(textbook_ca_code()[:config.code_len])
    values = 1 - 2 * np.repeat(chips, 2)
    lines = snapshots * model.SNAPSHOT_SAMPLES
    sample = np.arange(lines)
    frequency = config.nco_freq / 2.0**32 + offset_bins / 1024.0
    signal = amplitude * values[(phase + sample) % len(values)] * np.exp(2j * np.pi * frequency * sample)
    adc_i = np.clip(np.rint(signal.real), -128, 127).astype(np.int64)
    adc_q = np.clip(np.rint(signal.imag), -128, 127).astype(np.int64)
    return np.ones(lines, dtype=bool), adc_i, adc_q


def check_peak_location(result, row, bin):
    strongest = np.unravel_index(np.argmax(result.grid), result.grid.shape)
    assert (int(strongest[0]), int(strongest[1])) == (row, bin), f"grid maximum at {strongest}"
    assert (result.peaks[0].row, result.peaks[0].bin) == (row, bin)

    away = result.grid.copy()
    away[max(row - 1, 0):row + 2, :] = 0
    assert result.grid[row, bin] > 4 * away.max()


def test_clean_signal_peak():
    settings = [
        (1500, 1700, 3.0, 0x01000000),
        (2000, 2040, -5.0, 0xFF000000),
        (0, 511, 0.0, 0x00000000),
    ]
    for code_base, phase, offset_bins, nco_freq in settings:
        config = model.Config(nco_freq=nco_freq, code_base=code_base, dwell=1, threshold=5000, **gen_cases.PRN1)
        result = model.run(config, *clean_stream(config, phase, offset_bins))
        row = (phase - code_base) % config.half_chips
        check_peak_location(result, row, int(offset_bins) % 16)


# VERIFICATION

def test_verification_advance():
    config = model.Config(nco_freq=0x00400000, code_base=2000, dwell=2, threshold=20000,
                          verify_threshold=20000, verify_en=True, **gen_cases.PRN1)
    phase = 2040
    stream = clean_stream(config, phase, 2.0, snapshots=2)
    period_valid, sum_i, sum_q = model.decimate(*stream, config.decim)
    i4 = model.requantize(sum_i, config.qshift)
    q4 = model.requantize(sum_q, config.qshift)
    first, second = model.capture_snapshots(period_valid, i4, q4, 2)

    # timestamps straddle the 32-bit wrap
    first.timestamp = 2**32 - 100
    second.timestamp = (first.timestamp + model.SNAPSHOT_SAMPLES) & model.TIMESTAMP_MASK
    result = model.search(first, config)
    model.verify(result, second, config)

    assert result.locked and result.lock_cand == 0
    assert result.lock_phase == (phase + model.SNAPSHOT_SAMPLES) % config.half_chips
    assert result.lock_bin == 2 and result.lock_ts == second.timestamp
    assert result.lock_mag == result.grid[config.centre_lane, 2]


# LAST PASS MASKING AT 24 LANES

def test_lanes24_masking():
    case = next(case for case in gen_cases.build_cases() if case.name == "lanes24")
    stream = gen_cases.make_stream(case)
    narrow = model.run(case.config, *stream)

    # the grid does not depend on LANES, so 32 lanes give the same rows
    wide_config = dataclasses.replace(case.config, lanes=32)
    wide = model.run(wide_config, *stream)
    assert np.array_equal(narrow.grid, wide.grid)
    assert [dataclasses.astuple(peak) for peak in narrow.peaks] == [dataclasses.astuple(peak) for peak in wide.peaks]

    # the masked signal would dominate rows 0 to 15 if it aliased there
    shifted_config = dataclasses.replace(wide_config, code_base=case.config.code_base + 16)
    masked_cell = model.run(shifted_config, *stream).grid[520 - 16].max()
    assert narrow.grid[:16].max() * 2 < masked_cell
    assert all(peak.row < model.ROWS for peak in narrow.peaks)
    assert (narrow.peaks[0].row, narrow.peaks[0].bin) == (508, 1)


# RUNNER

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
