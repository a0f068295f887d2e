Integration notes
=================

Grysbok-CAL is delivered as one hardened block, ``grysbok_cal``, of
4,211.04 x 2,797.20 um. It contains four placements of the hardened partition
``cal_partition`` with their 20 SRAM macros, and the top's own logic in two
trunks between the partition columns and a spine between the rows. On the
chip it sits between the filterbank to the north, the beamformer to the west
and the output framer to the east, with the ring, the test access port, the
clocks and the test pins to the south. Its ports and registers are specified
in :doc:`interface` and its design in :doc:`specification`.

Block and partitions
--------------------

The partitions are placed two by two, each with its port side towards the
trunks and its SRAM side towards the spine. The table gives the placement in
the routed database of run ``top_closure_2``.

=========== =========== ========================== ===========
Instance    Orientation Lower left corner (um)     Place
=========== =========== ========================== ===========
``u_part0`` R0          (0, 1,567.60)              north-west
``u_part1`` MY          (2,275.68, 1,567.60)       north-east
``u_part2`` MX          (0, 20.00)                 south-west
``u_part3`` R180        (2,275.68, 20.00)          south-east
=========== =========== ========================== ===========

The block is 4,211.04 x 2,797.20 um and a partition 1,935.36 x 1,209.60 um.
The trunks run from x = 1,935.36 to 2,275.68 um and the spine from
y = 1,229.60 to 1,567.60 um, and a row of 20 um along the north and south
edges holds the port buffers. Partitions
route signals on Metal2 to Metal5 and carry their supply on TopMetal1. The top
routes signals on Metal2 to TopMetal1 and its supply mesh on TopMetal2, and no
top signal runs over a partition.

The block is instantiated once, by its module name. ``NODE_ID`` is its address
on the ring and its only parameter. The hand-off is built with the value in
the RTL, 1. Another address needs the top to be built again, because the node
compares it in the hardened netlist, but the partitions are not affected.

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

The block is placed in R0, so that its pin sides face the neighbours above.
Its LEF obstructs every layer that it uses over the whole outline, so no chip
signal crosses the block.

Pins
----

The pins are placed by ``flow/grysbok_cal/floorplan.tcl`` two tracks apart,
within the span of the trunks on the north and south edges and of the spine on
the west and east edges. The layers and spans (pin centres) below are read
from the routed database of run ``top_closure_2``.

======= ================================================ ===== ========================== ==========================
Side    Ports                                            Pins  Layers                     Span
======= ================================================ ===== ========================== ==========================
north   ``vec_data``, ``vec_valid``, ``vec_sof``         514   Metal2 (314), Metal4 (200) x 1,975.2 to 2,275.7 um
west    ``beam_in_*``, ``wt_valid``, ``wt_data``,        396   Metal3 (200), Metal5 (196) y 1,231.9 to 1,399.0 um
        ``wt_tag``, ``wt_ready``
east    ``beam_out_*``                                   257   Metal3 (200), Metal5 (57)  y 1,398.2 to 1,565.3 um
south   ring, TAP, clocks, resets, ``test_mode``,        78    Metal2                     x 1,935.8 to 2,274.7 um
        ``scan_en``, ``scan_in``, ``scan_out``
======= ================================================ ===== ========================== ==========================

The west pins fill the lower half of the spine's west end and the beam
output the upper half of the east end. The TAP, ring, clock and reset pins
are grouped near the middle of the south edge, beside the TAP, ring node and
reset synchronizers, and the scan pins spread over the whole trunk.

Every port of a partition is on its port side, which is the east edge in R0,
on Metal3, and is placed by ``flow/cal_partition/floorplan.tcl``. The vector
lane enters across the mouth of the correlator channel. In R0 the groups lie
as follows, measured from the partition's south edge.

==================================================================== ==================
Ports                                                                Span (R0)
==================================================================== ==================
``scan_en``, ``scan_in``                                             2.1 to 5.5 um
``clk``, ``scan_out``                                                223.9 to 227.2 um
``vec_data``, ``vec_valid``, ``vec_sof``                             287.7 to 396.1 um
weight beats, register bus, BIST, ``rst_n``, ``test_mode``           540.5 to 653.1 um
==================================================================== ==================

Power
-----

