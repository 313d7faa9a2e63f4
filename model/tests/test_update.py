import finger


def walsh_of(index, value, antenna=0):
    walsh = [[(0, 0)] * 64 for _ in range(4)]
    walsh[antenna] = [(finger.walsh_sign(index, m) * value[0],
                       finger.walsh_sign(index, m) * value[1]) for m in range(64)]
    return walsh


def test_update_by_hand():
    walsh = walsh_of(22, (8, -4))
    weights = [(100, -50), (7, 8), (-9, 10), (0, 0)]
    new = finger.lms_weights(walsh, weights, index=22, error=(3, -2), mu=4)
    # z = 64 (8, -4) = (512, -256), zs = (128, -64)
    # d = (128*3 + (-64)(-2), (-64)*3 - 128*(-2)) = (512, 64), d >>> 4 = (32, 4)
    assert new[0] == (132, -46)
    assert new[1:] == weights[1:]


def test_update_with_another_walsh_index_sees_nothing():
    walsh = walsh_of(22, (8, -4))
    weights = [(100, -50)] * 4
    assert finger.lms_weights(walsh, weights, index=23, error=(3, -2), mu=0) == weights


def test_update_rounds_toward_minus_infinity():
    walsh = walsh_of(0, (1, 0), antenna=3)
    weights = [(0, 0)] * 4
    # z = (64, 0), zs = (16, 0), d = (16 * -1, -(16 * 1)) = (-16, -16), d >>> 5 = (-1, -1)
    assert finger.lms_weights(walsh, weights, 0, (-1, 1), 5)[3] == (-1, -1)
    # zs >>> 2 of z = -1 on one chip: z = (-1, 0) gives zs = (-1, 0)
    walsh = [[(0, 0)] * 64 for _ in range(4)]
    walsh[0][0] = (-1, 0)
    assert finger.lms_weights(walsh, weights, 0, (1, 0), 0)[0] == (-1, 0)


def test_update_saturates_weights():
    walsh = walsh_of(5, (64, 64))
    weights = [(2040, -2040), (0, 0), (0, 0), (0, 0)]
    # zs = (1024, 1024), d = (1024 * 100 + 1024 * -100, 1024 * 100 - 1024 * -100)
    assert finger.lms_weights(walsh, weights, 5, (100, -100), 0)[0] == (2040, 2047)
    assert finger.lms_weights(walsh, weights, 5, (-100, -100), 0)[0] == (-2048, -2040)


def test_correlation_range():
    walsh = [[(finger.walsh_sign(9, m) * 64, -finger.walsh_sign(9, m) * 64)
              for m in range(64)] for _ in range(4)]
    assert finger.correlate(walsh, 9) == [(4096, -4096)] * 4
