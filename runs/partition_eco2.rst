Partition ECO, second round
===========================

A second ECO round on the routed partition of :doc:`partition_closure`, on
the extraction that its first round left (``9_eco_after_*.spef``):
``flow/cal_partition/eco_round2.tcl``, stage ``make part-eco2``, which
``make part-final`` now reads. It ran at the partition's eight threads in a
copy of the build (``build/cal_partition_e2``) while the top was routed,
because the top's hand-off of :doc:`top_closure_3` merges the partition's
layout from ``build/cal_partition``.

Cause
-----

The misses that :doc:`partition_closure` left open were of two kinds, both on
wires that cross the upper accumulator SRAM row (y 396.9 to 616.7 um).

- Signal nets from the channel between the SRAM rows to the solver and the
  register block (y about 660 to 700 um) go round the row, so their routes
  are 2.5 to 3 times their bounding box, while repair saw the Steiner
  estimate over the row. Their drivers are size-1 cells. The worst, the port
  B read register ``g_acc[0].u_sram/b_rdata[14]`` (``sg13g2_sdfrbpq_1``, six
  sinks), drove 422 fF over 1,761 um of route; six ``inv_1`` near y 700 um
  drove a ``nand2`` near y 343 um over about 1,700 um (315 to 400 fF). The
  slew was 2.648 ns at the driver and 2.686 ns at the far sink, so the
  driver's strength sets it, not the wire's resistance.
- The ten clock pins over 150 ps at typical hang on tree nets that cross the
  row, not on a leaf buffer: ``b_rdata[22]`` sits on
  ``clknet_5_4_0_clk_regs``, whose ``sg13g2_buf_8`` at (709, 658) um drives
  380 fF over 1,606 um of wire.

Fix
---

The round works on the first round's extraction:

1. Every driver of a pin at 85% or more of its slew or capacitance limit at
   slow is sized up to twice its drive, in up to three passes.
2. Registers whose clock slew exceeds 0.16 ns at slow (about 120 ps at
   typical) get a buffer of their tree's own cell beside them, one for each
   group within 200 um.
3. Hold is repaired with 0.25 ns of hold uncertainty on the split registers,
   because the session's parasitics lack the wire to each new buffer's input
   (extraction put their clock up to 0.21 ns later than the estimate).
4. Incremental legalisation (``detailed_placement -incremental``), the
   touched nets' wires removed, incremental global route, detailed route,
   filler and the antenna loop, as in the first round. Locking every other
   cell stopped the legaliser with DPL-0036.

The round sized 26 drivers (flops to ``sg13g2_sdfrbpq_2``, ``inv_2``,
``nand2b_2``, ``buf_4``), added 13 clock buffers and 5 hold buffers, and
touched 140 nets. The incremental route ended with no violation after one
antenna round, in about five minutes at eight threads.

.. image:: images/cal_partition_eco2.png

Sign-off
--------

