def mag(x):
    return x if x >= 0 else ~x


def bitlen(x):
    if x < 0:
        raise ValueError("bitlen of a negative value")
    return x.bit_length()


def asr(x, shift):
    return x >> shift


def rnd(x, shift):
    if shift <= 0:
        return x << -shift
    return (x + (1 << (shift - 1))) >> shift


def sat(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return low if x < low else high if x > high else x


def saturates(x, width):
    return sat(x, width) != x


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# reciprocal

RECIP_SEED = tuple(((1 << 23) // (65 + 2 * i) + 1) // 2 for i in range(32))


def recip(value):
    """Return (r, L) with 1 / value close to r * 2^-(15 + L)."""
    if not 0 < value < (1 << 40):
        raise ValueError(f"recip argument out of range: {value}")
    length = bitlen(value)
    if length >= 16:
        d = value >> (length - 16)
    else:
        d = value << (16 - length)
    r = RECIP_SEED[(d >> 10) & 31]
    for _ in range(2):
        e = (1 << 32) - d * r
        r = min(65535, max(0, (r * e) >> 31))
    return r, length


# complex scalars, as (re, im) pairs of ints

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a * conj(b)"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def cconj(a):
    return (a[0], -a[1])


def cneg(a):
    return (-a[0], -a[1])


def cshift(a, shift):
    return (a[0] << shift, a[1] << shift)


def cmap(function, a):
    return (function(a[0]), function(a[1]))


# complex 2x2 matrices, as pairs of rows

ZERO = (0, 0)


def mat(m00, m01, m10, m11):
    return ((m00, m01), (m10, m11))


def mat_map(function, m):
    return tuple(tuple(cmap(function, entry) for entry in row) for row in m)


def mat_entries(m):
    return (m[0][0], m[0][1], m[1][0], m[1][1])


def mat_components(m):
    return tuple(part for entry in mat_entries(m) for part in entry)


def mat_mul(a, b):
    return tuple(
        tuple(cadd(cmul(a[i][0], b[0][k]), cmul(a[i][1], b[1][k])) for k in range(2))
        for i in range(2))


def mat_mul_h(a, b):
    """a * b^H"""
    return tuple(
        tuple(cadd(cmul_conj(a[i][0], b[k][0]), cmul_conj(a[i][1], b[k][1])) for k in range(2))
        for i in range(2))


def mat_h(m):
    return ((cconj(m[0][0]), cconj(m[1][0])), (cconj(m[0][1]), cconj(m[1][1])))


def mat_add(a, b):
    return tuple(tuple(cadd(a[i][k], b[i][k]) for k in range(2)) for i in range(2))


def mat_adj(m):
    return ((m[1][1], cneg(m[0][1])), (cneg(m[1][0]), m[0][0]))


def mat_det(m):
    return csub(cmul(m[0][0], m[1][1]), cmul(m[0][1], m[1][0]))


def mat_scale(m, c):
    return tuple(tuple(cmul(entry, c) for entry in row) for row in m)


def identity(one):
    return mat((one, 0), ZERO, ZERO, (one, 0))


# word packing

def pack_complex(value, width=16):
    re, im = value
    return (to_unsigned(re, width) << width) | to_unsigned(im, width)


def unpack_complex(word, width=16):
    return (to_signed(word >> width, width), to_signed(word, width))


def pack_matrix(m, width=16):
    word = 0
    for entry in mat_entries(m):
        word = (word << (2 * width)) | pack_complex(entry, width)
    return word


def unpack_matrix(word, width=16):
    entries = [unpack_complex(word >> (2 * width * (3 - n)), width) for n in range(4)]
    return mat(*entries)
