from dataclasses import dataclass, field

import numpy as np

from .solver import PAIRS, SUBBANDS, SolverConfig, SolverState, solve_partition

SIGNALS = 16
PART_CHANNELS = 64
ACC_WORDS = 28 * SUBBANDS
ACC_MIN = -(1 << 15)
ACC_MAX = (1 << 15) - 1


def vector_step(lanes):
    return -(-4 * len(PAIRS) // lanes) + 1


# lane streams

@dataclass
class LaneStream:
    """Per-cycle vectors of one lane: re and im are int8 arrays of shape (cycles, 16)."""
    valid: np.ndarray
    sof: np.ndarray
    re: np.ndarray
    im: np.ndarray

    def __len__(self):
        return len(self.valid)


# sampler

def sample_cycles(stream, rounds, step):
    """Stream cycles of the 64 R sampled vectors."""
    valid_cycles = np.flatnonzero(stream.valid)
    starts = np.flatnonzero(stream.valid & stream.sof)
    if len(starts) == 0:
        raise ValueError("no valid vector with sof in the stream")
    first = int(np.searchsorted(valid_cycles, starts[0]))
    picks = first + step * np.arange(PART_CHANNELS * rounds)
    if picks[-1] >= len(valid_cycles):
        raise ValueError(f"stream too short: needs {picks[-1] + 1} valid vectors from sof, "
                         f"has {len(valid_cycles) - first}")
    return valid_cycles[picks]


# correlator

_SIGNAL_P = np.array([[2 * p + m // 2 for p, q in PAIRS] for m in range(4)])
_SIGNAL_Q = np.array([[2 * q + m % 2 for p, q in PAIRS] for m in range(4)])


def products(re, im):
    """Products x_p^a conj(x_q^b) of vectors (n, 16) as re, im arrays (n, 4, 28)."""
    re = re.astype(np.int64)
    im = im.astype(np.int64)
    pr, pi = re[:, _SIGNAL_P], im[:, _SIGNAL_P]
    qr, qi = re[:, _SIGNAL_Q], im[:, _SIGNAL_Q]
    return pr * qr + pi * qi, pi * qr - pr * qi


# accumulators

@dataclass
class Integration:
    words: list
    sat_mask: int
    cycles: np.ndarray
    channels: np.ndarray
    step_cycles: int
    round_words: list = field(default_factory=list)


def pack_words(re, im):
    return [[((int(r) & 0xFFFF) << 16) | (int(i) & 0xFFFF) for r, i in zip(row_re, row_im)]
            for row_re, row_im in zip(re, im)]


def integrate(stream, rounds, lanes=4):
    """Accumulator SRAM images after one integration of R rounds.

    Every subband is sampled 4 R times, so no word keeps its earlier contents.
    """
    rounds = max(1, rounds & 0xFF)
    step = vector_step(lanes)
    cycles = sample_cycles(stream, rounds, step)
    channels = (np.arange(len(cycles)) * step) % PART_CHANNELS
    prod_re, prod_im = products(stream.re[cycles], stream.im[cycles])

    acc_re = np.zeros((4, ACC_WORDS), dtype=np.int64)
    acc_im = np.zeros((4, ACC_WORDS), dtype=np.int64)

    written = [False] * SUBBANDS
    sat_mask = 0
    round_words = []
    for n, channel in enumerate(channels):
        subband = int(channel) // 4
        span = slice(28 * subband, 28 * subband + 28)
        if not written[subband]:
            acc_re[:, span] = prod_re[n]
            acc_im[:, span] = prod_im[n]
            written[subband] = True
        else:
            total_re = acc_re[:, span] + prod_re[n]
            total_im = acc_im[:, span] + prod_im[n]
            clipped_re = np.clip(total_re, ACC_MIN, ACC_MAX)
            clipped_im = np.clip(total_im, ACC_MIN, ACC_MAX)
            if np.any(clipped_re != total_re) or np.any(clipped_im != total_im):
                sat_mask |= 1 << subband
            acc_re[:, span] = clipped_re
            acc_im[:, span] = clipped_im
        if n % PART_CHANNELS == PART_CHANNELS - 1:
            round_words.append(pack_words(acc_re, acc_im))

    step_cycles = int(cycles[-1] - cycles[-2]) if len(cycles) > 1 else 0
    return Integration(words=round_words[-1], sat_mask=sat_mask, cycles=cycles,
                       channels=channels, step_cycles=step_cycles, round_words=round_words)


# partition model

REGISTER_DEFAULTS = {
    0x01: 1,
    0x02: 8,
    0x03: 16,
    0x04: 0x0001_0000,
    0x05: 0x0000_0100,
    0x06: 16384,
    0x07: 16384,
    0x08: 0,
}
REGISTER_MASKS = {
    0x01: 0xFF,
    0x02: 0x1F,
    0x03: 0xFFFF,
    0x04: 0xFFFF_FFFF,
    0x05: 0xFFFF_FFFF,
    0x06: 0xFFFF,
    0x07: 0xFFFF,
    0x08: 0xFFFF_FFFF,
}
REG_CTRL = 0x00
CTRL_RESTART = 1 << 2


@dataclass
class PartitionRun:
    integration: Integration
    solve: object
    weights: list
    fail_mask: int
    sat_mask: int
    iterations: int
    step_cycles: int


class PartitionModel:
    def __init__(self, index=0, lanes=4):
        self.index = index
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.registers = dict(REGISTER_DEFAULTS)
        self.state = SolverState()
        self.acc_words = None
        self.integrations = 0

    def bist_end(self):
        self.state = SolverState()

    def write(self, address, data):
        address &= 0xFF
        if address == REG_CTRL:
            if data & CTRL_RESTART:
                self.state.clear_valid()
        elif address in REGISTER_MASKS:
            self.registers[address] = data & REGISTER_MASKS[address]

    @property
    def rounds(self):
        return max(1, self.registers[0x01])

    @property
    def config(self):
        r = self.registers
        return SolverConfig.from_registers(max_iter=r[0x02], tolerance=r[0x03], floor_g=r[0x04],
                                           floor_j=r[0x05], b_xx=r[0x06], b_yy=r[0x07], b_xy=r[0x08])

    def integrate(self, stream):
        result = integrate(stream, self.rounds, self.lanes)
        self.acc_words = result.words
        return result

    def solve(self, keep_trace=False):
        result = solve_partition(self.acc_words, self.state, self.config, keep_trace)
        self.state = result.state
        self.integrations += 1
        return result

    def run(self, stream, keep_trace=False):
        integration = self.integrate(stream)
        solve = self.solve(keep_trace)
        return PartitionRun(integration=integration, solve=solve, weights=solve.weights,
                            fail_mask=solve.fail_mask, sat_mask=integration.sat_mask,
                            iterations=solve.iterations, step_cycles=integration.step_cycles)
