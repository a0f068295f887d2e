Specification
=============

Grysbok-CAL is the full-polarization Jones calibration engine of a
dual-polarized array beamformer chip in IHP SG13G2. It serves one tile of eight
dual-polarized elements (16 signals) at 115.2 MHz. From the filterbank's
channel vectors it measures the 2x2 coherency of each element pair in each
four-channel subband, solves for each element's full 2x2 complex Jones matrix
against a model brightness, and sends the inverted matrices to the beamformer
as weights. The block contains four identical hardened partitions, which
measure and solve, and a top level that deals the vectors to the partitions,
merges their weights, carries the beam bus through, and holds the ring node,
the test access port (TAP), memory BIST control and the shift clock generator.

What is seen at the ports and registers is specified in ``interface.rst``, the
partition's sampling, correlation and sequencing in ``operation.rst``, and the
solver's arithmetic, bit for bit, in ``numerics.rst``.

Data flow
---------

Filterbank and dealing
~~~~~~~~~~~~~~~~~~~~~~

The filterbank delivers four 128-bit channel vectors per clock, so the core
clock is a quarter of the 460.8 MS/s sample rate and a 64-cycle frame carries
all 256 channels. Channel ``4c + k`` arrives on lane ``k`` in cycle ``c`` of the
frame. The top deals lane ``k`` to partition ``k`` through registers alone,
because the map is fixed. Each partition therefore receives one vector per cycle
and sees its 64 channels in frame order, and the subbands of the four partitions
are interleaved over the same 16-channel span of the band.

Sampling
~~~~~~~~

A partition correlates one vector in every ``S`` valid vectors. A vector gives
112 products (28 cross pairs with four polarization products each), which
``L`` correlator lanes complete in ``ceil(112 / L)`` cycles, and the step is

::

    S = ceil(112 / L) + 1

The step must be odd. An odd step is prime to the 64-channel frame, so the
channel index ``n * S mod 64`` of sample ``n`` visits all 64 channels once in 64
samples, and each such round gives each subband four samples. An even step
would return to a channel before the round is complete and leave other channels
unsampled. For two to four lanes ``ceil(112 / L)`` is even, and the added cycle
makes the step odd. The formula gives an even step for five lanes
(``ceil(112 / 5) + 1 = 24``), so it holds only over the accepted range of 2 to 4
lanes.

============== =============== ====== ================== =======================
``CORR_LANES`` Busy cycles     ``S``  Cycles per round   Samples between two
                                                         visits of a subband
============== =============== ====== ================== =======================
4 (planned)    28              29     1,856              11 or more
3              38              39     2,496              5 or more
2              56              57     3,648              9 or more
============== =============== ====== ================== =======================

Because two samples of one subband are at least five steps apart, an
accumulator word is not read while its previous update is still in the
read-add-write pipeline, and the pipeline needs no forwarding path.

Correlator and integration
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each sample the correlator walks the 28 cross pairs ``p < q`` and forms
``x_p * conj(x_q)`` for XX, XY, YX and YY. At four lanes, lane ``i`` serves
product ``i`` and accumulator SRAM ``i``. At fewer lanes each lane serves
several SRAMs in turn, scheduled so that no two lanes use one SRAM port in the
same cycle. Each product is added, saturating, to a 16-bit real and 16-bit
imaginary word. A product component has a magnitude of at most 128, so a word
can saturate only when an integration runs for 64 rounds or more.

An integration lasts ``R`` rounds. The mask of written subbands makes the first
sample of each subband write its products alone, so the SRAMs are not cleared
separately and all ``4R`` samples of a subband count.

Solver
~~~~~~

When the last product of an integration has been written, the sampler stops
and the solver calibrates subbands 0 to 15 in turn by alternating least squares
(ALS). With ``V_pq`` the stored coherency (``V_qp = V_pq^H``), ``B`` the model
brightness matrix from the registers, and ``J_q`` the current Jones estimate,
the update of element ``p`` is

::

    Z_q = B * J_q^H
    N_p = sum over q != p of V_pq * Z_q^H
    G_p = sum over q != p of Z_q * Z_q^H
    J_p = N_p * inverse(G_p)

With all other elements held fixed, the model ``V_pq = J_p * B * J_q^H`` is
linear in ``J_p``, and the update is its least-squares solution, with ``G_p``
as the Hermitian normal matrix. Elements are updated in place, in order, so
each update uses the elements already updated in the same sweep. Every second
sweep takes the mean of the old and new ``J_p``, which damps the alternation
between two solutions that plain ALS updates can show. A subband's solve ends
after ``MAX_ITER`` sweeps, or earlier once the largest change of a sweep is
below ``TOLERANCE``. It starts from the last good solution, or from identity
after core reset, BIST, ``CTRL.restart`` or a failed solve.

