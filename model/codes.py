"""Long-code and short PN generators of the rake demodulator."""

LONG_BITS = 42
LONG_TAPS = 0x3DC83D9C540

PN_BITS = 15
PN_I_TAPS = 0x42E2
PN_Q_TAPS = 0x4F1C

SHORT_PN_PERIOD = (1 << PN_BITS) - 1


def parity(value):
    return value.bit_count() & 1


def step(state, taps, bits):
    return ((state << 1) | parity(state & taps)) & ((1 << bits) - 1)


def step_long(state):
    return step(state, LONG_TAPS, LONG_BITS)


def step_pn_i(state):
    return step(state, PN_I_TAPS, PN_BITS)


def step_pn_q(state):
    return step(state, PN_Q_TAPS, PN_BITS)


def to_chip(bit):
    return 1 - 2 * bit


def long_chip(state, mask):
    return to_chip(parity(state & mask))


def pn_chip(state):
    return to_chip((state >> (PN_BITS - 1)) & 1)


def run_codes(long_state, long_mask, pn_i_state, pn_q_state, count):
    """Chips (L, cI, cQ) for `count` chips and the states after them.

    Each chip is taken from the state before the step, so the returned states
    belong to the chip after the last one.
    """
    chips = []
    for _ in range(count):
        chips.append((long_chip(long_state, long_mask),
                      pn_chip(pn_i_state),
                      pn_chip(pn_q_state)))
        long_state = step_long(long_state)
        pn_i_state = step_pn_i(pn_i_state)
        pn_q_state = step_pn_q(pn_q_state)
    return chips, (long_state, pn_i_state, pn_q_state)
