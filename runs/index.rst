Runs
====

Every run that reached a stage and decided something is in the table, newest
last. Slack is at the slow corner with 5% derates and 0.26 ns setup
uncertainty, hold at the fast corner. Before the clock tree is built, hold is
read with ideal clocks and is not meaningful for sign-off. Area is standard
cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`partition_lanes`
     - cal_partition
     - synthesis, four lanes
     - 44,742
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 526,531
   * - :doc:`partition_repair_chains`
     - cal_partition
     - placement, four lanes
     - 42,933
     - -1.82, then -0.106
     - -0.366
     - -0.657
     - 0 (global route)
     - not run
     - 526,531
   * - :doc:`solver_area`
     - cal_solver alone
     - synthesis
     - 35,922 to 22,492
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`partition_place`
     - cal_partition
     - placement, two lanes
     - 35,957
     - +0.228
     - 0
     - -0.678 (ideal clocks)
     - not run
     - not run
     - 487,820
   * - :doc:`partition_groute`
     - cal_partition
     - global route
     - 35,957
     - -2.784
     - -83.622
     - -0.283
     - 0
     - not run
     - 487,820
   * - :doc:`partition_groute` (repaired)
     - cal_partition
     - global route and repair
     - 36,013
     - +0.052
     - 0
     - -0.283 (ideal clocks)
     - 0
     - not run
     - n/a
   * - :doc:`top_place`
     - grysbok_cal
     - placement
     - 25,254
     - +0.04
     - 0
     - +0.05 (ideal clocks)
     - not run
     - not run
     - 420,821
   * - :doc:`top_groute`
     - grysbok_cal
     - global route, stopped
     - 25,254
     - +0.134 (5 iterations)
     - n/a
     - n/a
     - 56,482 gcells
     - not run
     - 420,821
   * - :doc:`top_groute` (second run)
     - grysbok_cal
     - global route, stopped
     - 25,254
     - -3.708 (20 iterations)
     - -316.6
     - +0.054
     - 11,825 (5 it.), 101,922 (20 it.)
     - not run
     - 420,821
   * - :doc:`top_groute_tracks`
     - grysbok_cal
     - global route
     - 25,352
     - -0.049
     - -0.049
     - +0.066 (ideal clocks)
     - 0
     - not run
     - 424,152
   * - :doc:`partition_route` (whole sign-off before the ECO)
     - cal_partition
     - GDS
     - 38,734
     - -1.454
     - -25.751
     - -0.004
     - 0
     - 0 (sign-off drc)
     - 529,810
   * - :doc:`partition_route` (whole sign-off after the ECO)
     - cal_partition
     - GDS
     - 38,872
     - -0.171
     - -0.171
     - +0.019
     - 0
     - 0 (sign-off drc)
     - 531,458
   * - :doc:`netlist_sims`
     - grysbok_cal
     - scan shift and netlist simulations
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`partition_route` (third whole sign-off, same database)
     - cal_partition
     - GDS
     - 38,872
     - -0.171
     - -0.171
     - +0.019
     - 0
     - 0 (sign-off drc)
     - 531,458
   * - :doc:`top_final` (route, then whole sign-off)
     - grysbok_cal
     - GDS
     - 28,682
     - -4.012
     - see record
     - -3.278
     - 89 (global route), 0 after detailed route
     - 0 (sign-off drc, main rule sets; extra sets not run)
     - 545,791

   * - :doc:`partition_closure` (whole sign-off)
     - cal_partition
     - GDS
     - 29,655 synthesized
     - +0.125
     - 0
     - +0.058
     - 0
     - 0 (sign-off drc)
     - 544,775
   * - :doc:`top_closure_2` (route, then whole sign-off)
     - grysbok_cal
     - GDS
     - 34,194
     - -1.549
     - -31.35 (func, slow)
     - -0.916 (slow)
     - 138 (global route), 0 after detailed route
     - 17 (sign-off drc, TM2.bR; extra sets not run)
     - 600,806
   * - :doc:`partition_eco2` (second ECO round, two whole sign-off runs, SIGNOFF PASS)
     - cal_partition
     - GDS
     - 29,655 synthesized
     - +0.125
     - 0
     - +0.052
     - 0
     - 0 (sign-off drc)
     - 545,285
   * - :doc:`top_closure_3` (global route; detailed route not finished)
     - grysbok_cal
     - global route
     - 35,711
     - -0.196 (global route)
     - -0.271
     - n/a
     - 169 (global route)
     - first route ended with 10 shorts
     - n/a
   * - :doc:`top_closure_4` (first build on the signed-off partition: route, whole sign-off, own checks; timing ECO, second whole sign-off)
     - grysbok_cal
     - GDS
     - 35,734
     - -0.331
     - -2.475 (func, slow)
     - -0.036
     - 4 (global route), 0 after detailed route
     - 0 (sign-off drc; extra sets not run)
     - 634,779
   * - :doc:`top_closure_4` after its timing ECO (fresh route)
     - grysbok_cal
     - GDS
     - 36,242
     - -0.218
     - -0.547 (func, slow)
     - -0.064
     - 34 (global route), 0 after detailed route
     - 0 (sign-off drc; extra sets not run)
     - 643,662
   * - :doc:`top_closure_5` (second timing ECO round keeping the routes, spine jumpers; whole sign-off)
     - grysbok_cal
     - GDS
     - 36,289
     - +0.241
     - 0
     - +0.020
     - n/a (incremental route), 0 after detailed route
     - 75 TopVia2 (TV2.a, TV2.b) at the spine jumpers
     - 644,551
   * - :doc:`top_closure_5` after its antenna ECO
     - grysbok_cal
     - GDS
     - 36,351
     - +0.232
     - 0
     - +0.018
     - n/a (incremental route), 0 after detailed route
     - 0 (sign-off drc; extra sets not run)
     - 646,238
   * - :doc:`top_closure_6` (antenna ECO at the partitions' inputs; whole sign-off, own checks)
     - grysbok_cal
     - GDS
     - 36,618
     - +0.227
     - 0
     - +0.018
     - n/a (incremental route), 0 after detailed route
     - 0 (sign-off drc; extra sets not run)
     - 649,969

   * - :doc:`clean_signoff_1` (``make signoff`` from a clean checkout, commit ``ff05912``; not ended)
     - both
     - both levels to GDS, the same databases as top_closure_6; partition sign-off failed rtl alone, so the top's failed levels alone (30 passed); own checks stopped by the session's end
     - 36,618 (top)
     - +0.227 (top)
     - 0
     - +0.018 (top)
     - n/a
     - 0
     - 649,969 (top)
   * - :doc:`release_1_0` (``make signoff`` of commit ``e2dc0eb`` from an empty build folder in one invocation, all 11 steps pass; a second checkout's build of the same commit, on which ``signoff run --release`` passed at both levels)
     - both
     - both levels to GDS (top flow 4 h 56 min), SIGNOFF PASS at both levels, own checks pass; release bars passed
     - 39,502 (partition), 36,618 (top)
     - +0.125 (partition), +0.227 (top)
     - 0
     - +0.052 (partition), +0.018 (top)
     - n/a
     - 0
     - 545,285 (partition), 649,969 (top)

   * - :doc:`partition_antenna_eco` (release 1.1: six nets of release 1.0's partition routed again; antenna probe 12 gates to 0)
     - cal_partition
     - GDS, SIGNOFF PASS (31 checks, frozen: 0 cells changed, 6 nets rerouted)
     - 39,502
     - +0.120
     - 0
     - +0.052
     - n/a (guides of its own), 0 after detailed route
     - 0
     - 545,285

   * - :doc:`top_drc_extra` (the kit's extra DRC rule sets on the partition and on proxies of the top; the set with LU.c and LU.c1 needs an estimated 10 to 14 hours at the top)
     - cal_partition, proxies
     - DRC only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 where ended
     - n/a
   * - :doc:`peak_power_scan_enable` (power and IR over the first integration, scan_en timed in capture under a held clock; partition 26.114 mW, drop 0.067%; block 174.628 mW, top's drop 0.587%)
     - cal_partition, grysbok_cal
     - GDS, SIGNOFF PASS (partition 30 checks, top 31 checks)
     - 39,502 (partition), 36,618 (top)
     - +0.120 (partition), +0.227 (top)
     - 0
     - +0.052 (partition), +0.018 (top)
     - n/a
     - 0
     - 545,285 (partition), 649,969 (top)

:doc:`top_rebuild` (calibrated wire estimates, spine edge rows, scan port
budgets, long-net diodes) was stopped in detailed route by the end of its
session; its flow changes were taken into :doc:`top_closure`, which was
stopped in detailed route at 779 violations after eleven iterations when its
session ended. :doc:`top_closure_2` rebuilt the tree ahead of the shift gates
and widened the trunks and spine; it routed clean and had the top's second
whole sign-off run.
