Top closure build, second run
=============================

``make top-final`` at twelve threads on the commit that adds this record, on
the partition of :doc:`partition_closure`, whose views are now written from
its final database (``build/cal_partition/6_final.odb``, one corner a
session). Two changes against :doc:`top_closure`, each from a cause read
there:

- **The tree on clk_core.** The tree builder had cloned the top group's shift
  gate for registers at the two ends of the spine, and built the tree on
  ``clk_core`` to reach the clones: seven levels over 3.3 mm of average wire,
  and its latency balancing put about 30 more buffers ahead of the top
  group's gate (57 buffers from the port to a register of the beam pipeline).
  The clones were already removed after the tree was built, but the tree
  ahead of the gates stayed. Every sink of ``clk_core`` (the five shift gates
  and the five phase flops) lies in the centre, so ``cts.tcl`` now replaces
  that tree by one chain of ``sg13g2_buf_16`` every 200 um from the port and
  two leaf buffers, one for the gates and one for the phase flops, which make
  the gates' enables.
- **Trunks and spine.** At 300 um the trunks' Metal2, Metal4 and TopMetal1
  were full at global route (150 gcells over on Metal2 and Metal4), and the
  spine's centre was over on Metal3 and Metal5 (187 gcells). The trunks are
  now 340.32 um wide and the spine 338.0 um high: die 4,211.04 x 2,797.20 um,
  11.779 mm² against the goal of at most 11.8. The power taps in the sign-off
  configuration follow the outline, from ``build/grysbok_cal/power_sources.txt``.

A probe on the placed database of :doc:`top_closure` (``build/probe_cts``,
four threads) checked the tree change first: 76 buffers removed, a chain of
seven over 1,347 um, the top group's mean arrival 5.125 ns at the slow corner
where it had been 7.75.

Figures
-------

Against :doc:`top_closure` (slack at global route is read in a session with
both corners; its fast-corner clock latencies mix the corners and are not
used):

::

                                  top_closure       this run
    die                           11.60 mm2         11.779 mm2
    top's own cells (synthesis)   18,505            18,505
    tree: clk_core buffers        76 + 61 balancing chain of 7 + 2 leaves
    top group mean arrival, slow  7.750 ns          4.914 ns
    delay buffers after each
      partition's gate            28                12
    partitions' registers after
      the top's, slow             +0.245..+0.275    +0.060..+0.114 ns
    hold buffers flow/shift/capt  1,030 / 25 / 0    735 / 45 / 5
    hold after repair (fast)      +0.054            +0.044 flow, +0.048 shift, +0.050 capture
    global route overflow         430               138 (trunks 4, spine 129)
    setup at global route         -5.362            -1.984

The setup misses at global route are the flow's own bound from ``scan_in``
into the TAP (test mode low, -1.68 ns), the scan outputs (-0.37 to -1.98 ns:
the flow counts their budget from the mean arrival of the partition clock at
the top, where it has no registers, while sign-off reads the partitions' flat
registers), and ``wt_ready`` into the weight output registers (-0.86 ns,
through two hold delay cells of 1.5 ns that hold repair put on the input).

.. image:: images/grysbok_cal_closure2_congestion.png

Detailed route
--------------

