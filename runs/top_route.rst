Top routed on the routed partition's views
==========================================

The top now runs from synthesis to a merged layout: scan chains stitched after
global placement, a clock tree balanced against the partitions' clock latency,
hold repair at the fast corner, global and detailed routing with filler, and
a final stage that writes the database, DEF, netlist, SPEF and the layout
merged with the routed partition's. The partition's views are written from its
routed database with extracted parasitics, one corner a session.

Partition views
---------------

Each view is written from ``6_final.odb`` of the partition with parasitics
from OpenRCX, scaled by 1.11 for the slow view and 0.89 for the fast one,
because the extraction rules hold one nominal corner and sign-off times the
slow corner with maximum and the fast corner with minimum RC. The fast view
keeps its own clock-to-output (``wt_valid``: 1.195 ns fast, 2.981 ns slow at the
smallest load). The views give the partition's clock latency behind its
``clk`` pin:

====== ========================= =========================
Corner min_clock_tree_path (ns)   max_clock_tree_path (ns)
====== ========================= =========================
slow   1.792                     2.428
fast   0.763                     1.054
====== ========================= =========================

Power grid
----------

A development IR run had shown 20 to 27 mV of drop on VDD along the spine and
2 mV on VSS. The vertical TopMetal2 columns were picked from every fourth
TopMetal1 strap of a sorted list that mixed the partitions' supply pins with the
top's own short straps in the spine and the port rows. Over a partition, a VDD
column could then stand over one of the top's port-row straps instead of a VDD
pin, so it met no VDD pin and had no via to the partition, while the VSS column
beside it, picked as the nearest VSS strap, did. At the 5/6 tap that VSS column
(3419.22 to 3424.22 um) also overlapped the VDD column (3417.50 to 3422.50 um)
along the die's height. The south VDD taps at 711 and 3420 um sat on a thin strap
at 8.3 um that reached only the port row's short straps.

Columns now follow only straps longer than 500 um: the partitions' pins and the
top's full-height trunk straps. The stage stops if TopMetal2 shapes of the two
nets come closer than 3 um. Each tap's column runs from the die edge to the
first full strap of its net, and the other net's straps in its way are cut
around it, vias included. The taps stand 2.5 um inside the north and south
edges, and ``signoff/grysbok_cal.toml`` gives the same points.

Scan
----

The top's 5,250 flops become scan flops in the floorplan stage, because
scan_replace fails on a database with a power grid; the five phase flops
``u_shift_clock/u_phase*/u_flop`` are put back as ``sg13g2_dfrbpq_1``. After
global placement 16 segments of 328 or 327 flops are stitched, the two
falling-edge TAP flops at the head of chain 0, and chain k ends on
``u_part{k/4}/scan_in[k%4]``. The shift mode times the new links: the worst
scan_in to first flop path has 1.40 ns of setup slack after placement, with no
unconstrained endpoint.

The flow SDC leaves ``scan_en`` free, but its own paths are false there, since
every sign-off mode holds it by case analysis. Before that, the timer matched
``scan_en`` and ``scan_in`` against the asynchronous ring and TAP clocks, whose
flops only shift on the top's shift clock, and placement repair chased -7.9 ns.
Those links are now bounded to one core period, as the other crossings are.

Clock tree
----------

The tree builder put the top's registers 1.02 to 1.12 ns after the
partitions' registers at the slow corner (top mean 5.22 ns, partition pins 2.1
to 2.2 ns before the chains). A chain of 12 or 13 ``sg13g2_buf_4`` after each
partition's shift gate brings them together:

====== ============================= =============================
Corner partitions after top, before  partitions after top, after
====== ============================= =============================
slow   -1.119 to -1.015 ns           +0.027 to +0.113 ns
fast   -0.471 to -0.381 ns           -0.341 to -0.307 ns
====== ============================= =============================

The buffers scale less than the top's long tree between the corners, so the
fast corner keeps 0.3 ns, which hold repair covers.

With both corners in one session the shift gates' generated clocks took the
slow latency up to the gate at the fast corner, and hold repair added 4,180
buffers for misses that the fast corner alone does not have, losing 4.1 ns of
setup on the partition to top paths. Hold is now repaired in a session with
the fast corner only: 702 endpoints, worst -1.628 ns, mended with 863 buffers.

Global route
------------

RESULTS_GROUTE

Detailed route and hand-off
---------------------------

RESULTS_ROUTE

Results
-------

RESULTS_TABLE

Not done or not met
-------------------

MISSES