``VDD`` and ``VSS`` each enter the block at six TopMetal2 taps, three on the
north edge and three on the south edge, at about a sixth, a half and five
sixths of the width, where the chip grid must land a strap on each. The power
grid stage writes their positions to ``power_sources.txt`` beside the
database, and ``signoff/grysbok_cal.toml`` takes them as the sources of the
IR analysis.

==== ======================================= ===============================
Rail Tap columns (centre x)                  Edges
==== ======================================= ===============================
VDD  587.88, 2,100.00, 3,438.48 um           south (y 2.50 um) and north
                                             (y 2,794.70 um)
VSS  577.88, 2,090.00, 3,448.48 um           south and north
==== ======================================= ===============================

Each VSS tap lies on the column paired with its VDD tap. In the hand-off of
run Top closure build, second run, the west VSS tap lay at 824.12 um, 236 um
east of the west VDD tap, and the VSS drop reached 1.38% at the spine's west
end.

The routed database, and the LEF written from it, mark as supply pins only the
ends of the straps that reach the die edge: TopMetal2 straps on the west and
east edges, TopMetal1 straps on the north and south edges, and Metal1 rails.
The tap columns are not marked as pins, and the LEF obstructs TopMetal2 over
the whole outline. The chip grid must nevertheless land on the six taps per
rail at the positions above, because they are the sources of the block's IR
analysis and no other supply entry has been analysed.

Inside the block, east-west TopMetal2 straps (10 um at a 120 um pitch) cross
the whole die, and north-south TopMetal2 columns, drawn by
``flow/grysbok_cal/pdn.tcl``, make the layer a mesh. TopVia2 joins the mesh to
the partitions' TopMetal1 straps at every crossing. Each partition's supply
pins are its TopMetal1 straps, 31 for ``VDD`` and 31 for ``VSS``, 5 um wide at
a 61.56 um pitch and running its whole height. Inside the partition they feed
the Metal1 rails, and Metal5 straps join them to the SRAMs' Metal4 supply
pins. The spine and trunks have their own TopMetal1 straps and Metal1 rails.
``VDDARRAY`` of the macros is joined to ``VDD`` inside the partitions, so the
block has one supply.

The static drop limit per rail is shared between the levels, because their
drops add. The top's grid from tap to partition pin and the partition's grid
from pin to cell each have a share, derived in :doc:`specification` (Power).
The drop of the chip grid up to the taps is outside both shares and belongs to
the chip's budget.

The spine's TopMetal1 straps reach the partitions' supply pins only through
the TopMetal2 columns, which are cut where they cross the other net's
TopMetal2 straps. North of the spine, TopMetal1 jumpers join each column piece
that runs on into a northern partition to the nearest spine strap of its net,
with TopVia2 cuts (7 for ``VDD``, 7 for ``VSS``; ``flow/grysbok_cal/spine_jumpers.tcl``).
Without them the spine's ``VSS`` was fed only along the spine from the centre
trunk and dropped 1.454% at its west end (run ``top_closure_4``). The grid
stage does not draw them yet: the top's second timing ECO round draws them on
the routed top.

Both levels are within their shares of the static drop in the functional
workload: the partition 0.069% (run ``partition_eco2``), the top ``VDD``
0.58% and ``VSS`` 0.59% (run ``top_closure_5``), close to the top's 0.6%.
The shift workload and the sums of both levels are measured by the project's
own check (``make own-checks``, results in ``README.md``).

Clocks and constraints
----------------------

================ =========== =========================================================================
Clock pin        Period      Source and use
================ =========== =========================================================================
``clk_core``     8.680 ns    the filterbank's vector clock. The vectors, the beam bus and the weight port
                             are synchronous to it, and it is the only clock used in scan
``clk_ring``     40.0 ns     the ring clock. The ring ports are synchronous to it
``tck``          50.0 ns     the chip's TCK
================ =========== =========================================================================

The three clocks need no phase relation. The shift clock generator at the
centre of the block gates ``clk_core`` into one clock per partition and one for
the top. Outside shift each gate passes every edge, and the SDC names the gate
outputs ``clk_gate_p0`` to ``clk_gate_p3`` and ``clk_gate_top``. In shift they
are the generated clocks ``clk_shift_p0`` to ``clk_shift_p3`` and
``clk_shift_top`` (:doc:`specification`, Scan).

The external delays of the block's ports (:doc:`specification`, Timing budget)
count from the mean clock arrival at the block's port registers. The block's
Liberty view carries the insertion delay of its clock tree, so the chip's clock
tree can be balanced to the filterbank's, the beamformer's and the framer's
registers with that latency included.

