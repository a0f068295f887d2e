import numpy as np

from .solver import ELEMENTS
from .top import PARTITIONS, VectorStream

FRAME = 64
BAND_CHANNELS = FRAME * PARTITIONS


def random_jones(rng, shape, gain=(0.55, 0.8), leakage=0.15, phase=0.5):
    """Jones matrices with random gains, phases within +-phase turns on the diagonal, and small leakage."""
    shape = tuple(np.atleast_1d(shape))
    turns = rng.uniform(-phase, phase, shape + (2,))
    diagonal = rng.uniform(*gain, shape + (2,)) * np.exp(2j * np.pi * turns)
    off = leakage * (rng.normal(size=shape + (2,)) + 1j * rng.normal(size=shape + (2,))) / np.sqrt(2)
    jones = np.zeros(shape + (2, 2), dtype=np.complex128)
    jones[..., 0, 0] = diagonal[..., 0]
    jones[..., 1, 1] = diagonal[..., 1]
    jones[..., 0, 1] = off[..., 0]
    jones[..., 1, 0] = off[..., 1]
    return jones


def quantize(values):
    re = np.clip(np.rint(values.real), -8, 7).astype(np.int8)
    im = np.clip(np.rint(values.imag), -8, 7).astype(np.int8)
    return re, im


def frame_flags(frames):
    cycles = frames * FRAME
    valid = np.ones(cycles, dtype=bool)
    sof = np.zeros(cycles, dtype=bool)
    sof[::FRAME] = True
    return valid, sof


def band_stream(rng, jones_of_channel, frames, noise=0.6, source=7):
    """Frames of x_e = J_e(channel) s + n, with one source s per channel and vector.

    jones_of_channel has shape (256, 8, 2, 2). Lane k of vector c carries band
    channel 4c + k.
    """
    cycles = frames * FRAME
    channel = (4 * (np.arange(cycles) % FRAME))[:, None] + np.arange(PARTITIONS)[None, :]
    field = (rng.integers(-source, source + 1, (cycles, PARTITIONS, 2))
             + 1j * rng.integers(-source, source + 1, (cycles, PARTITIONS, 2)))
    jones = jones_of_channel[channel]
    signals = np.einsum("ckeab,ckb->ckea", jones, field)
    signals = signals + noise * (rng.normal(size=signals.shape) + 1j * rng.normal(size=signals.shape))
    re, im = quantize(signals.reshape(cycles, PARTITIONS, 2 * ELEMENTS))
    valid, sof = frame_flags(frames)
    return VectorStream(valid=valid, sof=sof, re=re, im=im)


def constant_stream(frames, re, im):
    """Every vector of every lane equal to the given 16 signals."""
    cycles = frames * FRAME
    valid, sof = frame_flags(frames)
    re = np.broadcast_to(np.asarray(re, dtype=np.int8), (cycles, PARTITIONS, 2 * ELEMENTS)).copy()
    im = np.broadcast_to(np.asarray(im, dtype=np.int8), (cycles, PARTITIONS, 2 * ELEMENTS)).copy()
    return VectorStream(valid=valid, sof=sof, re=re, im=im)


def with_idle(stream, rng, positions):
    """Cycles with valid low and random data inserted ahead of the given cycles."""
    positions = np.sort(np.asarray(positions))
    count = len(positions)
    return VectorStream(
        valid=np.insert(stream.valid, positions, False),
        sof=np.insert(stream.sof, positions, False),
        re=np.insert(stream.re, positions, rng.integers(-8, 8, (count,) + stream.re.shape[1:]).astype(np.int8), axis=0),
        im=np.insert(stream.im, positions, rng.integers(-8, 8, (count,) + stream.im.shape[1:]).astype(np.int8), axis=0))


def with_gaps(stream, rng, count, lead=0):
    """Insert count cycles with valid low at random places, and lead valid vectors without sof ahead."""
    positions = np.sort(rng.integers(1, len(stream), count))
    valid = np.insert(stream.valid, positions, False)
    sof = np.insert(stream.sof, positions, False)
    re = np.insert(stream.re, positions, rng.integers(-8, 8, (count,) + stream.re.shape[1:]).astype(np.int8), axis=0)
    im = np.insert(stream.im, positions, rng.integers(-8, 8, (count,) + stream.im.shape[1:]).astype(np.int8), axis=0)
    if lead:
        shape = (lead,) + stream.re.shape[1:]
        valid = np.concatenate([np.ones(lead, dtype=bool), valid])
        sof = np.concatenate([np.zeros(lead, dtype=bool), sof])
        re = np.concatenate([rng.integers(-8, 8, shape).astype(np.int8), re])
        im = np.concatenate([rng.integers(-8, 8, shape).astype(np.int8), im])
    return VectorStream(valid=valid, sof=sof, re=re, im=im)


def frames_needed(rounds, step):
    vectors = (FRAME * rounds - 1) * step + 1
    return -(-vectors // FRAME)