Before a subband is solved, its 112 words are scaled by a common power of two
``2^e`` (block floating point). Because ``J`` enters the model twice, the solved
``J`` carries a factor ``2^(e/2)`` and its weights the inverse factor.

The 2x2 inverse is one common unit. It forms the determinant, a real
reciprocal (normalization to the most significant one, a 32-entry seed table
and two Newton-Raphson steps) and the scaled adjugate. The determinant of the
Hermitian ``G_p`` is real. For ``J_p`` it is complex, and the inverse uses
``1 / det = conj(det) / |det|^2``. The requirement of at most 28 cycles from the
last term of ``G_p`` to the last inverse entry, and its measure
``INV_CYCLES``, are given in ``numerics.rst``.

Weights
~~~~~~~

After the sweeps, the determinants of all eight ``J_p`` of the subband are
checked before its first weight is sent. A good subband's ``J`` is written back
to the Jones SRAM and the weights ``W_p = inverse(J_p)`` are formed in the
inverter. Each weight leaves the partition as four 32-bit beats. The top's merge
takes beats from the four partitions' queues, joins them into 128-bit words with
a 9-bit tag and sends them on the block's valid/ready port. A failed subband
sends no weight, so the beamformer keeps its last good set.

Recalibration interval
~~~~~~~~~~~~~~~~~~~~~~

The interval between two weight sets of a partition is the wait for ``vec_sof``
(at most one frame), the integration (``64 R S`` cycles) and the solve. The
solve takes the 16 subbands in turn, and a subband takes:

* 32 cycles of block scaling, the scan of its 112 accumulator words for the
  common exponent;
* 16 cycles to write identity into its Jones words, when it starts from
  identity;
* up to ``MAX_ITER`` sweeps of eight element updates of 175 cycles each: a
  3-cycle lead-in, seven terms of 20 cycles and a 32-cycle update step. The
  update step normalizes and inverts ``G_p``, forms the candidate ``J_p`` and
  writes the new ``J_p`` back. The inversion within it, from the last term of
  ``G_p`` to the last candidate entry, is the latency that ``INV_CYCLES``
  measures (Solver numerics, Inversion latency), not the 32 cycles;
* the Jones check, 18 cycles for each of the eight elements;
* the weights, 45 cycles for each element: 44 to form ``W_p = inverse(J_p)``
  and one to hand the word to the weight queue, plus any cycles in which the
  queue is not ready;
* one cycle to pass to the next subband.

With the weight port ready, a subband that starts from its last good solution
and runs all its sweeps thus takes ``1,400 * MAX_ITER + 537`` cycles: 1,937 at
``MAX_ITER`` 1 and 11,737 at the reset value of 8. A subband that fails sends no
weights and passes to the next one at the end of the update step or Jones check
that found it. The element update and the block scaling are measured and printed
by the solver's unit bench (``solver`` in ``tests/run_units.sh``); the other
lengths are the solver's step counts in ``rtl/partition/cal_solver.sv``. At the
reset value of ``MAX_ITER`` the solve is much longer than a one-round
integration, so the solve, and within it the inversion latency, sets the
interval, and the solver's complex multipliers and reciprocal are pipelined to
that latency limit rather than to a shorter one.

Levels and units
----------------

=================== ========= =================================================
Level               Instances Units
=================== ========= =================================================
``grysbok_cal``     1         ``u_part0`` to ``u_part3``, vector dealer, beam
                              pipeline, weight merge and output stage, ring
                              node, register bridge, TAP, BIST sequencer, shift
                              clock generator, reset synchronizers, clock muxes
``cal_partition``   4         sampler, correlator (``CORR_LANES`` lanes), four
                              accumulator SRAMs, solver (term engine,
                              normal-matrix accumulator, inverter, update and
                              convergence), Jones SRAM, weight output queue,
                              register block, BIST engine, sequencer
=================== ========= =================================================

The partition is hardened once and placed four times. ``CORR_LANES`` is the
sizing parameter. It is set in ``rtl/cal_pkg.sv`` (planned 4, accepted 2 to 4),
and the testbench's workload run prints it. The estimates are 17,000 placed
instances per partition and 9,500 in the top, which makes 26,500 unique and
77,500 placed instances with 20 SRAMs.

SRAMs, clock gates, clock muxes and synchronizers are instantiated through the
wrappers in ``rtl/common`` and the memory wrappers of the partition.

Memories
--------

======================================= ============= ===================== =========== ==============================================
Macro                                   Per partition Size (LEF)            Area        Use
======================================= ============= ===================== =========== ==============================================
``RM_IHPSG13_2P_512x32_c2_bm_bist``     4             685.49 x 219.77 um    150,650 um² accumulators XX, XY, YX and YY, words 0 to 447
``RM_IHPSG13_1P_256x64_c2_bm_bist``     1             784.48 x 118.78 um    93,181 um²  Jones store, 16 subbands x 8 elements x 2 words
======================================= ============= ===================== =========== ==============================================

