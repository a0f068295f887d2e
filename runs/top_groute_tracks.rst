Top global route with trunks and spine sized by track count
============================================================

The first global routes of the top (:doc:`top_groute`) showed that the 220 um
trunks were short of vertical tracks. The trunks and the spine are now sized
from the nets that cross them, and the top routes globally with no overflow.
The partition's views come from its placed database with ideal clocks, so the
timing below is an estimate.

Cause
-----

A count of the nets whose pins lie on both sides of a cut, on the placed top,
gives at most 759 nets across the north trunk, beside the port fields of p0
and p1, and 688 across the south trunk. With the trunks at 300 um the first
five iterations left an overflow of only 5 in the trunks, but 1,675 in the
spine and 1,930 over the partitions beside it. At 100 um east of the trunks
891 nets crossed the 251 um spine: the beam bus, the merged weights and the
wiring of the merge queues (283 nets), BIST sequencer and register bridge,
which the centre region spreads over 1.8 mm.

With the spine at 323 um, 50 iterations left an overflow of 506, nearly all
within 60 um of the west, north and east pins. The pin placer had packed the 396 west pins
into 90 um of the spine, one track apart on Metal3 and Metal5, so their wires
took every track there.

Fix
---

The trunks are 300 um: about 750 nets at 60% of the Metal2 and Metal4 tracks
at 0.48 um. The spine is 323 um: about 890 nets at 60% of the Metal3 and
Metal5 tracks at 0.42 um. The centre region keeps the area that it had, so it
is narrower. Pins stand two tracks apart. The die grows to 4122.72 x 2751.84
um, 4.7% more area than with 220 um trunks and a 251 um spine.

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          385136        121012           31.42%             0 /  0 /  0
    Metal3          471095        204509           43.41%             0 /  0 /  0
    Metal4          420717        103725           24.65%             0 /  0 /  0
    Metal5          562635         94705           16.83%             0 /  0 /  0
    TopMetal1        59750          9906           16.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4376764 um
    [INFO GRT-0303] Global routing runtime = 00:00:41

================================ ========== ======== ======== ======== ======== =========
Run                              Iterations Overflow Trunks   Spine    Ports    Setup WNS
================================ ========== ======== ======== ======== ======== =========
220 um trunks, 251 um spine      5          11,825   n/a      n/a      n/a      -0.354 ns
300 um trunks, 251 um spine      5          3,726    5        1,675    116      -0.258 ns
300 um trunks, 323 um spine      50         506      0        383      120      +0.080 ns
same, pins two tracks apart      5          0        0        0        0        -0.049 ns
================================ ========== ======== ======== ======== ======== =========

The overflow over the partitions (1,930 in the second run, 3 in the third)
is counted in the total but not in the columns.

Timing at global route, slow corner with ideal clocks: setup WNS -0.049 ns
and TNS -0.049 ns, from ``u_weight_merge/g_queue[1].u_queue/words[1]`` to
``u_weight_merge/merge_data[40]``, through a chain of nine ``sg13g2_buf_1``
fanout buffers that placement repair left on the grant select. Hold at the
fast corner is +0.066 ns with ideal clocks and means nothing before the tree.
The top holds 25,352 cells (4,378 ties, 3,681 buffers) in 424,152 um2.

Stage times on four threads: synthesis and views 27 s, floorplan and grid
43 s, placement 95 s, global route 65 s.

.. image:: images/grysbok_cal_groute_congestion.png

Not checked yet: scan is not inserted in the top, there is no clock tree, and
the partition's views are not from its routed database. The grid's centre taps
lie 40 um and 72 um inside the south and north edges.
