Top routed on the routed partition's views
==========================================

The top's flow now runs past placement: scan chains stitched after global
placement, a clock tree balanced against the partitions' clock latency, hold
repair at the fast corner, global and detailed routing with filler, and a
final stage that writes the database, DEF, netlist, SPEF and the layout merged
with the routed partition's. The partition's views are written from its routed
database with extracted parasitics, one corner a session. The first detailed
route ended clean, but its antenna round stopped the session, so this run wrote
no routed database and no layout.

.. image:: images/grysbok_cal_groute_layout.png

The globally routed top: partitions grey, the top's cells coloured by
placement region, TopMetal2 straps faint.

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

An IR run of the project's shift IR script on the globally routed top (the
top's cells at the default activity, 40 mW for each partition, fed at the six
taps) still shows a fault on VDD. About 500 cells of the spine's outer rows
(y = 1217.5 and 1534.4 um) drop up to 1.16 V: the top's TopMetal1 VDD straps in
the spine run from 1224 to 1528 um, so the VDD rails of the first and last rows
have no via to them and are fed along Metal1 from the trunks. The VSS straps
(1218 to 1532 um) reach their rails. The rest of VDD also drops about three
times as much as VSS, for which no cause was found.

========================= ============ ============ ============
Grid                      VDD median   VDD worst    VSS median
========================= ============ ============ ============
before (placed, 15 mW)    6.6 mV       39.3 mV      1.1 mV
after (routed, 139 mW)    19.4 mV      1,157 mV     5.8 mV
========================= ============ ============ ============

The two runs differ in the top's power (no scan, no tree and 8,059 cells on no
supply before), so only the ratio of the rails compares.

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

The first global route of the tree's database did not converge. With the
tree's non-default rules on its 35 root and trunk nets, 50 extra iterations
ended with an overflow of 68, and the router dropped those rules itself. The
nets now route at the default width, and the router stops after ten extra
iterations:

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          385136        139192           36.14%             0 /  2 / 18
    Metal3          471095        217906           46.26%             2 /  0 / 20
    Metal4          420717        110294           26.22%             0 /  1 /  9
    Metal5          562635        118497           21.06%             2 /  0 / 41
    TopMetal1        59750         10253           17.16%             0 /  1 /  1
    Total          1899333        596142           31.39%             4 /  4 / 89

The overflow of 89 lies at the centre where the east trunk meets the spine
(spine 50), where the north lanes enter (trunks 24) and at the west pins.
Against the routes of :doc:`top_groute_tracks` the top carries 5,245 scan
links, the scan enable's buffer tree, 1,133 clock nets and 863 hold buffers.
Detailed routing clears it (below), but the stage does not meet its own
target of no overflow.

``repair_antennas`` on the global routes ended the session without a message
while it rerouted the nets of its 184 diodes, so antennas are repaired after
detailed routing. Repair after global routing is left out as well: setup met
after the tree except at the scan outputs, and each incremental route ran the
full extra iterations again.

Detailed route and hand-off
---------------------------

Detailed routing with 435,776 filler cells took 22 iterations and 67 minutes
on six threads:

::

    [INFO DRT-0199]   Number of violations = 30575.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 2022.      (iteration 3)
    [INFO DRT-0199]   Number of violations = 97.        (iteration 11)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 459 net violations.
    [INFO ANT-0001] Found 487 pin violations.

The antenna round inserted 699 diodes and routed the whole top again. In its
third iteration the router stopped:

::

    Error: checkConnectivity break, net clknet_7_7_0_clk_top_regs
    [ERROR DRT-0206] checkConnectivity error.

233 nets, clock nets among them, had broken connectivity. The stage wrote its
database only after the antenna loop, so nothing was kept. The stage now
writes ``7_route.odb`` as soon as the first route is clean, and the antenna
round rewrites it only when it ends clean, so a failed round leaves the clean
route with its antenna nets.

Results
-------

Setup at the slow corner and hold at the fast corner, on estimated or
global-route parasitics. Cells include ties, fillers excluded; cell area after
global routing is 548,001 um2 with 863 hold buffers.

================ ======= ========= ================ ============= ========== ========== =========
Stage            Cells   Overflow  Setup WNS (ns)   Setup TNS     Hold WNS   Violations Run time
================ ======= ========= ================ ============= ========== ========== =========
placement        26,142  n/a       +0.05            0             ideal      n/a        6 min
tree and repair  27,417  n/a       -2.922 (a)       -33.5         n/a        n/a        4 min 30
hold, fast only  28,280  n/a       +1.906 (fast)    0             +0.031     n/a        (above)
global route     28,686  89        -3.589 (a)       -35.3         -2.133 (b) n/a        2 min
detailed route   28,686  n/a       not timed        not timed     not timed  0, then    67 min,
                                                                             DRT-0206   then 32
================ ======= ========= ================ ============= ========== ========== =========

(a) Only the 16 ``scan_out`` ports miss: they count from the mean arrival of
``clk_core``'s registers, which are the five phase flops near the root of
the tree, while the partitions' clock pins see the edge at about 3.8 ns at the
slow corner and their own tree lies behind that. The
worst functional path has +0.09 ns. (b) Read with both corners loaded, which
misjudges hold behind the shift gates; the fast corner alone read +0.031 ns
after the tree.

Not done or not met
-------------------

- No ``7_route.odb``, ``6_final.*`` or merged layout from this run, and so no
  final timing, scan shift simulation or sign-off.
- Global route keeps 89 overflows, and repair after global routing is left out.
- Antennas: 459 nets after detailed routing, unrepaired.
- The grid's VDD fault in the spine's outer rows (above) is not fixed, and the
  rest of VDD drops three times as much as VSS for a reason not yet found.
- The scan ports' budgets count from the phase flops (``at_mean_arrival
  clk_core``), which puts ``scan_out`` 2.9 to 3.6 ns short and ``scan_in`` 4 ns
  into hold in the flow, and the shift mode reads them the same way.
- At the fast corner the partitions' registers stay 0.31 to 0.34 ns before the
  top's, because the delay buffers scale less than the top's tree; hold repair
  covers it.
- The shift mode reports 630 register pins with two clocks (the ring and TAP
  flops behind their muxes).
