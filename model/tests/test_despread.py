import random

import pytest

import channel
import codes
import finger
from finger import pack_sample

PLAIN_CODES = [(1, 1, 1)] * 256


def words_with(entries, size=300):
    words = [0] * size
    for index, value in entries.items():
        words[index] = value
    return words


def test_hand_built_chip():
    on_time = pack_sample([(3, -2), (0, 0), (-8, 7), (0, 0)])
    half_chip = pack_sample([(5, 1), (0, 0), (0, 0), (0, 0)])
    words = words_with({0: on_time | (half_chip << 32)})
    chips = [(-1, 1, -1)] + PLAIN_CODES[1:]

    walsh = finger.despread(words, period=3, delay=0, code_chips=chips)

    # y_re = -1 * (1 * 3 + (-1) * 1), y_im = -1 * (1 * (-2) - (-1) * 5)
    assert walsh[0][0] == (-2, -3)
    # y_re = -1 * (-8), y_im = -1 * 7
    assert walsh[2][0] == (8, -7)
    assert all(walsh[a][m] == (0, 0) for a in range(4) for m in range(64)
               if (a, m) not in ((0, 0), (2, 0)))


def test_four_chips_make_one_walsh_chip():
    sample = pack_sample([(1, 2), (0, 0), (0, 0), (0, 0)])
    words = words_with({chip: sample | (sample << 32) for chip in range(4, 8)})
    walsh = finger.despread(words, period=3, delay=0, code_chips=PLAIN_CODES)
    # each chip: y_re = 1 + 2, y_im = 2 - 1
    assert walsh[0][1] == (12, 4)
    assert walsh[0][0] == (0, 0)
    assert walsh[0][2] == (0, 0)


def test_half_chip_delay_takes_q_from_the_next_word():
    junk = pack_sample([(7, 7), (7, 7), (7, 7), (7, 7)])
    on_time = pack_sample([(2, 1), (0, 0), (0, 0), (0, 0)])
    half_chip = pack_sample([(-3, 4), (0, 0), (0, 0), (0, 0)])
    # delay 1: chip 0 reads the high half of word 0 and the low half of word 1
    words = words_with({0: junk | (on_time << 32), 1: half_chip})
    walsh = finger.despread(words, period=3, delay=1, code_chips=PLAIN_CODES)
    # y_re = 2 + 4, y_im = 1 - (-3)
    assert walsh[0][0] == (6, 4)
    assert all(walsh[a][0] == (0, 0) for a in (1, 2, 3))


def test_whole_chip_delay_picks_its_word():
    sample = pack_sample([(0, 0), (3, 0), (0, 0), (0, 0)])
    # delay 514 in period 3 starts at chip 257
    words = words_with({257: sample}, size=600)
    walsh = finger.despread(words, period=3, delay=514, code_chips=PLAIN_CODES)
    assert walsh[1][0] == (3, 0)


def single_path(gains, delay, symbols_seed=1):
    rng = random.Random(symbols_seed)
    chips = 256 + 520
    system = channel.SystemCodes(rng, chips)
    mask = rng.getrandbits(codes.LONG_BITS) | 1
    user = channel.User(0, mask, channel.random_symbols(rng, chips),
                        [channel.Path(delay, gains)])
    samples = channel.receive([user], system, chips, scale=1,
                              noise_rng=random.Random(0), noise_step=0)
    words = [samples[2 * chip] | (samples[2 * chip + 1] << 32) for chip in range(chips)]
    states = channel.finger_states(system, 3)
    code_chips, _ = codes.run_codes(states[0], mask, states[1], states[2], 256)
    return finger.despread(words, 3, delay, code_chips), user.symbol(0)


@pytest.mark.parametrize("delay", [0, 513, 1024])
def test_clean_path_despreads_to_full_amplitude(delay):
    walsh, symbol = single_path([(5, 0), (0, 3), (-2, 0), (3, 4)], delay)
    for m in range(64):
        sign = finger.walsh_sign(symbol, m)
        # four chips, each 2 g W
        assert walsh[0][m] == (40 * sign, 0)
        assert walsh[1][m] == (0, 24 * sign)
        assert walsh[2][m] == (-16 * sign, 0)
        assert walsh[3][m] == (24 * sign, 32 * sign)


@pytest.mark.parametrize("delay", [600, 601])
def test_rotated_carrier_keeps_its_magnitude(delay):
    gains = [(6, 0), (3, 4), (0, -5), (-4, 1)]
    plain, _ = single_path(gains, delay)
    for quarter_turns in (1, 2):
        rotated, _ = single_path([channel.rotate(g, quarter_turns) for g in gains], delay)
        for a in range(4):
            for m in range(64):
                re, im = plain[a][m]
                expected = (-im, re) if quarter_turns == 1 else (-re, -im)
                assert rotated[a][m] == expected
                assert re * re + im * im == expected[0] ** 2 + expected[1] ** 2


def test_beamform_by_hand():
    walsh = [[(0, 0)] * 64 for _ in range(4)]
    walsh[0][3] = (10, -3)
    walsh[1][3] = (1, 1)
    weights = [(64, 32), (-1, 0), (500, 500), (0, 0)]
    beams = finger.beamform(walsh, weights)
    # re = 64*10 + 32*(-3) + (-1)*1 = 543, im = 64*(-3) - 32*10 + (-1)*1 = -513
    assert beams[3] == (8, -9)
    assert beams[0] == (0, 0)


def test_beamform_worst_case_fits_16_bits():
    walsh = [[(64, 64)] * 64 for _ in range(4)]
    beams = finger.beamform(walsh, [(-2048, -2048)] * 4)
    assert beams[0] == (-16384, 0)
    # re = 4 * (2048*64 + 2047*64) = 1048320, im = 4 * (-2048*64 + 2047*64) = -256
    walsh = [[(-64, 64)] * 64 for _ in range(4)]
    assert finger.beamform(walsh, [(-2048, 2047)] * 4)[0] == (16380, -4)
