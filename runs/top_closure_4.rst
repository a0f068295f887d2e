Top closure build on the signed-off partition
=============================================

``make top-final`` at twelve threads on the flow of commit ``47b950e``, from
synthesis on the views of the partition of :doc:`partition_eco2` (written from
``build/cal_partition/6_final.odb``, one corner a session). Built in
``build/grysbok_cal_n5`` and moved to ``build/grysbok_cal`` for sign-off (the
stage stamps rewritten for the new folder; the hand-off of
:doc:`top_closure_2` kept as ``build/grysbok_cal_c2``). Placement to global
route is recorded in :doc:`top_closure_3`: 4 overflowing gcells and -0.460 ns
of setup at global route.

Detailed route
--------------

The route that the end of the previous session stopped was started again at
twelve threads from the same global route. It reached 148 violations after 12
iterations, stayed there for four, then fell to 0 at the 19th (58 min of
elapsed time, 2 h 33 min of CPU)::

    [INFO DRT-0199]   Number of violations = 120.
    [INFO DRT-0199]   Number of violations = 484.
    [INFO DRT-0199]   Number of violations = 70.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    droute: clean route with 100 antenna nets

Wire length 4.437 m, 271,408 vias. The flow's own report on the hand-off
(functional mode, placement-free extraction of ``final.tcl``): setup
+0.169 ns at slow, hold +0.047 ns at slow and -0.021 ns at fast.

Whole sign-off run
------------------

``signoff run signoff/grysbok_cal.toml -j 12 --record --out
build/signoff/grysbok_cal_c4``, 36 min (the DRC deck 2,168 s). The partition
is judged by ``build/signoff/cal_partition``, a copy of the folder of the
passing run of :doc:`partition_eco2` on the same GDS (identical MD5).
Excerpt in ``runs/excerpts/grysbok_cal_signoff_4.txt``::

    SIGNOFF FAIL grysbok_cal (not signed off): 22 passed; failed: drc, clocks,
    electrical, levels; open: gatesim, antenna, ir, slack

``drc``, ``clocks``, ``electrical`` and ``levels`` failed only on their
pending rows ("nothing fails under the pending row ...: remove the row"), so
those four rows are removed:

::

                                       top_closure_2             this run
    DRC, main rule sets                17 TM2.bR                 0
    port skew, slow, top group         0.866 ns (534 of 1,316)   0.289 ns (0 of 1,305)
    clock-pin slew, typical            not recorded              76.5 ps
    slew pins over, slow               10 (worst 4.148 ns)       0 (worst 2.191 of 2.507 ns)
    capacitance pins over, slow        48 (worst 660.8 fF)       0 (worst 278.6 of 300 fF)
    levels (partition run)             partition not signed off  PASS
    setup, slow                        -1.549 ns                 -0.331 ns (17 endpoints)
    hold, slow / fast                  -0.916 / -0.096 ns        -0.019 / -0.036 ns (typical -0.025)
    IR VDD / VSS, workload             0.58% / 1.38%             0.599% / 1.452%
    antenna nets                       96                        100
    power                              178.8 mW                  181.8 mW
    cell area                          600,806 um2               634,779 um2

Open after this run:

- **Setup** -0.331 ns at slow in func, capture and bist on 17 endpoints of
  the weight merge: ``g_queue[3].u_queue/read_slot[1]`` through four fanout
  buffers and a chain of single-drive NAND3 and NOR2 gates, each driving 60 to
  100 fF of wire with 0.86 to 1.40 ns of slew, into ``merge_data[54]``.
- **Hold** -0.036 ns at fast in shift and capture (145 endpoints), -0.030 ns
  in func (90), -0.025 ns at typical, -0.019 ns at slow: the vector input ports
  into the dealer's ``north_data`` registers whose clock comes after the top
  group's mean, from which the ports' budgets are counted.
- **IR** VSS 1.452% against 0.6% at the spine's west end (62.6, 1243.3 um),
  with the VSS taps now paired with the VDD taps; VDD 0.599%. The drop along
  the spine (bins of 300 um, mV, west to east)::

      VSS  17.4 17.0 15.5 14.1 12.3 10.7  9.0  8.1  9.6 10.3 11.2 11.8 12.7 12.7 12.8
      VDD   7.2  7.0  6.6  6.2  6.3  6.3  6.0  5.8  6.1  6.1  5.8  5.6  6.0  6.0  5.8

  VSS rises away from the centre trunk, where VDD stays flat, so the spine's
  VSS is fed mainly from the trunk. The cause is not found. One difference
  read from the database: the VSS TopMetal2 column segments south of the
  spine end at 1,232 um, 3.4 um short of the spine's VSS TopMetal1 straps
  (1,235.43 to 1,561.77 um), while the VDD segments (from 1,228 um) overlap
  the VDD straps (from 1,231.65 um); otherwise the two nets' straps, columns
  and via counts over the spine and the partitions match. It is not shown to
  be the cause, and a change to the grid rebuilds the top from its power grid
  stage.
