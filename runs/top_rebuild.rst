Top rebuild with calibrated wire estimates (in progress)
=========================================================

Flow at the commit that adds this record, ``make top-final`` in a separate
build folder, twelve threads, on the partition of :doc:`partition_route`.
Changes against :doc:`top_final`, each from a cause found there:

- signal wire estimates scaled by 1.4 (extraction read 1.33 to 1.38 times the
  placement estimate on nets over 30 fF);
- the spine's two outermost rows filled with fixed filler cells (their VDD
  rails reach no strap);
- scan port budgets counted from the chains' end clocks; the TAP and ring scan
  links into the partitions bounded as crossings once stitched;
- a diode at each gate input of nets that span over 300 um (5,513 diodes);
- cells over a partition moved off before legalisation;
- a buffer chain ahead of the clock muxes' test inputs (none inserted: the
  estimate put the ring and TAP flops 3.214 ns after the top's registers).

Figures (stage reports of this build; not a sign-off run):

::

    placement  setup +0.05 ns, 3,315 repair buffers
    tree       slow max wns -0.794 (scan_out only), mean top arrival 4.460 ns
    hold       273 buffers, fast min -0.066 -> +0.036 ns
    groute     overflow 197 (first build 89); setup -0.773 tns -7.716
               (first build -3.589, -35.283); hold -1.228 tns -439.2
               (first build -2.133, -811.4)
    droute     431 violations after 11 iterations when this was written

The detailed route had not ended when this record was written; the session
ended before the hand-off and the whole sign-off run. The congestion map is
``images/grysbok_cal_rebuild_congestion.png``.