Each mode has its own SDC in ``constraints/grysbok_cal/``, and
``signoff/grysbok_cal.toml`` times the block in these four modes at the slow
and fast corners. Setup uncertainty is 0.26 ns, hold uncertainty 0.05 ns and
the derates 5% early and late in all of them.

.. list-table::
   :header-rows: 1
   :widths: 10 22 28 40

   * - Mode
     - Case values
     - Clocks
     - Timed
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk_core``, ``clk_ring``, ``tck``, the five ``clk_gate_*``
     - every functional path and port budget. Each crossing between the three
       clocks and each path from a reset pin is bounded to 8.68 ns without
       clock latency and has no hold check. ``scan_in`` and ``scan_out`` must
       stand still in this mode, and their paths are bounded the same way
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, reset pins 1
     - the five ``clk_shift_*`` at 43.40 ns. ``clk_ring`` and ``tck`` are
       declared but stop at their clock muxes
     - the scan paths within and between groups. The ring and TAP flops shift
       on ``clk_shift_top``. ``scan_in`` counts 2.0 ns from the top's clock and
       each ``scan_out`` 2.0 ns from the clock of the partition that drives it
   * - ``capture``
     - ``test_mode`` 1, reset pins 1
     - the five ``clk_gate_*`` at 8.68 ns
     - every flop at the core period, the ring and TAP logic included.
       ``scan_en`` is data with 2.0 ns after the first of two edges that the
       tester leaves out, a setup multicycle of 2 and its hold check at the
       last edge that came (:doc:`scan_handoff`). ``scan_in`` and
       ``scan_out`` are bounded as in ``func``, since the tester neither drives
       nor strobes them during a capture
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0
     - as in ``func``
     - the constraints of ``func``. No case value separates the macros' BIST
       pins from their functional pins, so the BIST engines are timed in both
       modes

In ``shift`` and ``capture`` the output delay of ``tdo`` and ``tdo_oe`` counts
from the falling edge of the test clock, because the tester strobes them half a
period after the edge that launches them. The sign-off gives the functional
ports a budget of 3.5 ns both ways in these modes, because a pattern checks no
data on them. Every timing exception has its reason beside it in the SDC.

In ``test_mode`` the ring and TCK domains are clocked from inside the block,
so ``clk_ring`` and ``tck`` are not used for scan and may run or stop.

Resets
------

The three reset pins are active low and may be asserted asynchronously. Each
is released through a two-flop synchronizer in its own domain, and the other
domains see it through reset flags of their own (:doc:`interface`, Resets).

============== ============== ================================================ ==============================
Pin            Domain         Released through                                 Also seen by
============== ============== ================================================ ==============================
``rst_core_n`` ``clk_core``   ``u_core_reset_sync``, then a register beside    ring side of the register
                              each partition's ``rst_n`` pin                   bridge
``rst_ring_n`` ``clk_ring``   ``u_ring_reset_sync``                            core side of the register
                                                                               bridge
``trst_n``     ``tck``        ``u_tap_reset_sync``                             BIST sequencer
============== ============== ================================================ ==============================

Each pin must be held low for the minimum length given in :doc:`interface`
(Resets), with all three clocks running, because the other domains act on a
reset only at their own clock edges. At power-up the three are held low
together for that time after the clocks are stable, and they may be released
in any order. Each reset may also be used alone, with the effects listed in
:doc:`interface`. ``trst_n`` comes from the chip's TRST or its power-on reset.

In ``test_mode`` the block's reset synchronizers are bypassed, so the pins act
directly on the flops, and the SDCs of shift and capture hold them high
(:doc:`interface`, Scan).

Scan and memory BIST
--------------------

The block has 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each through a
segment of the top and then a segment of one partition. The chain description
format and the shift protocol are given in :doc:`scan_handoff`, and the rules
for ``test_mode`` and ``scan_en`` in :doc:`interface` (Scan).

The block's TAP has a 4-bit instruction register and no boundary register. The
chip links it to its own TAP, either in series (the block's ``tdi`` from the
chip's chain and its ``tdo`` towards the chip's TDO, enabled by ``tdo_oe``) or
behind a chip instruction that selects it. ``tck`` and ``tms`` are the chip's.
In a series chain the other TAPs on the chain are in BYPASS while the block's
instructions are used. Memory BIST of all 20 macros runs as follows.

