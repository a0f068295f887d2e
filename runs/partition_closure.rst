Partition closure build
=======================

``make part-final`` at eight threads on the commit that adds this record, in a
build folder of its own that then became ``build/cal_partition``. Changes
against :doc:`partition_route`, each from a cause found there:

- the outline sized for 53% of the final layout: the scan netlist's cell area
  grew by 21% to the final layout of the first build (439,342 to 531,458 um²),
  so the core is sized for 1.21 times it;
- the state encodings of the BIST engine and the sequencer and the register
  arrays ``norm`` and ``operand_a`` kept through synthesis
  (``flow/cal_partition/canonicalize.tcl``: ``fsm_encoding`` none on every
  wire, and the small arrays mapped to flops word by word before the memory
  passes could merge words);
- signal wire estimates scaled by 1.15. Extraction of the first routed
  partition read 1.02, 1.08 and 1.18 times the placement estimate's wire
  capacitance at the quartiles of the nets over 30 fF (the top's were 1.33 to
  1.38);
- repair without ``sg13g2_buf_1``: the worst path of the first build ran
  through four ``buf_1`` fanout buffers in series;
- the partition's clock gates held open in reset and one cycle after, by a flop
  on the free clock (RTL change, reason: the gate-level bench from random
  starts);
- antenna repair after detailed routing only.

Placement regions for the control units
---------------------------------------

The first build placed the sequencer, register block and BIST engine north of
the upper accumulator row, while the SRAMs' control pins (address and enables,
at the middle of each macro's channel edge) face the channel, so their nets
cross the row. Two placement regions were tried before the build recorded
below, and both were withdrawn:

================================ ====================================================================
Region                           Outcome
================================ ====================================================================
160 x 433 um in the east strip   Global route converged to 2 gcells over after 50 extra iterations.
across the channel mouth         The vector lane and the sampler were crowded against the east edge
                                 (overflow at x 1,820 to 1,872 um, y 165 to 237 um), and the antenna
                                 repair's incremental route then gave up the clock nets' wide rule
                                 one net at a time and was stopped after 25 minutes. Setup after the
                                 tree -0.387 ns.
180 x 360 um beside the upper    The east strip widened to 260 um moved the SRAM block 160 um west.
row, strip of 260 um             Global route ended with 167 gcells over, at the channel mouth on
                                 Metal3 to Metal5, where the control nets entered the channel beside
                                 the vector lane; setup -1.006 ns at global route.
================================ ====================================================================

The build below places these units freely, as the first build did. Their nets
to the upper row's control pins cross the row again: at global route the port
B enables of the accumulator SRAMs read -2.187 ns (``u_sequencer/state[2]``
through ``u_regs`` to ``g_acc[3].u_sram/u_macro/B_MEN``, +1.356 ns on the
placement estimate, which routes over the row), and the ECO on extracted
parasitics repaired them.

Figures
-------

::

    floorplan  die 1935.36 x 1209.60 um (2,341,010 um2), placed utilization 51.7%
    place      chains of 786, 786, 786 and 785 flops
    tree       slow max wns +0.066, fast min +0.058
    groute     0 gcells over (35 s); setup -2.187 tns -17.930 (SRAM port B enables), hold +0.060
    droute     0 violations, 0 antenna nets after 2 antenna rounds (1 min 46 s)
    eco        setup -2.541 -> +0.125 ns on extracted parasitics, hold +0.058 ns; 40 slew and
               capacitance pins still over the flow's margins
    final      utilization 53.47% (target 53 +- 1), hold buffers 3.43% of cell area

The flow from floorplan to GDS took 38 minutes. The floorplan check and the own
``partition-shape`` check, tightened to one point, fail on the first routed
partition (54.3% and 54.24%) and pass on this one.

.. image:: images/cal_partition_closure.png

Random starts
-------------

``make random-starts`` runs the block bench on the RTL from random starts,
seeds 4 to 16, ten runs each. With the gates that reset closed (the patch in
``tests/cases/random_starts``), 35 of 130 runs fail, every one at ``partitions
not in state 1`` after ``CTRL.start``. With the change, 130 of 130 pass.

Sign-off
--------

``signoff run signoff/cal_partition.toml -j 8 --record`` on the final
database took 61 minutes, most of it in ``drc`` (3,667 s). It ended ``SIGNOFF
FAIL`` with 25 checks passed. ``slack`` and ``rtl`` failed only because the
pending rows for their old misses found nothing to fail under (``nothing fails
under the pending row``), so both rows were removed. ``electrical`` and
``clocks`` are open::

    FAIL  slack        78 of 79 items passed, 571 s
            fail pending/*: nothing fails under the pending row cal_partition:slack: remove the row
    FAIL  rtl          7 of 8 items passed, 1911 s
            fail pending/*: nothing fails under the pending row cal_partition:rtl: remove the row
            note: not a full proof: 23 of 11060 compare points rest on 20000 random cycles
    OPEN  electrical   21 of 37 items passed, 569 s
            fail slew/func/slow_1p08V_125C: 25 pins over; worst u_solver/_2585_/B 2.686 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 14 pins over; worst g_acc[0].u_sram/b_rdata[14]$_DFF_P_/Q 422 fF (at most 300)
    OPEN  clocks       16 of 20 items passed, 899 s
            fail slew/func/typ_1p20V_25C: 320.41 ps (at most 150), g_acc[0].u_sram/b_rdata[22]$_DFF_P_/CLK; 10 of 3143 pins over

========================== ======================================= ======================================
Check                      partition_route (third run)              partition_closure
========================== ======================================= ======================================
Outline                    1911.36 x 1194.48 um, 54.24%            1935.36 x 1209.60 um, 53.47%
Setup at slow              -0.171 ns, one endpoint                  +0.125 ns
Hold at fast               +0.019 ns                                +0.058 ns
Slew, capacitance          140 and 65 pins over                     25 and 14 pins over
Clock-pin slew, typical    4 pins, 288.6 ps                         10 pins, 320.4 ps
RTL against the netlist    201 of 3,153 registers differ            every register matches
Gate-level bench           passed                                   20 of 20 runs from random starts
Static IR drop, VDD        0.062%                                   0.055% (limit 1%)
Mutants                    26 of 30, 15 of 20                       26 of 30, 15 of 20
DRC, LVS, antennas         clean                                    clean
Die area goal              not set                                  2.341 mm² (2.296 to 2.384)
========================== ======================================= ======================================

With the two rows removed, ``signoff run --only slack,rtl`` on the same
database passed both (78 of 78 and 7 of 7 items; 23 of 11,060 compare points
of ``rtl`` rest on random cycles, in the term engine's product registers).

The remaining slew, capacitance and clock-slew pins lie on nets that cross
the upper accumulator row: the control units' nets to the SRAMs' control
pins, and the port B read registers of ``g_acc[0]`` to the solver. The ECO's
electrical repair sizes on the Steiner estimate, which runs over the row,
while the routes go round it. Two probes on the final database looked for an
estimate that shows them before extraction: the placement estimate reports no
slew or capacitance violator, and neither does the global-route estimate, in an
incremental session or after a fresh global route, because the detailed routes
leave the router's estimate without routes to most pins (EST-0026 on over
1,000 pins). They were not taken into the ECO.

The whole run is quoted in ``runs/excerpts/cal_partition_signoff_3.txt``.
