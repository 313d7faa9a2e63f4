"""One rake_finger: user state, window, despreading, beamforming and LMS."""

from dataclasses import dataclass

import codes

USERS = 64
ANTENNAS = 4
CHIPS_PER_SYMBOL = 256
WALSH_CHIPS = 64
CHIPS_PER_WALSH = CHIPS_PER_SYMBOL // WALSH_CHIPS
WINDOW_CHIPS = 1024
MAX_DELAY = 1024
REGIONS = 4

ADDR_ENABLE = 0x100
ADDR_ADAPT = 0x101
ADDR_MU = 0x102

FIELD_WEIGHTS = 1
FIELD_DELAY = 2
FIELD_CODE = 4
FIELD_MASK = 8
FIELD_ALL = 0xF

MASK_48 = (1 << 48) - 1
MASK_64 = (1 << 64) - 1
MASK_LONG = (1 << codes.LONG_BITS) - 1
MASK_PN = (1 << codes.PN_BITS) - 1

# bits of each user-state word that each FIELDS bit may change
FIELD_BITS = (
    {FIELD_WEIGHTS: MASK_48, FIELD_DELAY: MASK_64 & ~MASK_48},
    {FIELD_WEIGHTS: MASK_48, FIELD_CODE: MASK_64 & ~MASK_48},
    {FIELD_CODE: MASK_64},
    {FIELD_MASK: MASK_64},
)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def walsh_sign(index, position):
    return 1 - 2 * codes.parity(index & position)


def unpack_sample(data, antenna):
    """(I, Q) of one antenna from a 32-bit sample."""
    byte = (data >> (8 * antenna)) & 0xFF
    return signed(byte, 4), signed(byte >> 4, 4)


def pack_sample(pairs):
    """32-bit sample from four (I, Q) pairs."""
    data = 0
    for antenna, (i, q) in enumerate(pairs):
        data |= ((i & 0xF) | ((q & 0xF) << 4)) << (8 * antenna)
    return data


def pack_weights(pair_a, pair_b):
    """48-bit weight field of one word from two complex weights."""
    value = 0
    for position, part in enumerate((pair_a[0], pair_a[1], pair_b[0], pair_b[1])):
        value |= (part & 0xFFF) << (12 * position)
    return value


def unpack_weights(value):
    parts = [signed(value >> (12 * position), 12) for position in range(4)]
    return [(parts[0], parts[1]), (parts[2], parts[3])]


def window_valid(fill, delay):
    """Every chip read by a slot at `delay` was written since rst_n.

    `fill` is seq_fill, min(P, 3). The first chip read is 256(P-3) + D.
    """
    if not 0 <= delay <= MAX_DELAY:
        raise ValueError(f"delay {delay} is outside 0 to {MAX_DELAY}")
    return CHIPS_PER_SYMBOL * (fill - 3) + (delay >> 1) >= 0


def first_chip(period, delay):
    return CHIPS_PER_SYMBOL * (period - 3) + (delay >> 1)


