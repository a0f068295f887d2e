Top second timing ECO round, spine jumpers and antenna ECO
==========================================================

``make top-eco2`` at twelve threads on the routed database of the first
timing ECO (:doc:`top_closure_4`, ``build/grysbok_cal/7_eco.odb``), then
``make top-eco3`` at eight threads and ``make top-final``. The partition is
the signed-off one of :doc:`partition_eco2`.

The round
---------

A stage of its own (``flow/grysbok_cal/eco2_*.tcl``), in six sessions:

1. ``eco2_extract.tcl`` extracts the first ECO's route as sign-off does and
   writes down the pins of every signal net (``7_eco2_nets.txt``).
2. ``eco2_setup.tcl``, with the slow corner alone and the functional
   constraints, on that extraction. Every miss of the sign-off run of
   :doc:`top_closure_4` starts at ``g_queue[3].u_queue/words[0]``, through a
   NAND3 of one size driving 68 fF of wire (0.97 ns), a NAND2 driving 139 fF
   and fanout buffers of drive 2 driving 140 to 200 fF. A cell on a path within
   0.1 ns of failing whose stage takes over 0.1 ns gets the next stronger cell
   of its family, in place; a cell of one size whose stage takes over 0.25 ns
   on more than 20 fF gets a ``sg13g2_buf_4`` beside it that takes all its
   loads (added in the database: the resizer's ``insert_buffer`` estimates the
   parasitics again and refuses once an extraction is read, EST-0104). Drivers
   of pins at over 0.9 of a slew or capacitance limit are sized up::

       before: slow max wns -0.218  tns -0.547
       round 1: 18 paths within 0.10 ns, 73 cells changed; slow max wns 0.249  tns 0.000
       max_capacitance: u_bist_seq/mbist_status[64]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2 at 1.01 of its limit
       max_capacitance: u_bist_seq/_0867_ sg13g2_inv_1 -> sg13g2_inv_2 at 0.96 of its limit
       after: slow max wns 0.249  tns 0.000; 41 cells sized, 32 buffers added on paths, 2 drivers sized for slew or load

   The figure after the edits is an estimate: a new buffer's nets carry pin
   loads only and its driver's net keeps its whole extracted wire.
3. ``eco2_hold.tcl``, with the fast corner alone, repairs hold with a
   0.03 ns margin in func, shift and capture, one mode a session (7 hold
   buffers)::

       func: fast min wns 0.015  tns 0.000 before repair, wns 0.031  tns 0.000 after, 7 cells added
       shift: fast min wns -0.059  tns -0.059 before repair, wns 0.031  tns 0.000 after, 8 cells added
       capture: fast min wns 0.023  tns 0.000 before repair, wns 0.031  tns 0.000 after, 0 cells added

   The shift miss is the sign-off run's (``scan_in[1]`` into
   ``u_ring_node/main_data[18]/SCD``, -0.064 ns there).
4. ``eco2_route.tcl`` locks every cell that the round did not change
   (36,199), legalises the 90 new or changed ones, removes the wires of the
   123 nets whose pins changed or moved, draws the spine jumpers (below) and
   routes with every other wire kept.

The first two tries of the last session failed and are kept here. The first
crashed (signal 11 at the router's start, and a heap error in two hand runs
of the drop analysis with the same procedure) after the jumpers' check had
deleted its wire decoder by hand; with the decoder left to the session the
crash has not recurred. The second routed clean in seven iterations but left 9
nets unrouted: ``global_route -start_incremental`` and ``-end_incremental``
in a session that has not run the global router route nothing (its log
shows no line, and a test on the unclean database read "rerouting 0 nets"),
and the detailed router, which works from the guides that the first ECO's
route saved, had none for the new two-pin nets behind the added buffers. Now
a new net without guides takes the guides of the net at its driver's input,
which ran from the same driver to the same loads (47 nets). The route then
fell from 994 violations to 0 in seven iterations (9 min 50 s at twelve
threads)::

    eco2: 36199 cells locked, 90 new or changed cells to legalise
    eco: wires of 123 changed nets removed
    eco2: 47 new nets took the guides of their driver's input net
    [INFO DRT-0199]   Number of violations = 994.
    [INFO DRT-0199]   Number of violations = 323.
    [INFO DRT-0199]   Number of violations = 342.
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    eco2: clean route with 67 antenna nets

Wire length 4.460 m, 277,074 vias. The flow's own report on the hand-off
(functional mode, ``report.tcl``): setup +0.503 ns and hold +0.163 ns at
slow, hold +0.027 ns at fast.

