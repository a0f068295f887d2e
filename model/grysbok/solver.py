from dataclasses import dataclass, field, replace

from .numerics import (
    ZERO, asr, bitlen, cconj, identity, mag, mat, mat_adj, mat_add,
    mat_components, mat_det, mat_h, mat_map, mat_mul, mat_mul_h, mat_scale,
    pack_complex, recip, rnd, sat, to_signed, to_unsigned, unpack_complex)

ELEMENTS = 8
SUBBANDS = 16
PAIRS = tuple((p, q) for p in range(ELEMENTS) for q in range(p + 1, ELEMENTS))
JONES_ONE = 1 << 14
JONES_IDENTITY = identity(JONES_ONE)


def pair_index(p, q):
    return p * (15 - p) // 2 + (q - p - 1)


# configuration

@dataclass(frozen=True)
class SolverConfig:
    max_iter: int = 8
    tolerance: int = 16
    floor_g: int = 0x0001_0000
    floor_j: int = 0x0000_0100
    b_xx: int = 16384
    b_yy: int = 16384
    b_xy: tuple = (0, 0)

    @property
    def sweep_limit(self):
        return max(1, self.max_iter & 31)

    @property
    def brightness(self):
        return mat((self.b_xx, 0), self.b_xy, cconj(self.b_xy), (self.b_yy, 0))

    @classmethod
    def from_registers(cls, max_iter, tolerance, floor_g, floor_j, b_xx, b_yy, b_xy):
        return cls(max_iter=max_iter & 31,
                   tolerance=tolerance & 0xFFFF,
                   floor_g=floor_g & 0xFFFF_FFFF,
                   floor_j=floor_j & 0xFFFF_FFFF,
                   b_xx=to_signed(b_xx, 16),
                   b_yy=to_signed(b_yy, 16),
                   b_xy=unpack_complex(b_xy & 0xFFFF_FFFF))


# block scaling

def block_scale(subband_words):
    """Exponent and scaled coherencies V[p][q] of one subband.

    subband_words holds 28 tuples (XX, XY, YX, YY) of 32-bit accumulator words
    in pair order.
    """
    if len(subband_words) != len(PAIRS):
        raise ValueError("a subband holds 28 pair words")
    unpacked = [tuple(unpack_complex(word) for word in words) for words in subband_words]
    bits = 0
    for entries in unpacked:
        for re, im in entries:
            bits |= mag(re) | mag(im)
    exponent = 15 - bitlen(bits)

    coherency = [[None] * ELEMENTS for _ in range(ELEMENTS)]
    for (p, q), entries in zip(PAIRS, unpacked):
        scaled = [(re << exponent, im << exponent) for re, im in entries]
        coherency[p][q] = mat(*scaled)
        coherency[q][p] = mat_h(coherency[p][q])
    return exponent, coherency


# one update

@dataclass
class UpdateTrace:
    sweep: int
    element: int
    n: tuple
    g00: int
    g11: int
    g01: tuple
    shift: int
    normalized: tuple
    det: int
    failed: bool
    recip: tuple = None
    product: tuple = None
    candidate: tuple = None
    jones: tuple = None
    change: int = None


def model_term(brightness, jones_q):
    return mat_map(lambda value: sat(rnd(value, 14), 16), mat_mul_h(brightness, jones_q))


def normalize(values):
    bits = 0
    for value in values:
        bits |= mag(value)
    shift = bitlen(bits) - 15
    if shift >= 0:
        return shift, tuple(asr(value, shift) for value in values)
    return shift, tuple(value << -shift for value in values)


def update_element(p, jones, coherency, cfg, sweep):
    """Return (new J_p, change, trace); new J_p is None when det(G) fails."""
    brightness = cfg.brightness
    n = mat(ZERO, ZERO, ZERO, ZERO)
    g00 = 0
    g11 = 0
    g01 = ZERO
    for q in range(ELEMENTS):
        if q == p:
            continue
        z = model_term(brightness, jones[q])
        n = mat_add(n, mat_mul_h(coherency[p][q], z))
        zz = mat_mul_h(z, z)
        g00 += 2 * zz[0][0][0]
        g11 += 2 * zz[1][1][0]
        g01 = (g01[0] + 2 * zz[0][1][0], g01[1] + 2 * zz[0][1][1])

    # normalization
    shift, normalized = normalize(mat_components(n) + (g00, g11) + g01)
    nn = mat(*(normalized[2 * i:2 * i + 2] for i in range(4)))
    a, d, c_re, c_im = normalized[8:]

    # determinant and floor
    det = a * d - c_re * c_re - c_im * c_im
    trace = UpdateTrace(sweep, p, n, g00, g11, g01, shift, normalized, det, False)
    if det <= 0 or det < cfg.floor_g:
        trace.failed = True
        return None, 0, trace

    # candidate
    adj_g = mat((d, 0), (-c_re, -c_im), (-c_re, c_im), (a, 0))
    product = mat_mul(nn, adj_g)
    r, length = recip(det)
    candidate = mat_map(lambda value: sat(rnd(value * r, length + 1), 16), product)

    # update
    old = jones[p]
    if sweep % 2 == 0:
        new = candidate
    else:
        new = tuple(tuple((asr(o[0] + c[0], 1), asr(o[1] + c[1], 1))
                          for o, c in zip(old_row, cand_row))
                    for old_row, cand_row in zip(old, candidate))
    change = max(abs(x - y) for x, y in zip(mat_components(new), mat_components(old)))
    trace.recip = (r, length)
    trace.product = product
    trace.candidate = candidate
    trace.jones = new
    trace.change = change
    return new, change, trace


