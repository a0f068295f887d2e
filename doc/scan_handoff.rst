Scan hand-off
=============

The block has 16 scan chains. Chain ``i`` enters at ``scan_in[i]``, passes
through a segment of the top's flops and then through segment ``i mod 4`` of
partition ``u_part(i / 4)``, and leaves at ``scan_out[i]``. Each chain has
exactly one crossing between shift clock groups, from the top into its
partition. The chain descriptions are generated from the final netlists of both
levels, and this chapter gives their format and the shift protocol that the
tester must follow.

Chains of the final netlists
----------------------------

``make chains`` writes the descriptions to ``build/chains`` from
``build/grysbok_cal/6_final.v`` and ``build/cal_partition/6_final.v``, which the
flow writes together with the final databases. The table gives the result for
the released netlists (run ``release_1_0``). The current flows stitch the same
flops in the same order.

=============================== ====================================================
Item                            Result
=============================== ====================================================
Chains                          16, ``scan_in[i]`` to ``scan_out[i]``
Length                          1,114 flops (chains 0, 1, 2, 4, 5, 6, 8, 9, 10 and 12),
                                1,113 (chains 3, 7, 11, 13 and 14), 1,112 (chain 15)
Top segment                     328 flops (chains 0 to 12), 327 (chains 13 to 15)
Partition segment               786 flops (segments 0 to 2), 785 (segment 3)
Flops in chains                 17,817 (5,245 in the top, 3,143 in each partition)
Crossings                       16, one per chain, from group ``top`` to ``p0`` .. ``p3``
Falling-edge flops              2, positions 0 and 1 of chain 0 (the TAP's ``tdo`` and ``tdo_oe`` flops)
Inverted links                  none
Flops in no chain               the five phase flops of the shift clock generator
=============================== ====================================================

The generator follows 8,424 links, one into each flop of the top and of the
partition netlist and 36 at the ports and at the partition's edge. Some pass
through buffers inserted after stitching, most of them hold buffers: 487 of
the 8,424 in the final netlists (``chains.log`` of run
``peak_power_scan_enable``). The order of the flops is the same as in
the chains written when they were stitched at placement, which the generator
checks.

Description files
-----------------

Every file is plain text with tab-separated fields. Lines that begin with
``#`` are comments, and the first comment names the generator and the
netlists read. The first other line holds the column names.

``chains.tsv`` has one row per chain.

===================== ==============================================================
Column                Content
===================== ==============================================================
``chain``             chain number ``i``
``scan_in``           input port bit, ``scan_in[i]``
``scan_out``          output port bit at which the chain leaves
``length``            number of flops
``groups``            the groups in shift order with their flop counts (``top:328 p0:789``)
``crossings``         number of changes of group along the chain
``scan_out_inverted`` 1 when ``scan_out`` carries the complement of the last flop
``file``              name of the chain's file
===================== ==============================================================

``chain_NN.tsv`` lists the flops of chain ``NN`` in shift order. Position 0 is
the flop next to ``scan_in``, and the last position drives ``scan_out``.

============ ====================================================================
Column       Content
============ ====================================================================
``position`` 0 to length − 1
``group``    shift clock group, ``p0`` to ``p3`` for the partition instances
             ``u_part0`` to ``u_part3`` and ``top`` for the top's own flops
``edge``     ``rise`` or ``fall``, the edge of its shift clock on which the flop takes data
``inverted`` 1 when the flop holds the complement of the bit applied at ``scan_in``
``block``    ``grysbok_cal`` for a top flop, else the partition instance
``instance`` flop instance name in that block's netlist, without Verilog escapes
``cell``     library cell
============ ====================================================================

``crossings.tsv`` has one row per change of group along a chain.

================= ===============================================================
Column            Content
================= ===============================================================
``chain``         chain number
``position``      position of the receiving flop
``from_group``    group of the sending flop
``to_group``      group of the receiving flop
``from_block``    block of the sending flop
``from_instance`` sending flop
``to_block``      block of the receiving flop
``to_instance``   receiving flop
================= ===============================================================

Shift protocol
--------------

``test_mode`` is held high through shift and capture, and ``rst_core_n``,
``rst_ring_n`` and ``trst_n`` are held high (inactive). In ``test_mode`` the
ring and TAP flops are clocked from the top group's shift clock, so ``clk_ring``
and ``tck`` are not used and may run or stop. The other inputs do not affect
shift. ``clk_core`` runs at 115.2 MHz and is the only clock that the tester drives.

While ``scan_en`` is high, the shift clock generator passes one ``clk_core``
pulse in five to each group, in a fixed round of five cycles.

======= ================== ==================
Cycle   Group that shifts  Generated clock
======= ================== ==================
1       p0                 ``clk_shift_p0``
2       p1                 ``clk_shift_p1``
3       p2                 ``clk_shift_p2``
4       p3                 ``clk_shift_p3``
5       top                ``clk_shift_top``
======= ================== ==================

Each round shifts every chain by one bit. The generator's phase counter is held
at p0 while ``scan_en`` is low, so the first rising edge of ``clk_core`` after
``scan_en`` rises is cycle 1 of the first round. A shift burst must end after
cycle 5, so that it is a whole number of rounds. When ``scan_en`` falls, every
group takes every following edge, which is capture. A capture is one or more
cycles of ``clk_core`` at the functional period of 8.680 ns.

``scan_en`` changes only while the tester holds ``clk_core`` low. After the
rising edge of cycle 5 of the last round, or of the last capture cycle, the
tester leaves out the next two rising edges and changes ``scan_en`` within
2.0 ns after the time of the first. The clock resumes one period after the
second with the first capture edge, or with cycle 1 of the first round. Each
change of ``scan_en`` therefore adds two periods to a pattern.

``scan_in`` changes once per round and ``scan_out`` is strobed once per round.
Loading a pattern takes as many rounds as the longest chain, 1,114 rounds or
5,570 cycles of ``clk_core``. The bit applied in round ``j`` of an ``L``-round
load ends at position ``L − j`` of a chain, so the first bit goes to the flop
next to ``scan_out``. A chain of ``N < L`` flops therefore takes ``L − N``
leading bits that fall out, so chains 3, 7, 11, 13 and 14 take one and chain
15 takes two. Where a
flop's ``inverted`` column is 1, the tester applies the complement.

Unloading overlaps the next load. Before the first round, ``scan_out[i]`` shows
the last flop of a chain of ``N`` flops, and after round ``j`` it shows position
``N − 1 − j``. The strobe before the burst and those of its first ``N − 1``
rounds therefore read the whole chain, from the last flop towards ``scan_in``.
Where ``scan_out_inverted`` is 1, the tester compares the complement.

Timing at the pins
~~~~~~~~~~~~~~~~~~

The figures below are those of the slow corner in the shift timing of the final
top. The top group's clock reaches its rising-edge flops about 4.7 ns after the
rising edge of ``clk_core`` at the pin. The TAP's ``tdo`` flop, position 0 of
chain 0, takes data on the falling edge, which reaches it about 8.5 ns after
the rising edge of cycle 5. The shift clock gates see ``clk_core`` about 1.8 ns
after the pin.

``scan_in`` should change with the rising edge of cycle 3, midway between two
pulses of the top group, which is the only group that reads it. A change in
cycle 5 would reach the ``tdo`` flop before its falling edge in the same round
and shift chain 0 by one bit against the others.

``scan_out[i]`` changes after the rising edge of its partition's cycle and
settles at most 11.3 ns later. All 16 are strobed together late in cycle 5,
before the rising edge of the next round's cycle 1.

The capture mode times this protocol at both corners. A change of ``scan_en``
must reach every scan enable, the phase counter, the five shift clock gates and
the partitions' ``scan_en`` pins before the next edge at the slow corner, and
must not reach them before the last edge that came, or the falling edge after it
at the ``tdo`` and ``tdo_oe`` flops, at the fast corner. Inside a partition the
network takes up to 4.53 ns from the pin to the farthest of its 3,143 scan
enables at the slow corner, and the partition's capture mode leaves 9.120 ns of
setup and 9.090 ns of hold slack on these paths (run
``peak_power_scan_enable``). The top's capture mode times 5,275 endpoints
from the pin: its 5,245 scan enables, the phase counter's five flops, the five
shift clock gates and each partition's ``scan_en`` and four ``scan_in`` pins.
At the slow corner the top's network takes 1.47 to 5.01 ns from the pin, and
the worst path, into ``u_part0``'s ``scan_en`` pin, has 5.32 ns of setup
slack; at the fast corner the change reaches the rising-edge endpoints 0.47 to
1.47 ns after the pin, and the worst hold slack is 4.93 ns, at the ``tdo_oe``
flop (run ``peak_power_scan_enable``, on the final top's sign-off
parasitics). Because the change comes a full period after the last
edge, the ``tdo`` and ``tdo_oe`` flops take their last falling edge before it,
and no position of chain 0 is lost.

The shift simulation (``make scan-shift``) checks every chain of the final
netlists with this protocol, without cell delays. It changes ``scan_in`` and
strobes ``scan_out`` 5.0 ns after the rising edge of cycle 5, and changes
``scan_en`` 1.0 ns after the time of the first edge left out. An assertion
stops the run when ``scan_en`` changes less than a period after a rising edge
of ``clk_core``, or when an edge follows a change by less than two periods less
the 2.0 ns window.

Checks of the generator
-----------------------

The generator follows each chain in the final netlists from its ``scan_in``
port, through buffers and inverters, into the partition netlist at the
instance's ``scan_in`` pin, and back into the top at its ``scan_out`` pin,
until it reaches a ``scan_out`` port. It traces the clock of every flop back to
one of the five gates of the shift clock generator, through the clock muxes
with ``test_mode`` high, and through functional clock gates, which must be
forced on. It fails, leaves no description and exits non-zero when any of the
following holds:

* a link reaches no scan input, or more than one, or a chain loops
* a scan flop is in no chain, or a partition segment is used twice
* a flop's clock does not come from a shift clock gate, or a clock path is not
  set by ``test_mode``
* a scan enable does not follow ``scan_en``, or a flop's reset is not held
  inactive with the reset pins high
* a chain crosses into a group that pulses later in the round, or a
  rising-edge flop feeds a falling-edge flop of the same group
* the order of the flops differs from the chains written at placement

``make chains-bad`` runs the generator on a small two-level case in
``tests/cases/scan``. The case must pass, and three variants must fail with
their own message: one with a link tied off, one whose chain runs from a
partition into the top, and one whose placement order differs.