Spine jumpers
-------------

The cause of the spine's VSS drop (:doc:`top_closure_4`) was read from the
database. The spine's TopMetal1 straps (VSS from 1,235.43 to 1,561.77 um,
VDD from 1,231.65 to 1,565.55 um) reach the supply only through the
TopMetal2 straps over the spine and the TopMetal2 columns, and each column is
cut where it crosses a TopMetal2 strap of the other net. North of the spine,
the VDD column pieces (1,468 to 1,572 um) overlap the spine's last VDD
TopMetal2 strap (1,475 to 1,485 um) and end on TopVia2 cuts into the
northern partitions' pins (1,568.55 and 1,570.51 um). The VSS pieces that
reach those pins (1,488 to 1,592 um) start north of the spine's last VSS
strap (1,455 to 1,465 um) and lie beside the spine's VSS TopMetal1 straps
with 0.4 um of overlap, too little for a cut; their only other strap lies
outside the spine. So the spine's VSS was fed only along the spine from the
centre trunk. South of the spine neither net's pieces reach the spine's
straps.

``flow/grysbok_cal/spine_jumpers.tcl`` draws, for each column piece that
runs from the spine's straps on into a partition, a TopMetal1 jumper from the
piece to the nearest strap of its net, 3 um clear of the other net's
TopMetal1, with TopVia2 cuts where the piece and the jumper overlap, and
fails if a signal wire on TopMetal1 lies there. The grid stage does not draw
them yet (a change there rebuilds the top from its power grid), so the ECO
draws them on the routed top before its detailed route::

    spine_jumpers: VSS 7 jumpers, 245 TopVia2 cuts
    spine_jumpers: VDD 7 jumpers, 299 TopVia2 cuts

Two VSS pieces (at 575.38 and 3,938.46 um) and three VDD pieces (at
1,570.34, 2,451.02 and 3,928.46 um) have no room for a jumper clear of the
other net's TopMetal1 and get none. The first build drew 329 VDD cuts, some
of them on the TopVia2 arrays where the straps cross (see below).

Before the round, sign-off's drop analysis of :doc:`top_closure_4` was run
again by hand on its layout with jumpers added (its ``ir/VSS.tcl`` and
``ir/VDD.tcl``, the database path and the jumper procedure the only change):
VSS only north pieces beside a strap, first without the clearance test
(9 jumpers, one of them over a VDD strap): 0.55%; with it (6 jumpers): 0.63%
(7.5 mV at the east end); with the procedure as committed, both nets:
VSS 0.59%, VDD 0.58%, and the VSS drop along the spine flat at 5.8 to
7.1 mV (17.4 mV at the west end before).

First whole sign-off run on the round's hand-off
------------------------------------------------

``make top-final`` on ``7_eco2.odb``, then ``signoff run
signoff/grysbok_cal.toml -j 7 --record --out build/signoff/grysbok_cal_c6``
(44 min, beside the antenna ECO below). Excerpt in
``runs/excerpts/grysbok_cal_signoff_6.txt``::

    SIGNOFF FAIL grysbok_cal (not signed off): 24 passed; failed: ir, drc, slack,
    electrical; open: gatesim, antenna

``slack``, ``electrical`` and ``ir`` failed only on their pending rows
("nothing fails under the pending row"): setup +0.241 ns at slow
(``merge_data[20]``), hold +0.020 ns at fast (``north_data[349]``), worst
capacitance 272.7 of 300 fF, worst slew 2.196 of 2.507 ns, drop VDD 0.58% and
VSS 0.59% (7.0 and 7.1 mV). ``drc`` failed on the spine jumpers: 15 TV2.a
(TopVia2 width) and 60 TV2.b (TopVia2 spacing) errors where the VDD jumpers'
cuts fell on the TopVia2 arrays at the crossings of the spine's VDD straps
with the TopMetal2 strap at 1,475 to 1,485 um. The jumpers' cuts now keep
1.06 um plus half a cut clear of every TopVia2 already drawn (VDD 299 cuts
instead of 329; the drop analysis by hand on the same layout still gave VSS
0.59% and VDD 0.58%), and the round's last session was run again: the same
route, clean after seven iterations, 67 antenna nets. Port skew 0.339 ns,
clock-pin slew 78.7 ps, 36,289 cells (fill and the partitions aside).

Antenna ECO
-----------

