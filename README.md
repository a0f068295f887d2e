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

The block is not signed off; its partition is. The RTL was frozen at commit `416a38d`; two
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
(run `top_closure_4`, flow of commit `47b950e`) and routed clean in 19
iterations. Its whole `signoff run` ended SIGNOFF FAIL with 22 checks passed;
`drc`, `clocks`, `electrical` and `levels` failed only because their pending
rows had nothing left to hold, so they pass and the rows are removed: no
error on the kit's main DRC rule sets (the TopMetal2 spacing errors are gone),
port skew 0.289 ns against 0.5, no slew or capacitance pin over its limit,
and the partition's run passing. Open at the top:

- setup -0.331 ns at slow on 17 endpoints of the weight merge, through
  single-drive NAND3 gates with 0.9 to 1.4 ns of slew;
- hold -0.036 ns at fast (145 endpoints) on the vector input ports into the
  dealer's registers, whose clock comes after the top group's mean;
- `VSS` drop 1.452% against 0.6% at the spine's west end (`VDD` 0.599%),
  with the taps now paired; the drop rises from the centre trunk towards both
  ends of the spine, and the cause is not found;
- 100 antenna nets; one gate-level test (`test=test_clocks`).

A timing ECO stage (`make top-eco`, now part of `make top-final`) sizes up
120 cells on the failing paths and repairs hold at fast in each mode, both on
the extraction of the route, then routes the whole top afresh (keeping the
other nets' wires did not converge). The whole sign-off run on its hand-off
ended SIGNOFF FAIL with 25 checks passed: setup -0.218 ns on 8 weight-merge
endpoints, hold -0.064 ns on one scan input in shift (the 145 vector-input
endpoints pass), one capacitance pin at 304 fF against 300 (new), `VSS` drop
1.454%, 67 antenna nets and `test=test_clocks` open. Every miss stands in
`signoff/pending` with its figure and cause.

![routed top](runs/images/grysbok_cal_closure4.png)

Routed top (run `top_closure_4`, before its ECO; colours by unit, partitions
grey): the vector dealer, beam pipeline and weight merge in the spine and the
trunks between the four partitions.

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
| Partition sign-off | `signoff run` SIGNOFF PASS | SIGNOFF PASS, 29 checks (a first run on the same files failed `rtl` only) | `partition_eco2` |
| Scan chains | 16 chains balanced within 1% | 16 chains of 1,116 or 1,117 flops (top 327 or 328, partition 789) | `partition_route`, `top_route` |
| Top global route | no overflow (review B1, B2, P6) | 4 gcells over, cleared by detailed routing (19 iterations) | `top_closure_3`, `top_closure_4` (open) |
| Top setup and hold, all modes | closed | setup -0.218 ns at slow (8 weight-merge endpoints); hold -0.064 ns at fast in shift (one scan input); recovery and removal met (before the ECO: -0.331 ns, 17 endpoints; hold -0.036 ns, 145 endpoints) | `top_closure_4` (open) |
| Top `tdo` timing (review O6) | met in func and bist | +1.433 ns setup at slow, +25.2 ns hold | `top_final` |
| Top static IR drop | 0.6% of the 2% budget | VDD 0.599%, VSS 1.454% (workload); shift VDD 0.329%, VSS 0.715% | `top_closure_4` (open) |
| Top hold buffers | under 8% of cell area | 1.93% (0.58% before the ECO) | own check `hold-buffers`, `top_closure_4` |
| Top size | 37,000 cells (limit) | 18,505 synthesized, 36,242 placed | `top_closure_4` |
| Top DRC, LVS, antennas | clean | DRC clean on the main rule sets (extra sets not run), LVS clean, routing clean, 67 antenna nets | `top_closure_4` (open) |
| Top clocks and electrical | port skew 0.5 ns, clock slew 150 ps, Liberty and SDC limits | port skew 0.338 ns, clock slew 78.7 ps, 0 slew pins and 1 capacitance pin over (304 fF against 300; none before the ECO) | `top_closure_4` (electrical open) |
| Block testbench | every run passes | 10 of 10 runs | `signoff run --only bench` |
| Coverage | 90% lines and branches | block 99.3% and 98.9%, partition 99.4% and 98.6% | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 control | block 26 of 30 and 14 of 20, partition 26 of 30 and 15 of 20 | `top_closure_4`, `partition_closure` |
| Scan shift simulation | every chain loads, captures and unloads | partition 19,182 bits, no mismatch; block 107,504 bits of 16 chains, no mismatch (final netlists of both levels) | `make scan-shift`, `top_closure_4` |

The figures come from the runs in `runs/index.rst`: the partition's from run `partition_eco2` (flow of commit `c4db2a0`) or, where a row names it, `partition_closure` (flow of commit `48175da`), the top's from run `top_closure_4` after its timing ECO (flow of this commit) except where a row says before the ECO or names another run.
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
    make top-final          # top on the partition's views, synthesis to GDS, timing ECO included (build/grysbok_cal/6_final.*)
    make signoff            # both levels from the sources to GDS, both sign-off runs and the own checks
    make views              # hand-off views of both levels into build/views/ (GDS, LEF, Liberty, Verilog, SPEF, SDC)
    make chains             # the 16 chain descriptions from the final netlists into build/chains/
    make random-starts      # the block bench on the RTL from random starts, seeds 4 to 16
    make scan-shift         # scan shift simulation of the final netlists through all 16 chains
    make netlist-xcheck NETLIST=final   # four-state check of the control outputs after reset (Icarus)
    make netlist-bist NETLIST=final     # memory BIST of all 20 macros through the TAP, and a run with two injected faults
    make own-checks         # flat timing, partition shape, channel widths, hold-buffer share, shift IR drop and both levels' sum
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
thread count.

## Open items

The sign-off misses are listed in `signoff/pending` with their figures. In
short:

- Partition (`runs/partition_eco2.rst`): signed off. The first of its two
  whole runs failed `rtl` on the same files on which the second passed; the
  cause is not known.
- Top (`runs/top_closure_4.rst`): after the timing ECO, setup -0.218 ns on
  8 weight-merge endpoints, hold -0.064 ns on `scan_in[1]` into the ring
  node in shift, and one capacitance pin over (304 fF against 300). The ECO
  sized and repaired on the first route's extraction and then routed afresh,
  so its figures did not carry over in full; a second round that keeps the
  routes was not run. Keeping the other nets' wires in the ECO's route did not
  converge (11,758 violations after five iterations, 6,989 of them TopMetal1
  shorts).
- Top `VSS` drop: 1.452% in the workload and 0.714% in shift against 0.6%,
  at the spine's west end, with the taps paired; `VDD` is within its share.
  The drop rises from the centre trunk to both ends of the spine; the cause is
  not found.
- Top gate-level bench: `test=test_clocks` fails on the final netlist, because
  it reads the ring node's forwarded count while the chains shift, and the
  ring node's output flops are in chain 0.
- The top's antenna nets: 67 after the ECO's route (100 after the first route of
  `top_closure_4`, 96 on `top_closure_2`).
  The antenna ECO on the routed database of `top_closure_2` (305 diodes on 300
  nets) left 9 antenna nets and no routing violation, but its reroute sent
  nets of the vector dealer round the crowded trunk (67 slew and 64
  capacitance pins over), so it is not in the flow. On `csr_rdata[100]` of
  that build, read in full, the required ratio rises (to 40,308) only at
  Metal5, so its diode joins the gate only through Metal5 and does not
  protect it on the lower layers; the other nets were not read net by net.
- The four-state RTL run of `netlist-xcheck` uses a patched copy of five
  statements that Icarus 13 does not parse (`tests/netlist/icarus_rtl.patch`);
  the netlist runs need no patch.
- Mutant survivors are listed in `tb/README.rst`.
- Skipped: the kit's extra DRC rule sets at the top (`decks.extra_rules =
  false`, as at a release over 10,000 cells), see row `top_drc_extra`.
- Not run: the kit's stricter antenna deck on the top's GDS, which would show
  the antennas at the partitions' edges that `signoff` does not see.
- Not done: release 1.0. No `make signoff` from a clean checkout has given the
  figures above. `make views` built the views of both levels from the hand-off
  of run `top_closure_4` after its ECO and the signed-off partition
  (`build/views/`), and `make chains` the 16 chain descriptions.
