import random

import pytest

import combine
import finger


def spectrum_with(values):
    spectrum = [(0, 0)] * 64
    for index, value in values.items():
        spectrum[index] = value
    return spectrum


def test_fht_matches_the_direct_sum():
    rng = random.Random(7)
    for _ in range(5):
        values = [(rng.randint(-2 ** 17, 2 ** 17 - 1), rng.randint(-2 ** 17, 2 ** 17 - 1))
                  for _ in range(64)]
        assert combine.fht(values) == combine.hadamard_direct(values)


def test_fht_of_one_walsh_function_is_a_single_peak():
    values = [(finger.walsh_sign(37, m) * 3, -finger.walsh_sign(37, m)) for m in range(64)]
    spectrum = combine.fht(values)
    assert spectrum[37] == (192, -64)
    assert all(spectrum[k] == (0, 0) for k in range(64) if k != 37)


def test_worst_case_fits_24_bits():
    largest = 4 * (2 ** 20 >> 6)
    spectrum = combine.fht([(largest, -largest)] * 64)
    assert spectrum[0] == (64 * largest, -64 * largest)
    assert 64 * largest < 2 ** 23


@pytest.mark.parametrize("values, decision", [
    ({5: (100, 0), 9: (100, 0)}, 5),
    ({0: (10, 0), 63: (10, 0)}, 0),
    ({62: (1, 0), 63: (2, 0)}, 63),
    ({}, 0),
    ({3: (-1, 0)}, 0),
])
def test_decision_takes_the_smallest_index_on_a_tie(values, decision):
    assert combine.decide(spectrum_with(values)) == decision


def test_decision_ignores_the_imaginary_part():
    assert combine.decide(spectrum_with({4: (10, 0), 7: (9, 500)})) == 4


def test_soft_bits_by_hand():
    spectrum = spectrum_with({5: (100, 7)})
    # 5 = 000101: bits 0 and 2 favour 1
    assert combine.soft_bits(spectrum, 0) == [-100, 100, -100, 100, 100, 100]
    assert combine.soft_bits(spectrum, 2) == [-25, 25, -25, 25, 25, 25]


@pytest.mark.parametrize("peak_index, peak, shift, soft", [
    (0, 127, 0, 127),
    (0, 128, 0, 127),
    (0, 4000, 3, 127),
    (1, 128, 0, -128),
    (1, 129, 0, -128),
    (1, 3, 1, -2),
    (0, 3, 1, 1),
    (1, 1, 15, -1),
])
def test_soft_bit_saturation_and_rounding(peak_index, peak, shift, soft):
    assert combine.soft_bits(spectrum_with({peak_index: (peak, 0)}), shift)[0] == soft


@pytest.mark.parametrize("real, imag, shift, error", [
    (-(2047 << 4), 0, 4, (2047, 0)),
    (-(2048 << 4), 0, 4, (2047, 0)),
    (2048 << 4, 0, 4, (-2048, 0)),
    ((2048 << 4) + 1, 0, 4, (-2048, 0)),
    (0, 2047 << 4, 4, (0, -2047)),
    (0, -(2048 << 4), 4, (0, 2047)),
    (5, 3, 1, (-3, -2)),
])
def test_error_saturation(real, imag, shift, error):
    spectrum = spectrum_with({2: (real, imag)})
    raw, scaled = combine.error(spectrum, 2, 0, shift)
    assert raw == (-real, -imag)
    assert scaled == error


def test_error_against_the_reference():
    spectrum = spectrum_with({9: (1000, -40)})
    raw, scaled = combine.error(spectrum, 9, 3000, 2)
    assert raw == (2000, 40)
    assert scaled == (500, 10)


def test_result_packing():
    assert combine.pack_result(0x2A, [-1, 2, -128, 127, 0, 5]) == 0x2A05007F8002FF
