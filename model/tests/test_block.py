import random

import pytest

import channel
import codes
import finger
from rake_model import RakeModel

USER = 5


@pytest.fixture(scope="module")
def signal():
    rng = random.Random(11)
    chips = 6 * 256
    system = channel.SystemCodes(rng, chips + 4)
    mask = rng.getrandbits(codes.LONG_BITS) | 1
    paths = [channel.Path(200, [(3, 1), (0, -2), (-2, -2), (1, 0)]),
             channel.Path(513, [(0, 2), (2, 0), (1, -1), (-1, 0)])]
    user = channel.User(USER, mask, channel.random_symbols(rng, chips), paths)
    samples = channel.receive([user], system, chips, scale=1,
                              noise_rng=random.Random(0), noise_step=0)
    words = [samples[2 * chip] | (samples[2 * chip + 1] << 32) for chip in range(chips)]
    return system, user, words


def program(model, system, user, first_period, fingers, adapt=False):
    states = channel.finger_states(system, first_period)
    for index in fingers:
        path = user.paths[index]
        part = model.fingers[index]
        part.set_weights(USER, [(64 * re, 64 * im) for re, im in path.gains])
        part.write(4 * USER, path.delay << 48, finger.FIELD_DELAY)
        part.set_code_states(USER, states)
        part.write(4 * USER + 3, user.mask)
        part.enable |= 1 << USER
        part.adapt |= int(adapt) << USER


def test_decisions_follow_the_sent_symbols(signal):
    system, user, words = signal
    model = RakeModel()
    program(model, system, user, 3, [0, 1])
    records = [model.run_slot(words, 64 * period + USER) for period in (3, 4, 5)]
    for record in records:
        assert record.result.index == user.symbol(256 * (record.period - 3))
        assert record.result.sb_data >> 48 == USER
        assert all(state.valid for state in record.fingers[:2])


def test_code_states_are_written_back_every_slot(signal):
    system, user, words = signal
    model = RakeModel()
    program(model, system, user, 3, [0, 1])
    for period in (3, 4, 5):
        model.run_slot(words, 64 * period + USER)
    for index in (0, 1):
        assert model.fingers[index].code_states(USER) == system.states(256 * 3)


def test_update_lands_before_the_next_slot(signal):
    system, user, words = signal
    model = RakeModel()
    program(model, system, user, 3, [0, 1], adapt=True)
    model.write_register(0x008, 3000)
    model.write_register(0x004, 0x44)
    model.fingers[0].mu = 6
    model.fingers[1].mu = 6

    first = model.run_slot(words, 64 * 3 + USER)
    second = model.run_slot(words, 64 * 4 + USER)
    for index in (0, 1):
        expected = finger.lms_weights(first.fingers[index].walsh, first.fingers[index].weights,
                                      first.result.index, first.result.error, 6)
        assert expected != first.fingers[index].weights
        assert second.fingers[index].weights == expected
    assert model.updates == 4


def test_disabled_finger_is_left_out_of_validity(signal):
    system, user, words = signal
    model = RakeModel()
    program(model, system, user, 1, [0])
    model.fingers[0].write(4 * USER, 1024 << 48, finger.FIELD_DELAY)
    model.fingers[1].write(4 * USER, 0, finger.FIELD_DELAY)
    assert model.run_slot(words, 64 + USER).result is not None

    model.fingers[1].enable |= 1 << USER
    model.fingers[1].set_code_states(USER, system.states(40))
    model.fingers[1].write(4 * USER + 3, user.mask)
    model.fingers[0].adapt |= 1 << USER
    states = [part.code_states(USER) for part in model.fingers[:2]]
    weights = model.fingers[0].weights(USER)
    record = model.run_slot(words, 128 + USER)
    assert record.result is None
    assert not record.fingers[1].valid
    assert model.fingers[0].weights(USER) == weights
    for index in (0, 1):
        after = model.fingers[index].code_states(USER)
        assert after != states[index]
        _, expected = codes.run_codes(states[index][0], model.fingers[index].mask(USER),
                                      states[index][1], states[index][2], 256)
        assert after == expected


def test_disabled_user_gives_nothing(signal):
    system, user, words = signal
    model = RakeModel()
    program(model, system, user, 3, [0, 1])
    model.fingers[0].enable = 0
    model.fingers[1].enable = 0
    states = model.fingers[0].code_states(USER)
    record = model.run_slot(words, 64 * 3 + USER)
    assert record.result is None
    assert record.fingers[0].beams == [(0, 0)] * 64
    assert model.fingers[0].code_states(USER) == states


def test_slot_serves_the_user_of_its_number(signal):
    system, user, words = signal
    model = RakeModel()
    program(model, system, user, 3, [0, 1])
    assert model.run_slot(words, 64 * 3 + USER + 1).result is None