``signoff run`` with the project's configuration, its ``[files]`` pointed at
``build/cal_partition_e2`` (``-j 3 --record --out
build/signoff/cal_partition_e2r``, 75 minutes). Status lines as printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 16 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  routing      6 of 6 items passed, 612 s
    PASS  placement    3 of 3 items passed, 659 s
    PASS  lvs          11 of 11 items passed, 850 s
    PASS  antenna      1 of 1 items passed, 877 s
    PASS  crossings    6 of 6 items passed, 1287 s
    PASS  power        3 of 3 items passed, 1468 s
    PASS  parasitics   3 of 3 items passed, 1558 s
    PASS  electrical   37 of 37 items passed, 1559 s
    PASS  corners      18 of 18 items passed, 1560 s
    PASS  slack        78 of 78 items passed, 1560 s
    PASS  grid         7 of 7 items passed, 1576 s
    PASS  bench        13 of 13 items passed, 2898 s
    PASS  coverage     3 of 3 items passed, 2950 s
    PASS  constrained  33 of 33 items passed, 3105 s
    PASS  clocks       20 of 20 items passed, 3106 s
    PASS  exceptions   3 of 3 items passed, 3106 s
    PASS  sdc          38 of 38 items passed, 3106 s
    PASS  drc          3 of 3 items passed, 3335 s
    PASS  macros       11 of 11 items passed, 3378 s
    PASS  ir           2 of 2 items passed, 3469 s
    FAIL  rtl          4 of 6 items passed, 3981 s
            fail registers: 82 of 3107 registers' next states differ from the RTL: sat_mask, csr_rdata[0], ...
            fail macros: 116 of 1530 macro inputs differ from the RTL: g_acc[3].u_sram.u_macro/A_ADDR[0], ...
    PASS  gatesim      20 of 20 items passed, 4061 s
    PASS  mutants      2 of 2 items passed, 4480 s
    SIGNOFF FAIL cal_partition (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

Against :doc:`partition_closure`:

::

                                    partition_closure      this run
    slew pins over (slow)           25 (worst 2.686 ns)    0 (worst 0.499 of 0.595 ns, an SRAM pin)
    capacitance pins over (slow)    14 (worst 422 fF)      0
    clock-pin slew, typical         320.4 ps, 10 over      105.9 ps, none over
    port skew, slow                 0.252 ns               0.282 ns (limit 0.5)
    setup, slow                     +0.125 ns              +0.125 ns
    hold, fast                      +0.058 ns              +0.052 ns
    IR drop, workload, VDD          0.055%                 0.049%
    IR drop, workload, VSS          0.079%                 0.069%
    hold buffers (own check)        3.43%                  3.44%
    outline (own check)             1.6000:1, 53.47%       1.6000:1, 53.49%

The two rows of ``signoff/pending`` for the partition's electrical and clock
misses are removed.

The ``rtl`` check failed in this whole run on the same database on which it
passed alone: ``signoff run ... --only rtl -j 2 --out
build/signoff/part_rtl_e2`` gave ``PASS rtl 7 of 7 items passed, 159 s``,
as did the hand-off of :doc:`partition_closure` alone
(``build/signoff/part_rtl_old``). In the whole run the check listed six
items, not seven, left 82 registers unmatched or only on one side
(``u_correlator.sat_mask``, ``csr_rdata``, ``u_correlator.s1_addr`` and
``s4_data``) and 76 undecided (23 in :doc:`partition_closure`), although
``equiv`` proved the final netlist equal to the synthesised one in the same
run. The netlist differs from that of :doc:`partition_closure` only in cell
sizes, 13 clock buffers, 5 hold buffers and 10 diodes. The cause of the
difference between the two runs of the check is not known.

A second whole run on the same files, at ten jobs (``-j 10 --record --out
build/signoff/cal_partition_e2r2``, 43 minutes), passed every check, ``rtl``
with 7 of 7 items::

    PASS  equiv        6 of 6 items passed, 115 s
    PASS  electrical   37 of 37 items passed, 548 s
    PASS  slack        78 of 78 items passed, 548 s
    PASS  clocks       20 of 20 items passed, 753 s
    PASS  ir           2 of 2 items passed, 914 s
    PASS  gatesim      20 of 20 items passed, 983 s
    PASS  rtl          7 of 7 items passed, 1074 s
    PASS  mutants      2 of 2 items passed, 1171 s
    PASS  drc          3 of 3 items passed, 2566 s
    SIGNOFF PASS cal_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures, equal to the first run's, are in ``runs/signoff.csv``. The
files were then copied into ``build/cal_partition`` (the same SHA-256 for
``6_final.odb``, ``6_final.gds`` and ``1_synth.v``), with the stages'
stamps written for that folder, so that ``make part-final`` takes them as
built. The first run's ``rtl`` failure stays listed: the check failed once and
passed twice on the same files, and why is not known. That run had three
jobs and shared the machine with a detailed route of the top.
