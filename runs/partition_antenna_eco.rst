Partition antenna ECO
=====================

Run ``partition_antenna_eco``: ``make part-antenna-eco`` on release 1.0's routed
partition (``build/cal_partition/6_final.odb``, rebuilt by ``make part-final``
from an empty build folder, with release 1.0's partition flow), then its
sign-off run ``signoff run signoff/cal_partition_eco.toml -j 8 --out
build/signoff/cal_partition_eco``.

Cause
-----

The antenna probe (``scripts/strict_antenna.py``: the kit's antenna deck with a
diode counted only at the layers through which it already joins the gate) on
the partition's own layout found 12 gates over the cumulative ratio of 200::

    Ant.b_Metal3          10 gates, worst cumulative ratio 282.3, 10 over 220
    Ant.b_Metal4          12 gates, worst cumulative ratio 282.3, 10 over 220
    FAIL strict-antenna: 12 gates flagged (limit 200), build/cal_partition/6_final.gds

In that deck the driver's drain counts as the diode, and the driver's output
joined each of these gates only through a higher layer than the long run that
reached the gate. ``signoff``'s antenna check passes the same nets, because the
technology LEF's rule counts the driver's diffusion at every layer.

Each flagged point was traced in the GDS to its net (KLayout net extraction
from the gate polygon, a script outside the flow, not committed) and matched
to the database by its driver's pin. Five are the two gate fingers behind an
SRAM address pin, inside the macro, and one is an ``sg13g2_and2_1`` input. An
earlier record (:doc:`top_closure_6`) named a fanout buffer, a clock buffer and
a flop for these points. It mapped points of the top's layout into the
partition, and that mapping was wrong.

Areas are the probe's ratios times the gate area that the deck measured
(0.20085 um2 behind an SRAM pin, as its LEF gives, and 0.1924 um2 for the
``and2``). About 14.4 um2 of each SRAM net's Metal2 is the macro's own wiring
from the pin to the gates (``ANTENNAPARTIALMETALAREA`` in the SRAM's LEF).

.. list-table::
   :header-rows: 1

   * - Net
     - Gate
     - Driver joins at
     - Metal before it joins (um2)
     - Ratio
     - After
   * - ``g_acc[3].u_sram/net9578``
     - ``g_acc[3]`` SRAM ``B_ADDR[6]``
     - Metal4
     - Metal2 16.8, Metal3 30.9
     - 238.4
     - 76.5
   * - ``g_acc[3].u_sram/net9579``
     - ``g_acc[3]`` SRAM ``B_ADDR[7]``
     - Metal4
     - Metal2 20.2, Metal3 36.4
     - 282.3
     - 88.2
   * - ``net11922``
     - ``g_acc[3]`` SRAM ``A_BIST_ADDR[8]``
     - Metal4
     - Metal2 18.2, Metal3 32.2
     - 251.9
     - 74.8
   * - ``g_acc[1].u_sram/net9584``
     - ``g_acc[1]`` SRAM ``B_ADDR[4]``
     - Metal4
     - Metal2 18.5, Metal3 32.6
     - 255.5
     - 80.8
   * - ``g_acc[1].u_sram/net9585``
     - ``g_acc[1]`` SRAM ``B_ADDR[5]``
     - Metal4
     - Metal2 15.7, Metal3 36.4
     - 260.5
     - 72.4
   * - ``u_solver/u_term_engine/net9003``
     - ``u_solver/u_term_engine/_21636_`` ``B``
     - Metal5
     - Metal3 5.6, Metal4 32.6
     - 200.6
     - under 50

On the SRAM nets the driver (a placement buffer about 150 um away) rose on
Metal4 beside itself, and a Metal3 run of 150 to 180 um carried the net to the
pin. On ``net9003`` a Metal4 column of 163 um came down beside the gate from a
Metal5 run that joined the driver's own column.

Fix
---

``flow/cal_partition/eco_antenna.tcl`` gives each of the six nets route guides
of its own: a Metal4 column in the driver's gcell column, a Metal5 row in each
sink's gcell row, and a via stack at every pin (for an SRAM pin, in the gcell
outside the macro, joined to the pin by Metal2). A sink's lower layers then
hold only its stack, and the driver joins every sink at Metal5 at the latest.
The six nets' wires are removed and the detailed router runs on the whole
partition::

    eco_antenna: 6 nets given new guides
    [INFO DRT-0199]   Number of violations = 133.
    [INFO DRT-0199]   Number of violations = 78.
    [INFO DRT-0199]   Number of violations = 77.
    [INFO DRT-0199]   Number of violations = 0.
    eco_antenna: 0 routing violations, 0 antenna nets

In its session the router also rewired 20 other nets (19 clock nets of the
tree's non-default rule and one signal net) where it read a spacing violation
in the existing route, which the kit's DRC deck passes in release 1.0. None of
their wires lies within 1 um of the six nets' new wires on the same layer. So
the stage takes only the six nets' new wires into a fresh copy of the start
database (``dbWire::append``) and writes that. Its DEF equals release 1.0's
but for those six nets, and the netlist is the same file byte for byte.

The layout is merged with ``scripts/gds_merge.sh`` as in ``make part-final``.
The stage took about 4 minutes at 8 threads.

Results
-------

The probe on the ECO's layout (``make strict-antenna-partition``, about 11
minutes)::

    PASS strict-antenna: 0 gates flagged (limit 200), build/cal_partition_eco/6_final.gds

The "After" column comes from a second run of the same deck with its limit
lowered to 50 (a copy outside the flow, not committed), which lists every gate
above 50. The ``and2`` input is not among them.

Its sign-off run with the ECO's configuration (``signoff/cal_partition_eco.toml``,
the same locked limits, a ``[frozen]`` table on release 1.0's database that
keeps the netlist, the base layers, the pins, the outline and the clock tree,
and a bound of 6 rerouted nets written before the run) passed
(``runs/excerpts/release_1_1.txt``)::

    PASS  frozen       5 of 5 items passed, 116 s
    PASS  antenna      1 of 1 items passed, 162 s
    PASS  drc          3 of 3 items passed, 3050 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cal_partition: 31 passed; not applicable: rebuilt, levels, faults

The ``frozen`` figures are 0 cells added, removed, resized and moved, and 6
nets rerouted. Against release 1.0's sign-off run (``runs/signoff.csv``):

========================= =============== ===============
Figure                    Release 1.0     Antenna ECO
========================= =============== ===============
Setup slack, slow         +0.125 ns       +0.120 ns
Hold slack, fast          +0.052 ns       +0.052 ns
Static IR drop            VSS 0.069%      VSS 0.069%
Power                     28.667 mW       28.666 mW
Wire length               2,364,000 um    2,363,900 um
Port skew, slow           0.282 ns        0.282 ns
Clock slew, typical       105.9 ps        105.9 ps
========================= =============== ===============

Setup lost 5 ps, under the record's 2% of the period (0.17 ns). No slew,
capacitance or fanout pin is over a limit. The partition's own views for the
top (``make top-antenna-views``) carry the ECO's extraction: their Liberty
values move by well under 1 ps, and the abstract equals release 1.0's but for
the antenna figures.
