"""Time base and sample pairing of rake_top."""

from dataclasses import dataclass, field

CYCLES_PER_HALF = 48
CYCLES_PER_CHIP = 96
CYCLES_PER_SLOT = 384
SLOTS_PER_PERIOD = 64
CYCLES_PER_PERIOD = CYCLES_PER_SLOT * SLOTS_PER_PERIOD
CHIPS_PER_SLOT = CYCLES_PER_SLOT // CYCLES_PER_CHIP
CHIPS_PER_PERIOD = CYCLES_PER_PERIOD // CYCLES_PER_CHIP


def half_window(cycle):
    return cycle // CYCLES_PER_HALF


def sample_cycle(chip, half, offset=24):
    return chip * CYCLES_PER_CHIP + half * CYCLES_PER_HALF + offset


def is_full_scale(data):
    return any(((data >> (4 * nibble)) & 0xF) == 0x8 for nibble in range(8))


@dataclass
class PairedSamples:
    words: list                       # 64-bit chip word per chip
    sequence_errors: int = 0          # fe_ovf[0] pulses
    full_scale: int = 0               # fe_ovf[1] pulses
    padded: list = field(default_factory=list)    # (chip, half)
    dropped: list = field(default_factory=list)   # (cycle, phase)


def pair_samples(events, run_cycles):
    """Pair front-end samples into chip words the way the top does.

    `events` holds (cycle, phase, data) in cycle order. Every half window
    that ends by `run_cycles` is paired. The first sample whose phase matches
    the half window is kept, every other sample in the window is dropped, and
    a window without a kept sample is padded with 0.
    """
    assert run_cycles % CYCLES_PER_CHIP == 0
    windows = run_cycles // CYCLES_PER_HALF
    kept = [None] * windows
    result = PairedSamples(words=[])

    last_cycle = -1
    for cycle, phase, data in events:
        if cycle <= last_cycle:
            raise ValueError(f"sample events out of order at cycle {cycle}")
        if cycle >= run_cycles:
            raise ValueError(f"sample at cycle {cycle} is past the run")
        last_cycle = cycle

        window = half_window(cycle)
        if phase != window % 2 or kept[window] is not None:
            result.sequence_errors += 1
            result.dropped.append((cycle, phase))
            continue
        kept[window] = data
        if is_full_scale(data):
            result.full_scale += 1

    for window, data in enumerate(kept):
        if data is None:
            result.sequence_errors += 1
            result.padded.append((window // 2, window % 2))
            kept[window] = 0

    for chip in range(windows // 2):
        result.words.append(kept[2 * chip] | (kept[2 * chip + 1] << 32))
    return result
