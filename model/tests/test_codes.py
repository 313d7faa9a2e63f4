import random

import pytest

import codes

# exponents of the generator polynomials, highest first
LONG_POLYNOMIAL = [42, 35, 33, 31, 27, 26, 25, 22, 21, 19, 18, 17, 16, 10, 7, 6, 5, 3, 2, 1, 0]
PN_I_POLYNOMIAL = [15, 13, 9, 8, 7, 5, 0]
PN_Q_POLYNOMIAL = [15, 12, 11, 10, 6, 5, 4, 3, 0]


def period(step, start=1):
    state = step(start)
    count = 1
    while state != start:
        state = step(state)
        count += 1
        assert count <= 1 << 15
    return count


def test_short_pn_periods():
    assert period(codes.step_pn_i) == 32767
    assert period(codes.step_pn_q) == 32767


@pytest.mark.parametrize("step, bits, polynomial", [
    (codes.step_long, 42, LONG_POLYNOMIAL),
    (codes.step_pn_i, 15, PN_I_POLYNOMIAL),
    (codes.step_pn_q, 15, PN_Q_POLYNOMIAL),
])
def test_generators_follow_their_polynomials(step, bits, polynomial):
    state = random.Random(bits).getrandbits(bits) | 1
    inserted = []
    for _ in range(300):
        state = step(state)
        inserted.append(state & 1)

    degree = polynomial[0]
    for t in range(degree, len(inserted)):
        expected = 0
        for exponent in polynomial[1:]:
            expected ^= inserted[t - degree + exponent]
        assert inserted[t] == expected


def test_step_by_hand():
    # 0x4001 & 0x42E2 = 0x4000, odd parity, so a 1 shifts in and bit 14 falls out
    assert codes.step_pn_i(0x4001) == 0x0003
    # 0x4001 & 0x4F1C = 0x4000
    assert codes.step_pn_q(0x4001) == 0x0003
    assert codes.step_pn_q(0x0004) == 0x0009


def test_chips_come_from_the_state_before_each_step():
    chips, states = codes.run_codes(0b1011, 0b0011, 0x4000, 0x0001, 2)
    # parity(0b0011) = 0, bit 14 of 0x4000 is 1, bit 14 of 0x0001 is 0
    assert chips[0] == (1, -1, 1)
    assert states == (codes.step_long(codes.step_long(0b1011)),
                      codes.step_pn_i(codes.step_pn_i(0x4000)),
                      codes.step_pn_q(codes.step_pn_q(0x0001)))


def test_long_chip_uses_the_mask():
    assert codes.long_chip(0b1011, 0b0011) == 1
    assert codes.long_chip(0b1011, 0b0001) == -1
    assert codes.long_chip(0b1011, 0) == 1
