Partition global route and the read-add-write timing
====================================================

``make part-groute`` on the two-lane placement (:doc:`partition_place`) with
the layer adjustments 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5. The stage fails when any overflow remains.

====== ================ =========== ===================
Layer  Usable use (GRT) Overflow    gcells at capacity
====== ================ =========== ===================
Metal2 39.4%            0           20.4%
Metal3 39.9%            0           9.8%
Metal4 12.4%            0           2.0%
Metal5 19.2%            0           1.4%
====== ================ =========== ===================

The 170 um correlator channel holds its lane logic at an average density of
0.59 of the row area, with peaks of 1.00 at the channel mouth, and routes
without overflow, which is the run that review finding B3 asked for.

Timing with global-route parasitics at the slow corner (ideal clocks, no
repair after global route)::

    group           worst_ns startpoint -> endpoint
    read_issue       -0.575  u_correlator/s1_macro[1] -> g_acc[3].u_sram/u_macro/B_MEN
    sram_read         0.638  g_acc[3] B_DOUT[31] -> g_acc[3].u_sram/b_rdata[31]
    saturating_add    2.215  g_acc[2].u_sram/b_rdata[18] -> u_correlator/s4_data[24]
    sram_write        4.762  u_correlator/s4_macro[1] -> g_acc[3].u_sram/u_macro/A_DIN[31]
    setup slow  wns -2.784  tns -83.622
    hold fast   wns -0.283  tns -31.957

The read, add and write stages of the loop meet with 0.64 to 4.8 ns to spare.
The setup misses come from two nets, ``acc_busy[3]`` (0.287 pF) and
``debug_acc_read[3]`` (0.219 pF), each driven by a size-1 gate with slews of
2.7 ns. They run from the correlator in the channel to the register block
north of the upper SRAM row and back to ``B_MEN``, and the router detours them
about 1.2 mm round the east end of the row, because the 40 um gap between the
SRAM columns is full on Metal4. 250 endpoints in ``u_solver/u_normal_acc``
miss by up to 0.556 ns for the same reason of unrepaired wire load.

Repair after global route
-------------------------

The stage now repairs on global-route parasitics: ``repair_design``,
``repair_timing -setup`` with a 0.05 ns margin, and a second
``repair_design`` after the incremental reroute, which had sent four nets of
the ``B_ADDR`` gating round the SRAM row. Each pass legalizes and reroutes
incrementally, and the stage still fails on any overflow.

================================ ================= =================
Figure                           Before repair     After repair
================================ ================= =================
setup WNS / TNS, slow            -2.784 / -83.6 ns +0.052 / 0 ns
hold WNS, fast, ideal clocks     -0.283 ns         -0.283 ns
slew / capacitance misses        102 / 10          1 / 0
read_issue worst slack           -0.575 ns         +1.572 ns
cells                            35,957            36,013
overflow                         0                 0
================================ ================= =================

The one slew miss left is ``A_ADDR[5]`` of one accumulator SRAM, exactly at
its 0.6 ns limit. Hold is not repaired before the clock tree.

.. image:: images/cal_partition_groute_congestion.png

.. image:: images/cal_partition_groute_density.png
