Design review
=============

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it: ordinary operation, limits, errors
and mode changes, and the budgets for area, pins, tracks, timing and power.
Each finding below is a fault shown by a failing case. The first three tables
come from the review of the first architecture, and the last from the review of
the architecture after those fixes. A later change to the architecture is reviewed
in the same way and added here.

Severity is serious where the fault breaks function, a budget or sign-off, and
minor where it would have cost a late change. The status is passed where the
covering test or run has passed on the current design, and open where it has
not run yet. The bench runs are those of ``tb/README.rst``.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - With ``S = 29``, subband 0 is sampled in round 0 at samples 0, 31, 42
       and 53. Writing the product alone for the whole first round kept only
       the last of these, so ``4R - 3`` samples counted.
     - serious
     - A 16-bit mask of written subbands, cleared when an integration starts
       and set after the last pair of each subband's first sample.
     - ``test=workload`` (accumulators against the model at ``R`` = 1 and 2),
       ``test=accumulators`` (SRAM words read after round 0)
     - passed
   * - O2
     - With ``wt_ready`` registered at both ends of the partition weight port, a
       word stayed valid for a cycle after it was taken and was sent twice, or
       was lost when the merge moved to another partition.
     - serious
     - A queue per partition in the merge, weights in 32-bit beats, and the
       block's output stage with a skid buffer at the west pins. The depth rule
       was corrected later (P4).
     - ``test=backpressure``
     - passed
   * - O3
     - Dealing by lane puts band channels ``16s + k``, ``16s + 4 + k``,
       ``16s + 8 + k`` and ``16s + 12 + k`` into subband ``s`` of partition
       ``k``, so a subband is not a contiguous piece of the band.
     - serious
     - None to the design, because the sampling needs one vector per cycle in
       each partition. The map is stated with the weight tag in
       ``interface.rst``.
     - ``test=backpressure`` (channel map case, tags checked)
     - passed
   * - O4
     - With ``det(J_5)`` below the floor, the weights ``W_0`` to ``W_4`` of
       the subband had already been sent.
     - serious
     - All eight determinants are checked before the first weight of a subband
       is sent.
     - ``test=singular``
     - passed
   * - O5
     - MBIST_STATUS promised a first failing address that no partition port
       carried.
     - minor
     - ``bist_fail_addr`` on the partition port.
     - ``test=bist`` on the final netlist, with a fault injected in a macro
       model (run ``netlist_sims``)
     - passed
   * - O6
     - A ``tdo`` flop in the spine had about 2.2 ns for a 2.4 mm round trip to
       the pin.
     - minor
     - The falling-edge ``tdo`` flop beside the pin in the south trunk.
     - sign-off timing of ``tdo`` in ``func`` and ``bist`` (run ``top_final``:
       +1.433 ns setup at slow, +25.2 ns hold at fast)
     - passed
   * - O7
     - The Jones SRAM in MX faced the partition edge, because the macro's pins
       are on its lower edge.
     - minor
     - The Jones SRAM in R0.
     - floorplan check script (orientation and pin side)
     - passed

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - Vector wires on TopMetal1 over the north partitions did not fit. At
       1.64 um width and spacing the inner halves held about 170 wires and 200
       pins against 258 each.
     - serious
     - North and south trunks with the vector pins and wires on Metal2 and
       Metal4, and no top signal over a partition. The trunks were widened
       from 220 um to 300 um by finding P6.
     - top global route with zero overflow (run ``top_groute_tracks``),
       floorplan check script (pin sides)
     - passed
   * - B2
     - About 1,290 wires crossed the spine beside the partitions' port fields,
       against about 800 usable Metal3 and Metal5 tracks in 250 um.
     - serious
     - The partitions' port sides moved to their inner edges on the trunks, so
       the spine carries only the beam bus and the merged weights.
     - top global route, with the congestion map kept (run
       ``top_groute_tracks``)
     - passed
   * - B3
     - A correlator channel of 120 um left 40 um between the halos for about
       58,600 um² of lane logic, 107% of the strip.
     - serious
     - A channel of 170 um.
     - partition placement density map, placed timing report of the
       read-add-write paths (run ``partition_route``)
     - passed
   * - B4
     - The top grid had no north-south conductor. TopMetal2 is horizontal and
       the taps are on the north and south edges only, so the spine had no path
       to a tap and the partitions were fed from one end through 1.14 mm of
       TopMetal1. A solve with stock straps gave 1.79% at the far pins of p0
       at the measured power, against 1.6% for the whole path.
     - serious
     - A TopMetal2 mesh in both directions, joined by TopVia2 to each
       partition strap it crosses, TopMetal1 straps in the spine and trunks,
       and strap widths from the measured power.
     - top static IR drop from the six taps per rail, in both workloads (run
       ``top_final``: VDD 6.04% in the workload and 19.60% in shift, at the
       spine's outermost rows, whose VDD rails no strap reaches; VSS 0.25%)
     - open
   * - B5
     - The Jones SRAM orientation of O7, found from the pin positions in the
       macro's LEF.
     - serious
     - As O7.
     - floorplan check script (orientation and pin side)
     - passed

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - Two capture pulses left the shift phase counter at p2, so the next burst
       ran p2, p3, top, p0, p1. The top shifted before p0 and p1 sampled it,
       which lost one unload bit and tied two load bits on each chain into p0
       and p1.
     - serious
     - The counter is held at p0 while ``scan_en`` is low, and each burst is a
       whole number of rounds.
     - scan shift simulation with a capture between two bursts, seen to fail
       with the counter started at p2 (run ``netlist_sims``); on the RTL and
       both netlists, ``test=test_clocks`` (the top shift clock's phase after
       two capture pulses), seen to fail with the counter running in capture
       (run ``top_closure_6``)
     - passed
   * - L2
     - Internal resets came from scan flops. In shift, a 0 in the second flop
       of the ``rst_core_n`` synchronizer or in a partition's reset pipeline
       register cleared all loaded segments behind it, so a 0101 flush
       failed.
     - serious
     - Every synchronized reset bypassed to its pin in ``test_mode``, each
       partition's ``rst_n`` to ``rst_core_n``, the reset pins held inactive
       in shift, and reset crossing entries for the test modes.
     - scan shift simulation with 0101 and 0011 flushed through each chain (run ``netlist_sims``)
     - passed
   * - L3
     - The ring and TCK flops were clocked by ``clk_core`` in shift, so their
       segment moved five places per round. Forcing all clock gates on would
       also have forced the shift clock generator's gates.
     - serious
     - Their clock muxes take ``clk_shift_top`` in ``test_mode``, and the
       generator's gates are exempt from the test enable.
     - scan shift simulation through the chains that hold ring and TAP flops (run ``netlist_sims``)
     - passed
   * - L4
     - The ring-to-core toggle bridge replayed or invented accesses when one
       side was reset alone. After a core reset with the request toggle at 1,
       the core took the held data as a new access. After a ring reset, the
       falling toggle looked like a request.
     - serious
     - Each side loads its record of the other side's toggle from the
       synchronized value when it leaves reset, and the ring node refuses
       core-register packets while the core is in reset.
     - ``test=reset_alone``, ``test=reset_min``
     - passed
   * - L5
     - BIST started during traffic raised ``BIST_EN`` while the correlator held
       ``A_MEN``, which the macro datasheet forbids, and left all ``J`` at 0
       after March C-, so all determinants stayed below the floor until
       reset.
     - serious
     - A start is taken at once and each partition enters BIST once it is
       idle, after the work that it has in hand, the memory enables are low in the cycle before and after each change of
       ``BIST_EN``, and after BIST or an aborting ``trst_n`` all subbands
       restart from identity with a fresh integration.
     - ``test=bist`` (start during an integration, taken by each partition
       once idle, then traffic with the weights checked against the model)
     - passed
   * - L6
     - The first-round overwrite of O1, found again.
     - serious
     - As O1.
     - as O1
     - passed

Review of the revised architecture
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - An integration without signal (``V = 0``) makes all ``J`` zero, and
       because the next solve starts from the last solution, the subband never
       recovers.
     - serious
     - A failed subband clears its valid bit and restarts from identity
       (``numerics.rst``).
     - ``test=singular`` (zero integration, then a normal one)
     - passed
   * - P2
     - A ring reset alone can start a false register access in the core,
       because the core sees the request toggle fall.
     - serious
     - The core side's flag of the ring reset is set asynchronously, the
       request toggle is ignored while it is set, and the record of the toggle
       is reloaded when it is released.
     - ``test=ring``, ``test=reset_min``
     - passed
   * - P3
     - A core reset during a register access leaves the bridge waiting for an
       acknowledge that never comes, or reports success for an access that was
       not made.
     - serious
     - The ring side ends the outstanding access with status core in reset.
     - ``test=ring``
     - passed
   * - P4
     - Under back-pressure the weight merge queue overflows by at least one
       beat, because four beats can still arrive after the top lowers
       ``wt_ready``.
     - serious
     - ``wt_ready`` is high only while five entries of the queue are free, and
       an RTL assertion checks that the queue does not overflow.
     - ``test=backpressure``
     - passed
   * - P5
     - Without flow control, ring requests and replies collide at the node: a
       second request arrives while one is outstanding, or a reply meets a
       flit that must be forwarded.
     - serious
     - One outstanding request per node with busy replies, two reply slots,
       forwarding fixed at four cycles, and replies only after an idle output
       cycle and four input cycles with nothing to forward.
     - ``test=ring``
     - passed
   * - P6
     - Found by the first global routes of the top. About 742 nets cross the
       north trunk between the vector pins and the partitions' port fields
       (all 515 vector wires and about 227 weight, register and BIST wires),
       and about 686 cross the south trunk, against about 896 vertical tracks
       in 220 um. The trunk was sized for the 258 wires of lanes 2 and 3.
     - serious
     - Trunks of 300 um and a spine of 323 um, both from track counts, and
       the west pins two tracks apart.
     - top global route with no overflow (run ``top_groute_tracks``)
     - passed

Closure changes
---------------

The changes made to close the first full pass were reviewed against the
requirements and the changed specification by a reviewer new to the design:
the partition outline and the control-unit regions that were tried, the
partition clock gates held open in reset, the scan link gates, the test-mode
clock tap and its delay chain, and repair without ``sg13g2_buf_1`` on scaled
wire estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The delay chain ahead of the clock muxes' test inputs can only add
       delay. If the flops behind the muxes already follow the top group's
       registers, the stage inserts nothing and still writes its database.
     - serious
     - The stage fails when the mean arrival of the flops behind the muxes
       stays more than 0.25 ns from the top group's registers.
     - the top's test clock stage (offset -0.036 ns after five buffers)
     - passed
   * - R2
     - The flow repairs hold only under its own constraints, which leave hold
       out across the ring, TAP and core clocks. In shift and capture these
       flops share the top group's clock, so those paths go unrepaired.
     - serious
     - Hold is repaired after the flow's mode in shift and in capture, each in
       a session of its own at the fast corner.
     - the top's hold stages (shift -0.061 to +0.051 ns), sign-off ``slack``
     - open
   * - R3
     - One chain feeds both muxes and balances the mean of all flops behind
       them, so the TCK flops, the falling-edge ``tdo`` among them, can stay
       off by the difference between the two trees.
     - moderate
     - The stage prints each mux's mean (TCK +0.001 ns, ring -0.053 ns).
     - sign-off ``clocks`` port skew in shift and capture
     - open
   * - R6
     - The larger block moves its edge 30 um north, but the sign-off power
       taps kept the old positions.
     - moderate
     - The taps in the sign-off configuration follow the grid stage's
       ``power_sources.txt``.
     - sign-off ``ir``
     - open
   * - R9
     - The reset change is exercised only by a script outside every target.
     - minor
     - ``make random-starts`` is a step of ``make signoff``, with a bad input
       (``make random-starts-bad``).
     - ``make random-starts`` (130 of 130 runs), bad input 35 of 130 failing
     - passed
   * - R4, R5, R7, R8, R10, R11, R12
     - Scaled estimates also scale the global-route and clock-wire estimates;
       the outline's growth factor predates the new repair settings; the tap
       wire is unbuffered when no chain buffer goes in; units far from the
       solver; one free clock edge after reset release; one crossing entry
       names only the TAP; ``sg13g2_buf_1`` is also barred from hold repair.
     - moderate and minor
     - Not changed. Each is judged on the rebuilt layouts: utilization, slew
       on the tap wire, setup into the solver, the crossings check and the
       hold-buffer share.
     - sign-off runs of both levels, own checks
     - open

Second closure build
--------------------

Two changes of the second closure build had a review of their own against
the requirements and the changed specification, apart from their making: the
wider trunks and spine, and the chain of buffers that replaces the tree
builder's tree on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R13
     - The wider die moved the west VSS tap one column east, and the VSS drop
       reached 1.38% against 0.6%. IR has not been measured on the new
       outline with the paired taps, in either workload.
     - serious
     - The power grid stage takes each VSS tap on the column paired with its
       VDD tap.
     - sign-off ``ir`` and the own shift IR check on the next build
     - open
   * - R14
     - The VDD feed may rest on the 2 um TopMetal2 slivers at the north and
       south edges, which break TM2.bR. Removing them left the partitions'
       VDD unconnected in the grid check, so their part in the feed is not
       understood, and the kit allows no waiver.
     - serious
     - Not changed yet. The cause is to be found on the power grid stage
       alone before the next build.
     - sign-off ``drc`` and ``grid``
     - open
   * - R15
     - The specification did not describe the chain on ``clk_core``, nor say
       that the balancing delay follows the gates.
     - moderate
     - Described under the clock root.
     - this document's specification
     - closed
   * - R16
     - The shift gates' enables come from the phase flops on their own leaf
       buffer, so the shift clocks are only as good as those enables' timing
       in shift and capture at both corners.
     - moderate
     - Not changed. The clock gating checks are read in the sign-off runs.
     - sign-off ``slack`` in shift and capture
     - open
   * - R17
     - The chain buffers are legalised with up to 1,000 um of displacement,
       and nothing checks their spacing afterwards; the 4.148 ns slew on the
       top group's gate net is not yet shown cleared.
     - minor
     - Not changed. Judged on the next build's ``electrical`` check.
     - sign-off ``electrical``
     - open
   * - R18
     - The die has 0.021 mm² left under its goal, and the spine still had
       129 gcells over at global route.
     - minor
     - Stated in the specification's outline. The overflow was cleared by
       detailed routing.
     - sign-off ``routing``
     - open
