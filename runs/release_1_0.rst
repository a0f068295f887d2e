Release 1.0
===========

Release 1.0 is commit ``e2dc0eb``.

- ``make signoff`` of that commit in a fresh clone with an empty build
  folder, in one invocation (07:00:00 to 13:20:03 UTC on 2026-12-26, 6 h 20 min),
  passed all 11 of its steps: ``SIGNOFF PASS`` for ``cal_partition`` (30
  checks) and ``grysbok_cal`` (31 checks), the random starts, the views, the
  scan shift simulation, the chain descriptions, the four-state check, memory
  BIST through the TAP with and without injected faults, and the own checks.
- ``signoff run --release`` passed at both levels, on the build of a second
  ``make signoff`` of the same commit in another checkout, which also passed
  all 11 steps. The two builds' sign-off runs read the same files, by their
  hashes in ``report.json``, except the GDS, whose bytes differ in their time
  stamps only, and report the same figures (`Two builds of one commit`_).

One invocation from an empty build folder
-----------------------------------------

``git clone`` of the repository at ``e2dc0eb`` into a new folder, no build
folder, ``make signoff``. The other checkout's runs below went on beside it on
the same machine; while they ran, this run's top flow (at ``nice -n 10``, as
``scripts/signoff.sh`` starts it) got fewer cores, so its top flow took
4 h 56 min against 4 h 18 min in :doc:`clean_signoff_1`. The flows' thread
counts are fixed, so their results are not changed by that. Step lines from
the command's output::

    step random-starts passed (1648 s)
    step partition-flow passed (2379 s)
    step partition-signoff passed (2596 s)
    step top-flow passed (17778 s)
    step views passed (335 s)
    step scan-shift passed (736 s)
    step chains passed (3 s)
    step netlist-xcheck passed (64 s)
    step netlist-bist passed (320 s)
    step top-signoff passed (2117 s)
    step own-checks passed (529 s)
    signoff: 11 passed, 0 failed

============================ ================================================
Step                         Result
============================ ================================================
random starts                130 of 130 runs pass (seeds 4 to 16, 10 runs
                             each), block bench on the RTL
partition flow               synthesis to GDS, ECO rounds included (40 min)
partition sign-off run       ``SIGNOFF PASS cal_partition: 30 passed; not
                             applicable: frozen, rebuilt, levels, faults``
                             (-j 8, 43 min)
top flow                     synthesis on the partition's views to GDS, the
                             four ECO stages included (4 h 56 min)
views                        every view of both levels (``build/views``)
top sign-off run             ``SIGNOFF PASS grysbok_cal: 31 passed; not
                             applicable: frozen, rebuilt, faults`` (-j 10,
                             35 min), ``levels`` reading this run's partition
                             report
scan shift                   ``SCAN PASS``, 107,504 ``scan_out`` bits of 16
                             chains, no mismatch
chains                       16 chains of 1,112 to 1,114 flops
four-state check             ``netlist-xcheck final: PASS``, its bad input
                             caught
memory BIST through the TAP  ``bist_clean: BIST PASS``; both injected faults
                             reported at their macros
