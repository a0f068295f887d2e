Top closure build (in progress)
===============================

``make top-final`` at twelve threads on the commit that adds this record, on
the partition of :doc:`partition_closure`. The partition's views for this build
were written from its global-route database
(``PART_VIEW_SOURCE=build/cal_partition/7_groute.odb``), because the top had to
start before the partition's ECO ended. Changes against :doc:`top_rebuild`,
each from a cause found in :doc:`top_final` or on the way:

- each scan link into a partition passes an AND gate with ``scan_en`` in the
  RTL (``cal_scan_link``), so the TAP's ``dr[36]`` no longer reaches
  ``u_part0/scan_in[0]`` in the functional modes, and the partitions' scan
  inputs are 0 in the RTL and the netlist alike for the equivalence checks; the
  crossing bound on these links moved to the flow's own SDC;
- the clock muxes' test inputs are taken off the top group's tree before it is
  built and tapped at its root, and a delay chain ahead of them is sized under
  the shift constraints (``flow/grysbok_cal/test_clocks.tcl``);
- hold is repaired in the flow's mode, then in shift and in capture, each in a
  session of its own at the fast corner;
- the grid's TopMetal1 straps are drawn on to the spine's outermost rails, and
  the filler rows that hid the fault are gone;
- repair without ``sg13g2_buf_1``;
- clones of a clock gate made by the tree builder are removed and their trees
  balanced (below).

Measured on the way
-------------------

Two probe builds (``build/grysbok_cal_r3``, six threads, on older partition
views) checked the changes before this build:

- Fed from the top tree's leaves, the flops behind the clock muxes arrived
  2.796 ns after the top group's registers in shift. Tapped at the root they
  came 1.293 ns early, and twelve buffers brought them to -0.049 ns.
- The weight merge, whose worst path at global route of :doc:`top_rebuild`
  read -0.138 ns through three ``sg13g2_buf_1`` fanout buffers in series, was
  not among the worst paths at global route.
- ``repair_antennas`` on the global routes found 477 violations, inserted 195
  diodes and was still rerouting their 1,288 nets after 25 minutes. It was
  stopped, and the diodes on nets over 300 um stay.
- The partitions' ``rst_n`` now reaches their clock gates' enable, and it
  arrived 1.38 ns late for the gating check. The gates are opened by a flop on
  the partition's free clock instead (RTL change in the partition).

The grid change was measured on the routed database of :doc:`top_final`,
patched with the new straps: the sign-off ``ir`` check read VDD 0.486% and VSS
0.515% (was 6.04% and 0.515%, limit 0.6%), and the own shift check 0.278%
(was 2.159% once its resistances and taps were corrected, 19.60% before). Every
VDD rail of the spine and trunks lies within 29.4 um of a via, against
1,942.7 um for the two outermost rails before.

Clock gate clones
-----------------

The first run of this build placed and routed with two clones of the top
group's shift gate that the tree builder had made for registers at the two
ends of the spine (534 and 257 registers). The clones sat outside the
generated clock, their registers were clocked about 3 ns ahead of the rest,
hold repair inserted 4,001 buffers at the ports beside them, and global route
ended with 5,920 gcells over at the west end of the spine. It was stopped. A
``set_dont_touch`` on the gates stopped the tree builder itself (ODB-0370), so
the clones' trees are now hung back on the gate's own output, the clones
removed, and each tree delayed to the mean arrival of the top group's
registers::

    cts: tree below clkbuf_0_clonenet_1_clk_top 0.448 ns ahead of the top group's registers
    cts: 3 delay buffers ahead of clkbuf_0_clonenet_1_clk_top, offset now 0.009 ns
    cts: tree below clkbuf_0_clonenet_2_clk_top 0.753 ns ahead of the top group's registers
    cts: 5 delay buffers ahead of clkbuf_0_clonenet_2_clk_top, offset now 0.052 ns

Figures
-------

::

    floorplan  die 4170.72 x 2782.08 um (11.60 mm2, goal at most 11.8)
    place      16 segments of 327 or 328 flops; 3,371 repair buffers; setup -0.01, hold -0.38 (ideal)
    tree       top mean arrival 7.750 ns slow (top_rebuild 4.460); 61 latency buffers from the tree
               builder, 28 delay buffers after each partition's gate; setup -4.180, tns -68.7
    test       flops behind the muxes 0.524 ns early, 4 buffers, offset +0.048 ns
               (TCK +0.089, ring +0.029)
    hold       flow -0.395 -> +0.054 (1,030 buffers), shift -0.684 -> +0.054 (25), capture met
    groute     430 gcells over (top_rebuild 197); setup -5.362 tns -152.4, on the flow's own bound
               from scan_in into the TAP with test_mode low; scan_out -3.46
    droute     violations 37,087 after the first pass, then 28,713, 17,541, 15,957, 3,822,
               2,900, 2,306, 2,029, 1,986, 1,911, 1,778 and 779 after the eleventh
               iteration (about two and a half hours on twelve threads, beside the partition's
               sign-off run and CI)

.. image:: images/grysbok_cal_closure_congestion.png

Open
----

- The top group's tree is 3.3 ns longer than in :doc:`top_rebuild` at the
  slow corner. The tree builder's own latency balancing put 61 delay buffers
  ahead of the top group's gate, and the partitions' chains then needed 28
  buffers each, which leave the partitions' registers about 1.6 ns ahead of
  the top's at the fast corner. The port budgets that count from the chain
  ends (``scan_in``, ``scan_out``) read 3 to 5 ns out at global route.
- Global route ends with 430 gcells over and detailed routing converges
  slowly: most violations after the first pass were Metal2 shorts and spacing
  (8,295 and 3,557 after the third iteration). The end of the session stopped
  the route at 779 violations, so there is no routed top, hand-off or
  ``make views`` of the top from this build.
- No sign-off run of this top exists yet.

The causes of the long tree and of the overflow were found on this build's
databases, and the next run, :doc:`top_closure_2`, answers them: the tree on
``clk_core`` that the tree builder had built for the gate clones, and trunks
and a spine too narrow for the cells, clock tree and hold buffers that lie in
them.
