import pytest

import finger


@pytest.mark.parametrize("fill, delay, valid", [
    (1, 0, False),
    (2, 0, False),
    (3, 0, True),
    (1, 1024, True),
    (2, 1024, True),
    (3, 1024, True),
    (0, 1024, False),
    (1, 1023, False),
    (2, 512, True),
    (2, 511, False),
    (2, 513, True),
])
def test_window_validity(fill, delay, valid):
    assert finger.window_valid(fill, delay) is valid


def test_delay_above_the_range_is_refused():
    with pytest.raises(ValueError):
        finger.window_valid(3, 1025)


def test_reads_stay_inside_the_last_period_and_the_window():
    for period in (3, 4, 7):
        newest = 256 * period - 1
        for delay in (0, 1, 1023, 1024):
            first = finger.first_chip(period, delay)
            last = first + 255 + (delay & 1)
            assert last <= newest
            assert first > newest - 1024
    assert finger.first_chip(3, 1023) + 256 == 256 * 3 - 1
    assert finger.first_chip(1, 1024) == 0
