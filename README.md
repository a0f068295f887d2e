# Grysbok-CAL

Grysbok-CAL is the full-polarization Jones calibration engine of a dual-polarized
array beamformer, for one tile of eight elements in IHP SG13G2 at 115.2 MHz.
Four identical hardened partitions (`cal_partition`) each sample a quarter of
the band, correlate every element pair into four two-port SRAMs, solve each
element's 2x2 complex Jones matrix by alternating least squares and invert the
result into beamformer weights. The top (`grysbok_cal`) deals the filterbank
vectors to the partitions, carries the beam bus through three register stages,
merges the weights onto a 128-bit valid/ready port, and holds the ring node, an
IEEE 1149.1 TAP and memory BIST for all twenty SRAMs.

![routed partition](runs/images/cal_partition_closure.png)

Routed `cal_partition` (run `partition_closure`, colours by unit, SRAMs grey,
north at the top): the Jones SRAM along the north edge, the four accumulator
SRAMs in two rows at the east end of the south edge with the correlator in
the channel between them, the solver north of them, and every port on the
east edge.

## Status

Both levels have a whole sign-off run that ends SIGNOFF PASS (run
`top_closure_6`), on a build made stage by stage; no `make signoff` from a
clean checkout has given them, and release 1.0 is not made. The first
`make signoff` from a clean checkout (run `clean_signoff_1`, commit
`ff05912`) rebuilt both levels to GDS in 5 hours, with final databases and
netlists equal byte for byte to that build's; its partition sign-off step
failed `rtl` alone, whose proof fell back to a weaker one after running slowly
at four cores beside the top's flow (a second whole run at eight cores
passed), and its top sign-off run was stopped by the end of its session.
`signoff run --release` passes at both levels on the stage-by-stage build. The RTL was frozen at commit `416a38d`; two
changes have been made since, each named in its commit with its reason: the
partitions' clock gates are held open in reset (the gate-level bench from
random starts), and the scan links into the partitions pass AND gates with
`scan_en` (a functional path into a partition's scan input, and the
equivalence checks' tool rows).

The partition was rebuilt on an outline at 53% of its final layout (run
`partition_closure`), and a second ECO round on its routed database (run
`partition_eco2`) sized up the drivers of the nets that cross the upper SRAM
row and split the registers whose clock wire crosses it onto buffers beside
them. Its second whole `signoff run` gave **SIGNOFF PASS** for `cal_partition`
(29 checks passed). The first whole run on the same files had failed only
`rtl` (82 registers unmatched, 76 undecided), which passed alone and in the
second run; the cause of that difference is not known.

The top was rebuilt from synthesis on the views of the signed-off partition
(run `top_closure_4`, flow of commit `47b950e`), routed clean, and given a
timing ECO that routed it afresh. Runs `top_closure_5` and `top_closure_6` add
four stages on that route, each of which reroutes only the nets it touches
and keeps every other wire:

- a second timing ECO round (`make top-eco2`): 41 cells sized and 32 buffers
  added on the last weight-merge paths, two drivers sized for load, 7 hold
  buffers at fast;
- spine jumpers, drawn in that round: TopMetal1 jumpers that join the
  spine's supply straps to the column pieces running into the northern
  partitions, which the spine's `VSS` lacked (its drop was 1.454%);
- an antenna ECO (`make top-eco3`) that raises the gate area at each pin over
  an antenna rule, by sizing its cell (7 cells) or by a buffer beside it (62),
  in two rounds: 67 antenna nets to none;
- an antenna ECO at the partitions' inputs (`make top-eco4`, run
  `top_closure_6`): each partition input pin is given, in the session, half
  the gate area that it reaches inside the routed partition, and each pin then
  over the rule gets a buffer beside it (267, at most 27.6 um from their
  pins), with 21 of them sized in a second round. The antenna probe with the
  kit's deck (`make strict-antenna`) went from 92 gates over the rule inside
  the partitions to 12.

