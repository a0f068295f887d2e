Solver area
===========

A standalone synthesis of ``cal_solver`` with the partition's settings
(slang, hierarchical, ABC area script, 8,680 ps) gave 35,922 cells. Three
causes stood out. The twelve 40-bit normalization shifters worked in one
cycle. Each ``*`` was mapped without Booth recoding at about 1,800 cells, and
about 25 separate 17-bit negators fed the multiplier operand multiplexers. Two
rounding lanes were kept where the schedule needs one.

The fix keeps the numerics bit for bit. A running OR of the magnitudes is
taken while the last term is written, and two shifters then normalize a pair
of values per cycle, G first so the determinant starts early. The multipliers
are radix-4 Booth written in RTL, with operand negation folded into the digit
signs. One rounding lane remains, and the accumulator datapath flops lost their
reset.

================== ======== ========
Module             Before   After
================== ======== ========
cal_term_engine    15,802   10,626
cal_normal_acc     12,003   6,326
cal_inverter       1,243    459
rounding lanes     2,358    1,000
cal_reciprocal     1,157    1,159
cal_update         1,284    804
cal_solver         2,075    2,118
total              35,922   22,492
================== ======== ========

The solver unit bench stays bit-exact against the model. INV_CYCLES went from
22 to 25 (limit 28). A full solve of 16 subbands at MAX_ITER 8 takes about
188,000 cycles. The Booth multiplier matched ``*`` on 100,000 random and
corner operands, and the new rounding lane was proved equal to the old one
with a Yosys SAT check for values within 55 bits.

Open: the solver is still 22,500 cells of a partition planned at 17,000.
Three multipliers instead of four would save about 1,900 cells for about 10%
more solve time.
