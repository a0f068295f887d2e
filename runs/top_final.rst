Top: routed, antenna ECO, hand-off and whole sign-off
=====================================================

Flow at the commit that adds this record: ``make top-final`` (stages
``top-route``, then ``top-final``), twelve threads. The partition is the one of
:doc:`partition_route` (its database after the ECO, unchanged since).

Detailed route
--------------

``flow/grysbok_cal/droute.tcl`` on ``6_groute.odb`` (89 global-route
overflows left to the router), 435,776 filler cells placed first. The route
ended clean in 21 iterations and 56 minutes on twelve threads (67 on six in
:doc:`top_route`):

::

    iteration   0      30575 violations
    iteration   3       2022
    iteration  10         97
    iteration  21          0
    Total wire length = 4358097 um.
    Total number of vias = 258498.
    [INFO ANT-0002] Found 459 net violations.
    [INFO ANT-0001] Found 487 pin violations.

The stage writes ``7_route.odb`` right after the clean route, with the antenna
report beside it.

Antenna repair as an ECO (stopped)
----------------------------------

``flow/grysbok_cal/antenna.tcl`` (target ``top-antenna``, not part of the
hand-off): a diode beside each gate pin whose worst ratio reached half of its
limit in the router's verbose report (839 diodes on 794 nets, against 487 pins
over the limit), cells in place locked while the diodes were legalised (no
placement failure), wires of the 794 nets removed, incremental global route,
then detailed route. The router did not keep the other nets' routes and
started again from the whole top, and converged far slower than the first
route:

::

    antenna: round 1, 794 nets, 839 diodes
    eco: wires of 794 changed nets removed
    iteration   0      54651 violations     (first route 30575)
    iteration   3      14076                (first route 2022)
    iteration   4      11988                (first route 776)
       of which TopMetal1: 874 spacing, 6507 shorts

It was stopped after the fourth iteration, about 30 minutes in: at that rate
it would not have ended in the time that the hand-off and the whole sign-off
run needed. The TopMetal1 shorts point at the incremental global route, which
gave the rerouted nets TopMetal1 guides over the grid. The hand-off
(``top-final``) therefore takes the clean route with its 459 antenna nets, and
``grysbok_cal:antenna`` is open.

Hand-off
--------

``flow/grysbok_cal/final.tcl`` and ``report.tcl`` (one corner a session) and
the GDS merge with the partition's GDS. The final netlist holds 28,682
standard cells (4,378 ties, 406 diodes at gates driven by the partitions), the
four partitions and no other macro.

Timing of the flow's own SDC (``constraints/grysbok_cal/flow.sdc``, scan_en
free, so shift paths are timed against every clock) on the nominal extraction:

::

    slow  max  wns -3.666  tns -167.664    (the 16 scan_out ports)
    slow  min  wns -1.320  tns -7.105      (SCD pins, groups clk_gate_top and tck)
    fast  max  wns  1.904  tns    0.000
    fast  min  wns -0.490  tns -2.990      (SCD pins)

.. image:: images/grysbok_cal_final.png

Placement by unit on the final database (``make top-picture``): the four
partitions grey, the top's units in the trunks and the spine.

Simulations on the final netlists
---------------------------------

- ``make scan-shift`` (top ``6_final.odb``, partitions ``6_final.odb``): 16
  chains of 1,116 or 1,117 flops, 108,490 ``scan_out`` bits compared, PASS;
  writes the shift activity for the own ``shift-ir`` check.
- ``make netlist-xcheck NETLIST=final``: PASS (71 s), and its bad input
  (``beam_out_valid`` forced unknown) caught.
- ``make netlist-bist NETLIST=final``: BIST through the TAP for all 20 macros
  PASS, and the run with a fault in a macro model reports it (282 s).

Whole sign-off run
------------------

``signoff run signoff/grysbok_cal.toml --record -j 11`` on the hand-off
(``runs/excerpts/grysbok_cal_signoff.txt``). Two earlier starts of the same run
were stopped within minutes, once the configuration was seen to lack the top's
``[[crossing]]`` entries and its ``[[inserted]]`` scan entry; both were added
before this run.

That first run did not finish: its ``drc`` check had run for more than three
hours when the end of its session stopped it. Of the deck's passes, the logs
of the five extra rule sets that ended each said 0 errors (the longest took
9,369 s); the front, back and wells passes ended; one extra rule set was still
running after 3.7 hours on one thread, and its log was empty.