Both macros have all signal pins on Metal2 along their lower edge (376 on the
two-port macro, 346 on the single-port macro), supply pins ``VDD!``, ``VSS!``
and ``VDDARRAY!`` on Metal4, and obstructions on Metal1 to Metal4.

The wrappers tie ``A_DLY`` and ``B_DLY`` to 1. The correlator reads port B and
writes port A. The solver reads port B only while the correlator is stopped.
Read data is registered in flops beside the macro pins with no logic ahead of
them. BIST uses the macros' BIST ports, and the BIST engine holds the memory
enables low in the cycle before and after each change of ``BIST_EN``, as the
macro datasheet requires. The wrappers pass the memory enables and
``BIST_EN`` straight from the partition's registers, which are not gated with
``scan_en``. Those registers carry chain data while the partition clocks pulse
in shift, so a shift can write the macros and change ``BIST_EN`` with an enable
high, against that rule. The macro contents are undefined after scan.

The timing below is read from the kit's slow Liberty (1.08 V, 125 C). The
middle column is the table value at 0.107 ns slews and a 10 fF load.

========================================== ========================= =================== ==============
Arc                                        Two-port 512x32           At 0.107 ns, 10 fF  Single-port
                                                                                         256x64
========================================== ========================= =================== ==============
Clock to read data                         6.45 to 6.86 ns           6.62 ns             5.04 to 5.46 ns
Hold of address after the clock            0.17 to 1.38 ns           0.85 ns             0.17 to 1.38 ns
Hold of write data after the clock         0.45 to 1.20 ns           0.98 ns             0.41 to 1.22 ns
Hold of memory, read and write enables     up to 0.94 ns                                 up to 0.94 ns
========================================== ========================= =================== ==============

The setup times of address and data are negative, so the write side is limited
by hold. Hold buffers are expected on the address, data and enable pins of
each macro and are counted against the hold buffer limit. At about 60 buffered
pins per macro and one ``sg13g2_dlygate4sd3_1`` each (16.3 um²), a partition
needs about 5,000 um² of them (an estimate), an eighth of its allowance.

Clocks
------

====================== =========================== ============ ================================================
Clock                  Source                      Period       Drives
====================== =========================== ============ ================================================
``clk_core``           port                        8.680 ns     dealer, beam pipeline, weight merge, core side
                                                                of the bridge, BIST sequencer, partitions.
                                                                Also the test clock in shift and capture
``clk_ring``           port                        40.0 ns      ring node, its register file, ring side of the
                                                                bridge
``tck``                port                        50.0 ns      TAP
``clk_shift_p0`` to    generated from ``clk_core`` 43.40 ns     the five scan groups in shift
``clk_shift_p3``,
``clk_shift_top``
``clk`` (partition)    gated ``clk_core``          8.680 ns,    the partition, from its gate in the shift
                                                   43.40 ns in  clock generator
                                                   shift
====================== =========================== ============ ================================================

The three primary clocks are mutually asynchronous. Setup uncertainty is
0.26 ns and hold uncertainty 0.05 ns in all modes, with 5% derates on cells and
nets, early and late. The clock root is at the centre of the block, beside the
shift clock generator, whose gates drive the partitions' ``clk`` pins. The
``clk_core`` pin is on the south edge, and a chain of ``sg13g2_buf_16``
buffers, one every 200 um, carries the clock to the centre. There one buffer
drives the five shift gates and another the five phase flops. The delay that
balances the partitions against the top group is placed after the gates. A
partition's ``clk`` therefore carries its shift clock in shift, so the
partition is timed against the clock it actually receives.

Functional clock gates are ``cal_clock_gate`` (``sg13g2_slgcp_1``). Their test
enable forces them on in ``test_mode``, except for the generator's five gates.
A partition's gates are also held open while its reset is low and for the first
cycle after release, by a flop on the partition's free clock that its reset
sets. The flops behind the gates then see clock edges during reset, as they
need in simulation when the reset starts low. The partition's ``rst_n`` itself
would reach the gates too late for their enable check.

Crossings use ``cal_sync2`` two-flop synchronizers. The register bridge between
the ring and core domains uses a request and acknowledge toggle pair with
address, data and direction held stable by the sending side. The held data and
all synchronizer inputs are constrained to a maximum delay of one destination
clock period without clock latency, and hold is not checked on them. The
receiving side uses the held data only after the toggle has passed two flops of
its clock, so the data has settled before it is used.

Resets
------

