Top closure build, third run
============================

``make top-final`` at twelve threads on the flow of commit ``e6629a3`` (power
grid, repair and constraints) with the detailed-route stage of commit
``c4db2a0``, on the partition of :doc:`partition_closure` (views from
``build/cal_partition/6_final.odb``, one corner a session). The build is
``build/grysbok_cal_n4``, routed in ``build/grysbok_cal_n4s``. Against
:doc:`top_closure_2`:

- **Power grid.** Each VSS tap takes the column paired with its VDD tap
  (VSS 577.88, 2,090.00 and 3,448.48 um; the west one was at 824.12 um). The
  narrow VDD TopMetal2 strips that pdngen leaves beside the outermost full
  straps are moved, with their 99 vias, until they stand 5.1 um from the
  10 um VSS strap (2,790.12 um; the strip was 4.32 um away and broke TM2.bR
  17 times). Removing the strips instead left the port rows' TopMetal1
  straps without a via to the mesh, and the grid check failed (PSM-0069).
- **Clock tree.** The long wires of the top group's gate get repeaters
  (``repair_clock_nets -max_wire_length 800``), and every leaf buffer of the
  top group whose registers come over 0.15 ns ahead of the group's mean is
  delayed (114 leaves, 369 ``sg13g2_buf_2``).
- **Hold** is repaired in each mode at the fast and then the slow corner,
  each corner in a session of its own.
- **Repair margins.** Placement and post-tree repair keep 20% of each slew
  and capacitance limit in hand.
- **Scan ports outside shift.** In func, capture and bist the scan inputs
  and outputs are bounded to one core period without clock latency and have
  no hold check, as the reset pins; they are driven and strobed only while
  the chains shift, where the shift budgets stay.

Placement to global route
-------------------------

Synthesis and floorplan are those of :doc:`top_closure_2` (18,505 cells of
the top's own). The power grid check passes on both nets, and the sign-off
configuration takes the taps from ``build/grysbok_cal/power_sources.txt``.

::

                                   top_closure_2     this run
    top group mean arrival, slow   4.914 ns          3.540 ns
    top group registers about
      the mean, slow               -0.444..+0.289    -0.126..+0.345 ns
    leaf buffers delayed           none              114 (369 sg13g2_buf_2)
    hold buffers flow/shift/capt   735 / 45 / 5      179 / 16 / 1 (fast; slow needed none)
    hold after repair              +0.044 fast       +0.029 fast, +0.192 slow (flow)
    global route overflow          138               169
    setup at global route          -1.984            -0.196

Of the 169 overflowing gcells, 167 are a single net over ``u_part2`` on
Metal2 (``u_weight_merge/u_output/net4511``). Repair had buffered a long net
of the weight output with a chain of ``sg13g2_buf_16`` from the south end of
the west trunk to the spine, and legalisation put the middle buffer
(``wire4511``) into the port rows along the south edge at (1327.7, 11.3) um,
under the partition. Its net to the next buffer in the spine, at
(734.4, 1232.3) um, could only leave those rows over the partition.

Detailed route
--------------

The first route (``build/grysbok_cal_n4``) went down to 2 violations at
iterations 20 to 23, then stayed at 7 to 12 shorts on Metal4 and Metal5 and
ended after 64 iterations (1 h 34 min) with 10, every one between
``net4511`` and ``u_part2``::

    violation type: Short
        srcs: inst:u_part2 net:u_weight_merge/u_output/net4511
        bbox = (756.8600, 282.1400) - (757.0600, 1229.6000) on Layer Metal5

The stage errored without a database. ``droute.tcl`` was changed to move any cell that
legalisation left in the edge rows beside a partition, whose nets lead out of
those rows and reach no port, to the partition's spine or trunk side nearest
the centre of its other pins, and routes its nets again before detailed
routing (here ``wire4511`` to (1335.8, 1234.6) um). For the second route the
stage also stopped the router after 23 iterations and routed the nets of any
shorts left again from their guides (commit ``c4db2a0``).

The second route (``build/grysbok_cal_n4s``, from the same global route with
``wire4511`` moved) went through its 23 iterations to 3 violations on two
nets (``clknet_1_0_2_clk_top`` and ``u_bist_seq/_0371_``). Routing those two
nets again disturbed the clock net's neighbours: that round went from 56
violations to 3, stayed at 3 for eleven iterations, and was at 15 after 27
iterations when it was stopped to free the machine for the next build on the
partition of :doc:`partition_eco2`. Routing the nets of the last shorts
again did not converge, and on a clock net it disturbs too much, so the stage
now lets the router run its full iterations again, and writes an unclean route
to ``7_route_unclean.odb`` before it fails, so that a last short can be
mended by ECO.

Next build on the new partition
-------------------------------

``make top-groute TOP_DIR=build/grysbok_cal_n5`` at twelve threads, from
synthesis, on the views of the partition of :doc:`partition_eco2` (written
from ``build/cal_partition/6_final.odb``, one corner a session). The stray
buffer move now runs in the global route stage, ahead of the diodes, so the
global router no longer takes its net over the partition:

::

                                   first global route    with the move
    overflowing gcells             170 (167 over u_part2) 4 (3 in the spine, 1 in a trunk)
    setup at global route, slow    -0.318 ns             -0.460 ns
    hold buffers flow/shift/capt   189 / 19 / 3 (fast; slow needed none)

The partitions' registers now come 0.075 to 0.092 ns after the top's at slow
in the north pair and -0.025 to +0.005 ns in the south pair (0.177 to
0.194 ns and 0.047 to 0.088 ns on the old views). Its detailed route was
started at twelve threads and had not ended when this record was written. The
build continues in :doc:`top_closure_4`.

.. image:: images/grysbok_cal_closure3_congestion.png

Constraints on the last hand-off
--------------------------------

With the scan ports bounded outside shift, the constraint checks were run on
the hand-off of :doc:`top_closure_2` (``signoff run ... --only
crossings,sdc,constrained,exceptions -j 3 --out
build/signoff/top_sdc_probe``)::

    PASS  crossings    9 of 9 items passed, 36 s
    PASS  constrained  33 of 33 items passed, 851 s
    PASS  exceptions   3 of 3 items passed, 852 s
    PASS  sdc          40 of 40 items passed, 854 s

Not run
-------

No sign-off run, own check, view or chain description was made from this
build, since it has no routed database yet. The top is still built on the
partition of :doc:`partition_closure`; the second ECO round of
:doc:`partition_eco2` changes the partition's views and layout, so the next
top build starts from synthesis on them. A top ECO stage (drivers of nets
over a limit upsized on the extraction, setup and hold repair, the touched
nets routed again) was tried on the routed database of :doc:`top_closure_2`
and stopped each time: with the incremental global route started, repair
could not build trees from its routes (RSZ-0074); without it, setup repair
ended with signal 11 in the global router's callback on a resized cell; and
with every other cell locked, legalisation could not place an upsized flop
of the weight merge (DPL-0017). It is not part of the flow.
