import numpy as np

from grysbok import reference
from grysbok.numerics import pack_complex
from grysbok.solver import (JONES_IDENTITY, PAIRS, SolverConfig, SolverState, block_scale, pair_index,
                            solve_partition, solve_subband)


def words_from(coherency, scale):
    """Accumulator words of one subband from an (8, 8, 2, 2) complex array."""
    words = []
    for p, q in PAIRS:
        entries = []
        for a in range(2):
            for b in range(2):
                value = coherency[p, q, a, b] * scale
                entries.append(pack_complex((int(round(value.real)), int(round(value.imag)))))
        words.append(tuple(entries))
    return words


def exact_coherency(jones):
    return np.einsum("pab,qcb->pqac", jones, jones.conj())


def known_jones(seed):
    rng = np.random.default_rng(seed)
    jones = np.tile(np.eye(2, dtype=complex), (8, 1, 1)) * rng.uniform(0.6, 0.9, (8, 1, 1))
    jones = jones * np.exp(1j * rng.uniform(-1, 1, (8, 1, 1)))
    jones[:, 0, 1] = 0.1 * rng.normal(size=8)
    jones[:, 1, 0] = 0.1 * rng.normal(size=8) * 1j
    return jones


def test_pair_index_is_enumeration_order():
    assert [pair_index(p, q) for p, q in PAIRS] == list(range(28))


def test_block_scaling_exponent():
    words = [(0, 0, 0, 0)] * 28
    assert block_scale(words)[0] == 15
    words = [(pack_complex((-300, 5)), 0, 0, 0)] + [(0, 0, 0, 0)] * 27
    exponent, coherency = block_scale(words)
    assert exponent == 15 - 9
    assert coherency[0][1][0][0] == (-300 << 6, 5 << 6)
    assert coherency[1][0][0][0] == (-300 << 6, -(5 << 6))


def test_noise_free_solution_matches_float_and_truth():
    truth = known_jones(1)
    words = words_from(exact_coherency(truth), 4000)
    cfg = SolverConfig(max_iter=31)
    result = solve_subband(words, None, cfg)
    assert not result.failed
    assert result.converged
    fixed = np.array([reference.matrix_float(j) for j in result.jones])
    floating, _ = reference.als(reference.coherency_float(words), np.eye(2), 31, 16 / 2 ** 14)
    assert np.max(np.abs(fixed - floating)) < 2e-3
    assert reference.common_factor_error(fixed, truth) < 2e-3
    weights = np.array([reference.matrix_float(w, 12) for w in result.weights])
    assert reference.calibration_error(weights, reference.coherency_float(words), np.eye(2)) < 2e-3


def test_zero_coherency_fails_on_the_normal_matrix():
    result = solve_subband([(0, 0, 0, 0)] * 28, None, SolverConfig(max_iter=4))
    assert result.failed
    assert result.fail_reason == "det_g"
    assert result.fail_element == 7
    assert result.sweeps == 1
    assert result.weights == ()


def test_silent_element_fails_the_jones_check():
    truth = known_jones(2)
    truth[4] = 0
    result = solve_subband(words_from(exact_coherency(truth), 4000), None, SolverConfig(max_iter=3))
    assert result.failed
    assert result.fail_reason == "det_j"
    assert result.fail_element == 4
    assert result.sweeps == 3


def test_warm_start_and_failed_subband_restart():
    truth = known_jones(3)
    good = words_from(exact_coherency(truth), 4000)
    zero = [(0, 0, 0, 0)] * 28
    acc_good = [[w[m] for _ in range(16) for w in good] for m in range(4)]
    acc_mixed = [[w[m] for s in range(16) for w in (zero if s == 5 else good)] for m in range(4)]
    cfg = SolverConfig(max_iter=31)

    first = solve_partition(acc_mixed, SolverState(), cfg)
    assert first.fail_mask == 1 << 5
    assert first.state.valid_mask == 0xFFFF & ~(1 << 5)
    assert len(first.weights) == 15 * 8
    assert all(tag >> 3 != 5 for tag, _ in first.weights)

    second = solve_partition(acc_good, first.state, cfg)
    cold = solve_partition(acc_good, SolverState(), cfg)
    assert second.fail_mask == 0
    assert second.subbands[5].jones == cold.subbands[5].jones
    assert second.subbands[0].sweeps < cold.subbands[0].sweeps
    assert second.iterations == sum(r.sweeps for r in second.subbands)


def test_state_is_not_modified_in_place():
    state = SolverState()
    words = [[0] * 448 for _ in range(4)]
    solve_partition(words, state, SolverConfig(max_iter=1))
    assert state.valid_mask == 0
    assert state.jones_sram == [None] * 256


def test_identity_start_and_configuration_registers():
    cfg = SolverConfig.from_registers(max_iter=0, tolerance=16, floor_g=0x10000, floor_j=0x100,
                                      b_xx=0xC000, b_yy=16384, b_xy=0x1000FFFF)
    assert cfg.sweep_limit == 1
    assert cfg.b_xx == -16384
    assert cfg.b_xy == (4096, -1)
    assert JONES_IDENTITY[0][0] == (16384, 0)
