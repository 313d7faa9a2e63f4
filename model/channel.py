"""Test signal for the cases: 64-ary Walsh users in offset QPSK over multipath.

Every user shares the system long-code state and the short PN pair and is told
apart by its long-code mask. Chip i of a user carries W(i) L(i) cI(i) on I
and W(i) L(i) cQ(i) on Q, with Q half a chip late. The pulse is taken as
zero at the other rail's sampling instant, so the on-time sample of a chip
sees only I and the half-chip sample only Q. All arithmetic is integer, so
the samples do not depend on the platform's floating point.
"""

from dataclasses import dataclass, field

import codes
import finger

FIRST_CHIP = -1024


class SystemCodes:
    """Generator states for system chips FIRST_CHIP onwards."""

    def __init__(self, rng, last_chip):
        long_state = rng.getrandbits(codes.LONG_BITS) or 1
        pn_i = rng.getrandbits(codes.PN_BITS) or 1
        pn_q = rng.getrandbits(codes.PN_BITS) or 1
        self.long = []
        self.pn_i = []
        self.pn_q = []
        for _ in range(last_chip - FIRST_CHIP + 1):
            self.long.append(long_state)
            self.pn_i.append(pn_i)
            self.pn_q.append(pn_q)
            long_state = codes.step_long(long_state)
            pn_i = codes.step_pn_i(pn_i)
            pn_q = codes.step_pn_q(pn_q)

    def states(self, chip):
        position = chip - FIRST_CHIP
        return self.long[position], self.pn_i[position], self.pn_q[position]


@dataclass
class Path:
    delay: int             # half-chips; the finger that tracks it uses the same value
    gains: list            # complex gain per antenna, (re, im) integers


@dataclass
class User:
    index: int
    mask: int
    symbols: dict          # symbol number (chip // 256) -> Walsh index
    paths: list = field(default_factory=list)

    def symbol(self, chip):
        return self.symbols[chip // finger.CHIPS_PER_SYMBOL]


def rotate(gain, quarter_turns):
    re, im = gain
    for _ in range(quarter_turns % 4):
        re, im = -im, re
    return re, im


def transmit(user, system, half_chip):
    """The user's complex baseband value at a half-chip index, (re, im)."""
    chip = half_chip >> 1
    long_state, pn_i, pn_q = system.states(chip)
    walsh = finger.walsh_sign(user.symbol(chip),
                              (chip % finger.CHIPS_PER_SYMBOL) // finger.CHIPS_PER_WALSH)
    value = walsh * codes.long_chip(long_state, user.mask)
    if half_chip & 1:
        return 0, value * codes.pn_chip(pn_q)
    return value * codes.pn_chip(pn_i), 0


def random_symbols(rng, last_chip):
    first = FIRST_CHIP // finger.CHIPS_PER_SYMBOL - 1
    last = last_chip // finger.CHIPS_PER_SYMBOL + 1
    return {number: rng.randrange(64) for number in range(first, last + 1)}


def quantize(value, scale):
    """round(value / scale) to 4 bits, halves rounded up."""
    level = (2 * value + scale) // (2 * scale)
    return max(-8, min(7, level))


def receive(users, system, chips, scale, noise_rng, noise_step):
    """Sample words (on-time, half-chip) for chips 0 to chips - 1.

    Noise per component is the sum of four uniform integers in
    -noise_step to noise_step.
    """
    words = []
    for half_chip in range(2 * chips):
        pairs = []
        for antenna in range(finger.ANTENNAS):
            total_re = 0
            total_im = 0
            for user in users:
                for path in user.paths:
                    tx_re, tx_im = transmit(user, system, half_chip - path.delay)
                    g_re, g_im = path.gains[antenna]
                    total_re += g_re * tx_re - g_im * tx_im
                    total_im += g_re * tx_im + g_im * tx_re
            total_re += sum(noise_rng.randint(-noise_step, noise_step) for _ in range(4))
            total_im += sum(noise_rng.randint(-noise_step, noise_step) for _ in range(4))
            pairs.append((quantize(total_re, scale), quantize(total_im, scale)))
        words.append(finger.pack_sample(pairs))
    return words


def finger_states(system, first_period):
    """Code states that a finger tracking a path at its own delay stores.

    A finger whose delay equals the path's reads chip 256(P-3) + j of the
    user in slot j of period P, whatever the delay.
    """
    return system.states(finger.CHIPS_PER_SYMBOL * (first_period - 3))