A stage of its own, ``make top-eco3`` (``flow/grysbok_cal/eco3_antenna.tcl``,
eight threads), on the round's route. The 67 nets break the cumulative area
rule of 200 on Metal2 or Metal4 at pins whose driver lies far away: the worst,
``net4864``, runs 1.1 mm from ``wire4864`` to ``fanout4696/A`` (ratio
1,058). A diode counts only where it joins the gate below the offending
layer.

The stage's first form put a diode (``sg13g2_antennanp``) at each pin within
0.9 of a limit: 81 diodes on 79 nets, legalised 20 to 30 um from their pins
(the diode of ``fanout4696/A`` 28 um away), a clean route, and 45 nets left
on the router's check with the worst unchanged (1,060).

The stage now raises the gate area instead, since the ratio is the metal's
area over the gate area that it reaches. A pin at f times a limit needs 1.2 f
times its gate area (``ANTENNAGATEAREA`` of the kit's LEF). Its cell is
swapped for the weakest stronger cell of its family with that much on the pin;
where none has, a ``sg13g2_buf_2`` to ``sg13g2_buf_16`` with that much on its
input takes the pin beside it. Only those cells are legalised, and only their
nets are routed again, every other wire kept, as in the timing round. Rounds
repeat while a pin is over, three at most::

    eco3: 67 antenna nets before repair
    eco3: round 1, 6 cells sized, 62 buffers added, 0 pins skipped
    [INFO DRT-0199]   Number of violations = 2050.
    [INFO DRT-0199]   Number of violations = 367.
    [INFO DRT-0199]   Number of violations = 304.
    [INFO DRT-0199]   Number of violations = 127.
    [INFO DRT-0199]   Number of violations = 80.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.
    eco3: round 1, 1 antenna nets and 0 routing violations after it
    eco3: round 2, 1 cells sized, 0 buffers added, 0 pins skipped
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    eco3: round 2, 0 antenna nets and 0 routing violations after it
    eco3: antenna nets 67 before, 0 after 2 rounds; 0 routing violations

The one pin of round 2 (``u_bridge_core/_1301_/A`` on ``request_wdata[16]``,
1.20 times the limit) came from the reroute of round 1. Examples of round 1
(``reports/7_eco3_edits_1.rpt``)::

    fanout4696/A: 5.29 times the limit, sg13g2_buf_2 -> sg13g2_buf_16 (0.2132 to 1.4508 um2 on A)
    u_vector_dealer/spine_data\[18\]$_DFF_P_/D: 3.06 times the limit, eco3_buf_58 takes the pin (1.4508 um2 on A against 0.8319 needed)
    u_bridge_core/acknowledge_rdata\[13\]$_DFFE_PP_/SCD: 1.04 times the limit, eco3_buf_0 takes the pin (0.3146 um2 on A against 0.2830 needed)

28 min in all at eight threads; 36,351 cells, 4.465 m of wire, 278,166 vias.
``top-final`` takes this database. The flow's own report on it (functional
mode): setup +0.502 ns and hold +0.153 ns at slow, hold +0.027 ns at fast.

Whole sign-off run after the antenna ECO
----------------------------------------

``make top-final`` on ``7_eco3.odb``, then ``signoff run
signoff/grysbok_cal.toml -j 12 --record --out build/signoff/grysbok_cal_c7``,
36 min (the DRC deck 2,185 s). Excerpt in
``runs/excerpts/grysbok_cal_signoff_7.txt``::

    SIGNOFF FAIL grysbok_cal (not signed off): 28 passed; failed: antenna;
    open: gatesim

``antenna`` failed only on its pending row; with the row removed, ``signoff
run --only antenna --out build/signoff/grysbok_cal_c7_antenna`` passed (the
partitions' inputs are not checked, for want of ``ANTENNAGATEAREA`` in their
abstract). ``gatesim`` misses ``test=test_clocks`` as before; every other
check passes.

::

                                       top_closure_4, after its ECO   this run
    setup, slow, all modes             -0.218 ns (8 endpoints)        +0.232 ns (merge_data[20])
    hold, fast / typical / slow        -0.064 / -0.029 ns / met       +0.018 / +0.061 / +0.130 ns
    capacitance pins over, slow        1 (304 fF against 300)         0 (worst 272.5 fF)
    slew pins over, slow               0 (worst 2.196 ns)             0 (worst 2.248 of 2.507 ns)
    port skew, slow, top group         0.338 ns                       0.338 ns (0.3365 in func)
    clock-pin slew, typical            78.7 ps                        78.7 ps
    IR VDD / VSS, workload             0.599% / 1.454%                0.58% / 0.59% (7.0 / 7.1 mV)
    antenna nets                       67                             0
    DRC (main rule sets), LVS          pass                           pass
    mutants, all / control             86.7% / 70%                    86.7% / 70%
    cells placed / cell area           36,242 / 643,662 um2           36,351 / 646,238 um2
    wire length, vias                  4.459 m, 276,652               4.465 m, 278,166
    power                              182.5 mW                       182.6 mW

