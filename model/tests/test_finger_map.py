import pytest

import finger
from rake_model import RakeModel, us_command

ONES = (1 << 64) - 1
LOW = (1 << 48) - 1
HIGH = ONES & ~LOW


@pytest.mark.parametrize("word, fields, changed", [
    (0, 1, LOW), (0, 2, HIGH), (0, 4, 0), (0, 8, 0), (0, 3, ONES),
    (1, 1, LOW), (1, 2, 0), (1, 4, HIGH), (1, 8, 0), (1, 5, ONES),
    (2, 1, 0), (2, 2, 0), (2, 4, ONES), (2, 8, 0),
    (3, 1, 0), (3, 2, 0), (3, 4, 0), (3, 8, ONES),
    (2, 0, 0), (3, 0xF, ONES),
])
def test_field_masks(word, fields, changed):
    part = finger.Finger()
    part.write(4 * 9 + word, ONES, fields)
    assert part.read(4 * 9 + word) == changed


def test_registers_are_written_whole():
    part = finger.Finger()
    part.write(finger.ADDR_ENABLE, 0x8000_0000_0000_0001, fields=0)
    part.write(finger.ADDR_ADAPT, 0x10, fields=0)
    part.write(finger.ADDR_MU, 0xFF, fields=0)
    assert part.read(finger.ADDR_ENABLE) == 0x8000_0000_0000_0001
    assert part.enabled(63) and part.enabled(0) and not part.enabled(1)
    assert part.adapting(4)
    assert part.read(finger.ADDR_MU) == 0x1F


def test_reset_values():
    part = finger.Finger()
    assert (part.enable, part.adapt, part.mu) == (0, 0, 16)
    model = RakeModel()
    assert (model.sb_shift, model.err_shift, model.reference) == (8, 8, 0)


def test_user_fields_by_hand():
    part = finger.Finger()
    part.write(4 * 3 + 0, (0x400 << 48) | (0x0FF << 36) | (0xFE8 << 24) | (0x001 << 12) | 0x7FF)
    part.write(4 * 3 + 1, 0x5555_0000_0000_0800)
    part.write(4 * 3 + 2, 0x0123_4567_89AB_CDEF)
    part.write(4 * 3 + 3, 0xFFFF_FFFF_FFFF_FFFF)
    # word 0: w0 re = 0x7FF, w0 im = 0x001, w1 re = 0xFE8, w1 im = 0x0FF, delay 0x400
    assert part.weights(3)[0:2] == [(2047, 1), (-24, 255)]
    assert part.delay(3) == 1024
    assert part.weights(3)[2] == (-2048, 0)
    assert part.code_states(3) == (0x0123_4567_89AB_CDEF & ((1 << 42) - 1),
                                   0x5555 & 0x7FFF,
                                   (0x0123_4567_89AB_CDEF >> 42) & 0x7FFF)
    assert part.mask(3) == (1 << 42) - 1


def test_write_back_keeps_reserved_bits_and_weights():
    part = finger.Finger()
    part.write(4, ONES)
    part.write(5, ONES)
    part.write(6, ONES)
    part.set_code_states(1, (0, 0, 0))
    assert part.read(5) == ONES & ~(0x7FFF << 48)
    assert part.read(6) == ONES & ~((1 << 57) - 1)
    part.set_weights(1, [(0, 0)] * 4)
    assert part.read(4) == HIGH


def test_us_command_fields():
    assert us_command(0x102, 2, True, 0xA, True) == (1 << 31) | (0xA << 16) | (1 << 14) | (2 << 12) | 0x102


def test_broadcast_and_single_writes_and_reads():
    model = RakeModel()
    model.us_access(us_command(7, broadcast=True, fields=0xF), 0x1234)
    model.us_access(us_command(7, 2, fields=0xF), 0x99)
    reads = [model.us_access(us_command(7, index, read=True)) for index in range(4)]
    assert reads == [0x1234, 0x1234, 0x99, 0x1234]
    assert model.us_access(us_command(0x1F0, 0, read=True)) == 0
