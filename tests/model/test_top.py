import numpy as np

from grysbok.numerics import mat
from grysbok.top import (BlockModel, pack_weight, split_tag, subband_channels, unpack_vector_word,
                         vector_word, weight_beats, weight_tag)
from grysbok import scenes


def test_vector_word_layout():
    re = np.zeros((4, 16), dtype=np.int8)
    im = np.zeros((4, 16), dtype=np.int8)
    re[0, 0] = -1
    im[0, 0] = 3
    re[3, 15] = 7
    im[2, 1] = -8
    word = vector_word(re, im)
    assert word & 0xFF == 0xF3
    assert (word >> (128 * 3 + 8 * 15 + 4)) & 0xF == 7
    assert (word >> (128 * 2 + 8 * 1)) & 0xF == 0x8
    back_re, back_im = unpack_vector_word(word)
    assert np.array_equal(back_re, re) and np.array_equal(back_im, im)


def test_channel_map_and_tags():
    assert subband_channels(0, 0) == (0, 4, 8, 12)
    assert subband_channels(3, 15) == (243, 247, 251, 255)
    assert subband_channels(2, 5) == (82, 86, 90, 94)
    tag = weight_tag(2, 13, 6)
    assert tag == 0b10_1101_110
    assert split_tag(tag) == (2, 13, 6)


def test_weight_packing():
    w = mat((1, -1), (2, -2), (3, -3), (0x7FFF, -0x8000))
    word = pack_weight(w)
    assert word >> 96 == 0x0001FFFF
    assert (word >> 64) & 0xFFFF_FFFF == 0x0002FFFE
    assert word & 0xFFFF_FFFF == 0x7FFF8000
    assert weight_beats(w) == [0x0001FFFF, 0x0002FFFE, 0x0003FFFD, 0x7FFF8000]


def test_dealer_sends_lane_k_to_partition_k():
    rng = np.random.default_rng(4)
    jones = np.broadcast_to(scenes.random_jones(rng, (8,), phase=0.2), (256, 8, 2, 2)).copy()
    jones[np.arange(256) % 4 == 3, 2] = 0
    stream = scenes.band_stream(rng, jones, scenes.frames_needed(1, 29), noise=0.0)
    model = BlockModel()
    model.write(0x6002, 3)
    model.write(0x5002, 2)
    run = model.run(stream)
    assert [p.fail_mask for p in run.partitions] == [0, 0, 0, 0xFFFF]
    assert run.partitions[3].iterations == 32
    assert run.partitions[0].iterations == 48
    tags = [tag for words in run.words for tag, _ in words]
    assert sorted(tags) == [weight_tag(k, s, e) for k in range(3) for s in range(16) for e in range(8)]
    assert sum(run.multiset.values()) == 3 * 128
