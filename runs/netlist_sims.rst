Scan shift and netlist simulations
==================================

The project's own simulations of the stitched netlists: the scan shift
simulation through every chain (``make scan-shift``), the four-state check of
the control outputs after reset (``make netlist-xcheck``) and memory BIST of
all 20 macros through the TAP (``make netlist-bist``). They ran on the final
partition netlist (``cal_partition`` after the ECO) in every copy. The top was
the netlist after its clock tree (``5_cts.odb``) for the scan simulation and
the synthesized netlist for the Icarus runs, because the top's routed
database was not written in this pass.

Scan shift
----------

All 16 chains hold 1,116 or 1,117 flops: 327 or 328 of the top, the two
falling-edge TAP flops at the head of chain 0, then 789 of one partition
segment. The bench shifts with the block's own shift clock generator, flushes
0101 and 0011, loads, captures three times (once between two bursts) and
unloads, and predicts 15,883 to 17,101 of the 17,869 flops' captured values
from the cell functions::

    scan: chain 0: 1117 flops, top 328 -> p0 789, 2 falling
    scan: chain:mismatches/checked 0:0/6468, 1:0/6918, 2:0/6946, ... 15:0/6791
    scan: PASS, 108490 scan_out bits compared

The same bench with the phase counter started at p2 fails, mostly in the
chains of p0 and p1, whose pulses then come after the top's in the first
round::

    scan: chain:mismatches/checked 0:3537/6468, 1:3992/6918, ... 8:6/6512, ... 14:0/6925, 15:0/6791
    scan: FAIL, 31147 of 108490 scan_out bits differ

The partition alone (``make scan-shift-partition``) compares 19,182 bits of its
four chains with no mismatch. The reversed crossing is seen to fail on the
small case in ``tests/cases/scan``.

Icarus runs
-----------

==================================== ====== ============================================
Run                                  Result Note
==================================== ====== ============================================
``netlist-xcheck``, top synthesized, PASS   no control output unknown after reset;
partition final                             the bad case with ``beam_in_valid`` unknown is
                                            caught at 2019 ns
``netlist-bist``, top synthesized,   PASS   all 20 macros pass; a stuck bit in partition
partition final                             2, accumulator SRAM 2, word 301 is reported
                                            for exactly that macro and address
==================================== ====== ============================================

Not run
-------

The runs on the top's final netlist wait for its routed database.