==== ======================================= ================================================================
Step Scan                                    Effect
==== ======================================= ================================================================
1    instruction MBIST_CTRL (``1000``)
2    data, 8 bits: start 1, macro select 0,  BIST of all five macros in all partitions is requested. Each
     algorithm 0                             partition starts once it is idle
3    instruction MBIST_STATUS (``1001``)
4    data, 70 bits, repeated                 Capture-DR loads the status. Repeat until bit 0 (done) is 1
5                                            fail bits and the first failing macro and address of each
                                             partition are read from the status (:doc:`interface`)
==== ======================================= ================================================================

After BIST every subband restarts from identity, and a new integration starts
only when software starts one. ``make netlist-bist NETLIST=final`` runs this
sequence through the TAP on the final netlists of both levels, counts every
macro's BIST reads and writes, and runs once more with a stuck bit in one macro
model of each SRAM kind, both of which it must report (netlists of run
``top_final``). The same scans
serve the chip test. Using one TAP sequence for simulation and for the device
follows the verification strategy of *A System Verification Strategy Based on
the BST Infrastructure* (section 3, The verification strategy).

REG_READ reads a register of the ring node's file through the TAP, which helps
when the ring itself is in doubt.

Register access through the ring
--------------------------------

The block is one node of the chip's ring, with ``ring_in`` from the previous
node and ``ring_out`` to the next. The ring master addresses it by ``NODE_ID``.
Packet format, reply status, the one request served at a time and the idle
gaps that the master must leave for replies are given in :doc:`interface`.
A typical bring-up is the following sequence of ring requests.

==== ================================================ ===================================================
Step Request                                          Purpose
==== ================================================ ===================================================
1    read ``0x0000`` (NODE_INFO)                      check the node and block
2    read ``0x200F`` (INFO of partition 0)            read ``CORR_LANES`` and the vector step
3    write ``0x6001`` to ``0x6008``                   set rounds, sweeps, tolerance, floors and the model
                                                      brightness in all four partitions
4    write ``0x6000`` (CTRL) with start or run set    start integrations in all four partitions
5    read ``0x2009``, ``0x200A``, ``0x2010`` and the  follow state, failed subbands and completed
     same registers of partitions 1 to 3              integrations
6    read ``0x1000`` and ``0x1001``                   check the merge and count the weight words
==== ================================================ ===================================================

Hand-off views
--------------

``make views`` builds the views of both levels from their final databases into
``build/views/cal_partition/`` and ``build/views/grysbok_cal/``.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - View
     - Content
     - Corners or modes
   * - GDS
     - layout, the top with the partitions' and the SRAM macros' layouts merged
     - one
   * - LEF
     - abstract: outline, pins, supply pins, obstructions
     - one
   * - Liberty
     - timing model of the ports, with the clock insertion delay
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
   * - Verilog
     - final netlist with the stitched chains
     - one
   * - SPEF
     - extracted parasitics of the level's own nets
     - slow, typical and fast extraction corners
   * - SDC
     - constraints with the port budgets' reference registers resolved
     - ``func``, ``shift``, ``capture``, ``bist``

The partition's views are used inside the block and are delivered for
reference. The chip needs only the block's views, which contain the
partitions.

Both SRAMs have Liberty at all three corners in the kit
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``), so no view rests on a
typical-only SRAM model. Note that the kit characterizes the SRAMs' fast corner
at -55 C and the standard cells' at -40 C, and the fast views combine the two.

The following views are estimates:

* The top's Liberty view, and every timing figure of the top, rest on the
  partitions' Liberty views, which are timing models (abstracts) of the
  routed partition. Flat timing across the hierarchy is the project's own
  ``flat-timing`` check (run ``top_closure_2``).
* The kit holds one nominal extraction rule set. The typical SPEF is that
  extraction, and the slow and fast SPEF are scaled from it, as sign-off
  scales them, rather than extracted with rule sets of their own.

Antenna data on the abstracts
-----------------------------

Each signal pin of the partition's and the block's LEF abstracts carries the
OXIDE1 antenna figures that LEF defines for a macro pin, so that a wire of the
next level that ends on the pin can be checked. ``flow/views/pin_antenna.py``
takes them from the routed database (release 1.1). The figures are given for
each routing layer from the pin's layer up to TopMetal2, and each one
describes the net at the etch step of that layer:

