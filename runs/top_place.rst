Top placement on the partition's views
======================================

``make top-place`` with ``cal_partition`` as a hardened block, its abstract
and timing views written from the partition's placed database with ideal
clocks. The views are estimates: about 0.3 ns of setup and 0.26 ns of clock to
output at the partition pins.

The die follows from the partition's real outline, which is larger than the
plan's (see :doc:`partition_lanes`), plus the 220 um trunks, the 251 um spine
and 20 um port rows.

================================= =================
Figure                            Value
================================= =================
die                               4115.04 x 2725.38 um
top cells after synthesis         18,395 (11,944 logic, 5,250 flops)
top cells after placement         25,254 (4,378 ties, 3,562 buffers)
cell area after placement         420,821 um2
setup WNS, slow                   +0.04 ns
setup TNS, slow                   0
hold WNS, ideal clocks            +0.05 ns
================================= =================

The worst path runs from ``u_weight_merge/last_grant[0]`` to
``u_weight_merge/merge_data[37]``. Next come ``tdo`` (+1.67 ns), the reset
recovery through a ten-deep buffer chain from ``u_core_reset_sync`` (+1.68
ns), ring to core (+3.21 ns) and the partition ports (+4.95 to +5.25 ns).

The grid passes ``check_power_grid`` on both nets: Metal1 rails, TopMetal1
straps in the trunks and spine, horizontal TopMetal2 and 44 vertical
TopMetal2 columns per net drawn by script, joined to each partition's
TopMetal1 pins by a macro grid. ``signoff run --early`` gives SIGNOFF PARTIAL
on the synthesized and on the placed top (lock, sdc, constrained, exceptions
pass).

.. image:: images/grysbok_cal_place.png

Open: every flop without a reset received its own tie cell from
``repair_tie_fanout``, so the placed top counts 25,254 cells against the
19,000 of the limits, of which about 3,800 ties could be shared. Scan is not
inserted in the top yet.