Each clock domain has its own active-low reset pin (``rst_core_n``,
``rst_ring_n``, ``trst_n``), asserted asynchronously and released through a
``cal_reset_sync`` synchronizer in its domain. Each partition receives the
released core reset through a pipeline register in the top, placed beside the
partition's ``rst_n`` pin. The core side of the register bridge takes the
synchronized core reset itself, so it is released one ``clk_core`` edge before
the partitions. A register request still does not reach a partition in reset.
The core reset sets the bridge's ring-reset flag, so no request is accepted in
the first cycle after the release, and an accepted request passes one more
register before it drives the partition's ``csr_req``. The earliest request
therefore arrives one edge after the partition's ``rst_n`` has risen.

A domain that must act on another domain's reset sees it through a two-flop
synchronizer in its own clock. At the register bridge this is a flag that the
reset pin sets asynchronously and the synchronizer releases. A reset must last
until the slowest receiving domain has acted on it, whatever the phase of that
domain's clock. Counting one period for an edge that the reset can just miss,
two for the synchronizer and one for the logic behind it, that is four periods
of the slowest receiving clock.

============== =============================== =================================== =============
Reset          Slowest domain that must see it Reason                              Four periods
============== =============================== =================================== =============
``rst_core_n`` ``tck``                         the TAP's BIST request and status   200 ns
``rst_ring_n`` ``tck``                         the TAP's ``REG_READ`` handshake    200 ns
``trst_n``     ``clk_ring``                    the ring node's ``REG_READ`` access 160 ns
============== =============================== =================================== =============

One minimum length of 200 ns is used for all three resets (``interface.rst``).
What a reset of one domain alone does to the others is given there as well.

In ``test_mode`` each synchronized reset is bypassed to its pin and each
partition's ``rst_n`` to ``rst_core_n``, so no scan flop drives a reset. The
reset pins are held inactive in shift.

Modes
-----

Each mode has its own SDC, which is read with the case values below.

=========== ================================ ============================================================
Mode        Case values                      Timed
=========== ================================ ============================================================
``func``    ``test_mode`` 0, ``scan_en`` 0   every functional path of the three clocks, every port
                                             budget, the bounded crossings
``shift``   ``test_mode`` 1, ``scan_en`` 1   the five shift clocks generated from ``clk_core``, the scan
                                             paths within and between groups, the scan ports
``capture`` ``test_mode`` 1                  every flop on ``clk_core`` at 8.680 ns, the ring and TAP
                                             logic included, and ``scan_en`` as data under the held
                                             clock of the scan hand-off
``bist``    ``test_mode`` 0, BIST enabled    the functional paths, the BIST engines and the macros' BIST
            on the macros                    pins at 8.680 ns, and the TAP
=========== ================================ ============================================================

The shift and capture SDCs also declare ``clk_ring`` and ``tck`` on their
ports. In ``test_mode`` the clock muxes of the ring and TCK domains pass
``clk_shift_top``, so these clocks end at the mux inputs. In capture all five
generator gates pass every edge of ``clk_core``. Capture therefore times the
ring and TAP logic at the core period, and that logic must be designed to close
at 8.680 ns even though it runs at 25 MHz and 20 MHz in function. The
falling-edge ``tdo`` flop gives half-period paths in capture.

The muxes' test inputs are taken from the root of the top group's tree, not
from its leaves, and a chain of delay buffers ahead of them is sized under the
shift constraints until the mean clock arrival of the flops behind the muxes is
within 0.25 ns of that of the top group's registers. Fed from the leaves, those
flops followed the top group's registers by 2.8 ns in shift. Hold in shift and
capture is repaired in the flow under those modes' constraints.

Scan
----

Every flop is a scan flop except the shift clock generator's phase counter.
In shift the generator gates ``clk_core`` into five shift clocks, one per
partition and one for the top, each pulsing once in five cycles in the order
p0, p1, p2, p3, top. The package cannot take all flops shifting on one edge,
which is the reason for the five groups.

================== ========================= ============================
Generated clock    Edges of ``clk_core``     Rising edge in the round
================== ========================= ============================
``clk_shift_p0``   {1 2 11}                  0 ns
``clk_shift_p1``   {3 4 13}                  8.68 ns
``clk_shift_p2``   {5 6 15}                  17.36 ns
``clk_shift_p3``   {7 8 17}                  26.04 ns
``clk_shift_top``  {9 10 19}                 34.72 ns
================== ========================= ============================

The phase counter is held at p0 while ``scan_en`` is low, so each shift burst
opens with p0 and closes with the top, and a burst is a whole number of rounds.
In ``test_mode`` the ring and TCK domains are clocked from ``clk_shift_top``
through their clock-mux wrappers and shift with the top group.