* ANTENNAGATEAREA and ANTENNADIFFAREA on a layer are the gate area, and the
  diffusion of drivers and antenna diodes, whose path to the pin uses no metal
  above that layer. Cell pin shapes count as part of the path, because the
  router lands on them. A cell's own entries apply from their layer up.
* ANTENNAPARTIALMETALAREA and ANTENNAPARTIALCUTAREA on a layer are the area
  of that layer's wires, vias and pin shapes that are joined to the pin at that
  step, with overlaps counted once. Metal below the pin's layer is left to the
  level's own check.

At the block, a partition pin on a port's net adds the figures of the
partition's own abstract from the layer at which the top's route reaches it.
The figures
assume the kit's rule as the technology LEF states it (cumulative metal ratio
of 200, raised by diffusion), on top area only, since the kit has no side-area
rule.

Every partition input has a diode beside its buffer (run ``partition_route``).
At 35 of the 182 inputs a gate joins the pin on a lower layer than its diode,
so the abstract gives that diode only from the layer where it joins. Note that
OpenROAD's ``check_antennas``, which the top's flow uses, takes the largest
entry of a macro pin at every layer, so it counts each diode from the pin's
layer and does not flag those inputs. The top therefore keeps a buffer beside
each partition input pin whose wire would break the rule without the diode
(run ``top_closure_6``; 267 pins), and the antenna probe with the kit's deck
judges the result.

What was run
------------

These notes describe release 1.0, commit ``e2dc0eb`` (record
``runs/release_1_0.rst``). Its ``make signoff`` from a fresh clone with an
empty build folder, in one invocation, passed all 11 steps: both levels'
whole sign-off runs ended ``SIGNOFF PASS`` (``cal_partition`` 30 checks,
``grysbok_cal`` 31). ``signoff run --release`` passed at both levels on the
build of a second ``make signoff`` of the same commit in another checkout,
whose sign-off runs read the same files (the GDS aside, which differ in time
stamps only). Every open item stands in ``signoff/pending`` with its figure,
and the state of the design is kept in ``README.md`` and in the run table of
``runs/index.rst``.

The released layout is that of run ``top_closure_6``: the partition after its
second ECO round (run ``partition_eco2``), and the top rebuilt on that
partition's views (run ``top_closure_4``), then given a timing ECO with a
fresh route, a second timing ECO round that keeps the routes and draws the
spine jumpers, an antenna ECO that raises the gate area at the pins over a
rule (run ``top_closure_5``), and an antenna ECO at the partitions' inputs
(run ``top_closure_6``); the clean build's final databases equal that run's
byte for byte. On the final netlists of both levels, in release 1.0's ``make
signoff``, the scan shift simulation through all 16 chains, the four-state
check of the control outputs after reset and memory BIST through the TAP,
with and without injected faults, passed, and so did the project's own
checks: flat timing, partition shape, channel widths, hold-buffer shares, and
the drop in shift with both levels' sums. The views in ``build/views`` are
written by ``make views`` from that build. The block testbench runs on the RTL
are listed in ``tb/README.rst``. The following was not run:

* The kit's extra DRC rule sets on the top (``top_drc_extra``).
* A check of the antennas at the partitions' inputs by ``signoff`` in
  release 1.0, which could not see them (no antenna data in the partitions'
  abstract then). The kit's
  antenna deck, changed so that a diode counts only where it joins the gate
  below the layer (``make strict-antenna``), was run on the top's GDS: before
  the partition-input antenna ECO it found 92 gates inside the partitions
  over a cumulative ratio of 200 (worst 584.8), after it 12 on nets inside
  the partition (worst 282.3), which the same deck finds in the partition's
  GDS alone, so that they stand in all four copies; the partition's route was
  not changed for them.
* For release 1.1, whose ECOs ``make signoff`` now builds: the partition's
  antenna ECO has had its sign-off runs with and without the release bars
  (both ``SIGNOFF PASS``, run ``partition_antenna_eco``) and the probe finds 0
  gates in its layout. The top's ECO, its sign-off runs, the probe of the
  top and a ``make signoff`` from a clean checkout have not run.
* A check of the views against the chip: ``make views`` wrote every view of
  both levels from the released build, and no chip-level flow has read them.
* Chip-level timing and IR analysis with the block's views, which belong to
  the chip.
