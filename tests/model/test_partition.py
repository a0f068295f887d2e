import numpy as np

from grysbok import scenes
from grysbok.partition import integrate, vector_step
from grysbok.solver import pair_index


def naive_integration(stream, lane, rounds, step):
    """Straight loop over cycles, one word at a time."""
    re = stream.re[:, lane, :].astype(int)
    im = stream.im[:, lane, :].astype(int)
    words = {}
    saturated = 0
    count = None
    taken = 0
    for cycle in range(len(stream)):
        if not stream.valid[cycle]:
            continue
        if count is None:
            if not stream.sof[cycle]:
                continue
            count = 0
        if count % step == 0 and taken < 64 * rounds:
            subband = ((count // step) * step % 64) // 4
            for p in range(8):
                for q in range(p + 1, 8):
                    for m in range(4):
                        a, b = 2 * p + m // 2, 2 * q + m % 2
                        product = (re[cycle, a] * re[cycle, b] + im[cycle, a] * im[cycle, b],
                                   im[cycle, a] * re[cycle, b] - re[cycle, a] * im[cycle, b])
                        key = (m, 28 * subband + pair_index(p, q))
                        if key not in words:
                            words[key] = product
                            continue
                        total = [old + new for old, new in zip(words[key], product)]
                        clamped = [min(32767, max(-32768, value)) for value in total]
                        if clamped != total:
                            saturated |= 1 << subband
                        words[key] = tuple(clamped)
            taken += 1
        count += 1
    packed = [[((words[(m, a)][0] & 0xFFFF) << 16) | (words[(m, a)][1] & 0xFFFF) for a in range(448)]
              for m in range(4)]
    return packed, saturated


def test_first_round_visits_of_subband_zero():
    step = vector_step(4)
    assert step == 29
    assert vector_step(3) == 39
    assert vector_step(2) == 57
    visits = [n for n in range(64) if (n * step % 64) // 4 == 0]
    assert visits == [0, 31, 42, 53]
    assert [n * step % 64 for n in visits] == [0, 3, 2, 1]


def test_integration_matches_a_plain_loop_with_gaps():
    rng = np.random.default_rng(11)
    jones = np.broadcast_to(scenes.random_jones(rng, (8,)), (256, 8, 2, 2))
    stream = scenes.band_stream(rng, jones, scenes.frames_needed(2, 29))
    stream = scenes.with_gaps(stream, rng, 50, lead=3)
    result = integrate(stream.lane(2), 2)
    words, saturated = naive_integration(stream, 2, 2, 29)
    assert result.words == words
    assert result.sat_mask == saturated == 0
    assert len(result.round_words) == 2
    assert result.step_cycles >= 29


def test_first_write_replaces_old_contents():
    stream = scenes.constant_stream(scenes.frames_needed(1, 29), np.full(16, 2), np.full(16, -1))
    result = integrate(stream.lane(0), 1)
    # four samples of (2 - i)(2 + i) = 5 in every word, whatever the SRAM held
    assert set(result.words[0]) == {(20 << 16)}
    assert result.step_cycles == 29


def test_saturation_clamps_and_sets_the_mask():
    rounds = 66
    stream = scenes.constant_stream(scenes.frames_needed(rounds, 29), np.full(16, -8), np.full(16, -8))
    result = integrate(stream.lane(1), rounds)
    assert result.sat_mask == 0xFFFF
    assert set(result.words[0]) == {0x7FFF_0000}
    assert set(result.round_words[62][0]) == {(128 * 252) << 16}
    assert set(result.round_words[63][0]) == {0x7FFF_0000}


def test_short_stream_is_refused():
    stream = scenes.constant_stream(2, np.zeros(16), np.zeros(16))
    try:
        integrate(stream.lane(0), 1)
    except ValueError as error:
        assert "too short" in str(error)
    else:
        raise AssertionError("a short stream was accepted")
