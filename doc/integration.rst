Integration notes
=================

Grysbok-CAL is delivered as one hardened block, ``grysbok_cal``, which contains
four placements of the hardened partition ``cal_partition`` and twenty SRAM
macros. On the chip it sits between the filterbank to the north, the beamformer
to the west and the output framer to the east, with the ring, the test access
port, the clocks and the test pins to the south. Its ports and registers are
specified in ``interface.rst`` and its design in ``specification.rst``.

Instantiation
-------------

The block is instantiated once, by its module name, with the ports listed in
``interface.rst``.

::

    grysbok_cal #(
      .NODE_ID (6'h01)
    ) u_cal (
      .clk_core       (clk_core),
      .clk_ring       (clk_ring),
      .tck            (tck),
      .rst_core_n     (rst_core_n),
      .rst_ring_n     (rst_ring_n),
      .trst_n         (trst_n),
      .vec_data       (fb_vec_data),
      .vec_valid      (fb_vec_valid),
      .vec_sof        (fb_vec_sof),
      .beam_in_data   (bf_beam_data),
      .beam_in_valid  (bf_beam_valid),
      .beam_out_data  (framer_beam_data),
      .beam_out_valid (framer_beam_valid),
      .wt_valid       (bf_wt_valid),
      .wt_data        (bf_wt_data),
      .wt_tag         (bf_wt_tag),
      .wt_ready       (bf_wt_ready),
      .ring_in_data   (ring_prev_data),
      .ring_in_valid  (ring_prev_valid),
      .ring_out_data  (ring_next_data),
      .ring_out_valid (ring_next_valid),
      .tms            (tms),
      .tdi            (cal_tdi),
      .tdo            (cal_tdo),
      .tdo_oe         (cal_tdo_oe),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (cal_scan_in),
      .scan_out       (cal_scan_out)
    );

``NODE_ID`` is the block's address on the ring and is its only parameter. The
hand-off views are built with the value in the RTL, 1. A different address
needs the top level to be built again, because the node compares it in the
hardened netlist. The partitions are not affected.

The block is placed in R0 so that its pin sides match the neighbours above. Its
LEF obstructs all routing layers up to TopMetal2 over the whole outline, so no
chip signal crosses the block.

Clocks
------

========== ========== ============================================================
Clock pin  Frequency  Source and use
========== ========== ============================================================
clk_core   115.2 MHz  the filterbank's vector clock, a quarter of the sample rate.
                      The vectors, the beam bus and the weight port are
                      synchronous to it. It is also the only test clock
clk_ring   25 MHz     the ring clock. The ring ports are synchronous to it
tck        20 MHz     the chip's TCK
========== ========== ============================================================

The three clocks need no phase relation. The external delays of the block's
ports (``specification.rst``, block port budgets) count from the mean clock
arrival at the block's port registers. The block's Liberty view carries the
insertion delay of its clock tree, so the chip's clock tree can be
balanced to the filterbank's, the beamformer's and the framer's registers with
that latency included.

In ``test_mode`` the ring and TCK domains are clocked from inside the block, so
``clk_ring`` and ``tck`` are not used for scan and may run or stop.

Resets
------

The three reset pins are active low and may be asserted asynchronously. Each
must be held for the minimum length given in ``interface.rst`` while its clock
and the other clocks run. At power-up all three are held low together for that
time after the clocks are stable, and they may be released in any order. Each
reset may also be used alone, with the effects listed there. ``trst_n`` comes
from the chip's TRST or its power-on reset.

During scan shift the reset pins must be held high. In ``test_mode`` the
block's reset synchronizers are bypassed, so the pins act directly on the
flops.

Power
-----

``VDD`` and ``VSS`` each enter at six TopMetal2 taps, three on the north edge
and three on the south edge. Their exact positions are the supply pins of the
block's LEF, and the chip grid must land a strap on each. ``VDDARRAY`` of the
macros is joined to ``VDD`` inside the block, so the block has one supply.

The block's TopMetal2 mesh covers its outline, and the chip's TopMetal2 straps
stop at the block edge except where they land the taps. The block's static
drop limit is measured from the taps, so the drop of the chip grid up to the
taps is outside it and belongs to the chip's budget. The first power estimate is
given in ``specification.rst``.

Scan
----

The block has 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Each chain runs
through a segment of the top and then through a segment of one partition. The
chain descriptions in the hand-off give the flops of each chain in shift
order.

