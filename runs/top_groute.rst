First global routes of the top
==============================

The first ``make top-groute`` on the placed top (:doc:`top_place`) did not
converge. After 27 extra iterations at about 2.5 minutes each it was stopped.
A probe of five iterations with the stock layer adjustments (Metal2 0.65,
Metal3 0.5) left 56,482 overflowing gcells, counted from the gcell table::

    layer      overflow      area              overflow
    Metal2       27,129      over partitions     40,803
    Metal3       15,866      trunks              10,358
    Metal4        8,516      spine                5,011
    Metal5        4,332      port rows              310
    TopMetal1       639

pdngen's TopMetal1 straps also reached 0.63 um past the north and south die
edges (GRT-0041), from the via stack of the Metal1 rail on the die edge.

Second run
----------

The core now stops one row short of the north and south edges, the grid stage
fails on any supply shape outside the die, and the adjustments are 0.2 on
Metal2, 0.3 on Metal3, 0.1 on Metal4, 0.15 on Metal5 and 0.1 on TopMetal1.
In the spine, 251 um give 597 tracks on each of Metal3 and Metal5, so the 396
beam and weight wires take 43% of what is left.

========================== =========== =========== ===========
Run                        Iterations  Overflow    Setup WNS
========================== =========== =========== ===========
stock adjustments          5           56,482      +0.134 ns
new adjustments            5           11,825      -0.354 ns
new adjustments            20          101,922     -3.708 ns
========================== =========== =========== ===========

After 20 iterations the trunks came down to 406 overflowing gcells but 98,133
moved onto the partitions, where the abstracts leave no capacity. The router
can only count those gcells, not forbid them, so with no legal solution more
iterations make it worse.

Diagnosis
---------

The trunks are the bottleneck, not the spine. From the pins' bounding boxes,
about 742 nets cross the north trunk at y = 1950 um, between the vector pins
and the partitions' port fields: the 515 vector wires and about 227 weight,
register and BIST wires from p0 and p1 to the centre. The south trunk carries
about 686 at y = 950 um. The router counts 896 vertical tracks at that cut
even at the lowest adjustments, so the cut is 83% used before any local
wiring. The plan sized the 220 um trunk for the 258 wires of lanes 2 and 3
alone, but every vector wire passes the north port field on its way down.

Fix for the next pass, one of: trunks of about 260 to 280 um, the partitions'
weight, register and BIST ports moved so their wires leave the trunk below the
vector pins, or lanes 2 and 3 brought in from the spine. Review findings B1 and
B2 stay open, and the trunk width is entered in the review table as finding
P6.

.. image:: images/grysbok_cal_groute_probe_congestion.png