- **Antennas** 100 nets (worst 659.27 against 200, ``request_address[0]`` on
  Metal2 at a scan input of the ring bridge).
- **gatesim** ``test=test_clocks`` as before (the ring node's output flops
  lie in chain 0).

Own checks on this run
----------------------

``make own-checks TOP_SIGNOFF=build/signoff/grysbok_cal_c4
CHECK_DIR=build/checks_c4 CHECK_JOBS=4`` on this run and the partition's::

    FAIL flat-timing: worst setup -0.331 ns (bist, slow); worst hold -0.035 ns (capture, fast)
    PASS partition-shape: aspect 1.6000:1 (target 1.6 +- 0.01), utilization 53.49% (target 53.0 +- 1.0)
    PASS channel-widths: 4 gaps between partitions, 0 plain, widest plain channel 0.0 um (limit 40 um)
    PASS hold-buffers partition: hold buffers 3.44% of cell area (limit under 10% in the partition)
    PASS hold-buffers top: hold buffers 0.58% of cell area (limit under 8% in the top)
    FAIL shift-ir: partition 0.023% (limit 1%), top 0.714% (limit 0.6%), functional both levels
         1.521% (limit 1.6%), shift both levels 0.737% (limit 1.6%)

Flat timing finds the top's misses of the sign-off run and none inside the
partitions (setup +0.119 ns, hold +0.046 ns at fast in every mode); its log
has one line of warnings, the twelve allowed STA-1010 messages between the
core and the ring or TAP clocks. The shift drop misses at the top's VSS, as
in the workload.

``make scan-shift`` (734 s): 107,504 ``scan_out`` bits of the 16 chains
compared, no mismatch. ``make chains``: the 16 descriptions written from
the final databases. ``make netlist-xcheck NETLIST=final`` and ``make
netlist-bist NETLIST=final`` (BIST of the 20 macros through the TAP, and the
run with injected faults) pass on the final netlists of both levels.

Timing ECO
----------

A stage of its own, ``make top-eco`` (``flow/grysbok_cal/eco_*.tcl``), works
on the routed database at twelve threads:

1. ``eco_extract.tcl`` extracts the route as sign-off does (the kit's rules
   with its cut resistances, capacitance times 1.12 and 0.88).
2. ``eco_setup.tcl``, with the slow corner alone and the functional
   constraints, swaps every cell on a path within 0.1 ns of failing whose
   stage takes over 0.1 ns for the next stronger cell of its family, in place
   (the resizer cannot rebuffer from extracted parasitics, and its setup
   repair on a routed top once ended with signal 11). Sizing only stages over
   0.3 ns left -0.308 ns, because the NAND3 and O21AI gates come in one size
   only and their delay is mostly their input slew; from 0.1 ns::

       before: slow max wns -0.331  tns -2.474
       round 1: 31 paths within 0.10 ns, 120 cells sized; slow max wns 0.171  tns 0.000
       round 2: 0 paths within 0.10 ns, 0 cells sized; slow max wns 0.171  tns 0.000

3. ``eco_hold.tcl``, with the fast corner alone, repairs hold with a 0.05 ns
   margin in func, shift and capture, one mode a session::

       func: fast min wns -0.021  tns -0.220 before repair, wns -0.021  tns -0.021 after
       shift: fast min wns 0.028  tns 0.000 before repair, wns 0.050  tns 0.000 after
       capture: fast min wns 0.028  tns 0.000 before repair, wns 0.050  tns 0.000 after

   The repair reported ``u_weight_merge/u_output/wt_data[23]/SCD`` as left at
   -0.021 ns in func; the same session's timing of that path, read afterwards,
   gives +0.03 ns (``report_checks`` on the repaired database with the fast
   extraction).
4. ``eco_route.tcl`` legalises the changed cells (``detailed_placement
   -incremental``) and routes.

The first form of the last step kept the other nets' wires and removed those
of the 1,672 nets whose pins changed or moved. The router still reroutes
every net, from the guides that the first route saved, and after five
iterations (51 min) it had 11,758 violations, 6,989 of them shorts on
TopMetal1, which carried 91,917 um of wire against 50,813 um in the first
route; it was stopped. The step now removes every signal wire and routes the
top afresh with the global route settings of ``groute.tcl``: 34 overflowing
gcells (2 at most in one gcell, along the west pins), then a detailed route
that stayed at 5 shorts for five iterations and ended clean after 16 (1 h
54 min at twelve threads, 4.459 m of wire, 276,652 vias, 67 antenna nets).
``top-final`` now takes the ECO's database (36,242 cells, 508 more than the
first route: the hold buffers). The flow's own
report on it: setup +0.380 ns at slow, hold +0.119 ns at slow and +0.020 ns
at fast.

