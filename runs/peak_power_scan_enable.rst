Peak-workload power and scan enable timing
==========================================

Run ``peak_power_scan_enable``: the partition's sign-off run on the databases
of this session's build (``make part-final``, ``make part-antenna-eco`` from an
empty build folder), with power taken over the first integration and
``scan_en`` timed in the capture mode, ``signoff run
signoff/cal_partition_eco.toml -j 8 --record --out
build/signoff/cal_partition_eco``. The top's flow was rebuilt in the same
session with the capture constraints' first form (below) and had not ended
when this record was written.

Power window
------------

The requirements set the static drop at 1.25 times the power of each peak
workload, and name functional integration with all correlators running. The
power check averages the workload run's activity over the whole run unless
``[power]`` gives a window, and neither level's configuration gave one. The
workload run goes on after the integrations through both solves and their
weights, with the partitions' front clock gates closed, so the signed-off
power was mostly that of solving.

Both levels' ``[power]`` tables now read the bench's figures
``integration_start_ns`` and ``integration_end_ns``, the first integration of
the workload run, in which every correlator runs. The check says what it
counted::

    before: no note (the whole run of 1,577,423 ns)
    after:  note: activity is counted from 7386 to 70706 ns of the run's 1.57742e+06

The run before is ``--only power,ir`` on the same databases with the window
taken out of a copy of the configuration in the build folder
(``--out build/signoff/cal_partition_eco_whole_run``).

The partition's figures, on the same layout:

========================== ======================= =======================
Figure                     Whole run (before)      First integration
========================== ======================= =======================
``workload_ns``            1,577,423               63,320
``power_mw``               28.666                  26.114
``macro_power_mw``         1.081                   9.481
``clock_power_mw``         9.174                   5.673
``sequential_power_mw``    11.825                  7.395
``combinational_power_mw`` 6.585                   3.565
``ir_drop_pct``            0.069% (0.825 mV)       0.067% (0.806 mV)
========================== ======================= =======================

The SRAMs draw nine times as much during the integration, but the partition
as a whole draws less than over the whole run, whose clock and sequential power
are higher. The rest of the run is mostly solving, so the solve draws more than
the integration. The drop stays far within the partition's share of 1.0% in
both. Noticed and left alone: the requirements name integration as the peak
workload, and the solve, which draws more, is not one of the two cases that
they name.

The sign-off run ends::

    PASS  power        3 of 3 items passed, 1177 s
            note: activity is counted from 7386 to 70706 ns of the run's 1.57742e+06
    PASS  ir           2 of 2 items passed, 1670 s
    SIGNOFF PASS cal_partition: 30 passed; not applicable: rebuilt, levels, faults, record

Scan enable
-----------

Every mode held ``scan_en`` by case analysis, so no path from the pin was
timed at either corner. The scan hand-off had the tester change ``scan_en`` in
the low phase of ``clk_core``, with the next rising edge already the first
capture edge, while the network to 17,817 scan enables, the phase counter and
the five shift clock gates has a skew of more than 1 ns.

The protocol now holds the clock: the tester leaves out two rising edges of
``clk_core`` and changes ``scan_en`` within 2.0 ns after the time of the first.
The capture mode of both levels times ``scan_en`` as data with its port budget,
a multicycle setup of 2 and a hold check against the last edge that came (hold
2 at rising-edge endpoints, hold 1 at the ``tdo`` flops' falling edge). The
scan shift simulation follows the protocol, and its assertion stops a run whose
tester breaks it (two bad inputs in ``make scan-shift-bad``)::

    SCAN PROTOCOL: scan_en changed 1000 ps after a rising edge of clk_core
    SCAN PROTOCOL: rising edge of clk_core 7680 ps after scan_en changed
    scan: the four bad inputs fail as they must

The tdo flops' hold multicycle names their scan enable pins, and is set only
where scan flops have replaced them, so that it matches a path on the
synthesized netlist too (the early run on ``1_synth.v`` failed ``exceptions``
with a form that named the falling edge, since no such path exists before scan
insertion). The partition alone passes the shift simulation with the protocol
(``make scan-shift-partition``, 19,195 bits, no mismatch).

A first form left out one edge, with a hold multicycle of 1 at rising-edge
endpoints only. On the top's globally routed database with
placement parasitic estimates (``scripts/scan_enable_timing.tcl`` on
``build/grysbok_cal/6_groute.odb``), it missed setup by 2.70 ns into the
partitions' ``scan_en`` pins and by 1.46 ns at the shift clock gates; with two
edges the same estimate gave +5.98 ns setup at the slow corner and +4.97 ns
hold at the fast corner. The hold checks of the two forms are the same, so the
top flow's hold repair, which reads the capture constraints, saw the same paths
in this session's build, which began with the first form.

The partition's capture mode, after and before, at the sign-off run's
parasitics (``make scan-enable-timing``, which runs
``scripts/scan_enable_timing.tcl`` and fails where it finds no path, as it did
on the capture constraints before)::

    before: scan_en timing: no path from scan_en in build/scan_enable/before_slow.end
    after:  cal_partition slow: 3143 endpoints, arrival 7.030 to 9.740 ns, worst setup slack 9.120 ns
            at u_sampler/sample_data[47]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)
            cal_partition fast: 3143 endpoints, arrival 1.510 to 2.330 ns, worst hold slack 9.090 ns
            at g_acc[3].u_sram/b_rdata[28]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)

The network inside the partition takes up to 4.53 ns from the pin to the
farthest scan enable at the slow corner. The sign-off run's figures change
where the new paths count:

=========================== =================== ===================
Figure                      Before              After
=========================== =================== ===================
``timed_endpoints``         30,894              34,037
``excepted_endpoints``      0                   6,286
``multicycles``             0                   4
``port_skew_ns``            0.282               0.371
``setup_slack_ns``          +0.120              +0.120
``hold_slack_ns``           +0.052              +0.052
=========================== =================== ===================

The port skew grows because the 3,143 flops that ``scan_en`` reaches now count
as port registers; it stays under the 0.5 ns that the clocks check allows with
macros. The ``before`` column is run ``partition_antenna_eco`` on the same
layout.

A first whole run of the partition at ``-j 3``, beside the top's detailed
route at 12 threads, failed ``rtl`` alone, with the same weaker proof and the
same 82 registers as the runs of :doc:`clean_signoff_1`::

    FAIL  rtl          4 of 6 items passed, 5822 s
            fail registers: 82 of 3107 registers' next states differ from the RTL: sat_mask, csr_rdata[0], ...

It was stopped before its last checks. Both it and a second start, stopped
after five minutes, read the capture constraints' one-edge form. The run on
the two-edge form, at ``-j 8`` with the top's flow at a lower priority, passed
``rtl`` (7 of 7 items) and every other check.

Not run or not checked
----------------------

- The top's sign-off run with the window and the capture constraints, the
  top's scan enable figures, and the sum of both levels' drops, because the
  top's flow was still running. The top's share of the drop was 0.595% of
  0.6% at the whole run's average power, so over the integration it is
  likely to be exceeded.
- The top's database was built from the capture constraints' first form; a
  build from this commit's constraints was not compared with it.