def despread(chip_words, period, delay, code_chips):
    """Walsh chips X[a][m] as (re, im) for one slot.

    A whole-chip delay takes both samples from word c0 + j. A half-chip delay
    takes the on-time sample from the high half of word c0 + j and the
    half-chip sample from the low half of word c0 + j + 1.
    """
    start = first_chip(period, delay)
    half_chip_delay = delay & 1
    walsh = [[[0, 0] for _ in range(WALSH_CHIPS)] for _ in range(ANTENNAS)]

    for j in range(CHIPS_PER_SYMBOL):
        word = chip_words[start + j]
        if half_chip_delay:
            on_time = word >> 32
            half_chip = chip_words[start + j + 1] & 0xFFFFFFFF
        else:
            on_time = word & 0xFFFFFFFF
            half_chip = word >> 32
        long_chip, pn_i, pn_q = code_chips[j]

        for antenna in range(ANTENNAS):
            i_on, q_on = unpack_sample(on_time, antenna)
            i_half, q_half = unpack_sample(half_chip, antenna)
            y_re = long_chip * (pn_i * i_on + pn_q * q_half)
            y_im = long_chip * (pn_i * q_on - pn_q * i_half)
            accumulator = walsh[antenna][j // CHIPS_PER_WALSH]
            accumulator[0] += y_re
            accumulator[1] += y_im

    return [[tuple(x) for x in per_antenna] for per_antenna in walsh]


def beamform(walsh, weights):
    """b(m) = (sum over antennas of conj(w) X(m)) >>> 6."""
    beams = []
    for m in range(WALSH_CHIPS):
        real = 0
        imag = 0
        for antenna in range(ANTENNAS):
            w_re, w_im = weights[antenna]
            x_re, x_im = walsh[antenna][m]
            real += w_re * x_re + w_im * x_im
            imag += w_re * x_im - w_im * x_re
        beams.append((real >> 6, imag >> 6))
    return beams


def correlate(walsh, index):
    """z_a, the stored Walsh chips correlated with Walsh function `index`."""
    result = []
    for antenna in range(ANTENNAS):
        z_re = 0
        z_im = 0
        for m in range(WALSH_CHIPS):
            sign = walsh_sign(index, m)
            z_re += sign * walsh[antenna][m][0]
            z_im += sign * walsh[antenna][m][1]
        result.append((z_re, z_im))
    return result


def lms_weights(walsh, weights, index, error, mu):
    """w + ((z >>> 2) conj(e) >>> MU), saturated to 12 bits per component."""
    e_re, e_im = error
    new_weights = []
    for (z_re, z_im), (w_re, w_im) in zip(correlate(walsh, index), weights):
        zs_re = z_re >> 2
        zs_im = z_im >> 2
        d_re = zs_re * e_re + zs_im * e_im
        d_im = zs_im * e_re - zs_re * e_im
        new_weights.append((sat(w_re + (d_re >> mu), 12),
                            sat(w_im + (d_im >> mu), 12)))
    return new_weights


@dataclass
class Region:
    user: int
    valid: bool
    walsh: list


class Finger:
    def __init__(self):
        self.words = [0] * (USERS * 4)
        self.enable = 0
        self.adapt = 0
        self.mu = 16
        self.regions = [None] * REGIONS

    # finger map
    def write(self, addr, data, fields=FIELD_ALL):
        data &= MASK_64
        if addr < USERS * 4:
            change = 0
            for bit, bits in FIELD_BITS[addr % 4].items():
                if fields & bit:
                    change |= bits
            self.words[addr] = (self.words[addr] & ~change) | (data & change)
        elif addr == ADDR_ENABLE:
            self.enable = data
        elif addr == ADDR_ADAPT:
            self.adapt = data
        elif addr == ADDR_MU:
            self.mu = data & 0x1F

    def read(self, addr):
        if addr < USERS * 4:
            return self.words[addr]
        return {ADDR_ENABLE: self.enable, ADDR_ADAPT: self.adapt,
                ADDR_MU: self.mu}.get(addr, 0)

    # user fields
    def enabled(self, user):
        return bool((self.enable >> user) & 1)

    def adapting(self, user):
        return bool((self.adapt >> user) & 1)

    def weights(self, user):
        return (unpack_weights(self.words[4 * user] & MASK_48)
                + unpack_weights(self.words[4 * user + 1] & MASK_48))

    def set_weights(self, user, weights):
        for word, pair in ((0, weights[0:2]), (1, weights[2:4])):
            address = 4 * user + word
            self.words[address] = ((self.words[address] & ~MASK_48)
                                   | pack_weights(*pair))

    def delay(self, user):
        return (self.words[4 * user] >> 48) & 0x7FF

    def mask(self, user):
        return self.words[4 * user + 3] & MASK_LONG

    def code_states(self, user):
        """(long code, short PN I, short PN Q) for the user's next slot."""
        word_1 = self.words[4 * user + 1]
        word_2 = self.words[4 * user + 2]
        return (word_2 & MASK_LONG, (word_1 >> 48) & MASK_PN,
                (word_2 >> 42) & MASK_PN)

    def set_code_states(self, user, states):
        long_state, pn_i, pn_q = states
        address = 4 * user + 1
        self.words[address] = ((self.words[address] & ~(MASK_PN << 48))
                               | (pn_i << 48))
        address = 4 * user + 2
        keep = ~(MASK_LONG | (MASK_PN << 42))
        self.words[address] = ((self.words[address] & keep)
                               | long_state | (pn_q << 42))