Whole sign-off run after the ECO
--------------------------------

``signoff run signoff/grysbok_cal.toml -j 10 --record --out
build/signoff/grysbok_cal_c5``, 38 min. Excerpt in
``runs/excerpts/grysbok_cal_signoff_5.txt``::

    SIGNOFF FAIL grysbok_cal (not signed off): 25 passed; failed: electrical;
    open: gatesim, antenna, ir, slack

::

                                       before the ECO            after the ECO
    setup, slow                        -0.331 ns (17 endpoints)  -0.218 ns (8 endpoints)
    hold, fast                         -0.036 ns (145)           -0.064 ns (1, shift)
    hold, slow / typical               -0.019 / -0.025 ns        met / -0.029 ns (1, shift)
    capacitance pins over, slow        0 (worst 278.6 fF)        1 (304 fF against 300)
    slew pins over, slow               0 (worst 2.191 ns)        0 (worst 2.196 ns)
    port skew, slow, top group         0.289 ns                  0.338 ns
    clock-pin slew, typical            76.5 ps                   78.7 ps
    IR VDD / VSS, workload             0.599% / 1.452%           0.599% / 1.454%
    antenna nets                       100                       67
    DRC, LVS, levels                   pass                      pass
    cells placed / cell area           35,734 / 634,779 um2      36,242 / 643,662 um2
    power                              181.8 mW                  182.5 mW

The ECO sized and repaired on the first route's extraction, and the fresh
route then moved every wire, so its own figures (+0.171 ns and +0.05 ns) do
not carry over in full:

- Setup -0.218 ns on 8 weight-merge endpoints, now from
  ``g_queue[3].u_queue/words[0]`` to ``merge_tag[4]``.
- Hold -0.064 ns at fast and -0.029 ns at typical in shift on one endpoint,
  ``scan_in[1]`` into ``u_ring_node/main_data[18]/SCD``, which the ECO's
  shift session did not find on the first route's extraction (its worst there
  was +0.028 ns). The 145 vector-input endpoints pass.
- ``u_bist_seq/mbist_status[64]/Q`` drives 304 fF against 300 at slow in
  every mode (the pending row ``grysbok_cal:electrical`` is new).

A second round on the routed ECO database that keeps the routes (in-place
sizing and a hold buffer at the one scan input, with the incremental route
that the partition's ECO uses) is the next step; it was not run. It was run
in :doc:`top_closure_5`.

.. image:: images/grysbok_cal_closure4.png

Routed top of this run before the ECO (``make top-picture``, colours by unit,
partitions grey).

Own checks and views after the ECO
----------------------------------

``make own-checks TOP_SIGNOFF=build/signoff/grysbok_cal_c5
CHECK_DIR=build/checks_c5 CHECK_JOBS=6``::

    FAIL flat-timing: worst setup -0.218 ns (bist, slow); worst hold -0.064 ns (shift, fast)
    PASS partition-shape: aspect 1.6000:1 (target 1.6 +- 0.01), utilization 53.49% (target 53.0 +- 1.0)
    PASS channel-widths: 4 gaps between partitions, 0 plain, widest plain channel 0.0 um (limit 40 um)
    PASS hold-buffers partition: hold buffers 3.44% of cell area (limit under 10% in the partition)
    PASS hold-buffers top: hold buffers 1.93% of cell area (limit under 8% in the top)
    FAIL shift-ir: partition 0.023% (limit 1%), top 0.715% (limit 0.6%), functional both levels
         1.522% (limit 1.6%), shift both levels 0.738% (limit 1.6%)

The flat-timing log again has only the twelve allowed STA-1010 lines. On the
ECO's final netlists ``make scan-shift`` (107,504 bits of the 16 chains, no
mismatch), ``make chains``, ``make netlist-xcheck NETLIST=final`` and ``make
netlist-bist NETLIST=final`` (the 20 macros through the TAP, and the run with
injected faults) pass. ``make views`` (391 s) wrote every view of both
levels into ``build/views`` from this hand-off and the partition of
:doc:`partition_eco2`: GDS, LEF abstract, netlist, SPEF and Liberty at slow,
typical and fast (2,151 arcs at the top), and the four modes' SDC.

Not run
-------

The antenna repair of the top is not part of this build
(``grysbok_cal:antenna``), and the kit's extra DRC rule sets were left out as
before (``top_drc_extra``). No chip-level flow has read the views. No
``make signoff`` from a clean checkout was run.
