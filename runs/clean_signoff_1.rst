make signoff from a clean checkout, first attempt
=================================================

``make signoff`` in a fresh clone of commit ``ff05912`` with an empty build
folder, started at 01:12:48 UTC, with the schedule of that commit: the random
starts beside the partition's flow, the partition's sign-off run at four
cores beside the top's flow, the top's sign-off run beside the views and the
netlist simulations, the own checks last. The flows ran at their fixed thread
counts (partition 8, top 12).

Steps that ended
----------------

From ``build/signoff_logs`` of the clone::

    step random-starts passed (1441 s)
    random starts: 130 passed, 0 failed (seeds 4 to 16, 10 runs each)
    step partition-flow passed (2306 s)
    step partition-signoff FAILED (3306 s)

Same results as the stage-by-stage build
----------------------------------------

The clean build was compared, file by file, with the build on which both
levels' whole sign-off runs of :doc:`top_closure_6` passed:

================================== =========================================
File                               Clean build against that build
================================== =========================================
partition ``1_synth.v``            the same bytes
partition ``6_final.odb``, ``.v``  the same bytes
partition ``6_final.gds``          the same layout (klayout's LayoutDiff); the
                                   bytes differ only in the GDS time stamps
top ``1_synth.v``                  the same bytes
partition views read by the top    the same bytes (slow and fast Liberty,
                                   LEF abstract)
top ``4_place.odb``                the same bytes
top ``6_groute.odb``               the same bytes
top ``7_route.odb``                the same bytes (detailed route 68 minutes
                                   at 12 threads, ended 03:15)
top ``7_eco_setup.odb``            the same bytes
================================== =========================================

The partition's sign-off step
-----------------------------

The partition's run ended ``SIGNOFF FAIL`` on ``rtl`` alone (28 passed)::

    FAIL  rtl          4 of 6 items passed, 2979 s
    registers: 82 of 3107 registers' next states differ from the RTL: sat_mask,
               csr_rdata[0], csr_rdata[11], csr_rdata[12], csr_rdata[13] and 77 more
    macros:    116 of 1530 macro inputs differ from the RTL:
               g_acc[3].u_sram.u_macro/A_ADDR[0], ... and 111 more

The check's folder shows what it did. It read the RTL in 1.5 minutes
(``read_slang-written``, 01:51 to 01:53); 37 minutes later (02:30) it read
the RTL a second time with Yosys's optimisation (``read_slang-optimised``) and
ran ABC with a conflict limit of 100 (``&fraig -x -C 100; &sat -a -z -C
100``). In the passing runs there is no second read, and ABC runs with a limit
of 3,000 about ten minutes after the read. The count of registers it compares
differs too: 3,107 here, 3,157 in the passing runs. The same happened in the
earlier failing whole run ``cal_partition_c9`` (350 of 3,124 registers, the
second read 42 minutes after the first, ABC at 100). The other earlier failing
run, ``cal_partition_e2r``, gave the same 82 of 3,107 registers as here; its
folder was deleted before this run, so its reads were not looked at. ``patience = 3`` in the partition's configuration, new in
this commit, did not lengthen that time.

So the check falls back to a weaker proof when its first proof has not ended
within about 35 to 40 minutes, and reports what that proof cannot match as
different. A run at four cores beside the top's detailed route (12 threads)
and a three-core run elsewhere on the machine was slow enough for that.

A second whole run of the partition in the same clone, on the same build, at
eight cores beside the top's detailed route (``-j 8 --out
build/signoff/cal_partition_j8``, 41 minutes), read the RTL once and ran ABC
at a limit of 3,000 19 minutes later::

    PASS  rtl          7 of 7 items passed, 1335 s
    SIGNOFF PASS cal_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

That run is not a step of ``make signoff``. Its figures equal those of the
passing runs of :doc:`top_closure_6`: setup +0.125 ns, hold +0.052 ns, drop
0.069%, 39,502 placed cells, 53.56% utilisation.

