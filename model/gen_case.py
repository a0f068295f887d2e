#!/usr/bin/env python3
"""Write the testbench cases under tests/cases/, or check them against the model."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from grysbok import scenes  # noqa: E402
from grysbok.caseio import Case, CaseIntegration, check_case, write_case  # noqa: E402
from grysbok.partition import sample_cycles, vector_step  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
BROADCAST = 0x6000
ROUNDS = 0x01
MAX_ITER = 0x02
TOLERANCE = 0x03


def settings(rounds, max_iter, **extra):
    writes = [(BROADCAST | ROUNDS, rounds), (BROADCAST | MAX_ITER, max_iter)]
    writes += [(BROADCAST | address, value) for address, value in extra.items()]
    return writes


def group_jones(rng, gain=(0.6, 1.0)):
    """Distinct Jones matrices per element and band channel group (partition, subband)."""
    jones = scenes.random_jones(rng, (4, 16, 8), phase=0.25)
    jones *= rng.uniform(*gain, (4, 16, 1, 1, 1))
    channel = np.arange(scenes.BAND_CHANNELS)
    return jones[channel % 4, channel // 16]


def stream_for(rng, jones_of_channel, rounds, lanes, **options):
    return scenes.band_stream(rng, jones_of_channel, scenes.frames_needed(rounds, vector_step(lanes)), **options)


def case_workload(lanes):
    rng = np.random.default_rng(101)
    jones = group_jones(rng)
    streams = [stream_for(rng, jones, 2, lanes) for _ in range(2)]
    return Case("workload", settings(2, 3), [CaseIntegration(s) for s in streams], lanes=lanes,
                description="two back-to-back integrations, R = 2, second starts from the stored J")


def case_r1(lanes):
    rng = np.random.default_rng(102)
    jones = group_jones(rng)
    first = scenes.with_gaps(stream_for(rng, jones, 1, lanes), rng, 40, lead=5)
    last = sample_cycles(first.lane(0), 1, vector_step(lanes))[-1]
    first = scenes.with_idle(first, rng, [last] * 3)
    second = stream_for(rng, jones, 1, lanes)
    return Case("r1", settings(1, 2), [CaseIntegration(first), CaseIntegration(second, restart=True)],
                lanes=lanes, description="R = 1 with valid gaps and vectors ahead of sof, then a restart")


def case_r2(lanes):
    rng = np.random.default_rng(103)
    jones = group_jones(rng)
    return Case("r2", settings(2, 2), [CaseIntegration(stream_for(rng, jones, 2, lanes))],
                round_snapshots=True, lanes=lanes, description="R = 2 with the words after round 0")


def case_saturation(lanes):
    # X signals are -8-8j, Y signals 7-8j on even and -8-8j on odd elements, so
    # XX and YX words clamp at +32767 and XY words at -32768; element 0 is then
    # negated (8 clamps to 7) for the last four rounds to move its words back
    # from the limits
    rounds = 74
    negate_after_round = 70
    step = vector_step(lanes)
    frames = scenes.frames_needed(rounds, step)
    re = np.full(16, -8, dtype=np.int8)
    im = np.full(16, -8, dtype=np.int8)
    re[1::4] = 7
    stream = scenes.constant_stream(frames, re, im)
    switch = negate_after_round * scenes.FRAME * step
    flipped_re = re.astype(np.int16).copy()
    flipped_im = im.astype(np.int16).copy()
    flipped_re[0:2] = np.minimum(7, -flipped_re[0:2])
    flipped_im[0:2] = np.minimum(7, -flipped_im[0:2])
    stream.re[switch:] = flipped_re.astype(np.int8)
    stream.im[switch:] = flipped_im.astype(np.int8)
    return Case("saturation", settings(rounds, 1), [CaseIntegration(stream)], lanes=lanes,
                description="constant full-scale inputs, R = 74, clamped words")


def case_singular(lanes):
    rng = np.random.default_rng(104)
    jones = group_jones(rng)
    channel = np.arange(scenes.BAND_CHANNELS)
    dead = np.isin(channel // 16, [3, 10])
    jones[dead, 5] = 0
    stream = stream_for(rng, jones, 1, lanes, noise=0.0)
    return Case("singular", settings(1, 3), [CaseIntegration(stream)], lanes=lanes,
                description="element 5 silent in subbands 3 and 10 of every partition")


def case_zero_then_normal(lanes):
    rng = np.random.default_rng(105)
    jones = group_jones(rng)
    frames = scenes.frames_needed(1, vector_step(lanes))
    zero = scenes.constant_stream(frames, np.zeros(16), np.zeros(16))
    return Case("zero_then_normal", settings(1, 2),
                [CaseIntegration(zero), CaseIntegration(stream_for(rng, jones, 1, lanes))], lanes=lanes,
                description="all-zero integration, every subband fails, then signals and recovery")


def channel_map_jones(rng):
    """Per band channel group g = 16 k + s, element e has phase ramps e g / 64 turns on X and -e g / 64 on Y."""
    group = np.arange(scenes.BAND_CHANNELS)
    group = 16 * (group % 4) + group // 16
    element = np.arange(8)
    turns = np.outer(group, element) / 64.0
    jones = np.zeros((scenes.BAND_CHANNELS, 8, 2, 2), dtype=np.complex128)
    jones[:, :, 0, 0] = 0.8 * np.exp(2j * np.pi * turns)
    jones[:, :, 1, 1] = 0.7 * np.exp(-2j * np.pi * turns)
    leakage = 0.05 * (rng.normal(size=(8, 2)) + 1j * rng.normal(size=(8, 2)))
    jones[:, :, 0, 1] = leakage[:, 0]
    jones[:, :, 1, 0] = leakage[:, 1]
    return jones


def case_channel_map(lanes):
    rng = np.random.default_rng(106)
    stream = stream_for(rng, channel_map_jones(rng), 2, lanes, noise=0.3)
    return Case("channel_map", settings(2, 4), [CaseIntegration(stream)], lanes=lanes,
                description="phase ramp over the elements set by the band channel group")


def case_long_solve(lanes):
    # TOLERANCE 0 ends no solve early, so every subband runs MAX_ITER sweeps: twelve pass the eighth sweep,
    # which the reset value of MAX_ITER (8) and the other cases never reach
    rng = np.random.default_rng(107)
    jones = group_jones(rng)
    return Case("long_solve", settings(1, 12) + [(BROADCAST | TOLERANCE, 0)],
                [CaseIntegration(stream_for(rng, jones, 1, lanes))], lanes=lanes,
                description="MAX_ITER 12 and TOLERANCE 0, so every subband runs twelve sweeps")


CASES = {
    "workload": case_workload,
    "r1": case_r1,
    "r2": case_r2,
    "saturation": case_saturation,
    "singular": case_singular,
    "zero_then_normal": case_zero_then_normal,
    "channel_map": case_channel_map,
    "long_solve": case_long_solve,
}


def package_lanes():
    text = (REPOSITORY / "rtl" / "cal_pkg.sv").read_text()
    return int(re.search(r"CORR_LANES\s*=\s*(\d+)", text).group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases (default: all)")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--lanes", type=int, default=package_lanes(), choices=(2, 3, 4))
    parser.add_argument("--check", action="store_true", help="compare the files with the model instead")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    names = args.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case: {', '.join(unknown)}")
    if args.list:
        for name in names:
            print(f"{name:18s} {CASES[name](args.lanes).description}")
        return 0

    failed = 0
    for name in names:
        directory = args.out / name
        if args.check:
            problems = check_case(directory)
            for problem in problems:
                print(f"{name}: {problem}")
            failed += bool(problems)
            print(f"{name}: {'FAIL' if problems else 'ok'}")
            continue
        case = CASES[name](args.lanes)
        expected = write_case(directory, case)
        header = expected.header
        cycles = [header[9 + 4 * n] for n in range(header[0])]
        iterations = [sum(status[8 * k + 2] for k in range(4)) // 4 for status in expected.status]
        words = [header[11 + 4 * n] for n in range(header[0])]
        print(f"{name}: stream cycles {cycles}, mean ITERATIONS {iterations}, weight words {words}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