The same run was then repeated on the same hand-off with
``decks.extra_rules = false`` in ``signoff/grysbok_cal.toml``: the kit's extra
rule sets are left out, as a release leaves them out in a design of over
10,000 cells (the top has 28,682). It ended in about 31 minutes with
``SIGNOFF OPEN``, ``drc`` passing on the main rule sets (front, back, wells;
its last check ended 1,875 s into the run) and its figures written to ``runs/signoff.csv``
(``runs/excerpts/grysbok_cal_signoff_2.txt``). Every other check gave the same
items and figures as in the first run. ``signoff/pending`` keeps the extra rule
sets as an open row of the project's own (``top_drc_extra``).

Passed: lock, design, size, structure, crossings, placement, bench, grid,
coverage, parasitics, routing, power, macros, corners, constrained,
exceptions, sdc, lvs, mutants, drc (main rule sets) and goals. The misses, each a row of
``signoff/pending``:

- antenna: the 459 nets of the clean route.
- equiv and rtl: the 16 partition scan inputs that stitching rewires, which
  ``[[inserted]]`` cannot name (rows start with ``tool:``). Every register
  passes with ``scan_en`` held at 0.
- gatesim: 15 of 20 runs from random starts. The same bench on the RTL fails
  alike from seeds 7, 11, 12, 14 and 16 (of 4 to 16). A probe in a copy of the
  bench showed the cause in the RTL run of seed 7: partition 3's ``rst_n``
  (``part_rst_q``) starts at 0 and has no falling edge, its front clock is
  gated off during reset, so ``u_sampler.sample_valid`` and ``running`` keep
  their random start (1) through reset, and the sequencer leaves ``WAIT_SOF``
  one cycle after ``CTRL.start`` without a sample.
- slack, at slow: 202 functional setup endpoints in the weight merge (worst
  -2.300 ns, ``g_queue[2].u_queue/words[1]`` to ``merge_data[83]`` through a
  string of eight ``fanout*`` buffers, 9.9 ns of data path), where global route
  read +0.09 ns; the scan ports (``scan_out`` -4.012 ns, ``scan_in`` into the
  TAP -3.169 ns setup and -3.278 ns hold); recovery -0.591 ns on 13 bridge
  registers from the core reset synchroniser; hold -2.738 ns from the TAP's
  ``dr[36]`` into ``u_part0/scan_in[0]``; ``ring_out_data`` output hold -1.289 ns
  in shift and capture.
- electrical, at slow: 26 slew pins (worst 3.327 ns against 2.507) and 39
  capacitance pins (worst 744.8 fF against 600).
- clocks: the TAP's falling-edge ``tdo`` flop 1.995 ns from the mean of the
  port registers in shift and capture; one clock pin at 153.2 ps at typical.
- ir: VDD 6.04% (72.4 mV) at the spine's west end, outermost row. The spine's
  VDD TopMetal1 straps run from y 1224.1 to 1527.8 um, and the VDD rails of its
  outermost rows lie at 1217.2 and 1534.4 um, so those rails are fed along
  Metal1 from the trunks. VSS passes.
- levels: the partition has no passing whole run of its own.

``tdo`` itself meets its budget in func and bist: +1.433 ns setup at slow,
+25.2 ns hold (review O6).

Own checks on the hand-off
--------------------------

================ ====== =====================================================
Check            Result Figures
================ ====== =====================================================
flat-timing      FAIL   worst setup -4.143 ns (scan_out, slow), worst hold
                        -3.278 ns (scan_in into the TAP, capture and shift);
                        inside u_part0 hold -2.498 ns (func and bist, slow:
                        the TAP's dr[36] into its scan input)
shift-ir         FAIL   top VDD 19.60% at (10.6, 1534.7 um), VSS 0.253%;
                        partition 0.244%
hold-buffers     PASS   top 2.58% (863 buffers), partition 3.07%
channel-widths   PASS   no plain channel
partition-shape  PASS   1.6002:1 at 54.24%
================ ====== =====================================================

flat-timing printed 673 lines of ``Warning 101 ... object 'NULL' not found``
from its Tcl (listed in ``build/checks/flat_timing.log``); their cause is not
found, and the check failed on its slack in any case.
