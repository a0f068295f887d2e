Partition to GDS
================

``make part-final`` takes the partition from the stitched placement through
the clock tree, global and detailed routing and an ECO to GDS. This record
covers the first pass and the first two whole sign-off runs on it.

Scan and clock tree
-------------------

The chains are stitched after global placement in serpentine order over
40 um bands: four chains of 789 flops (``scan_chains.tsv``). The scan enable
reaches 3,156 flops, and its port budget of 2.8 ns cost -1.090 ns before the
first placement repair, which buffered it to +0.200 ns.

The clock tree builder splits ``clk`` into a macro tree for the three clock
gates and a register tree. The SRAM clock pins are taken off before the tree
is built and then each SRAM gets a buffer beside the nearest register leaf,
driven from that leaf's input net (73 to 119 um away)::

    clock tree: g_acc\[3\].u_sram/u_macro on clkbuf_macro_3 beside clkbuf_leaf_108_clk_regs, 73 um away
    clock tree: largest fanout of a tree net 8

Routing
-------

Each input buffer gets an antenna diode beside it (183), because the top's
wires reach it through the abstract, which carries no antenna data. Global
route after the tree has no overflow. Detailed routing took 1 min 48 s on 8
threads. Seven nets broke the antenna rule; their diodes found no free site
among the filler, so each antenna round now removes and replaces the filler.

First whole sign-off run
------------------------

``signoff run signoff/cal_partition.toml`` on the routed partition before the
ECO: 23 checks passed, among them lvs, drc, routing, antenna, grid, ir, power,
equiv, gatesim, crossings and coverage. It failed in slack, electrical,
clocks, rtl, mutants and record::

    fail setup/func/slow_1p08V_125C: -1.4537 ns (at least 0), u_sequencer/state[2]$_DFF_PN0_/Q to g_acc[3].u_sram/u_macro/B_MEN; 35 of 6897 endpoints miss
    fail slew/func/slow_1p08V_125C: 197 pins over; worst u_correlator/_5137_/A1 4.373 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 79 pins over; worst place11356/X 511.8 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 299.35 ps (at most 150), u_correlator/finished$_DFFE_PN0P_/CLK; 6 of 3156 pins over
    fail registers: 201 of 3153 registers' next states differ from the RTL
    fail all: 83.333 % (at least 85), 25 of 30 caught

Diagnosis
---------

The setup, slew and capacitance misses are long nets with weak drivers that
global-route estimates did not show. The sequencer, the register block and the
BIST engine are placed north of the upper accumulator SRAM row, while the SRAM
control pins face the correlator channel, so their nets cross a row that
blocks Metal1 to Metal4 (``u_correlator/_5135_/Y``, a ``nand3_1``, drives one
load over a 176 x 340 um box). The clock slew miss is one branch of the
``front_clk`` tree that crosses the same row.

The register mismatch comes from synthesis. The first, hierarchical pass of
Yosys re-encodes the BIST engine's and the sequencer's state machines (four
state registers of the final netlist have no partner in the RTL), and the
accumulator arrays of ``cal_normal_acc`` and ``cal_term_engine`` come out under
other register names. Function is unchanged: equivalence with the synthesized
netlist and the gate-level bench pass.

ECO
---

``make part-eco`` extracts the routed partition as sign-off does, in a session
of its own, repairs it and reroutes the touched nets. A first attempt also ran
``repair_clock_nets``, which buffered 52 clock nets and unbalanced the tree
(slow hold -1.756 ns); it was taken out. Electrical repair works on Steiner
estimates with 30% margins, because the resizer cannot rebuffer from
extracted parasitics (RSZ-0075), and timing repair on the extraction.

===================== ============== ============== ==============
Extracted             Before the ECO First attempt  ECO
===================== ============== ============== ==============
Setup WNS, slow       -1.454 ns      -2.993 ns      -0.171 ns
Setup TNS, slow       -25.751 ns     -251.148 ns    -0.171 ns
Hold WNS, fast        +0.015 ns      -0.460 ns      +0.030 ns
Hold WNS, slow        +0.117 ns      -1.756 ns      +0.163 ns
Routing violations    0              0              0
===================== ============== ============== ==============

Second whole sign-off run
-------------------------

``signoff run signoff/cal_partition.toml --record`` after the ECO (excerpt in
``excerpts/cal_partition_signoff.txt``): 23 checks passed and five failed.

============================ ================================================
Check                        Result
============================ ================================================
slack                        setup -0.171 ns, one endpoint in the solver;
                             hold +0.019 ns at fast, every mode
electrical                   140 slew and 65 capacitance pins over at slow
clocks                       clock-pin slew 288.6 ps at typical on 4 pins
rtl                          201 of 3,153 registers differ from the RTL
mutants                      25 of 30 caught (83.3%), 14 of 20 control
ir                           0.062% (0.75 mV), limit 1.0%
power                        28.3 mW in the workload
drc, lvs, routing, antenna   passed
coverage                     lines 99.4%, branches 98.6%
============================ ================================================

The capacitance and slew misses left after the ECO, on the same
long nets. Placement regions that keep the sequencer, the register block and
the BIST engine beside the SRAM pins are the fix for the next pass, and for the
register mismatch a state encoding kept as written and packed accumulator
arrays.

Figures
-------

============================ ==========
Cells after global route     38,734
Hold buffers                 995 (685 tree, 301 route, 9 ECO)
Port diodes                  183
Die                          1911.36 x 1194.48 um
============================ ==========

.. image:: images/cal_partition_route.png

Third whole sign-off run
------------------------

``signoff run signoff/cal_partition.toml -j 3 --record`` on the same final
database, with the bench checks added after the second run
(``runs/excerpts/cal_partition_signoff_2.txt``). Every figure equals the second
run's, and ``runs/signoff.csv`` is unchanged. Mutants now pass: 26 of 30 (86.7%,
3 proved equivalent, 1 set aside) and 15 of 20 in control logic (75%). The
check failed only on its pending row, which no longer had a miss under it, and
the row was removed. The open items are those of the second run.
