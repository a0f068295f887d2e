Partition size and the choice of correlator lanes
=================================================

The first synthesis of ``cal_partition`` (ORFS, hierarchical, ABC area script,
four lanes) gave 44,742 cells against the estimate of 17,000 placed
instances. The solver alone took 34,800 of them::

    44742 1.24E+06 cal_partition
    15672  1.74E+05   cal_term_engine
    11897  1.36E+05   cal_normal_acc
     4527  6.05E+04 cal_correlator

``CORR_LANES`` can be 2, 3 or 4. The correlator is the only unit that the
setting moves, and two lanes come nearest to 17,000, so ``CORR_LANES`` is 2.
The vector step becomes 57 cycles, and the bench cases were regenerated at two
lanes. The correlator and sampler unit bench passes at all three settings.

The solver was then reduced (see :doc:`solver_area`). At two lanes with the
reduced solver the partition synthesizes to 31,891 instances (29,522 without
the buffers that ABC leaves), which is still 1.9 times the estimate and inside
the limit of 34,000 cells that the sign-off limits set.

=================== ========= ========= ================
Setting             Lanes     Cells     Cell area (um2)
=================== ========= ========= ================
first synthesis     4         44,742    526,531
reduced solver      2         31,891    420,537
=================== ========= ========= ================

Open: the partition is about twice the planned size, so the block outline is
larger than the plan's 3.92 x 2.57 mm.
