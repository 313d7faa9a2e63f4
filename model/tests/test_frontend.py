import pytest

from frontend import pair_samples, sample_cycle

A = 0x11111111
B = 0x22222222
C = 0x33333333
D = 0x44444444
FULL = 0x00000080   # antenna 0 I = -8


def clean(chips):
    values = [A, B, C, D, A, B]
    return [(sample_cycle(chip, half), half, values[(2 * chip + half) % 6])
            for chip in range(chips) for half in (0, 1)]


def test_clean_stream_pairs_on_time_low_and_half_chip_high():
    paired = pair_samples(clean(2), 192)
    assert paired.words == [A | (B << 32), C | (D << 32)]
    assert paired.sequence_errors == 0
    assert paired.full_scale == 0


def test_missing_half_chip_sample_is_padded():
    events = [event for event in clean(2) if event[0] != sample_cycle(0, 1)]
    paired = pair_samples(events, 192)
    assert paired.words == [A, C | (D << 32)]
    assert paired.sequence_errors == 1
    assert paired.padded == [(0, 1)]


def test_missing_on_time_sample_is_padded():
    events = [event for event in clean(2) if event[0] != sample_cycle(1, 0)]
    paired = pair_samples(events, 192)
    assert paired.words == [A | (B << 32), D << 32]
    assert paired.sequence_errors == 1


def test_doubled_sample_keeps_the_first():
    events = clean(2)
    events.insert(1, (30, 0, FULL))
    paired = pair_samples(events, 192)
    assert paired.words == [A | (B << 32), C | (D << 32)]
    assert paired.sequence_errors == 1
    assert paired.full_scale == 0


def test_early_half_chip_sample_is_dropped_and_its_half_padded():
    events = [(24, 0, A), (40, 1, B)] + clean(2)[2:]
    paired = pair_samples(events, 192)
    assert paired.words == [A, C | (D << 32)]
    assert paired.sequence_errors == 2


def test_late_on_time_sample_is_dropped():
    events = [(50, 1, B), (60, 0, A)] + clean(2)[2:]
    paired = pair_samples(events, 192)
    assert paired.words == [B << 32, C | (D << 32)]
    assert paired.sequence_errors == 2


def test_wrong_phase_then_right_phase():
    events = [(5, 1, FULL), (30, 0, A)] + clean(2)[1:]
    paired = pair_samples(events, 192)
    assert paired.words[0] == A | (B << 32)
    assert paired.sequence_errors == 1
    assert paired.full_scale == 0


def test_window_edges_belong_to_their_window():
    events = [(0, 0, A), (47, 1, B), (48, 1, C), (95, 0, D)]
    paired = pair_samples(events, 96)
    assert paired.words == [A | (C << 32)]
    assert paired.sequence_errors == 2


def test_full_scale_counts_accepted_samples():
    events = [(24, 0, 0x80000000), (72, 1, 0x00000008), (120, 0, 0x77777777),
              (168, 1, 0x9ABCDEF0)]
    assert pair_samples(events, 192).full_scale == 2


def test_an_empty_stream_pads_every_half():
    paired = pair_samples([], 480)
    assert paired.words == [0] * 5
    assert paired.sequence_errors == 10


def test_events_must_be_in_cycle_order():
    with pytest.raises(ValueError):
        pair_samples([(30, 0, A), (30, 0, B)], 96)
    with pytest.raises(ValueError):
        pair_samples([(96, 0, A)], 96)
