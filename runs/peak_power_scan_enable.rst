Peak-workload power and scan enable timing
==========================================

Run ``peak_power_scan_enable``: the sign-off runs of both levels on the
databases of one build, with power taken over the first integration and
``scan_en`` timed in the capture mode. The partition's databases come from
``make part-final`` and ``make part-antenna-eco`` in an empty build folder, and
its run is ``signoff run signoff/cal_partition_eco.toml -j 8 --record --out
build/signoff/cal_partition_eco``. The top's come from ``make top-final`` and
``make top-antenna-eco`` on that partition, resumed after a session's end at
the first timing ECO from the stamps of the stages before it, and its run is
``signoff run signoff/grysbok_cal_eco.toml -j 12 --record --out
build/signoff/grysbok_cal_eco``. Both end ``SIGNOFF PASS`` (30 and 31
checks), and ``runs/signoff.csv`` holds both runs' figures. Excerpts:
``runs/excerpts/peak_power_scan_enable.txt``.

The top's layout is that of release 1.0: its sign-off figures (setup
+0.227 ns, hold +0.018 ns, 36,618 cells of 649,969 um2, 4.467 m of wire)
equal those of runs ``top_closure_6`` and ``release_1_0``, and its picture
(``make top-picture`` on ``build/grysbok_cal_eco/6_final.odb``) equals
``runs/images/grysbok_cal_closure6.png`` byte for byte, so it is not
committed again.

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

At the top the power check counts each partition with the power of the
partition's sign-off report, which now holds the integration's. The run before
is therefore ``--only power,ir`` on the same top with the window taken out of a
copy of the configuration and the partition set to its whole run's 28.666 mW
by ``power.macro_mw`` (``--out
build/signoff/grysbok_cal_eco_whole_run_both``). Two other runs of that kind
were not used: one that named the partition's whole-run report, from a run
with ``--only``, counted the partitions as 0 mW (68.012 mW in all, with the
note that the partition's power is only what Liberty and ``power.macro_mw``
state); one with the partitions at the integration's power and the top over
the whole run gave 172.468 mW and 0.576%.

========================== ======================= =======================
Figure                     Whole run (before)      First integration
========================== ======================= =======================
``power_mw``               182.676                 174.628
four partitions            114.664                 104.456
the top's own cells        68.012                  70.172
``clock_power_mw``         17.151                  17.151
``sequential_power_mw``    34.934                  37.200
``combinational_power_mw`` 15.928                  15.821
drop ``VSS``               0.595% (7.14 mV)        0.587% (7.04 mV)
drop ``VDD``               0.584% (7.01 mV)        0.574% (6.89 mV)
========================== ======================= =======================

The whole run's column equals release 1.0's signed-off figures (182.68 mW,
0.584% and 0.595%). Over the integration the top's own cells draw 2.2 mW
more, and the partitions 10.2 mW less, so the drop falls by 0.008 points at
both rails. The worst ``VSS`` point stays at ``long_net_diode_2536``
(693.36, 1273.86 um) and the worst ``VDD`` point at ``hold10314`` (2.116,
1247.08 um), both in the left half of the spine, and the top stays within
its share of 0.6% by 0.013 points. No repair of the grid was needed. The sign-off run
ends::

    PASS  power        5 of 5 items passed, 561 s
            note: activity is counted from 7386 to 70706 ns of the run's 1.57742e+06
            note: each cal_partition counts with the 26.11 mW of its own run
    PASS  ir           2 of 2 items passed, 724 s
    ir drop/VSS: pass, 0.58675 % (at most 0.6), 7.04 mV at long_net_diode_2536 (693.36, 1273.86)
    ir drop/VDD: pass, 0.57425 % (at most 0.6), 6.89 mV at hold10314 (2.116, 1247.08)
    SIGNOFF PASS grysbok_cal: 31 passed; not applicable: rebuilt, faults, record

