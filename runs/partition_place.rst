Partition placement at two lanes
================================

``make part-place`` on the two-lane RTL with the reduced solver. The floorplan
stage sized the core for 53% utilization after the 15% growth measured from
floorplan to placement on the earlier run, and reached 52.4%.

================================= =================
Figure                            Value
================================= =================
die                               1911.36 x 1194.48 um (1.6:1)
placed instances                  35,957
standard cell area                487,820 um2
utilization                       52.4%
setup WNS, slow                   +0.228 ns
setup TNS, slow                   0
hold WNS, fast, ideal clocks      -0.678 ns
================================= =================

The worst setup endpoints are in the solver::

    u_solver/u_term_engine/product[100]     0.228
    u_solver/u_term_engine/product[98]      0.26
    u_solver/u_normal_acc/spread[24]        0.29
    u_solver/u_normal_acc/value[6][39]      0.32

Hold at the Jones SRAM ``A_DIN`` pins reads -0.28 ns with ideal clocks, as the
SRAM datasheet's hold times lead one to expect. It is left for hold repair
after the clock tree. One maximum-capacitance miss (``B_DOUT[29]`` of one
accumulator SRAM, 0.07 pF against 0.06 pF) and slews at the 0.6 ns limit on
the BIST address and data pins of the accumulator SRAMs remain for the
electrical repair of the next pass.

The floorplan check passes on this database: aspect 1.600, utilization 52.4%,
orientations MX (lower row, pins north) and R0 (upper row and Jones SRAM, pins
south), no standard cell within 40 um of a macro, all 275 pins on the east
edge, 3,156 scan flops and no plain flop.

.. image:: images/cal_partition_place.png

Not done in this run: scan stitching, clock tree, routing.
