from collections import Counter
from dataclasses import dataclass

import numpy as np

from .numerics import pack_matrix
from .partition import LaneStream, PartitionModel

PARTITIONS = 4
LANE_BITS = 128


# block vector stream

@dataclass
class VectorStream:
    """Per-cycle block vectors: re and im are int8 arrays of shape (cycles, 4, 16)."""
    valid: np.ndarray
    sof: np.ndarray
    re: np.ndarray
    im: np.ndarray

    def __len__(self):
        return len(self.valid)

    def lane(self, k):
        return LaneStream(valid=self.valid, sof=self.sof, re=self.re[:, k, :], im=self.im[:, k, :])

    @classmethod
    def concatenate(cls, streams):
        return cls(valid=np.concatenate([s.valid for s in streams]),
                   sof=np.concatenate([s.sof for s in streams]),
                   re=np.concatenate([s.re for s in streams]),
                   im=np.concatenate([s.im for s in streams]))


def deal(stream):
    """Lane k goes to partition k."""
    return [stream.lane(k) for k in range(PARTITIONS)]


def vector_nibbles(re, im):
    """Hex digits of 512-bit vector words, most significant first, shape (cycles, 128)."""
    cycles = re.shape[0]
    nibbles = np.empty((cycles, PARTITIONS * 16, 2), dtype=np.uint8)
    nibbles[:, :, 0] = im.reshape(cycles, -1) & 0xF
    nibbles[:, :, 1] = re.reshape(cycles, -1) & 0xF
    return nibbles.reshape(cycles, -1)[:, ::-1]


def vector_word(re, im):
    word = 0
    for digit in vector_nibbles(re[None], im[None])[0]:
        word = (word << 4) | int(digit)
    return word


def unpack_vector_word(word):
    digits = np.array([(word >> (4 * n)) & 0xF for n in range(PARTITIONS * 32)], dtype=np.int16)
    digits = np.where(digits >= 8, digits - 16, digits).astype(np.int8)
    pairs = digits.reshape(PARTITIONS, 16, 2)
    return pairs[:, :, 1], pairs[:, :, 0]


# channel map and weight tags

def band_channel(partition, partition_channel):
    return 4 * partition_channel + partition


def subband_channels(partition, subband):
    return tuple(band_channel(partition, 4 * subband + j) for j in range(4))


def weight_tag(partition, subband, element):
    return (partition << 7) | (subband << 3) | element


def split_tag(tag):
    return (tag >> 7) & 3, (tag >> 3) & 15, tag & 7


def pack_weight(w):
    """W[0][0] in [127:96] down to W[1][1] in [31:0], re above im."""
    return pack_matrix(w)


def weight_beats(w):
    word = pack_weight(w)
    return [(word >> (32 * (3 - n))) & 0xFFFF_FFFF for n in range(4)]


# block model

@dataclass
class BlockRun:
    partitions: list
    words: list

    @property
    def multiset(self):
        return Counter(word for words in self.words for word in words)


class BlockModel:
    def __init__(self, lanes=4):
        self.partitions = [PartitionModel(k, lanes) for k in range(PARTITIONS)]

    def reset(self):
        for partition in self.partitions:
            partition.reset()

    def bist_end(self):
        for partition in self.partitions:
            partition.bist_end()

    def write(self, ring_address, data):
        """Register write by ring address, 0x2000 + 0x1000 k or 0x6000 for all."""
        window = ring_address >> 12
        if window == 6:
            targets = self.partitions
        elif 2 <= window <= 5:
            targets = [self.partitions[window - 2]]
        else:
            raise ValueError(f"not a partition register: 0x{ring_address:04x}")
        for partition in targets:
            partition.write(ring_address & 0xFF, data)

    def run(self, stream, keep_trace=False):
        runs = [partition.run(lane, keep_trace) for partition, lane in zip(self.partitions, deal(stream))]
        words = [[(weight_tag(k, tag >> 3, tag & 7), pack_weight(w)) for tag, w in run.weights]
                 for k, run in enumerate(runs)]
        return BlockRun(partitions=runs, words=words)