The drops of the two levels add (``make own-checks``, check ``shift-ir``, on
both sign-off runs and the block's shift simulation)::

    functional VDD: partition 0.049% + top 0.574% = 0.624% (limit 1.6%)
    functional VSS: partition 0.067% + top 0.587% = 0.654% (limit 1.6%)
    shift      VDD: partition 0.021% + top 0.323% = 0.344% (limit 1.6%)
    shift      VSS: partition 0.023% + top 0.344% = 0.367% (limit 1.6%)
    PASS shift-ir: partition 0.023% (limit 1%), top 0.344% (limit 0.6%), functional both levels 0.654% (limit 1.6%), shift both levels 0.367% (limit 1.6%)

Over the whole run the sum was 0.663% (release 1.0). The other own checks
passed on these runs as well: ``flat-timing`` (worst setup +0.111 ns in bist
at slow, worst hold +0.018 ns), ``partition-shape``, ``channel-widths``,
``hold-buffers`` and ``scan-enable-timing``.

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
hold at the fast corner. The hold checks of the two forms are the same. The
top's flow of this build ran with the first form (see Build of the top).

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

The top's capture mode, before and after, on the final top at the top's
sign-off parasitics (the ``before`` rows read the capture constraints before
this change, ``git show 0a06187~1:constraints/grysbok_cal/capture.sdc``, with
the same script)::

    before: FAIL scan-enable-timing: no path from scan_en in build/scan_enable/top_before_slow.end
            FAIL scan-enable-timing: no path from scan_en in build/scan_enable/top_before_fast.end
    after:  grysbok_cal slow: 5275 endpoints, arrival 8.340 to 11.880 ns, worst setup slack 5.320 ns
            at u_part0/scan_en (cal_partition)
            grysbok_cal slow: endpoint cells cal_partition 20, sg13g2_dfrbpq_1 5, sg13g2_sdfrbpq_1 4923,
            sg13g2_sdfrbpq_2 322, sg13g2_slgcp_1 5
            grysbok_cal fast: 5275 endpoints, arrival 2.270 to 11.090 ns, worst hold slack 4.930 ns
            at u_tap/tdo_oe$_DFF_NN0_/SCE (sg13g2_sdfrbpq_1)

The 5,275 endpoints are the top's 5,245 scan enables, the five phase flops'
data inputs, the five shift clock gates' enables, and at each of the four
partitions its ``scan_en`` pin and its four ``scan_in`` pins, which the scan
links reach through their AND gates with ``scan_en``. At the
slow corner the pin's own arrival on the check's time axis is 6.87 ns (the
port budget and the top group's clock latency), so the top's network takes
1.47 to 5.01 ns, and the worst path ends at ``u_part0``'s ``scan_en`` pin
(11.53 ns, against the next edge two periods on, less the partition's
setup of 2.66 ns in its view). At the fast corner the rising-edge endpoints
see the change 2.27 to 3.27 ns after the launching edge; the two ``tdo``
flops' arrival of 11.09 ns is counted from the edge a period later, since
their hold check is against the falling edge after it. Against release
1.0's figures the top's sign-off run now times 53,642 endpoints (48,367),
12,140 excepted (1,590) under 27 exceptions (25), five of them multicycles
(none); its port skew stays 0.340 ns, with 5,245 port registers in capture,
and its setup and hold slack stay +0.227 and +0.018 ns.

A first whole run of the partition at ``-j 3``, beside the top's detailed
route at 12 threads, failed ``rtl`` alone, with the same weaker proof and the
same 82 registers as the runs of :doc:`clean_signoff_1`::

    FAIL  rtl          4 of 6 items passed, 5822 s
            fail registers: 82 of 3107 registers' next states differ from the RTL: sat_mask, csr_rdata[0], ...

It was stopped before its last checks. Both it and a second start, stopped
after five minutes, read the capture constraints' one-edge form. The run on
the two-edge form, at ``-j 8`` with the top's flow at a lower priority, passed
``rtl`` (7 of 7 items) and every other check.

Chains and the block's shift simulation
---------------------------------------

On the final netlists of both levels (``make chains``; the ECO netlists give
the same)::

    chains: 16 chains of 1112 to 1114 flops (0.18% apart), 17817 in all, 16 crossings
    chains: 487 of 8424 traced links pass through buffers or inverters

The block's shift simulation under the held-clock protocol (``make
scan-shift``)::

    scan: PASS, 107504 scan_out bits compared
    scan: activity of 8.68 us of shift written to build/scan/grysbok_cal_shift.saif

Build of the top
----------------

The top's stages from synthesis to detailed routing ran in the session before
this record's sign-off run, and the rest in its own session, all from commit
``0a06187``, whose capture constraints had the first form (one period to the
next edge, hold multicycle 1). The top's flow reads the capture constraints
only in the hold repair of the tree stage and in the capture sessions of both
timing ECOs, and the two forms' hold checks are the same. A second build from
commit ``5daa771``'s files, whose flow and constraints this record's commit
keeps, in another checkout and build folder (``make top-final`` at 12 threads, at the lowest priority beside the sign-off runs, from the same
partition databases), was compared with the first, database by database, by
each instance's master, location and orientation and each net's connections,
and for routed databases each net's wire length:

======================================= ==================== ===============
Database                                Instances, nets      Result
======================================= ==================== ===============
``4_place``                             27,168, 28,353       same
``5_2_capture_fast``, ``5_cts``         28,998, 30,035       same
``6_groute``                            35,738, 30,035       same
``7_route`` (wire lengths too)          503,132, 30,035      same
``7_eco_hold`` (first ECO, capture)     503,640, 30,543      same
``7_eco`` (wire lengths too)            501,248, 30,543      same
``7_eco2_hold`` (second ECO, capture)   501,295, 30,590      same
``7_eco2`` (wire lengths too)           501,053, 30,590      same
``7_eco3`` (wire lengths too)           500,653, 30,652      same
``7_eco4``, ``6_final`` (wire lengths)  499,884, 30,919      same
ECO's ``6_final``                       499,884, 30,919      same
======================================= ==================== ===============

The final DEF files of ``make top-final`` and of ``make top-antenna-eco``,
and the final netlist, are the same byte for byte in both builds, so the
signed-off top rebuilds from commit ``5daa771``'s files.

One session of the tree stage's capture hold repair alone, run on a copy of
the first build's input database from the main checkout with commit
``5daa771``'s constraints, mirrored two clock buffers (``clkbuf_1_0_2_clk_top`` and ``clkbuf_1_0_3_clk_top``) the
other way, with the same cells and connections; the same session with the
first form's constraints from the first build's checkout gave the first
build's database. The second full build gave the first build's database at
that stage too, and the cause of that single session's difference was not
found.

Not run or not checked
----------------------

- The top's run with the release bars (``--release``) on this layout.
- The antenna probe (``make strict-antenna``) of the top on release 1.1's
  partition.
- A build of the whole flow from an empty build folder at commit
  ``5daa771``; the top's second build above started from the first build's
  partition databases.
- The solve's drop alone: the requirements name the integration and the
  shift as the peak workloads, and the partition draws more over the whole
  run, which is mostly solving, than over the integration.

Noticed and left alone
----------------------

- The top's drop over the integration (0.587% at ``VSS``) is 0.013 points
  under its share; its own cells draw 2.2 mW more than over the whole run.
- The check's arrival range for the top at the fast corner (2.270 to
  11.090 ns) mixes the rising-edge endpoints with the two ``tdo`` flops,
  whose hold check is against the next falling edge.