# jones check and weights

def jones_check(jones_p):
    """Return (dr, di, q) of det(J_p)."""
    det = mat_det(jones_p)
    dr = asr(det[0], 14)
    di = asr(det[1], 14)
    return dr, di, dr * dr + di * di


def weight(jones_p, check=None):
    dr, di, q = check if check is not None else jones_check(jones_p)
    scaled = mat_scale(mat_adj(jones_p), (dr, -di))
    r, length = recip(q)
    return mat_map(lambda value: sat(rnd(value * r, length + 3), 16), scaled)


# subband solve

@dataclass
class SubbandResult:
    exponent: int
    jones: tuple
    weights: tuple
    failed: bool
    fail_reason: str
    fail_element: int
    sweeps: int
    converged: bool
    changes: list
    checks: tuple
    trace: list = field(default_factory=list)


def solve_subband(subband_words, jones_init, cfg, keep_trace=False):
    """Solve one subband from its 28 accumulator word tuples.

    jones_init is a sequence of eight matrices, or None to start from identity.
    """
    exponent, coherency = block_scale(subband_words)
    jones = list(jones_init) if jones_init is not None else [JONES_IDENTITY] * ELEMENTS
    trace = []
    changes = []
    sweeps = 0
    converged = False
    fail_reason = None
    fail_element = None

    for sweep in range(cfg.sweep_limit):
        sweeps += 1
        largest = 0
        for p in range(ELEMENTS):
            new, change, step = update_element(p, jones, coherency, cfg, sweep)
            if keep_trace:
                trace.append(step)
            if new is None:
                fail_reason = "det_g"
                fail_element = p
                break
            jones[p] = new
            largest = max(largest, change)
        if fail_reason:
            break
        changes.append(largest)
        if largest < cfg.tolerance:
            converged = True
            break

    checks = ()
    weights = ()
    if not fail_reason:
        checks = tuple(jones_check(j) for j in jones)
        for p, (_, _, q) in enumerate(checks):
            if q == 0 or q < cfg.floor_j:
                fail_reason = "det_j"
                fail_element = p
                break
    if not fail_reason:
        weights = tuple(weight(j, check) for j, check in zip(jones, checks))

    return SubbandResult(exponent=exponent, jones=tuple(jones), weights=weights,
                         failed=bool(fail_reason), fail_reason=fail_reason,
                         fail_element=fail_element, sweeps=sweeps, converged=converged,
                         changes=changes, checks=checks, trace=trace)


# partition state and solve

def pack_jones_words(jones_p):
    """Two 64-bit Jones SRAM words of one element."""
    (j00, j01), (j10, j11) = jones_p
    return ((pack_complex(j00) << 32) | pack_complex(j01),
            (pack_complex(j10) << 32) | pack_complex(j11))


def unpack_jones_words(upper, lower):
    return mat(unpack_complex(upper >> 32), unpack_complex(upper),
               unpack_complex(lower >> 32), unpack_complex(lower))


def jones_address(subband, element):
    return 16 * subband + 2 * element


@dataclass
class SolverState:
    valid: list = field(default_factory=lambda: [False] * SUBBANDS)
    jones_sram: list = field(default_factory=lambda: [None] * 256)

    def copy(self):
        return replace(self, valid=list(self.valid), jones_sram=list(self.jones_sram))

    def clear_valid(self):
        self.valid = [False] * SUBBANDS

    def jones(self, subband):
        result = []
        for element in range(ELEMENTS):
            address = jones_address(subband, element)
            result.append(unpack_jones_words(self.jones_sram[address], self.jones_sram[address + 1]))
        return result

    def store(self, subband, jones):
        for element, jones_p in enumerate(jones):
            address = jones_address(subband, element)
            self.jones_sram[address], self.jones_sram[address + 1] = pack_jones_words(jones_p)

    @property
    def valid_mask(self):
        return sum(1 << s for s, bit in enumerate(self.valid) if bit)


@dataclass
class PartitionSolve:
    subbands: list
    weights: list
    fail_mask: int
    iterations: int
    state: SolverState


def subband_words(acc_words, subband):
    base = 28 * subband
    return [tuple(acc_words[m][base + pair] for m in range(4)) for pair in range(len(PAIRS))]


def solve_partition(acc_words, state, cfg, keep_trace=False):
    """Solve subbands 0 to 15 from the four accumulator SRAM images.

    Returns the weights as (tag, W) with the 7-bit tag {subband, element} in
    send order, and a new solver state; the given state is left unchanged.
    """
    state = state.copy() if state is not None else SolverState()
    results = []
    weights = []
    fail_mask = 0
    iterations = 0
    for s in range(SUBBANDS):
        init = state.jones(s) if state.valid[s] else None
        result = solve_subband(subband_words(acc_words, s), init, cfg, keep_trace)
        results.append(result)
        iterations += result.sweeps
        # the solve works in the Jones SRAM, so a failed subband leaves J as it stood at the failure
        state.store(s, result.jones)
        if result.failed:
            fail_mask |= 1 << s
            state.valid[s] = False
            continue
        state.valid[s] = True
        weights.extend(((s << 3) | e, w) for e, w in enumerate(result.weights))
    return PartitionSolve(subbands=results, weights=weights, fail_mask=fail_mask,
                          iterations=to_unsigned(iterations, 16), state=state)