For scan, ``test_mode`` is held high. In shift (``scan_en`` high) the block
gates ``clk_core`` into its five shift clocks, and each chain moves one bit per
round of five ``clk_core`` cycles. A shift burst must be a whole number of
rounds, and each burst starts with the group of partition 0. The partitions,
which drive ``scan_out``, pulse in the first four cycles of a round, and the
top, which takes ``scan_in``, pulses in the fifth. One chain starts with the
falling-edge ``tdo`` flop, which takes ``scan_in`` in the middle of the fifth
cycle. The tester therefore changes ``scan_in`` in the first cycle of each
round and strobes ``scan_out`` in the fifth. Loading a chain of ``N`` flops
takes ``5 N`` cycles.

In capture (``scan_en`` low) all flops take each ``clk_core`` edge, so
capture can run at speed. The shift and capture SDCs of the hand-off hold the
timing of the scan ports.

Memory BIST through the chip TAP
--------------------------------

The block's TAP has a 4-bit instruction register and no boundary register. The
chip links it to the chip's TAP, either in series (the block's ``tdi`` from the
chip's chain and its ``tdo`` towards the chip's TDO, enabled by ``tdo_oe``) or
behind a chip instruction that selects it. ``tck`` and ``tms`` are the chip's.
In a series chain the other TAPs on the chain are in BYPASS while the block's
instructions are used.

==== ======================================= ================================================================
Step Scan                                    Effect
==== ======================================= ================================================================
1    instruction MBIST_CTRL (``1000``)
2    data, 8 bits: start 1, macro select 0,  BIST of all five macros in all partitions is requested. It
     algorithm 0                             starts once all partitions are idle
3    instruction MBIST_STATUS (``1001``)
4    data, 70 bits, repeated                 Capture-DR loads the status. Repeat until bit 0 (done) is 1
5                                            fail bits and the first failing macro and address of each
                                             partition are read from the status (``interface.rst``)
==== ======================================= ================================================================

After BIST all subbands restart from identity, and a new integration starts
only when software starts one. The testbench runs this sequence through the TAP
on the final netlist, and the same scans serve the chip test. Using one TAP
sequence for simulation and for the device follows the verification strategy of
*A System Verification Strategy Based on the BST Infrastructure* (section 3, The
verification strategy).

REG_READ reads a register of the ring node's file through the TAP, which is
useful when the ring itself is in doubt.

Register access through the ring
--------------------------------

The block is one node of the chip's ring, with ``ring_in`` from the previous
node and ``ring_out`` to the next. The ring master addresses it by ``NODE_ID``.
Packet format, reply status, the one outstanding request per node and the idle
gaps that the master must leave for replies are given in ``interface.rst``.
Requests for core registers get status core in reset while ``rst_core_n`` is
low.

A typical bring-up is the following sequence of ring requests.

==== ================================================ ===================================================
Step Request                                          Purpose
==== ================================================ ===================================================
1    read ``0x0000`` (NODE_INFO)                      check the node and block
2    read ``0x200F`` (INFO of partition 0)            read ``CORR_LANES`` and the vector step
3    write ``0x6001`` to ``0x6008``                   set rounds, sweeps, tolerance, floors and the model
                                                      brightness in all four partitions
4    write ``0x6000`` (CTRL) with run set             start integrations in all four partitions
5    read ``0x2009``, ``0x200A``, ``0x2010`` and the  follow state, failed subbands and completed solves
     same registers of partitions 1 to 3
6    read ``0x1000`` and ``0x1001``                   check the merge and count the weight words
==== ================================================ ===================================================

Hand-off views
--------------

``make handoff`` builds the views of both levels from the routed databases and
writes them under ``build/handoff/``, one folder per level.

================= ======================================================== =====================================
View              Content                                                  Corners or modes
================= ======================================================== =====================================
GDS               layout, with the partitions and SRAM macros included     one
LEF               abstract: outline, pins, obstructions, supply taps       one
Liberty           timing model of the ports, with the clock insertion      slow, typical and fast, one file each
                  delay
Netlist           final Verilog netlist with the scan chains, and the      one
                  chain descriptions
SPEF              extracted parasitics                                     slow with maximum RC, fast with
                                                                           minimum RC, typical
SDC               constraints                                              ``func``, ``shift``, ``capture``,
                                                                           ``bist``
================= ======================================================== =====================================

The partition's views are used inside the block and are delivered for
reference. The chip needs only the block's views, which already contain the
partitions.