A chain may cross from one group into another only where the receiving group
pulses earlier in the round. Otherwise the last flop of the sending group
shifts before the receiver samples it, and one bit of each load and unload is
lost. Static timing does not find a wrong crossing, because each crossing is a
valid path between two generated clocks. It is found by the scan shift
simulation.

The block has 16 chains. Chain ``i`` runs from ``scan_in[i]`` through a segment
of the top, which pulses last, and then through segment ``i mod 4`` of
partition ``i / 4`` to ``scan_out[i]``. Each link into a partition passes an AND
gate with ``scan_en`` (``g_scan_link``), so that outside shift the partition's
scan input is 0 in the RTL and in the stitched netlist alike and no functional
path ends there. The top-to-partition crossing is the only
crossing and follows the rule above. Its setup window is one core period for
p0 and four for p3, and its hold is met by construction. The four partitions are
identical, so the chains are balanced to within 1% when the top's 16 segments
and each partition's four segments are balanced among themselves. A chain of
``N`` flops takes ``5 N`` cycles of ``clk_core`` to load.

The falling-edge ``tdo`` flop is the first flop of its top segment, right after
``scan_in``. A falling-edge flop that follows a rising-edge flop of the same
shift clock takes the new value of its predecessor in the same pulse, which
loses one bit per shift.

Floorplan
---------

Block
~~~~~

The block is a rectangle with the partitions two by two around an east-west
spine. Vectors enter at the north edge, the beam bus enters west and leaves
east, the weight port sits west beside the beam bus, and the ring, TAP, clocks,
resets and test pins are on the south edge.

========= ============ ========================================= ================================
Instance  Orientation  Position                                  Port side, SRAM side
========= ============ ========================================= ================================
``p0``    R0           north-west                                east, south
``p1``    MY           north-east                                west, south
``p2``    MX           south-west                                east, north
``p3``    R180         south-east                                west, north
========= ============ ========================================= ================================

Each partition's SRAM side faces the spine and its port side faces the middle
of the block. Between the two columns lie two trunks, one north and one south of
the spine. They are not plain channels, because they hold the top's port logic
and registers, and there are no plain channels between partitions. A margin of
20 um along each edge holds the port buffers.

The north trunk carries the vector pins, their register stage and the vector
wires. Lanes 0 and 1 leave it at the mouths of the correlator channels of p0 and
p1. Lanes 2 and 3 continue to a second register stage in the spine and enter p2
and p3 from the south trunk, which also holds the TAP, the ring node, the reset
synchronizers and the ``tdo`` flop beside their south pins. Each lane has a last
top register stage in the trunk beside its partition's pins, which makes two top
stages for lanes 0 and 1 and three for lanes 2 and 3. The spine carries the beam
bus and the merged weight stream on Metal3 and Metal5 and holds the three beam
stages (west end, centre, east end). The weight merge, register bridge, BIST
sequencer, shift clock generator and clock root sit at the centre, where the
trunks meet the spine. Partitions route Metal1 to Metal5 and the top routes to
TopMetal1, but no top signal runs over a partition.

Partition
~~~~~~~~~

The partition outline follows from its macro area and its cell area at 53%
utilization (cells and macros over the core) and an aspect ratio of 1.6:1. The
first estimate is given below. The floorplan script makes the same calculation
from the scan netlist's cell area, which it scales by the growth to the final
layout measured on the first routed partition (21%), so that the final layout
lies at 53%.

============================= ================= =======================================================
Quantity                      Value             Derivation
============================= ================= =======================================================
Macro area                    695,781 um²       four two-port and one single-port macro
Cell area (estimate)          408,000 um²       17,000 cells at 24 um², about one in five a scan flop
                                                (63.5 to 68.9 um²) and the others 13 um² on average
Core area                     2,083,000 um²     (macros + cells) / 0.53
Core margin                   3.84 um, 3.78 um  eight sites east and west, one row north and south
Height                        1,145.34 um       the 1.6:1 outline around the core, rounded to 303 rows
Width                         1,832.64 um       1.6 x height, on the 0.48 um site grid
Utilization at this outline   53.2%
Cell area (scan netlist)      439,000 um²       synthesized at two lanes, scan flops in place
Core area (final)             2,314,800 um²     (macros + 1.21 x cells) / 0.53
Height (final)                1,209.60 um       320 rows
Width (final)                 1,935.36 um       4,032 sites
============================= ================= =======================================================

