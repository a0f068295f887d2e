First global route of the top
=============================

``make top-groute`` on the placed top did not converge. After 27 extra
iterations at about 2.5 minutes each it was stopped. A probe with two
iterations left at least 31,911 overflowing gcells::

    over partitions, zero-capacity gcells   18,351
    trunks                                   7,681
    spine                                    4,488
    other gcells over partitions             1,391

The report stops at 10,000 gcells a direction, so the total is higher. The
worst gcells lie in the spine centre, where the weight merge's four queues
(about 210,000 um2 of flops) are packed beside the beam bus::

    violation type: Horizontal congestion
      srcs: net:u_weight_merge/word_data\[333\] ... net:u_beam_pipe/net3351 ...
      comment: capacity:20 usage:21 overflow:1

Nets then detour over the partitions, where the abstract leaves no capacity.
The stock adjustments (Metal2 0.65, Metal3 0.5) also cut the horizontal
capacity of the spine below what the beam bus and the weight stream need.
pdngen's TopMetal1 straps reach 0.63 um past the north and south die edges
(GRT-0041).

Planned fix: regions for the merge queues in the trunks beside each
partition's port side, layer adjustments derived from the spine's track count,
and TopMetal1 straps kept inside the die. Review findings B1 and B2 stay open
until a global route of the top has no overflow.
