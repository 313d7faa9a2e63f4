"""Finger sum, Hadamard transform, decision, soft bits and error at rake_top."""

from finger import sat, walsh_sign

SOFT_BITS = 6


def add_fingers(beams_per_finger):
    """S(m), the sum of every finger's b(m)."""
    total = [[0, 0] for _ in range(len(beams_per_finger[0]))]
    for beams in beams_per_finger:
        for m, (real, imag) in enumerate(beams):
            total[m][0] += real
            total[m][1] += imag
    return [tuple(value) for value in total]


def fht(values):
    """F(k) = sum over m of (-1)^popcount(k & m) S(m), by butterflies."""
    out = [list(value) for value in values]
    span = 1
    while span < len(out):
        for base in range(0, len(out), 2 * span):
            for position in range(base, base + span):
                upper = out[position]
                lower = out[position + span]
                out[position] = [upper[0] + lower[0], upper[1] + lower[1]]
                out[position + span] = [upper[0] - lower[0], upper[1] - lower[1]]
        span *= 2
    return [tuple(value) for value in out]


def hadamard_direct(values):
    size = len(values)
    return [(sum(walsh_sign(k, m) * values[m][0] for m in range(size)),
             sum(walsh_sign(k, m) * values[m][1] for m in range(size)))
            for k in range(size)]


def decide(spectrum):
    """Index of the largest Re F(k), the smallest index on a tie."""
    best = 0
    for index, (real, _) in enumerate(spectrum):
        if real > spectrum[best][0]:
            best = index
    return best


def soft_bits(spectrum, sb_shift):
    """Dual-max soft bits; a positive value favours a 0 bit."""
    result = []
    for bit in range(SOFT_BITS):
        with_zero = max(real for index, (real, _) in enumerate(spectrum)
                        if not (index >> bit) & 1)
        with_one = max(real for index, (real, _) in enumerate(spectrum)
                       if (index >> bit) & 1)
        result.append(sat((with_zero - with_one) >> sb_shift, 8))
    return result


def error(spectrum, index, reference, err_shift):
    """The raw error R - F(k*) and the 12-bit dec_err sent to the fingers."""
    real, imag = spectrum[index]
    raw = (reference - real, -imag)
    scaled = (sat(raw[0] >> err_shift, 12), sat(raw[1] >> err_shift, 12))
    return raw, scaled


def pack_result(user, soft):
    value = user << 48
    for bit, soft_bit in enumerate(soft):
        value |= (soft_bit & 0xFF) << (8 * bit)
    return value