In R0 the spine side is the south edge and the port side the east edge, which
holds all ports. The four accumulator SRAMs form a 2 x 2 block on the south edge
of the core, ending 100 um short of the east edge of the core. The lower row is
in MX with its pins up and the upper row in R0 with its pins down, so both rows
face the correlator channel between them, which opens onto the port side. The
two macros of a row stand 40 um apart. Each lane lies beside its SRAM's pins.
The 100 um strip in front of the channel holds the sampler and the port
registers, and the vector pins are placed on the east edge across the mouth of
the channel. The Jones SRAM lies along the north edge of the core, centred over
the accumulator block, in R0 with its pins down towards the solver, which
occupies the band between the two. The register block, BIST engine, sequencer
and weight queue take the west end and the east side above the SRAM block,
where the placer puts them. The SRAMs' control pins lie at the middle of each
macro's channel edge, so nets from these units to the upper row's pins cross
that row.

Macros are placed only in R0, MX, MY or R180, and each macro has a halo of
40 um. A two-port macro has a signal pin every 1.8 um along its lower edge on
average, and the halo gives these pins 95 Metal3 tracks at the 0.42 um pitch to
fan out before the first cell row.

The correlator channel is 170 um between the macro edges. Without the two halos
it leaves 90 um of cell rows along the 1,411 um of the SRAM block, or
127,000 um².
The lane logic, with the read and write registers beside the macro pins, is
estimated at 58,600 um², which fills 46% of the channel and leaves room for the
hold buffers of the macro pins.

Trunks and spine
~~~~~~~~~~~~~~~~

The widths come from track counts, with 60% of the tracks taken as usable for
long wires. The vector port has 514 pins (512 data bits, ``vec_valid`` and
``vec_sof``), placed on Metal2 and Metal4 along the north edge of the north
trunk. All 514 wires run down the trunk, because the samplers of p0 and p1 sit
near the spine, and beside the port fields of p0 and p1 they meet the weight,
register and BIST wires on their way to the centre. Up to 759 nets then cross
the north trunk and 688 the south trunk. On two vertical layers at 0.48 um and
60% use, 750 wires need 750 / 0.6 / 2 x 0.48 = 300 um. The trunks are
340.32 um wide (709 sites). At 300 um their Metal2, Metal4 and TopMetal1 were
full at global route, because the count leaves out the trunks' own cells, the
clock tree and the hold buffers (Top closure build). Below the spine the south trunk carries the 258 wires of lanes 2
and 3 and the wires of the south pins.

The spine carries 396 wires east-west on Metal3 and Metal5 over its whole
length: the beam bus (256 data bits and ``beam_in_valid``) and the merged
weight stream (``wt_valid``, ``wt_data``, ``wt_tag`` and ``wt_ready``, 139
wires). Just east of the trunks the wiring of the merge queues, the BIST
sequencer and the register bridge joins them, about 891 nets in all. At the
0.42 um pitch of these layers and 60% use they need 312 um. The spine was
322.9 um high, and its centre was over on Metal3 and Metal5 at global route
(Top closure build). Four more rows make it 338.0 um, which puts the die on a
whole number of rows. The spine's centre still had 129 gcells over at global
route after the change (Top closure build, second run), which detailed
routing cleared. The west edge of the spine takes the 396
pins of the beam input and weight port, two tracks apart.

Outline
~~~~~~~

================= ============================================================= ===========
Direction         Sum                                                           Size
================= ============================================================= ===========
East-west         2 x 1,935.36 + 340.32 um                                      4,211.0 um
North-south       20 + 1,209.60 + 338.0 + 1,209.60 + 20 um                      2,797.2 um
================= ============================================================= ===========

The die is 11.779 mm², against the goal of at most 11.8 mm², so the spine
cannot grow by more than one row without a narrower trunk. The east-west sum
has no edge margin, because the partitions' west and east edges are the die's.

The partition outline (1,935.36 x 1,209.60 um, 2.341 mm²) is sized for 53%
of the final layout, as derived under Partition above. It is 1.12 times the
area of the first estimate's outline, because the partition holds about twice
the planned instances, whose mean area is smaller than estimated.

The lanes run about 1.3 mm from the north pins to the spine register, and
about 0.5 mm from there to the channel mouths of p2 and p3. The beam and weight
runs between stages along the spine are about 1.9 mm.

Power
-----

``VDD`` and ``VSS`` each enter the block at six TopMetal2 taps, three on the
north edge and three on the south edge, at about a sixth, a half and five
sixths of the width, where the chip grid lands them. Because the taps are on two
edges only, the top's TopMetal2 is a mesh in both directions, with the vertical
straps drawn by script. TopVia2 joins it to the partitions' TopMetal1 straps at
each crossing, so each partition is fed along the whole length of its supply
pins. The spine and trunks have separate TopMetal1 straps and Metal1 rails
under the mesh.

Inside a partition, Metal1 rails meet TopMetal1 straps, and Metal5 straps cross
the macros' Metal4 supply pins. ``VDDARRAY`` joins ``VDD``. Strap widths are
sized from the measured power.

The static drop limit is 2% per rail at 1.25 times the power of each peak
workload, which is 1.6% at the measured power. The drops of the two levels add,
so the limit is split between them.

