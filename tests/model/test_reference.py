import numpy as np

import gen_case
from grysbok import reference, scenes
from grysbok.partition import integrate
from grysbok.solver import SolverConfig, solve_partition, subband_words
from grysbok.top import BlockModel


def fixed_and_float(rounds, max_iter, seed):
    rng = np.random.default_rng(seed)
    truth = scenes.random_jones(rng, (8,))
    stream = scenes.band_stream(rng, np.broadcast_to(truth, (256, 8, 2, 2)), scenes.frames_needed(rounds, 29))
    integration = integrate(stream.lane(1), rounds)
    cfg = SolverConfig(max_iter=max_iter)
    solve = solve_partition(integration.words, None, cfg)
    rows = []
    for s, result in enumerate(solve.subbands):
        assert not result.failed
        coherency = reference.coherency_float(subband_words(integration.words, s))
        floating, sweeps = reference.als(coherency, np.eye(2), cfg.sweep_limit, cfg.tolerance / 2 ** 14)
        fixed = np.array([reference.matrix_float(j) for j in result.jones])
        weights = np.array([reference.matrix_float(w, 12) for w in result.weights])
        rows.append((np.max(np.abs(fixed - floating)),
                     reference.calibration_error(weights, coherency, np.eye(2)),
                     reference.calibration_error(reference.weights(floating), coherency, np.eye(2)),
                     reference.common_factor_error(fixed, truth),
                     result.sweeps - sweeps))
    return np.array(rows)


def test_fixed_point_follows_float_on_known_jones():
    rows = fixed_and_float(rounds=16, max_iter=31, seed=21)
    assert np.max(rows[:, 0]) < 1e-3
    assert np.max(np.abs(rows[:, 1] - rows[:, 2])) < 1e-3
    assert np.max(rows[:, 1]) < 0.02
    assert np.max(rows[:, 3]) < 0.06
    assert np.max(np.abs(rows[:, 4])) <= 1


def test_estimates_follow_the_band_channel_groups():
    rng = np.random.default_rng(5)
    truth = gen_case.channel_map_jones(rng)
    stream = scenes.band_stream(rng, truth, scenes.frames_needed(4, 29), noise=0.3)
    model = BlockModel()
    model.write(0x6001, 4)
    model.write(0x6002, 16)
    run = model.run(stream)
    for k, partition in enumerate(run.partitions):
        for s in (0, 5, 11):
            fixed = np.array([reference.matrix_float(j) for j in partition.solve.subbands[s].jones])
            errors = [reference.common_factor_error(fixed, truth[16 * s + k] if g == 0 else truth[(16 * s + k + g) % 256])
                      for g in (0, 1, 2, 3, 16)]
            assert errors[0] < 0.1
            assert min(errors[1:]) > 3 * errors[0]