``flow/grysbok_cal/droute.tcl`` on ``6_groute.odb`` (138 global-route
overflows left to the router), twelve threads. The route ended clean after 41
iterations in 1 h 55 min (the router's own elapsed time); the last 25 ran on
one thread each, on a few stubborn tiles:

::

    iteration   0      31340 violations
    iteration   1      13265
    iteration   4       1186
    iteration   9        190
    iterations 12-16     110
    iteration  24         45
    iteration  29         21
    iteration  34          4
    iteration  40          0
    Total wire length = 4521258 um.
    Total number of vias = 275006.
    [INFO ANT-0002] Found 96 net violations.
    [INFO ANT-0001] Found 98 pin violations.

Against :doc:`top_closure` (779 violations after eleven iterations and two and
a half hours, stopped) and :doc:`top_final` (459 antenna nets after its clean
route), the route closed and left 96 antenna nets.

Hand-off and sign-off
---------------------

.. image:: images/grysbok_cal_closure2.png

``make top-final`` wrote the final database, its reports at the slow and fast
corners and the GDS merged with the partition's. The flow's own reports
(extracted, ``flow.sdc``) read setup -1.111 ns at slow, on the scan outputs
whose budget the flow counts without the partitions' registers, and hold
-0.236 ns at fast.

``signoff run signoff/grysbok_cal.toml -j 11 --out build/signoff/grysbok_cal_c2``
on that hand-off, ``decks.extra_rules = false``. Status lines as printed, the
misses' figures as the tool gave them (reasons from the pending list cut):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 120 s
    FAIL  crossings    9 of 10 items passed, 148 s
    OPEN  antenna      0 of 1 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 209 s
    PASS  placement    3 of 3 items passed, 211 s
    PASS  bench        15 of 15 items passed, 249 s
    PASS  parasitics   3 of 3 items passed, 305 s
    OPEN  electrical   21 of 37 items passed, 306 s
    OPEN  slack        42 of 72 items passed, 308 s
    PASS  corners      18 of 18 items passed, 310 s
    PASS  grid         7 of 7 items passed, 329 s
    OPEN  gatesim      19 of 20 items passed, 471 s
    PASS  power        5 of 5 items passed, 493 s
    PASS  routing      6 of 6 items passed, 606 s
    OPEN  clocks       29 of 32 items passed, 619 s
    PASS  constrained  33 of 33 items passed, 620 s
    PASS  macros       7 of 7 items passed, 621 s
    PASS  exceptions   3 of 3 items passed, 623 s
    PASS  sdc          40 of 40 items passed, 644 s
    PASS  rtl          6 of 6 items passed, 675 s
    OPEN  ir           1 of 2 items passed, 826 s
    PASS  lvs          10 of 10 items passed, 1006 s
    PASS  mutants      2 of 2 items passed, 1111 s
    FAIL  drc          3 of 4 items passed, 2335 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       14 of 21 items passed, 0 s
    SIGNOFF FAIL grysbok_cal (not signed off): 21 passed; failed: crossings, drc, record; open: gatesim, antenna, ir, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults

The same hand-off was run again with ``--record`` once the stale crossing
entry was gone (``-j 8 --out build/signoff/grysbok_cal_c2r``, 47 minutes),
and its figures are in ``runs/signoff.csv``::

    SIGNOFF FAIL grysbok_cal (not signed off): 22 passed; failed: drc; open: gatesim, antenna,
    ir, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record

Every check read as in the first run but ``crossings`` (9 of 9) and
``record``. The ``drc`` row of ``signoff/pending`` was written while this run
went on, so ``drc`` still counts as failed there.

Against :doc:`top_final`, the last whole run of the top:

- ``equiv`` and ``rtl`` pass (6 of 6 each). The link gates hold each
  partition's scan inputs at 0 in both netlists with ``scan_en`` at 0, so the
  two ``tool:`` rows on them are gone from ``signoff/pending``.
- ``gatesim`` passes 19 of 20 (5 of 20 before): the random-start failures are
  gone with the partitions' clock gates open in reset. ``test=test_clocks``
  fails on the final netlist from every start. In shift mode the bench reads
  the cycle count that the ring node forwards and expects a step of five, but
  the ring node's ``ring_out_data`` flops lie in chain 0 (positions 5 to 20 of
  ``scan_chains.tsv``), so while ``scan_en`` is high they shift the chain's
  contents (steps of 0 to 252 in the log). The RTL, which has no chains,
  passes. The check's expectation holds only for a netlist without chains;
  it stays in as a listed miss.
- ``crossings`` failed on the entry ``u_tap.dr -> u_part*.scan_in``, which
  the link gates left matching nothing. It was removed, and
  ``signoff run --only crossings --out build/signoff/top_crossings_c2`` then
  passed 9 of 9.