============ ============================ ================= ==================
Level        Path                         At measured power At 1.25 times
============ ============================ ================= ==================
Top          tap to partition supply pin  0.6%              0.75%
Partition    supply pin to cell           1.0%              1.25%
============ ============================ ================= ==================

Both peak workloads are checked: functional integration with all correlators
running (the first integration of the testbench's workload run, between the
times that it prints as ``integration_start_ns`` and ``integration_end_ns``)
and scan shift (a shift simulation of the final netlist).

A first estimate of the functional power, from typical Liberty energies and
the signal wire capacitance of the flow (0.17 fF/um) with random data, is
below. All of it is an estimate.

========================================== ========== ==========================================================
Part                                       Power      Basis
========================================== ========== ==========================================================
Accumulator SRAMs of one partition         35 mW      a 42.3 pJ write and a 36.0 pJ read in 28 of 29 cycles,
                                                      four macros
Rest of one partition                      5 mW       the correlator and sampler, with the solver gated off
Beam bus in the top                        7 mW       257 wires over 3.9 mm
Vector lanes in the top                    5 mW       258 wires over about 0.85 mm and 258 over about 1.8 mm
Other top logic and clock                  8 mW       about 1,500 registers clocked in every cycle
Block                                      180 mW     the sum, at typical conditions
========================================== ========== ==========================================================

The partition's sign-off run measured 26.1 mW over the first integration, 9.5
mW of it in its five SRAMs, and the block's 174.6 mW, 70.2 mW of it in the
top's own cells (run ``peak_power_scan_enable``).

Timing budget
-------------

Setup and hold are closed at the slow corner (1.08 V, 125 C) with 5% derates,
and hold also at the fast corner, in all four modes. The figures below use the
kit's slow Liberty, with ``sg13g2_sdfrbpq_1`` as the port register. Its clock
to output is 0.57 ns at 0.17 ns clock slew and 39 fF, and its setup 0.50 ns for
data slews up to 0.5 ns, both derated.

SRAM read and the read-add-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two-port read is the tightest register-to-register path of the block,
because the macro's clock to data takes most of the period.

====================================== ========
Item                                   ns
====================================== ========
Clock to read data, budgeted           6.70
Late derate of 5%                      0.34
Wire to the read register              0.05
Setup of the read register             0.50
Setup uncertainty                      0.26
Total                                  7.85
Margin to 8.680                        0.83
====================================== ========

The budget of 6.70 ns covers clock slews up to 0.35 ns at a 10 fF load.

The correlator's update of one word is a four-stage pipeline. The address and
read enable are registered and reach port B at the first edge. The read data is
registered beside the pins at the second edge. In the third cycle the product
is added to it, saturating, or taken alone for the first sample of a subband,
and the result is registered as write data. The write reaches port A at the
fourth edge. A new word enters the pipeline in each of the 28 busy cycles of a
step at four lanes. Only the add stage holds logic, and it has the full
period less the register overheads. The address and write data paths to the
macro pins are limited by hold, not setup.

Block ports
~~~~~~~~~~~

External delays count from the mean clock arrival at the port registers. The
internal budget is what remains for the pin buffer, the wire and any logic
between the pin and its register.

========================================= ============ ============== =============== =================================
Ports                                     Clock        External delay Internal budget Register
========================================= ============ ============== =============== =================================
``vec_*`` in                              ``clk_core`` 4.3 ns         3.62 ns         north edge margin
``beam_in_*`` in                          ``clk_core`` 3.9 ns         4.02 ns         first beam stage, west end
``beam_out_*`` out                        ``clk_core`` 3.5 ns         4.35 ns         third beam stage, east end
``wt_valid``, ``wt_data``, ``wt_tag`` out ``clk_core`` 3.5 ns         4.35 ns         output stage beside the west pins
``wt_ready`` in                           ``clk_core`` 3.5 ns         4.42 ns         skid buffer beside the west pins
``ring_in_*`` in                          ``clk_ring`` 18 ns (45%)    21.24 ns        ring node, south trunk
``ring_out_*`` out                        ``clk_ring`` 18 ns (45%)    21.17 ns        ring node, south trunk
``tms``, ``tdi`` in                       ``tck``      22.5 ns (45%)  26.74 ns        TAP, south trunk
``tdo``, ``tdo_oe`` out                   ``tck``      22.5 ns (45%)  1.67 ns         falling-edge flop beside the pin
========================================= ============ ============== =============== =================================

The ``tdo`` flop launches on the falling edge of ``tck``, so its output has half
a period less the external delay. This is why the flop sits beside the pin.