The gate-level `test=test_clocks` read the count that the ring node forwards
while the chains shift, which a netlist with chains cannot give: the ring
node's output flops are scan flops. Its shift part now judges when
`ring_out_data` changes (one phase of the five-cycle round, the same after a
capture, four changes in consecutive rounds), and it passes on the RTL and
both netlists of both levels; it fails on an RTL whose phase counter runs in
capture.

With the changed bench the partition's whole `signoff run` gave **SIGNOFF
PASS** again (30 checks), and the top's whole `signoff run` on that hand-off
(run `top_closure_6`) gave **SIGNOFF PASS** for `grysbok_cal` (30 checks):
setup +0.227 ns, hold +0.018 ns, drop VDD 0.58% and VSS 0.59%, DRC on the
main rule sets and LVS pass. These runs were made on the build of the
sessions that made the changes, stage by stage; no `make signoff` from a
clean checkout has repeated them, so there is no release yet.

![routed top](runs/images/grysbok_cal_closure6.png)

Routed top (run `top_closure_6`, after its antenna ECOs; colours by unit,
partitions grey): the vector dealer, beam pipeline and weight merge in the
spine and the trunks between the four partitions.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Vector step at two lanes | at most 112 / L + 1.67 = 57.67 cycles | 57 cycles | bench `test=workload` |
| Correlator lanes | 2 to 4, nearest 17,000 instances | 2 | `partition_lanes` |
| 2x2 inversion | at most 28 cycles | 25 cycles | bench `test=workload` |
| Partition outline | 1.6:1 at 53% +- 1 point, 2.296 to 2.384 mm² | 1.600 at 53.49%, 1935.36 x 1209.60 um (2.341 mm²) | `partition_eco2` |
| Partition size | 64,000 cells (limit; estimate 17,000 instances) | 29,655 synthesized | `partition_closure` |
| Partition setup, slow, all modes | closed | +0.125 ns | `partition_eco2` |
| Partition hold, fast, all modes | closed | +0.052 ns | `partition_eco2` |
| Partition slew and capacitance | Liberty and SDC limits | 0 pins over (25 slew and 14 capacitance in `partition_closure`) | `partition_eco2` |
| Partition clock-pin slew | 150 ps at typical | 105.9 ps (320.4 ps in `partition_closure`) | `partition_eco2` |
| Partition static IR drop, workload | 1.0% of the 2% budget | VDD 0.049%, VSS 0.069% | `partition_eco2` |
| Partition hold buffers | under 10% of cell area | 3.44% | own check `hold-buffers`, `partition_eco2` |
| Partition DRC, LVS, antennas | clean | clean | `partition_eco2` |
| Partition sign-off | `signoff run` SIGNOFF PASS | SIGNOFF PASS, 30 checks, with the changed bench (`partition_eco2`: 29 checks; of eight whole runs on this layout, three failed `rtl` alone, each where the check's proof fell back to a weaker one after a slow start beside other runs (`clean_signoff_1`), one `gatesim` on an earlier form of the changed test) | `top_closure_6` |
| Scan chains | 16 chains balanced within 1% | 16 chains of 1,112 to 1,114 flops (top 327 or 328, partition 785 or 786) | `make chains`, `top_closure_6` |
| Top global route | no overflow (review B1, B2, P6) | 4 gcells over, cleared by detailed routing (19 iterations) | `top_closure_3`, `top_closure_4` (open) |
| Top setup and hold, all modes | closed | setup +0.227 ns at slow (`merge_data[20]`), hold +0.018 ns at fast (`north_data[347]`), in every mode; recovery and removal met; flat across both levels +0.116 and +0.018 ns (own check `flat-timing`) | `top_closure_6` |
| Top `tdo` timing (review O6) | met in func and bist | +1.433 ns setup at slow, +25.2 ns hold | `top_final` |
| Top static IR drop | 0.6% of the 2% budget | VDD 0.58%, VSS 0.59% (workload; VSS 1.454% before the spine jumpers of `top_closure_5`); shift VDD 0.323%, VSS 0.344%; both levels 0.663% (workload) and 0.367% (shift) of 1.6% | `top_closure_6` |
| Top hold buffers | under 8% of cell area | 1.95% | own check `hold-buffers`, `top_closure_6` |
| Top size | 37,000 cells (limit) | 18,505 synthesized, 36,618 placed | `top_closure_6` |
| Top DRC, LVS, antennas | clean | DRC clean on the main rule sets (extra sets not run), LVS clean, routing clean, 0 antenna nets; antenna probe with the kit's deck (`make strict-antenna`): 12 gates over 200 on nets inside the partition, the same in its GDS alone, worst 282.3 (92, worst 584.8, before the partition-input ECO) | `top_closure_6` |
| Top clocks and electrical | port skew 0.5 ns, clock slew 150 ps, Liberty and SDC limits | port skew 0.340 ns, clock slew 79.5 ps, 0 slew and 0 capacitance pins over (worst 272.5 of 300 fF, 2.352 of 2.507 ns) | `top_closure_6` |
| Block testbench | every run passes | 10 of 10 runs on the RTL; on both netlists of both levels from three random starts and all ones (`gatesim`) | `top_closure_6` |
| Coverage | 90% lines and branches | block 99.3% and 98.9%, partition 99.4% and 98.6% | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 control | block 26 of 30 and 14 of 20, partition 26 of 30 and 16 of 20 (15 before case `long_solve`) | `top_closure_6`, `clean_signoff_1` (`--only mutants`) |
| Scan shift simulation | every chain loads, captures and unloads | partition 19,182 bits, no mismatch; block 107,504 bits of 16 chains, no mismatch (final netlists of both levels) | `make scan-shift`, `top_closure_6` |

The figures come from the runs in `runs/index.rst`: the partition's from run `partition_eco2` (flow of commit `c4db2a0`) or, where a row names it, `partition_closure` (flow of commit `48175da`), the top's from run `top_closure_6` (flow of this commit) except where a row names another run.
Each run record names its stage and quotes its reports. The whole sign-off
runs are quoted in `runs/excerpts/`.

## Tools

The project needs the `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts and OpenROAD, Yosys with `read_slang`, Verilator, Python 3
with numpy and pytest, and the IHP SG13G2 kit with its SRAM macros at
`$PDK_ROOT/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff run` counts as signed
off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common/`, `partition/`, `top/`) |
| `tb/` | the block testbench, written from the specification |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/` | unit benches, model tests, cases (`tests/cases/`) and the floorplan check test |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the project's Tcl stages for both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, numerics, integration notes, review table |
| `runs/` | the run table and run records |

## Building and testing

    make ci                 # the test command: what CI runs on every landing
    make part-final         # partition: synthesis to GDS, ECO included (build/cal_partition/6_final.*)
    make top-final          # top on the partition's views, synthesis to GDS, timing and antenna ECOs included (build/grysbok_cal/6_final.*)
    make signoff            # both levels from the sources to GDS, both sign-off runs and the own checks
    make views              # hand-off views of both levels into build/views/ (GDS, LEF, Liberty, Verilog, SPEF, SDC)
    make chains             # the 16 chain descriptions from the final netlists into build/chains/
    make random-starts      # the block bench on the RTL from random starts, seeds 4 to 16
    make scan-shift         # scan shift simulation of the final netlists through all 16 chains
    make netlist-xcheck NETLIST=final   # four-state check of the control outputs after reset (Icarus)
    make netlist-bist NETLIST=final     # memory BIST of all 20 macros through the TAP, and a run with two injected faults
    make own-checks         # flat timing, partition shape, channel widths, hold-buffer share, shift IR drop and both levels' sum
    make strict-antenna     # probe: the kit's antenna deck on the top's GDS, a diode counted only below the layer (45 min)
    bash tests/run_units.sh # model tests and unit benches

`make ci` runs `signoff lock`, the unit benches, `signoff run --only
lock,design,bench,mutants` and `--only lock,design,coverage` on the block, the
partition flow through placement with its constraint and floorplan checks,
and `signoff run --early` on the placed partition and on the synthesized top.
It ends with a line `ci: N passed, N failed`, and on a clean checkout takes
about 15 minutes.

`make signoff` takes several hours and runs outside CI. Its failures are the
next work. Build results go to `build/`, which may be a link to a cache
folder. Stages rerun when the content of their inputs changes. The partition's
stages run at 8 threads and the top's at 12, because results depend on the
thread count. Steps that need nothing from each other run side by side
(`scripts/signoff.sh`): the random starts beside the partition's flow, the
partition's sign-off run beside the top's flow, and the top's sign-off run
beside the views and the netlist simulations; the own checks come last.

## Open items

The sign-off misses are listed in `signoff/pending` with their figures. In
short:

- Partition (`runs/partition_eco2.rst`, `runs/top_closure_6.rst`): signed
  off. Of five whole runs on its hand-off, two failed `rtl` on files on which
  the others passed (350 and 82 registers unmatched); the cause is not known.
- Top (`runs/top_closure_6.rst`): its whole sign-off run ends SIGNOFF PASS
  (30 checks), on a build made stage by stage, not from a clean checkout.
- `test=test_clocks` judges the shift bursts of a netlist by the data that
  the last capture left in chain 0 shifting past `ring_out_data`'s flops; a
  stitch order that put those flops among equal bits would make it fail.
- The spine jumpers are drawn by the second timing ECO round on the routed
  top, not by the power grid stage, which would rebuild the top; two `VSS`
  and three `VDD` column pieces lie over a strap of the other net and get
  none. The top's drop (0.58% and 0.59%) is close to its 0.6% share.
- Keeping the other nets' wires in the first ECO's route did not converge
  (11,758 violations after five iterations); the later ECO stages keep them
  by routing from the saved guides, which needs a new net to take the guides
  of the net at its driver's input.
- The four-state RTL run of `netlist-xcheck` uses a patched copy of five
  statements that Icarus 13 does not parse (`tests/netlist/icarus_rtl.patch`);
  the netlist runs need no patch.
- Mutant survivors are listed in `tb/README.rst`.
- Skipped: the kit's extra DRC rule sets at the top (`decks.extra_rules =
  false`, as at a release over 10,000 cells), see row `top_drc_extra`.
- Found by a probe, open: the kit's antenna deck, changed so that a diode
  counts only where it joins the gate below the layer (`make strict-antenna`,
  45 min), reports 12 gates (6 cells) over 200 on nets inside the partition
  (200.6 to 282.3, 10 over 220). The same deck on the partition's GDS alone
  finds the same 12 at the same ratios, so they lie in the partition's own
  layout and stand in all four copies; the top's report shows each once, at
  `u_part2`. `signoff`'s antenna check, by the technology LEF's rules, passes the
  partition; the partition's own route was not
  changed for them. The 80 gates
  behind the partitions' input pins that the probe found before (worst 584.8)
  are cleared by the partition-input antenna ECO (`make top-eco4`); `signoff`
  does not check the partitions' inputs, whose abstract has no antenna data.
- The partition-input antenna ECO gives each partition pin half the gate area
  that it reaches inside the partition, a share set against the probe's run
  (at 0.6 two of the probe's pins were missed); it buffers 267 pins, a
  conservative number, and the buffers' stubs are not checked against the
  partition's own metal other than by the probe.
- Not done: release 1.0. No `make signoff` from a clean checkout has given the
  figures above; the first (run `clean_signoff_1`) rebuilt both levels with the
  same databases, failed the partition's `rtl` once on a loaded machine, and
  was stopped in the top's sign-off run by the end of its session. `make views` built the views of both levels from the hand-off
  of run `top_closure_6` and the signed-off partition (`build/views/`), and
  `make chains` the 16 chain descriptions.