.. image:: images/grysbok_cal_closure5.png

Routed top of this run (``make top-picture``, colours by unit, partitions
grey); the jumpers and the added buffers are too small to show at this scale.

Own checks, simulations and views
---------------------------------

``make own-checks TOP_SIGNOFF=build/signoff/grysbok_cal_c7
CHECK_DIR=build/checks_c7 CHECK_JOBS=3`` (``shift-ir`` run again once the
sign-off run had written its report, since the first pass found no
functional figure of the top to sum)::

    PASS flat-timing: worst setup +0.116 ns (bist, slow); worst hold +0.018 ns (bist, fast)
    PASS partition-shape: aspect 1.6000:1 (target 1.6 +- 0.01), utilization 53.49% (target 53.0 +- 1.0)
    PASS channel-widths: 4 gaps between partitions, 0 plain, widest plain channel 0.0 um (limit 40 um)
    PASS hold-buffers partition: hold buffers 3.44% of cell area (limit under 10% in the partition)
    PASS hold-buffers top: hold buffers 1.97% of cell area (limit under 8% in the top)
    PASS shift-ir: partition 0.023% (limit 1%), top 0.344% (limit 0.6%), functional both levels 0.663%
         (limit 1.6%), shift both levels 0.366% (limit 1.6%)

Flat timing's worst setup lies inside a partition; at the top it agrees with
the sign-off run. The shift drop at the top is VDD 0.323% and VSS 0.344%
(0.715% for VSS before the jumpers).

On this hand-off's netlists: ``make scan-shift`` (770 s, 107,504
``scan_out`` bits of the 16 chains, no mismatch), ``make chains`` (16 chains
of 1,112 to 1,114 flops, top 327 or 328, partition 785 or 786; 487 of 8,424
links through buffers or inverters), ``make netlist-xcheck NETLIST=final``
(51 s) and ``make netlist-bist NETLIST=final`` (384 s, the 20 macros through
the TAP, and the run with injected faults) pass. ``make views`` rewrote the
top's views from this hand-off in about 6.5 min (2,151 arcs a corner; the
partition's views were up to date).

Not run
-------

The kit's extra DRC rule sets were left out as before (``top_drc_extra``).
The spine jumpers are drawn by the ECO, not by the grid stage; moving them
there rebuilds the top from its power grid. No ``make signoff`` from a clean
checkout was run.

Probe: antennas at the partitions' inputs
-----------------------------------------

``signoff`` does not check the partitions' inputs (no ``ANTENNAGATEAREA`` in
their abstract). The kit's antenna deck was copied with two changes, so that
a diode counts only at a layer through which it already joins the gate (the
kit's deck counts a diode joined at any layer), and run with ``klayout -b``
on ``build/grysbok_cal/6_final.gds`` of this run (45 min, one thread), first
by hand and then as ``make strict-antenna CHECK_DIR=build/checks_c7``
(``scripts/strict_antenna.py``, which writes the changed deck into the check
folder and fails if the kit's deck no longer takes the changes). The
target's first run stopped with "cannot run": klayout took the relative
report path from the layout's folder, logged the error and still ended with
0. The script now passes absolute paths and also fails on an error line in
klayout's log. Its second run (39 min) gave the figures below, the same as the run by hand;
the check of the log's error lines was added after it had started. It is a probe, not one of the own checks. It flags 92 gates, all inside the
partitions (18 to 30 in each), on the cumulative rules from Metal3, the
layer of the partitions' pins, upward::

    Ant.b_Metal3     86 gates, worst cumulative ratio 518.7, 82 over 220
    Ant.b_Metal4     92 gates, worst 584.8, 86 over 220
    Ant.b_Metal5     92 gates, worst 584.8, 86 over 220
    Ant.b_TopMetal1  92 gates, worst 584.8, 86 over 220
    Ant.b_TopMetal2  92 gates, worst 584.8, 86 over 220

Almost all of each ratio is Metal3 (433.4 of 438.6 at the first gate), the
top's wire into the partition's pin. A diode beside each such pin in the
top, joined on Metal3 or below in the top's route, would count from Metal3
upward; none was added, and the finding stays open.
