from .numerics import asr, bitlen, mag, recip, rnd, sat, RECIP_SEED
from .solver import (SolverConfig, SolverState, SubbandResult, PartitionSolve, block_scale,
                     solve_subband, solve_partition, subband_words, update_element, weight,
                     jones_check, pair_index, PAIRS, JONES_IDENTITY)
from .partition import LaneStream, PartitionModel, integrate, vector_step
from .top import (BlockModel, VectorStream, deal, pack_weight, weight_beats, weight_tag,
                  split_tag, subband_channels)
