import pytest

from grysbok.numerics import (RECIP_SEED, asr, bitlen, mag, mat, mat_det, mat_mul, mat_mul_h,
                              pack_matrix, recip, rnd, sat, unpack_matrix)


def test_shifts_and_rounding():
    assert asr(-5, 1) == -3
    assert asr(5, 1) == 2
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(-6, 2) == -1
    assert rnd(6, 2) == 2


def test_saturation_and_magnitude():
    assert sat(40000, 16) == 32767
    assert sat(-40000, 16) == -32768
    assert sat(-32768, 16) == -32768
    assert mag(-1) == 0
    assert mag(-32768) == 32767
    assert mag(12) == 12
    assert bitlen(0) == 0
    assert bitlen(1) == 1
    assert bitlen(32767) == 15


def test_seed_table():
    assert RECIP_SEED[0] == 64528
    assert RECIP_SEED[1] == 62602
    assert RECIP_SEED[31] == 33026
    assert len(RECIP_SEED) == 32


def test_reciprocal_within_one_lsb_of_mantissa():
    worst = 0.0
    for d in range(1 << 15, 1 << 16):
        r, length = recip(d)
        assert length == 16
        worst = max(worst, abs(r - 2.0 ** 31 / d))
    assert worst <= 1.01


@pytest.mark.parametrize("value", [1, 3, 1000, 65535, 65536, 123456789, (1 << 40) - 1])
def test_reciprocal_scale(value):
    r, length = recip(value)
    assert abs(r * 2.0 ** -(15 + length) * value - 1) < 2.0 ** -14


def test_reciprocal_range():
    for value in (0, -1, 1 << 40):
        with pytest.raises(ValueError):
            recip(value)


def test_complex_matrices():
    a = mat((1, 2), (3, -1), (0, 1), (2, 0))
    b = mat((2, 0), (1, 1), (-1, 1), (0, 3))
    assert mat_mul(a, b)[0][0] == ((1 * 2 - 0) + (3 * -1 - (-1) * 1), (2 * 2) + (3 * 1 + -1 * -1))
    assert mat_mul_h(a, a)[0][0][1] == 0
    assert mat_det(a) == (2 - 1, 4 - 3)
    assert unpack_matrix(pack_matrix(a)) == a