In the clone's first sign-off run, ``lock`` was not applicable: the locked
limits were not where the command looks for them beside the clone. They were
put there before the second run, in which ``lock`` passed.

Change
------

``scripts/signoff.sh`` now runs the partition's sign-off run at eight cores
and the top's flow at a lower priority (``nice -n 10``) beside it, and the
top's sign-off run at ten cores. The flows' thread counts are unchanged, so
their results are too.

Release bars
------------

``signoff run --release`` on the stage-by-stage build of
:doc:`top_closure_6` (the same files as the clean build, where compared
above), each at three cores beside the clean run:

- partition (``--out build/signoff/rel_probe_part``, 42 minutes): ``SIGNOFF
  PASS cal_partition: 30 passed; not applicable: frozen, rebuilt, levels,
  faults``, with ``record`` (19 of 19 figures within 2% of
  ``runs/signoff.csv``);
- top (``--out build/signoff/rel_probe_top``, 47 minutes at a lower priority):
  ``SIGNOFF PASS grysbok_cal: 31 passed; not applicable: frozen, rebuilt,
  faults``, with ``lock``, ``levels`` and ``record``.

These are probes of the bars, not release 1.0: that waits for a ``make
signoff`` from a clean checkout whose every step passes.

Bench changes beside the run
----------------------------

Two survivors of the mutant runs got tests while the run went on. The flows
do not read the bench, so the clean build's stages stand for the commits that
carry them; the sign-off runs of the next ``make signoff`` use the new bench.

- Case ``long_solve`` (``MAX_ITER`` 12, ``TOLERANCE`` 0, from
  ``model/gen_case.py``) at the end of ``test=singular``: every subband runs
  twelve sweeps, past the eighth that no case reached. It kills the
  partition's control survivor ``sweep[3]`` stuck at 0
  (``cal_solver.sv:366``), which never ends that solve.
- ``test=bist`` starts a second test right after a completed one and reads
  MBIST_STATUS at its start (busy, not done) and end. The block's control
  survivor in ``cal_bist_seq.sv:137`` (``armed`` without the check that done
  is low first) still survives it, and stays listed in ``tb/README.rst``.

``signoff run --only`` on the stage-by-stage build (same netlists as the
clean build):

================================ ==================== ====================
Check                            grysbok_cal          cal_partition
================================ ==================== ====================
bench (RTL)                      15 of 15 items       13 of 13 items
gatesim                          20 of 20             20 of 20
mutants, all modules             26 of 30 (as before) 26 of 30 (as before)
mutants, control logic           14 of 20 (as before) 16 of 20 (was 15)
coverage, lines and branches     99.34% and 98.94%    99.45% and 99.04%
================================ ==================== ====================

Where the run stood
-------------------

The top's flow ended at 06:09 (``step top-flow passed (15474 s)``, 4 hours
18 minutes): synthesis to global route 16 minutes, detailed route 68, the
first timing ECO (which reroutes every net) 93, the second round 24, the
antenna ECO 19, the antenna ECO at the partitions' inputs 33, the final stage
5. Its databases equal those of the stage-by-stage build:

================================== =========================================
File                               Clean build against that build
================================== =========================================
top ``7_eco.odb`` to ``7_eco4``    the same bytes, each
top ``6_final.odb``, ``6_final.v`` the same bytes
top ``6_final.spef``               differs (not compared further)
================================== =========================================

``make views`` then passed (297 s), and the top's sign-off run, the scan
shift simulation and the steps after them were still running when this
record was written; the top's sign-off run reads the partition's failed report
for its levels check. The end of the session stops them.

The build of this clone is kept. The next ``make signoff`` in it, at a commit
whose changes since ``ff05912`` lie outside the flows' inputs (the step
schedule, the bench and the documents), should rerun no flow stage, since
each stage's stamp hashes its inputs' content, and reruns every sign-off run
and check; its log will show whether a stage reran.