``scan_in`` and ``scan_out`` carry data only while the chains shift. In shift
they have 2.0 ns of external delay, counted from the top's clock for
``scan_in`` and from the clock of the driving partition for each
``scan_out``. In the other modes they must stand still, and their paths are
bounded to one core period without clock latency, like the reset pins.

Partition ports
~~~~~~~~~~~~~~~

Each data port of the partition is registered beside its pin on the partition
side, and the top registers it at the other end. The wire and buffers between
the two registers therefore get the period less the clock to output, the setup
and the uncertainty.

::

    8.680 - 0.57 - 0.50 - 0.26 = 7.35 ns

The top's registers for the partition ports sit in the trunks beside the
partition pins, so the top needs the smaller part of this. The partition SDC
gives inputs an external delay of 2.8 ns and outputs one of 3.0 ns, and the
partition keeps the rest, which also covers its reset tree. The top's clock
tree is balanced to the partitions' clock insertion delay, which their Liberty
views carry, so the uncertainty covers the remaining skew.

=========================================== ===== ============== ============== =========================
Ports                                       Dir   Top, register  Partition,     Partition SDC, max delay
                                                  to pin         pin to
                                                                 register
=========================================== ===== ============== ============== =========================
``vec_data``, ``vec_valid``, ``vec_sof``,   in    2.23 ns        5.12 ns        input 2.8 ns
``csr_req``, ``csr_we``, ``csr_addr``,
``csr_wdata``, ``wt_ready``,
``bist_start``, ``rst_n``
``wt_valid``, ``wt_data``, ``wt_tag``,      out   2.50 ns        4.85 ns        output 3.0 ns
``wt_last``, ``csr_ack``, ``csr_rdata``,
``bist_done``, ``bist_fail``,
``bist_fail_addr``
``scan_in`` (shift)                         in    2.23 ns        5.12 ns        input 37.52 ns
=========================================== ===== ============== ============== =========================

In shift the partition clock has a period of 43.40 ns, but the top's last flop
of each chain segment pulses one core period before p0 samples it, so
``scan_in`` has the same budget as the functional ports, shifted by four core
periods. The minimum input and output delays are 0 ns, which is the
pessimistic case for hold.

Other paths
~~~~~~~~~~~

The vector lanes to p2 and p3 have a register stage in the spine, and the beam
bus has its three stages, so no wire longer than about 1.9 mm runs between two
registers. The solver's complex multipliers and reciprocal are registered
between stages so that each stage closes at the period within the inversion
latency limit. Placed timing at the slow corner, with scan flops, clock gates,
derates and uncertainty, is expected within about 5% of the period before the
first full pass. Hold buffers must stay under 10% of the cell area in a
partition and under 8% in the top.

Test access and memory BIST
---------------------------

The TAP follows IEEE 1149.1 and has no boundary register, because the chip's
TAP provides one. Besides BYPASS and IDCODE it has two private instructions
for memory BIST, MBIST_CTRL and MBIST_STATUS, and a third, REG_READ, which reads
a register of the ring node's file for observation without disturbing the
functional logic. REG_READ follows the optional instructions for debug
described in the paper on board-level prototype debug and test with optional
BST instructions (section 2, Prototype debug and test requirements, for the
observation operations, and section 4, Optional BST instructions for debug).
The instruction codes and data registers are given in ``interface.rst``.

The BIST sequencer in the top starts each partition's engine, which runs March
C- over its five macros at 115.2 MHz. A start is taken at once, and each
partition enters BIST once it is idle, after the integration, solve and weight
beats that it has in hand. After BIST, or a ``trst_n`` that aborts it, all subbands restart from
identity and the next integration starts afresh.

Status
------

The RTL is frozen at commit ``416a38d`` (merge queue beats written through
fixed part-selects). Every later RTL change names its reason in the commit: a
report, a review finding or a failing test. Two have been made since.

The partitions' clock gates are held open in reset (see Clocks). The reason is
the gate-level bench from random starts, which failed 15 of 20 runs: a
partition's reset comes from a top register, and when it starts low the flops
behind the closed front-clock gate saw neither a reset edge nor a clock edge,
so the sampler kept a random ``sample_valid``. The block bench on the RTL from
random starts (``make random-starts``, seeds 4 to 16) fails 35 of 130 runs
without the change and passes all with it.

The links of the scan chains into the partitions pass gates with ``scan_en``
(see Scan). The reason is the sign-off of the first routed top, where the TAP's
``dr[36]`` reached ``u_part0``'s scan input in the functional modes (hold
-2.738 ns), and the equivalence checks compared the partitions' scan inputs,
which stitching rewires, as macro inputs.

The state encodings and register arrays that the sign-off's check against the
RTL found renamed (201 of 3,153 registers) are kept by synthesis settings
(``flow/cal_partition/canonicalize.tcl``), not by an RTL change.