own checks                   all pass, below (the same lines as the second
                             checkout's)
============================ ================================================

Own checks (``make own-checks``)::

    PASS flat-timing: worst setup +0.116 ns (bist, slow); worst hold +0.018 ns (bist, fast)
    PASS partition-shape: aspect 1.6000:1 (target 1.6 +- 0.01), utilization 53.49% (target 53.0 +- 1.0)
    PASS channel-widths: 4 gaps between partitions, 0 plain, widest plain channel 0.0 um (limit 40 um)
    PASS hold-buffers partition: hold buffers 3.44% of cell area (limit under 10% in the partition)
    PASS hold-buffers top: hold buffers 1.95% of cell area (limit under 8% in the top)
    PASS shift-ir: partition 0.023% (limit 1%), top 0.344% (limit 0.6%), functional both levels 0.663% (limit 1.6%), shift both levels 0.367% (limit 1.6%)

Two builds of one commit
------------------------

The one-invocation build and the second checkout's build were compared file
by file:

================================== =========================================
Files                              One-invocation build against the other
================================== =========================================
partition and top ``1_synth.v``,   the same bytes
``6_final.odb``, ``6_final.v``
partition views read by the top    the same bytes (slow and fast Liberty,
                                   LEF abstract)
``build/views`` (58 files)         44 the same bytes; the two GDS and six
                                   SPEF differ in their time stamps only
                                   (the SPEF with the ``*DATE`` line left
                                   out are the same), and so the six stamps
                                   that hash them
partition and top ``6_final.gds``  the same layout (klayout's LayoutDiff); the
                                   bytes differ in time stamps only
sign-off runs' ``report.json``     every input's hash equal except the GDS
                                   (and, for the top, the partition's
                                   report); every figure equal except the
                                   RTL simulation's run time
================================== =========================================

``make top-picture`` on the released build writes the same bytes as
``runs/images/grysbok_cal_closure6.png``, the picture of run
:doc:`top_closure_6`.

The second checkout
-------------------

The ``make signoff`` of the second checkout ran in two invocations:

1. ``make signoff`` in a fresh clone of commit ``ff05912`` with an empty
   build folder (run :doc:`clean_signoff_1`, from 01:12:48 UTC on
   2026-12-26) built both levels from the sources to GDS and the views, and
   ran the sign-off runs and simulations; the end of its session stopped it
   in the own checks.
2. In the same clone, ``git pull`` to ``e2dc0eb`` and ``make signoff`` again
   (07:00:22 to 08:31:12 UTC, 1 h 31 min). The commits since ``ff05912``
   change the step schedule, the bench and its cases, the partition's
   ``patience`` and documents, none of which is an input of a flow stage or
   view. Each stage's stamp hashes its inputs' content, so no flow stage and
   no view was rebuilt (``partition-flow`` 3 s, ``top-flow`` 5 s, ``views`` 5
   s, each with nothing to do); every sign-off run, simulation and own check
   ran again on the new commit. While the one-invocation run's partition
   sign-off run went on (07:43 to 08:23 UTC), this invocation's processes ran
   at nice 5, so that neither partition run's ``rtl`` proof was starved.

Steps of the second invocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``build/signoff_logs`` of the clone and the command's output::

    step partition-flow passed (3 s)
    step top-flow passed (5 s)
    step random-starts passed (1704 s)
    step partition-signoff passed (2597 s)
    step views passed (5 s)
    step scan-shift passed (50 s)
    step chains passed (3 s)
    step netlist-xcheck passed (50 s)
    step netlist-bist passed (264 s)
    step top-signoff passed (2330 s)
    step own-checks passed (520 s)
    signoff: 11 passed, 0 failed

============================ ================================================
Step                         Result
============================ ================================================
random starts                130 of 130 runs pass (seeds 4 to 16, 10 runs
                             each), block bench on the RTL
partition sign-off run       ``SIGNOFF PASS cal_partition: 30 passed; not
                             applicable: frozen, rebuilt, levels, faults``
                             (-j 8, 43 min)
top sign-off run             ``SIGNOFF PASS grysbok_cal: 31 passed; not
                             applicable: frozen, rebuilt, faults`` (-j 10,
                             39 min), ``levels`` reading the partition's
                             report of this invocation
scan shift                   ``SCAN PASS``, 107,504 ``scan_out`` bits of 16
                             chains, no mismatch (final netlists of both
                             levels)
chains                       16 chains of 1,112 to 1,114 flops, written to
                             ``build/chains``
four-state check             ``netlist-xcheck final: PASS``; its bad input
                             (``beam_out_valid`` forced to X) caught
memory BIST through the TAP  ``bist_clean: BIST PASS``; ``bist_fault``: both
                             injected faults reported (partition 0 macro 4,
                             partition 2 macro 2), 46,080 writes and reads
                             over 20 macros
own checks                   all pass, see below
============================ ================================================

Own checks (``make own-checks``)::

    PASS flat-timing: worst setup +0.116 ns (bist, slow); worst hold +0.018 ns (bist, fast)
    PASS partition-shape: aspect 1.6000:1 (target 1.6 +- 0.01), utilization 53.49% (target 53.0 +- 1.0)
    PASS channel-widths: 4 gaps between partitions, 0 plain, widest plain channel 0.0 um (limit 40 um)
    PASS hold-buffers partition: hold buffers 3.44% of cell area (limit under 10% in the partition)
    PASS hold-buffers top: hold buffers 1.95% of cell area (limit under 8% in the top)
    PASS shift-ir: partition 0.023% (limit 1%), top 0.344% (limit 0.6%), functional both levels 0.663% (limit 1.6%), shift both levels 0.367% (limit 1.6%)

Release runs
~~~~~~~~~~~~

On the same build, after the second invocation ended, each in a folder of its
own, side by side at seven cores each (the top's reads the partition's report
of the second invocation for its ``levels`` check):

================== ==================== ================================================
Level              Time (UTC)           Verdict
================== ==================== ================================================
``cal_partition``  08:26:11 to 08:48:30 ``SIGNOFF PASS cal_partition: 30 passed; not
                                        applicable: frozen, rebuilt, levels, faults``,
                                        ``record`` 19 of 19
``grysbok_cal``    08:36:19 to 09:11:51 ``SIGNOFF PASS grysbok_cal: 31 passed; not
                                        applicable: frozen, rebuilt, faults``, with
                                        ``lock``, ``levels`` and ``record`` 21 of 21
================== ==================== ================================================

Both ``report.json`` files say ``"release": true`` and list nothing as not
run. The verdict lines of all four sign-off runs are in
``runs/excerpts/release_1_0.txt``. The pending list holds one row,
``top_drc_extra``: the kit's extra DRC rule sets are left out of the top's
runs, as the command leaves them out of a release over 10,000 cells.

The first invocation's steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

:doc:`clean_signoff_1` was written while its top flow ran. The steps after
it ended as follows:

=========================== ==================================================
Step                        Result
=========================== ==================================================
top-flow                    passed (15,474 s, ended 06:09 UTC)
views                       passed (297 s)
top-signoff                 ``SIGNOFF FAIL``, 30 passed, ``levels`` alone
                            failed (``build/signoff/cal_partition/report.json
                            says FAIL``, the partition's step having failed
                            ``rtl``); setup +0.227 ns, hold +0.018 ns, drop
                            0.59% (2,037 s)
scan-shift                  passed (735 s)
chains, netlist-xcheck,     passed
netlist-bist
own-checks                  stopped by the end of the session
=========================== ==================================================

Figures
-------

Main figures of the two sign-off runs of the second invocation (its
``report.json``); the release runs' ``record`` check finds them within 2% of
``runs/signoff.csv``.

================================ ==================== ====================
Figure                           cal_partition        grysbok_cal
================================ ==================== ====================
setup slack, slow, all modes     +0.125 ns            +0.227 ns
hold slack, fast, all modes      +0.052 ns            +0.018 ns
static IR drop, workload         0.069%               0.595%
power, workload                  28.67 mW             182.68 mW
synthesized cells                32,018               18,505
placed cells                     39,502               36,618
die                              1,935.36 x 1,209.60  4,211.04 x 2,797.20
                                 um (2.341 mm²)       um (11.779 mm²)
utilization                      53.56%               85.25% (partitions
                                                      counted as macros)
clock-pin slew, typical          105.9 ps             79.5 ps
port skew                        0.282 ns             0.340 ns
router violations, DRC           0, 0                 0, 0
lines and branches covered       99.45%, 99.04%       99.34%, 98.94%
mutants killed, all and control  86.7%, 80.0%         86.7%, 70.0%
================================ ==================== ====================

The layout is that of run :doc:`top_closure_6`, whose pictures stand in
``runs/images``: the first invocation's final databases and netlists of
both levels equal that run's byte for byte (:doc:`clean_signoff_1`).