- ``antenna``: 96 nets (459 before), worst 371.21 against 200 on Metal4 at
  ``u_beam_pipe/hold9675/A``: the diodes on long nets and at the gates that
  the partitions drive left mainly nets of hold buffers.
- ``ir``: VDD 0.58% (6.04% before) and VSS 1.38% (0.25% before). The power
  grid stage chose its taps a net at a time, nearest to a sixth, a half and
  five sixths of the die's width; on the wider die the west VSS tap fell on
  the next column, 236 um east of the west VDD tap (824.12 against
  587.88 um), and the spine's west end is fed from there. The stage now takes
  for each VSS tap the column paired with its VDD tap (577.88 um on this
  outline, as on the last one).
- ``slack``: setup and hold of the weight merge at fast and the recovery
  paths of :doc:`top_final` are met. Hold at the slow corner misses from the
  partitions' outputs into the weight merge queues (-0.916 ns, 212
  endpoints), and the weight outputs miss output hold (-0.226 ns): the
  flow repaired hold at the fast corner alone, and the top group's registers
  spread over 0.87 ns about their mean at slow. Setup misses from
  ``scan_in`` into the scan inputs of ring and TAP flops in func (-1.549 ns,
  181 endpoints; -3.169 ns before), and on four scan outputs (-1.119 ns).
- ``clocks``: 534 of 1,316 port registers of the top group lie over 0.5 ns
  from its mean (worst 0.866 ns); the TAP's falling-edge ``tdo`` flop is no
  longer over.
- ``electrical``: the clone trees of the top group's gate hang on the gate's
  own net, whose wire now runs from the centre to both ends of the spine:
  4.148 ns of slew at their delay buffers and 660.8 fF on the gate's output.

Antenna ECO
-----------

``flow/grysbok_cal/antenna.tcl`` on the clean route, at four threads in a copy
of the build (``build/grysbok_cal_ant``) while the sign-off runs went on: a
diode beside each gate pin whose worst ratio reached half of its limit in the
router's verbose report, the cells in place locked while the diodes were
legalised, only the wires of the touched nets removed, then incremental global
route and detailed route. Unlike the ECO of :doc:`top_final`, the router kept
the other nets' routes and converged::

    antenna: 96 nets before repair
    antenna: round 1, 300 nets, 305 diodes
    violations by iteration: 6666, 509, 390, 82, 71, 68, 68, 6, 3, 3, 3, 1 (x 17), 0
    [INFO ANT-0002] Found 9 net violations.
    antenna: 305 diodes, 9 antenna nets and 0 routing violations left

It took 78 minutes. The nine nets left break the cumulative area rule at one
pin each, with ratios of 255 to 398 against 200 on Metal2 to Metal4:
``mbist_status_toggle``, ``request_address[1]``, one leaf net of the top
group's tree and six nets of the vector dealer's north and spine registers.
Seven of them broke a rule before the repair too, and two are new.

A whole sign-off run on a hand-off written from this database
(``-j 11 --record --out build/signoff/grysbok_cal_c3``) read ``antenna`` at 9
nets, but ``electrical`` at 67 slew and 64 capacitance pins over at slow
(10 and 48 before), worst ``u_vector_dealer/spine_data[90]/D`` at 10.48 ns
and ``u_vector_dealer/north_data[346]/Q`` at 1,480 fF. The reroute had sent
those nets of the vector dealer round the crowded trunk. Its slack and clocks
misses were those of the clean route within 0.05 ns (hold -0.961 ns at slow,
port skew 0.862 ns), and it ended ``SIGNOFF OPEN`` (22 passed; open gatesim,
antenna, ir, drc, slack, clocks, electrical, levels), ``drc`` now counted
under its pending row. The hand-off therefore keeps the clean route, and the
antenna stage stays outside it, now at four threads as run here. The run's
figures in ``runs/signoff.csv`` were put back to those of the recorded run
on the clean route.

Own checks
----------

Run on the sign-off output of this hand-off (``TOP_SIGNOFF=build/signoff/grysbok_cal_c2``)
and the partition's of :doc:`partition_closure`:

::

    scan-shift       PASS, 107,504 scan_out bits of 16 chains compared, no mismatch
    chains           16 descriptions written; the five phase flops are in no chain
    partition-shape  PASS, 1.6000:1 at 53.47%
    channel-widths   PASS, 4 gaps, none plain (trunks 340.3 um, spine 338.0 um)
    hold-buffers     PASS, top 2.25% (785 sg13g2_dlygate4sd3_1), partition 3.43%
    flat-timing      FAIL, worst setup -1.549 ns (func and bist, slow), worst hold
                     -0.804 ns (slow); inside the partitions setup +0.131 ns and
                     hold +0.051 ns in every mode
    shift-ir         FAIL, top VSS 0.672% in shift (limit 0.6%) at (76.0, 1266.0 um);
                     sums of both levels 1.462% functional and 0.695% shift
                     (limit 1.6%)
    netlist-bist     PASS, all 20 macros through the TAP (46,080 writes and reads);
                     with two injected faults, partition 0 macro 4 and partition 2
                     macro 2 reported failing
    netlist-xcheck   PASS, no control output unknown after reset; the bad input
                     (beam_out_valid unknown) caught

Next build
----------

Three flow changes answer the misses above. They are committed with this
record and were run as far as global route in ``build/grysbok_cal_n3``
(twelve threads, same synthesis and floorplan), whose detailed route was
still running when this record was written; its sign-off belongs to the next
record.

- ``pdn.tcl`` takes each VSS tap on the column paired with its VDD tap: the
  taps are now VDD 587.88, 2100.00 and 3438.48 um and VSS 577.88, 2090.00 and
  3448.48 um, and the grid's own connectivity checks pass.
- ``cts.tcl`` buffers the clock tree's long wires after the clone trees are
  hung back (``repair_clock_nets -max_wire_length 800``: 6 buffers on 2 nets;
  a first attempt at 400 um put 34 buffers on 20 nets and then stopped on an
  error in the next step, a NULL net in the leaf walk, fixed before this run), and then delays each leaf buffer
  of the top group whose registers come over 0.15 ns early against the
  group's mean. On the placed database: the top group's mean arrival 3.518 ns
  at slow (4.914 in this run), its registers from -0.444 to +0.289 ns about
  the mean before and -0.123 to +0.317 ns after (345 ``sg13g2_buf_2`` on 115
  leaves); the partitions now come after the top, and the top's chain took
  six buffers, the partitions' none.
- ``hold.tcl`` repairs each mode at the fast and then the slow corner, each in
  a session of its own: flow -0.084 to +0.028 ns at fast, +0.149 ns at slow
  with no repair (this run: -0.366 ns at fast, 735 buffers).

At global route: 134 gcells over (138 here), setup -0.560 ns at slow
(-1.984 here).

Not yet answered:

- **TM2.bR.** pdngen leaves a VDD TopMetal2 sliver of 2 um (at y 7.03 to
  9.53 um and 2,789.32 to 2,791.32 um, split at the trunks) beside the
  outermost full straps. Removing the four slivers with their 198 vias was
  tried on the power grid stage alone (``build/probe_pdn``): the grid check
  then found the four partitions' VDD unconnected (PSM-0069), so the change
  was withdrawn and the cause is open.
- **gatesim test_clocks**, which expects the ring node to forward its count
  while the chains shift.
- **scan_in and scan_out.** The scan inputs are budgeted from the top group's
  mean and reach the scan inputs of ring and TAP flops under the one-period
  crossing bound in func; the scan outputs leave the partitions 4.56 ns after
  their ``clk`` pin at slow in the view, of which about 2 ns is the wire from
  each chain's last flop to its pin inside the partition (finding: give each
  chain's ends a place beside its pins, a partition change).
- **weight merge.** ``merge_valid`` drives 298.6 fF from an
  ``sg13g2_sdfrbpq_1`` (1.87 ns of slew) into the select of the merge data,
  -1.008 ns on four endpoints; the estimate that repair saw was lower.
